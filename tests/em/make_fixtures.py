#!/usr/bin/env python3
"""Writes the supply EM fixtures: a small grid that passes, and two broken copies of its currents."""

from pathlib import Path

HERE = Path(__file__).resolve().parent
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# Via definitions as pdngen writes them
VIAS = [
    "via1_2_4000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2"
    "  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10",
    "via2_3_4000_440_1_10_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3"
    "  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 10",
    "via3_4_4000_440_1_10_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4"
    "  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 10",
    "via4_5_4000_440_1_10_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5"
    "  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 10",
    "via5_6_4000_440_1_4_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1"
    "  + CUTSPACING 420 420  + ENCLOSURE 100 100 530 420  + ROWCOL 1 4",
]

# Two rails, one TopMetal1 strap and a tap at its south end for each net (um)
NETS = {
    "VDD": {"use": "POWER", "rails": [11.34, 26.46], "strap": 20.0},
    "VSS": {"use": "GROUND", "rails": [18.90, 34.02], "strap": 40.0},
}
RAIL_START = 5.0
RAIL_END = 55.0
TAP_Y = 5.0

# Every 5 um of rail feeds 0.01 mA of cells toward the strap.
CELL_CURRENT = 1.0e-5
STEP = 5.0


def dbu(value):
    return round(value * 1000)


def write_def(path):
    lines = [
        "# Written by tests/em/make_fixtures.py",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN em_fixture ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 60000 40000 ) ;",
        f"VIAS {len(VIAS)} ;",
    ]
    lines += [f"    - {via} ;" for via in VIAS]
    lines += ["END VIAS", f"PINS {len(NETS)} ;"]
    for net, grid in NETS.items():
        lines += [
            f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {grid['use']}",
            "      + PORT",
            "        + LAYER TopMetal1 ( -2000 -5000 ) ( 2000 5000 )",
            f"        + FIXED ( {dbu(grid['strap'])} {dbu(TAP_Y)} ) N ;",
        ]
    lines += ["END PINS", f"SPECIALNETS {len(NETS)} ;"]
    for net, grid in NETS.items():
        x = dbu(grid["strap"])
        wires = [f"TopMetal1 4000 + SHAPE STRIPE ( {x} 0 ) ( {x} 40000 )"]
        for rail in grid["rails"]:
            y = dbu(rail)
            wires.append(f"Metal1 440 + SHAPE FOLLOWPIN ( {dbu(RAIL_START)} {y} ) ( {dbu(RAIL_END)} {y} )")
            wires.append(f"Metal5 620 + SHAPE DRCFILL ( {x - 1990} {y} ) ( {x + 1990} {y} )")
            for layer, via in zip(STACK, VIAS):
                wires.append(f"{layer} 0 + SHAPE STRIPE ( {x} {y} ) {via.split()[0]}")
        lines.append(f"    - {net} ( PIN {net} ) ( * {net} ) + USE {grid['use']}")
        lines.append(f"      + ROUTED {wires[0]}")
        lines += [f"      NEW {wire}" for wire in wires[1:]]
        lines[-1] += " ;"
    lines += ["END SPECIALNETS", "END DESIGN", ""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


def currents(grid):
    """Segments of one net: rails into the strap, the via stacks, and the
    strap down to its tap."""
    rows = []
    strap = grid["strap"]
    into_strap = []
    for rail in grid["rails"]:
        total = 0.0
        for side in (-1, 1):
            far_end = RAIL_START if side < 0 else RAIL_END
            count = round(abs(strap - far_end) / STEP)
            for step in range(count):
                start = far_end - side * step * STEP
                end = start - side * STEP
                rows.append(("Metal1", start, rail, "Metal1", end, rail, (step + 1) * CELL_CURRENT))
            total += count * CELL_CURRENT
        for lower, upper in zip(STACK, STACK[1:]):
            rows.append((lower, strap, rail, upper, strap, rail, total))
        into_strap.append((rail, total))
    carried = 0.0
    points = sorted(into_strap, reverse=True)
    for (rail, total), below in zip(points, [y for y, _ in points[1:]] + [TAP_Y]):
        carried += total
        rows.append(("TopMetal1", strap, rail, "TopMetal1", strap, below, carried))
    return rows


def write_currents(path, rows, edit=None):
    lines = [HEADER]
    for row in rows:
        lines.append(f"{row[0]},{row[1]:.4f},{row[2]:.4f},{row[3]},{row[4]:.4f},{row[5]:.4f},{row[6]:.3e}")
    if edit:
        lines = edit(lines)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


# The rail segment next to the VDD strap, raised to 0.25 mA: 1.25 times that
# is 71% of the 0.44 mA that a 0.44 um Metal1 rail may carry.
def raise_current(lines):
    for number, line in enumerate(lines):
        if line.startswith("Metal1,25.0000,11.3400,Metal1,20.0000,11.3400,"):
            lines[number] = line.rsplit(",", 1)[0] + ",2.500e-04"
            return lines
    raise SystemExit("no rail segment beside the VDD strap")


# A via line cut after its sixth field, as if the file had been truncated
def cut_line(lines):
    for number, line in enumerate(lines):
        if line.startswith("Metal2,20.0000,11.3400,Metal3,"):
            lines[number] = line[:line.rindex(",")]
            return lines
    raise SystemExit("no Metal2 via line at the VDD strap")


def main():
    edits = {"good": {}, "over_limit": {"VDD": raise_current}, "cut_line": {"VDD": cut_line}}
    for fixture, changes in edits.items():
        folder = HERE / fixture
        write_def(folder / "layout" / "final.def")
        for net, grid in NETS.items():
            write_currents(folder / "ir" / f"{net}.current.csv", currents(grid), changes.get(net))
        print(f"make_fixtures.py made {folder.relative_to(HERE.parent.parent)}")


if __name__ == "__main__":
    main()
