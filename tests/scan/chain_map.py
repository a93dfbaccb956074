"""Scan chains of a netlist, traced from each scan input back to its driver.

usage: python3 tests/scan/chain_map.py NETLIST.v MAP.txt

MAP.txt holds a line "chain CHAIN LENGTH INVERSION" for each chain and a line
"flop CHAIN POSITION PARITY NAME" for each scan flop, position 0 being the one
next to scan_in. PARITY is 1 when the flop's state is scan_in inverted, and
INVERSION when scan_out is.
"""
import re
import sys

CHAINS = 16


def fail(message):
    print(f"chain_map: FAIL, {message}")
    sys.exit(1)


def bare(name):
    return name.strip().lstrip("\\").strip()


def flop_name(instance):
    return instance.split("$", 1)[0]


netlist_path, map_path = sys.argv[1:3]
with open(netlist_path) as netlist_file:
    text = netlist_file.read()
match = re.search(r"^module rebinner\b.*?^endmodule", text, re.S | re.M)
if not match:
    fail(f"{netlist_path} has no module rebinner")
body = match.group(0)

# cells, their pins, and the driver of each net
cells = {}
driver = {}
alias = {}
for statement in body.split(";"):
    statement = statement.strip()
    assign = re.match(r"assign\s+(.+?)\s*=\s*(.+?)$", statement, re.S)
    if assign:
        alias[bare(assign.group(1))] = bare(assign.group(2))
        continue
    cell = re.match(r"([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", statement, re.S)
    if not cell or cell.group(1) in ("module", "input", "output", "inout", "wire", "reg"):
        continue
    master, name = cell.group(1), bare(cell.group(2))
    pins = {pin: bare(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3))}
    cells[name] = (master, pins)
    for pin in ("Y", "Q", "QN", "L", "H", "GCLK", "CON", "SN"):
        if pins.get(pin):
            driver[pins[pin]] = (name, pin)


def is_scan_flop(master):
    return master.startswith("SDF")


def trace(net):
    """The scan flop or scan input that reaches net, the latches on the way, and the inversions."""
    inversions = 0
    latches = []
    for _ in range(100):
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            return ("port", int(port.group(1))), latches, inversions
        if net in alias:
            net = alias[net]
            continue
        if net not in driver:
            return ("none", net), latches, inversions
        name, pin = driver[net]
        master, pins = cells[name]
        if is_scan_flop(master) and pin == "QN":
            return ("flop", name), latches, inversions + 1
        if master.startswith("DLL") and pin == "Q":
            latches.append(name)
            net = pins.get("D", "")
        elif master.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        elif master.startswith("INV"):
            inversions += 1
            net = pins.get("A", "")
        else:
            return ("cell", f"{master} {name}"), latches, inversions
    return ("none", net), latches, inversions


# each scan flop's predecessor
scan_flops = sorted(name for name, (master, _) in cells.items() if is_scan_flop(master))
if not scan_flops:
    fail("no scan flop")
successor = {}
first = {}
link = {}
lockups = set()
problems = []
for name in scan_flops:
    source, latches, inversions = trace(cells[name][1].get("SI", ""))
    lockups.update(latches)
    link[name] = inversions
    kind, what = source
    if kind == "port":
        if what in first:
            problems.append(f"scan_in[{what}] feeds both {flop_name(first[what])} and {flop_name(name)}")
        first[what] = name
    elif kind == "flop":
        if what in successor:
            problems.append(f"{flop_name(what)} feeds both {flop_name(successor[what])} and {flop_name(name)}")
        successor[what] = name
    elif kind == "cell":
        problems.append(f"the scan input of {flop_name(name)} comes from {what}")
    else:
        problems.append(f"the scan input of {flop_name(name)} is not driven")

# chains from scan_in to scan_out
chains = []
placed = {}
for chain in range(CHAINS):
    if chain not in first:
        problems.append(f"scan_in[{chain}] reaches no scan flop")
        chains.append(None)
        continue
    last, latches, inversions = trace(f"scan_out[{chain}]")
    lockups.update(latches)
    if last[0] != "flop":
        problems.append(f"scan_out[{chain}] is not driven by a scan flop")
    flops = []
    parities = []
    parity = 0
    name = first[chain]
    while name is not None and name not in placed:
        parity ^= link[name] & 1
        placed[name] = chain
        flops.append(name)
        parities.append(parity)
        name = successor.get(name)
    if name is not None:
        problems.append(f"chain {chain} runs into {flop_name(name)} again")
    if last[0] == "flop" and flops[-1] != last[1]:
        problems.append(f"chain {chain} ends on {flop_name(flops[-1])}, but scan_out[{chain}] comes from {flop_name(last[1])}")
    chains.append((flops, parities, (parities[-1] + inversions) & 1))

# every flop of the function on a chain
off_chain = [name for name in scan_flops if name not in placed]
if off_chain:
    shown = ", ".join(flop_name(name) for name in off_chain[:10])
    problems.append(f"{len(off_chain)} scan flops are on no chain, among them {shown}")
resets = []
spares = []
for name, (master, _) in sorted(cells.items()):
    if is_scan_flop(master) or not master.startswith(("DFF", "ASYNC", "DHL", "DLL")):
        continue
    if master.startswith("DLL") and name in lockups:
        continue
    if re.match(r"spare_\d+_", name):
        spares.append(name)
    elif master.startswith("DFFASR") and re.search(r"(^|\.)u_\w*reset\w*\.(first|second)_stage$", flop_name(name)):
        resets.append(name)
    else:
        problems.append(f"{master} {flop_name(name)} is neither a scan flop nor a reset synchronizer nor a spare")
unused_lockups = sorted(name for name, (master, _) in cells.items() if master.startswith("DLL") and name not in lockups)
for name in unused_lockups:
    problems.append(f"latch {name} is on no chain")

for problem in problems:
    print(f"chain_map: {problem}")
if problems:
    fail(f"{len(problems)} faults in the chains of {netlist_path}")

with open(map_path, "w") as map_file:
    for chain, (flops, parities, inversion) in enumerate(chains):
        map_file.write(f"chain {chain} {len(flops)} {inversion}\n")
    for chain, (flops, parities, inversion) in enumerate(chains):
        for position, (name, parity) in enumerate(zip(flops, parities)):
            map_file.write(f"flop {chain} {position} {parity} {flop_name(name)}\n")

lengths = [len(flops) for flops, _, _ in chains]
print(f"chain_map: {len(placed)} scan flops on {CHAINS} chains of {min(lengths)} to {max(lengths)}, "
      f"{len(lockups)} lockup latches")
print(f"chain_map: lengths {' '.join(str(length) for length in lengths)}")
print(f"chain_map: off the chains {len(resets)} reset synchronizer flops "
      f"({', '.join(flop_name(name) for name in resets)}) and {len(spares)} spare flops, every other flop is on a chain")
