#!/usr/bin/env python3
import argparse
import collections
import math
import random
import re
import subprocess
import sys
from pathlib import Path

OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PATTERNS = 4096
ROUNDS = 40
GATE_DELAY = 0.4                           # ns, a patch gate with its wire at the slow corner
TIMING_MARGIN = 0.3                        # ns, kept on each changed register for routing
MAX_GATES = 5                              # gates in series in front of a register

# One cell for each AND or OR of two literals, by operation and the polarity of each input. The
# patch gates drive wires across the tap selector, so they are taken at twice the smallest drive.
TWO_INPUT = {
    ("and", True, True): ("sg13g2_and2_2", ("A", "B")),
    ("and", False, False): ("sg13g2_nor2_2", ("A", "B")),
    ("and", True, False): ("sg13g2_nor2b_2", ("B_N", "A")),
    ("or", True, True): ("sg13g2_or2_2", ("A", "B")),
    ("or", False, False): ("sg13g2_nand2_2", ("A", "B")),
    ("or", True, False): ("sg13g2_nand2b_2", ("A_N", "B")),
}


# NETLISTS
class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        body = text[re.search(r"^module ", text, re.M).start():]
        self.cells = {}
        cell = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
        pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
        for match in cell.finditer(body):
            pins = {name: net.strip().lstrip("\\") for name, net in pin.findall(match.group(3))}
            self.cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin_name, net in pins.items():
                if pin_name in OUTPUTS or (master.startswith("RM_") and pin_name.startswith("A_DOUT")):
                    self.driver[net] = (name, pin_name)

    def is_register(self, name):
        master = self.cells[name][0]
        return "df" in master or "lgcp" in master or master.startswith("RM_")

    def is_buffer(self, name):
        return re.match(r"sg13g2_(buf|dlygate)", self.cells[name][0]) is not None

    def registers(self, patterns):
        return sorted(name for name in self.cells
                      if re.search("df|lgcp", self.cells[name][0]) and any(re.match(p, name) for p in patterns))

    def data_pin(self, name):
        return "GATE" if "lgcp" in self.cells[name][0] else "D"

    def data(self, name):
        return self.cells[name][1][self.data_pin(name)]

    def cone(self, registers):
        """Gates in front of the registers' D pins, up to registers, macros and ports."""
        gates = set()
        stack = [self.data(register) for register in registers]
        while stack:
            source = self.driver.get(stack.pop())
            if source is None or self.is_register(source[0]) or source[0] in gates:
                continue
            gates.add(source[0])
            stack.extend(net for pin, net in self.cells[source[0]][1].items() if pin not in OUTPUTS)
        return gates

    def leaves(self, gates, registers):
        nets = set()
        for name in list(gates) + registers:
            for pin, net in self.cells[name][1].items():
                if pin in OUTPUTS or (name in registers and pin != self.data_pin(name)):
                    continue
                source = self.driver.get(net)
                if source is None or self.is_register(source[0]):
                    nets.add(net)
        return nets


def liberty_functions(path):
    functions = {}
    cell = None
    for line in Path(path).read_text().splitlines():
        if match := re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line):
            cell = match.group(1)
        elif match := re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line):
            pin = match.group(1)
        elif match := re.match(r'\s*function\s*:\s*"(.*)"', line):
            expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Z]\w*)\b", r'value["\1"]', expression)
            functions[(cell, pin)] = compile(expression, cell, "eval")
    return functions


# SIMULATION
# Every net of both cones gets a signature, one bit per pattern. The select logic compares
# positions with the frame size, given in 32-pixel blocks, and clamps them at both edges. So in
# most patterns a wide bus is set near 32 times a common anchor and a narrow one near the anchor
# itself, and the rest are uniform or near zero. Counterexamples of failed proofs follow.
def stimulus(nets, counterexamples):
    generator = random.Random(1)
    buses = collections.defaultdict(list)
    for net in nets:
        match = re.match(r"(.*)\[(\d+)\]$", net)
        bus, bit = (match.group(1), int(match.group(2))) if match else (net, 0)
        buses[bus].append((bit, net))
    values = {net: 0 for net in nets}
    for pattern in range(PATTERNS):
        anchor = generator.randrange(64)
        for bus, bits in buses.items():
            width = max(bit for bit, _ in bits) + 1
            kind = generator.randrange(4)
            if kind == 0:
                word = generator.getrandbits(width)
            elif kind == 1:
                word = generator.randrange(-16, 17)
            elif width > 6:
                word = 32 * anchor + generator.randrange(-8, 9)
            else:
                word = anchor + generator.randrange(-1, 2)
            for bit, net in bits:
                if (word >> bit) & 1:
                    values[net] |= 1 << pattern
    for index, counterexample in enumerate(counterexamples):
        for net, bit in counterexample.items():
            values[net] |= bit << (PATTERNS + index)
    return values, (1 << (PATTERNS + len(counterexamples))) - 1


def simulate(netlist, gates, functions, inputs, mask):
    values = dict(inputs)

    def value(net):
        if net in values:
            return values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return mask
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        arguments = {p: value(n) for p, n in pins.items() if p not in OUTPUTS}
        values[net] = eval(functions[(master, pin)], {"value": arguments}) & mask
        return values[net]

    for gate in gates:
        for pin, net in netlist.cells[gate][1].items():
            if pin in OUTPUTS:
                value(net)
    return values


# PATCH
class Patch:
    """New cells that give every kept register its new next state over the base's nets."""

    def __init__(self, design, stimuli, mask):
        self.design = design
        self.mask = mask
        self.functions = design.functions
        self.output_pin = {cell: pin for cell, pin in design.functions}
        base, synth = design.base, design.synth
        self.values = simulate(base, design.base_cone, self.functions, stimuli, mask)
        self.synth_values = simulate(synth, design.synth_cone, self.functions,
                                     {net: stimuli[design.leaf_in_base[net]] for net in design.synth_leaves}, mask)

        # Existing nets by signature, so that a function that the base already computes is
        # taken from it in place of a new gate. Only nets that read nothing but the new cone's
        # leaves qualify, since a removed register's output goes away.
        self.existing = {}
        for net in sorted(self.values):
            if design.support(net) <= design.usable:
                self.existing.setdefault(self.values[net], net)
        self.arrival = collections.defaultdict(lambda: math.inf, design.arrival)
        self.cells = []
        self.chosen = {}
        self.copied = []
        self.data_nets = {}
        for register in design.synth_registers:
            target = self.synth_values[synth.data(register)]
            base_data = base.data(register)
            if self.values.get(base_data) == target:
                self.data_nets[register] = base_data
                continue
            self.data_nets[register] = self.resubstitute(target, design.required[register])
            if self.data_nets[register] is None:
                self.data_nets[register] = self.need(synth.data(register))
                self.copied.append(register)

    def add_cell(self, master, pins, signature):
        net = f"{self.design.prefix}_net_{len(self.cells)}"
        arguments = {pin: self.values[other] for pin, other in pins.items()}
        if eval(self.functions[(master, self.output_pin[master])], {"value": arguments}) & self.mask != signature:
            sys.exit(f"internal error: {master} does not give the function that it was chosen for")
        self.cells.append((master, {**pins, self.output_pin[master]: net}))
        self.existing.setdefault(signature, net)
        self.values[net] = signature
        self.arrival[net] = max(self.arrival[other] for other in pins.values()) + GATE_DELAY
        return net

    # RESUBSTITUTION
    # A new next state is first sought as a few gates over nets that the base already has, each
    # an AND or OR of two literals of either polarity, which is one cell of the kit. A function
    # need only be 1 on need1 and 0 on need0. Where the select logic changes little, the old
    # next state with a few gates in front is enough. Only nets that arrive in time for the
    # gates after them are read. A plan is a literal (signature, net, positive) or a gate
    # ("and" or "or", literal, plan).
    def literals(self):
        for signature, net in self.existing.items():
            yield signature, net, True
            yield self.mask ^ signature, net, False

    def find(self, need1, need0, depth, limit, inner=False):
        """A plan that is 1 on need1 and 0 on need0 and arrives by limit, with at most depth gates."""
        for literal in self.literals():
            delay = 0.0 if literal[2] or inner else GATE_DELAY
            if need1 & ~literal[0] == 0 and literal[0] & need0 == 0 and self.arrival[literal[1]] + delay <= limit:
                return literal
        if depth == 0:
            return None
        early = sorted((entry for entry in self.literals() if self.arrival[entry[1]] <= limit - GATE_DELAY),
                       key=lambda entry: self.arrival[entry[1]])
        if depth == 1:
            covering = [entry for entry in early if need1 & ~entry[0] == 0]
            for index, first in enumerate(covering):
                for second in covering[index:]:
                    if first[0] & second[0] & need0 == 0:
                        return "and", first, second
            clear = [entry for entry in early if entry[0] & need0 == 0]
            for index, first in enumerate(clear):
                for second in clear[index:]:
                    if need1 & ~(first[0] | second[0]) == 0:
                        return "or", first, second
            return None

        # The best few literals for the outer gate, by what they leave to the inner one
        options = []
        for literal in early:
            if need1 & ~literal[0] == 0:
                options.append(((literal[0] & need0).bit_count(), "and", literal, need1, need0 & literal[0]))
            if literal[0] & need0 == 0:
                options.append(((need1 & ~literal[0]).bit_count(), "or", literal, need1 & ~literal[0], need0))
        for _, operation, literal, inner1, inner0 in sorted(options, key=lambda option: option[0])[:8]:
            plan = self.find(inner1, inner0, depth - 1, limit - GATE_DELAY, inner=True)
            if plan:
                return operation, literal, plan
        return None

    def realize(self, plan):
        if plan[0] not in ("and", "or"):
            return plan
        operation, first, second = plan
        first, second = self.realize(first), self.realize(second)
        value = first[0] & second[0] if operation == "and" else first[0] | second[0]
        (first_value, first_net, first_positive), (second_value, second_net, second_positive) = first, second
        if not first_positive and second_positive:
            first_net, second_net = second_net, first_net
            first_positive, second_positive = True, False
        master, pins = TWO_INPUT[(operation, first_positive, second_positive)]
        return value, self.add_cell(master, {pins[0]: first_net, pins[1]: second_net}, value), True

    def resubstitute(self, target, required):
        for depth in range(MAX_GATES + 1):
            plan = self.find(target, self.mask ^ target, depth, required - TIMING_MARGIN)
            if plan:
                value, net, positive = self.realize(plan)
                if positive and value == target:
                    return net
                return self.add_cell("sg13g2_inv_2", {"A": net}, target)
        return None

    # CONE COPY
    # Otherwise the new netlist's gates in front of the register are copied, each one that the
    # base or an earlier copy does not already compute.
    def need(self, net):
        synth = self.design.synth
        if net in self.chosen:
            return self.chosen[net]
        source = synth.driver.get(net)
        if source is None or synth.is_register(source[0]):
            self.chosen[net] = self.design.leaf_in_base[net]
        elif synth.is_buffer(source[0]):
            self.chosen[net] = self.need(synth.cells[source[0]][1]["A"])
        elif self.synth_values[net] in self.existing:
            self.chosen[net] = self.existing[self.synth_values[net]]
        elif self.mask ^ self.synth_values[net] in self.existing:
            inverted = self.existing[self.mask ^ self.synth_values[net]]
            self.chosen[net] = self.add_cell("sg13g2_inv_1", {"A": inverted}, self.synth_values[net])
        else:
            master, pins = synth.cells[source[0]]
            inputs = {pin: self.need(other) for pin, other in pins.items() if pin not in OUTPUTS}
            self.chosen[net] = self.add_cell(master, inputs, self.synth_values[net])
        return self.chosen[net]


class Design:
    def __init__(self, arguments):
        self.prefix = arguments.prefix
        self.base = Netlist(arguments.base)
        self.synth = Netlist(arguments.synth)
        self.functions = liberty_functions(arguments.liberty)
        self.base_registers = self.base.registers(arguments.registers)
        self.synth_registers = self.synth.registers(arguments.registers)
        self.removed = [name for name in self.base_registers if name not in self.synth.cells]
        missing = [name for name in self.synth_registers if name not in self.base.cells]
        if missing:
            sys.exit(f"registers of the new netlist that the base lacks: {missing}")
        self.base_cone = self.base.cone(self.base_registers)
        self.synth_cone = self.synth.cone(self.synth_registers)

        # Leaves are register outputs, macro outputs and ports. A register keeps its name, so
        # its output in the new netlist stands for the net on the same pin in the base.
        self.synth_leaves = self.synth.leaves(self.synth_cone, self.synth_registers)
        self.leaf_in_base = {}
        for net in self.synth_leaves:
            source = self.synth.driver.get(net)
            if source is None:
                self.leaf_in_base[net] = net
            elif source[0] not in self.base.cells:
                sys.exit(f"leaf register {source[0]} is not in the base")
            else:
                self.leaf_in_base[net] = self.base.cells[source[0]][1][source[1]]
        self.usable = set(self.leaf_in_base.values())
        self.inputs = sorted(self.base.leaves(self.base_cone, self.base_registers) | self.usable)
        self.supports = {}

        # Arrival of each base net and required time of each changed register at the slow corner
        self.arrival = {}
        self.required = {}
        for line in Path(arguments.timing).read_text().splitlines():
            kind, name, time = line.split()
            if kind == "net":
                self.arrival[name] = float(time)
            else:
                self.required[name] = float(time)

    def support(self, net):
        if net not in self.supports:
            source = self.base.driver.get(net)
            if source is None or self.base.is_register(source[0]):
                self.supports[net] = {net}
            else:
                self.supports[net] = set()
                for pin, other in self.base.cells[source[0]][1].items():
                    if pin not in OUTPUTS:
                        self.supports[net] |= self.support(other)
        return self.supports[net]


# EQUIVALENCE OF THE PATCHED CONE
# The patched base cone and the new cone, each a module of the leaves, must give every kept
# register the same next state. Returns a counterexample, by leaf net, or None once proved.
def prove(design, patch, folder, liberty):
    folder.mkdir(parents=True, exist_ok=True)
    ports = {net: f"leaf_{index}" for index, net in enumerate(sorted(design.usable))}
    registers = design.synth_registers

    def identifier(net):
        return ports.get(net, "n_" + re.sub(r"\W", "_", net))

    def module(name, cells, data_nets):
        names = list(ports.values()) + [f"d_{index}" for index in range(len(registers))]
        lines = [f"module {name} ({', '.join(names)});"]
        lines += [f"  input {port};" for port in ports.values()]
        lines += [f"  output d_{index};" for index in range(len(registers))]
        wires = sorted({identifier(net) for _, pins in cells for net in pins.values()} - set(ports.values()))
        lines += [f"  wire {wire};" for wire in wires]
        for index, (master, pins) in enumerate(cells):
            connections = ", ".join(f".{pin}({identifier(net)})" for pin, net in pins.items())
            lines.append(f"  {master} cell_{index} ({connections});")
        lines += [f"  assign d_{index} = {identifier(data_nets[register])};" for index, register in enumerate(registers)]
        return lines + ["endmodule"]

    # The patched cone holds the new cells and the base gates that they or the registers read.
    base = design.base
    new_driver = {pins[pin]: (master, pins) for master, pins in patch.cells for pin in pins if pin in OUTPUTS}
    patched = []
    seen = set()
    stack = list(patch.data_nets.values())
    while stack:
        net = stack.pop()
        if net in seen or net in ports:
            continue
        seen.add(net)
        master, pins = new_driver[net] if net in new_driver else base.cells[base.driver[net][0]]
        patched.append((master, pins))
        stack.extend(other for pin, other in pins.items() if pin not in OUTPUTS)
    resynthesized = [(master, {pin: design.leaf_in_base.get(net, net) for pin, net in pins.items()})
                     for master, pins in (design.synth.cells[gate] for gate in sorted(design.synth_cone))]
    synth_data = {register: design.leaf_in_base.get(design.synth.data(register), design.synth.data(register))
                  for register in registers}

    source = module("patched", patched, patch.data_nets) + module("resynthesized", resynthesized, synth_data)
    source += [f"// {port}: {net}" for net, port in ports.items()]
    (folder / "cones.v").write_text("\n".join(source) + "\n")
    (folder / "check.ys").write_text(
        f"read_liberty -ignore_miss_func {liberty}\n"
        f"read_verilog {folder / 'cones.v'}\n"
        "miter -equiv -flatten -make_assert patched resynthesized miter\n"
        "hierarchy -top miter\n"
        "sat -verify -prove-asserts -show-inputs miter\n")
    result = subprocess.run(["yosys", "-q", "-l", str(folder / "check.log"), str(folder / "check.ys")],
                            capture_output=True, text=True)
    if result.returncode == 0:
        return None
    net_of = {port: net for net, port in ports.items()}
    counterexample = {}
    for line in (folder / "check.log").read_text().splitlines():
        if match := re.match(r"\s*\\in_(leaf_\d+)\s+(\d+)", line):
            counterexample[net_of[match.group(1)]] = int(match.group(2))
    if not counterexample:
        sys.exit(f"the proof of the patched cone did not run, see {folder / 'check.log'}")
    return counterexample


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's final netlist")
    parser.add_argument("--synth", required=True, help="the resynthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="patterns of the registers whose next state changes")
    parser.add_argument("--timing", required=True, help="arrival of the base nets and required time of the registers")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--check", required=True, help="folder of the equivalence check")
    parser.add_argument("--prefix", default="eco", help="start of the new cells' and nets' names")
    arguments = parser.parse_args()
    design = Design(arguments)

    # A patch chosen on signatures alone can be wrong where no pattern tells two functions
    # apart, so each failed proof adds its counterexample to the patterns.
    counterexamples = []
    for _ in range(ROUNDS):
        stimuli, mask = stimulus(design.inputs, counterexamples)
        patch = Patch(design, stimuli, mask)
        counterexample = prove(design, patch, Path(arguments.check), arguments.liberty)
        if counterexample is None:
            break
        counterexamples.append({net: counterexample.get(net, 0) for net in design.inputs})
    else:
        sys.exit(f"no patch proved in {ROUNDS} rounds")

    with open(arguments.patch, "w") as file:
        for register in design.removed:
            file.write(f"remove {register}\n")
        for index, (master, pins) in enumerate(patch.cells):
            file.write(f"cell {arguments.prefix}_cell_{index} {master}\n")
            for pin, net in pins.items():
                file.write(f"connect {arguments.prefix}_cell_{index} {pin} {net}\n")
        for register, net in patch.data_nets.items():
            if net != design.base.data(register):
                file.write(f"connect {register} {design.base.data_pin(register)} {net}\n")
    print(f"registers: {len(design.synth_registers)} kept, {len(design.removed)} removed")
    print(f"new cone: {sum(not design.synth.is_buffer(g) for g in design.synth_cone)} gates; "
          f"patch: {len(patch.cells)} cells, {len(patch.copied)} registers by cone copy")
    print(f"patched cone proved equal to the new netlist's after {len(counterexamples)} counterexamples")
    for register, net in patch.data_nets.items():
        print(f"  {register}: estimated arrival {patch.arrival[net]:.2f} ns, required {design.required[register]:.2f} ns")


if __name__ == "__main__":
    main()
