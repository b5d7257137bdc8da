#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write the harness of the shift simulation."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Index, Netlist, NetlistError, cell_key, cell_outputs  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")


class TraceError(Exception):
    pass


class Design:
    def __init__(self, netlist, top, outputs):
        self.netlist = netlist
        self.top = top
        self.outputs = outputs
        self.indexes = {}

    def index(self, name):
        if name not in self.indexes:
            self.indexes[name] = Index(self.netlist, self.netlist.modules[name], self.outputs)
        return self.indexes[name]

    def module_of(self, path):
        if not path:
            return self.top
        return path[-1][1].cell

    def pin_bit(self, path, instance, pin, offset=0):
        """Root bit, in the module at path, that a pin of an instance there connects to."""
        module = self.netlist.modules[self.module_of(path)]
        index = self.index(module.name)
        child = self.netlist.modules.get(instance.cell)
        width = len(child.bits(pin)) if child is not None else None
        expression = instance.pins.get(pin)
        if not expression:
            return None
        return index.find(self.netlist.expand(module, expression, width)[offset])

    def loads(self, path, bit):
        """Leaf loads of a bit, through hierarchy down and up: (path, instance, pin) or ('port', name, offset)."""
        found = []
        stack = [(path, bit)]
        seen = set()
        while stack:
            path, bit = stack.pop()
            key = (path, bit)
            if key in seen or bit[0] == "'":
                continue
            seen.add(key)
            name = self.module_of(path)
            index = self.index(name)
            for instance, pin, offset in index.loads.get(bit, ()):
                child = self.netlist.modules.get(instance.cell)
                if child is None:
                    found.append((path, instance, pin))
                else:
                    inner = self.index(child.name).port_bits(pin)[offset]
                    stack.append((path + ((name, instance),), inner))
            for port, offset in index.ports.get(bit, ()):
                if self.netlist.modules[name].directions.get(port) != "output":
                    continue
                if not path:
                    found.append(("port", port, offset))
                else:
                    stack.append((path[:-1], self.pin_bit(path[:-1], path[-1][1], port, offset)))
        return found

    def driver(self, path, bit):
        """Leaf driver of a bit: (path, instance, pin), ('port', name, offset) at the top, or None."""
        while True:
            if bit is None or bit[0] == "'":
                return None
            name = self.module_of(path)
            index = self.index(name)
            drivers = index.drivers.get(bit, ())
            if len(drivers) > 1:
                raise TraceError("%s has %d drivers" % (describe(path, bit), len(drivers)))
            if drivers:
                instance, pin, offset = drivers[0]
                child = self.netlist.modules.get(instance.cell)
                if child is None:
                    return path, instance, pin
                path = path + ((name, instance),)
                bit = self.index(child.name).port_bits(pin)[offset]
                continue
            ports = [p for p in index.ports.get(bit, ()) if self.netlist.modules[name].directions.get(p[0]) == "input"]
            if not ports:
                return None
            port, offset = ports[0]
            if not path:
                return "port", port, offset
            bit = self.pin_bit(path[:-1], path[-1][1], port, offset)
            path = path[:-1]

    def walk(self, path, bit, scan_out):
        """Scan inputs and scan outputs reached from a bit through buffers and inverters, with their inversion."""
        reached = []
        stack = [(path, bit, 0)]
        while stack:
            path, bit, inversion = stack.pop()
            for load in self.loads(path, bit):
                if load[0] == "port":
                    if load[1] == scan_out:
                        reached.append((load, inversion))
                    continue
                where, instance, pin = load
                key = cell_key(instance.cell)
                if SCAN_FLOP.match(key) and pin == "SI":
                    reached.append((load, inversion))
                elif (BUFFER.match(key) or INVERTER.match(key)) and pin == "A":
                    step = 1 if INVERTER.match(key) else 0
                    stack.append((where, self.pin_bit(where, instance, "Y"), inversion + step))
        return reached

    def clock_root(self, path, instance, memo):
        bit = self.pin_bit(path, instance, "CLK")
        chain = []
        while True:
            key = (path, bit)
            if key in memo:
                root = memo[key]
                break
            chain.append(key)
            source = self.driver(path, bit)
            if source is None:
                raise TraceError("clock of %s has no driver" % flop_name(path, instance))
            if source[0] == "port":
                root = "%s" % source[1]
                break
            path, cell, pin = source
            kind = cell_key(cell.cell)
            if BUFFER.match(kind) or INVERTER.match(kind):
                bit = self.pin_bit(path, cell, "A")
            elif CLOCK_GATE.match(kind):
                bit = self.pin_bit(path, cell, "CLK")
            else:
                raise TraceError("clock of %s passes %s (%s), which is not a buffer or clock gate"
                                 % (flop_name(path, instance), flop_name(path, cell), cell.cell))
        for key in chain:
            memo[key] = root
        return root

    def leaf_count(self, name, pattern, memo):
        if name not in memo:
            total = 0
            for instance in self.netlist.modules[name].instances:
                if instance.cell in self.netlist.modules:
                    total += self.leaf_count(instance.cell, pattern, memo)
                elif pattern.match(cell_key(instance.cell)):
                    total += 1
            memo[name] = total
        return memo[name]


def flop_name(path, instance):
    return ".".join([step[1].name for step in path] + [instance.name])


def describe(path, bit):
    name = bit[0] if bit[1] is None else "%s[%d]" % bit
    return ".".join([step[1].name for step in path] + [name])


def chain_set(text, count):
    if not text:
        return set(range(count))
    selected = set()
    for part in text.split(","):
        low, _, high = part.partition("-")
        selected.update(range(int(low), int(high or low) + 1))
    if not selected <= set(range(count)):
        raise TraceError("chains %s lie outside 0 to %d" % (text, count - 1))
    return selected


def port_bit(module, name, position):
    if name in module.ranges:
        return (name, position + min(module.ranges[name]))
    return (name, None)


def trace_chain(design, chain, scan_in, scan_out, clock_memo):
    module = design.netlist.modules[design.top]
    start = design.index(design.top).find(port_bit(module, scan_in, chain))
    path, bit, inversion = (), start, 0
    flops = []
    clocks = set()
    seen = set()
    while True:
        reached = design.walk(path, bit, scan_out)
        if not reached:
            where = "scan_in" if not flops else "flop %d (%s)" % (len(flops), flops[-1])
            raise TraceError("chain %d is cut after %s: its output reaches no scan input or port" % (chain, where))
        if len(reached) > 1:
            names = [r[0][1] if r[0][0] == "port" else flop_name(r[0][0], r[0][1]) for r in reached]
            raise TraceError("chain %d forks after %d flops, to %s" % (chain, len(flops), ", ".join(names[:4])))
        load, step = reached[0]
        inversion += step
        if load[0] == "port":
            end = module.bits(load[1])[load[2]]
            if end != port_bit(module, scan_out, chain):
                raise TraceError("chain %d ends on %s, not on %s[%d]" % (chain, describe((), end), scan_out, chain))
            return flops, inversion, sorted(clocks)
        where, instance, pin = load
        name = flop_name(where, instance)
        if name in seen:
            raise TraceError("chain %d loops back to %s" % (chain, name))
        seen.add(name)
        flops.append(name)
        clocks.add(design.clock_root(where, instance, clock_memo))
        path, bit = where, design.pin_bit(where, instance, "QN")
        inversion += 1


def harness(design, chains, scan_in, scan_out, high, clock_ports):
    module = design.netlist.modules[design.top]
    lines = ["// generated by tb/gate/scan_trace.py from the netlist; do not edit", ""]
    lines.append("localparam int CHAINS = %d;" % len(chains))
    lines.append("localparam bit CHAIN_TRACED [CHAINS] = '{%s};" % ", ".join("1'b%d" % (c is not None) for c in chains))
    lines.append("localparam int CHAIN_LENGTH [CHAINS] = '{%s};" % ", ".join(str(len(c[0]) if c else 0) for c in chains))
    lines.append("localparam bit CHAIN_INVERTS [CHAINS] = '{%s};" % ", ".join("1'b%d" % (c[1] % 2 if c else 0)
                                                                          for c in chains))
    lines.append("")
    lines.append("logic [CHAINS-1:0] chain_in;")
    lines.append("wire [CHAINS-1:0] chain_out;")
    connections = []
    for name in module.port_order:
        width = len(module.bits(name))
        declared = "[%d:%d] " % module.ranges[name] if name in module.ranges else ""
        direction = module.directions.get(name)
        if name == scan_in:
            value = "chain_in"
        elif name == scan_out:
            value = None
        elif name in clock_ports:
            value = "{%d{shift_clk}}" % width
        elif name in high:
            value = "'1"
        else:
            value = "'0"
        if direction == "input":
            lines.append("wire %sport_%s = %s;" % (declared, name, value))
        else:
            lines.append("wire %sport_%s;" % (declared, name))
        connections.append("    .%s(port_%s)" % (name, name))
    lines.append("assign chain_out = port_%s;" % scan_out)
    lines.append("")
    lines.append("%s u_dut (" % design.top)
    lines.append(",\n".join(connections))
    lines.append(");")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for their output pins")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--high", nargs="*", default=["scan_en", "test_mode"], help="inputs held at 1 in shift")
    parser.add_argument("--chains", help="trace and shift only these chains (for example 0-15), for a netlist "
                        "whose other chains are not stitched yet; flops off them are then not counted")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlists)
        if args.top not in netlist.modules:
            raise TraceError("no module %s in the netlists" % args.top)
        design = Design(netlist, args.top, cell_outputs(args.models))
        top = netlist.modules[args.top]
        for port in (args.scan_in, args.scan_out):
            if port not in top.directions:
                raise TraceError("%s has no port %s" % (args.top, port))
        count = len(top.bits(args.scan_in))
        if len(top.bits(args.scan_out)) != count:
            raise TraceError("%s and %s differ in width" % (args.scan_in, args.scan_out))

        chains = []
        errors = []
        clock_memo = {}
        selected = chain_set(args.chains, count)
        for chain in range(count):
            if chain not in selected:
                chains.append(None)
                continue
            try:
                chains.append(trace_chain(design, chain, args.scan_in, args.scan_out, clock_memo))
            except TraceError as error:
                errors.append(str(error))
                chains.append(None)
        scan_flops = design.leaf_count(args.top, SCAN_FLOP, {})
        all_flops = design.leaf_count(args.top, FLOP, {})
    except (NetlistError, TraceError, OSError) as error:
        print("scan trace: FAIL: %s" % error)
        return 1

    report = []
    chained = 0
    clock_ports = set()
    for chain, found in enumerate(chains):
        if found is None:
            continue
        flops, inversion, clocks = found
        chained += len(flops)
        clock_ports.update(clocks)
        report.append("chain %d: %d flops, %d inversions (%s), clock %s, first %s, last %s" % (
            chain, len(flops), inversion, "inverted" if inversion % 2 else "true", "+".join(clocks) or "none",
            flops[0] if flops else "-", flops[-1] if flops else "-"))
        if len(clocks) > 1:
            errors.append("chain %d mixes clocks %s" % (chain, ", ".join(clocks)))
        if not flops:
            errors.append("chain %d holds no flop" % chain)
    report.append("%d scan flops in the design, %d on the chains; %d flops in all" % (scan_flops, chained, all_flops))
    if args.chains:
        report.append("only chains %s traced and shifted, the rest left out" % args.chains)
    elif chained != scan_flops:
        errors.append("%d scan flops are on no complete chain" % (scan_flops - chained))
    if all_flops != scan_flops and not args.chains:
        errors.append("%d flops are not scan flops" % (all_flops - scan_flops))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        handle.write("\n".join(report + ["error: " + e for e in errors]) + "\n")
    for line in report:
        print("scan trace: " + line)
    if errors:
        for error in errors:
            print("scan trace: FAIL: " + error)
        return 1
    with open(os.path.join(args.out, "scan_harness.svh"), "w") as handle:
        handle.write(harness(design, chains, args.scan_in, args.scan_out, set(args.high), clock_ports))
    print("scan trace: PASS, harness in %s" % os.path.join(args.out, "scan_harness.svh"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
