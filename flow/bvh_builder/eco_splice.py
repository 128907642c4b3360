"""Splice of the ECO's routed nets into the patched DEF"""

import argparse
import re
import sys


class DefError(Exception):
    pass


def read_def(path):
    """Lines before the NETS section, its entries by name in order, and the lines after it"""
    with open(path) as stream:
        lines = stream.read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;$", line))
        end = lines.index("END NETS", start)
    except (StopIteration, ValueError):
        raise DefError(f"{path} has no NETS section")
    entries = {}
    order = []
    name = None
    for number, line in enumerate(lines[start + 1:end], start + 2):
        match = re.match(r"^    - (\S+) ", line)
        if match:
            name = match.group(1)
            if name in entries:
                raise DefError(f"{path} line {number}: net {name} appears twice")
            entries[name] = []
            order.append(name)
        elif name is None:
            raise DefError(f"{path} line {number} can't be read: {line!r}")
        entries[name].append(line)
    count = int(lines[start].split()[1])
    if count != len(order):
        raise DefError(f"{path} counts {count} nets and holds {len(order)}")
    return {"head": lines[:start], "entries": entries, "order": order, "tail": lines[end:]}


def split_entry(entry):
    """Lines of a net entry that name its pins, and the lines of its routing"""
    for index, line in enumerate(entry):
        if "+ ROUTED" in line:
            return entry[:index], entry[index:]
    return entry, []


def pins_of(header):
    return set(re.findall(r"\( (\S+) (\S+) \)", " ".join(header)))


def add_branch(patched, routed):
    """A net's old wiring with the routed branch appended"""
    header, old = split_entry(patched)
    _, branch = split_entry(routed)
    if not old or not branch:
        raise DefError("a branch net has no old wiring or no branch")
    old = old[:-1] + [old[-1].removesuffix(" ;")]
    branch = [branch[0].replace("+ ROUTED ", "NEW ", 1)] + branch[1:]
    return header + old + branch


def wiring(entry):
    """Metal layers, cut layers and wire length in um of one net's routing"""
    metals = set()
    cuts = set()
    length = 0
    for line in entry:
        match = re.search(r"(?:ROUTED|NEW) (M\d+|Pad) (.*)$", line)
        if not match:
            continue
        layer, rest = match.groups()
        metals.add(layer)
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest.split("RECT")[0])
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            length += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
        via = re.search(r"\)\s+(\w+)\s*;?\s*$", rest)
        if via and "RECT" not in rest:
            level = int(layer[1:])
            cuts.add(f"V{level}")
            metals.add(f"M{level + 1}")
    return metals, cuts, length / 1000.0


def compare(base, eco, changed, branches, removed):
    """Lines that differ between the base and the ECO DEF outside the changed nets, any old
    wiring of a branch net that the ECO lost, and any removed net that stands in either"""
    faults = []
    for name in removed:
        if name not in base["entries"]:
            faults.append(f"removed net {name} is not in the base")
        if name in eco["entries"]:
            faults.append(f"removed net {name} is still in the ECO")
    for name in branches:
        _, old = split_entry(base["entries"].get(name, []))
        _, kept = split_entry(eco["entries"].get(name, []))
        old = old[:-1] + [old[-1].removesuffix(" ;")] if old else old
        if kept[:len(old)] != old:
            faults.append(f"net {name} lost or changed its old wiring")
    if base["head"] != eco["head"]:
        differing = [i for i, (a, b) in enumerate(zip(base["head"], eco["head"])) if a != b]
        faults.append(f"{len(differing) or 'some'} lines ahead of NETS differ, first at line "
                      f"{differing[0] + 1 if differing else min(len(base['head']), len(eco['head'])) + 1}")
    if base["tail"] != eco["tail"]:
        faults.append("the lines after NETS differ")
    for name in base["order"]:
        if name in changed or name in removed:
            continue
        if name not in eco["entries"]:
            faults.append(f"net {name} is missing")
        elif eco["entries"][name] != base["entries"][name]:
            faults.append(f"net {name} differs")
    for name in eco["order"]:
        if name not in base["entries"] and name not in changed:
            faults.append(f"net {name} is new and not an ECO net")
    for name in changed:
        if name not in eco["entries"]:
            faults.append(f"ECO net {name} is missing")
    return faults


def write_def(path, design):
    lines = design["head"] + [f"NETS {len(design['order'])} ;"]
    for name in design["order"]:
        lines += design["entries"][name]
    lines += design["tail"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def report(base, eco, changed, branches, removed, faults, path):
    lines = []
    metals_after = set()
    cuts_after = set()
    metals_before = set()
    cuts_before = set()
    for name in changed:
        if name in branches:
            _, old = split_entry(base["entries"][name])
            _, routing = split_entry(eco["entries"][name])
            metals, cuts, length = wiring(routing[len(old):])
            metals_after |= metals
            cuts_after |= cuts
            lines.append(f"net {name} keeps its wiring and gains a branch of {length:.1f} um on "
                         f"{' '.join(sorted(metals | cuts))}")
            continue
        metals, cuts, length = wiring(eco["entries"][name])
        metals_after |= metals
        cuts_after |= cuts
        before = ""
        if name in base["entries"]:
            old_metals, old_cuts, old_length = wiring(base["entries"][name])
            metals_before |= old_metals
            cuts_before |= old_cuts
            before = f" was {old_length:.1f} um on {' '.join(sorted(old_metals | old_cuts)) or 'nothing'}"
        lines.append(f"net {name} {length:.1f} um on {' '.join(sorted(metals | cuts))}{before}")
    for name in removed:
        if name in base["entries"]:
            old_metals, old_cuts, old_length = wiring(base["entries"][name])
            metals_before |= old_metals
            cuts_before |= old_cuts
            lines.append(f"net {name} removed, was {old_length:.1f} um on "
                         f"{' '.join(sorted(old_metals | old_cuts)) or 'nothing'}")
    held = len([name for name in base["order"] if name not in changed and name not in removed])
    layers = sorted(metals_before | metals_after | cuts_before | cuts_after, key=lambda n: (int(n[1:]), n[0]))
    lines += [
        f"rerouted_nets {len(changed)}",
        f"new_nets {len([name for name in changed if name not in base['entries']])}",
        f"branch_nets {len(branches)}",
        f"removed_nets {len(removed)}",
        f"held_nets {held}",
        f"held_nets_differing {len([f for f in faults if f.startswith('net ')])}",
        f"changed_layers {' '.join(layers)}",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the released base")
    parser.add_argument("--nets", required=True, help="list of the nets that the ECO reroutes")
    parser.add_argument("--branches", required=True, help="nets that keep their wiring and gain loads")
    parser.add_argument("--removed", help="nets that the ECO removes, left without pins")
    parser.add_argument("--patch", help="DEF of the patched database, ECO nets unrouted")
    parser.add_argument("--routed", help="DEF of the routing session")
    parser.add_argument("--eco", required=True, help="DEF to write, or to check alone without --patch")
    parser.add_argument("--allowed-layers", required=True, help="layers that the ECO may change")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.nets) as stream:
            changed = [line.strip() for line in stream if line.strip()]
        if not changed:
            raise DefError(f"{arguments.nets} names no net")
        with open(arguments.branches) as stream:
            branches = {line.split()[0] for line in stream if line.strip()}
        if not branches <= set(changed):
            raise DefError(f"{arguments.branches} names nets that the ECO does not route")
        removed = set()
        if arguments.removed:
            with open(arguments.removed) as stream:
                removed = {line.strip() for line in stream if line.strip()}
        if removed & set(changed):
            raise DefError(f"{arguments.removed} names nets that the ECO routes")
        print(f"eco splice: reading {arguments.base}", flush=True)
        base = read_def(arguments.base)

        # Replace each ECO net of the patched DEF by its routed entry
        if arguments.patch:
            print(f"eco splice: reading {arguments.patch} and {arguments.routed}", flush=True)
            patched = read_def(arguments.patch)
            routed = read_def(arguments.routed)
            for name in changed:
                if name not in patched["entries"] or name not in routed["entries"]:
                    raise DefError(f"net {name} is missing from the patch or the routing")
                routed_pins = pins_of(split_entry(routed["entries"][name])[0])
                patched_pins = pins_of(split_entry(patched["entries"][name])[0])
                if name in branches:
                    if not routed_pins < patched_pins:
                        raise DefError(f"branch net {name} has pins in the routing that the patch lacks")
                    patched["entries"][name] = add_branch(patched["entries"][name], routed["entries"][name])
                    continue
                if routed_pins != patched_pins:
                    raise DefError(f"net {name} has other pins in the routing than in the patch")
                patched["entries"][name] = routed["entries"][name]
            unrouted = [name for name in changed if len(patched["entries"][name]) < 2]
            if unrouted:
                raise DefError(f"nets without wires: {' '.join(unrouted)}")
            if set(routed["order"]) != set(changed):
                raise DefError("the routing session routed other nets than the ECO's")
            write_def(arguments.eco, patched)
            print(f"eco splice: wrote {arguments.eco}")

        # Compare every other net and every other section with the base
        print(f"eco splice: comparing {arguments.eco} with the base", flush=True)
        eco = read_def(arguments.eco)
    except (OSError, DefError, ValueError) as error:
        print(f"FAIL eco_splice: {error}")
        return 1
    faults = compare(base, eco, changed, branches, removed)
    layers = report(base, eco, changed, branches, removed, faults, arguments.report)
    allowed = set(arguments.allowed_layers.split())
    outside = [layer for layer in layers if layer not in allowed]
    if outside:
        faults.append(f"layers {' '.join(outside)} changed, outside {arguments.allowed_layers}")
    for fault in faults[:20]:
        print(f"FAIL eco_splice: {fault}")
    if faults:
        print(f"FAIL eco_splice: {len(faults)} differences from the base outside the {len(changed)} ECO nets")
        return 1
    print(f"PASS eco_splice: {len(base['order']) - len([n for n in changed if n in base['entries']]) - len(removed)} "
          f"other nets and every other section are byte for byte the base's; {len(changed)} nets routed on "
          f"{' '.join(layers)}, {len(branches)} of them keeping their old wiring; {len(removed)} nets removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
