#!/usr/bin/env python3
"""Four-state reset check of the RTL in Icarus Verilog."""

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim_tools  # noqa: E402
from sim_tools import CheckError, ROOT  # noqa: E402

BENCH = ROOT / "tests" / "netlist" / "usr_four_state_tb.sv"


def elaborate(work):
    """Elaborate the RTL into plain Verilog for Icarus.

    Icarus stops on parts of our RTL (generate port selects, unpacked
    subroutine ports), so Yosys elaborates it first. Only proc and the
    multiplexer maps run, so registers, resets and memories stay as written,
    and a multiplexer with an unknown select gives an unknown where the RTL's
    if statement would take its else branch.
    """
    models = [sim_tools.CLOCK_GATE_MODEL] + sim_tools.sram_models()
    files = sim_tools.design_files()
    for path in files:
        if not path.is_file():
            raise CheckError(f"missing RTL file {path}")
    script = work / "elaborate.ys"
    script.write_text("\n".join([
        "read_verilog -lib -DFUNCTIONAL " + " ".join(str(path) for path in models),
        "read_slang --top usr " + " ".join(str(path) for path in files),
        "hierarchy -top usr",
        "proc",
        "bwmuxmap",
        "bmuxmap",
        "demuxmap",
        "opt_clean",
        f"write_verilog -noattr {work / 'usr_rtl.v'}",
    ]) + "\n")
    sim_tools.run(["yosys", "-q", "-s", script], work / "elaborate.log", 600)
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "four_state")
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    try:
        models = elaborate(work)
        sim_tools.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", work / "four_state.vvp", "-s",
                       "usr_four_state_tb", *models, work / "usr_rtl.v", BENCH], work / "compile.log", 600)
        sim_tools.run(["vvp", "-n", work / "four_state.vvp"], work / "simulation.log", 900)
    except CheckError as error:
        sim_tools.finish("four_state_reset", str(error))

    lines = (work / "simulation.log").read_text().splitlines()
    for line in lines:
        if re.match(r"(PASS|FAIL|INFO) ", line) or line.startswith("power-on"):
            print(line)
    print(f"run time {time.monotonic() - start:.0f} s, log {work / 'simulation.log'}")

    verdict = [line for line in lines if line.startswith("FOUR-STATE ")]
    if not verdict:
        sim_tools.finish("four_state_reset", "the bench ended without a verdict")
    failed = [line.split()[1] for line in lines if line.startswith("FAIL ")]
    if failed or "PASS" not in verdict[-1]:
        sim_tools.finish("four_state_reset", "unknown control outputs: " + ", ".join(failed))
    sim_tools.finish("four_state_reset", None)


if __name__ == "__main__":
    main()
