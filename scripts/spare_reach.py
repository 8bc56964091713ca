#!/usr/bin/env python3
# usage: spare_reach.py DEF SPARE_RECORD [REACH_UM]
import re
import sys

def_file, record_file = sys.argv[1], sys.argv[2]
reach = float(sys.argv[3]) if len(sys.argv) > 3 else 20.0

text = open(def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
place = {}
for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
    place[match.group(1).replace("\\", "")] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu)

# groups with their centres and flip-flop clocks
groups = []
for line in open(record_file):
    words = line.split()
    if words and words[0] == "group":
        groups.append((words[1], float(words[3]), float(words[4]), words[5]))

def register(pattern):
    names = [name for name in place if re.fullmatch(pattern, name)]
    if len(names) != 1:
        sys.exit(f"spare_reach: FAIL {len(names)} instances match {pattern}")
    return names[0]

def distance(name, x, y):
    px, py = place[name]
    return abs(px - x) + abs(py - y)

gate = register(r"u_regs\.u_mask_gate\.u_icg")
print(f"groups with a clk flip-flop, Manhattan distance in um from the centre, reach {reach:.0f} um")
print(f"{'lane':>4} {'group':<22} {'request':>8} {'result':>8} {'mask gate':>9}")
for lane in range(4):
    request = register(rf"u_stop\.request\[{lane}\]\$.*")
    result = register(rf"u_regs\.result\[{8 + lane}\]\$.*")
    rows = []
    for name, x, y, clock in groups:
        if clock != "clk":
            continue
        to_request = distance(request, x, y)
        to_result = distance(result, x, y)
        if min(to_request, to_result) <= reach:
            rows.append((max(to_request, to_result), name, to_request, to_result, distance(gate, x, y)))
    for _, name, to_request, to_result, to_gate in sorted(rows):
        mark = "" if max(to_request, to_result) <= reach else "  beyond reach"
        print(f"{lane:>4} {name:<22} {to_request:8.1f} {to_result:8.1f} {to_gate:9.1f}{mark}")
