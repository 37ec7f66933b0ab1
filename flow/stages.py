#!/usr/bin/env python3
"""Run the ORFS stages of usr that are out of date, judged by content."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
PROJECT_DIR = os.path.dirname(FLOW_DIR)

# Each step: ORFS targets, the project files it reads, the results it reads
# from earlier steps, and the results it leaves. A step reruns when any of
# these inputs differs in content from its last successful run, because the
# build folder outlives checkouts and file dates say nothing.
FLOOR = ["flow/geometry.tcl"]
BACK = ["flow/backend.mk"]
STEPS = [
    ("synth", ["do-yosys-canonicalize", "do-yosys"], [], [], ["1_2_yosys.v"]),
    ("constraints", ["do-1_synth"], ["constraints/usr.sdc"], ["1_2_yosys.v"], ["1_synth.odb", "1_synth.sdc"]),
    ("floorplan", ["do-2_1_floorplan"],
     ["flow/outline.tcl", "flow/floorplan.tcl", "flow/scan_replace.tcl", "flow/pins.tcl",
      "flow/tracks.tcl", "flow/fastroute.tcl", "flow/constraints_again.tcl"] + FLOOR,
     ["1_synth.odb", "1_synth.sdc"], ["2_1_floorplan.odb", "2_1_floorplan.sdc"]),
    ("macro_place", ["do-2_2_floorplan_macro"], ["flow/macros.tcl"] + FLOOR,
     ["2_1_floorplan.odb", "2_1_floorplan.sdc"], ["2_2_floorplan_macro.odb"]),
    ("tapcell", ["do-2_3_floorplan_tapcell"], [],
     ["2_2_floorplan_macro.odb"], ["2_3_floorplan_tapcell.odb"]),
    ("pdn", ["do-2_4_floorplan_pdn", "do-2_floorplan", "do-2_floorplan.sdc"],
     ["flow/pdn.tcl", "flow/supply_pins.tcl"] + FLOOR,
     ["2_3_floorplan_tapcell.odb", "2_1_floorplan.sdc"], ["2_floorplan.odb", "2_floorplan.sdc"]),
    ("global_place", ["do-3_1_place_gp_skip_io", "do-3_2_place_iop", "do-3_3_place_gp"],
     ["flow/after_global_place.tcl", "flow/share_ties.tcl",
      "flow/scan_stitch.tcl"] + FLOOR, ["2_floorplan.odb", "2_floorplan.sdc"],
     ["3_3_place_gp.odb"]),
    ("detail_place", ["do-3_4_place_resized", "do-3_5_place_dp", "do-3_place", "do-3_place.sdc"],
     ["flow/after_detail_place.tcl"] + BACK, ["3_3_place_gp.odb", "2_floorplan.sdc"], ["3_place.odb", "3_place.sdc"]),
    ("cts", ["do-4_1_cts", "do-4_cts"], ["flow/before_cts.tcl", "flow/after_cts.tcl", "constraints/usr.sdc"] + BACK,
     ["3_place.odb", "3_place.sdc"], ["4_cts.odb", "4_cts.sdc"]),
    ("global_route", ["do-5_1_grt"], ["flow/global_route.tcl"] + BACK,
     ["4_cts.odb", "4_cts.sdc"], ["5_1_grt.odb", "5_1_grt.sdc"]),
    ("detail_route", ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"], BACK,
     ["5_1_grt.odb", "5_1_grt.sdc"], ["5_route.odb", "5_route.sdc"]),
    ("final", ["do-6_1_fill", "do-6_1_fill.sdc", "do-6_final.sdc", "do-6_report"], BACK,
     ["5_route.odb", "5_route.sdc"], ["6_final.odb", "6_final.sdc"]),
    ("gds", ["do-gds"], BACK, ["6_final.odb"], ["6_final.gds"]),
]
CHECK_MODES = ["func", "shift", "capture", "mbist"]


def digest(path, hasher, label):
    hasher.update(label.encode() + b"\0")
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)


def rtl_files(design_json):
    with open(design_json) as stream:
        design = json.load(stream)
    return [os.path.join(PROJECT_DIR, name) for name in design["files"]]


def step_key(name, sources, results_in, settings, results_dir):
    hasher = hashlib.sha256()
    hasher.update(json.dumps([name, settings], sort_keys=True).encode())
    for path in sources:
        digest(path, hasher, os.path.relpath(path, PROJECT_DIR))
    for result in results_in:
        digest(os.path.join(results_dir, result), hasher, result)
    return hasher.hexdigest()


def peak_memory(log):
    """Elapsed seconds and peak memory in MB from an ORFS step log."""
    seconds, megabytes = 0.0, 0.0
    with open(log, errors="replace") as stream:
        for line in stream:
            found = re.search(r"Elapsed time: ([\d:.]+).*Peak memory: (\d+)KB", line)
            if found:
                parts = [float(part) for part in found.group(1).split(":")]
                seconds += sum(value * 60 ** index for index, value in enumerate(reversed(parts)))
                megabytes = max(megabytes, int(found.group(2)) / 1024)
    return seconds, megabytes


def constraints_again(make, work, results_dir, logs_dir):
    """Read the constraints onto the floorplan after scan replacement and write them over its own."""
    stem = "2_1_floorplan_constraints"
    environment = dict(os.environ, CONSTRAINTS_ODB=os.path.join(results_dir, "2_1_floorplan.odb"),
                       CONSTRAINTS_SDC=os.path.join(results_dir, "2_1_floorplan.sdc"))
    subprocess.run(make + ["run", "RUN_SCRIPT=" + os.path.join(FLOW_DIR, "constraints_again.tcl"),
                           "RUN_LOG_NAME_STEM=" + stem], cwd=work, env=environment,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    log = os.path.join(logs_dir, stem + ".log")
    if not os.path.exists(log):
        return False
    with open(log, errors="replace") as stream:
        text = stream.read()
    return "Constraints written again" in text and "FAIL" not in text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("through", choices=[step[0] for step in STEPS] + ["checks"],
                        help="last step to bring up to date; checks means detail_place and the placed report")
    parser.add_argument("--work", default=os.path.join(PROJECT_DIR, "build", "flow"),
                        help="ORFS WORK_HOME")
    parser.add_argument("--variant", default="base", help="ORFS FLOW_VARIANT")
    parser.add_argument("--design", default=os.path.join(PROJECT_DIR, "design.json"),
                        help="design description that lists the RTL")
    parser.add_argument("--force", action="store_true", help="rerun every step up to the last")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    design = os.path.abspath(arguments.design)
    make = ["make", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
            "DESIGN_CONFIG=" + os.path.join(FLOW_DIR, "config.mk"), "WORK_HOME=" + work,
            "FLOW_VARIANT=" + arguments.variant, "DESIGN_JSON=" + design]
    results_dir = os.path.join(work, "results", "ihp-sg13g2", "usr", arguments.variant)
    logs_dir = os.path.join(work, "logs", "ihp-sg13g2", "usr", arguments.variant)
    keys_dir = os.path.join(work, "objects", "ihp-sg13g2", "usr", arguments.variant, "keys")
    os.makedirs(keys_dir, exist_ok=True)
    # The variant is only a folder, so a trial variant can start from a copy
    # of another's results and keys. USR_TRIAL changes the repair from the
    # tree on. The thread count changes the placer's and router's results, but
    # a result made with another count stays valid: it is recorded beside the
    # key and printed, and does not make a step run again.
    settings = {"flow_home": os.environ["FLOW_HOME"], "pdk_root": os.environ["PDK_ROOT"],
                "design": os.path.relpath(design, PROJECT_DIR)}
    threads = os.environ.get("NUM_CORES", "")
    common = [os.path.join(FLOW_DIR, "config.mk")]
    step_names = [step[0] for step in STEPS]

    for name, targets, sources, results_in, results_out in STEPS:
        paths = common + [os.path.join(PROJECT_DIR, source) for source in sources]
        if name == "synth":
            paths += rtl_files(design)
        step_settings = dict(settings)
        if step_names.index(name) >= step_names.index("cts"):
            step_settings["USR_TRIAL"] = os.environ.get("USR_TRIAL", "")
        key = step_key(name, paths, results_in, step_settings, results_dir)
        key_file = os.path.join(keys_dir, name)
        done = all(os.path.exists(os.path.join(results_dir, result)) for result in results_out)
        previous, made_with = "", ""
        if os.path.exists(key_file):
            previous, _, made_with = open(key_file).read().strip().partition(" ")
        if done and previous == key and not arguments.force:
            note = f" (made with {made_with} threads)" if made_with != threads else ""
            print(f"{name}: up to date{note}")
        else:
            if os.path.exists(key_file):
                os.remove(key_file)
            started = time.time()
            print(f"{name}: running {' '.join(targets)}", flush=True)
            if name == "constraints":
                # ORFS copies the constraints only when it synthesises, so a
                # change to them alone is brought in here.
                shutil.copyfile(os.path.join(PROJECT_DIR, "constraints", "usr.sdc"),
                                os.path.join(results_dir, "1_2_yosys.sdc"))
            result = subprocess.run(make + targets, cwd=work)
            if result.returncode:
                print(f"{name}: FAILED, see {logs_dir}", file=sys.stderr)
                return 1
            if name == "floorplan" and not constraints_again(make, work, results_dir, logs_dir):
                print(f"{name}: FAILED to write the constraints again, see {logs_dir}", file=sys.stderr)
                return 1
            with open(key_file, "w") as stream:
                stream.write(f"{key} {threads}\n")
            print(f"{name}: done in {time.time() - started:.0f} s", flush=True)
        if name == arguments.through:
            return 0
        if name == "detail_place" and arguments.through == "checks":
            break

    # Placed report and checks, every mode
    # The run target pipes through tee, so its exit status says nothing: a
    # mode passes only if its log ends with the pass line and has no failure.
    failed = False
    for mode in CHECK_MODES:
        stem = f"3_placed_{mode}"
        subprocess.run(make + ["run", "RUN_SCRIPT=" + os.path.join(FLOW_DIR, "placed_report.tcl"),
                               "RUN_LOG_NAME_STEM=" + stem],
                       cwd=work, env=dict(os.environ, CHECK_MODE=mode),
                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        passed = False
        log = os.path.join(logs_dir, stem + ".log")
        with open(log, errors="replace") if os.path.exists(log) else open(os.devnull) as stream:
            for line in stream:
                if line.startswith(("FAIL", "Placed")):
                    print(line.rstrip())
                if line.startswith("FAIL"):
                    failed = True
                if line.startswith(f"Placed checks in {mode} passed"):
                    passed = True
        if not passed:
            print(f"FAIL placed checks in {mode} did not finish, see {log}")
            failed = True

    print("step                      seconds  peak MB")
    for log in sorted(os.listdir(logs_dir)):
        if re.match(r"[123]_\d?_?.*\.log$", log) and not log.startswith("3_placed"):
            seconds, megabytes = peak_memory(os.path.join(logs_dir, log))
            if seconds:
                print(f"{log[:-4]:24s} {seconds:8.0f} {megabytes:8.0f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
