# Levanger-RDR

Levanger-RDR is the helical-scan read data recovery block of a tape drive
controller, in IHP SG13G2 at 118 MHz. Four head-channel partitions
(`rdr_head`, one hardened block placed four times) find sync, check each
header, correct each payload with an RS(140,128) C1 decoder and stage the
fragments. The top level (`rdr_top`) keeps the best copy of every block in
eight 512x64 banks, corrects missing blocks with RS(128,112) C2 erasure
decoding and streams frames on a 64-bit valid/ready port. Registers are on
AHB-Lite, and a 144-bit write path passes through in three clk_core stages.

![rdr_top routed, from the GDS of run top-c8-route (layout from commit e8dde2f): the four partitions along the south edge, bank row 0 with the quality table at its centre, the bank channel, bank row 1 and the north band](runs/rdr_top_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The partition `rdr_head` is signed off: its full `signoff run` says
SIGNOFF PASS, every check in every mode and corner, on the current RTL
(the partition is tested where it stands, by the top's bench, so its run
was renewed on this pass's RTL; figures in `runs/signoff.csv`). The top
`rdr_top` is not signed off.

The top has its fifth routed layout and GDS (run top-c8-route, layout
from commit e8dde2f; picture above) and its fifth full `signoff run`
(`runs/top-seventh-pass.rst`): SIGNOFF FAIL, 22 checks pass; LVS failed only on a stale pending row (see Closed); routing, antenna, DRC, slack, clocks, electrical and mutants are open, each with a row in `signoff/pending`. This pass changed the RTL
for the two worst paths of top-c5-route's sign-off (C2's coefficient
broadcast, -4.51 ns, and the slot control's next-frame choice, -3.07
ns) and for the bank channel's wires (bank read data through chains of
bank ports), placed each bank's read register at its memory's output
pins and each partition's reset release at its reset pin, and found that
the flow's global placement script had discarded the placement seed
(it gathers every cell at the die centre first); the seed now holds.
Global route overflow fell to 1,794 tracks (2,622 on top-c5-grt; the
same netlist from other starts gave 5,081 to 7,476), and the detailed
router left 157 violations after 8 iterations (851 on top-c5-route).
Sign-off setup is -3.74 ns at the slow corner on C2's pair words into
the lanes (842 endpoints); reset recovery got worse, -2.89 ns from the
one core release register to C2 (-0.65 ns before); the read channel
inputs' hold miss in shift and capture is gone.

The top's sign-off runs the kit's main DRC rules, as a release run does
above 10,000 cells (`[decks] extra_rules = false` in
`signoff/rdr_top.toml`): on top-c5-route the extra rules took 3.7 of the
4 hours and found nothing. The partition's sign-off runs them.

RTL freeze: the RTL was frozen at commit 146015c. The changes since each
name their reason from a sign-off report: those at 8881c20 from the
setup report of top-c4-route, and those merged at 5e690b1 (C2's lane
coefficient registers, the slot control's next-frame choice, the bank
read chains) from top-c5-route's.

The ECO stage on the routed top (`flow/rdr_top/eco.tcl`, target
`eco-rdr_top`) ran on top-c8-route as a trial (run top-c8-eco): its
antenna repair now legalizes its diodes with the farther reach when its
own pass fails (on top-c5-route 25 of 255 diodes found no site and the
stage stopped). It left 22 antenna nets (321), slew and capacitance
misses 45 and 16 (94 and 28), hold met and setup -3.39 ns by its own
estimate, but 796 router violations after its 8 iterations against the
flow's 157, so sign-off reads the flow's final layout and the ECO's was
not signed off.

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
  every mode and corner. Of its checks, these pass on run top-c8-route:
  lock, design, size, structure, bench, equivalence, crossings, coverage,
  placement, gate-level simulation, grid, parasitics, power, corners,
  exceptions, constraints, SDC, IR drop, macros, RTL, levels and goals.
  LVS failed only on a pending row that no longer had a failure under it
  (the partition's edge, which passes on this layout); the row is
  removed, and `signoff run signoff/rdr_top.toml --only lvs` on the same
  layout then says OPEN: only the shorts are left, under their row.
- The top's scan chains: the scan flush passes on every chain of both
  levels (`make scan-flush` on top-c8-route).
- The project's own checks have all run on the routed top (`make
  check-geometry`, `make check-timing`, `make scan-flush`); TopMetal2
  spacing and the top's utilization at floorplan (50.19%) pass, and the
  crossing-pair table is `runs/rdr_top_handoff.rst` (run top-c8-route).
- CI (`.ci/run`, empty HOME, SIGNOFF_CORES=3) ran at f720f80 to its end
  in about 3,240 s with exit status 0.

Open (the top, run top-c8-route, layout from e8dde2f, `runs/top-seventh-pass.rst`):
- Routing: 1,794 tracks of global route overflow (Metal5 944, Metal3 375,
  Metal4 265, TopMetal1 164, Metal2 46; 486 in horizontal edges of the
  bank channel, 374 in the intake band, 374 vertically over bank row 0);
  157 detailed routing violations after 8 iterations (119 shorts), which
  sign-off counts as 50 shorts, gathered at a few places: the quality
  table's north edge near x 2,000 um, bank row 1's south edge near x
  1,980 um, x 1,461 um by bank row 0, and one net at u_head1's north
  edge. LVS finds 7 of them; VDD and VSS meet at the cell _088634_
  (2086.56, 1022.49 um).
- DRC: 18 violations on the routing layers with the kit's main rules (M5.b
  7, M4.b 4, TM1.b 3, M2.b 2, M4.e 2; 116 on top-c5-route) at the router's
  violations; the other decks find nothing. The kit's extra rules were
  not run on this layout (see Status).
- Antennas: 321 nets over the ratio (456 on top-c5-route); the repair is
  in the ECO stage, whose diode placement stopped on top-c5-route (25 of
  255 diodes found no site within reach).
- Electrical: 94 pins over the slew limit at the slow corner (worst 4.91
  ns) and 28 over the capacitance limit (worst 472 fF).
- Slack (sign-off, by the partition's views): setup -3.74 ns at the slow
  corner from C2's pair words (clk_core) into the lanes' syndrome
  registers (clk_div2), 842 endpoints; reset recovery -2.89 ns from the
  one core release register to C2's locator, 2,204 endpoints; hold -0.040
  ns at the fast corner (3 endpoints, C2's coefficient copies); in shift
  and capture hold -0.096 ns at the fast corner (reg_wdata to the track
  span register, 19 endpoints). The paths of top-c5-route that the RTL
  changes addressed (C2's coefficient broadcast, the slot control's next
  frame) and the read channel inputs' hold miss in shift and capture no
  longer appear.
- Clocks: clock pin slew 453 ps at the typical corner against 150 ps at
  21 of C2's registers (767 ps at 48 before); in shift and capture the
  port skew on scan_clk is 1.256 ns against 1.2 ns at 32 of C2's new
  coefficient registers, whose gated tree spans the eight lanes.
- Flat timing (own check, run top-c8-route): clk_div2 setup -3.07 ns
  (C2's pair words into the lanes), clk_core setup -1.36 ns (intake lane
  1 to bank port 3's write register), reset recovery -2.35 ns, register
  read path -0.83 ns, at the slow corner; hold at the fast corner -0.181
  ns in C2's coefficient copies; in shift and capture, hold misses inside
  partition 0's FIFO synchroniser on scan_clk (-0.49 ns at fast, 87
  endpoints) and at partition 0's read reset synchroniser (-0.18 ns);
  clk_core insertion up to 4.28 ns and skew 0.70 ns, clk_div2 insertion
  up to 5.29 ns (C2's coefficient copies), skew 1.37 ns among the top's
  sinks and 1.77 ns through the hierarchy, against 3.0, 0.6 and 0.8 ns.
- Utilization after routing: 58.06% of the core outside the partitions,
  over the check's accepted 49% to 58% (57.58% on top-c5-route); the
  coefficient copies and hold buffers added cells.
- Plain channels: the open core beside the partition row and the gaps
  under banks 0 and 3 beside it hold almost no logic, so the geometry
  check takes them as plain channels over 50 um and fails.
- Top mutants: 25 of 30 caught (bar 26), the same five survivors as
  before; none changes a port under the specification and the bench may
  not look inside the design, with the reason for each in
  `signoff/pending`.
- The ECO stage's layout (run top-c8-eco) repairs antennas, slew,
  capacitance and hold but leaves 796 router violations; not signed off.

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
| Coverage, lines and branches, rdr_top | 90% | 99.1%, 97.8% | signoff-top-fifth | e8dde2f |
| Coverage, lines and branches, rdr_head | 90% | 98.9%, 96.9% | signoff-head-pass | 201417d |
| Mutants caught (all, control), rdr_top | 26 of 30, 14 of 20 | 25 of 30, 15 of 20 | signoff-top-fifth | e8dde2f |
| Mutants caught (all, control), rdr_head | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | signoff-head-pass | 201417d |
| rdr_head full sign-off | SIGNOFF PASS | SIGNOFF PASS (layout of 201417d; renewed on the current RTL) | signoff-head-pass; signoff-head-renewed | 201417d; b2569e0 |
| rdr_head setup, every mode and corner, sign-off | 0 or better | +0.367 ns (func, slow) | signoff-head-pass | 201417d |
| rdr_head hold, every mode and corner, sign-off | 0 or better | +0.023 ns (shift and capture, fast) | signoff-head-pass | 201417d |
| rdr_head DRC, LVS, IR drop | no error, 1.5% | 0, pass, 0.058% | signoff-head-pass | 201417d |
| rdr_top full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; LVS failed on a pending row with no failure under it; routing, antenna, DRC, slack, clocks, electrical and mutants open | signoff-top-fifth | e8dde2f |
| rdr_top DRC, LVS, IR drop | no error, 1.5% | DRC 18 on the routing layers with the kit's main rules (116 on top-c5-route), every other deck clean, extra rules not run; LVS 7 shorts; IR drop pass | signoff-top-fifth | e8dde2f |
| rdr_top setup, slow, placed | no worse than -0.42 ns | -0.197 ns (+0.044 ns at b37b381 with the timing-driven placer) | top-c2-place | 9a4aae8 |
| Partition utilization | 54% | 54.4% at floorplan, 61.2% routed | geometry check; signoff-head-pass | 201417d |
| Top utilization outside partitions | 50% | 50.19% at floorplan, 58.06% routed | geometry check on top-c8-route | e8dde2f |
| rdr_top setup after the clock tree, flow's report | 0 or better | +0.051 ns | top-c2-cts | 3d93697 |
| rdr_top global route overflow | 0 | 1,794 tracks (the same netlist from other starts: 5,081 to 7,476; top-c5-grt 2,622) | top-c8-grt; top-c7-grt; top-c8-grt-seed4 | e8dde2f; 1207cc4 |
| rdr_top detailed route violations | 0 | 157 after 8 iterations (851 in top-c5-route); 321 antenna nets | top-c8-route | e8dde2f |
| Clock period, all setup and hold at both levels, extracted | 118 MHz | rdr_head met; rdr_top setup -3.74 ns (slow), recovery -2.89 ns, hold -0.040 ns (func, fast) and -0.096 ns (shift and capture, fast) (sign-off) | signoff-head-pass; signoff-top-fifth | 201417d; e8dde2f |
| Insertion delay and skew (3.0 / 5.1 / 0.6 / 0.8 ns) | the specification's | clk_core top sinks 3.16 to 4.28 ns, skew 0.700 ns; clk_div2 top sinks up to 5.29 ns, skew 1.374 ns, through the hierarchy 1.769 ns; clk_div4 through the hierarchy 0.348 ns; partition sinks up to 4.22 ns (flat, func, slow) | check-timing on top-c8-route | e8dde2f |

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
