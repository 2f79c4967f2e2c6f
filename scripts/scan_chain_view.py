#!/usr/bin/env python3
# usage: scan_chain_view.py SCAN_CHAINS NETLIST VIEW
import os
import re
import sys

chain_file, netlist, view_file = sys.argv[1:4]


def fail(message):
    sys.exit(f"scan_chain_view: {message}")


def plain(name):
    return name.replace("\\", "")


# CHAINS OF THE FLOW
chains = []
with open(chain_file) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            chains.append({"index": int(fields[1]), "clock": fields[2], "length": int(fields[3]), "flops": []})
        elif chains:
            chains[-1]["flops"].append(fields[0])
        else:
            fail(f"{chain_file} names a flop before the first chain")
for chain in chains:
    if len(chain["flops"]) != chain["length"]:
        fail(f"chain {chain['index']} lists {len(chain['flops'])} flops, not {chain['length']}")

# NETLIST
# Escaped names lose their backslash, so that the netlist and the chain file
# spell every instance alike.
with open(netlist) as handle:
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
identifier = r"\\\S+|[A-Za-z_][\w$]*"
inputs = set()
for match in re.finditer(r"\binput\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
    for name in match.group(3).split(","):
        name = plain(name.strip())
        if match.group(1) is None:
            inputs.add(name)
        else:
            low, high = sorted((int(match.group(1)), int(match.group(2))))
            inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))

aliases = {}
for match in re.finditer(rf"\bassign\s+({identifier})\s*(\[\d+\])?\s*=\s*({identifier})\s*(\[\d+\])?\s*;", text):
    aliases[plain(match.group(1)) + (match.group(2) or "")] = plain(match.group(3)) + (match.group(4) or "")

cells = {}
pins = {}
drivers = {}
instance = re.compile(rf"^\s*({identifier})\s+({identifier})\s*\((\s*\..*?)\)\s*;", re.S | re.M)
connection = re.compile(rf"\.(\w+)\s*\(\s*(?:({identifier})\s*(\[\d+\])?)?\s*\)")
for match in instance.finditer(text):
    cell, name = match.group(1), plain(match.group(2))
    cells[name] = cell
    pins[name] = {}
    for pin, net, bit in connection.findall(match.group(3)):
        if net:
            net = plain(net) + bit
            pins[name][pin] = net
            if (pin == "Y" and re.match(r"(BUF|HB|INV|CKINV)", cell)) or (pin == "QN" and cell.startswith("SDF")):
                drivers[net] = (name, pin)
if not cells:
    fail(f"no instances read from {netlist}")


def resolve(net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


# PATHS
# A path is followed back from a net through buffers and inverters until it
# reaches a scan flop's QN or an input port. Any other driver ends the view.
def trace(net):
    buffers = inverters = 0
    seen = set()
    while True:
        net = resolve(net)
        if net in seen:
            fail(f"loop through buffers at {net}")
        seen.add(net)
        if net in inputs:
            return ("port", net), buffers, inverters
        if net not in drivers:
            others = [name for name, connected in pins.items() if net in connected.values()]
            fail(f"net {net} has no buffer, inverter or scan flop as driver (on it: {' '.join(others[:4])})")
        name, pin = drivers[net]
        if pin == "QN":
            return ("flop", name), buffers, inverters
        if cells[name].startswith(("INV", "CKINV")):
            inverters += 1
        else:
            buffers += 1
        net = pins[name].get("A")
        if net is None:
            fail(f"{name} ({cells[name]}) has no input A")


def scan_pin(flop, pin):
    name = plain(flop)
    if name not in cells:
        fail(f"{flop} is not in {netlist}")
    if not re.match(r"SDFH", cells[name]):
        fail(f"{flop} is a {cells[name]}, not a rising-edge scan flop")
    if pin not in pins[name]:
        fail(f"{flop} has no net on {pin}")
    return pins[name][pin]


outputs = {}
for port in sorted(set(re.findall(r"\bscan_out\[\d+\]", text))):
    source, buffers, inverters = trace(port)
    if source[0] == "flop":
        outputs[source[1]] = (port, buffers, inverters)

rows = []
for chain in chains:
    flops = chain["flops"]
    source, in_buffers, in_inverters = trace(scan_pin(flops[0], "SI"))
    if source[0] != "port" or not source[1].startswith("scan_in["):
        fail(f"chain {chain['index']} starts at {source[1]}, not at a scan_in port")
    scan_in = source[1]

    between_buffers = between_inverters = 0
    for previous, flop in zip(flops, flops[1:]):
        source, buffers, inverters = trace(scan_pin(flop, "SI"))
        if source != ("flop", plain(previous)):
            fail(f"chain {chain['index']}: SI of {flop} comes from {source[1]}, not from {previous}")
        between_buffers += buffers
        between_inverters += inverters

    last = plain(flops[-1])
    scan_pin(flops[-1], "QN")
    if last not in outputs:
        fail(f"chain {chain['index']} ends on {flops[-1]}, which reaches no scan_out port")
    scan_out, out_buffers, out_inverters = outputs[last]

    # SDFH has only QN, so every flop inverts the bit it passes on.
    inversions = chain["length"] + in_inverters + between_inverters + out_inverters
    polarity = "inverted" if inversions % 2 else "non-inverted"
    rows.append((chain, scan_in, scan_out, polarity,
                 (in_buffers, in_inverters, between_buffers, between_inverters, out_buffers, out_inverters)))

ports = [row[1] for row in rows] + [row[2] for row in rows]
if len(set(ports)) != len(ports):
    fail("a scan port serves two chains")

# VIEW
with open(view_file, "w") as handle:
    handle.write(f"# Generated by scripts/scan_chain_view.py from {os.path.basename(chain_file)} "
                 f"and {os.path.basename(netlist)}.\n")
    handle.write("# Shift holds scan_en and scan_mode at 1. After LENGTH rising edges of CLOCK, scan_out carries the bit\n"
                 "# that was on scan_in, or its complement where POLARITY is inverted. The counts are the buffers and\n"
                 "# inverters from scan_in to the first flop, between flops (QN not counted) and from the last flop to\n"
                 "# scan_out. The flops follow in shift order, from scan_in.\n")
    handle.write("# chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT POLARITY IN_BUFFERS IN_INVERTERS "
                 "BETWEEN_BUFFERS BETWEEN_INVERTERS OUT_BUFFERS OUT_INVERTERS\n")
    for chain, scan_in, scan_out, polarity, counts in rows:
        handle.write(f"chain {chain['index']} {chain['clock']} {chain['length']} {scan_in} {scan_out} {polarity} "
                     + " ".join(str(count) for count in counts) + "\n")
        for flop in chain["flops"]:
            handle.write(f"  {flop}\n")

for chain, scan_in, scan_out, polarity, counts in rows:
    print(f"scan_chain_view: chain {chain['index']} {chain['clock']} {chain['length']} flops, "
          f"{scan_in} to {scan_out}, {polarity}, buffers {counts[0]}/{counts[2]}/{counts[4]}, "
          f"inverters {counts[1]}/{counts[3]}/{counts[5]}")
