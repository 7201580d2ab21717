#!/usr/bin/env python3
"""Heat map dump (x0,y0,x1,y1,value in %) of the overflowed gcells in a global
route's congestion report, for flow/common/heatmap.py: each overflowed gcell
at 100% plus its overflow in percent of its capacity.

    overflow_csv.py REPORT CSV
"""
import re
import sys

ENTRY = re.compile(
    r"comment: capacity:(?P<capacity>\d+) usage:(?P<usage>\d+) overflow:(?P<overflow>\d+)\n"
    r"\s*bbox = \((?P<x0>[\d.]+), (?P<y0>[\d.]+)\) - \((?P<x1>[\d.]+), (?P<y1>[\d.]+)\)")

report, csv_path = sys.argv[1], sys.argv[2]
text = open(report).read()
entries = list(ENTRY.finditer(text))
if len(entries) != text.count("violation type:"):
    sys.exit(f"overflow_csv: {text.count('violation type:') - len(entries)} entries of {report} not parsed")
with open(csv_path, "w") as stream:
    stream.write("x0,y0,x1,y1,value (%)\n")
    for entry in entries:
        capacity = max(int(entry["capacity"]), 1)
        value = 100.0 * int(entry["usage"]) / capacity
        stream.write(f"{entry['x0']},{entry['y0']},{entry['x1']},{entry['y1']},{max(value, 100.0):.1f}\n")
print(f"overflow_csv: {len(entries)} gcells written to {csv_path}")
