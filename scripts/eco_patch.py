#!/usr/bin/env python3
"""Functional ECO patch from a new synthesis onto a routed netlist.

usage: eco_patch.py ROUTED.v NEW.v PATCH.json LIB...

The patch is written as PATCH.json and, as lists for the layout script, PATCH.tcl.

Both netlists are simulated with the same random values on their ports,
register states and macro outputs, with scan_en at 0. A register of the new
netlist whose next state differs from the routed register of the same name, or
that the routed netlist lacks, is a target. Its cone in the new netlist is
copied gate by gate, down to nets whose values some routed net already carries.
Routed gates that then drive nothing are removed.
"""

import hashlib
import json
import re
import subprocess
import sys

import numpy

sys.setrecursionlimit(100000)

WORDS = 256
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


# liberty

def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "state": None, "next": None, "clock": None,
                    "latch": False, "gate": False}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                inner = re.sub(r"\{[^{}]*\}", "", pin_body[1:-1])
                direction = re.search(r"direction\s*:\s*(\w+)", inner)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", inner)
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                elif direction:
                    cell["inputs"].append(pin.group(1))
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                bus_body = block_at(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*(\w+)", bus_body)
                width = bus_width(bus_body, text)
                for bit in range(width):
                    pin = f"{bus.group(1)}[{bit}]"
                    if direction and direction.group(1) == "output":
                        cell["outputs"][pin] = None
                    else:
                        cell["inputs"].append(pin)
            flop = re.search(r"\n\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{", body)
            if flop:
                flop_body = block_at(body, flop.end() - 1)
                cell["state"] = (flop.group(1), flop.group(2))
                cell["next"] = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body).group(1)
                cell["clock"] = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop_body).group(1)
            if re.search(r"\n\s*latch\s*\(", body):
                cell["latch"] = True
            if re.search(r"clock_gating_integrated_cell", body):
                cell["gate"] = True
            cells[name] = cell
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces in liberty")


def bus_width(bus_body, text):
    kind = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", bus_body).group(1)
    definition = re.search(r"type\s*\(\s*\"?" + kind + r"\"?\s*\)\s*\{([^}]*)\}", text).group(1)
    return int(re.search(r"bit_width\s*:\s*(\d+)", definition).group(1))


def parse_function(function):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*+^()&|']", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_not()]
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not():
        if peek() == "!":
            take()
            return ("not", [parse_not()])
        token = take()
        if token == "(":
            node = parse_or()
            take()
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    tree = parse_or()
    if position[0] != len(tokens):
        raise ValueError(f"cannot read function {function}")
    return tree


def function_pins(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1]:
            function_pins(child, found)
    return found


def evaluate_tree(tree, scope, zeros):
    kind = tree[0]
    if kind == "pin":
        return scope[tree[1]]
    if kind == "const":
        return ~zeros if tree[1] else zeros
    values = [evaluate_tree(child, scope, zeros) for child in tree[1]]
    if kind == "not":
        return ~values[0]
    result = values[0]
    for value in values[1:]:
        result = result & value if kind == "and" else result | value if kind == "or" else result ^ value
    return result


def smt_tree(tree, scope):
    kind = tree[0]
    if kind == "pin":
        return scope[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    parts = " ".join(smt_tree(child, scope) for child in tree[1])
    return f"({kind} {parts})"


# netlist

def identifiers(text):
    pattern = r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)(\s*\[\s*(\d+)\s*\])?|(\d+)'[bB]([01])|([{},()])"
    for match in re.finditer(pattern, text):
        yield match


def net_name(escaped, plain, index):
    if escaped is not None:
        return escaped.replace("[", "\\[").replace("]", "\\]")
    if index is not None:
        return f"{plain}[{index}]"
    return plain


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.instances = {}
        self.assigns = []
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in statements(body):
            head = statement.split(None, 1)
            if not head:
                continue
            if head[0] in ("input", "output", "inout", "wire"):
                self.declare(head[0], head[1])
            elif head[0] == "assign":
                left, right = head[1].split("=", 1)
                self.assigns.append((self.expression(left), self.expression(right)))
            else:
                self.instance(statement, cells)

    def declare(self, kind, rest):
        match = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", rest, re.S)
        bits = None
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
            rest = match.group(3)
        for name in rest.split(","):
            name = name.strip()
            if name.startswith("\\"):
                name = name[1:]
            if not name:
                continue
            if bits is not None:
                self.buses[name] = bits
            if kind in ("input", "output"):
                expanded = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                (self.inputs if kind == "input" else self.outputs).extend(expanded)

    def expression(self, text):
        nets = []
        for match in identifiers(text + " "):
            escaped, plain, _, index, _, constant, punctuation = match.groups()
            if punctuation:
                continue
            if constant is not None:
                nets.append("1'b" + constant)
            elif escaped is not None:
                nets.append(net_name(escaped, None, None))
            elif index is not None:
                nets.append(net_name(None, plain, index))
            elif plain in self.buses:
                nets.extend(f"{plain}[{bit}]" for bit in self.buses[plain])
            else:
                nets.append(plain)
        return nets

    def instance(self, statement, cells):
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"cannot read: {statement[:120]}")
        master, name, connections = match.groups()
        name = net_name(name[1:], None, None) if name.startswith("\\") else name
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", connections):
            end = matching_paren(connections, pin.end() - 1)
            nets = self.expression(connections[pin.end():end])
            if len(nets) == 1:
                pins[pin.group(1)] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin.group(1)}[{bit}]"] = net
        if master not in cells:
            raise ValueError(f"{name}: no liberty for {master}")
        self.instances[name] = (master, pins)


def statements(body):
    start = 0
    escaped = False
    for index, char in enumerate(body):
        if char == "\\":
            escaped = True
        elif escaped and char.isspace():
            escaped = False
        elif not escaped and char == ";":
            yield body[start:index].strip()
            start = index + 1


def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


# simulation and proof

def random_words(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return numpy.random.default_rng(seed).integers(0, 2**64 - 1, WORDS, dtype=numpy.uint64, endpoint=True)


def register_key(name):
    return FLOP_SUFFIX.sub("", name)


def is_free(cell):
    return bool(cell["state"] or cell["latch"] or cell["gate"] or
                any(function is None for function in cell["outputs"].values()))


def inverted(cell):
    """True where the flop's first state variable holds the complement of D."""
    zeros = numpy.zeros(1, dtype=numpy.uint64)
    tree = parse_function(cell["next"])
    scope = {pin: (~zeros if pin == "D" else zeros) for pin in function_pins(tree)}
    return not evaluate_tree(tree, scope, zeros).any()


class Model:
    """Values and proof terms of every net of one netlist, with its drivers and loads."""

    def __init__(self, netlist, cells, prefix, fixed):
        self.netlist = netlist
        self.cells = cells
        self.prefix = prefix
        self.driver = {}
        self.loads = {}
        self.values = {}
        self.terms = {}
        self.defines = []
        self.free = {}
        zeros = numpy.zeros(WORDS, dtype=numpy.uint64)
        self.zeros = zeros
        self.constants = {"1'b0": (zeros, "false"), "1'b1": (~zeros, "true")}
        self.aliases = {}
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                self.aliases[target] = source
        for name in netlist.inputs:
            if name in fixed:
                self.values[name], self.terms[name] = fixed[name]
            else:
                self.values[name] = random_words("port " + name)
                self.terms[name] = self.variable("port " + name)
        for name, (master, pins) in netlist.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

        # registers, latches, clock gates and macros give free values
        for name, (master, pins) in netlist.instances.items():
            cell = cells[master]
            if not is_free(cell):
                continue
            self.free[name] = master
            key = register_key(name)
            for pin, function in cell["outputs"].items():
                net = pins.get(pin)
                if net is None:
                    continue
                if cell["state"] and function in cell["state"]:
                    state = random_words("state " + key)
                    term = self.variable("state " + key)
                    stored_inverted = inverted(cell) != (function == cell["state"][1])
                    self.values[net] = ~state if stored_inverted else state
                    self.terms[net] = f"(not {term})" if stored_inverted else term
                else:
                    self.values[net] = random_words(f"output {key}/{pin}")
                    self.terms[net] = self.variable(f"output {key}/{pin}")
        self.evaluate()

    variables = {}

    def variable(self, key):
        if key not in Model.variables:
            Model.variables[key] = f"v{len(Model.variables)}"
        return Model.variables[key]

    def resolve(self, net):
        return self.aliases.get(net, net)

    def value(self, net):
        if net in self.constants:
            return self.constants[net][0]
        return self.values.get(self.resolve(net))

    def term(self, net):
        if net in self.constants:
            return self.constants[net][1]
        return self.terms.get(self.resolve(net))

    def evaluate(self):
        missing = {}
        followers = {}
        ready = []
        for name, (master, pins) in self.netlist.instances.items():
            if name in self.free:
                continue
            count = 0
            for pin in self.cells[master]["inputs"]:
                net = pins.get(pin)
                if net is not None and self.value(net) is None:
                    count += 1
                    followers.setdefault(self.resolve(net), []).append(name)
            missing[name] = count
            if count == 0:
                ready.append(name)
        while ready:
            name = ready.pop()
            master, pins = self.netlist.instances[name]
            for pin, function in self.cells[master]["outputs"].items():
                net = pins.get(pin)
                if net is None:
                    continue
                tree = TREES[function]
                values = {}
                terms = {}
                for input_name in function_pins(tree):
                    net_in = pins.get(input_name)
                    values[input_name] = self.zeros if net_in is None else self.value(net_in)
                    terms[input_name] = "false" if net_in is None else self.term(net_in)
                self.values[net] = evaluate_tree(tree, values, self.zeros)
                term = f"{self.prefix}{len(self.defines)}"
                self.defines.append(f"(define-fun {term} () Bool {smt_tree(tree, terms)})")
                self.terms[net] = term
                for follower in followers.pop(net, []):
                    missing[follower] -= 1
                    if missing[follower] == 0:
                        ready.append(follower)
        stuck = [name for name, count in missing.items() if count > 0]
        if stuck:
            raise ValueError(f"{len(stuck)} gates never evaluated, a loop or an undriven net: {stuck[:5]}")

    def next_state(self, name):
        """Stored value after the edge, as values and as a proof term."""
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        tree = parse_function(cell["next"])
        values = {pin: self.value(pins[pin]) for pin in function_pins(tree)}
        terms = {pin: self.term(pins[pin]) for pin in function_pins(tree)}
        value = evaluate_tree(tree, values, self.zeros)
        term = smt_tree(tree, terms)
        if inverted(cell):
            return ~value, f"(not {term})"
        return value, term


class Prover:
    """One z3 session that holds both netlists and answers equalities."""

    def __init__(self, models):
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True, bufsize=1)
        self.send("(set-option :print-success false)")
        for variable in Model.variables.values():
            self.send(f"(declare-const {variable} Bool)")
        for model in models:
            for define in model.defines:
                self.send(define)
        self.queries = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def equal(self, first, second):
        self.queries += 1
        self.send(f"(push 1)(assert (not (= {first} {second})))(check-sat)(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            raise ValueError(f"prover answered {answer!r}")
        return answer == "unsat"


def signature(values):
    return values.tobytes()


TREES = {}


def main():
    routed_path, new_path, patch_path = sys.argv[1:4]
    cells = liberty_cells(sys.argv[4:])
    for cell in cells.values():
        for function in cell["outputs"].values():
            if function is not None and function not in TREES:
                TREES[function] = parse_function(function)

    routed = Netlist(routed_path, cells)
    new = Netlist(new_path, cells)
    zeros = numpy.zeros(WORDS, dtype=numpy.uint64)
    fixed = {"scan_en": (zeros, "false")}
    old_model = Model(routed, cells, "a", fixed)
    new_model = Model(new, cells, "b", fixed)
    prover = Prover([old_model, new_model])

    # routed nets by value; a buffer leads back to the net that it copies
    by_value = {}
    for net, values in old_model.values.items():
        if values.any() and (~values).any():
            by_value.setdefault(signature(values), []).append(net)

    def source_net(net):
        seen = set()
        while net in old_model.driver and net not in seen:
            seen.add(net)
            name, pin = old_model.driver[net]
            master, pins = routed.instances[name]
            cell = cells[master]
            if name in old_model.free or len(cell["inputs"]) != 1 or cell["outputs"][pin] != cell["inputs"][0]:
                break
            net = old_model.resolve(pins[cell["inputs"][0]])
        return net

    def routed_net_for(net):
        candidates = by_value.get(signature(new_model.value(net)), [])
        sources = sorted({source_net(candidate) for candidate in candidates},
                         key=lambda name: (name not in routed.inputs,
                                           old_model.driver.get(name, ("",))[0] not in old_model.free, name))
        for source in sources:
            if prover.equal(old_model.term(source), new_model.term(net)):
                return source
        return None

    routed_registers = {}
    for name, master in old_model.free.items():
        if cells[master]["state"]:
            routed_registers[register_key(name)] = name

    # targets: every register whose next state is not proved equal
    targets = []
    new_flops = []
    for name, master in sorted(new_model.free.items()):
        if not cells[master]["state"]:
            continue
        key = register_key(name)
        if key not in routed_registers:
            new_flops.append(name)
            continue
        wanted, wanted_term = new_model.next_state(name)
        have, have_term = old_model.next_state(routed_registers[key])
        if not numpy.array_equal(have, wanted) or not prover.equal(have_term, wanted_term):
            targets.append((name, routed_registers[key]))
    unhandled = []
    # the scan outputs are tied low before the chains are stitched
    for port in new.outputs:
        if port.startswith("scan_out"):
            continue
        if not prover.equal(old_model.term(port), new_model.term(port)):
            unhandled.append(port)
    for name, master in new_model.free.items():
        if cells[master]["state"] or name not in routed.instances:
            continue
        routed_pins = routed.instances[name][1]
        for pin, net in new.instances[name][1].items():
            if pin in cells[master]["inputs"] and pin in routed_pins and not pin.startswith(("CLK", "clk", "rclk", "wclk")):
                if not prover.equal(old_model.term(routed_pins[pin]), new_model.term(net)):
                    unhandled.append(f"{name}/{pin}")
    if unhandled:
        raise ValueError(f"changes outside the registers' next states are not handled: {unhandled[:10]}")

    # cone copy
    created = {}
    instances = []

    def realize(net):
        if net in new_model.constants:
            return net
        net = new_model.resolve(net)
        if net in created:
            return created[net]
        driver = new_model.driver.get(net)
        if driver and driver[0] in new_flops:
            created[net] = "eco_" + re.sub(r"[^A-Za-z0-9_]+", "_", register_key(driver[0])).strip("_")
            return created[net]
        if new_model.value(net).any() and (~new_model.value(net)).any():
            found = routed_net_for(net)
            if found is not None:
                created[net] = found
                return found
        else:
            for constant in ("1'b0", "1'b1"):
                if prover.equal(new_model.term(net), new_model.constants[constant][1]):
                    created[net] = constant
                    return constant
        if driver is None or driver[0] in new_model.free:
            raise ValueError(f"net {net} has no counterpart and no gate to copy")
        name, _ = driver
        master, pins = new.instances[name]
        instance = f"eco_cell_{len(instances) + 1}"
        connections = {}
        for pin, pin_net in pins.items():
            if pin in cells[master]["outputs"]:
                connections[pin] = f"eco_net_{len(instances) + 1}_{pin}"
                created[new_model.resolve(pin_net)] = connections[pin]
        item = {"name": instance, "master": master, "pins": connections}
        instances.append(item)
        for pin, pin_net in pins.items():
            if pin not in cells[master]["outputs"]:
                connections[pin] = realize(pin_net)
        return created[net]

    reconnect = []
    for new_name, routed_name in targets:
        master, pins = new.instances[new_name]
        net = realize(pins["D"])
        reconnect.append({"instance": routed_name, "pin": "D", "net": net})

    flops = []
    for name in new_flops:
        master, pins = new.instances[name]
        output = next(pin for pin in cells[master]["outputs"] if pin in pins)
        realize(pins[output])
        flops.append({"name": name, "master": master, "output_pin": output,
                      "output": created[new_model.resolve(pins[output])],
                      "clock": pins["CLK"]})
    for flop in flops:
        flop["d"] = realize(new.instances[flop["name"]][1]["D"])

    # routed gates that drive nothing once the targets are reconnected
    loads = {net: list(users) for net, users in old_model.loads.items()}
    for item in reconnect:
        old_net = routed.instances[item["instance"]][1][item["pin"]]
        loads[old_net] = [load for load in loads.get(old_net, []) if load != (item["instance"], item["pin"])]
    used = {net for item in instances for net in item["pins"].values()}
    used.update(flop["d"] for flop in flops)
    used.update(item["net"] for item in reconnect)
    removed = []
    candidates = {routed.instances[item["instance"]][1][item["pin"]] for item in reconnect}
    while candidates:
        net = candidates.pop()
        if loads.get(net) or net in used or net in routed.outputs:
            continue
        driver = old_model.driver.get(net)
        if driver is None or driver[0] in old_model.free or driver[0] in removed:
            continue
        name = driver[0]
        master, pins = routed.instances[name]
        outputs = [out_net for pin, out_net in pins.items() if pin in cells[master]["outputs"]]
        if any(loads.get(out_net) or out_net in used or out_net in routed.outputs for out_net in outputs):
            continue
        removed.append(name)
        for pin, in_net in pins.items():
            if pin in cells[master]["inputs"]:
                loads[in_net] = [load for load in loads.get(in_net, []) if load != (name, pin)]
                candidates.add(in_net)

    patch = {
        "targets": [{"register": new_name, "routed": routed_name} for new_name, routed_name in targets],
        "instances": instances,
        "reconnect": reconnect,
        "flops": flops,
        "removed": sorted(removed),
    }
    with open(patch_path, "w") as out:
        json.dump(patch, out, indent=1)
    with open(re.sub(r"\.json$", "", patch_path) + ".tcl", "w") as out:
        for item in instances:
            pins = " ".join(f"{{{pin}}} {{{net}}}" for pin, net in sorted(item["pins"].items()))
            out.write(f"lappend eco_instances [list {{{item['name']}}} {item['master']} [list {pins}]]\n")
        for item in reconnect:
            out.write(f"lappend eco_reconnect [list {{{item['instance']}}} {item['pin']} {{{item['net']}}}]\n")
        for flop in flops:
            out.write(f"lappend eco_flops [list {{{flop['name']}}} {flop['master']} {{{flop['d']}}} "
                      f"{flop['output_pin']} {{{flop['output']}}} {{{flop['clock']}}}]\n")
        for name in sorted(removed):
            out.write(f"lappend eco_removed {{{name}}}\n")
    print(f"eco_patch: {len(targets)} changed registers, {len(new_flops)} new registers, "
          f"{len(instances)} gates copied, {len(removed)} gates removed, {prover.queries} proofs")


if __name__ == "__main__":
    main()
