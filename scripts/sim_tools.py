"""Tool runs, kit paths and cell models for the netlist checks."""

import json
import os
import subprocess
import sys
import time
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT = PDK_ROOT / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
THREADS = 4

ROOT = Path(__file__).resolve().parent.parent
CLOCK_GATE_MODEL = ROOT / "tests" / "netlist" / "sg13g2_slgcp_1.v"


class CheckError(Exception):
    pass


def design_files():
    design = json.loads((ROOT / "design.json").read_text())
    return [ROOT / name for name in design["files"]]


def sram_models(netlist_text=None):
    """The kit's models of the macros in use, and their common core."""
    names = sorted({path.stem for path in SRAM_MODELS.glob("RM_IHPSG13_1P_*_bm_bist.v")})
    if netlist_text is not None:
        names = [name for name in names if name in netlist_text]
    else:
        design = json.loads((ROOT / "design.json").read_text())
        names = [name for name in names if name in design["macros"]]
    models = [SRAM_MODELS / f"{name}.v" for name in names]
    models.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for model in models:
        if not model.is_file():
            raise CheckError(f"missing SRAM model {model}")
    return models


def run(command, log, timeout, cwd=None, environment=None):
    """Run a tool, keep its output in log, and fail on a non-zero exit or a time-out."""
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run([str(part) for part in command], stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=cwd, env=environment, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(str(command[0])).name} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        tail = "".join(Path(log).read_text().splitlines(keepends=True)[-15:])
        raise CheckError(f"{Path(str(command[0])).name} stopped with exit code {result.returncode}, "
                         f"see {log}\n{tail}")
    return time.monotonic() - start


def liberty_cells(work):
    """Verilog models of the standard cells, made by Yosys from the Liberty functions.

    Yosys leaves out the clock gate, whose model is our own.
    """
    models = Path(work) / "sg13g2_cells.v"
    if not models.is_file() or models.stat().st_mtime < LIBERTY.stat().st_mtime:
        if not LIBERTY.is_file():
            raise CheckError(f"missing Liberty {LIBERTY}")
        partial = models.with_suffix(".partial")
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {partial}"],
            Path(work) / "cells.log", 300)
        partial.replace(models)
    return [models, CLOCK_GATE_MODEL]


def finish(name, failure):
    if failure:
        print(f"{name}: FAIL {failure}")
        sys.exit(1)
    print(f"{name}: PASS")


def netlist_from_odb(odb, work):
    """Write the Verilog netlist of a placed database with OpenROAD."""
    odb = Path(odb).resolve()
    if not odb.is_file():
        raise CheckError(f"missing database {odb}")
    netlist = Path(work) / f"{odb.stem}.v"
    netlist.unlink(missing_ok=True)
    environment = dict(os.environ, NETLIST_ODB=str(odb), NETLIST_VERILOG=str(netlist))
    command = ["openroad", "-no_init", "-threads", str(THREADS), "-exit", ROOT / "scripts" / "write_netlist.tcl"]
    run(command, Path(work) / "netlist.log", 900, environment=environment)
    if not netlist.is_file():
        raise CheckError(f"OpenROAD wrote no netlist from {odb}")
    return netlist


def verilate(work, top, sources, binary, includes=()):
    """Build a Verilator simulation of a gate-level bench, with at most four jobs."""
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-LATCH", "-Wno-TIMESCALEMOD",
               "-DFUNCTIONAL", "--top-module", top, "-j", str(THREADS), "--output-split", "20000",
               "--Mdir", Path(work) / "obj", "-o", binary]
    command += [f"-I{path}" for path in includes]
    command += list(sources)
    return run(command, Path(work) / "build.log", 3600)
