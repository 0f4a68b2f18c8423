#!/usr/bin/env python3
# =============================================================================
# pipeline_algebra.py : two-stage pipelines proved equal by exact algebra
# =============================================================================

import argparse
import json
import random
import sys


def fail(reason):
    print(f"pipeline_algebra: FAIL ({reason})")
    sys.exit(2)


# -----------------------------------------------------------------------------
# Polynomials over the input bits
# -----------------------------------------------------------------------------

# Integer polynomials in 0/1 variables, as {frozenset of bit names: coefficient}.
# A variable squared is the variable itself, so every function of the bits
# has exactly one such polynomial, modulo 2^n as over the integers, and two
# words are equal modulo 2^n exactly when their difference has no coefficient
# other than multiples of 2^n.

def constant(value):
    return {frozenset(): value} if value else {}


def variable(name):
    return {frozenset([name]): 1}


def add(*terms):
    result = {}
    for scale, poly in terms:
        for monomial, coefficient in poly.items():
            value = result.get(monomial, 0) + scale * coefficient
            if value:
                result[monomial] = value
            else:
                result.pop(monomial, None)
    return result


def multiply(left, right):
    result = {}
    for first, a in left.items():
        for second, b in right.items():
            monomial = first | second
            value = result.get(monomial, 0) + a * b
            if value:
                result[monomial] = value
            else:
                result.pop(monomial, None)
    return result


def coefficient_bounds(poly):
    """Bounds of a polynomial from its coefficients, each monomial 0 or 1."""
    low = sum(c for m, c in poly.items() if c < 0 and m) + poly.get(frozenset(), 0)
    high = sum(c for m, c in poly.items() if c > 0 and m) + poly.get(frozenset(), 0)
    return low, high


def evaluate(poly, bits):
    return sum(c for m, c in poly.items() if all(bits[name] for name in m))


# A word's polynomial P is congruent to the word's bits modulo 2^width, and
# low <= P <= high holds for every input. The bounds decide where a word may
# be read as a signed or unsigned number rather than only modulo its width.
# Of the bounds from the operation and from the coefficients, the tighter
# are kept.
class Word:
    def __init__(self, poly, low, high):
        self.poly = poly
        coefficient_low, coefficient_high = coefficient_bounds(poly)
        self.low = max(low, coefficient_low)
        self.high = min(high, coefficient_high)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# A module in yosys JSON after proc: word-level cells and $dff registers on
# one rising clock, with no enable, reset or memory.
class Design:
    def __init__(self, path, top):
        modules = json.load(open(path))["modules"]
        if top not in modules:
            fail(f"{path} has no module {top}")
        module = modules[top]
        self.name = path
        self.cells = module["cells"]
        self.inputs = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                self.inputs[name] = port["bits"]
            elif port["direction"] == "output":
                self.outputs[name] = port["bits"]
            else:
                fail(f"{path}: port {name} is bidirectional")
        self.input_bit = {}
        for name, bits in self.inputs.items():
            for index, bit in enumerate(bits):
                self.input_bit[bit] = f"{name}[{index}]"
        self.driver = {}
        clocks = set()
        for cell_name, cell in self.cells.items():
            if cell["type"] == "$dff":
                if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                    fail(f"{path}: register {cell_name} is not on the rising edge")
                clocks.add(tuple(cell["connections"]["CLK"]))
            elif cell["type"].startswith("$") and "dff" in cell["type"] or cell["type"].startswith("$mem"):
                fail(f"{path}: {cell['type']} {cell_name} is not a plain register")
            for port in ("Y", "Q"):
                for position, bit in enumerate(cell["connections"].get(port, [])):
                    if bit not in ("0", "1", "x", "z"):
                        self.driver[bit] = (cell_name, port, position)
        if len(clocks) != 1:
            fail(f"{path}: registers on {len(clocks)} clocks")
        clock = clocks.pop()
        self.clock_ports = [n for n, b in self.inputs.items() if tuple(b) == clock]
        if len(self.clock_ports) != 1:
            fail(f"{path}: the register clock is not one input port")

    def source(self, bit):
        if bit in ("0", "1"):
            return ("constant", int(bit))
        if bit in ("x", "z"):
            fail(f"{self.name}: an undefined bit is read")
        if bit in self.input_bit:
            return ("input", self.input_bit[bit])
        if bit not in self.driver:
            fail(f"{self.name}: bit {bit} has no driver")
        cell_name, port, position = self.driver[bit]
        return ("word", cell_name, port, position, len(self.cells[cell_name]["connections"][port]))


# -----------------------------------------------------------------------------
# Values of one stage
# -----------------------------------------------------------------------------

# The logic of a stage is evaluated from its sources: the input ports for
# stage 1, and the words that the stage 1 registers hold for stage 2.
class Stage:
    def __init__(self, design, registers):
        self.design = design
        self.registers = registers
        self.words = {}
        self.reads_inputs = False
        self.reads_registers = set()

    def word(self, cell_name, port):
        cell = self.design.cells[cell_name]
        if cell["type"] == "$dff":
            if cell_name not in self.registers:
                fail(f"{self.design.name}: register {cell_name} is read in the wrong stage")
            self.reads_registers.add(cell_name)
            return self.registers[cell_name]
        if cell_name in self.words:
            if self.words[cell_name] is None:
                fail(f"{self.design.name}: a loop runs through {cell_name}")
            return self.words[cell_name]
        self.words[cell_name] = None
        self.words[cell_name] = self.cell(cell_name, cell)
        return self.words[cell_name]

    def bit(self, bit):
        """0/1 polynomial of one bit."""
        source = self.design.source(bit)
        if source[0] == "constant":
            return constant(source[1])
        if source[0] == "input":
            self.reads_inputs = True
            return variable(source[1])
        _, cell_name, port, position, width = source
        if width != 1:
            fail(f"{self.design.name}: bit {position} of the {width}-bit word {cell_name} is read alone")
        word = self.word(cell_name, port)
        if word.low < 0 or word.high > 1:
            fail(f"{self.design.name}: the one-bit word {cell_name} is not known to be 0 or 1")
        return word.poly

    def operand(self, bits, signed):
        """Word congruent to the bits modulo 2^len(bits).

        Single bits take their binary weight, the top one negative when the
        reader takes the operand as signed. A wider word must be read whole,
        at any offset; repeated copies of its top bit above it must reach the
        top of the operand, where they read it as signed, and a word with
        other bits above it must be known to fit its width unsigned."""
        length = len(bits)
        weights = [1 << k for k in range(length)]
        if signed:
            weights[-1] = -weights[-1]
        poly = {}
        low = 0
        high = 0
        k = 0
        while k < length:
            source = self.design.source(bits[k])
            if source[0] != "word" or source[4] == 1:
                poly = add((1, poly), (weights[k], self.bit(bits[k])))
                low += min(0, weights[k])
                high += max(0, weights[k])
                k += 1
                continue
            _, cell_name, port, position, width = source
            run = self.design.cells[cell_name]["connections"][port]
            if position != 0 or bits[k:k + width] != run:
                fail(f"{self.design.name}: part of the word {cell_name} is read")
            repeats = 0
            while k + width + repeats < length and bits[k + width + repeats] == run[-1]:
                repeats += 1
            word = self.word(cell_name, port)
            reaches_top = k + width + repeats == length
            if reaches_top and repeats:
                if word.low < -(1 << (width - 1)) or word.high >= 1 << (width - 1):
                    fail(f"{self.design.name}: {cell_name} is sign-extended but may not fit {width} signed bits "
                         f"({word.low} to {word.high})")
            elif not reaches_top:
                if repeats or word.low < 0 or word.high >= 1 << width:
                    fail(f"{self.design.name}: {cell_name} has other bits above it but may not fit {width} bits")
            poly = add((1, poly), (1 << k, word.poly))
            low += (1 << k) * word.low
            high += (1 << k) * word.high
            k += width + repeats
        return Word(poly, low, high)

    def cell(self, cell_name, cell):
        kind = cell["type"]
        parameters = cell["parameters"]
        connections = cell["connections"]
        width = len(connections["Y"])

        def signed(port):
            return int(parameters.get(f"{port}_SIGNED", "0"), 2) == 1

        def same_width(*ports):
            for port in ports:
                if len(connections[port]) != width:
                    fail(f"{self.design.name}: {kind} {cell_name} has operands of another width than its result")

        # With operands as wide as the result, the result is congruent to
        # the exact sum, difference or product of any congruent operands.
        if kind in ("$mul", "$add", "$sub"):
            same_width("A", "B")
            a = self.operand(connections["A"], signed("A"))
            b = self.operand(connections["B"], signed("B"))
            if kind == "$mul":
                corners = [x * y for x in (a.low, a.high) for y in (b.low, b.high)]
                return Word(multiply(a.poly, b.poly), min(corners), max(corners))
            if kind == "$add":
                return Word(add((1, a.poly), (1, b.poly)), a.low + b.low, a.high + b.high)
            return Word(add((1, a.poly), (-1, b.poly)), a.low - b.high, a.high - b.low)

        # A word against one bit repeated across it: the bit inverts the word,
        # and ~x is -1 - x modulo 2^width.
        if kind == "$xor":
            same_width("A", "B")
            for word_port, bit_port in (("A", "B"), ("B", "A")):
                if len({str(bit) for bit in connections[bit_port]}) == 1:
                    select = self.bit(connections[bit_port][0])
                    a = self.operand(connections[word_port], False)
                    inverse = add((-1, constant(1)), (-1, a.poly))
                    poly = add((1, a.poly), (1, multiply(select, add((1, inverse), (-1, a.poly)))))
                    return Word(poly, min(a.low, -1 - a.high), max(a.high, -1 - a.low))
            fail(f"{self.design.name}: $xor {cell_name} is not a word against one repeated bit")

        if kind == "$not":
            same_width("A")
            a = self.operand(connections["A"], False)
            if width == 1:
                return Word(add((1, constant(1)), (-1, a.poly)), 1 - a.high, 1 - a.low)
            return Word(add((-1, constant(1)), (-1, a.poly)), -1 - a.high, -1 - a.low)

        if kind == "$mux":
            same_width("A", "B")
            a = self.operand(connections["A"], False)
            b = self.operand(connections["B"], False)
            select = self.bit(connections["S"][0])
            poly = add((1, a.poly), (1, multiply(select, add((1, b.poly), (-1, a.poly)))))
            return Word(poly, min(a.low, b.low), max(a.high, b.high))

        fail(f"{self.design.name}: no rule for cell type {kind} ({cell_name})")


# -----------------------------------------------------------------------------
# Pipeline
# -----------------------------------------------------------------------------

def outputs_two_cycles_on(design):
    """Each output word as a function of the inputs two cycles before.

    Every output must be the whole output of one register (stage 2), whose
    input logic reads stage 1 registers alone, and every other register
    (stage 1) must read the input ports alone. Each register then holds a
    function of the inputs one cycle before, whatever the state, so each
    output from the third cycle on is the function found here."""
    output_registers = {}
    for port, bits in design.outputs.items():
        source = design.source(bits[0])
        if source[0] != "word" or design.cells[source[1]]["type"] != "$dff" \
                or design.cells[source[1]]["connections"]["Q"] != bits:
            fail(f"{design.name}: output {port} is not the whole output of one register")
        output_registers[port] = source[1]
    first = [name for name, cell in design.cells.items()
             if cell["type"] == "$dff" and name not in output_registers.values()]

    stage1 = Stage(design, {})
    held = {}
    for name in first:
        held[name] = stage1.operand(design.cells[name]["connections"]["D"], False)
    if stage1.reads_registers:
        fail(f"{design.name}: stage 1 reads registers {sorted(stage1.reads_registers)}")

    stage2 = Stage(design, held)
    found = {}
    for port, name in output_registers.items():
        bits = design.cells[name]["connections"]["D"]
        found[port] = (stage2.operand(bits, False), len(bits))
    if stage2.reads_inputs:
        fail(f"{design.name}: stage 2 reads an input port")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="yosys JSON of the reference after proc")
    parser.add_argument("revised", help="yosys JSON of the revised module after proc")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    reference = Design(arguments.reference, arguments.top)
    revised = Design(arguments.revised, arguments.top)
    widths = lambda ports: {name: len(bits) for name, bits in ports.items()}
    if widths(reference.inputs) != widths(revised.inputs) or reference.clock_ports != revised.clock_ports:
        fail("the modules have different input ports or clocks")
    if widths(reference.outputs) != widths(revised.outputs):
        fail("the modules have different output ports")
    data_inputs = {name: len(bits) for name, bits in reference.inputs.items() if name not in reference.clock_ports}
    names = [f"{name}[{index}]" for name, width in data_inputs.items() for index in range(width)]

    expected = outputs_two_cycles_on(reference)
    found = outputs_two_cycles_on(revised)
    equal = True
    for port in sorted(expected):
        (want, width), (have, _) = expected[port], found[port]
        modulus = 1 << width
        difference = {m: c for m, c in add((1, want.poly), (-1, have.poly)).items() if c % modulus}
        if not difference:
            print(f"{port:12s} equal modulo 2^{width} ({len(want.poly)} and {len(have.poly)} terms)")
            continue
        equal = False
        generator = random.Random(1)
        for _ in range(100000):
            bits = {name: generator.randint(0, 1) for name in names}
            if evaluate(difference, bits) % modulus:
                words = " ".join(f"{name}=0x{sum(bits[f'{name}[{i}]'] << i for i in range(width_)):x}"
                                 for name, width_ in data_inputs.items())
                print(f"{port:12s} DIFFERENT in {len(difference)} terms, for example {words}: "
                      f"0x{evaluate(want.poly, bits) % modulus:x} against 0x{evaluate(have.poly, bits) % modulus:x}")
                break
        else:
            print(f"{port:12s} DIFFERENT in {len(difference)} terms")
    print("EQUAL" if equal else "NOT EQUAL")
    sys.exit(0 if equal else 1)


if __name__ == "__main__":
    main()
