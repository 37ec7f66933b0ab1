#!/usr/bin/env python3
"""Memory BIST through the test access port on a gate-level netlist, with and without a broken macro."""

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim_tools  # noqa: E402
from sim_tools import CheckError, ROOT  # noqa: E402

BENCH = ROOT / "tests" / "netlist" / "usr_bist_tb.sv"
WRAPPER = ROOT / "tests" / "netlist" / "usr_macro_fault.sv"

# BIST_STATUS bit of each macro, found by its instance name
STATUS_BITS = [
    (r"u_word_store\.g_slice\[(\d+)\]\.", lambda number: 2 + number, "payload{}"),
    (r"u_window\.u_slot_ram(\d+)\.", lambda number: 10 + number, "slots{}"),
    (r"u_window\.u_state_ram\.", lambda number: 12, "window_state"),
    (r"u_extractor\.u_state_ram\.", lambda number: 13, "extractor_state"),
    (r"u_buffer\.u_link_ram\.", lambda number: 14, "links"),
]
MACRO = re.compile(r"^(\s*)RM_IHPSG13_1P_(\d+)x(\d+)_c2_bm_bist\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def wrap_macros(netlist, output):
    """Put the fault wrapper around every macro instance, numbered, and name each one's status bit."""
    macros = []

    def replace(match):
        indent, words, width, name = match.groups()
        bare = name.lstrip("\\")
        for pattern, status_bit, label in STATUS_BITS:
            found = re.search(pattern, bare)
            if found:
                number = int(found.group(1)) if found.groups() else 0
                macros.append({"index": len(macros), "instance": bare, "bit": status_bit(number),
                               "label": label.format(number), "width": int(width)})
                break
        else:
            raise CheckError(f"no BIST_STATUS bit is known for macro {bare}")
        address_bits = (int(words) - 1).bit_length()
        return (f"{indent}usr_macro_fault #(.WORDS({words}), .WIDTH({width}), .ADDR_BITS({address_bits}), "
                f".INDEX({macros[-1]['index']})) {name} (")

    text = netlist.read_text()
    output.write_text(MACRO.sub(replace, text))
    bits = sorted(macro["bit"] for macro in macros)
    if bits != list(range(2, 15)):
        raise CheckError(f"the netlist's macros map to status bits {bits}, not to bits 2 to 14 once each")
    return text, macros


def run_bist(work, name, plusargs):
    log = work / f"{name}.log"
    sim_tools.run([work / "obj" / "bist", *plusargs], log, 3600)
    lines = log.read_text().splitlines()
    failure = [line for line in lines if "BIST-NETLIST FAIL" in line]
    if failure:
        raise CheckError(f"{name} run: {failure[0]}")
    status = [re.search(r"BIST_STATUS 0x([0-9a-fA-F]+) after (\d+)", line) for line in lines]
    status = [match for match in status if match]
    if not status or not any("BIST-NETLIST END" in line for line in lines):
        raise CheckError(f"{name} run ended without a BIST result, see {log}")
    return int(status[-1].group(1), 16), int(status[-1].group(2)), lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="Verilog netlist, or a placed database")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "bist_netlist")
    parser.add_argument("--broken", default="all", help="label of the macro to break after the good run, or all")
    parser.add_argument("--stuck-bit", type=int, default=37, help="read data bit held at 0, modulo the macro's width")
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    failures = []

    try:
        netlist = args.netlist.resolve()
        if netlist.suffix == ".odb":
            netlist = sim_tools.netlist_from_odb(netlist, work)
        if not netlist.is_file():
            raise CheckError(f"missing netlist {netlist}")
        wrapped = work / "usr_wrapped.v"
        text, macros = wrap_macros(netlist, wrapped)
        broken = [macro for macro in macros if args.broken in ("all", macro["label"])]
        if not broken:
            raise CheckError(f"no macro is labelled {args.broken}")

        sources = sim_tools.liberty_cells(work) + sim_tools.sram_models(text) + [WRAPPER, wrapped, BENCH]
        build_time = sim_tools.verilate(work, "usr_bist_tb", sources, "bist")

        # Good macros, then each macro alone with a stuck read data bit
        run_start = time.monotonic()
        good, good_cycles, _lines = run_bist(work, "good", [])
        good_time = time.monotonic() - run_start
        run_start = time.monotonic()
        for macro in broken:
            macro["status"], _cycles, _lines = run_bist(work, f"broken_{macro['label']}", [
                f"+broken_macro={macro['index']}", f"+broken_bit={args.stuck_bit}"])
        broken_time = time.monotonic() - run_start
    except CheckError as error:
        sim_tools.finish("bist_netlist_simulation", str(error))

    # Report
    print(f"netlist {netlist}")
    print(f"{'macro':<16} {'bit':>3}  {'all good':<9} {'this one broken':<28} instance")
    for macro in sorted(macros, key=lambda macro: macro["bit"]):
        bit = macro["bit"]
        good_word = "fail" if good >> bit & 1 else "pass"
        if "status" not in macro:
            broken_word = "not run"
        else:
            expected = 0x0003 | 1 << bit
            broken_word = f"0x{macro['status']:04x} " + ("reported alone" if macro["status"] == expected else
                                                        f"wrong, 0x{expected:04x} due")
            if macro["status"] != expected:
                failures.append(f"with {macro['label']} broken BIST_STATUS is 0x{macro['status']:04x}")
        print(f"{macro['label']:<16} {bit:>3}  {good_word:<9} {broken_word:<28} {macro['instance']}")
    print(f"all good: BIST_STATUS 0x{good:04x} (done {good & 1}, fail {good >> 1 & 1}) after {good_cycles} "
          f"core cycles, {good_time:.0f} s")
    print(f"{len(broken)} runs with one macro's read data bit {args.stuck_bit} (modulo its width) stuck at 0, "
          f"{broken_time:.0f} s")
    print(f"build {build_time:.0f} s, whole check {time.monotonic() - start:.0f} s")

    if good != 0x0001:
        failures.insert(0, f"with good macros BIST_STATUS is 0x{good:04x}, not 0x0001")
    sim_tools.finish("bist_netlist_simulation", "; ".join(failures))


if __name__ == "__main__":
    main()
