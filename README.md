# Levanger-RDR

Levanger-RDR is the helical-scan read data recovery block of a tape drive
controller, in IHP SG13G2 at 118 MHz. Four head-channel partitions
(`rdr_head`, one hardened block placed four times) find sync, check each
header, correct each payload with an RS(140,128) C1 decoder and stage the
fragments. The top level (`rdr_top`) keeps the best copy of every block in
eight 512x64 banks, corrects missing blocks with RS(128,112) C2 erasure
decoding and streams frames on a 64-bit valid/ready port. Registers are on
AHB-Lite, and a 144-bit write path passes through in three clk_core stages.

![rdr_top routed, from the GDS of run top-c10-route (layout from commit a161410): the four partitions along the south edge, bank row 0 with the quality table at its centre, the bank channel, bank row 1 and the narrow north band](runs/rdr_top_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The partition `rdr_head` is signed off: its full `signoff run` says
SIGNOFF PASS, every check in every mode and corner, on the current RTL
(run signoff-head-tenth at a161410, on its layout of 201417d; the
partition is tested where it stands, by the top's bench, so its run was
renewed on this pass's RTL; figures in `runs/signoff.csv`). The top
`rdr_top` is not signed off.

The top has its seventh routed layout and GDS (run top-c10-route, layout
from commit a161410; picture above) and its seventh full `signoff run`
(signoff-top-seventh at 4a09a23, `runs/top-ninth-pass.rst`): SIGNOFF
FAIL, 23 checks pass, clocks among them with every item. LVS failed only
on a pending row written for the last layout, whose wires at the
partitions' edges are gone (row removed); `signoff run --only lvs` on
the same layout then says LVS OPEN, its shorts under their row. Routing, antenna, DRC, slack, electrical and mutants are
open, each with a row in `signoff/pending`.

This pass found why the partitions' clock pins were fed unevenly on
top-c9e-route: the global router had led the partition clock feeds round
the intake band's overflow, down the partition channels and along the
die's south margin (6,002 um of wire for 840 um of branches), and the
detailed router followed. Three changes, each from a report of that run:

- Each unit that uses the core phase (C2, the intake lanes, the slot
  control, the register unit) keeps a copy of it, asserted equal to the
  divider's phase, so the phase crosses the die in a cycle of its own.
- Each partition's status counters are selected beside the partition
  (`rdr_head_select`), so 17 bits a partition reach the register unit,
  not 120.
- Before detailed routing, the feed nets between the feed's own buffers
  get straight guides along the intake band
  (`flow/rdr_top/feed_guides.tcl`). A Metal5 obstruction to keep tracks
  free for them was tried first and dropped (trial top-c10-grt-a:
  overflow up by 330 tracks, hold at global route -1.77 ns).

Against top-c9e-route: global route overflow 462 tracks (1,973), router
violations 94 (1,197), DRC 9 (185), LVS shorts 12 (28), antenna nets 227
(312), slew and capacitance misses 45 and 21 at the slow corner (66 and
26), hold -0.005 ns at the fast corner in every mode (-0.109 in func,
-1.01 in shift and capture). The feeds are routed 851 to 876 um for pin
spans of 830 to 860 um, and the project's flat timing now reads the four
partitions' clk_div2 sinks within 25 ps of each other (2.77 to 2.98 ns
early arrival at the slow corner; 2.92 to 4.71 ns before) and clk_div4
within 18 ps; hold inside the partitions misses by at most 0.031 ns at
the fast corner in func mode (8 endpoints in u_head2; -1.126 ns before). Worse: setup -2.629 ns at the slow corner (-1.748), now in
the slot control, where small gates drive long wires among the slew
misses (typical and fast corners meet setup), and reset recovery -0.217
ns (-0.126). The head counter select's address path from the bridge to
the partitions and back misses its 8.474 ns bound by 1.403 ns in
sign-off at the slow corner (reg_addr[2] to reg_rdata[8]) and by 0.857
ns in the flat timing (28 endpoints).

The top's sign-off runs the kit's main DRC rules, as a release run does
above 10,000 cells (`[decks] extra_rules = false` in
`signoff/rdr_top.toml`): on top-c5-route the extra rules took 3.7 of the
4 hours and found nothing. The partition's sign-off runs them.

RTL freeze: the RTL was frozen at commit 146015c. The changes since each
name their reason from a sign-off or flow report: those at 8881c20 from
the setup report of top-c4-route, those merged at 5e690b1 (C2's lane
coefficient registers, the slot control's next-frame choice, the bank
read chains) from top-c5-route's, those at e161dab (C2's lane pairs and
clock gates, the unit reset releases) from top-c8-route's setup,
recovery and clock reports, the one at 6fbda0b (C2's lanes holding
their result bytes) from the global route congestion of run
top-c9-grt, and those at 2b1e0e3 and merged at fcc8572 (the phase copies,
the head counter selects) from top-c9e-route's setup report and global
route.

The ECO stage on the routed top (`flow/rdr_top/eco.tcl`, target
`eco-rdr_top`) routes the nets it changes inside the flow's own global
routes, repairs antennas, repairs slew and capacitance from the pins
that miss on the extracted wires, repairs hold with 0.03 ns to spare and
leaves setup to the flow. Since 2e12cd3 its router ends after iteration
8, and the top's final target ends with this stage: sign-off, the flat
timing and the geometry checks read its layout, as they do the
partition's. Its run on top-c10-route (top-c10-eco, `runs/top-ninth-pass.rst`)
placed 417 diodes, left no slew or capacitance miss and met hold by its
own timing, and its router was at 17 violations after 9 of its 12
iterations (the flow's 94) when it was stopped at the end of the
session, with no database written.

Closed:
- RTL of every unit, the reference model with its own tests, the Murphi
  models, the bench with every design-review case (both levels pass
  `signoff run --only lock,design,bench`), coverage above 90% of lines
  and branches at both levels.
- Constraints by mode at both levels; `signoff run --early` passes at both
  levels.
- The partition from RTL to GDS, with its hold ECO stage and its views
  from the routed layout, one corner a session; SIGNOFF PASS, renewed on
  this pass's RTL.
- The top from RTL to a routed layout and GDS, with full `signoff run`s in
  every mode and corner. Of its checks, these pass on run top-c10-route:
  lock, design, size, structure, equivalence, crossings, bench,
  placement, parasitics, power, corners, grid, gate-level simulation,
  coverage, clocks, constraints, exceptions, SDC, IR drop, macros, RTL,
  levels and goals.
- The top's scan chains: the scan flush passes on every chain of both
  levels on top-c10-route (`make scan-flush`, 12 chains of the top).
- TopMetal2 spacing and utilization (own checks) pass on top-c10-route.
- CI (`.ci/run`, empty HOME, SIGNOFF_CORES=3) ran at 4a09a23, this
  pass's RTL and flow, to its end in 4,053 s with exit status 0.

Open (the top, run top-c10-route, layout from a161410, `runs/top-ninth-pass.rst`):
- Routing: 462 tracks of global route overflow (220 in the bank
  channel's horizontal edges, 69 in the intake band, 62 vertically over
  bank row 0); 94 detailed routing violations after 8 iterations (82
  shorts); the routing check counts 103, all but one along the north edge
  of bank row 0 at the quality table's west corner and bank 2's west
  corner. LVS finds 12 of the shorts (VDD and VSS meet at _087645_).
- DRC: 9 violations on the routing layers with the kit's main rules at
  the router's violations; the other decks find nothing. The kit's extra
  rules were not run on this layout.
- Antennas: 227 nets over the ratio; the repair is in the ECO stage,
  whose layout is not the signed-off one.
- Electrical: 45 pins over the slew limit at the slow corner (worst 4.99
  ns) and 21 over the capacitance limit (worst 447 fF); scan_in[11]
  reaches a scan flop with no buffer between (the flow buffers no scan
  input).
- Slack (sign-off, by the partition's views): setup -2.629 ns at the slow
  corner in the slot control (distance to close_timer_zero, 714
  endpoints); reset recovery -0.217 ns (16 endpoints, C2 lane 1); hold
  -0.005 ns at the fast corner at bank 2's A_DIN[18] (1 endpoint).
- Flat timing (own check, `make check-timing` on top-c10-route): setup at
  the slow corner -1.917 ns on clk_core (417 endpoints), -1.021 ns on
  clk_div2 (2), -0.857 ns on the register read path's bound (28, the
  head counter select); hold at the fast corner -0.075 ns on clk_div2
  (28, in C2's lanes), -0.045 ns on clk_core (10), -0.031 ns on clk_div4
  (8, in u_head2); in shift and capture -0.329 ns at the slow corner on
  scan_clk (23, a FIFO acknowledge synchroniser in u_head0). Clock trees:
  clk_core top sinks 2.90 to 4.07 ns, skew 0.802 ns; clk_div2 top sinks
  3.23 to 4.50 ns, skew 0.862 ns, partition sinks 2.77 to 3.36 ns, 1.374
  ns through the hierarchy; clk_div4 0.289 ns through the hierarchy (limits
  3.0, 5.1, 0.6 and 0.8 ns). Boundary hold misses at bank 2's memory
  input (-0.027 ns). The crossing-pair table is `runs/rdr_top_handoff.rst`.
- Geometry (own check): the plain channel check fails on the open core
  beside the partition row, under banks 0 and 3 and beside bank 4 at the
  west edge.
- Top mutants: 25 of 30 caught (bar 26); survivors 1, 2, 26, 29 and 30,
  none of which changes a port under the specification, and the bench
  may not look inside the design, with the reason for each in
  `signoff/pending`.

## Targets and measured results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| c1_interval (clk_div4 cycles a codeword) | at most 56 | 55 | bench, both levels | ccb0520 |
| commit_cycles (core cycles) | at most 5 | 4 | bench, both levels | ccb0520 |
| c2_cycles at 16 erasures (clk_div2 cycles) | at most 2,600 | 1,602 (1,601 before C2's coefficient registers) | bench, rdr_top | 17f76ae |
| slot_cycles (clk_div2 cycles) | at most 3,400 | 2,503 | bench, rdr_top | 17f76ae |
| rdr_head logic cells | plan 14,000, ceiling 28,000 | 22,269 after synthesis | head-c1s3-place | 6932882 |
| rdr_top own logic cells | plan 17,000, ceiling 34,000 | about 46,000 | first synthesis | 780c913 |
| C1_SYMS | 3 to 8, nearest 14,000 cells | 3 | - | ecb4e09 |
| Coverage, lines and branches, rdr_top | 90% | 99.1%, 97.9% | signoff-top-seventh | 4a09a23 |
| Coverage, lines and branches, rdr_head | 90% | 98.9%, 96.9% | signoff-head-tenth | a161410 |
| Mutants caught (all, control), rdr_top | 26 of 30, 14 of 20 | 25 of 30, 15 of 20 | signoff-top-seventh | 4a09a23 |
| Mutants caught (all, control), rdr_head | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | signoff-head-tenth | a161410 |
| rdr_head full sign-off | SIGNOFF PASS | SIGNOFF PASS (layout of 201417d; renewed on the current RTL) | signoff-head-pass; signoff-head-tenth | 201417d; a161410 |
| rdr_head setup, every mode and corner, sign-off | 0 or better | +0.367 ns (func, slow) | signoff-head-pass | 201417d |
| rdr_head hold, every mode and corner, sign-off | 0 or better | +0.023 ns (shift and capture, fast) | signoff-head-pass | 201417d |
| rdr_head DRC, LVS, IR drop | no error, 1.5% | 0, pass, 0.058% | signoff-head-pass | 201417d |
| rdr_top full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass, clocks among them; LVS failed only on the last layout's pending row (removed), its shorts open; routing, antenna, DRC, slack, electrical and mutants open | signoff-top-seventh (layout of top-c10-route) | 4a09a23 (layout a161410) |
| rdr_top DRC, LVS, IR drop | no error, 1.5% | DRC 9 on the routing layers with the kit's main rules (185 on top-c9e-route), every other deck clean, extra rules not run; LVS 12 shorts; IR drop 0.32% | signoff-top-seventh | 4a09a23 (layout a161410) |
| rdr_top setup, slow, placed | no worse than -0.42 ns | -0.197 ns (+0.044 ns at b37b381 with the timing-driven placer) | top-c2-place | 9a4aae8 |
| Partition utilization | 54% | 54.4% at floorplan, 61.2% routed | geometry check; signoff-head-pass | 201417d |
| Top utilization outside partitions | 50% | 50.19% at floorplan, 57.43% routed | geometry check on top-c10-route | a161410 |
| rdr_top setup after the clock tree, flow's report | 0 or better | +0.051 ns | top-c2-cts | 3d93697 |
| rdr_top global route overflow | 0 | 462 tracks (1,973 on top-c9e-grt) | top-c10-grt; top-c9e-grt | a161410; d34163c |
| rdr_top detailed route violations | 0 | 94 after 8 iterations (1,197 in top-c9e-route); 227 antenna nets | top-c10-route | a161410 |
| Clock period, all setup and hold at both levels, extracted | 118 MHz | rdr_head met; rdr_top setup -2.629 ns (slow; typical and fast met), recovery -0.217 ns, hold -0.005 ns (fast, every mode) (sign-off) | signoff-head-tenth; signoff-top-seventh | a161410; 4a09a23 (layout a161410) |
| Insertion delay and skew (3.0 / 5.1 / 0.6 / 0.8 ns) | the specification's | clk_core top sinks 2.90 to 4.07 ns, skew 0.802 ns; clk_div2 top sinks 3.23 to 4.50 ns, skew 0.862 ns, partition sinks 2.77 to 3.36 ns, through the hierarchy 1.374 ns; clk_div4 partition sinks 3.19 to 3.87 ns, through the hierarchy 0.289 ns (flat, func, slow) | check-timing on top-c10-route | a161410 |
| Clock pin slew (150 ps, typical) and scan_clk port skew (1.2 ns), sign-off | the specification's | met (sign-off clocks check, every item) | signoff-top-seventh | 4a09a23 (layout a161410) |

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
