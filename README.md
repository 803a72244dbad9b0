# Levanger-RDR

Levanger-RDR is the helical-scan read data recovery block of a tape drive
controller, in IHP SG13G2 at 118 MHz. Four head-channel partitions
(`rdr_head`, one hardened block placed four times) find sync, check each
header, correct each payload with an RS(140,128) C1 decoder and stage the
fragments. The top level (`rdr_top`) keeps the best copy of every block in
eight 512x64 banks, corrects missing blocks with RS(128,112) C2 erasure
decoding and streams frames on a 64-bit valid/ready port. Registers are on
AHB-Lite, and a 144-bit write path passes through in three clk_core stages.

![rdr_top routed, from the GDS of run top-c13e-eco (the ECO stage's layout of top-c13e-route, layout from commit 496fa9c): the four partitions along the south edge, bank row 0 with the quality table at its centre, the bank channel, bank row 1 and the narrow north band](runs/rdr_top_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The partition `rdr_head` is signed off: its full `signoff run` says
SIGNOFF PASS, every check in every mode and corner, on the current RTL
(run signoff-head-twelfth at b01729d, on its layout of 201417d; the
partition is tested where it stands, by the top's bench, so its run was
renewed on the current RTL; figures in `runs/signoff.csv`). The top
`rdr_top` is not signed off.

The top's latest full `signoff run` (signoff-top-eleventh at 496fa9c,
`runs/top-twelfth-pass.rst`) read the ECO stage's layout of run
top-c13e-route (run top-c13e-eco, the current RTL and flow; picture
above): SIGNOFF FAIL, 22 checks pass; the one failure with no pending
row when it ran, clocks, now stands under its row in `signoff/pending`
(`signoff run --only clocks` reads it OPEN), as does every other open
item. Setup misses by 0.708 ns at the slow
corner (146 endpoints, intake lane 3's state to the slot control's
frame registers) and output setup by 0.367 ns at 8 of the write path's
outputs; hold and reset recovery are met in every mode and corner; one
capacitance miss (306.5 fF); routing check 190 violations (126 at bank
2's north-west corner, 25 at the quality table's north-east corner),
DRC 11, LVS 21 shorts, antenna nets 35; clock pin slew over 150 ps at 12
pins of the bridge's hclk leaf net, and clk_core port register skew
0.819 ns at the frame port. Its sibling trial top-c13c-eco
(signoff-top-tenth at 64f407e, without the status pins' spreading)
had setup -0.646 ns at 120 endpoints, every electrical item met, routing
227, DRC 43, LVS 31 shorts, 28 antenna nets and 4 clock pins over the
slew limit. The previous full sign-off (signoff-top-ninth, top-c12-eco,
same RTL) had setup -1.856 ns at 579 endpoints, routing 345, DRC 52 and
LVS 15 shorts.

This pass found, in reports of top-c12-route, top-c12-eco, trial
top-c12d and its own runs:

- The router's violations lay where cells crowd dense pin rows: over
  partition 2's 138 status pins, which carry eight 16-bit counters in
  counter order so that every bit's selection in the head counter select
  gathers at the run's middle (314 of top-c13-route's 649), and along
  the quality table's north edge, which stood 2.4 um into the bank
  channel's first row. Three rows in front of every dense pin run are now
  closed to cells, the eight rows beyond each status run take cells to
  30% in global placement, and the table's north edge is no higher than
  the banks'.
- The router's detours, not the estimates, set the routed timing: with
  the timer able to read trial top-c12d's SPEF (its diode names carried
  backslashes and dollar signs, now left out), its worst path ran
  through a net of two pins 187 um apart routed over 3,830 um over
  partition 2's status pins.
- The AHB pins stood over bank 6, so their wires ran over the bank on
  Metal5, of which the memories' supply stripes took a third; the pins
  now take the bank row 1 gap and the memory stripes stand every 12 um
  (static drop 0.41% against 3%).
- The flow now estimates wires with the layer capacitances fitted to
  top-c12-eco's extraction (from trial top-c12d), and takes the
  partitions' early delays at 0.85.

With these, the global route overflowed by 652 tracks (892 on top-c12),
the router left 250 violations (491) and the ECO stage 194 (362), and
the ECO stage read setup -0.677 ns on the routed database against
-3.113 ns on top-c12-route.

Trial top-c13f (branch s14f, a9ced95: memory sides closed to cells for
5 um, the bridge left out of the placement seed) reached global route
with 456 tracks of overflow and setup +0.051 ns after the repair; its
detailed route was started at the end of the pass.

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
top-c9-grt, those at 2b1e0e3 and merged at fcc8572 (the phase copies,
the head counter selects) from top-c9e-route's setup report and global
route, those at 333c1f7 (the registered head counter selects, the slot
control's registered comparisons and open state) from top-c10-route's
setup report, the one at f85ccdd (the open state's assertion) from
a failing gate-level simulation of the partition's sign-off, and the one
at b01729d (the register unit's read selects) from the flat timing of
top-c10-eco2 (-0.890 ns on the register read's bound).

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
iterations (the flow's 94) when it was stopped at the end of that
session; run again with the bound (top-c10-eco2) it ended at 17, and
its layout is the one signoff-top-eighth read.
On top-c12-route (top-c12-eco) it placed 528 diodes (69 removed), met
hold by its own timing and left 362 router violations after its 9
iterations; signoff-top-ninth read that layout. On top-c13c-route and
top-c13e-route it left 235 and 194; since 496fa9c it resizes drivers
only after every buffer is in, since a buffer inserted after a resize
stopped its first run on top-c13e-route (EST-0104).

Closed:
- RTL of every unit, the reference model with its own tests, the Murphi
  models, the bench with every design-review case (both levels pass
  `signoff run --only lock,design,bench`), coverage above 90% of lines
  and branches at both levels.
- Constraints by mode at both levels; `signoff run --early` passes at both
  levels.
- The partition from RTL to GDS, with its hold ECO stage and its views
  from the routed layout, one corner a session; SIGNOFF PASS, renewed on
  the current RTL.
- The top from RTL to a routed layout and GDS, with full `signoff run`s in
  every mode and corner. Of its checks, these pass on the ECO stage's
  layout of top-c13e-route (signoff-top-eleventh, the current RTL and
  flow): lock, design, size, structure, equivalence, crossings, bench,
  placement, parasitics, power, corners, grid, gate-level simulation,
  coverage, constraints, exceptions, SDC, IR drop, macros, RTL, levels
  and goals. Reset recovery and hold are met there in every mode and
  corner.
- The top's scan chains: the scan flush passes on every chain of both
  levels on top-c13e-eco (`make scan-flush`, 12 chains of the top).
- TopMetal2 spacing and clock pin slew (own checks) pass on
  top-c13e-eco, and the flat timing's bounds (the register handshake,
  the register read) are met there.
- CI (`.ci/run`, empty HOME, SIGNOFF_CORES=3) ran at 24c1e5b, this
  pass's flow and constraints (the commits after it change the ECO stage
  and the records, which CI does not run), to its end in 2,660 s with
  exit status 0, beside the flow's runs.

Open (the top; signoff-top-eleventh on top-c13e-eco, RTL of b01729d and
flow of 496fa9c; `runs/top-twelfth-pass.rst`):
- Routing: 190 violations in the routing check (173 shorts), 126 of them
  at bank 2's north-west corner (x 2,400 to 2,450 um, y 1,300 to 1,350
  um) and 25 at the quality table's north-east corner; LVS finds 21
  shorts. The corner held 146 of top-c13-route's router violations and 9
  of top-c13c-route's: it moves with small changes of the placement.
- DRC: 11 violations with the kit's main rules (Metal2 to Metal5
  spacing), at the same corners; the kit's extra rules were not run on
  this layout.
- Antennas: 35 nets over the ratio (28 on top-c13c-eco).
- Electrical: one capacitance miss, 306.5 fF at u_intake2/word_data[9]'s
  output (limit 300 fF), found after the ECO stage's router had run
  (top-c13c-eco met every electrical item).
- Clocks (sign-off): clock pin slew at the typical corner 334 ps at 12
  pins of the bridge's read data registers (limit 150 ps), on an hclk
  leaf net that crosses bank 6 because the placement seed still holds
  those registers east of the bank row 1 gap that now holds the AHB
  pins; clk_core port register skew 0.819 ns at the slow corner (limit
  0.5 ns) at the frame port's fr_erasures[0].
- Slack (sign-off, by the partition's views): setup -0.708 ns at the
  slow corner (146 endpoints; intake lane 3's state to the slot
  control's frame[31] worst) and output setup -0.367 ns at wp_out[33]
  (8 of 283 outputs). The ECO stage read -0.677 ns on the routed
  database, against +0.054 ns after the global route repair; the fitted
  layer figures brought the routed database's reading from -3.113 ns
  (top-c12-route) to -0.677 ns.
- Flat timing (own check, `make check-timing` on top-c13e-eco): setup
  at the slow corner -0.335 ns on clk_core (44 endpoints); hold at the
  fast corner -0.036 ns on clk_core (43) and -0.022 ns on clk_div4 (8);
  in shift and capture -0.254 ns (slow) and -0.175 ns (fast) on
  scan_clk (the FIFO acknowledge synchroniser in u_head0). Hand-off:
  clk_div2 to clk_core hold -0.019 ns and clk_div2 to clk_div4 hold
  -0.022 ns at the fast corner (`runs/rdr_top_handoff.rst`). Boundary
  hold: -0.001 ns at bank 2's A_DIN[46] at the fast corner. Clock trees:
  clk_core top sinks 2.790 to 4.346 ns, skew 1.210 ns; clk_div2 top
  sinks 3.130 to 4.508 ns, skew 0.965 ns, partition sinks 2.756 to 3.350
  ns, 1.393 ns through the hierarchy; clk_div4 0.275 ns through the
  hierarchy (limits 3.0, 5.1, 0.6 and 0.8 ns). Trial top-c13c-eco met the
  hand-off and boundary hold and had clk_core skew 0.991 ns.
- Geometry (own check): the top's final utilization outside the
  partitions is 58.67% (58.18% on top-c13c-eco), over the check's 58.0%
  (50% at floorplan plus 8 points for repairs, tree and hold cells); the
  plain channel check fails on the open core beside the partition row,
  under banks 0 and 3 and beside bank 4 at the west edge.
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
| Coverage, lines and branches, rdr_top | 90% | 99.0%, 97.9% | signoff-top-ninth | b01729d |
| Coverage, lines and branches, rdr_head | 90% | 98.9%, 96.9% | signoff-head-twelfth | b01729d |
| Mutants caught (all, control), rdr_top | 26 of 30, 14 of 20 | 25 of 30, 16 of 20 | signoff-top-ninth; signoff-top-eleventh | b01729d; 496fa9c (RTL b01729d) |
| Mutants caught (all, control), rdr_head | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | signoff-head-twelfth | b01729d |
| rdr_head full sign-off | SIGNOFF PASS | SIGNOFF PASS (layout of 201417d; renewed on the current RTL) | signoff-head-pass; signoff-head-twelfth | 201417d; b01729d |
| rdr_head setup, every mode and corner, sign-off | 0 or better | +0.367 ns (func, slow) | signoff-head-pass | 201417d |
| rdr_head hold, every mode and corner, sign-off | 0 or better | +0.023 ns (shift and capture, fast) | signoff-head-pass | 201417d |
| rdr_head DRC, LVS, IR drop | no error, 1.5% | 0, pass, 0.058% | signoff-head-pass | 201417d |
| rdr_top full sign-off | SIGNOFF PASS | SIGNOFF FAIL when run: 22 checks pass; clocks failed with no pending row (now listed); routing, antenna, DRC, LVS, slack, electrical and mutants open under their pending rows | signoff-top-eleventh (the ECO stage's layout of top-c13e-route, run top-c13e-eco) | 496fa9c |
| rdr_top DRC, LVS, IR drop | no error, 1.5% | DRC 11 with the kit's main rules, every other deck clean, extra rules not run; LVS 21 shorts; IR drop 0.41% (VSS); on top-c13c-eco DRC 43, LVS 31 shorts; on top-c12-eco DRC 52, LVS 15 shorts, 0.55% | signoff-top-eleventh; signoff-top-tenth; signoff-top-ninth | 496fa9c; 64f407e; b01729d |
| rdr_top setup, slow, placed | no worse than -0.42 ns | -0.197 ns (+0.044 ns at b37b381 with the timing-driven placer) | top-c2-place | 9a4aae8 |
| Partition utilization | 54% | 54.4% at floorplan, 61.2% routed | geometry check; signoff-head-pass | 201417d |
| Top utilization outside partitions | 50% | 50.29% at floorplan; 58.67% routed, over the own check's 58.0% (58.18% on top-c13c-eco, 57.82% on top-c12-eco) | geometry check on top-c13e-eco | 496fa9c |
| rdr_top setup after the clock tree, flow's report | 0 or better | +0.051 ns | top-c2-cts | 3d93697 |
| rdr_top global route overflow | 0 | 652 tracks on top-c13e-grt; 537 on trial top-c13c-grt; 1,474 on top-c13-grt; 892 on top-c12-grt | top-c13e-grt; top-c13c-grt; top-c13-grt; top-c12-grt | 24c1e5b; 64f407e; b60d375; b01729d |
| rdr_top detailed route violations | 0 | 190 in the routing check after the ECO stage (250 after the flow's 8 iterations, 194 after the ECO stage's), 35 antenna nets; 227 and 28 on top-c13c-eco; 345 and 26 on top-c12-eco | signoff-top-eleventh (top-c13e-eco); signoff-top-tenth (top-c13c-eco); signoff-top-ninth | 496fa9c; 64f407e; b01729d |
| Clock period, all setup and hold at both levels, extracted | 118 MHz | rdr_head met; rdr_top setup -0.708 ns and output setup -0.367 ns (slow; typical and fast met), recovery met, hold met in every mode (sign-off); -0.646 ns on top-c13c-eco, -1.856 ns on top-c12-eco | signoff-head-twelfth; signoff-top-eleventh | b01729d; 496fa9c |
| Insertion delay and skew (3.0 / 5.1 / 0.6 / 0.8 ns) | the specification's | clk_core top sinks 2.790 to 4.346 ns, skew 1.210 ns; clk_div2 top sinks 3.130 to 4.508 ns, skew 0.965 ns, partition sinks 2.756 to 3.350 ns, through the hierarchy 1.393 ns; clk_div4 partition sinks 3.188 to 3.861 ns, through the hierarchy 0.275 ns (flat, func, slow); clk_core skew 0.991 ns on top-c13c-eco | check-timing on top-c13e-eco; on top-c13c-eco | 496fa9c; 64f407e |
| Clock pin slew (150 ps, typical) and port register skew, sign-off | the specification's | slew 334 ps at 12 of 8,984 clock pins (the bridge's hclk leaf net); clk_core port register skew 0.819 ns (limit 0.5 ns) at the frame port; on top-c13c-eco 4 pins at 170 ps and port skew met; met on top-c12-eco | signoff-top-eleventh; signoff-top-tenth; signoff-top-ninth | 496fa9c; 64f407e; b01729d |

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
