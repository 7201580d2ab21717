#!/usr/bin/env python3
"""Network reset into data: every register that samples it is a synchroniser's first stage.

    scripts/reset_crossing.py NETLIST.json --top kenyaite_noc --reset rst_n

NETLIST.json is the level's synthesised netlist written by Yosys (write_json),
with the kit's cells read from Liberty so that their pins have directions.
The network reset changes, asynchronously, the reset pin itself and the
outputs of every flop whose asynchronous clear it drives (the reset_sync
stages). Any other flop that takes one of those values through logic on its
data pin must be a first synchroniser stage: its output goes to one kind of
load, the data pins of second stages or the pins of partitions or
macros (whose own registers are the second stage), through buffers and
inverters at most. The clear pins of the asynchronous flops are
their intended loads. Prints RESET CROSSING PASS or FAIL with each offender.
"""
import argparse
import json
import sys

CLEAR_PINS = {"RESETN", "SETN"}
CLOCK_PINS = {"CLK"}


def fail(message):
    print(f"RESET CROSSING FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    module = design.get("modules", {}).get(args.top)
    if module is None:
        fail(f"no module {args.top} in {args.netlist}")
    if args.reset not in module["ports"]:
        fail(f"{args.top} has no port {args.reset}")
    reset_bits = [b for b in module["ports"][args.reset]["bits"] if isinstance(b, int)]
    if not reset_bits:
        fail(f"port {args.reset} has no net")

    # Drivers and loads of every net bit
    # A cell whose type has no pin directions (a partition or macro) is a
    # load on every pin, and drives nothing that this check follows.
    drivers = {}
    loads = {}
    cells = module["cells"]
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            direction = directions.get(pin, "input")
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    drivers.setdefault(bit, []).append((name, pin))
                else:
                    loads.setdefault(bit, []).append((name, pin))
    for port, info in module["ports"].items():
        for bit in info["bits"]:
            if isinstance(bit, int) and info["direction"] == "output":
                loads.setdefault(bit, []).append(("<port>", port))

    def is_sequential(cell):
        return any(pin in CLOCK_PINS for pin in cell["connections"])

    def is_async(cell):
        return is_sequential(cell) and any(pin in CLEAR_PINS for pin in cell["connections"])

    def outputs(cell):
        directions = cell.get("port_directions", {})
        return [b for pin, bits in cell["connections"].items() if directions.get(pin) == "output"
                for b in bits if isinstance(b, int)]

    def inputs(cell, pins=None):
        directions = cell.get("port_directions", {})
        return [b for pin, bits in cell["connections"].items()
                if directions.get(pin) == "input" and (pins is None or pin in pins)
                for b in bits if isinstance(b, int)]

    # Asynchronous flops that the network reset clears
    # The clear pin is traced back through logic and flops to the reset port.
    def reaches_reset(bits):
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in reset_bits:
                return True
            for name, _pin in drivers.get(bit, []):
                cell = cells[name]
                if is_sequential(cell):
                    stack.extend(inputs(cell, {"D"}) + inputs(cell, CLEAR_PINS))
                elif "port_directions" in cell:
                    stack.extend(inputs(cell))
        return False

    sources = [name for name, cell in cells.items() if is_async(cell) and reaches_reset(inputs(cell, CLEAR_PINS))]
    if not sources:
        fail(f"no asynchronous flop is cleared by {args.reset}, so nothing was checked")

    # Flops and macro pins that take those values through logic
    start = list(reset_bits)
    for name in sources:
        start.extend(outputs(cells[name]))
    samplers = {}
    seen = set()
    stack = [(bit, None) for bit in start]
    while stack:
        bit, origin = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for name, pin in loads.get(bit, []):
            if name == "<port>":
                samplers.setdefault(f"output port {pin}", "port")
                continue
            cell = cells[name]
            if is_async(cell) and pin in CLEAR_PINS:
                continue
            if name in sources:
                continue
            if is_sequential(cell) or "port_directions" not in cell:
                samplers.setdefault(name, pin)
            else:
                stack.extend((b, origin) for b in outputs(cell))

    # Each sampler must be a first synchroniser stage
    def single_load(bits):
        found = []
        frontier = list(bits)
        visited = set()
        while frontier:
            bit = frontier.pop()
            if bit in visited:
                continue
            visited.add(bit)
            for name, pin in loads.get(bit, []):
                if name == "<port>":
                    found.append(("<port>", pin))
                    continue
                cell = cells[name]
                directions = cell.get("port_directions", {})
                single = "port_directions" in cell and not is_sequential(cell) \
                    and len(inputs(cell)) == 1 and len(outputs(cell)) == 1
                if single:
                    frontier.extend(outputs(cell))
                else:
                    found.append((name, pin))
        return found

    offenders = []
    checked = 0
    for name, pin in sorted(samplers.items()):
        if pin == "port":
            offenders.append(f"{name} is driven from the reset through logic")
            continue
        cell = cells.get(name)
        if cell is None or "port_directions" not in cell:
            offenders.append(f"{name}/{pin} (a partition or macro pin) takes the reset through logic, with no register")
            continue
        checked += 1
        found = single_load(outputs(cell))
        bad = [(n, p) for n, p in found if n == "<port>" or (
            "port_directions" in cells[n] and not (is_sequential(cells[n]) and p == "D"))]
        if pin != "D" or not found or bad:
            where = ", ".join(f"{n}/{p}" for n, p in (bad or found)[:4]) or "nothing"
            offenders.append(f"{name} samples the reset on {pin} and drives {where}, "
                             "so it is no first synchroniser stage")

    print(f"asynchronous flops cleared by {args.reset}: {len(sources)} ({', '.join(sorted(sources)[:6])})")
    print(f"registers that sample the reset or their outputs: {checked}")
    for line in offenders:
        print(f"  {line}")
    if offenders:
        fail(f"{len(offenders)} of {len(samplers)} loads of the network reset are not first synchroniser stages")
    print(f"RESET CROSSING PASS: {checked} registers take the network reset, each a first synchroniser stage")


if __name__ == "__main__":
    main()
