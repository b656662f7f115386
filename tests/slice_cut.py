#!/usr/bin/env python3
import argparse
import os
import re
import sys

import netlist

parser = argparse.ArgumentParser(description="module bound into every slice that makes its outputs and state unknown")
parser.add_argument("--cells", required=True, help="cell pins and functions from netlist.py")
parser.add_argument("--files", required=True, help="file list of the design")
parser.add_argument("--module", default="amo_slice")
parser.add_argument("--names", help="synthesized slice netlist, whose register names stand for the RTL's variables")
parser.add_argument("--synthesis-report", required=True, help="slice synthesis results, with its register count")
parser.add_argument("--signal", default="power_cut_tb.slices_cut")
parser.add_argument("--out", required=True, help="folder for slice_cut.sv and the file list files.f")
arguments = parser.parse_args()

os.makedirs(arguments.out, exist_ok=True)
cells = netlist.load_cells(arguments.cells)
files, libraries = netlist.read_file_list(arguments.files)
source = None
for path in files:
    with open(path) as handle:
        text = handle.read()
    if re.search(rf"^\s*module\s+{arguments.module}\b", text, re.M):
        source = text
        source_path = path
if source is None:
    sys.exit(f"no module {arguments.module} in {arguments.files}")
rtl = re.search(r"\balways(_ff)?\b", source) is not None

# Synthesis counts its registers apart from the libraries and the netlist reader
# that build the cut, so its count is the reference for the flip-flops cut.
try:
    with open(arguments.synthesis_report) as handle:
        counts = re.findall(r"^registers\s+(\d+)\s*$", handle.read(), re.M)
except OSError as error:
    sys.exit(f"no synthesis report: {error}")
if len(counts) != 1:
    sys.exit(f"{arguments.synthesis_report}: no single registers line")
registers = int(counts[0])


scope = arguments.module
bench = arguments.signal.rsplit(".", 1)[0]
outputs = []
states = []
cell_states = []

if rtl:
    # The RTL keeps the variables that synthesis names its flip-flops after, and
    # its clock gates are the same cells under the same paths.
    if not arguments.names:
        sys.exit("the slice is RTL here, so --names must give its synthesized netlist")
    module = netlist.read_verilog([arguments.names])[arguments.module]
    outputs = [port for port in module.ports if module.directions[port] == "output"]
    variables = set()
    for instance in module.instances:
        cell = cells.get(instance.type)
        if cell is None or not cell.sequential:
            continue
        if cell.clock_gate:
            cell_states.append((instance.name, cell))
        else:
            variables.add(netlist.base_name(instance.name))
    states = sorted(variables)
else:
    module = netlist.read_verilog([source_path])[arguments.module]
    outputs = [port for port in module.ports if module.directions[port] == "output"]
    for instance in module.instances:
        cell = cells.get(instance.type)
        if cell is not None and cell.sequential:
            cell_states.append((instance.name, cell))

if not outputs or not (states or cell_states):
    sys.exit(f"nothing to cut in {arguments.module}")

# the RTL's variables are counted in bits by the simulation alone
flip_flops = sum(1 for name, cell in cell_states if not cell.clock_gate)
if not rtl and flip_flops != registers:
    sys.exit(f"{arguments.module}: {registers} registers in synthesis, but the cut forces and checks "
             f"{flip_flops} flip-flops")

# The cut and the state check below both come from the timing libraries'
# sequential flag, so a cell that the libraries miss or misread would leave a
# flip-flop out of both unseen. Every instance must therefore be a known cell,
# and the kit's own names of its storage cells must give the same count.
KIT_STORAGE = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)")
unknown = sorted({instance.type for instance in module.instances if instance.type not in cells})
if unknown:
    sys.exit(f"{arguments.module}: cells with no timing model, so their state is unknown to the cut: "
             + ", ".join(unknown[:10]))
by_library = sum(1 for instance in module.instances if cells[instance.type].sequential)
by_name = sum(1 for instance in module.instances if KIT_STORAGE.match(instance.type))
if by_library != by_name:
    sys.exit(f"{arguments.module}: {by_library} storage cells by the timing libraries but {by_name} "
             "by the kit's cell names")


def reference(name):
    if rtl or not re.search(r"[^A-Za-z0-9_]", name):
        return f"{scope}.{name}"
    return f"{scope}.\\{name} "


def pins(cell, kind):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    if kind == "clock":
        return [pin for pin in inputs if pin in cell.clocks]
    if kind == "data":
        return [pin for pin in inputs if pin not in cell.clocks]
    return cell.outputs()


def each_cell(kind, template):
    return [template.format(path=f"{reference(name)}.{pin}") for name, cell in cell_states for pin in pins(cell, kind)]


widths = sum(len(module.port_bits(port)) for port in outputs)
ports = ", ".join(f"{scope}.{port}" for port in outputs)
lines = [f"module {arguments.module}_cut (", "  input logic cut", ");", "",
         f"  localparam int REGISTERS = {registers};", "  int forced = 0;", "  int checked = 0;", "  int kept = 0;", "",
         "  // outputs and state unknown while the supply is off", "  always @(posedge cut) begin",
         "    forced = 0;"]
lines += [f"    force {scope}.{port} = 'x;" for port in outputs]
if rtl:
    lines += [f"    force {reference(name)} = 'x; forced += $bits({reference(name)});" for name in states]
    lines += each_cell("output", "    force {path} = 'x;")

    # A clock edge with unknown inputs stores an unknown bit in each clock
    # gate, which it keeps after the release.
    lines += each_cell("data", "    force {path} = 'x;")
    lines += each_cell("clock", "    force {path} = 1'b0;")
    lines += ["    #0.05;"]
    lines += each_cell("clock", "    force {path} = 1'b1;")
    lines += ["    #0.05;"]
    lines += each_cell("clock", "    release {path};")
    lines += each_cell("data", "    release {path};")
else:
    # The kit's cells keep their bit in a primitive that no force reaches, but
    # a change of the timing-check notifier sets that bit unknown.
    lines += each_cell("output", "    force {path} = 'x;")
    lines += [f"    {reference(name)}.notifier = ({reference(name)}.notifier !== 1'b1);"
              + ("" if cell.clock_gate else " forced++;") for name, cell in cell_states]
    lines += ["    #0.1;"]
lines += [f"    {bench}.note_cut({{{ports}}} === {{{widths}{{1'bx}}}});", "  end", ""]

# Released variables keep the forced value until they are next written.
lines += ["  always @(negedge cut) begin"]
lines += [f"    release {scope}.{port};" for port in outputs]
lines += [f"    release {reference(name)};" for name in states]
lines += each_cell("output", "    release {path};")
lines += ["    #0.1;", "    checked = 0;", "    kept = 0;"]
lines += [f"    checked += $bits({reference(name)}); kept += $countbits({reference(name)}, '0, '1, 'z);"
          for name in states]
lines += [f"    checked++; kept += {{{', '.join(f'{reference(name)}.{pin}' for pin in cell.outputs())}}} !== 'x;"
          for name, cell in cell_states if not cell.clock_gate]
lines += [f'    {bench}.note_state(kept, forced, checked, REGISTERS, $sformatf("%m"));']
lines += ["  end", "", "endmodule", "",
          f"bind {arguments.module} {arguments.module}_cut u_cut (.cut({arguments.signal}));", ""]

with open(os.path.join(arguments.out, "slice_cut.sv"), "w") as handle:
    handle.write("\n".join(lines))
with open(os.path.join(arguments.out, "files.f"), "w") as handle:
    handle.write("\n".join(files + [f"-v {path}" for path in libraries]) + "\n")
print(f"{arguments.module} cut: {len(outputs)} output ports, {len(states)} register variables, "
      f"{len(cell_states)} state cells ({'RTL' if rtl else 'netlist'}), {registers} registers in synthesis")
