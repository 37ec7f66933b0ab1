# Rattan-USR: upstream bonded-segment reassembler

The USR is the block of a DOCSIS remote MAC-PHY chip that takes upstream
segments from the burst receivers on a 64-bit AXI4-Stream, puts each of 256
service flows back in sequence order, strips the segment headers and sends the
reassembled MAC frames whole on a second 64-bit AXI4-Stream. It runs at
117.5 MHz in IHP SG13G2 with 13 SRAM macros (32 KB of payload in 512 linked
64-byte cells), a 50 MHz register clock, full scan, memory BIST behind a test
access port, and a fixed outline with a northeast keep-out for the chip's
eFuse bank.

**Status: not signed off.** The RTL is complete at full size and goes through
synthesis, the scripted floorplan, scan stitching and global placement. Nine
of the ten testbench runs pass on RTL (test=workload fails in its 72-byte
phase). The clock tree, routing, GDS and the
whole sign-off run are not built yet. Every open item is listed with its
figure in `signoff/pending` and `tb/pending`.

![Placed layout](runs/layout.png)

*Global placement at commit 9889d98 (run ci-12b in `runs/runs.rst`): two
columns of four payload banks west, the reorder and state memories stacked
south of the keep-out (dark, northeast), the link memory beside the lower
payload row, cells in grey.*

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 8.51 ns (117.5 MHz) at 1.08 V, 125 C | placed setup WNS -9.070 ns, TNS -16,842 ns (ideal clocks) | ci-12b, `runs/runs.rst` |
| Size | about 31,000 placed instances | 160,516 placed instances at 12 channels | ci-12b |
| Channel contexts | 12 to 24, set from the placed count | 12 | trial runs, `runs/trial-16.rst` |
| Throughput in and out | 1.0 beat per cycle | not measured: test=workload fails in its 72-byte phase | bench on RTL |
| Latency | 14 cycles at most | 16 cycles | test=latency on RTL |
| Outline | 1.6:1, 52% utilisation over the core less the keep-out | die 3833.28 x 2396.52 um, 51.99% at the floorplan | ci-12b |
| Keep-out | northeast, 12% of the outline | placed and checked by `scripts/check_floorplan.py` | ci-12b |
| Port budgets | 3.4 ns in, 4.25 ns out, 9 ns register port | constraints pass the early sign-off check | ci-12b, `signoff run --early` |
| Skew, insertion | 0.6 ns, 3.0 ns | no clock tree yet | |
| Static IR drop | 1.6% at peak power | no routed grid yet | |
| Supply EM | 60% of the LEF DC limit at 1.25 x peak | no routed grid yet | |
| BIST | passes on the final netlist | passes on RTL (test=bist); no netlist run | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `usr` in `rtl/usr.sv` |
| `tb/` | self-checking testbench `usr_tb` |
| `model/` | reference model (`usr_model.py`), case generator, Murphi models and their findings |
| `tests/cases/` | stimulus and expected results written by `model/gen_cases.py` |
| `constraints/` | `usr.sdc`, one file for the modes `func`, `shift` and `mbist` |
| `flow/` | OpenROAD-flow-scripts configuration and the hook scripts: outline, pins, macros, power grid, scan, placement reports |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`) and the review table (`design_review.rst`) |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the tools of this machine image: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, the IHP SG13G2
kit (`$PDK_ROOT/ihp-sg13g2`) and the installed sign-off command `signoff`,
which is the project's sign-off. Only SIGNOFF PASS from `signoff` counts as
signed off. `make model` also needs the Debian package `rumur`, and
`make picture` needs `xvfb`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks, the flow through global placement with its checks, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make bench` | the testbench on RTL through `signoff` |
| `make flow-place` | synthesis, floorplan, power grid, scan and global placement; each stage reruns only when its inputs change in content |
| `make model` | the two Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make picture` | the layout picture of the placed database |
| `make signoff` | the flow and the whole sign-off run (not complete yet: the flow ends at global placement) |

`.ci/run` calls `make ci` on a clean checkout.
