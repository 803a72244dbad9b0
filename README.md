# Levanger-RDR

Levanger-RDR is the helical-scan read data recovery block of a tape drive
controller, in IHP SG13G2 at 118 MHz. Four head-channel partitions
(`rdr_head`, one hardened block placed four times) find sync, check each
header, correct each payload with an RS(140,128) C1 decoder and stage the
fragments. The top level (`rdr_top`) keeps the best copy of every block in
eight 512x64 banks, corrects missing blocks with RS(128,112) C2 erasure
decoding and streams frames on a 64-bit valid/ready port. Registers are on
AHB-Lite, and a 144-bit write path passes through in three clk_core stages.

![rdr_top routed, from the GDS of run top-c4-route (commit ac9a853): the four partitions along the south edge, bank row 0 with the quality table at its centre, the bank channel, bank row 1 and the north band](runs/rdr_top_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The partition `rdr_head` is signed off: its full `signoff run` says
SIGNOFF PASS, every check in every mode and corner
(`runs/signoff-head-pass.rst`, figures in `runs/signoff.csv`). The top
`rdr_top` is not signed off.

The top has its third routed layout and GDS (run top-c4-route, commit
ac9a853; picture above) and its third full `signoff run`
(`runs/top-fifth-pass.rst`): SIGNOFF OPEN, not signed off. This pass
gave the flow's own session of the constraints what the test modes need:
scan_clk reaches the divided trees once the tree is built, every output
and the reset and scan inputs carry the tester's budget, and the
partitions' early delays are shortened for the hold repair. The
functional and test-mode constraints that sign-off reads are unchanged.
Against the second layout (top-c3-route, `runs/signoff-top-second.rst`):
hold from scan_in[9] (-0.45 ns) and the removal at the divider reset
synchroniser are met, setup -2.29 ns (from -2.50), 1,471 router
violations (from 1,498), 392 antenna nets (from 410), 49 slew and 72
capacitance pins (from 50 and 80). Hold at the fast corner is -0.067 ns
(from -0.04), output hold in the test modes -0.126 ns at hrdata[4] (from
-0.131 at irq), and LVS finds 22 of the router's shorts (from 11). DRC
finds 295 spacing violations on the routing layers (282 before), all at
the router's own violations, and every other deck is clean. The verdict
is SIGNOFF OPEN: 22 checks pass, and routing, antennas, DRC, LVS, slack,
clocks, electrical limits and mutants are open, each with a row in
`signoff/pending`. Every failure is listed in `signoff/pending` and
below.

The ECO stage on the routed top (`flow/rdr_top/eco.tcl`, target
`eco-rdr_top`) now extracts in a session of its own (extraction in the
routing session had rewritten the wires into paths that the router read
back as diagonal, DRT-1010), keeps the wires of untouched nets, routes only
the nets whose pins changed and guides those that the incremental global
route led round the die through their own pin box. On top-c3-route (run
top-c3-eco3, `runs/top-eco-incremental.rst`) it took setup from -2.50 to
-1.58 ns, antenna nets from 410 to 28 and slew and capacitance misses from
50 and 81 to 34 and 70, but left 1,643 router violations (1,498 before)
and -0.178 ns of hold at the fast corner, so sign-off still reads the
flow's final layout and the stage is not part of the top's final target.

RTL freeze: the RTL is frozen at commit 146015c. A later RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit.

Closed:
- RTL of every unit, the reference model with its own tests, the Murphi
  models, the bench with every design-review case (both levels pass
  `signoff run --only lock,design,bench`), coverage above 90% of lines
  and branches at both levels.
- Constraints by mode at both levels; `signoff run --early` passes at both
  levels.
- The partition from RTL to GDS, with its hold ECO stage and its views
  from the routed layout, one corner a session; SIGNOFF PASS.
- The top from RTL to a routed layout and GDS, with full `signoff run`s in
  every mode and corner. Of its checks, these pass on run top-c4-route:
  lock, design, size, structure, bench, equivalence, crossings, coverage,
  placement, gate-level simulation, grid, parasitics, power, corners,
  exceptions, constraints, SDC, IR drop, macros and RTL; in the clocks
  check every skew item passes, the clock pin slew does not.
- The top's scan chains: the scan flush passes on every chain of both
  levels (`make scan-flush` on top-c4-route).
- The project's own checks have all run on the routed top (`make
  check-geometry`, `make check-timing`, `make scan-flush`); utilization
  and TopMetal2 spacing pass, and the crossing-pair table is
  `runs/rdr_top_handoff.rst` (run top-c4-route).
- CI (`.ci/run`, empty HOME) passed at 7d5dd6a in 2,868 s.

Open (the top, run top-c4-route at ac9a853, `runs/top-fifth-pass.rst`):
- Routing: 1,242 tracks of global route overflow, mostly horizontal in the
  intake band between x 1,000 and 2,600 um, where the configuration
  broadcast to the four partitions, their status outputs and the register
  read logic run east and west; 1,471 detailed routing violations after 8
  iterations, most on Metal4, Metal5 and TopMetal1 where the intake band
  meets bank 1 and over bank 1, against the memories' supply pins and
  straps (sign-off: 306 shorts). LVS finds 22 of those shorts; net14081
  joins VDD and VSS at the cell _086611_ (2313.60, 1082.97 um), as in
  top-c3-route. Counting TopMetal1 at its real pitch at global route
  raised the overflow to 2,018 tracks, and closing Metal4 over the
  memories to global routes changed nothing (runs top-c4-grt-t, top-c4-grt).
- DRC: 295 spacing violations on Metal2 to TopMetal1 in the back-end
  deck (TM1.b 132, M5.b 53, M4.b 40, V4.b 28, M2.b 26, M4.e 14, M3.b 1,
  M5.e 1), at the router's violations; every other deck, the whole
  maximal rule set in flat mode included, is clean.
- Antennas: 392 nets over the ratio; the repair is in the ECO stage (28
  left on top-c3-route, run top-c3-eco3), not yet on the signed-off layout.
- Electrical: 49 pins over the slew limit at the slow corner (worst
  4.38 ns) and 72 over the capacitance limit (worst 431 fF), on nets led
  round the congestion after the repairs at global routing.
- Slack (sign-off, by the partition's views): setup -2.29 ns at the slow
  corner, 1,312 endpoints, on u_frame_out's bank select (``p2_bank`` to
  ``fr_data``: 5.5 ns to fan the select out to all eight banks' read data
  and 2 ns back across the die), C2's bank write path within 0.2 ns; both
  need a register stage at the banks in the RTL. Hold -0.067 ns at the
  fast corner (17 endpoints, the intake lanes to C2's scan inputs); in the
  test modes output hold -0.126 ns at ``hrdata[4]`` (35 endpoints), which
  the flow's two-corner session reads as met.
- Clock pin slew: 63 registers of C2 over 150 ps at the typical corner,
  worst 497 ps at ``u_c2/pair_even[17]``, whose leaf nets reach registers
  on both sides of bank row 1. A trial that moved such buffers to their
  registers' middle (run top-c3-route-d) left 459 ps at 15 pins but lost
  0.5 ns of setup elsewhere, and was not taken.
- Flat timing (own check, run top-c4-route): clk_core setup -1.71 ns; the
  partitions' outputs to the intake lanes miss hold at the fast corner by
  up to 0.097 ns (0.120 before) and the quality table's B_DIN[1] by
  0.096 ns, and the core reset's recovery into the partitions misses by
  1.30 ns at the slow corner, which sign-off's timing by the partition's
  views does not see; clk_core skew 0.88 ns and clk_div2 through the hierarchy 1.05 ns
  against 0.6 and 0.8 ns; top insertion up to 4.35 ns against 3.0 ns;
  skew at the clk_core and clk_div2 crossings up to 1.13 ns, at C2's
  clock gates. The parasitics describe every pin, since the sessions
  read netlists that keep the antenna diodes
  (`runs/flat-timing-antenna-diodes.rst`).
- Plain channels: the open core beside the partition row (390.72 um each
  side), the gaps under banks 0 and 3 beside it, and the gap east of bank
  3 (59.84 um) hold almost no logic, so the geometry check takes them as
  plain channels over 50 um and fails.
- Top mutants: 25 of 30 caught (bar 26), the same five survivors; none
  changes a port under the specification and the bench may not look
  inside the design, with the reason for each in `signoff/pending`
  (survivor 2 proved equivalent at the sync finder's outputs by a miter
  outside the repository).

## Targets and measured results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| c1_interval (clk_div4 cycles a codeword) | at most 56 | 55 | bench, both levels | ccb0520 |
| commit_cycles (core cycles) | at most 5 | 4 | bench, both levels | ccb0520 |
| c2_cycles at 16 erasures (clk_div2 cycles) | at most 2,600 | 1,601 | bench, rdr_top | ccb0520 |
| slot_cycles (clk_div2 cycles) | at most 3,400 | 2,502 | bench, rdr_top | ccb0520 |
| rdr_head logic cells | plan 14,000, ceiling 28,000 | 22,269 after synthesis | head-c1s3-place | 6932882 |
| rdr_top own logic cells | plan 17,000, ceiling 34,000 | about 46,000 | first synthesis | 780c913 |
| C1_SYMS | 3 to 8, nearest 14,000 cells | 3 | - | ecb4e09 |
| Coverage, lines and branches, rdr_top | 90% | 99.1%, 97.8% | signoff-top-third | ac9a853 |
| Coverage, lines and branches, rdr_head | 90% | 98.9%, 96.9% | signoff-head-pass | 201417d |
| Mutants caught (all, control), rdr_top | 26 of 30, 14 of 20 | 25 of 30, 15 of 20 | signoff-top-third | ac9a853 |
| Mutants caught (all, control), rdr_head | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | signoff-head-pass | 201417d |
| rdr_head full sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-head-pass | 201417d |
| rdr_head setup, every mode and corner, sign-off | 0 or better | +0.367 ns (func, slow) | signoff-head-pass | 201417d |
| rdr_head hold, every mode and corner, sign-off | 0 or better | +0.023 ns (shift and capture, fast) | signoff-head-pass | 201417d |
| rdr_head DRC, LVS, IR drop | no error, 1.5% | 0, pass, 0.058% | signoff-head-pass | 201417d |
| rdr_top full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 22 checks pass; routing, antenna, DRC, LVS, slack, clocks (clock pin slew), electrical and mutants open | signoff-top-third | ac9a853 |
| rdr_top DRC, LVS, IR drop | no error, 1.5% | DRC 295 (routing layers only); LVS 22 shorts; IR drop pass | signoff-top-third | ac9a853 |
| rdr_top setup, slow, placed | no worse than -0.42 ns | -0.197 ns (+0.044 ns at b37b381 with the timing-driven placer) | top-c2-place | 9a4aae8 |
| Partition utilization | 54% | 54.4% at floorplan, 61.2% routed | geometry check; signoff-head-pass | 201417d |
| Top utilization outside partitions | 50% | 50.14% at floorplan, 56.94% routed | geometry check on top-c3-route | 1df4744 |
| rdr_top setup after the clock tree, flow's report | 0 or better | +0.051 ns | top-c2-cts | 3d93697 |
| rdr_top global route overflow | 0 | 1,242 tracks (1,209 in top-c3-grt-c, 1,652 in top-c2-grt6, about 74,000 in the first run) | top-c4-grt, top-c4-route | ac9a853 |
| rdr_top detailed route violations | 0 | 1,471 after 8 iterations (1,498 in top-c3-route, 2,004 in top-c2-route4); 392 antenna nets | top-c4-route | ac9a853 |
| Clock period, all setup and hold at both levels, extracted | 118 MHz | rdr_head met; rdr_top setup -2.29 ns (slow), hold -0.067 ns (func, fast) and output hold -0.126 ns (shift and capture, fast) (sign-off) | signoff-head-pass; signoff-top-third | 201417d; ac9a853 |
| Insertion delay and skew (3.0 / 5.1 / 0.6 / 0.8 ns) | the specification's | clk_core top sinks 3.07 to 4.35 ns, skew 0.88 ns; clk_div2 through the hierarchy 1.05 ns; clk_div4 0.30 ns; partition sinks up to 4.05 ns (flat, func, slow) | check-timing on top-c4-route | ac9a853 |

The top's figures rest on the partition's timing views: the placement at
b37b381 on the views of the partition's clock tree stage; the run at
146015c synthesised on those and then placed, built its tree and routed
globally on the views of the repaired, routed partition. The
C2 decoder alone is about 17,600 cells against the plan's 6,500 to 8,000,
and the slot control about 4,300 against 1,300; the partition's sync finder
and fragment port are each about twice their estimates. No logic was added
or removed for the count.

## Tools

The project needs the installed `signoff` command (its sign-off),
Verilator, Icarus Verilog, Yosys with read_slang, OpenROAD with
OpenROAD-flow-scripts, KLayout, rumur (for `make model`), Python 3 with
pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs the model's
tests, the unit benches, the bench of both levels, mutants and coverage,
the partition's flow to its repaired layout and timing views (which the
top's synthesis and early sign-off read), the early sign-off of both
levels and the floorplan target check. `make model` runs the Murphi
models. `make signoff` builds both levels and runs the sign-off command at
both, the four-state check, the scan flush, and the project's own timing
and geometry checks with their self-tests. `scripts/layout_image.py`
draws the layout pictures in `runs/`.
