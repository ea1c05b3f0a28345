#!/usr/bin/env python3
"""Choose the delay cells that the routed block no longer needs.

Reads the lists of flow/scripts/hold_trim_find.tcl: one list for each corner
and mode that sign-off times for hold, and one of the setup slack at the pin
that drives each delay cell. A cell is taken out only if every pin that it
feeds, directly or through further delay cells, keeps at least the margin
of hold slack in every list once the delays of all cells taken out in front
of it are subtracted, the pin that drives it holds at least the setup
margin (or lies on no constrained path), and it feeds no port. Cells are
taken in order of their least spare slack, the most first, then by name,
so the choice is the same on every run.

Writes one cell name a line. Any line it can't read, a cell missing from a
list, or a list without cells is an error.
"""

import argparse
import sys


class ListError(Exception):
    pass


def read_hold_list(path):
    """Delay, fed cells, pin slacks and ports of each cell in one list."""
    cells = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            kind = fields[0]
            try:
                if kind == "cell" and len(fields) == 3:
                    cells[fields[1]] = {"delay": float(fields[2]), "feeds": [], "pins": {}, "ports": []}
                elif kind == "feeds" and len(fields) == 3:
                    cells[fields[1]]["feeds"].append(fields[2])
                elif kind == "pin" and len(fields) == 4:
                    slack = None if fields[3] == "none" else float(fields[3])
                    cells[fields[1]]["pins"][fields[2]] = slack
                elif kind == "port" and len(fields) == 3:
                    cells[fields[1]]["ports"].append(fields[2])
                else:
                    raise ListError(f"{path}:{number}: can't read: {line.rstrip()}")
            except (KeyError, ValueError) as error:
                raise ListError(f"{path}:{number}: can't read: {line.rstrip()} ({error})")
    if not cells:
        raise ListError(f"{path}: no delay cells")
    return cells


def read_setup_list(path):
    drivers = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[0] != "driver" or len(fields) != 4:
                raise ListError(f"{path}:{number}: can't read: {line.rstrip()}")
            try:
                slack = None if fields[3] == "none" else float(fields[3])
            except ValueError:
                raise ListError(f"{path}:{number}: can't read: {line.rstrip()}")
            drivers[fields[1]] = (fields[2], slack)
    if not drivers:
        raise ListError(f"{path}: no delay cells")
    return drivers


def choose(hold_lists, drivers, hold_margin, setup_margin):
    """Names of the cells to take out, and a count of why the others stay."""
    names = sorted(hold_lists[0][1])
    for path, cells in hold_lists:
        if sorted(cells) != names:
            raise ListError(f"{path} lists other delay cells than {hold_lists[0][0]}")
    if sorted(drivers) != names:
        raise ListError("the setup list names other delay cells than the hold lists")
    reference = hold_lists[0][1]

    # Pins each cell feeds, through further delay cells too
    downstream = {}

    def pins_of(name, seen=()):
        if name in downstream:
            return downstream[name]
        if name in seen:
            raise ListError(f"delay cells feed each other in a loop at {name}")
        pins = set(reference[name]["pins"])
        ports = bool(reference[name]["ports"])
        for child in reference[name]["feeds"]:
            child_pins, child_ports = pins_of(child, seen + (name,))
            pins |= child_pins
            ports = ports or child_ports
        downstream[name] = (frozenset(pins), ports)
        return downstream[name]

    # Slack left at each pin in each list; a pin a list doesn't time is free there
    budget = []
    for path, cells in hold_lists:
        slack = {}
        for cell in cells.values():
            for pin, value in cell["pins"].items():
                if value is not None:
                    slack[pin] = value - hold_margin
        budget.append(slack)

    def spare(name):
        pins, _ = pins_of(name)
        values = [budget[index][pin] - cells[name]["delay"]
                  for index, (path, cells) in enumerate(hold_lists) for pin in pins if pin in budget[index]]
        return min(values) if values else None

    reasons = {"port": 0, "setup": 0, "no timed pin": 0, "hold": 0}
    order = []
    for name in names:
        pins, ports = pins_of(name)
        if ports:
            reasons["port"] += 1
            continue
        driver, setup = drivers[name]
        if driver == "-" or (setup is not None and setup < setup_margin):
            reasons["setup"] += 1
            continue
        value = spare(name)
        if value is None:
            reasons["no timed pin"] += 1
            continue
        order.append((-value, name))
    order.sort()

    chosen = []
    for _, name in order:
        pins, _ = pins_of(name)
        fits = all(budget[index][pin] - cells[name]["delay"] >= 0
                   for index, (path, cells) in enumerate(hold_lists) for pin in pins if pin in budget[index])
        if not fits:
            reasons["hold"] += 1
            continue
        for index, (path, cells) in enumerate(hold_lists):
            for pin in pins:
                if pin in budget[index]:
                    budget[index][pin] -= cells[name]["delay"]
        chosen.append(name)
    return sorted(chosen), reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--hold", nargs="+", required=True, help="lists of hold_trim_find.tcl, one a corner and mode")
    parser.add_argument("--setup", required=True, help="list of hold_trim_find.tcl with HOLD_SETUP")
    parser.add_argument("--hold-margin", type=float, required=True, help="hold slack (ns) left at every pin")
    parser.add_argument("--setup-margin", type=float, required=True, help="setup slack (ns) at the driving pin")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        hold_lists = [(path, read_hold_list(path)) for path in args.hold]
        drivers = read_setup_list(args.setup)
        chosen, reasons = choose(hold_lists, drivers, args.hold_margin, args.setup_margin)
    except (ListError, OSError) as error:
        print(f"hold_trim.py: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as output:
        output.write(f"# Written by flow/hold_trim.py from {len(args.hold)} hold lists and {args.setup}: "
                     f"delay cells to take out, hold margin {args.hold_margin:.3f} ns, "
                     f"setup margin {args.setup_margin:.3f} ns\n")
        for name in chosen:
            output.write(name + "\n")
    total = len(hold_lists[0][1])
    kept = ", ".join(f"{count} for {reason}" for reason, count in reasons.items())
    print(f"delay cells: {total}, taken out: {len(chosen)}, kept: {kept}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
