"""Routed width of every clock trunk net, in OpenROAD's Python.

Run as: openroad -python -exit scripts/trunk_width_check.py -- --odb FILE
or, to build and judge the fixtures: ... -- --fixtures --platform DIR

A trunk net is a clock net whose loads are all clock buffers, inverters or
clock gates, the same test as the tree step's (flow/after_cts.tcl). Every
such net must carry the clock_trunk rule and be routed, and every wire
segment on Metal2 to Metal5 must be at least twice the layer's width.
Exit status 1 on any miss, or when nothing can be judged.
"""

import argparse
import os
import sys
import traceback

import odb

RULE = "clock_trunk"
LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
GATE = "sg13g2_slgcp_1"


def is_tree_master(name):
    return name.startswith("sg13g2_buf_") or name.startswith("sg13g2_inv_") or name == GATE


def trunk_nets(block):
    nets = []
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        loads = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]
        if loads and all(is_tree_master(iterm.getInst().getMaster().getName()) for iterm in loads):
            nets.append(net)
    return nets


def segments(wire):
    """Each routed segment of a wire, as (layer name, width, length) in DBU."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if not box.isSegment():
                continue
            dx, dy = box.getDX(), box.getDY()
            found.append((box.getTechLayer().getName(), min(dx, dy), max(dx, dy)))
    return found


def judge(block):
    """Misses of the trunk rule, and the count of nets and segments judged."""
    tech = block.getDb().getTech()
    required = {name: 2 * tech.findLayer(name).getWidth() for name in LAYERS}
    misses = []
    nets = trunk_nets(block)
    judged = 0
    for net in nets:
        name = net.getName()
        rule = net.getNonDefaultRule()
        if rule is None or rule.getName() != RULE:
            misses.append(f"{name}: no {RULE} rule")
        wire = net.getWire()
        if wire is None:
            misses.append(f"{name}: not routed")
            continue
        for layer, width, length in segments(wire):
            if layer not in required:
                continue
            judged += 1
            if width < required[layer]:
                misses.append(f"{name}: {layer} segment {width / 1000:.3f} um wide, "
                              f"{length / 1000:.3f} um long, against {required[layer] / 1000:.3f} um")
    return misses, len(nets), judged


def check(odb_path):
    if not os.path.isfile(odb_path):
        print(f"FAIL {odb_path} is missing")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL {odb_path} holds no block")
        return 1
    misses, nets, judged = judge(chip.getBlock())
    for miss in misses[:50]:
        print(f"FAIL {miss}")
    if len(misses) > 50:
        print(f"FAIL ... and {len(misses) - 50} more")
    if nets == 0 or judged == 0:
        print(f"FAIL nothing judged: {nets} trunk nets, {judged} segments")
        return 1
    print(f"{nets} trunk nets, {judged} segments on {LAYERS[0]} to {LAYERS[-1]}, {len(misses)} misses")
    if misses:
        return 1
    print("Trunk width check passed")
    return 0


# Fixtures
# One driver, one tree buffer and one trunk net, routed on Metal3 in a
# database built here from the platform's LEFs.
def fixture(platform, routed_width, with_rule, routed=True):
    db = odb.dbDatabase.create()
    odb.read_lef(db, f"{platform}/lef/sg13g2_tech.lef")
    odb.read_lef(db, f"{platform}/lef/sg13g2_stdcell.lef")
    tech = db.getTech()
    chip = odb.dbChip.create(db, tech)
    block = odb.dbBlock.create(chip, "fixture")
    driver = odb.dbInst.create(block, db.findMaster("sg13g2_buf_16"), "driver")
    load = odb.dbInst.create(block, db.findMaster("sg13g2_buf_8"), "load")
    for inst, x in ((driver, 0), (load, 200000)):
        inst.setLocation(x, 0)
        inst.setPlacementStatus("PLACED")
    net = odb.dbNet.create(block, "trunk")
    net.setSigType("CLOCK")
    driver.findITerm("X").connect(net)
    load.findITerm("A").connect(net)
    metal3 = tech.findLayer("Metal3")
    rule = odb.dbTechNonDefaultRule.create(block, RULE)
    layer_rule = odb.dbTechLayerRule.create(rule, metal3)
    layer_rule.setWidth(2 * metal3.getWidth())
    layer_rule.setSpacing(2 * metal3.getSpacing())
    if with_rule:
        net.setNonDefaultRule(rule)
    if routed:
        wire = odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        if routed_width == 2:
            encoder.newPath(metal3, "ROUTED", layer_rule)
        else:
            encoder.newPath(metal3, "ROUTED")
        encoder.addPoint(1000, 5000)
        encoder.addPoint(201000, 5000)
        encoder.end()
    return block


def fixtures(platform):
    cases = [
        ("double width with the rule", dict(routed_width=2, with_rule=True), True),
        ("single width with the rule", dict(routed_width=1, with_rule=True), False),
        ("double width without the rule", dict(routed_width=2, with_rule=False), False),
        ("not routed", dict(routed_width=2, with_rule=True, routed=False), False),
    ]
    status = 0
    for name, settings, should_pass in cases:
        misses, nets, judged = judge(fixture(platform, **settings))
        passed = not misses and nets > 0 and judged > 0
        print(f"fixture {name}: {'pass' if passed else 'fail'} {misses}")
        if passed != should_pass:
            print(f"FAIL fixture {name} should {'pass' if should_pass else 'fail'}")
            status = 1
    if status == 0:
        print("Trunk width fixtures behave as expected")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb")
    parser.add_argument("--fixtures", action="store_true")
    parser.add_argument("--platform")
    arguments = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else [])
    if arguments.fixtures:
        return fixtures(arguments.platform)
    if not arguments.odb:
        print("FAIL no database given")
        return 1
    return check(arguments.odb)


if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("FAIL the trunk width check stopped")
        status = 1
    sys.exit(status)
