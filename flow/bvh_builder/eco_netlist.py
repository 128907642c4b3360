"""Function of the release 1.2.1 patch in the routed netlist"""

import argparse
import gzip
import itertools
import re
import sys

MERGE = "u_output_merge"
BUFFER = re.compile(r"BUFx\w*_ASAP7_75t_[LRS]+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdh][0-9a-fA-FxXzZ]+|\d+|\S")


class CheckError(Exception):
    pass


def read_netlist(path):
    """Instances of the top module: name -> (cell, {pin: net})"""
    with open(path) as stream:
        text = re.sub(r"//.*", "", stream.read())
    tokens = TOKEN.findall(text)
    instances = {}
    position = 0
    keywords = {"module", "input", "output", "inout", "wire", "assign"}

    def net_at(index):
        name = tokens[index]
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            return f"{name}[{tokens[index + 2]}]", index + 4
        return name, index + 1

    while position < len(tokens):
        token = tokens[position]
        if token == "endmodule":
            break
        if token in keywords:
            position = tokens.index(";", position) + 1
            continue
        cell, name = token, tokens[position + 1]
        if tokens[position + 2] != "(":
            raise CheckError(f"{path}: can't read the statement at {cell} {name}")
        pins = {}
        position += 3
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise CheckError(f"{path}: can't read the pins of {name}")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                pins[pin] = None
            elif tokens[position] == "{":
                bits = []
                position += 1
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    bit, position = net_at(position)
                    bits.append(bit)
                pins[pin] = tuple(bits)
                position += 1
            else:
                pins[pin], position = net_at(position)
            position += 1
        if tokens[position + 1] != ";":
            raise CheckError(f"{path}: no ';' after {name}")
        instances[name.lstrip("\\")] = (cell, pins)
        position += 2
    if not instances:
        raise CheckError(f"{path} holds no instance")
    return instances


def read_functions(paths, cells):
    """Output functions, flop groups and pin directions of the named cells from Liberty"""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in cells or name in found:
                continue
            depth = 0
            for end in range(match.end() - 1, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            body = text[match.end():end]
            cell = {"functions": {}, "inputs": set(), "ff": None}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 3000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", chunk.split("pin (")[0])
                if direction and direction.group(1) == "input":
                    cell["inputs"].add(pin.group(1))
                if direction and direction.group(1) == "output" and function:
                    cell["functions"][pin.group(1)] = function.group(1)
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            if ff:
                state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", ff.group(3))
                cell["ff"] = (ff.group(1), ff.group(2), state.group(1))
            found[name] = cell
    missing = sorted(set(cells) - set(found))
    if missing:
        raise CheckError(f"no Liberty function for {' '.join(missing)}")
    return found


def evaluate(expression, values):
    """Value of a Liberty function with ! ' * & + | ^ and parentheses"""
    tokens = re.findall(r"\w+|[!'*&+|^()]", expression)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            position += 1
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = not value
        return value

    def conjunction():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] in ("*", "&", "^"):
            operator = tokens[position]
            position += 1
            right = primary()
            value = (value != right) if operator == "^" else (value and right)
        return value

    def disjunction():
        nonlocal position
        value = conjunction()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            value = conjunction() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise CheckError(f"can't read the function {expression!r}")
    return result


def register(instances, name):
    found = [key for key in instances if key == f"{MERGE}.{name}" or key.startswith(f"{MERGE}.{name}$")]
    if len(found) != 1:
        raise CheckError(f"{len(found)} registers match {MERGE}.{name}")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the released base")
    parser.add_argument("--eco", required=True, help="netlist after the ECO")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once a file")
    arguments = parser.parse_args()

    try:
        print(f"eco netlist: reading {arguments.base} and {arguments.eco}", flush=True)
        base = read_netlist(arguments.base)
        eco = read_netlist(arguments.eco)

        # Compare the netlists cell by cell and pin by pin
        faults = []
        for name in sorted(set(base) ^ set(eco)):
            faults.append(f"cell {name} is {'added' if name in eco else 'removed'}")
        changed = []
        for name in sorted(set(base) & set(eco)):
            if base[name][0] != eco[name][0]:
                faults.append(f"cell {name} changed from {base[name][0]} to {eco[name][0]}")
            for pin in sorted(set(base[name][1]) | set(eco[name][1])):
                before, after = base[name][1].get(pin), eco[name][1].get(pin)
                if before != after:
                    changed.append((name, pin, before, after))
        targets = {bit: register(eco, f"word_data[{bit}]") for bit in (127, 126, 95, 94)}
        grants = {bit: register(eco, f"grant[{bit}]") for bit in (1, 0)}

        # The buffers in front of each word register's D pin in the base (hold repair), and the
        # nets between them, which all carry the register's next value
        base_drivers = {pins.get("Y"): name for name, (cell, pins) in base.items()
                        if BUFFER.match(cell) and pins.get("Y")}
        chains = {}
        for bit in (127, 126, 95, 94):
            net = base[targets[bit]][1]["D"]
            nets, buffers = [net], []
            while net in base_drivers and len(buffers) < 10:
                buffers.append(base_drivers[net])
                net = base[base_drivers[net]][1]["A"]
                nets.append(net)
            chains[bit] = (nets, buffers)
        # The patch moves the D pins of word_data[95:94] and leaves open the output of a hold
        # buffer that drove one
        toward = {(targets[bit], "D") for bit in (95, 94)}
        toward |= {(chains[bit][1][0], "Y") for bit in (95, 94) if chains[bit][1]}
        for name, pin, before, after in changed:
            if not (name.startswith("spare_") or (name, pin) in toward):
                faults.append(f"{name}/{pin} moved from {before} to {after}")
        if faults:
            raise CheckError("; ".join(faults[:10]) + (f" and {len(faults) - 10} more" if len(faults) > 10 else ""))
        print(f"eco netlist: {len(base)} cells in both netlists, {len(changed)} pins reconnected, "
              f"all on spare cells, the D pins of word_data[95:94] or the hold buffers that drove them")

        # Name the cone's inputs: the base's nets in front of the word registers and the grant
        # registers' outputs. A net behind a buffer counts only while every buffer from the front
        # net to it still takes its input as in the base.
        inputs = {}
        for bit in (127, 126, 95, 94):
            nets, buffers = chains[bit]
            inputs[nets[-1]] = f"w{bit}"
            for index in range(len(buffers) - 1, -1, -1):
                if eco.get(buffers[index], (None, {}))[1].get("A") != nets[index + 1]:
                    break
                inputs[nets[index]] = f"w{bit}"
        flop_cells = {eco[grants[bit]][0] for bit in (1, 0)}
        drivers = {}
        cells = set(flop_cells)
        for name, (cell, pins) in eco.items():
            if name.startswith("spare_"):
                cells.add(cell)
        library = read_functions(arguments.lib, cells)
        for name, (cell, pins) in eco.items():
            if cell in library:
                for pin, net in pins.items():
                    if pin in library[cell]["functions"] and net:
                        drivers[net] = (name, cell, pin)

        # Find each grant output's polarity from the flop's own function, with scan off
        polarity = {}
        for bit in (1, 0):
            cell, pins = eco[grants[bit]]
            state, complement, next_state = library[cell]["ff"]
            outputs = [pin for pin in library[cell]["functions"]]
            if len(outputs) != 1:
                raise CheckError(f"{grants[bit]} has outputs {outputs}")
            output = outputs[0]
            values = []
            for value in (False, True):
                stored = evaluate(next_state, {"D": value, "SE": False, "SI": not value, "CLK": False})
                values.append(evaluate(library[cell]["functions"][output], {state: stored, complement: not stored}))
            if values == [False, True]:
                polarity[pins[output]] = (f"g{bit}", False)
            elif values == [True, False]:
                polarity[pins[output]] = (f"g{bit}", True)
            else:
                raise CheckError(f"{grants[bit]}/{output} does not follow the register")
            print(f"eco netlist: {grants[bit]}/{output} on {pins[output]} carries "
                  f"{'~' if polarity[pins[output]][1] else ''}grant[{bit}]")

        # Evaluate the cone of each new D net for every value of the six inputs
        def value_of(net, assignment, path=()):
            if net in inputs:
                return assignment[inputs[net]]
            if net in polarity:
                label, inverted = polarity[net]
                return assignment[label] != inverted
            if net in path or net not in drivers:
                raise CheckError(f"the cone reaches net {net}, which is no input of the patch")
            name, cell, pin = drivers[net]
            if not name.startswith("spare_"):
                raise CheckError(f"the cone passes {name}, which is no spare cell")
            pins = eco[name][1]
            values = {port: value_of(pins[port], assignment, path + (net,)) for port in library[cell]["inputs"]}
            return evaluate(library[cell]["functions"][pin], values)

        labels = ["w127", "w126", "w95", "w94", "g1", "g0"]
        wrong = 0
        for bit, grant in ((95, "g1"), (94, "g0")):
            net = eco[targets[bit]][1]["D"]
            for combination in itertools.product((False, True), repeat=len(labels)):
                assignment = dict(zip(labels, combination))
                expected = assignment[grant] if assignment["w127"] and assignment["w126"] else assignment[f"w{bit}"]
                if value_of(net, assignment) != expected:
                    wrong += 1
                    if wrong <= 5:
                        print(f"FAIL eco_netlist: word_data[{bit}] next is wrong for "
                              + " ".join(f"{label}={int(assignment[label])}" for label in labels))
            print(f"eco netlist: word_data[{bit}] next checked for all {2 ** len(labels)} input values")
    except CheckError as error:
        print(f"FAIL eco_netlist: {error}")
        return 1
    if wrong:
        print(f"FAIL eco_netlist: {wrong} input values give a wrong next value")
        return 1
    print("PASS eco_netlist: word_data[95:94] take grant[1:0] on the end-of-task kind and word[grant][95:94] "
          "otherwise, and nothing else changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
