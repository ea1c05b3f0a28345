#!/usr/bin/env python3
"""Trace the scan chains of a rigel netlist and shift a pattern through all of them."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rigel_netlist import BUFFER_CELL, INVERTER_CELL, TIE_CELL, Netlist, NetlistError, run_icarus  # noqa: E402

CHAINS = 8
EXTRA_CYCLES = 64
SEED = 2718


def reach(netlist, net):
    """Scan data pins and output ports that a net reaches through buffers and inverters."""
    found_flops = []
    found_ports = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in netlist.port_nets.get(current, []):
            if netlist.ports[port] == "output":
                found_ports.append((port, inversions))
        for instance, pin in netlist.loads.get(current, []):
            if pin == "SCD" and netlist.is_scan_flop(instance):
                found_flops.append((instance, inversions))
            elif pin == "A" and (BUFFER_CELL.match(instance.cell) or INVERTER_CELL.match(instance.cell)):
                output = netlist.single_net(instance, "Y" if INVERTER_CELL.match(instance.cell) else "X")
                if output is not None:
                    stack.append((output, inversions + (1 if INVERTER_CELL.match(instance.cell) else 0)))
    return found_flops, found_ports, seen


def trace_chain(netlist, chain):
    port_in = f"scan_in[{chain}]"
    port_out = f"scan_out[{chain}]"
    if port_in not in netlist.ports or port_out not in netlist.ports:
        raise NetlistError(f"chain {chain}: port {port_in} or {port_out} missing")

    flops = []
    parity = 0
    net = netlist.net(port_in)
    visited = set()
    while True:
        found_flops, found_ports, seen = reach(netlist, net)
        found_ports = [(port, inversions) for port, inversions in found_ports if port.startswith("scan_out[")]
        where = f"after {flops[-1].display_name()}" if flops else f"at {port_in}"
        if len(found_flops) + len(found_ports) > 1:
            names = [flop.display_name() for flop, _ in found_flops] + [port for port, _ in found_ports]
            raise NetlistError(f"chain {chain} forks {where} into {', '.join(names)}")
        if found_ports:
            port, inversions = found_ports[0]
            if port != port_out:
                raise NetlistError(f"chain {chain} ends on {port} instead of {port_out}")
            return flops, parity + inversions, seen
        if not found_flops:
            raise NetlistError(f"chain {chain} is broken {where}: no SCD pin or {port_out} follows")
        flop, inversions = found_flops[0]
        if id(flop) in visited:
            raise NetlistError(f"chain {chain} loops back to {flop.display_name()}")
        visited.add(id(flop))
        flops.append(flop)
        parity += inversions
        net = netlist.single_net(flop, "Q")
        if net is None:
            raise NetlistError(f"chain {chain}: {flop.display_name()} has no Q net")


def stray_ties(netlist, chain, end_nets):
    """Tie cells that drive the net of a scan output beside the chain's last flop."""
    ties = []
    for net in end_nets:
        if f"scan_out[{chain}]" not in netlist.port_nets.get(net, []):
            continue
        for instance, _ in netlist.drivers.get(net, []):
            if TIE_CELL.match(instance.cell):
                ties.append((instance, f"scan_out[{chain}]"))
    return ties


def held_spare(netlist, instance):
    """A spare flop of the base layout: every input held by a tie cell and its output open."""
    if not instance.display_name().startswith("spare_"):
        return False
    for pin in ("CLK", "RESET_B", "D", "SCD", "SCE"):
        net = netlist.single_net(instance, pin)
        drivers = netlist.drivers.get(net, []) if net is not None else []
        if len(drivers) != 1 or not TIE_CELL.match(drivers[0][0].cell):
            return False
    output = netlist.single_net(instance, "Q")
    return output is None or not netlist.loads.get(output)


def check_structure(netlist):
    if not any(netlist.is_scan_flop(instance) for instance in netlist.instances):
        raise NetlistError("netlist holds no scan flops")
    chains = []
    ties = []
    for chain in range(CHAINS):
        flops, parity, end_nets = trace_chain(netlist, chain)
        chains.append((flops, parity % 2))
        ties += stray_ties(netlist, chain, end_nets)

    # Every flop must sit in exactly one chain
    chained = {id(flop) for flops, _ in chains for flop in flops}
    if len(chained) != sum(len(flops) for flops, _ in chains):
        raise NetlistError("a flop appears in more than one chain")
    outside = [instance for instance in netlist.instances if netlist.is_flop(instance) and id(instance) not in chained]
    spares = [instance for instance in outside if held_spare(netlist, instance)]
    outside = [instance for instance in outside if not held_spare(netlist, instance)]
    if outside:
        names = ", ".join(instance.display_name() for instance in outside[:5])
        raise NetlistError(f"{len(outside)} flops are in no chain, for example {names}")
    return chains, ties, spares


def simulate(netlist, chains, ties, work):
    work.mkdir(parents=True, exist_ok=True)
    copy = work / "scan_netlist.v"
    netlist.write_simulation_copy(copy, "scripts/scan_shift_sim.py", drop=[tie for tie, _ in ties])

    longest = max(len(flops) for flops, _ in chains)
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(SEED)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    pattern_file = work / "scan_pattern.mem"
    with open(pattern_file, "w") as handle:
        handle.write("// Scan shift pattern, written by scripts/scan_shift_sim.py\n")
        for bits in pattern:
            handle.write("".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n")

    response_file = work / "scan_response.txt"
    if response_file.exists():
        response_file.unlink()
    bench = Path(__file__).resolve().parent / "scan_shift_tb.sv"
    run_icarus(work, "scan_shift_tb", [bench, copy],
               [f"+pattern={pattern_file}", f"+response={response_file}"],
               parameters=[("CYCLES", cycles)])
    if not response_file.is_file():
        raise NetlistError("the testbench wrote no response")
    response = [line.strip() for line in response_file.read_text().splitlines() if line.strip()]
    if len(response) != cycles:
        raise NetlistError(f"the testbench recorded {len(response)} of {cycles} cycles")

    failures = []
    for chain, (flops, parity) in enumerate(chains):
        length = len(flops)
        column = CHAINS - 1 - chain
        errors = []
        for cycle in range(length, cycles):
            seen = response[cycle][column]
            expected = str(pattern[cycle - length][chain] ^ parity)
            if seen != expected:
                errors.append((cycle, expected, seen))
        if errors:
            cycle, expected, seen = errors[0]
            failures.append(f"chain {chain}: {len(errors)} of {cycles - length} bits wrong, "
                            f"first in cycle {cycle} (expected {expected}, got {seen})")
    return cycles, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/rigel/6_final.v")
    parser.add_argument("--work", default="build/scripts/scan_shift")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        chains, ties, spares = check_structure(netlist)
    except NetlistError as error:
        print(f"scan_shift_sim: FAIL {error}")
        return 1

    lengths = [len(flops) for flops, _ in chains]
    for chain, (flops, parity) in enumerate(chains):
        polarity = "inverting" if parity else "non-inverting"
        print(f"chain {chain}: {len(flops)} flops, {polarity}, "
              f"{flops[0].display_name()} to {flops[-1].display_name()}")
    for tie, port in ties:
        print(f"note: tie cell {tie.display_name()} ({tie.cell}) also drives {port}, "
              "so it is left out of the chain and of the simulation")
    if spares:
        print(f"note: {len(spares)} spare flops, held by tie cells, are in no chain")
    if min(lengths) == 0 or max(lengths) - min(lengths) > 1:
        print(f"scan_shift_sim: FAIL chains unbalanced, lengths {min(lengths)} to {max(lengths)}")
        return 1

    try:
        cycles, failures = simulate(netlist, chains, ties, Path(arguments.work))
    except (NetlistError, OSError) as error:
        print(f"scan_shift_sim: FAIL {error}")
        return 1
    except Exception as error:
        print(f"scan_shift_sim: FAIL simulation did not complete: {error}")
        return 1
    for failure in failures:
        print(failure)
    if failures:
        print(f"scan_shift_sim: FAIL {len(failures)} of {CHAINS} chains do not shift")
        return 1
    print(f"scan_shift_sim: PASS {CHAINS} chains of {min(lengths)} to {max(lengths)} flops "
          f"({sum(lengths)} in all) shifted {cycles} cycles in {arguments.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
