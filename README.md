# Levanger-RDR

Levanger-RDR is the helical-scan read data recovery block of a tape drive
controller, in IHP SG13G2 at 118 MHz. Four head-channel partitions
(`rdr_head`, one hardened block placed four times) find sync, check each
header, correct each payload with an RS(140,128) C1 decoder and stage the
fragments. The top level (`rdr_top`) keeps the best copy of every block in
eight 512x64 banks, corrects missing blocks with RS(128,112) C2 erasure
decoding and streams frames on a 64-bit valid/ready port. Registers are on
AHB-Lite, and a 144-bit write path passes through in three clk_core stages.

![rdr_top routed, from the GDS of run top-c5-route (layout from commit 7e0cfb4): the four partitions along the south edge, bank row 0 with the quality table at its centre, the bank channel, bank row 1 and the north band](runs/rdr_top_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The partition `rdr_head` is signed off: its full `signoff run` says
SIGNOFF PASS, every check in every mode and corner
(`runs/signoff-head-pass.rst`, figures in `runs/signoff.csv`). The top
`rdr_top` is not signed off.

The top has its fourth routed layout and GDS (run top-c5-route, layout
from commit 7e0cfb4; picture above) and its fourth full `signoff run`
(`runs/top-sixth-pass.rst`): SIGNOFF FAIL, 21 checks pass, LVS and levels
fail; not signed off. Levels fails because the partition's own sign-off
run predates this session's RTL changes (its record lists the changed
top files), so the partition must be signed off again on the current
RTL. This pass
changed the RTL for the four paths of the previous sign-off that crossed
the die in one cycle (the frame output's bank select, the register write
decode, the core reset release into the partitions and C2's pair_first),
gave the top's TopMetal1 tracks the layer's real pitch (3.28 um, not the
platform's 2.28 um), and seeded the top's global placement from the
named cells of the placement that top-c3 and top-c4 were built on, since
fresh placements of the new netlist overflowed the global route by up to
9,848 tracks. Against top-c4-route: 851 router violations after 8
iterations (from 1,471), 282 shorts at sign-off (306 before), global
route overflow 2,622 tracks counted at TopMetal1's real pitch (top-c4's
tree gave 1,842 counted the same way). The four paths are gone from the
setup report, but the new placement made others: setup -4.51 ns at the
slow corner (C2's coef_index to a lane's value register), -3.07 ns on
clk_core (intake lane 3's header frame to the slot control), reset
recovery -0.65 ns into C2; hold at the fast corner -0.157 ns, and in
shift and capture -0.51 ns at rd1_data[7]; slew and capacitance misses
at 91 and 132 pins (49 and 72 before); antenna nets 456 (392). LVS
fails on four wires that touch the partition's inner Metal3 and Metal5
at its edge, which no pending row covered when the run started; a row for it and one
for levels are in `signoff/pending` now, with every other failure.

RTL freeze: the RTL was frozen at commit 146015c. The changes since
(frame output, register access sampling, reset release stages, C2's
pair_first copies, at 8881c20) each name their reason from the sign-off
setup report of run top-c4-route in their commits.

The ECO stage on the routed top (`flow/rdr_top/eco.tcl`, target
`eco-rdr_top`) was not run on top-c5-route. On top-c3-route (run
top-c3-eco3, `runs/top-eco-incremental.rst`) it took setup from -2.50 to
-1.58 ns and antenna nets from 410 to 28, but left 1,643 router
violations and -0.178 ns of hold at the fast corner, so sign-off reads
the flow's final layout.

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
  every mode and corner. Of its checks, these pass on run top-c5-route:
  lock, design, size, structure, bench, equivalence, crossings, coverage,
  placement, gate-level simulation, grid, parasitics, power, corners,
  exceptions, constraints, SDC, IR drop, macros and RTL; in the clocks
  check every skew item passes, the clock pin slew does not.
- The top's scan chains: the scan flush passes on every chain of both
  levels (`make scan-flush` on top-c5-route).
- The project's own checks have all run on the routed top (`make
  check-geometry`, `make check-timing`, `make scan-flush`); utilization
  and TopMetal2 spacing pass, and the crossing-pair table is
  `runs/rdr_top_handoff.rst` (run top-c5-route).
- CI (`.ci/run`, empty HOME) ran at 5fde746 to its last step in 3,202 s,
  every step passing (make stops at the first failing step; the exit
  status itself was not recorded).

Open (the top, run top-c5-route, layout from 7e0cfb4, `runs/top-sixth-pass.rst`):
- Routing: 2,622 tracks of global route overflow, counted with TopMetal1
  at its line and space (horizontal in the bank channel between x 1,600
  and 3,200 um, vertical over bank row 0 beside the quality table); 851
  detailed routing violations after 8 iterations (1,471 on top-c4-route),
  most on Metal4 and Metal5 at the north edge of bank row 0 on both sides
  of the quality table, and 33 TopMetal1 shorts inside partition 3's
  outline by its read channel pins (sign-off: 282 shorts). LVS finds 30
  of them; VDD and VSS meet at the cell _086227_ (1805.76, 1101.87 um).
- LVS, new on this layout: four top wires touch the partition's own Metal3
  and Metal5 at its edge (by u_head0's north edge pins and u_head3's read
  channel pins); no pending row covered it, so this run's verdict is FAIL.
  The cause is not yet examined.
- DRC: 116 violations on the routing layers (M5.b 33, M4.b 26, M2.b 24,
  TM1.b 12, V4.b 7, M4.e 6, TV1.a 3, M5.a 2, M3.b 1, M4.a 1, M5.e 1; 295 on
  top-c4-route), on the layers where the router left its violations
  (positions not compared); every other deck, the flat maximal rule set
  included, finds nothing.
- Levels: the partition's sign-off record predates the RTL changes of
  this session, so the top's levels check does not take it; the
  partition needs a sign-off run on the current RTL.
- Antennas: 456 nets over the ratio; the repair is in the ECO stage (28
  left on top-c3-route, run top-c3-eco3), not run on this layout.
- Electrical: 91 pins over the slew limit at the slow corner (worst
  5.41 ns) and 132 over the capacitance limit (worst 810 fF).
- Slack (sign-off, by the partition's views): setup -4.51 ns at the slow
  corner on clk_div2 (C2's coef_index to a lane's value register), -3.07
  ns on clk_core (intake lane 3's header frame to the slot control),
  -0.93 ns into partition 0's reset pin from its release register, which
  stands at the die centre, and -0.45 ns on the register read path
  (reg_addr to reg_rdata); 884 endpoints in all. Reset recovery -0.65 ns
  into C2's lanes. Hold -0.157 ns at the fast corner (51 endpoints, C2's
  locator); in shift and capture hold -0.51 ns at rd1_data[7] into
  u_head1 (73 endpoints), inputs that the flow's session gives only their
  functional budget. The four paths of top-c4-route that the RTL changes
  addressed do not appear.
- Clock pin slew: 48 registers of C2 over 150 ps at the typical corner,
  worst 767 ps at ``u_c2/pair_even[52]``, whose leaf nets reach registers
  on both sides of bank row 1.
- Flat timing (own check, run top-c5-route): clk_core setup -2.67 ns,
  clk_div2 setup -3.22 ns; reset recovery into the partitions -1.27 ns at
  the slow corner (-1.30 before); hold at the fast corner -0.242 ns from
  the partitions' outputs into the intake lanes (106 endpoints), -0.235 ns
  in C2's locator, -0.074 ns inside partition 0 between clk_div2 and
  clk_div4; in shift and capture, hold misses inside partition 1's FIFO
  synchroniser on scan_clk (-1.30 ns at fast, 235 endpoints); clk_core
  skew 0.644 ns and clk_div2 through the hierarchy 1.479 ns against 0.6
  and 0.8 ns; top insertion up to 3.92 ns (clk_core) and 4.51 ns
  (clk_div2) against 3.0 ns; a bank's address input misses hold by
  0.002 ns at the fast corner.
- Plain channels: the open core beside the partition row (390.72 um each
  side), the gaps under banks 0 and 3 beside it, and the gap east of bank
  3 (59.84 um) hold almost no logic, so the geometry check takes them as
  plain channels over 50 um and fails.
- Top mutants: 25 of 30 caught (bar 26) with the bench of 5fde746 (24 in
  the full sign-off run, whose bench did not yet check the cycle
  registers' maximum), the same five survivors as before; none changes a
  port under the specification and the bench may not look inside the
  design, with the reason for each in `signoff/pending`.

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
| Coverage, lines and branches, rdr_top | 90% | 99.1%, 97.8% | signoff-top-fourth; mutants_top | 7e0cfb4; 5fde746 |
| Coverage, lines and branches, rdr_head | 90% | 98.9%, 96.9% | signoff-head-pass | 201417d |
| Mutants caught (all, control), rdr_top | 26 of 30, 14 of 20 | 25 of 30, 15 of 20 (24 of 30 in the full run, before the bench checked the cycle registers' maximum) | mutants_top; signoff-top-fourth | 5fde746; 7e0cfb4 |
| Mutants caught (all, control), rdr_head | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | signoff-head-pass | 201417d |
| rdr_head full sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-head-pass | 201417d |
| rdr_head setup, every mode and corner, sign-off | 0 or better | +0.367 ns (func, slow) | signoff-head-pass | 201417d |
| rdr_head hold, every mode and corner, sign-off | 0 or better | +0.023 ns (shift and capture, fast) | signoff-head-pass | 201417d |
| rdr_head DRC, LVS, IR drop | no error, 1.5% | 0, pass, 0.058% | signoff-head-pass | 201417d |
| rdr_top full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; LVS (four wires touch the partition's own metal at its edge, no pending row) and levels (the partition's sign-off predates the RTL changes) fail; routing, antenna, DRC, slack, clocks (clock pin slew), electrical and mutants open | signoff-top-fourth | 7e0cfb4 |
| rdr_top DRC, LVS, IR drop | no error, 1.5% | DRC 116 on the routing layers (295 on top-c4-route), every other deck clean; LVS 30 shorts and 4 wires at the partition's edge; IR drop pass | signoff-top-fourth | 7e0cfb4 |
| rdr_top setup, slow, placed | no worse than -0.42 ns | -0.197 ns (+0.044 ns at b37b381 with the timing-driven placer) | top-c2-place | 9a4aae8 |
| Partition utilization | 54% | 54.4% at floorplan, 61.2% routed | geometry check; signoff-head-pass | 201417d |
| Top utilization outside partitions | 50% | 50.16% at floorplan, 57.58% routed | geometry check on top-c5-route | 7e0cfb4 |
| rdr_top setup after the clock tree, flow's report | 0 or better | +0.051 ns | top-c2-cts | 3d93697 |
| rdr_top global route overflow | 0 | 2,622 tracks with TopMetal1 counted at its line and space (top-c4's tree counted the same way: 1,842; a fresh placement of the new RTL: 9,848) | top-c5-grt; top-c4-grt-tm1; top-c5-grt-fresh | 7d37f7c; 8e5b263 |
| rdr_top detailed route violations | 0 | 851 after 8 iterations (1,471 in top-c4-route, 2,004 in top-c2-route4); 456 antenna nets | top-c5-route | 7e0cfb4 |
| Clock period, all setup and hold at both levels, extracted | 118 MHz | rdr_head met; rdr_top setup -4.51 ns (slow), hold -0.157 ns (func, fast) and -0.51 ns (shift and capture, fast, at rd1_data[7]) (sign-off) | signoff-head-pass; signoff-top-fourth | 201417d; 7e0cfb4 |
| Insertion delay and skew (3.0 / 5.1 / 0.6 / 0.8 ns) | the specification's | clk_core top sinks 2.90 to 3.92 ns, skew 0.644 ns; clk_div2 top sinks up to 4.51 ns, through the hierarchy 1.479 ns; clk_div4 through the hierarchy 0.298 ns; partition sinks up to 3.89 ns (flat, func, slow) | check-timing on top-c5-route | 7e0cfb4 |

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
