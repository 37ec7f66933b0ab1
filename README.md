# Rattan-USR: upstream bonded-segment reassembler

The USR is the block of a DOCSIS remote MAC-PHY chip that takes upstream
segments from the burst receivers on a 64-bit AXI4-Stream, puts each of 256
service flows back in sequence order, strips the segment headers and sends the
reassembled MAC frames whole on a second 64-bit AXI4-Stream. It runs at
117.5 MHz in IHP SG13G2 with 13 SRAM macros (32 KB of payload in 512 linked
64-byte cells), a 50 MHz register clock, full scan, memory BIST behind a test
access port, and a fixed outline with a northeast keep-out for the chip's
eFuse bank.

**Status: not signed off.** The RTL is complete at full size and every run
of the bench passes on it. The latest layout is run release2 (RTL of commit
bb5948e): detailed routing ends with no violation, and one antenna
violation is left after five repair rounds. On it sign-off passes size,
structure, the equivalence of the routed netlist with the synthesised one
and with the RTL, the clock-domain crossings, the bench runs on the routed netlist, placement,
the power grid and power. Open on that layout: the antenna
violation, setup (-1.148 ns at global routing against -0.43 ns), core_clk
skew at the slow corner (0.667 ns against 0.6 ns with routed parasitics),
trunk segments drawn at single width, one VDD-VSS short in LVS in the cell
rows between the two reorder-slot memories, DRC markers on the power
grid's TopVia1 and Metal5 (three rules), and the checks listed in
`signoff/pending` with their figures. The present RTL (commit 059ec2a and
later) adds the latency and timing rounds to release2's RTL and has been
placed only, at -1.530 ns (TNS -655 ns, run int8), against the -1.441 ns
listed before the repairs. Two of the bench's goals miss: the output rate
is 0.994 of one beat per cycle in test=workload against 1.0, and the
latency reaches 60 cycles against 14 in test=latency's runs of four to
twelve granted segments of 9 to 16 bytes back to back, and 15 cycles in a
group whose second granted segment holds one byte, too few to complete a
MAC header. The mutant check misses its bar. Run release2's record is
`runs/release2.rst`.

![Routed layout of run release2](runs/layout.png)

*Routed database of run release2 (`runs/release2.rst`): two columns of four
payload banks west with the 300 um gap between them, kept free of cells
between the middle rows, the reorder and state memories stacked south of
the keep-out (northeast), the link memory beside the lower payload row,
cells and wiring in grey.*

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 8.51 ns (117.5 MHz) at 1.08 V, 125 C; placed WNS no worse than -0.43 ns | missed: the present RTL places at -1.530 ns (TNS -655 ns, 1,846 failing endpoints, ideal clocks); release2's RTL placed at -1.859 ns and read -0.64 ns (TNS -135 ns) after the tree and its repair, and -1.148 ns after repair at global routing | int8, release2 (`runs/release2.rst`) |
| Size | about 31,000 placed instances; synthesis at most 93,000 logic cells | 91,389 logic cells besides buffers and ties (sign-off's size check passes), 121,806 placed instances | int8 |
| Channel contexts | 12 to 24, set from the placed count | 12, the least allowed, since every count is far above the plan | `runs/trial-16.rst`, `runs/speed-12.rst` |
| Throughput in and out | 1.0 beat per cycle | in 1.000; out 0.994, missed, over every stretch of at least 200 cycles in which a complete frame has waited 300 cycles or more (24,107 cycles in five stretches); stored frames over segments with fewer than 8 payload bytes or after a frame of 8 bytes or fewer of their flow may pause, as the interface allows, and test=reorder checks that no other stored frame does | test=workload, test=reorder on RTL |
| Latency | 14 cycles at most | missed: 60 cycles, 13 of 298 frames over 14, twelve in runs of four to twelve granted segments of 9 to 16 bytes back to back and one (15 cycles) in a group whose second granted segment holds one byte, too few to complete a MAC header | test=latency on RTL |
| Outline | 1.6:1, 52% utilisation over the core less the keep-out | die 3916.32 x 2449.44 um, from the synthesised area at 52% (3908.64 x 2441.88 um in release2) | int8 |
| Keep-out | northeast, 12% of the outline | placed and checked by `scripts/check_floorplan.py` | CI |
| Port budgets | 3.4 ns in, 4.25 ns out, 9 ns register port | `signoff run --early` passes sdc, constrained and exceptions in all four modes | CI |
| Skew, insertion | 0.6 ns, 3.0 ns | skew missed: 0.667 ns and 2.749 ns at the slow corner with routed parasitics, 0.319 ns and 1.320 ns at the fast one; with placement parasitics the same tree gave 0.430 ns and 2.956 ns | release2, `make clock-check` |
| Global routing | no overflow | no overflow at extra iteration 16; detailed routing ends with no violation after nine passes, and five antenna rounds leave one violation | release2 |
| Static IR drop | 1.6% at peak power (64-byte segments, the window peak_from_ns to peak_to_ns of test=workload) | not judged: sign-off's ir check on run release2 had not finished when this table was written (its power check passes) | |
| Supply EM | 60% of the LEF DC limit at 1.25 x peak | `make supply-em` written and shown failing on bad inputs; needs the currents of sign-off's ir check, which run release2 has not yet given | |
| BIST | passes on the final netlist | passes on RTL (test=bist) and on run release2's routed netlist, with each of the 13 macros broken in turn reported alone (`make bist-netlist`) | release2 |
| Scan | eight chains, flushed in simulation | eight chains of 3,056 and 3,057 flops flushed on run release2's routed netlist (`make scan-shift`) | release2 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 25 of 30 (open item; two survivors of the timing round have no better test yet, the rest do not show at the ports), 17 of 20 | sign-off at commit 059ec2a |
| Coverage | 90% of lines and branches | 98.2% of lines, 97.8% of branches | sign-off at commit 71c18da |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `usr` in `rtl/usr.sv` |
| `tb/` | self-checking testbench `usr_tb` |
| `tests/cases/` | stimulus and expected results written by `model/gen_cases.py` |
| `tests/netlist/` | benches of the project's own checks (four-state, scan shift, BIST on a netlist) |
| `tests/em/` | good and broken inputs of the supply EM check, written by `tests/em/make_fixtures.py` |
| `model/` | reference model (`usr_model.py`), case generator, Murphi models and their findings |
| `constraints/` | `usr.sdc`, one file for the modes `func`, `shift`, `capture` and `mbist` |
| `flow/` | OpenROAD-flow-scripts configuration (`config.mk`, and `backend.mk` after placement) and the hooks: outline, pins, macros, power grid, scan, constraints read again after scan replacement, ties, clock trees, routing layers |
| `scripts/` | the project's own checks: floorplan and scan targets, clock skew and insertion, trunk width, scan shift, four-state reset, BIST on a netlist, supply EM; and a runner of bench runs by name outside sign-off |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes (`integration.rst`) and the review table (`design_review.rst`) |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the tools of this machine image: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and the installed sign-off
command `signoff`, which is the project's sign-off. Only SIGNOFF PASS from
`signoff` counts as signed off. `make model` also needs the Debian package
`rumur`, and `make picture` needs `xvfb`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, goals, coverage and mutants checks, beside the flow through detailed placement with its checks in every mode, the floorplan and scan check, `signoff run --early` on the placed database, and the supply EM check's fixtures |
| `make bench` | the testbench on RTL through `signoff`, with the goals that its figures give (throughput, latency) |
| `make flow-place`, `flow-detail`, `flow-cts`, `flow-grt`, `flow-route`, `flow-gds` | the flow up to that stage; each stage reruns only when its inputs change in content |
| `make four-state`, `scan-shift`, `bist-netlist`, `clock-check`, `trunk-width`, `supply-em` | the project's own checks (see the plan's Verification section) |
| `make model` | the two Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make picture` | the layout picture of the placed database |
| `make signoff` | the flow to GDS, the whole sign-off run and the project's own checks |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) of the routed database |
| `make eco-names` | renames the clock nets of a layout routed at commit 897e094 or before, whose tree named nets like their buffers, in a variant `base-names` (outside CI) |

`.ci/run` calls `make ci` on a clean checkout.
