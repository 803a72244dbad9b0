# Levanger-RDR

Levanger-RDR is the helical-scan read data recovery block of a tape drive
controller, in IHP SG13G2 at 118 MHz. Four head-channel partitions
(`rdr_head`, one hardened block placed four times) find sync, check each
header, correct each payload with an RS(140,128) C1 decoder and stage the
fragments. The top level (`rdr_top`) keeps the best copy of every block in
eight 512x64 banks, corrects missing blocks with RS(128,112) C2 erasure
decoding and streams frames on a 64-bit valid/ready port. Registers are on
AHB-Lite, and a 144-bit write path passes through in three clk_core stages.

![rdr_top routed, from the GDS of run top-c14-eco (the ECO stage's layout of top-c14-route, RTL and flow of ef23ec8): the four partitions along the south edge, bank row 0 with the quality table at its centre, the bank channel, bank row 1 and the narrow north band](runs/rdr_top_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The partition `rdr_head` is signed off: its full `signoff run` says
SIGNOFF PASS, every check in every mode and corner (run
signoff-head-fourteenth at 8d8ecc5 and signoff-head-thirteenth at
ef23ec8, each on its layout rebuilt from the committed flow, equal in
every recorded figure to the layout of 201417d; figures in
`runs/signoff.csv`). The top `rdr_top` is not signed off.

Latest build (`runs/make-signoff-top-clean.rst`): `make -j2 signoff-top`
from an empty build folder in a clean clone of c3e2043 rebuilt both levels
(runs head-c16 and top-c16), ran the partition's sign-off
(signoff-head-fifteenth, SIGNOFF PASS) and then the top's
(signoff-top-fifteenth), in 207 minutes. The top's says SIGNOFF OPEN,
27 checks passed, open only under the four rows of `signoff/pending`;
levels, LVS, power (each rdr_head with the 9.383 mW of its own run) and
record pass, and every figure recorded in `runs/signoff.csv` came out
equal, as did the top's router counts.

Build before it (`runs/make-signoff-clean.rst`): `make -j2 signoff` from an
empty build folder at 8d8ecc5 rebuilt both levels in 199 minutes (runs
head-c15 and top-c15) and ran both sign-offs. The top's (signoff-top-fourteenth)
says SIGNOFF OPEN, 27 checks passed, and open only under the four rows
of `signoff/pending` (slack, electrical, antenna, mutants), with their
figures: every check that reads the partition's typical view passes.
Every figure recorded in `runs/signoff.csv` for either level came out
equal, and the top's layout repeated top-c14's router counts on 8
threads where top-c14 routed on 12. The make stops at the geometry
check's known misses; `make check-timing` then gave the own timing
figures of top-c14-eco.

Thirteenth pass (`runs/top-thirteenth-pass.rst`): the top-level repairs
(the AHB bridge after hresetn; the slot control's decisions on head
status and header classes measured against the current NEXT_FRAME; the
gap timer's oldest frame modulo 2^16), each with a bench test that fails
on the RTL before it, and one layout of the top on that RTL, run top-c14
from synthesis to its ECO stage (top-c14-eco: global route overflow 641,
router 77 violations, the ECO stage's router 0). Its full `signoff run` (signoff-top-thirteenth at 0488bd0, picture
above) said SIGNOFF FAIL with 24 checks passed: the routing check, the
kit's main DRC rules and LVS find no error, the clock pin slew is met
(the clocks check failed only on its emptied pending row, now removed),
and the SDC check failed on one item, hresetn without a port budget,
which the project's configuration now gives (the requirements' AHB 10
ns; the locked port list does not name hresetn, which had none while it
entered through a synchroniser). Run again on the same layout with
that budget and without the clocks row, `signoff run --only sdc,clocks`
passes both (sdc 35 of 35, clocks 18 of 18). So 26 checks are without
error on this layout; it is not signed off. Open under their rows: setup -0.493 ns
at the slow corner (119 endpoints), one capacitance miss (312.8 fF
against 300 fF), 26 antenna nets, mutants 25 of 30. Hold, recovery and
removal are met in every mode and corner.

The previous layout's full `signoff run` (signoff-top-twelfth at a9ced95,
`runs/top-twelfth-pass.rst`) read the ECO stage's layout of run
top-c13f-route (run top-c13f-eco, RTL of b01729d): the routing check, the kit's main DRC rules and LVS find no
error, and 25 checks pass once their emptied pending rows are removed
(the run itself, with those rows still in, said SIGNOFF FAIL, 22 passed;
failed routing, drc and lvs for want of anything under them; with the
rows removed, `signoff run --only routing,drc,lvs` passes all three). Open under
their rows: setup -0.521 ns at the slow corner (190 endpoints, intake
lane 1's read pointer to bank port 4's write word worst); three slew
misses (2.618 ns against 2.507 ns); 35 antenna nets; clock pin slew over
150 ps at 4 pins of the bridge's hclk leaf nets (717 ps); mutants 25 of
30. Hold and reset recovery are met in every mode and corner. The
previous full sign-offs of this RTL: signoff-top-eleventh (top-c13e-eco)
setup -0.708 ns, routing check 190, DRC 11, LVS 21 shorts;
signoff-top-tenth (top-c13c-eco) setup -0.646 ns, routing 227, DRC 43,
LVS 31 shorts; signoff-top-ninth (top-c12-eco) setup -1.856 ns, routing
345, DRC 52, LVS 15 shorts.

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

Run top-c13f (a9ced95, merged: each memory's sides closed to cells for
5 um, the bridge left out of the placement seed) then overflowed by 456
tracks, its router left 21 violations and the ECO stage's router none.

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
a failing gate-level simulation of the partition's sign-off, the one
at b01729d (the register unit's read selects) from the flat timing of
top-c10-eco2 (-0.890 ns on the register read's bound), and the top-level
repairs of the thirteenth pass, each with a bench test that fails on the
RTL before it (`runs/top-thirteenth-pass.rst`): the AHB bridge released
by hresetn itself, so that a transfer taken at the first hclk edges
after hresetn rises completes normally (88c958e), and the slot control's
decisions taken only on head status and header classes measured against
the current NEXT_FRAME, with the gap timer's oldest frame ordered modulo
2^16 (9d635a0).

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
top-c13e-route it left 235 and 194, and on top-c13f-route none; since 496fa9c it resizes drivers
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
  from the routed layout, one corner a session; SIGNOFF PASS
  (signoff-head-fourteenth, built by `make signoff` from an empty build
  folder).
- `make signoff` from an empty build folder builds every level and all
  three partition views before the top's sign-off, and runs under
  make -j (`runs/make-signoff-clean.rst`). Every target that runs the
  top's full sign-off waits for the partition's sign-off of its current
  layout, which `make ci` holds in the make order check;
  `make -j2 signoff-top` from an empty build folder ran the partition's
  sign-off first and the top's then passed levels, LVS, power and record
  (`runs/make-signoff-top-clean.rst`).
- The top-level repairs of the thirteenth pass, each with a bench test
  that fails on the RTL before it and passes now (bench 21 of 21 in
  signoff-top-thirteenth).
- The top from RTL to a routed layout and GDS, with full `signoff run`s in
  every mode and corner. On the ECO stage's layout of top-c15-route
  (signoff-top-fourteenth, the current RTL and flow, from `make signoff`)
  27 checks find no error: lock, design, size, structure, equivalence,
  crossings, bench, placement, parasitics, power, corners, grid,
  gate-level simulation, coverage, constraints, exceptions, IR drop,
  macros, RTL, levels, goals, record, routing, DRC (the kit's main
  rules), LVS, SDC and clocks; every clock item (clock pin slew 87.6 ps
  at the typical corner, port register skew) passes. Reset recovery and removal and hold are met there in
  every mode and corner.
- The top's scan chains: the scan flush passes on every chain of both
  levels on top-c15-eco and top-c14-eco (`make scan-flush`, 12 chains of
  the top).
- Boundary hold and TopMetal2 spacing (own checks) pass on top-c15-eco
  and top-c14-eco;
  the four-state check passes on the RTL and with the partition's
  netlist.
- CI (`.ci/run` with an empty HOME, in a clean clone of c3e2043, beside
  the layout run of `runs/make-signoff-top-clean.rst`): exit status 0 in
  3,711 s on 15 cores, the make order check and its self-test among its
  steps; its top mutants run reports 25 of 30 under the mutants row, as
  the full sign-off does.

Open (the top; signoff-top-fourteenth on top-c15-eco at 8d8ecc5 and
signoff-top-thirteenth on top-c14-eco, RTL of ef23ec8, with equal
figures; `runs/make-signoff-clean.rst`, `runs/top-thirteenth-pass.rst`):
- Slack (sign-off, by the partition's views): setup -0.493 ns at the
  slow corner (119 endpoints; the frame output's word count to bank 0's
  A_MEN worst; -0.521 ns at 190 on top-c13f-eco). The ECO stage read
  -0.492 ns on the routed database and -0.663 ns on its repaired layout;
  a trial setup repair in the ECO stage gained 0.21 ns before its router
  and kept 0.025 ns after it: the ECO router's wires set this figure.
- Electrical: one capacitance miss at the slow corner (312.8 fF at a
  hold delay cell's output, limit 300 fF), found after the ECO stage's
  router had run.
- Antennas: 26 nets over the ratio (worst 359.81 on Metal5).
- Flat timing (own check, `make check-timing` on top-c15-eco and on
  top-c14-eco, with equal figures): setup at
  the slow corner -0.238 ns on clk_core (40 endpoints, the slot control's
  frame registers from next_after); hold at the fast corner -0.048 ns on
  clk_core (14, C2's write data) and -0.006 ns on clk_div4 (2); in shift
  and capture -0.286 ns (slow) and -0.187 ns (fast) on scan_clk (the
  FIFO acknowledge synchroniser in u_head1). Hand-off: clk_div2 to
  clk_div4 hold -0.006 ns at the fast corner (`runs/rdr_top_handoff.rst`).
  Clock trees: clk_core top sinks 2.755 to 3.815 ns, skew 0.688 ns;
  clk_div2 top sinks 3.008 to 4.213 ns, skew 0.831 ns, 1.213 ns through
  the hierarchy; clk_core to clk_div2 0.889 ns (limits 3.0, 5.1, 0.6 and
  0.8 ns). The own clock slew check judges nothing: no SDC sets a
  clock-path slew limit.
- Geometry (own check): the top's final utilization outside the
  partitions is 58.04% (58.29% on top-c13f-eco), over the check's 58.0%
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
| Coverage, lines and branches, rdr_top | 90% | 99.0%, 98.0% | signoff-top-thirteenth | 0488bd0 |
| Coverage, lines and branches, rdr_head | 90% | 98.9%, 96.9% | signoff-head-twelfth | b01729d |
| Mutants caught (all, control), rdr_top | 26 of 30, 14 of 20 | 25 of 30, 15 of 20 (16 of 20 in signoff-top-twelfth) | signoff-top-thirteenth; signoff-top-twelfth | 0488bd0 (RTL ef23ec8); a9ced95 (RTL b01729d) |
| Mutants caught (all, control), rdr_head | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | signoff-head-twelfth | b01729d |
| rdr_head full sign-off | SIGNOFF PASS | SIGNOFF PASS (layout rebuilt by `make signoff` from an empty build folder, every recorded figure as on the layout of 201417d) | signoff-head-fifteenth; signoff-head-fourteenth; signoff-head-thirteenth; signoff-head-pass | c3e2043; 8d8ecc5; ef23ec8; 201417d |
| rdr_head setup, every mode and corner, sign-off | 0 or better | +0.367 ns (func, slow) | signoff-head-pass | 201417d |
| rdr_head hold, every mode and corner, sign-off | 0 or better | +0.023 ns (shift and capture, fast) | signoff-head-pass | 201417d |
| rdr_head DRC, LVS, IR drop | no error, 1.5% | 0, pass, 0.058% | signoff-head-pass | 201417d |
| rdr_top full sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 27 passed (routing, DRC, LVS, SDC and clocks among them); slack, electrical, antenna and mutants open under their pending rows; signoff-top-thirteenth on top-c14-eco said SIGNOFF FAIL, 24 passed, before hresetn's port budget and with the clocks row still in | signoff-top-fifteenth (`make signoff-top`, run top-c16-eco); signoff-top-fourteenth (`make signoff`, run top-c15-eco); signoff-top-thirteenth (top-c14-eco) | c3e2043; 8d8ecc5; 0488bd0 |
| rdr_top DRC, LVS, IR drop | no error, 1.5% | DRC 0 with the kit's main rules, extra rules not run; LVS clean; IR drop 0.38% (VSS); the same DRC and LVS on top-c13f-eco; on top-c13e-eco DRC 11, LVS 21 shorts | signoff-top-thirteenth; signoff-top-twelfth; signoff-top-eleventh | 0488bd0; a9ced95; 496fa9c |
| rdr_top setup, slow, placed | no worse than -0.42 ns | -0.197 ns (+0.044 ns at b37b381 with the timing-driven placer) | top-c2-place | 9a4aae8 |
| Partition utilization | 54% | 54.4% at floorplan, 61.2% routed | geometry check; signoff-head-pass | 201417d |
| Top utilization outside partitions | 50% | 50.29% at floorplan; 58.04% routed, over the own check's 58.0% (58.29% on top-c13f-eco, 57.82% on top-c12-eco) | geometry check on top-c15-eco; on top-c14-eco | 8d8ecc5; 0488bd0 (RTL ef23ec8) |
| rdr_top setup after the clock tree, flow's report | 0 or better | +0.051 ns | top-c2-cts | 3d93697 |
| rdr_top global route overflow | 0 | 641 tracks on top-c14-grt; 456 on top-c13f-grt; 652 on top-c13e-grt; 1,474 on top-c13-grt; 892 on top-c12-grt | top-c14-grt; top-c13f-grt; top-c13e-grt; top-c13-grt; top-c12-grt | ef23ec8; a9ced95; 24c1e5b; b60d375; b01729d |
| rdr_top detailed route violations | 0 | 0 in the routing check after the ECO stage (77 after the flow's 8 iterations, 0 after the ECO stage's 9), 26 antenna nets; 0 and 35 on top-c13f-eco; 190 and 35 on top-c13e-eco | signoff-top-thirteenth (top-c14-eco); signoff-top-twelfth (top-c13f-eco); signoff-top-eleventh | 0488bd0; a9ced95; 496fa9c |
| Clock period, all setup and hold at both levels, extracted | 118 MHz | rdr_head met; rdr_top setup -0.493 ns (slow, 119 endpoints; typical and fast met, outputs met), recovery and removal met, hold met in every mode (sign-off); -0.521 ns on top-c13f-eco, -0.708 ns on top-c13e-eco | signoff-head-thirteenth; signoff-top-thirteenth | ef23ec8; 0488bd0 |
| Insertion delay and skew (3.0 / 5.1 / 0.6 / 0.8 ns) | the specification's | clk_core top sinks 2.755 to 3.815 ns, skew 0.688 ns; clk_div2 top sinks 3.008 to 4.213 ns, skew 0.831 ns, through the hierarchy 1.213 ns; clk_div4 0.268 ns in each partition; hclk 0.754 to 1.025 ns, skew 0.159 ns (flat, func, slow); on top-c13f-eco clk_core 2.755 to 4.120 ns, skew 0.990 ns | check-timing on top-c15-eco and on top-c14-eco (equal); on top-c13f-eco | 8d8ecc5; 0488bd0; a9ced95 |
| Clock pin slew (150 ps, typical) and port register skew, sign-off | the specification's | slew 87.6 ps at worst (u_ahb_bridge's hrdata[0]), 0 of 8,918 pins over; port register skew met (clk_core 0.363 ns at the slow corner); on top-c13f-eco 717 ps at 4 of 8,984 pins | signoff-top-thirteenth; signoff-top-twelfth | 0488bd0; a9ced95 |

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
levels, the floorplan target check, and the make order check with its
self-test (every target that runs the top's full sign-off has the
partition's full sign-off, on the partition's current layout, among its
prerequisites). `make model` runs the Murphi
models. `make signoff` builds both levels, the partition's three timing views
(one corner a session) and runs the sign-off command at both, the
four-state check, the scan flush, and the project's own timing and
geometry checks with their self-tests; it may run with -j (two jobs
took 199 minutes from an empty build folder on 15 cores).
`make signoff-top` runs the partition's sign-off first, since the top's
levels, LVS and power checks read that run; the partition's sign-off
(`make signoff-head`, stamp `build/signoff/rdr_head.judged`) runs again
only when the content of what it judges has changed, and a failed run
runs again. make stops at
the first check that fails, so `make -k signoff` runs every check past
a miss. `scripts/layout_image.py`
draws the layout pictures in `runs/`.
