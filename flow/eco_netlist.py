import argparse
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SYMMETRIC = re.compile(r"^((AND|OR|NAND|NOR)\d|XOR2|XNOR2|MAJ|MAJI|FA|HA)$")
PASS_THROUGH = re.compile(r"^(BUF|HB\d)$")
SAME_FUNCTION = {"CKINVDC": "INV"}
TIE_CELLS = {0: "TIELOx1_ASAP7_75t_R", 1: "TIEHIx1_ASAP7_75t_R"}
WIDTH = 8192
MASK = (1 << WIDTH) - 1
# A signature with fewer ones or zeros than this says too little to pair nets by.
INFORMATIVE = 64


# CELL LIBRARY
def read_pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";").lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def parse_function(text):
    """Liberty function string to a tree of ('not', x), ('and', x, y), ('or', ...), ('xor', ...), pin or 0/1."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expression():
        left = term()
        while peek() in ("+", "^"):
            operator = "or" if take() == "+" else "xor"
            left = (operator, left, term())
        return left

    def term():
        left = factor()
        while peek() == "*" or (peek() is not None and peek() not in ("+", "^", ")")):
            if peek() == "*":
                take()
            left = ("and", left, factor())
        return left

    def factor():
        word = take()
        if word == "!":
            return ("not", factor())
        if word == "(":
            inner = expression()
            take()
            result = inner
        elif word in ("0", "1"):
            result = int(word)
        else:
            result = word
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    return expression()


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
    return functions


def base_function(master):
    name = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    name = re.sub(r"x(p\d+|\d+(p\d+)?)(f|DC)?$", "", name)
    return SAME_FUNCTION.get(name, name)


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def odb_name(word):
    """An escaped Verilog name as the database spells it, with its brackets escaped."""
    if word.startswith("\\"):
        return word[1:].replace("[", "\\[").replace("]", "\\]")
    return word


def net_reference(tokens, index):
    name = odb_name(tokens[index])
    index += 1
    if index + 2 < len(tokens) and tokens[index] == "[" and tokens[index + 2] == "]":
        name += "[" + tokens[index + 1] + "]"
        index += 3
    return name, index


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.alias = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statement = []
        for token in TOKEN.findall(text):
            if token == ";":
                self.read_statement(statement)
                statement = []
            else:
                statement.append(token)
        self.connect()

    def read_statement(self, words):
        if not words or words[0] in ("module", "wire", "endmodule"):
            return
        if words[0] in ("input", "output", "inout"):
            index, high, low = 1, None, None
            if words[1] == "[":
                high, low = int(words[2]), int(words[4])
                index = 6
            for word in words[index:]:
                if word == ",":
                    continue
                if high is None:
                    self.ports[odb_name(word)] = words[0]
                else:
                    for bit in range(min(low, high), max(low, high) + 1):
                        self.ports[f"{odb_name(word)}[{bit}]"] = words[0]
            return
        if words[0] == "assign":
            left, index = net_reference(words, 1)
            right, _ = net_reference(words, index + 1)
            self.alias[left] = right
            return
        master, instance = words[0], odb_name(words[1])
        pins = {}
        index = 3
        while index < len(words):
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            index += 3
            if words[index] == ")":
                continue
            if words[index] == "{":
                nets = []
                index += 1
                while words[index] != "}":
                    if words[index] == ",":
                        index += 1
                        continue
                    name, index = net_reference(words, index)
                    nets.append(name)
                for bit, name in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = name
            else:
                name, index = net_reference(words, index)
                pins[pin] = name
        self.cells[instance] = master
        self.pins[instance] = pins

    def connect(self):
        # A net joined to a port by assign takes the port's name.
        rename = {}
        for left, right in self.alias.items():
            if right in self.ports and left not in self.ports:
                rename[left] = right
            else:
                rename[right] = left
        for pins in self.pins.values():
            for pin, net in pins.items():
                while net in rename:
                    net = rename[net]
                pins[pin] = net
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                if self.is_output(instance, pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def is_output(self, instance, pin):
        table = self.directions.get(self.cells[instance], {})
        direction = table.get(pin, table.get(re.sub(r"\[\d+\]$", "", pin), "input"))
        return direction == "output"

    def inputs(self, instance):
        return {p: n for p, n in self.pins[instance].items() if not self.is_output(instance, p)}

    def is_register(self, instance):
        return "CLK" in self.pins[instance] and not self.cells[instance].startswith("ICG")

    def is_macro(self, instance):
        return not re.search(r"_ASAP7_75t_[A-Z]+$", self.cells[instance])

    def is_sequential(self, instance):
        return self.is_register(instance) or self.is_macro(instance) or self.cells[instance].startswith("ICG")

    def source(self, net):
        """The free input behind a net, or None for a gate output."""
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", id(self), net)
        if driver[0] == "port":
            return ("port", net)
        instance, pin = driver
        if self.is_macro(instance):
            return ("macro", instance, pin)
        if self.is_register(instance):
            return ("register", register_name(instance), pin)
        if self.cells[instance].startswith("ICG"):
            return ("clock", instance, pin)
        function = base_function(self.cells[instance])
        if function == "TIEHI":
            return ("constant", 1)
        if function == "TIELO":
            return ("constant", 0)
        return None


# STRUCTURAL KEYS AND SIGNATURES
# Registers, ports and memory outputs are the free inputs of both netlists and are paired by name. A gate's
# key is its cell without drive strength and Vt and its inputs' keys, pin by pin; buffers and inverter pairs
# pass their input's key on. Synthesis of the patched RTL does not give the base structure back, so nets are
# also paired by a signature from a bit-parallel random simulation, and the solver proves each such pair.
class Keys:
    def __init__(self):
        self.table = {}
        self.entries = []

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.entries)
            self.entries.append(key)
        return self.table[key]


def source_pattern(source):
    if source[0] == "constant":
        return MASK if source[1] else 0
    return random.Random(repr(source)).getrandbits(WIDTH)


def evaluate(tree, values):
    if isinstance(tree, str):
        return values[tree]
    if isinstance(tree, int):
        return MASK if tree else 0
    if tree[0] == "not":
        return ~evaluate(tree[1], values) & MASK
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if tree[0] == "and":
        return left & right
    if tree[0] == "or":
        return left | right
    return left ^ right


class Analysis:
    """Keys, signatures and, for each key, the net driven by the gate that owns it."""

    def __init__(self, netlist, keys, functions):
        self.netlist = netlist
        self.keys = keys
        self.functions = functions
        self.key = {}
        self.signature = {}
        self.owner = {}
        for net in list(netlist.driver):
            self.key_of(net)
            self.signature_of(net)
        for net, key in self.key.items():
            driver = netlist.driver.get(net)
            if driver and (driver[0] == "port" or not PASS_THROUGH.match(base_function(netlist.cells[driver[0]]))):
                self.owner.setdefault(key, net)

    def key_of(self, net):
        if net in self.key:
            return self.key[net]
        netlist = self.netlist
        source = netlist.source(net)
        if source is not None:
            result = self.keys.intern(source)
        else:
            instance, pin = netlist.driver[net]
            function = base_function(netlist.cells[instance])
            inputs = netlist.inputs(instance)
            if PASS_THROUGH.match(function):
                result = self.key_of(inputs["A"])
            elif function == "INV" and self.inverter_input(inputs["A"]):
                result = self.key_of(self.inverter_input(inputs["A"]))
            else:
                values = [(p, self.key_of(n)) for p, n in sorted(inputs.items())]
                if SYMMETRIC.match(function):
                    values = sorted(v for _, v in values)
                result = self.keys.intern(("gate", function, pin, tuple(values)))
        self.key[net] = result
        return result

    def inverter_input(self, net):
        driver = self.netlist.driver.get(net)
        if not driver or driver[0] == "port" or base_function(self.netlist.cells[driver[0]]) != "INV":
            return None
        return self.netlist.pins[driver[0]].get("A")

    def signature_of(self, net):
        if net in self.signature:
            return self.signature[net]
        netlist = self.netlist
        source = netlist.source(net)
        if source is not None:
            result = source_pattern(source)
        else:
            instance, pin = netlist.driver[net]
            tree = self.functions[netlist.cells[instance]][pin]
            values = {p: self.signature_of(n) for p, n in netlist.inputs(instance).items()}
            result = evaluate(tree, values)
        self.signature[net] = result
        return result


def informative(signature):
    ones = bin(signature).count("1")
    return INFORMATIVE <= ones <= WIDTH - INFORMATIVE


# PROOFS
class Prover:
    """Proves pairs of nets equal with an SMT solver, one session for all pairs."""

    def __init__(self, analyses, functions):
        self.analyses = analyses
        self.functions = functions
        self.lines = ["(set-option :timeout 20000)"]
        self.defined = set()
        self.sources = {}
        self.names = {}
        self.pairs = []
        self.unknown = 0

    def term(self, side, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.defined:
                stack.pop()
                continue
            netlist = self.analyses[side].netlist
            source = netlist.source(current)
            if source is not None:
                stack.pop()
                if source[0] == "constant":
                    expression = "true" if source[1] else "false"
                else:
                    if source not in self.sources:
                        self.sources[source] = f"s{len(self.sources)}"
                        self.lines.append(f"(declare-const {self.sources[source]} Bool)")
                    expression = self.sources[source]
                self.names[(side, current)] = expression
                self.defined.add((side, current))
                continue
            instance, pin = netlist.driver[current]
            inputs = netlist.inputs(instance)
            pending = [n for n in inputs.values() if (side, n) not in self.defined]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            tree = self.functions[netlist.cells[instance]][pin]
            name = f"{side}{len(self.names)}"
            expression = self.smt(tree, {p: self.names[(side, n)] for p, n in inputs.items()})
            self.lines.append(f"(define-fun {name} () Bool {expression})")
            self.names[(side, current)] = name
            self.defined.add((side, current))
        return self.names[(side, net)]

    def smt(self, tree, values):
        if isinstance(tree, str):
            return values[tree]
        if isinstance(tree, int):
            return "true" if tree else "false"
        if tree[0] == "not":
            return f"(not {self.smt(tree[1], values)})"
        return f"({tree[0]} {self.smt(tree[1], values)} {self.smt(tree[2], values)})"

    def ask(self, old_net, new_net):
        left = self.term("old", old_net)
        right = self.term("new", new_net)
        self.lines.append(f"(push)\n(assert (not (= {left} {right})))\n(check-sat)\n(pop)")
        self.pairs.append((old_net, new_net))

    def run(self):
        """Returns the set of pairs proved equal."""
        if not self.pairs:
            return set()
        result = subprocess.run(["z3", "-in"], input="\n".join(self.lines) + "\n", capture_output=True,
                                text=True, check=False)
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
        if len(answers) != len(self.pairs):
            sys.exit(f"eco: the solver answered {len(answers)} of {len(self.pairs)} questions: {result.stderr[-500:]}")
        proved = {pair for pair, answer in zip(self.pairs, answers) if answer == "unsat"}
        self.unknown += sum(1 for answer in answers if answer == "unknown")
        self.lines = [line for line in self.lines if not line.startswith("(push)")]
        self.pairs = []
        return proved


def endpoints(netlist):
    """Register and clock gate inputs other than clock and scan pins, memory inputs and output ports."""
    ends = {}
    for instance, pins in netlist.pins.items():
        if PHYSICAL.match(netlist.cells[instance]) or not netlist.is_sequential(instance):
            continue
        name = register_name(instance) if netlist.is_register(instance) else instance
        for pin, net in pins.items():
            if not netlist.is_output(instance, pin) and pin not in ("CLK", "SI", "SE"):
                ends[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            ends[("port", port)] = port
    return ends


def cone(netlist, nets):
    """Gate outputs in the fan-in of nets, up to the free inputs."""
    found = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in found or netlist.source(net) is not None:
            continue
        found.add(net)
        stack.extend(netlist.inputs(netlist.driver[net][0]).values())
    return found


# EDIT
def read_settings(path):
    """Values of the plain set commands of a Tcl settings file, a braced value possibly over several lines."""
    settings = {}
    text = re.sub(r"(?m)^\s*#.*$", "", open(path).read())
    for match in re.finditer(r"(?m)^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", text):
        settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def main():
    parser = argparse.ArgumentParser(description="Netlist edit of an ECO on a released layout")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--edit", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--settings", required=True, help="Tcl settings with eco_prefix and eco_scope")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    options = parser.parse_args()
    settings = read_settings(options.settings)
    prefix = settings["eco_prefix"]
    scope = settings["eco_scope"].split()

    directions = read_pin_directions(options.lef)
    functions = read_functions(options.liberty)
    old = Netlist(options.old, directions)
    new = Netlist(options.new, directions)
    keys = Keys()
    old_view = Analysis(old, keys, functions)
    new_view = Analysis(new, keys, functions)
    prover = Prover({"old": old_view, "new": new_view}, functions)

    old_registers = {register_name(i): i for i in old.cells if old.is_register(i)}
    new_registers = {register_name(i): i for i in new.cells if new.is_register(i)}
    added_registers = sorted(set(new_registers) - set(old_registers))
    removed_registers = sorted(set(old_registers) - set(new_registers))
    if removed_registers:
        sys.exit(f"eco: registers gone from the new netlist, which this edit does not handle: {removed_registers[:5]}")

    old_ends = endpoints(old)
    new_ends = endpoints(new)
    missing = sorted(set(old_ends) - set(new_ends))
    if missing:
        sys.exit(f"eco: endpoints of the base netlist missing from the new netlist: {missing[:10]}")

    # CHANGED ENDPOINTS
    # Outside the scope the RTL is unchanged, so equal signatures are taken as equal functions there; the
    # equivalence proof of the finished layout covers them. Inside it, structure or the solver decides.
    def in_scope(name):
        return any(name.startswith(start) for start in scope)

    changed = []
    unproved_outside = []
    questions = []
    for end, net in sorted(new_ends.items()):
        if end[0] in added_registers:
            changed.append(end)
            continue
        old_net = old_ends[end]
        if new_view.key[net] == old_view.key.get(old_net):
            continue
        if new_view.signature[net] != old_view.signature.get(old_net):
            changed.append(end)
            if not in_scope(end[0]):
                unproved_outside.append(end)
            continue
        if in_scope(end[0]) or not informative(new_view.signature[net]):
            prover.ask(old_net, net)
            questions.append(end)
    proved = prover.run()
    for end in questions:
        if (old_ends[end], new_ends[end]) not in proved:
            changed.append(end)
    if unproved_outside:
        sys.exit(f"eco: endpoints outside {scope} change function: {unproved_outside[:10]}")

    # CANDIDATES FOR REUSE
    # A net of the new cones may stand in for a base net of the same signature, once proved.
    old_by_signature = {}
    for net, signature in old_view.signature.items():
        if old.source(net) is None and net in old_view.owner.values() and informative(signature):
            old_by_signature.setdefault(signature, net)
    new_cone = cone(new, [new_ends[end] for end in changed])
    candidates = {}
    for net in sorted(new_cone):
        key = new_view.key[net]
        if key in old_view.owner:
            continue
        match = old_by_signature.get(new_view.signature[net])
        if match is not None:
            candidates[net] = match
            prover.ask(match, net)
    proved = prover.run()
    stand_ins = {net: old_net for net, old_net in candidates.items() if (old_net, net) in proved}

    # Input ports: new loads go behind the port buffer, as the base loads do.
    for port, direction in old.ports.items():
        loads = old.loads.get(port, [])
        if direction == "input" and len(loads) == 1 and loads[0][0] != "port":
            instance = loads[0][0]
            if PASS_THROUGH.match(base_function(old.cells[instance])):
                old_view.owner[old_view.key[port]] = old.pins[instance]["Y"]

    # COPY OF THE CONES
    new_cells = []
    created_nets = []
    copies = {}
    realized = {}
    reused = set()
    counter = [0]

    def fresh_net():
        counter[0] += 1
        created_nets.append(f"{prefix}_net_{counter[0]}")
        return created_nets[-1]

    flop_cells = {}
    for name in added_registers:
        instance = new_registers[name]
        master = new.cells[instance]
        flop = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
        if flop not in SCAN_TWINS:
            sys.exit(f"eco: new register {instance} is a {master}, which has no scan twin")
        output = fresh_net()
        realized[new_view.key[new.pins[instance]["QN"]]] = output
        flop_cells[instance] = [instance, master.replace(flop, SCAN_TWINS[flop]), {"QN": output}]
        new_cells.append(flop_cells[instance])

    def realize(net):
        key = new_view.key[net]
        entry = keys.entries[key]
        if entry[0] == "constant":
            # A tie cell of its own beside each load, as in the base netlist
            counter[0] += 1
            output = fresh_net()
            new_cells.append([f"{prefix}_{counter[0]}", TIE_CELLS[entry[1]], {"H" if entry[1] else "L": output}])
            return output
        if key in realized:
            return realized[key]
        if key in old_view.owner:
            realized[key] = old_view.owner[key]
            reused.add(key)
            return realized[key]
        if net in stand_ins:
            realized[key] = stand_ins[net]
            reused.add(key)
            return realized[key]
        if entry[0] != "gate":
            sys.exit(f"eco: {entry} has no base net and is not a new register")
        instance, _ = new.driver[net]
        function = base_function(new.cells[instance])
        if PASS_THROUGH.match(function):
            return realize(new.inputs(instance)["A"])
        copy = f"{prefix}_{len(copies) + 1}"
        copies[instance] = copy
        connections = {}
        for pin, output_net in new.pins[instance].items():
            if new.is_output(instance, pin):
                connections[pin] = realized[new_view.key[output_net]] = fresh_net()
        new_cells.append([copy, new.cells[instance], connections])
        for pin, input_net in sorted(new.inputs(instance).items()):
            connections[pin] = realize(input_net)
        return realized[key]

    reconnections = []
    for end in changed:
        target = realize(new_ends[end])
        owner, pin = end
        if owner == "port":
            sys.exit(f"eco: output port {pin} changes function, which this edit does not handle")
        if owner in added_registers:
            flop_cells[new_registers[owner]][2][pin] = target
        else:
            reconnections.append((old_registers.get(owner, owner), pin, target))

    # DEAD BASE CELLS
    # Cells that reached an endpoint before the edit and reach none after it.
    def live_cells(skipped, extra_nets):
        live = set()
        stack = list(extra_nets) + [p for p, d in old.ports.items() if d == "output"]
        for instance, pins in old.pins.items():
            if old.is_sequential(instance):
                live.add(instance)
                stack.extend(net for pin, net in old.inputs(instance).items() if (instance, pin) not in skipped)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = old.driver.get(net)
            if not driver or driver[0] == "port" or driver[0] in live:
                continue
            live.add(driver[0])
            stack.extend(old.inputs(driver[0]).values())
        return live

    before = live_cells(set(), [])
    used = [net for cell in new_cells for net in cell[2].values()] + [net for _, _, net in reconnections]
    after = live_cells({(instance, pin) for instance, pin, _ in reconnections}, used)
    removed = sorted(before - after)

    # EDIT FILE
    clocks = {}
    for name in added_registers:
        instance = new_registers[name]
        clock_net = new.pins[instance]["CLK"]
        driver = new.driver[clock_net]
        clocks[instance] = driver[0] if driver[0] != "port" else clock_net

    def braced(text):
        return "{" + text + "}"

    with open(options.edit, "w") as out:
        out.write(f"# Generated by flow/eco_netlist.py from {options.old} and {options.new}\n")
        out.write("set eco_nets {\n")
        out.writelines(f"    {braced(net)}\n" for net in created_nets)
        out.write("}\nset eco_cells {\n")
        for name, master, pins in new_cells:
            connections = " ".join(f"{p} {braced(n)}" for p, n in sorted(pins.items()))
            out.write(f"    {{{braced(name)} {master} {{{connections}}}}}\n")
        out.write("}\nset eco_reconnections {\n")
        out.writelines(f"    {{{braced(i)} {p} {braced(n)}}}\n" for i, p, n in reconnections)
        out.write("}\nset eco_removed {\n")
        out.writelines(f"    {braced(i)}\n" for i in removed)
        out.write("}\nset eco_flop_clocks {\n")
        out.writelines(f"    {braced(i)} {braced(c)}\n" for i, c in sorted(clocks.items()))
        out.write("}\n")

    removed_by_function = defaultdict(int)
    for instance in removed:
        removed_by_function[base_function(old.cells[instance])] += 1
    gates = len(new_cells) - len(flop_cells)
    summary = [
        f"new registers: {len(added_registers)}",
        f"base endpoints with a new function: {sum(1 for e in changed if e[0] not in added_registers)}",
        f"new gates: {gates}",
        f"base nets reused by structure: {len(reused) - len(set(stand_ins.values()) & set(realized.values()))}",
        f"base nets reused by proved signature: {len(set(stand_ins.values()) & set(realized.values()))}",
        f"base pins rewired: {len(reconnections)}",
        f"base cells removed: {len(removed)}",
        f"solver questions left open: {prover.unknown}",
    ]
    with open(options.report, "w") as out:
        for line in summary:
            print(f"eco: {line}")
            out.write(line + "\n")
        out.write("\nbase endpoints with a new function\n")
        out.writelines(f"  {e[0]}/{e[1]}\n" for e in changed if e[0] not in added_registers)
        out.write("\nnew registers and their clock\n")
        out.writelines(f"  {new_registers[n]}  {clocks[new_registers[n]]}\n" for n in added_registers)
        out.write("\nremoved cells by function\n")
        out.writelines(f"  {f} {c}\n" for f, c in sorted(removed_by_function.items()))


if __name__ == "__main__":
    main()
