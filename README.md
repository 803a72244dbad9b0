# Levanger-RDR

Levanger-RDR is the helical-scan read data recovery block of a tape drive
controller, in IHP SG13G2 at 118 MHz. Four head-channel partitions
(`rdr_head`, one hardened block placed four times) find sync, check each
header, correct each payload with an RS(140,128) C1 decoder and stage the
fragments. The top level (`rdr_top`) keeps the best copy of every block in
eight 512x64 banks, corrects missing blocks with RS(128,112) C2 erasure
decoding and streams frames on a 64-bit valid/ready port. Registers are on
AHB-Lite, and a 144-bit write path passes through in three clk_core stages.

![rdr_top routed, from the GDS of run top-c9e-route (layout from commit d34163c): the four partitions along the south edge, bank row 0 with the quality table at its centre, the bank channel, bank row 1 and the narrow north band](runs/rdr_top_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The partition `rdr_head` is signed off: its full `signoff run` says
SIGNOFF PASS, every check in every mode and corner, on the current RTL
(run signoff-head-ninth at 5dad022; the partition is tested where it
stands, by the top's bench, so its run was renewed on this pass's RTL;
figures in `runs/signoff.csv`). The top `rdr_top` is not signed off.

The top has its sixth routed layout and GDS (run top-c9e-route, layout
from commit d34163c; picture above) and its sixth full `signoff run`
(`runs/top-eighth-pass.rst`): SIGNOFF FAIL, 22 checks pass; the clocks
check passes every one of its items and failed only on the pending row
written for the last layout (row removed; `signoff run --only
clocks,lvs` on the same layout then says clocks PASS, 18 of 18, and LVS
OPEN under its two rows); routing, antenna, DRC, LVS, slack, electrical
and mutants are open, each with a row in `signoff/pending`. This pass made C2's lanes pair their symbols, hold
their result bytes and gate their clocks beside their registers, gave
each unit of the top a reset release register placed at its registers,
fixed the clock script's balance (its target rose in each round) and a
tree builder fault that left 20 registers without a clock, split distant
sinks from their leaf buffers, and gave 56 um of the north band to the
bank channel. Against top-c8-route: setup -1.748 ns (-3.74), reset
recovery -0.126 ns (-2.89), clock pin slew and scan_clk port skew met,
slew and capacitance misses 66 and 26 at the slow corner (94 and 28); but
the detailed router left 1,197 violations (157), gathered over bank 1 in
bank row 0, where this placement's vertical overflow stands, so routing,
DRC and LVS are worse. The project's own flat timing on this layout
finds the partitions' clock pins fed unevenly after routing (clk_div2
1.986 ns through the hierarchy, clk_div4 1.120 ns), with hold misses up
to -1.126 ns inside partitions 0 and 1 between their clk_div4 and
clk_div2 registers, which sign-off, timing the partitions by their
views, cannot see.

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
recovery and clock reports, and the one at 6fbda0b (C2's
lanes holding their result bytes) from the global route congestion of
run top-c9-grt.

The ECO stage on the routed top (`flow/rdr_top/eco.tcl`, target
`eco-rdr_top`) now routes the nets it changes inside the flow's own
global routes, repairs slew and capacitance from the pins that miss on
the extracted wires, repairs hold with 0.03 ns to spare and leaves setup
to the flow. On top-c8-route (trial top-c8-eco3) it left 87 router
violations (the flow's 157), 28 antenna nets (321), slew and capacitance
misses 6 and 2 at the slow corner, hold met. On top-c9e-route its diode
legalization stopped (DPL-0036, one diode with no site within 1,000 by
600 um); it now uses the flow's farther reach, and its second run on
top-c9e-route had repaired every slew and capacitance miss by its own
timing and stood at 747 router violations after 11 of its 12
iterations (the flow's 1,197) when it was stopped at the end of the
session (`runs/top-eighth-pass.rst`). Sign-off
reads the flow's final layout, not the ECO's.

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
  every mode and corner. Of its checks, these pass on run top-c9e-route:
  lock, design, size, structure, equivalence, crossings, bench,
  placement, parasitics, power, corners, grid, gate-level simulation,
  coverage, constraints, exceptions, SDC, IR drop, macros, RTL, levels
  and goals; clocks passes every item (see Status).
- The top's scan chains: the scan flush passes on every chain of both
  levels on top-c9e-route (`make scan-flush`, 12 chains of the top).
- TopMetal2 spacing (own check) passes on top-c9e-route.
- CI (`.ci/run`, empty HOME, SIGNOFF_CORES=3) ran at 141941a to its end
  in 3,573 s with exit status 0 (and at 96acf1a in about 41 minutes).

Open (the top, run top-c9e-route, layout from d34163c, `runs/top-eighth-pass.rst`):
- Routing: 1,973 tracks of global route overflow (1,794 on top-c8-grt;
  this netlist on the old floorplan gave 2,715 to 3,392); 1,197 detailed
  routing violations after 8 iterations (917 shorts), 785 of them in bank
  row 0's band and 733 between x 1,200 and 1,800 um, over bank 1 and the
  gap beside the quality table, many against the supply straps there;
  the routing check counts 1,195 (938 shorts). LVS finds 28 of the shorts
  (VDD and VSS meet at _088249_) and 6 top wires touching the
  partitions' metal at their edges, among the router's violations.
- DRC: 185 violations on the routing layers with the kit's main rules
  (18 on top-c8-route) at the router's violations; the other decks find
  nothing. The kit's extra rules were not run on this layout.
- Antennas: 312 nets over the ratio; the repair is in the ECO stage,
  whose layout is not the signed-off one.
- Electrical: 66 pins over the slew limit at the slow corner (worst 5.44
  ns) and 26 over the capacitance limit (worst 791 fF, at a hold delay
  cell).
- Slack (sign-off, by the partition's views): setup -1.748 ns at the slow
  corner from the divider's phase register through C2's write decision
  to the enable of its write register, across the die, 680 endpoints; reset recovery -0.126 ns (24
  endpoints, intake 3); hold -0.109 ns at the fast corner at bank 5's
  memory inputs (7 endpoints); in shift and capture hold -1.01 ns at the
  fast corner at u_head1's read channel inputs (37 endpoints).
- Flat timing (own check, `make check-timing` on top-c9e-route): setup at
  the slow corner -1.353 ns on clk_core (the slot control into bank 0's
  write enable, 480 endpoints), -0.982 ns on clk_div2 (a lane's
  first-pair flag into its syndromes), -0.623 ns on clk_div4 and -0.643
  ns on the register read path; hold at the fast corner -1.126 ns on
  clk_div2 (396 endpoints) inside partitions 0 and 1, between their
  clk_div4 and clk_div2 registers, and reset removal -0.783 ns from the
  partition release registers into u_head1 (573 endpoints): the top's
  feeds reach the partitions' clock pins unevenly after routing, which
  the partition's timing views cannot show to sign-off. Clock trees:
  clk_core top sinks 2.86 to 3.84 ns, skew 0.625 ns; clk_div2 top sinks
  3.11 to 3.98 ns, partition sinks 2.92 to 5.29 ns, 1.986 ns through the
  hierarchy; clk_div4 1.120 ns through the hierarchy (limits 3.0, 5.1,
  0.6 and 0.8 ns). Boundary hold misses at the partitions' reset inputs
  (-0.783 ns at fast), at bank 5's memory inputs (-0.146 ns) and, in
  shift, at rst_rd1_n (-0.892 ns). The crossing-pair table is
  `runs/rdr_top_handoff.rst`.
- Geometry (own check): the routed utilization is 57.79% of the core
  outside the partitions and passes (58.06% failed on top-c8-route); the
  plain channel check fails on the open core beside the partition row,
  under banks 0 and 3 and, new, beside bank 4 at the west edge.
- Top mutants: 25 of 30 caught (bar 26); survivors 1, 2, 26, 28 and 29,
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
| Coverage, lines and branches, rdr_top | 90% | 99.1%, 97.9% | signoff-top-sixth | 5dad022 |
| Coverage, lines and branches, rdr_head | 90% | 98.9%, 96.9% | signoff-head-pass | 201417d |
| Mutants caught (all, control), rdr_top | 26 of 30, 14 of 20 | 25 of 30, 15 of 20 | signoff-top-sixth | 5dad022 |
| Mutants caught (all, control), rdr_head | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | signoff-head-pass | 201417d |
| rdr_head full sign-off | SIGNOFF PASS | SIGNOFF PASS (layout of 201417d; renewed on the current RTL) | signoff-head-pass; signoff-head-ninth | 201417d; 5dad022 |
| rdr_head setup, every mode and corner, sign-off | 0 or better | +0.367 ns (func, slow) | signoff-head-pass | 201417d |
| rdr_head hold, every mode and corner, sign-off | 0 or better | +0.023 ns (shift and capture, fast) | signoff-head-pass | 201417d |
| rdr_head DRC, LVS, IR drop | no error, 1.5% | 0, pass, 0.058% | signoff-head-pass | 201417d |
| rdr_top full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; clocks passes every item and failed only on the last layout's pending row; routing, antenna, DRC, LVS, slack, electrical and mutants open | signoff-top-sixth (layout of top-c9e-route) | 5dad022 (layout d34163c) |
| rdr_top DRC, LVS, IR drop | no error, 1.5% | DRC 185 on the routing layers with the kit's main rules (18 on top-c8-route), every other deck clean, extra rules not run; LVS 28 shorts and 6 wires at the partitions' edges; IR drop pass | signoff-top-sixth | 5dad022 (layout d34163c) |
| rdr_top setup, slow, placed | no worse than -0.42 ns | -0.197 ns (+0.044 ns at b37b381 with the timing-driven placer) | top-c2-place | 9a4aae8 |
| Partition utilization | 54% | 54.4% at floorplan, 61.2% routed | geometry check; signoff-head-pass | 201417d |
| Top utilization outside partitions | 50% | 50.24% at floorplan, 57.79% routed | geometry check on top-c9e-route | d34163c |
| rdr_top setup after the clock tree, flow's report | 0 or better | +0.051 ns | top-c2-cts | 3d93697 |
| rdr_top global route overflow | 0 | 1,973 tracks (top-c8-grt 1,794; this netlist on the previous floorplan 2,715 to 3,392) | top-c9e-grt; top-c8-grt; top-c9b-grt to top-c9d-grt | d34163c; e8dde2f; 7e4a97b, 96acf1a |
| rdr_top detailed route violations | 0 | 1,197 after 8 iterations (157 in top-c8-route); 312 antenna nets | top-c9e-route | d34163c |
| Clock period, all setup and hold at both levels, extracted | 118 MHz | rdr_head met; rdr_top setup -1.748 ns (slow), recovery -0.126 ns, hold -0.109 ns (func, fast) and -1.01 ns (shift and capture, fast, read channel inputs) (sign-off) | signoff-head-pass; signoff-top-sixth | 201417d; 5dad022 (layout d34163c) |
| Insertion delay and skew (3.0 / 5.1 / 0.6 / 0.8 ns) | the specification's | clk_core top sinks 2.86 to 3.84 ns, skew 0.625 ns; clk_div2 top sinks 3.11 to 3.98 ns, skew 0.471 ns, partition sinks up to 5.29 ns, through the hierarchy 1.986 ns; clk_div4 through the hierarchy 1.120 ns (flat, func, slow) | check-timing on top-c9e-route | d34163c |
| Clock pin slew (150 ps, typical) and scan_clk port skew (1.2 ns), sign-off | the specification's | met (sign-off clocks check, every item) | signoff-top-sixth | 5dad022 (layout d34163c) |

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
