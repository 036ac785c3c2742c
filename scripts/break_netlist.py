#!/usr/bin/env python3
# ============================================================================
# break_netlist.py    Broken netlist copies for the gate-level checks
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        found[name.lstrip("\\")] = (master, pins, match.start(3), match.end(3))
    return found


def set_pin(text, span, pin, net):
    # An escaped name ends at white space.
    if net.startswith("\\"):
        net += " "
    start, end = span
    body, count = re.subn(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]*)\s*\)",
                          lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"pin {pin} found {count} times in one instance")
    return text[:start] + body + text[end:]


def break_scan(text, chains_path, chain):
    order = []
    for line in open(chains_path):
        fields = line.split()
        if len(fields) == 2 and int(fields[0]) == chain:
            order.append(re.sub(r"\\(.)", r"\1", fields[1]))
    if len(order) < 4:
        sys.exit(f"chain {chain} has {len(order)} flops in {chains_path}")

    # Two flops a third of the chain apart swap their scan inputs. The flops
    # between them then form a closed ring, and the chain comes out short.
    cells = instances(text)
    first, second = order[len(order) // 3], order[2 * len(order) // 3]
    for name in (first, second):
        if name not in cells or "SCD" not in cells[name][1]:
            sys.exit(f"scan flop {name} not found in the netlist")
    scd_first = cells[first][1]["SCD"]
    scd_second = cells[second][1]["SCD"]

    # Edit the later instance first, so that the earlier span stays valid.
    for name, net in sorted([(first, scd_second), (second, scd_first)],
                            key=lambda item: -cells[item[0]][2]):
        text = set_pin(text, cells[name][2:], "SCD", net)
    print(f"chain {chain}: scan inputs of {first} and {second} swapped")
    return text


def break_reset(text, output):
    cells = instances(text)
    driver = {}
    for name, (master, pins, _, _) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name

    # Every flop in the fan-in cone of the port, up to the first flops, gets
    # its reset tied inactive, so the port has nothing left to clear it.
    flops = set()
    seen = set()
    pending = [output]
    while pending:
        net = pending.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        name = driver[net]
        master, pins, _, _ = cells[name]
        if "RESET_B" in pins:
            flops.add(name)
        elif not master.startswith("sg13g2_tie"):
            pending.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    if not flops:
        sys.exit(f"no flop drives {output}")

    for name in sorted(flops, key=lambda item: -cells[item][2]):
        text = set_pin(text, cells[name][2:], "RESET_B", "1'b1")
    for name in sorted(flops):
        print(f"{output}: reset of {name} tied inactive")
    return text


parser = argparse.ArgumentParser(description="Write a broken copy of a gate netlist.")
commands = parser.add_subparsers(dest="fault", required=True)
scan = commands.add_parser("scan", help="swap the scan inputs of two flops in one chain")
scan.add_argument("netlist")
scan.add_argument("chains")
scan.add_argument("broken")
scan.add_argument("--chain", type=int, default=3)
reset = commands.add_parser("reset", help="tie inactive the resets of the flops behind one output")
reset.add_argument("netlist")
reset.add_argument("broken")
reset.add_argument("--output", default="mbist_done")
arguments = parser.parse_args()

netlist = open(arguments.netlist).read()
if arguments.fault == "scan":
    netlist = break_scan(netlist, arguments.chains, arguments.chain)
else:
    netlist = break_reset(netlist, arguments.output)
open(arguments.broken, "w").write(netlist)
