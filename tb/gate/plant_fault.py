#!/usr/bin/env python3
"""Write a copy of a flat netlist with one fault planted, to see a gate-level check fail."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, cell_key, cell_outputs  # noqa: E402
from scan_trace import BUFFER, FLOP, INVERTER, Design, TraceError, flop_name, trace_chain  # noqa: E402

CONE_DEPTH = 6


def instance_named(design, name):
    for instance in design.netlist.modules[design.top].instances:
        if instance.name == name:
            return instance
    raise TraceError("no instance %s in %s" % (name, design.top))


def parse_bit(text):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", text)
    if not match:
        raise TraceError("cannot read port bit %s" % text)
    return match.group(1), int(match.group(2)) if match.group(2) is not None else None


def reset_tree(design, root):
    """Bits driven from the reset port, or from the outputs of the reset registers that the glob
    names, through buffers and inverters, with their inversion from the active-low reset."""
    index = design.index(design.top)
    module = design.netlist.modules[design.top]
    if root in module.directions:
        stack = [(index.find((root, None)), 0)]
    else:
        stack = [(design.pin_bit((), instance, "QN"), 1) for instance in module.instances
                 if fnmatch.fnmatchcase(instance.name, root) and "QN" in instance.pins]
        if not stack:
            raise TraceError("no port or register matches %s" % root)
    tree = {}
    while stack:
        bit, inversion = stack.pop()
        if bit in tree:
            continue
        tree[bit] = inversion
        for path, instance, pin in design.loads((), bit):
            if path == "port":
                continue
            key = cell_key(instance.cell)
            if (BUFFER.match(key) or INVERTER.match(key)) and pin == "A":
                stack.append((design.pin_bit((), instance, "Y"), inversion + (1 if INVERTER.match(key) else 0)))
    return tree


def remove_reset(design, port_text, reset_root):
    index = design.index(design.top)
    bit = index.find(parse_bit(port_text))
    source = design.driver((), bit)
    while source is not None and source[0] != "port":
        key = cell_key(source[1].cell)
        if not (BUFFER.match(key) or INVERTER.match(key)):
            break
        source = design.driver((), design.pin_bit((), source[1], "A"))
    if source is None or source[0] == "port" or not FLOP.match(cell_key(source[1].cell)):
        raise TraceError("%s is not driven by a register through buffers" % port_text)
    flop = source[1]
    tree = reset_tree(design, reset_root)
    frontier = [design.pin_bit((), flop, "D")]
    seen = set()
    for _ in range(CONE_DEPTH):
        following = []
        for net in frontier:
            if net in seen:
                continue
            seen.add(net)
            driver = design.driver((), net)
            if driver is None or driver[0] == "port" or FLOP.match(cell_key(driver[1].cell)):
                continue
            cell = driver[1]
            for pin in sorted(cell.pins):
                if pin in design.outputs.get(cell_key(cell.cell), ()):
                    continue
                input_bit = design.pin_bit((), cell, pin)
                if input_bit in tree:
                    value = "1'b1" if tree[input_bit] % 2 == 0 else "1'b0"
                    output = [p for p in cell.pins if p in design.outputs.get(cell_key(cell.cell), ())][0]
                    fanout = len(design.loads((), design.pin_bit((), cell, output)))
                    return flop, cell, pin, value, fanout
                following.append(input_bit)
        frontier = following
    raise TraceError("no gate within %d levels of %s's D reads the reset" % (CONE_DEPTH, flop_name((), flop)))


def tie(text, instance, pin, value):
    statement = text[instance.start:instance.end]
    changed, count = re.subn(r"\.%s\s*\((?:[^()]|\([^()]*\))*\)" % re.escape(pin), ".%s(%s)" % (pin, value), statement)
    if count != 1:
        raise TraceError("instance %s has %d connections of pin %s" % (instance.name, count, pin))
    return text[:instance.start] + changed + text[instance.end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reset-root", default="rst_n",
                        help="the reset port, or a glob of the reset registers whose outputs reset the rest")
    parser.add_argument("--remove-reset", metavar="PORT",
                        help="the register driving this output bit loses its reset: the gate in its D cone that "
                        "reads the reset tree gets the reset's inactive value")
    parser.add_argument("--tie", nargs=3, metavar=("INST", "PIN", "VALUE"), help="tie a pin to 0 or 1")
    parser.add_argument("--chain-flop", type=int, metavar="C",
                        help="with --tie, the instance is the middle flop of scan chain C as traced")
    args = parser.parse_args()

    try:
        netlist = Netlist([args.netlist])
        design = Design(netlist, args.top, cell_outputs(args.models))
        text = netlist.texts[args.netlist]
        if args.remove_reset:
            flop, cell, pin, value, fanout = remove_reset(design, args.remove_reset, args.reset_root)
            text = tie(text, cell, pin, value)
            print("plant fault: %s drives %s; %s (%s, %d loads) pin %s tied to %s, so its reset is gone" % (
                flop.name, args.remove_reset, cell.name, cell.cell, fanout, pin, value))
        elif args.tie:
            name, pin, value = args.tie
            if args.chain_flop is not None:
                flops = trace_chain(design, args.chain_flop, "scan_in", "scan_out", {})[0]
                name = flops[len(flops) // 2]
                print("plant fault: flop %d of %d on chain %d is %s" % (len(flops) // 2, len(flops), args.chain_flop, name))
            instance = instance_named(design, name)
            text = tie(text, instance, pin, "1'b%s" % value)
            print("plant fault: %s (%s) pin %s tied to %s" % (name, instance.cell, pin, value))
        else:
            raise TraceError("no fault named")
    except (NetlistError, TraceError, OSError) as error:
        print("plant fault: FAIL: %s" % error)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
