#!/usr/bin/env python3
"""Reset a rigel netlist from the unknown state in Icarus and check that no control output stays X or Z."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rigel_netlist import Netlist, NetlistError, run_icarus  # noqa: E402

# Minimum reset lengths, from the specification (Resets)
CORE_RESET_CYCLES = 9
APB_RESET_CYCLES = 4
RUN_CYCLES = 40

# rst_n reaches the core flops on the third clk edge (two synchronizer stages
# and the core_rst_n flop), so the clk outputs are held from the fourth sample
# after rst_n falls. presetn clears the APB flops at once.
CORE_FIRST_CHECKED = 4
APB_FIRST_CHECKED = 1

CORE_OUTPUTS = ["done", "irq", "fill_req_ready", "fill_rsp_valid"]
APB_OUTPUTS = ["apb_pready", "apb_pslverr"]


def read_trace(path):
    events = {}
    samples = {"clk": [], "pclk": []}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] in samples:
            values = dict(field.split("=") for field in fields[2:])
            samples[fields[0]].append((float(fields[1]), values))
        else:
            events[fields[0]] = float(fields[1])
    return events, samples


def check_domain(samples, start, first_checked, outputs, release, minimum_after_release):
    after_start = [(time, values) for time, values in samples if time > start]
    checked = after_start[first_checked - 1:]
    if sum(1 for time, _ in checked if time > release) < minimum_after_release:
        raise NetlistError(f"trace ends too early: only {len(checked)} samples checked")
    unknown = {}
    for index, (time, values) in enumerate(checked):
        for name in outputs:
            if name not in values:
                raise NetlistError(f"trace has no value for {name}")
            if values[name] not in ("0", "1"):
                unknown.setdefault(name, []).append((first_checked + index, time, values[name]))
    return len(checked), unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/rigel/6_final.v")
    parser.add_argument("--work", default="build/scripts/four_state")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    trace = work / "four_state_trace.txt"
    try:
        netlist = Netlist(arguments.netlist)
        missing = [name for name in CORE_OUTPUTS + APB_OUTPUTS if name not in netlist.ports]
        if missing:
            raise NetlistError(f"netlist has no port {', '.join(missing)}")

        work.mkdir(parents=True, exist_ok=True)
        copy = work / "four_state_netlist.v"
        netlist.write_simulation_copy(copy, "scripts/four_state_sim.py")
        if trace.exists():
            trace.unlink()
        bench = Path(__file__).resolve().parent / "four_state_tb.sv"
        run_icarus(work, "four_state_tb", [bench, copy], [f"+trace={trace}"],
                   parameters=[("CORE_RESET_CYCLES", CORE_RESET_CYCLES),
                               ("APB_RESET_CYCLES", APB_RESET_CYCLES),
                               ("RUN_CYCLES", RUN_CYCLES)])
        if not trace.is_file():
            raise NetlistError("the testbench wrote no trace")

        events, samples = read_trace(trace)
        for event in ("reset", "rst_n_release", "presetn_release"):
            if event not in events:
                raise NetlistError(f"trace has no {event} event")
        core_count, core_unknown = check_domain(samples["clk"], events["reset"], CORE_FIRST_CHECKED,
                                                CORE_OUTPUTS, events["rst_n_release"], RUN_CYCLES - 2)
        apb_count, apb_unknown = check_domain(samples["pclk"], events["reset"], APB_FIRST_CHECKED,
                                              APB_OUTPUTS, events["presetn_release"], 10)
    except (NetlistError, OSError, ValueError) as error:
        print(f"four_state_sim: FAIL {error}")
        return 1
    except Exception as error:
        print(f"four_state_sim: FAIL simulation did not complete: {error}")
        return 1

    print(f"rst_n low {CORE_RESET_CYCLES} clk cycles, presetn low {APB_RESET_CYCLES} pclk cycles, "
          f"released at {events['rst_n_release']:.2f} ns and {events['presetn_release']:.2f} ns")
    print(f"checked {core_count} clk samples from clk edge {CORE_FIRST_CHECKED} and "
          f"{apb_count} pclk samples from pclk edge {APB_FIRST_CHECKED} after the resets fall")
    unknown = {**core_unknown, **apb_unknown}
    for name, hits in unknown.items():
        edge, time, value = hits[0]
        print(f"{name} is {value} in {len(hits)} samples, first at {time:.2f} ns (edge {edge})")
    if unknown:
        print(f"four_state_sim: FAIL unknown after reset: {', '.join(unknown)} in {arguments.netlist}")
        return 1
    print(f"four_state_sim: PASS {', '.join(CORE_OUTPUTS + APB_OUTPUTS)} known through reset "
          f"and {RUN_CYCLES} clk cycles after it in {arguments.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
