# Levanger-RDR

Levanger-RDR is the helical-scan read data recovery block of a tape drive
controller, in IHP SG13G2 at 118 MHz. Four head-channel partitions
(`rdr_head`, one hardened block placed four times) find sync, check each
header, correct each payload with an RS(140,128) C1 decoder and stage the
fragments. The top level (`rdr_top`) keeps the best copy of every block in
eight 512x64 banks, corrects missing blocks with RS(128,112) C2 erasure
decoding and streams frames on a 64-bit valid/ready port. Registers are on
AHB-Lite, and a 144-bit write path passes through in three clk_core stages.

![rdr_top placed with its clock tree, from the global routing database of run top-c2-route1 (commit 6c1fdeb); the partitions are drawn as outlines](runs/rdr_top_placed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The partition `rdr_head` is signed off: its full `signoff run` says
SIGNOFF PASS, every check in every mode and corner
(`runs/signoff-head-pass.rst`, figures in `runs/signoff.csv`). The top
`rdr_top` is not signed off.

The top's first global route had stopped at about 74,000 tracks of
overflow. Most of it came from a non-default rule that the clock tree
builder put on 49 root clock nets, which the global router charged about
300 tracks a tile, and the rest from a placement that spread C2 over both
ends of the partition row (`runs/grt-top-second.rst`). The tree is now
built without the rule, the partition channels are closed to cells, the
open core beside the partition row is held to 20% during global placement,
and the top is placed by wirelength. Its global route then left 5,901
tracks of overflow after 30 extra iterations (run top-c2-grt1, 3d93697)
and 3,354 after 15 (top-c2-grt4).
Placement repair left -0.197 ns at the slow corner and the clock tree
stage +0.051 ns with hold repaired (flow reports, top-c2-place and
top-c2-cts). The overflow was carried on to detailed routing for this
first full pass: the router was at 3,743 violations after 9 of its 15
iterations, levelling off, when it was stopped before its last iteration
(run top-c2-route1, 6c1fdeb). It writes no database before its last
iteration, so the top still has no routed layout, GDS or sign-off run.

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
- The top's placement at 118 MHz, the top's clock script (dividers at the
  centre, trunks, partition feeds, bypass delays, balance after the tree).

Open:
- The top's routing: global routing leaves 3,354 tracks of overflow
  (intake band near the centre, beside the quality table, and at the read
  channel input buffers on the south edge), and the repairs and the
  antenna repair of the global routing stage are skipped, to be done by an
  ECO stage on the routed layout. Detailed routing levelled off near 3,700
  violations and was stopped before its last iteration
  (`runs/grt-top-second.rst`); the remaining violations were not read. Until the top has a routed layout, none of
  its checks after the bench has run: GDS, DRC, LVS, slack, clocks, the
  flat timing and crossing-pair table, the skew figures, the TopMetal2
  spacing on its layout, the scan flush of its chains and its gate-level
  runs.
- Top mutants: 25 of 30 caught (bar 26); the five survivors are judged
  not observable, with the reason for each in `signoff/pending`.
- Top size: about 46,000 own logic cells against the ceiling of 34,000
  (`cells` in the top's locked limits), so the size check will fail at the
  top; C2 alone is about 17,600 cells. Nothing was padded or cut.
- Top skew: a trial of the top's tree read about 1.0 ns of skew on
  clk_core before repair, over the 0.6 ns goal.
- The project's own checks (`scripts/timing/` and `scripts/geometry/`, each
  with a self-test that feeds it a bad input, all in `make signoff`) have
  run on the partition (geometry: pass; scan flush: pass) but not on a
  routed top: the timing checks refuse to pass without the top's
  parasitics.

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
| Coverage, lines and branches, rdr_top | 90% | 99.0%, 97.8% | mut_top_final | 0a18ee3 |
| Coverage, lines and branches, rdr_head | 90% | 98.9%, 96.9% | signoff-head-pass | 201417d |
| Mutants caught (all, control), rdr_top | 26 of 30, 14 of 20 | 25 of 30, 15 of 20 | mut_top_final | 0a18ee3 |
| Mutants caught (all, control), rdr_head | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | signoff-head-pass | 201417d |
| rdr_head full sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-head-pass | 201417d |
| rdr_head setup, every mode and corner, sign-off | 0 or better | +0.367 ns (func, slow) | signoff-head-pass | 201417d |
| rdr_head hold, every mode and corner, sign-off | 0 or better | +0.023 ns (shift and capture, fast) | signoff-head-pass | 201417d |
| rdr_head DRC, LVS, IR drop | no error, 1.5% | 0, pass, 0.058% | signoff-head-pass | 201417d |
| rdr_top setup, slow, placed | no worse than -0.42 ns | -0.197 ns (+0.044 ns at b37b381 with the timing-driven placer) | top-c2-place | 9a4aae8 |
| Partition utilization | 54% | 54.4% at floorplan, 61.2% routed | geometry check; signoff-head-pass | 201417d |
| Top utilization outside partitions | 50% | 49.4% at floorplan | top-c2-place | 9a4aae8 |
| rdr_top setup after the clock tree, flow's report | 0 or better | +0.051 ns | top-c2-cts | 3d93697 |
| rdr_top global route overflow | 0 | 3,354 tracks (about 74,000 in the first run) | top-c2-grt4 | 80a3992 |
| rdr_top detailed route violations | 0 | 3,743 after 9 of 15 iterations (stopped) | top-c2-route1 | 6c1fdeb |
| Clock period, all setup and hold at both levels, extracted | 118 MHz | rdr_head met; top not routed | signoff-head-pass | 201417d |
| Insertion delay and skew (3.0 / 5.1 / 0.6 / 0.8 ns) | the specification's | not measured: the top is not routed | - | - |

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
