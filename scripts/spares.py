"""Spare cell naming rule"""

import re

# Cell of each role in a cluster
ROLES = {
    "inv0": "INVx2_ASAP7_75t_L",
    "inv1": "INVx2_ASAP7_75t_L",
    "inv2": "INVx2_ASAP7_75t_L",
    "buf0": "BUFx2_ASAP7_75t_L",
    "buf1": "BUFx2_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "ao21": "AO21x1_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "oa21": "OA21x2_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L",
    "dff": "DFFHQNx1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
}
FLOP_ROLE = "dff"
TIE_ROLE = "tielo"

# A name that looks like a spare is judged by the rule, so that a misnamed cell can never pass
# as one. The engine's spares stand under an instance path in the top's flat netlist.
LIKE = re.compile(r"(^|/)spare", re.I)
NAME = re.compile(r"(?:(?P<path>.*)/)?(?P<cluster>spare_(?P<row>\d{2})_(?P<column>\d{2}))_(?P<role>[a-z0-9]+)")


def looks_like(name):
    return bool(LIKE.search(name))


def judge(name, master):
    """Cluster and role of a spare-like instance, and what breaks the rule (None if nothing)."""
    found = NAME.fullmatch(name)
    if not found:
        return None, None, "name is not spare_<row>_<column>_<role>"
    role = found["role"]
    cluster = (f"{found['path']}/" if found["path"] else "") + found["cluster"]
    if role not in ROLES:
        return cluster, role, f"role {role} is not one of {' '.join(ROLES)}"
    if master != ROLES[role]:
        return cluster, role, f"cell {master}, the rule gives {ROLES[role]}"
    return cluster, role, None


def tie_net(cluster):
    return f"{cluster}_lo"
