"""Netlist reader and generated files for the capture runs"""

import os
import re

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|[A-Za-z_][\w$]*)\s*;", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b[^\n]*\n?", re.MULTILINE | re.DOTALL)

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PLAIN_FLOP = re.compile(r"^DFFHQN")
SCAN_FLOP = re.compile(r"^SDF")
TIE_LOW = re.compile(r"^TIELO")

CONTROLS = {"clk_link", "pclk", "scan_clk", "rst_link_n", "rst_agt0_n", "rst_agt1_n", "rst_agt2_n", "rst_agt3_n",
            "presetn", "scan_mode", "scan_en", "scan_in", "scan_out"}


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return "\\" + name + " "


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as source:
            text = source.read()
        self.ports = []
        header_end = text.find(");")
        for direction, msb, lsb, name in PORT.findall(text):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 0
            self.ports.append((direction, plain_name(name), width, int(msb) if msb else 0, int(lsb) if lsb else 0))
        self.cells = {}
        self.pins = {}
        for cell, name, body in STATEMENT.findall(text[header_end:]):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = plain_name(name)
            self.cells[name] = cell
            self.pins[name] = {pin: plain_name(net) for pin, net in CONNECTION.findall(body)}
        self.driver = {}
        for name, cell in self.cells.items():
            pins = self.pins[name]
            for pin in ("Y", "QN", "GCLK", "L", "H"):
                if pin in pins:
                    self.driver[pins[pin]] = (name, pin)

    def of_kind(self, pattern):
        return sorted(name for name, cell in self.cells.items() if pattern.match(cell))

    def back(self, net):
        """Follow a net back through buffers and inverters; return (driver, pin, inversions)."""
        inversions = 0
        while True:
            if net not in self.driver:
                return None, net, inversions
            name, pin = self.driver[net]
            cell = self.cells[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                if INVERTER.match(cell):
                    inversions += 1
                net = self.pins[name].get("A")
                continue
            return name, pin, inversions

    def enable_source(self, gate):
        """Name what drives a gate's SE pin: a port, a tie cell or other logic."""
        name, pin, inversions = self.back(self.pins[gate].get("SE", ""))
        if name is None:
            source = pin
        elif TIE_LOW.match(self.cells[name]):
            source = "tie low"
        else:
            source = "cell " + self.cells[name]
        return source + (" inverted" if inversions % 2 else "")

    def clock_gate_of(self, flop):
        """Name the clock gate whose output clocks a flop, or None."""
        name, _, _ = self.back(self.pins[flop].get("CLK", ""))
        if name is not None and CLOCK_GATE.match(self.cells[name]):
            return name
        return None


def port_bits(netlist, direction):
    bits = []
    for port_direction, name, width, msb, lsb in sorted(netlist.ports, key=lambda port: port[1]):
        if port_direction != direction or name in CONTROLS:
            continue
        if width == 0:
            bits.append(name)
        else:
            step = -1 if msb >= lsb else 1
            bits.extend("%s[%d]" % (name, index) for index in range(msb, lsb + step, step))
    return bits


def write_ports(netlist, path):
    """Declare every primary port as a bench signal, packed into two vectors."""
    # Sort the ports by name, because the synthesized and final netlists
    # declare them in different orders.
    inputs = []
    outputs = []
    lines = []
    for direction, name, width, msb, lsb in sorted(netlist.ports, key=lambda port: port[1]):
        if name in CONTROLS:
            continue
        declared = "[%d:%d] " % (msb, lsb) if width else ""
        if direction == "input":
            lines.append("  logic %s%s;\n" % (declared, name))
            inputs.append(name)
        elif direction == "output":
            lines.append("  wire %s%s;\n" % (declared, name))
            outputs.append(name)
    input_bits = port_bits(netlist, "input")
    output_bits = port_bits(netlist, "output")
    with open(path, "w") as target:
        target.write("  localparam int INPUT_BITS = %d;\n" % len(input_bits))
        target.write("  localparam int OUTPUT_BITS = %d;\n" % len(output_bits))
        target.write("  logic [INPUT_BITS-1:0] primary_inputs;\n")
        target.write("  wire [OUTPUT_BITS-1:0] primary_outputs;\n")
        target.writelines(lines)
        target.write("  assign {%s} = primary_inputs;\n" % ", ".join(inputs))
        target.write("  assign primary_outputs = {%s};\n" % ", ".join(outputs))
    return input_bits, output_bits


def write_gates(path, gates):
    """Read every leaf gate's output just after the capture edge."""
    with open(path, "w") as target:
        target.write("  localparam int GATES = %d;\n" % len(gates))
        target.write("  logic gate_clock [GATES];\n\n")
        target.write("  task automatic read_gates();\n")
        for index, gate in enumerate(gates):
            target.write("    gate_clock[%d] = u_dut.%s.GCLK;\n" % (index, escaped(gate)))
        target.write("  endtask\n")


def write_registers(path, registers):
    """Place the loaded state in every register, and read D and the state back."""
    with open(path, "w") as target:
        target.write("  localparam int REGISTERS = %d;\n" % len(registers))
        target.write("  logic loaded [REGISTERS];\n")
        target.write("  logic d_value [REGISTERS];\n")
        target.write("  logic captured [REGISTERS];\n\n")
        target.write("  task automatic place_state();\n")
        for index, register in enumerate(registers):
            target.write("    u_dut.%s.state = loaded[%d];\n" % (escaped(register), index))
        target.write("  endtask\n\n")
        target.write("  task automatic read_d();\n")
        for index, register in enumerate(registers):
            target.write("    d_value[%d] = u_dut.%s.D;\n" % (index, escaped(register)))
        target.write("  endtask\n\n")
        target.write("  task automatic read_state();\n")
        for index, register in enumerate(registers):
            target.write("    captured[%d] = u_dut.%s.state;\n" % (index, escaped(register)))
        target.write("  endtask\n")


FLOP_MODEL = """\
module %s (QN, D, CLK);
  output QN;
  input D, CLK;
  reg state;
  reg last_clock;
  reg left_level;

  assign #0.01 QN = ~state;

  initial begin
    last_clock = 1'bx;
    left_level = 1'bx;
  end

  // Follow the kit's table at clock edges
  always @(CLK) begin
    if (CLK === 1'b1 && last_clock === 1'b0) begin
      state <= D;
    end else if (CLK === 1'b1 && last_clock !== 1'b1) begin
      if (left_level === 1'b0) begin
        state <= D;
      end else if (left_level === 1'b1 && D !== state) begin
        state <= 1'bx;
      end
    end else if (CLK !== 1'b0 && CLK !== 1'b1 && (last_clock === 1'b0 || last_clock === 1'b1)) begin
      left_level = last_clock;
      if (D !== state) begin
        state <= 1'bx;
      end
    end
    last_clock = CLK;
  end

  // Lose the state when D moves under an unknown clock
  always @(D) begin
    if (CLK !== 1'b0 && CLK !== 1'b1) begin
      state <= 1'bx;
    end
  end
endmodule

"""


def write_flop_models(path, cells):
    """Write a flop model with a state register that the bench can assign, for each plain flop master."""
    with open(path, "w") as target:
        target.write("// Plain flops with an assignable state\n\n`timescale 1ns / 1ps\n\n")
        for cell in sorted(cells):
            target.write(FLOP_MODEL % cell)


def strip_modules(paths, names):
    """Take the named modules out of copied model files."""
    for path in paths:
        with open(path) as model:
            text = model.read()
        kept = MODULE.sub(lambda found: "" if found.group(1) in names else found.group(0), text)
        if kept != text:
            with open(path, "w") as model:
                model.write(kept)


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as model:
            names.update(re.findall(r"^\s*module\s+(\w+)", model.read(), re.MULTILINE))
    return names


def tie_enable(netlist, out_path, gate):
    """Tie one clock gate's ENA pin high in a copy of the netlist."""
    with open(netlist) as source:
        text = source.read()
    found = re.search(r"(?<=\s)(?:\\" + re.escape(gate) + r"\s|" + re.escape(gate) + r")\s*\(", text)
    if not found:
        raise ValueError("%s is not in %s" % (gate, netlist))
    end = text.find(";", found.start())
    statement = text[found.start():end]
    changed = re.sub(r"\.ENA\s*\([^)]*\)", ".ENA(1'b1)", statement, count=1)
    if changed == statement:
        raise ValueError("%s has no ENA connection" % gate)
    os.makedirs(os.path.dirname(out_path), exist_ok=True)
    with open(out_path, "w") as target:
        target.write(text[:found.start()] + changed + text[end:])
