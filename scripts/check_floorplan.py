#!/usr/bin/env python3
"""Hold the floorplan and the placed design of usr to their targets."""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # The database module lives inside OpenROAD, so we run under it.
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UTILIZATION_TOLERANCE = 0.01
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
LOCKUP_LATCH = "sg13g2_dllrq_1"
SOUTH_PORTS = r"(csr_|tap_|scan_|test_mode|core_clk|reg_clk|core_rst_n|reg_rst_n)"


def is_scan_flop(inst):
    return SCAN_FLOP.match(inst.getMaster().getName()) is not None


class Checks:
    def __init__(self):
        self.failed = 0

    def expect(self, passed, what, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {what}{': ' + detail if detail else ''}")
        self.failed += not passed


def read_settings(config):
    """Plain assignments of the flow's config.mk."""
    settings = {}
    with open(config) as stream:
        for line in stream:
            found = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*\??=\s*([^$#]*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_block(path):
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        raise SystemExit(f"cannot read {path}")
    return database, database.getChip().getBlock()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def keepout_of(block):
    """The placement blockage that takes the die's northeast corner."""
    die = corners(block.getDieArea())
    for blockage in block.getBlockages():
        box = corners(blockage.getBBox())
        if box[2] == die[2] and box[3] == die[3]:
            return box
    return None


def check_floorplan(checks, database, block, settings):
    dbu = block.getDbUnitsPerMicron()
    die = corners(block.getDieArea())
    core = corners(block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["OUTLINE_ASPECT_RATIO"])
    checks.expect(abs(width / height - aspect) < 0.01, "outline aspect ratio",
                  f"{width / dbu:.2f} x {height / dbu:.2f} um, {width / height:.3f} against {aspect}")

    # Keep-out
    keepout = keepout_of(block)
    checks.expect(keepout is not None, "keep-out blockage in the northeast corner")
    if keepout is None:
        return None
    fraction_x = (keepout[2] - keepout[0]) / width
    fraction_y = (keepout[3] - keepout[1]) / height
    target_x = float(settings["KEEPOUT_WIDTH_FRACTION"])
    target_y = float(settings["KEEPOUT_HEIGHT_FRACTION"])
    checks.expect(abs(fraction_x - target_x) < 0.002 and abs(fraction_y - target_y) < 0.002,
                  "keep-out size", f"{fraction_x:.3f} of the width by {fraction_y:.3f} of the height "
                  f"({100 * fraction_x * fraction_y:.2f}% of the outline), target {target_x} by {target_y}")
    routing = [layer for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]
    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if corners(box) == keepout:
            covered.add(box.getTechLayer().getName())
    missing = [layer.getName() for layer in routing if layer.getName() not in covered]
    checks.expect(not missing, "keep-out obstruction on every routing layer",
                  "missing on " + ", ".join(missing) if missing else "")
    rows = [row.getName() for row in block.getRows() if overlaps(corners(row.getBBox()), keepout)]
    checks.expect(not rows, "no rows in the keep-out", f"{len(rows)} rows" if rows else "")

    # Utilisation over the core less the keep-out
    cell_area = macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += master.getWidth() * master.getHeight()
        elif not master.isFiller():
            cell_area += master.getWidth() * master.getHeight()
    inner = (max(core[0], keepout[0]), max(core[1], keepout[1]), core[2], core[3])
    free = (core[2] - core[0]) * (core[3] - core[1]) - max(0, inner[2] - inner[0]) * max(0, inner[3] - inner[1])
    utilization = (cell_area + macro_area) / free
    target = float(settings["OUTLINE_UTILIZATION"])
    checks.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilisation at the floorplan",
                  f"{100 * utilization:.2f}% of the core less the keep-out (cells {cell_area / dbu ** 2:.0f} um2, "
                  f"macros {macro_area / dbu ** 2:.0f} um2), target {100 * target:.0f}% "
                  f"within {100 * UTILIZATION_TOLERANCE:.0f} point")

    # Macros
    site = next(row.getSite() for row in block.getRows())
    bad = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = corners(inst.getBBox())
        problems = []
        if inst.getOrient() not in ("R0", "MX"):
            problems.append(inst.getOrient())
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            problems.append("outside the die")
        if (box[0] - core[0]) % site.getWidth() or (box[1] - core[1]) % site.getHeight():
            problems.append("off the placement grid")
        if overlaps(box, keepout):
            problems.append("in the keep-out")
        if problems:
            bad.append(f"{inst.getName()} ({', '.join(problems)})")
    macro_count = sum(inst.getMaster().isBlock() for inst in block.getInsts())
    checks.expect(macro_count == 13 and not bad, "13 macros in R0 or MX, inside the die, on the grid",
                  "; ".join(bad) if bad else f"{macro_count} macros")

    # Payload array: read-data strip and clock entry
    banks = [corners(inst.getBBox()) for inst in block.getInsts()
             if inst.getMaster().isBlock() and "g_slice" in inst.getName()]
    west_edge = min(box[0] for box in banks) if banks else 0
    gap = (min((box[2] for box in banks if box[0] == west_edge), default=0),
           min((box[0] for box in banks if box[0] > west_edge), default=0))
    strip = keepout[0] - max((box[2] for box in banks), default=keepout[0])
    minimum = float(settings["ARRAY_STRIP_WIDTH"])
    checks.expect(len(banks) == 8 and strip >= minimum * dbu, "read-data strip between the payload array and "
                  "the keep-out", f"{strip / dbu:.1f} um, at least {minimum:.0f} um")
    clock = block.findBTerm("core_clk")
    clock_x = [(box.xMin() + box.xMax()) / 2 for pin in clock.getBPins() for box in pin.getBoxes()] if clock else []
    checks.expect(len(clock_x) == 1 and gap[0] < clock_x[0] < gap[1], "core_clk pin below the gap between the "
                  "payload columns", f"pin at {clock_x[0] / dbu:.1f} um, gap {gap[0] / dbu:.1f} to "
                  f"{gap[1] / dbu:.1f} um" if clock_x else "no pin")

    # Signal pins by edge
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                edges = {"west": box.xMin() == die[0], "east": box.xMax() == die[2],
                         "south": box.yMin() == die[1], "north": box.yMax() == die[3]}
                if name.startswith("s_axis_"):
                    good = edges["west"]
                elif name.startswith("m_axis_"):
                    good = edges["east"] and box.yMax() <= keepout[1]
                elif re.match(SOUTH_PORTS, name):
                    good = edges["south"]
                else:
                    good = False
                if not good or overlaps(corners(box), keepout):
                    wrong.append(name)
                if box.getTechLayer().getName() not in ("Metal2", "Metal3"):
                    wrong.append(f"{name} on {box.getTechLayer().getName()}")
    checks.expect(not wrong, "signal pins on their edges (segment input west, packet output east below "
                  "the keep-out, the rest south)", ", ".join(wrong[:8]))

    # Supply taps
    taps = {"VDD": [], "VSS": []}
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                taps.setdefault(bterm.getNet().getName(), []).append(box)
    problems = []
    for net, boxes in taps.items():
        south = [box for box in boxes if box.yMin() == die[1]]
        north = [box for box in boxes if box.yMax() == die[3] and box.xMax() <= keepout[0]]
        layers = {box.getTechLayer().getName() for box in boxes}
        if len(boxes) != 5 or len(south) != 3 or len(north) != 2 or layers != {"TopMetal1"}:
            problems.append(f"{net}: {len(south)} south, {len(north)} north, {len(boxes)} in all on "
                            f"{', '.join(sorted(layers))}")
    checks.expect(set(taps) == {"VDD", "VSS"} and not problems,
                  "ten supply taps on TopMetal1, three of each net south and two north west of the keep-out",
                  "; ".join(problems))

    # Straps and layers
    in_keepout = []
    top_metal2 = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer().getName() if not box.isVia() else ""
                if layer == "TopMetal2":
                    top_metal2 += 1
                if overlaps(corners(box), keepout):
                    in_keepout.append(net.getName())
    checks.expect(not in_keepout, "no straps or vias in the keep-out", f"{len(in_keepout)} shapes")
    checks.expect(top_metal2 == 0, "TopMetal2 unused by the grid", f"{top_metal2} shapes")
    checks.expect(settings.get("MIN_ROUTING_LAYER") == "Metal2" and settings.get("MAX_ROUTING_LAYER") == "Metal5",
                  "signal routing on Metal2 to Metal5",
                  f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    return keepout


def scan_chains(block):
    """Chains traced from scan_in[i] to scan_out[i], or None where one is broken."""
    chains = {}
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        end = f"scan_out[{index}]"
        members = []
        seen = set()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            if end in [bterm.getName() for bterm in net.getBTerms()]:
                break
            following = None
            for iterm in net.getITerms():
                name = iterm.getMTerm().getName()
                master = iterm.getInst().getMaster().getName()
                if (SCAN_FLOP.match(master) and name == "SCD") or (master == LOCKUP_LATCH and name == "D"):
                    following = iterm.getInst()
            if following is None and not members:
                # A port buffer may stand between scan_in and the first flop.
                for iterm in net.getITerms():
                    if iterm.getInst().getMaster().getName().startswith("sg13g2_buf") and iterm.isInputSignal():
                        following = iterm.getInst()
            if following is None:
                net = None
                break
            members.append(following)
            output = following.findITerm("Q") or following.findITerm("X")
            net = output.getNet()
        chains[index] = [inst for inst in members if not inst.getMaster().getName().startswith("sg13g2_buf")] \
            if net is not None else None
        index += 1
    return chains


def check_placed(checks, block, keepout, settings):
    inside = [inst.getName() for inst in block.getInsts()
              if not inst.getMaster().isBlock() and overlaps(corners(inst.getBBox()), keepout)]
    checks.expect(not inside, "no cells in the keep-out", ", ".join(inside[:5]))
    wires = [net.getName() for net in block.getNets()
             if net.getWire() is not None and overlaps(corners(net.getWire().getBBox()), keepout)]
    checks.expect(not wires, "no signal routing in the keep-out", ", ".join(wires[:5]))

    target = int(settings["SCAN_CHAINS"])
    chains = scan_chains(block)
    flops = sum(is_scan_flop(inst) for inst in block.getInsts())
    complete = [members for members in chains.values() if members]
    stitched = sum(is_scan_flop(inst) for members in complete for inst in members)
    lengths = [sum(is_scan_flop(inst) for inst in members) for members in complete]
    checks.expect(len(complete) == target and stitched == flops,
                  f"{target} scan chains from scan_in to scan_out through every scan flop",
                  f"{len(complete)} chains of {', '.join(map(str, lengths))} flops, {stitched} of {flops} flops")
    ends = [members[-1].getName() for members in complete if "first_stage" in members[-1].getName()]
    checks.expect(not ends, "no chain ends on a synchroniser's first stage", ", ".join(ends))
    latches = [inst for members in complete for inst in members if inst.getMaster().getName() == LOCKUP_LATCH]
    checks.expect(len(latches) == 1 and chains.get(0) and latches[0] in chains[0],
                  "one lockup latch, in chain 0", f"{len(latches)} latches")


def check_unstitched(checks, block):
    stitched = [inst.getName() for inst in block.getInsts()
                if is_scan_flop(inst) and inst.findITerm("SCD").getNet() is not None]
    flops = sum(is_scan_flop(inst) for inst in block.getInsts())
    checks.expect(flops > 0 and not stitched, "every flop replaced by a scan flop, chains not yet stitched",
                  f"{flops} scan flops, {len(stitched)} with SCD connected")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="ORFS results folder of the variant")
    parser.add_argument("--config", default=os.path.join(PROJECT_DIR, "flow", "config.mk"))
    parser.add_argument("--stage", choices=["floorplan", "placed"], default="placed",
                        help="floorplan: 2_floorplan.odb, before the chains are stitched; "
                             "placed: that and 3_3_place_gp.odb, after stitching")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    checks = Checks()
    print(f"Floorplan checks of {arguments.results} against {arguments.config}, stage {arguments.stage}")
    database, block = read_block(os.path.join(arguments.results, "2_floorplan.odb"))
    keepout = check_floorplan(checks, database, block, settings)
    if arguments.stage == "floorplan":
        check_unstitched(checks, block)
    elif keepout is not None:
        database, block = read_block(os.path.join(arguments.results, "3_3_place_gp.odb"))
        check_placed(checks, block, keepout, settings)
    print(f"{checks.failed} failed" if checks.failed else "all passed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
