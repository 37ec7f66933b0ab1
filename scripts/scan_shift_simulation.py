#!/usr/bin/env python3
"""Shift a pattern through every scan chain of the stitched netlist in Verilator."""

import argparse
import json
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_chains  # noqa: E402
import sim_tools  # noqa: E402
from sim_tools import CheckError, ROOT  # noqa: E402

BENCH = ROOT / "tests" / "netlist" / "usr_scan_shift_tb.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=Path, help="placed database with stitched chains")
    source.add_argument("--netlist", type=Path, help="Verilog netlist with stitched chains")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "scan_shift")
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    try:
        # Netlist
        if args.odb:
            netlist = sim_tools.netlist_from_odb(args.odb, work)
        else:
            netlist = args.netlist.resolve()
            if not netlist.is_file():
                raise CheckError(f"missing netlist {netlist}")

        # Chains from the SCD and Q connections
        result = scan_chains.trace(scan_chains.Netlist(netlist))
        (work / "chains.json").write_text(json.dumps(result, indent=1) + "\n")
        scan_chains.write_header(result, work / "scan_chains.svh")
        print(f"{result['scan_flops']} scan flops in {len(result['chains'])} chains of {netlist.name}")
        for problem in result["problems"]:
            print(f"problem: {problem}")
        if result["problems"]:
            raise CheckError("the chains are not complete, so they were not simulated")

        # Simulation
        text = netlist.read_text()
        sources = sim_tools.liberty_cells(work) + sim_tools.sram_models(text) + [netlist, BENCH]
        build_time = sim_tools.verilate(work, "usr_scan_shift_tb", sources, "scan_shift", includes=[work])
        shift_start = time.monotonic()
        sim_tools.run([work / "obj" / "scan_shift"], work / "simulation.log", 1800)
        shift_time = time.monotonic() - shift_start
    except CheckError as error:
        sim_tools.finish("scan_shift_simulation", str(error))

    # Report
    lines = (work / "simulation.log").read_text().splitlines()
    results = {int(match.group(2)): (match.group(1), line) for line in lines
               for match in [re.match(r"(PASS|FAIL) chain (\d+)", line)] if match}
    print(f"{'chain':>5} {'flops':>6} {'lockup':>6}  {'first flop':<44} result")
    for chain in result["chains"]:
        verdict = results.get(chain["chain"], ("MISSING", ""))[0]
        print(f"{chain['chain']:>5} {chain['length']:>6} {len(chain['lockup_latches']):>6}  "
              f"{chain['first'][:44]:<44} {verdict}")
        for change in chain["clock_changes"]:
            latch = change["lockup_latch"]
            if latch:
                clock = "the launching flop's clock" if latch["launching_clock"] else "another clock"
                latch = f"through {latch['master']} {latch['name']} on {clock}"
            else:
                latch = "with no lockup latch"
            print(f"      clock changes from {change['from']} to {change['to']} after flop {change['flops_before']}, "
                  f"{latch}")
    for line in lines:
        if re.match(r"(PASS|FAIL) chain|SCAN-SHIFT", line):
            print(line)
    print(f"build {build_time:.0f} s, shift simulation {shift_time:.1f} s, "
          f"whole check {time.monotonic() - start:.0f} s")

    verdict = [line for line in lines if line.startswith("SCAN-SHIFT ")]
    missing = [chain["chain"] for chain in result["chains"] if chain["chain"] not in results]
    failed = [number for number, (word, _line) in results.items() if word != "PASS"]
    if not verdict or missing:
        sim_tools.finish("scan_shift_simulation", "the bench ended without a result for every chain")
    if failed or "PASS" not in verdict[-1]:
        sim_tools.finish("scan_shift_simulation", "chains that did not shift: " +
                         ", ".join(str(number) for number in sorted(failed)))
    sim_tools.finish("scan_shift_simulation", None)


if __name__ == "__main__":
    main()
