#!/usr/bin/env python3
import argparse
import re
import sys
from itertools import product

import netlist

parser = argparse.ArgumentParser(description="isolation clamps and scan domains of the top netlist")
parser.add_argument("--cells", required=True, help="cell pins and functions from netlist.py")
parser.add_argument("--top", default="pincoya_amo")
parser.add_argument("--switched", default="amo_slice", help="module on the switched supply")
parser.add_argument("--clamp", default="u_clamp", help="instance prefix of a slice's clamp, before its index")
parser.add_argument("--clamp-register", default="u_power_ctrl.clamp")
parser.add_argument("--test-mode", default="test_mode")
parser.add_argument("--scan-in", default="scan_in")
parser.add_argument("--scan-out", default="scan_out")
parser.add_argument("netlist", nargs="+")
arguments = parser.parse_args()

cells = netlist.load_cells(arguments.cells)
modules = netlist.read_verilog(arguments.netlist)
if arguments.top not in modules:
    sys.exit(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
design = netlist.Design(modules, cells)
graph = design.graph(arguments.top)

passed = 0
failed = 0


def report(name, problems, detail=""):
    global passed, failed
    if problems:
        failed += 1
        print(f"FAIL {name}: {len(problems)} problems")
        for problem in problems[:8]:
            print(f"  {problem}")
    else:
        passed += 1
        print(f"pass {name}{detail}")


if graph.unknown:
    report("every cell type known", [f"no pins for {name}" for name in sorted(graph.unknown)])

slices = sorted((instance for instance in graph.instances.values() if instance.type == arguments.switched),
                key=lambda instance: instance.name)
report("switched instances found", [] if slices else [f"no instance of {arguments.switched}"],
       f" ({len(slices)} of {arguments.switched})")


# backward cone of a net, as far as registers, ports and black boxes
def cone(net, leaves, gates, seen):
    if net in seen:
        return
    seen.add(net)
    if net in netlist.CONSTANTS:
        leaves.add(("constant", net))
        return
    drivers = graph.drivers.get(net, [])
    if len(drivers) != 1:
        leaves.add(("undriven" if not drivers else "multiple", net))
        return
    driver, pin = drivers[0]
    if driver == "port":
        leaves.add(("port", pin))
        return
    cell = graph.cell(driver)
    if cell is None or cell.sequential or pin not in cell.functions:
        leaves.add(("register", driver, pin))
        return
    gates[net] = (driver, pin)
    for name in netlist.function_inputs(cell.functions[pin]):
        cone(graph.pin_net(driver, name), leaves, gates, seen)


def value(net, gates, leaf_values):
    if net in leaf_values:
        return leaf_values[net]
    if net in netlist.CONSTANTS:
        return net == "1'b1"
    driver, pin = gates[net]
    cell = graph.cell(driver)
    inputs = {name: value(graph.pin_net(driver, name), gates, leaf_values)
              for name in netlist.function_inputs(cell.functions[pin])}
    return netlist.evaluate(cell.functions[pin], inputs)


def enable_problems(net, index):
    leaves = set()
    gates = {}
    cone(net, leaves, gates, set())
    register = f"{arguments.clamp_register}[{index}]"
    problems = []
    register_leaf = None
    mode_leaf = None
    for leaf in sorted(leaves):
        if leaf[0] == "register" and netlist.strip_suffix(leaf[1]) == register:
            register_leaf = leaf
        elif leaf == ("port", arguments.test_mode):
            mode_leaf = leaf
        else:
            problems.append(f"enable net {net} depends on {' '.join(leaf)}")
    if register_leaf is None:
        problems.append(f"enable net {net} does not come from {register}")
    if mode_leaf is None:
        problems.append(f"enable net {net} is not opened by {arguments.test_mode}")
    if problems:
        return problems
    register_net = graph.pin_net(register_leaf[1], register_leaf[2])
    inverted = register_leaf[2].endswith("N")
    for clamp_set, test_mode in product((0, 1), repeat=2):
        leaf_values = {register_net: bool(clamp_set) != inverted, arguments.test_mode: bool(test_mode)}
        passes = value(net, gates, leaf_values)
        expected = not (clamp_set and not test_mode)
        if passes != expected:
            problems.append(f"enable net {net} is {int(passes)} with the clamp register at {clamp_set} "
                            f"and {arguments.test_mode} at {test_mode}")
    return problems


# isolation of every slice output
enable_cache = {}
for instance in slices:
    index = int(re.search(r"(\d+)$", instance.name).group(1))
    clamp_prefix = f"{arguments.clamp}{index}."
    clamp_cells = set()
    problems = []
    outputs = graph.output_pins(instance.name)
    for pin in outputs:
        net = instance.bits[pin]
        drivers = graph.drivers.get(net, [])
        if drivers != [(instance.name, pin)]:
            others = [f"{driver}.{driver_pin}" for driver, driver_pin in drivers if driver != instance.name]
            problems.append(f"{pin} net {net} has other drivers: {' '.join(others)}")
        loads = graph.loads.get(net, [])
        if not loads:
            problems.append(f"{pin} net {net} reaches no clamp")
        for load, load_pin in loads:
            if load == "port":
                problems.append(f"{pin} net {net} leaves the block at port {load_pin}")
                continue
            cell = graph.cell(load)
            if (netlist.cell_kind(cell) != "and2" or load_pin != "A" or not load.startswith(clamp_prefix)):
                problems.append(f"{pin} net {net} reaches {load}.{load_pin} ({graph.instances[load].type})")
                continue
            clamp_cells.add(load)
    enables = set()
    for name, member in graph.instances.items():
        if not name.startswith(clamp_prefix):
            continue
        source = graph.drivers.get(member.bits.get("A"), [])
        if len(source) != 1 or source[0][0] != instance.name:
            problems.append(f"{name}.A is not driven by {instance.name}")
        enables.add(member.bits.get("B"))
    report(f"{instance.name} outputs reach only the A pins of {arguments.clamp}{index}", problems,
           f" ({len(outputs)} pins, {len(clamp_cells)} clamp cells)")

    problems = []
    for net in sorted(enables, key=str):
        if net not in enable_cache:
            enable_cache[net] = enable_problems(net, index)
        problems += enable_cache[net]
    report(f"{arguments.clamp}{index} enabled from {arguments.clamp_register}[{index}] and {arguments.test_mode}",
           problems, f" ({len(enables)} enable nets)")


# scan chains and their domains
def enter_box(name, pin):
    return [("box", name)], 0, pin.replace(arguments.scan_in, arguments.scan_out, 1)


scan_ins = [bit for bit in graph.module.port_bits(arguments.scan_in)] if arguments.scan_in in graph.module.ports else []
report("scan inputs found", [] if scan_ins else [f"no port {arguments.scan_in}"], f" ({len(scan_ins)})")
on_chain = set()
for bit in reversed(scan_ins):
    chain = f"chain {bit}"
    try:
        elements, inversion, end = netlist.trace_chain(graph, graph.net(bit), arguments.scan_in, arguments.scan_out,
                                                       {arguments.switched}, enter_box)
    except netlist.ChainError as error:
        report(chain, [str(error)])
        continue
    domains = {}
    for kind, name in elements:
        if kind == "box":
            domain = name
        else:
            on_chain.add(name)
            domain = netlist.clock_source(graph, name) or f"unknown clock of {name}"
        domains[domain] = domains.get(domain, 0) + 1
    problems = []
    if not elements:
        problems.append(f"no scan element between {bit} and {end}")
    if len(domains) > 1:
        problems.append("mixes " + ", ".join(f"{domain} ({count})" for domain, count in sorted(domains.items())))
    report(chain, problems, f" to {end}: " + ", ".join(f"{domain} ({count})" for domain, count in domains.items()))

flops = [name for name in graph.instances if graph.cell(name) is not None and graph.cell(name).sequential
         and not graph.cell(name).clock_gate]
print(f"note: {len(on_chain)} of {len(flops)} flip-flops of {arguments.top} are on a chain")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
