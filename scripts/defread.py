"""DEF and LEF reading for the floorplan checks"""

import gzip
import re
from pathlib import Path


class Design:
    """The parts of a placed DEF that the checks need, in microns."""

    def __init__(self):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.rows = []
        self.blockages = []


def _number(text, units):
    return float(text) / units


def read_def(path):
    text = Path(path).read_text()
    design = Design()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if match:
        design.units = int(match[1])
    units = design.units

    # die area
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise ValueError(f"{path}: no DIEAREA")
    design.die = tuple(_number(value, units) for value in match.groups())

    # rows
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        design.rows.append({"name": match[1], "site": match[2], "x": _number(match[3], units),
                            "y": _number(match[4], units), "count": int(match[6]) * int(match[7]),
                            "step": _number(match[8], units)})

    # components
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for statement in section[1].split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name = match[1].replace("\\", "")
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match[3])
            design.components[name] = {
                "master": match[2],
                "status": place[1] if place else "UNPLACED",
                "x": _number(place[2], units) if place else None,
                "y": _number(place[3], units) if place else None,
                "orient": place[4] if place else None,
            }

    # pins
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for statement in section[1].split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name = match[1].replace("\\", "")
            body = match[2]
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
            use = re.search(r"\+\s+USE\s+(\S+)", body)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", body)
            design.pins[name] = {
                "layer": layer[1] if layer else None,
                "x": _number(place[2], units) if place else None,
                "y": _number(place[3], units) if place else None,
                "use": use[1] if use else "SIGNAL",
                "direction": direction[1] if direction else None,
            }

    # blockages
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for statement in section[1].split(";"):
            layer = re.search(r"-\s+LAYER\s+(\S+)", statement)
            placement = re.search(r"-\s+PLACEMENT", statement)
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if rect and (layer or placement):
                design.blockages.append({"layer": layer[1] if layer else None, "placement": bool(placement),
                                         "rect": tuple(_number(value, units) for value in rect.groups())})
    return design


def read_lef_sizes(paths):
    """{macro name: (width, height, class)} from LEF files, gzip allowed."""
    sizes = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2])
            kind = re.search(r"CLASS\s+(\w+)", match[2])
            if size:
                sizes[match[1]] = (float(size[1]), float(size[2]), kind[1] if kind else "CORE")
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2])
            if size:
                sizes[match[1]] = (float(size[1]), float(size[2]), "SITE")
    return sizes


def footprint(component, sizes):
    """Placed rectangle of a component: (x0, y0, x1, y1)."""
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)
