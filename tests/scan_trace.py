#!/usr/bin/env python3
import argparse
import os
import sys

import netlist

parser = argparse.ArgumentParser(description="trace the scan chains of a netlist and write the shift bench's DUT")
parser.add_argument("--cells", required=True, help="cell pins and functions from netlist.py")
parser.add_argument("--top", required=True)
parser.add_argument("--scan-in", default="scan_in")
parser.add_argument("--scan-out", default="scan_out")
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                    help="input held during the shift; other inputs are 0")
parser.add_argument("--out", required=True, help="folder for the shift bench's scan_chains.svh and scan_dut.svh")
parser.add_argument("netlist", nargs="+")
arguments = parser.parse_args()

cells = netlist.load_cells(arguments.cells)
design = netlist.Design(netlist.read_verilog(arguments.netlist), cells)
if arguments.top not in design.modules:
    sys.exit(f"no module {arguments.top} in {' '.join(arguments.netlist)}")

graphs = {}
segments = {}


def graph_of(name):
    if name not in graphs:
        graphs[name] = design.graph(name)
        if graphs[name].unknown:
            sys.exit(f"{name} uses cells without pins: {' '.join(sorted(graphs[name].unknown))}")
    return graphs[name]


def trace(module, start):
    graph = graph_of(module)

    def enter_box(instance_name, pin):
        instance = graph.instances[instance_name]
        if instance.type not in design.modules:
            raise netlist.ChainError(f"{instance_name} ({instance.type}) has no netlist")
        key = (instance.type, pin)
        if key not in segments:
            segments[key] = trace(instance.type, pin)
        elements, inversion, end = segments[key]
        return [(kind, f"{instance_name}.{name}") for kind, name in elements], inversion, end

    return netlist.trace_chain(graph, graph.net(start), arguments.scan_in, arguments.scan_out, set(), enter_box)


top = graph_of(arguments.top)
module = top.module
if arguments.scan_in not in module.ports or arguments.scan_out not in module.ports:
    sys.exit(f"{arguments.top} has no {arguments.scan_in} and {arguments.scan_out} ports")

# chains
chains = []
failures = 0
for bit in reversed(module.port_bits(arguments.scan_in)):
    try:
        elements, inversion, end = trace(arguments.top, bit)
    except netlist.ChainError as error:
        print(f"FAIL chain {bit}: {error}")
        failures += 1
        continue
    if not elements:
        print(f"FAIL chain {bit}: no flip-flop before {end}")
        failures += 1
        continue
    chains.append((bit, end, len(elements), inversion))
    print(f"chain {bit} to {end}: {len(elements)} flip-flops, {'inverting' if inversion else 'not inverting'}")


def scan_flops(module_name):
    graph = graph_of(module_name)
    count = 0
    for name, instance in graph.instances.items():
        cell = graph.cell(name)
        if cell is not None and cell.is_scan_flop():
            count += 1
        elif instance.type in design.modules:
            count += scan_flops(instance.type)
    return count


total = scan_flops(arguments.top)
stitched = sum(chain[2] for chain in chains)
if not failures and stitched != total:
    print(f"FAIL {total - stitched} of {total} scan flip-flops are on no chain from {arguments.scan_in}")
    failures += 1
if failures:
    sys.exit(1)


# clock inputs: ports that reach a scan flip-flop's clock pin
def clock_ports(module_name, seen):
    graph = graph_of(module_name)
    ports = set()
    for name, instance in graph.instances.items():
        cell = graph.cell(name)
        if cell is not None and cell.is_scan_flop():
            source = netlist.clock_source(graph, name)
            if source is not None:
                ports.add(source)
        elif instance.type in design.modules:
            if instance.type not in seen:
                seen[instance.type] = clock_ports(instance.type, seen)
            inner = seen[instance.type]
            for pin in inner:
                source = netlist.clock_source(graph, name, pin)
                if source is not None:
                    ports.add(source)
    return ports


clocks = sorted(clock_ports(arguments.top, {}))
if not clocks:
    sys.exit("no clock port reaches a scan flip-flop")
holds = dict(item.split("=", 1) for item in arguments.hold)
holds[arguments.scan_enable] = "1"
holds = {port: value for port, value in holds.items() if port in module.ports}

# bench includes
widths = {port: len(module.port_bits(port)) for port in module.ports}


def array(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def index(bit):
    return bit.split("[")[1].rstrip("]")


os.makedirs(arguments.out, exist_ok=True)
with open(os.path.join(arguments.out, "scan_chains.svh"), "w") as handle:
    handle.write(f"""localparam string DUT_NAME = "{arguments.top}";
localparam int CHAINS = {len(chains)};
localparam int SCAN_WIDTH = {widths[arguments.scan_in]};
localparam int CHAIN_IN [CHAINS] = {array(index(chain[0]) for chain in chains)};
localparam int CHAIN_OUT [CHAINS] = {array(index(chain[1]) for chain in chains)};
localparam int CHAIN_LENGTH [CHAINS] = {array(chain[2] for chain in chains)};
localparam bit CHAIN_INVERTED [CHAINS] = {array(chain[3] for chain in chains)};
localparam int LONGEST = {max(chain[2] for chain in chains)};
""")

connections = []
for port in module.ports:
    if port == arguments.scan_in:
        connections.append(f"  .{port}(scan_data_in)")
    elif port == arguments.scan_out:
        connections.append(f"  .{port}(scan_data_out)")
    elif port in clocks:
        connections.append(f"  .{port}(shift_clock)")
    elif module.directions[port] == "input":
        connections.append(f"  .{port}({widths[port]}'({holds.get(port, '0')}))")
    else:
        connections.append(f"  .{port}()")
with open(os.path.join(arguments.out, "scan_dut.svh"), "w") as handle:
    handle.write(f"{arguments.top} dut (\n" + ",\n".join(connections) + "\n);\n")
print(f"clocks {' '.join(clocks)}; held {' '.join(f'{port}={value}' for port, value in sorted(holds.items()))}")
