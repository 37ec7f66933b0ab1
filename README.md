# Rattan-USR: upstream bonded-segment reassembler

The USR is the block of a DOCSIS remote MAC-PHY chip that takes upstream
segments from the burst receivers on a 64-bit AXI4-Stream, puts each of 256
service flows back in sequence order, strips the segment headers and sends the
reassembled MAC frames whole on a second 64-bit AXI4-Stream. It runs at
117.5 MHz in IHP SG13G2 with 13 SRAM macros (32 KB of payload in 512 linked
64-byte cells), a 50 MHz register clock, full scan, memory BIST behind a test
access port, and a fixed outline with a northeast keep-out for the chip's
eFuse bank.

**Status: not signed off.** The RTL is complete at full size, and every
testbench run passes on it. The flow goes through synthesis, the scripted
floorplan, scan stitching and placement, and a trial has taken an earlier
netlist through the clock tree into global routing. Placed timing, the clock
tree's skew and insertion delay, size and the output rate still miss their
targets, and no run has reached detailed routing, GDS or a whole sign-off
run. Every open item is listed with its figure in `signoff/pending`.

![Placed layout](runs/layout.png)

*Global placement of the RTL at commit 375703f (run base-12c in
`runs/runs.rst`): two columns of four payload banks west, the reorder and
state memories stacked south of the keep-out (dark, northeast), the link
memory beside the lower payload row, cells in grey.*

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 8.51 ns (117.5 MHz) at 1.08 V, 125 C | placed setup WNS -11.265 ns, TNS -20,484 ns (ideal clocks) | base-12c, `runs/runs.rst` |
| Size | about 31,000 placed instances; synthesis at most 93,000 logic cells | 104,257 logic cells (buffers and ties aside), 139,758 placed instances | base-12c |
| Channel contexts | 12 to 24, set from the placed count | 12 | trial runs, `runs/trial-16.rst` |
| Throughput in and out | 1.0 beat per cycle | in 1.000, out 0.978 | test=workload on RTL |
| Latency | 14 cycles at most | 14 cycles | test=latency on RTL |
| Outline | 1.6:1, 52% utilisation over the core less the keep-out | die 3790.08 x 2370.06 um, outline from the synthesised area at 52% | base-12c |
| Keep-out | northeast, 12% of the outline | placed and checked by `scripts/check_floorplan.py` | base-12c |
| Port budgets | 3.4 ns in, 4.25 ns out, 9 ns register port | the early sign-off run passes sdc, constrained and exceptions in all four modes | base-12c, `signoff run --early` |
| Skew, insertion | 0.6 ns, 3.0 ns | 0.865 ns, 3.465 ns on a trial tree (placement parasitics) | tree-12, `runs/trial-tree.rst` |
| Static IR drop | 1.6% at peak power | no routed grid yet | |
| Supply EM | 60% of the LEF DC limit at 1.25 x peak | no routed grid yet, and the check is not written | |
| BIST | passes on the final netlist | passes on RTL (test=bist) and on the synthesised and placed netlists (`make bist-netlist`); no final netlist yet | |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 23 of 30, 15 of 20 | `signoff run --only mutants` at 375703f |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `usr` in `rtl/usr.sv` |
| `tb/` | self-checking testbench `usr_tb` |
| `tests/cases/` | stimulus and expected results written by `model/gen_cases.py` |
| `tests/netlist/` | benches of the project's own checks (four-state, scan shift, BIST on a netlist) |
| `model/` | reference model (`usr_model.py`), case generator, Murphi models and their findings |
| `constraints/` | `usr.sdc`, one file for the modes `func`, `shift`, `capture` and `mbist` |
| `flow/` | OpenROAD-flow-scripts configuration (`config.mk`, and `backend.mk` after placement) and the hooks: outline, pins, macros, power grid, scan, ties, test-control trees, clock tree, routing layers |
| `scripts/` | the project's own checks: floorplan and scan targets, clock skew and insertion, scan shift, four-state reset, BIST on a netlist |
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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, beside the flow through detailed placement with its checks in every mode, the floorplan and scan check, `signoff run --early` on the placed database, and the supply EM check's fixtures |
| `make bench` | the testbench on RTL through `signoff` |
| `make fault-runs` | the three cut-through runs that fail on the present RTL, outside the bench's run list |
| `make flow-place`, `flow-detail`, `flow-cts`, `flow-grt`, `flow-route`, `flow-gds` | the flow up to that stage; each stage reruns only when its inputs change in content |
| `make four-state`, `scan-shift`, `bist-netlist`, `clock-check`, `supply-em` | the project's own checks (see the plan's Verification section) |
| `make model` | the two Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make picture` | the layout picture of the placed database |
| `make signoff` | the flow to GDS, the whole sign-off run and the project's own checks |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) of the routed database |

`.ci/run` calls `make ci` on a clean checkout.
