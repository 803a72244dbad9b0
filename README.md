# Levanger-RDR

Levanger-RDR is the helical-scan read data recovery block of a tape drive
controller, in IHP SG13G2 at 118 MHz. Four head-channel partitions
(`rdr_head`, one hardened block placed four times) find sync, check each
header, correct each payload with an RS(140,128) C1 decoder and stage the
fragments. The top level (`rdr_top`) keeps the best copy of every block in
eight 512x64 banks, corrects missing blocks with RS(128,112) C2 erasure
decoding and streams frames on a 64-bit valid/ready port. Registers are on
AHB-Lite, and a 144-bit write path passes through in three clk_core stages.

![rdr_top routed, from the GDS of run top-c2-route4 (commit 16bbcb7): the four partitions along the south edge, bank row 0 with the quality table at its centre, the bank channel, bank row 1 and the north band](runs/rdr_top_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The partition `rdr_head` is signed off: its full `signoff run` says
SIGNOFF PASS, every check in every mode and corner
(`runs/signoff-head-pass.rst`, figures in `runs/signoff.csv`). The top
`rdr_top` is not signed off.

The top now has a routed layout and a GDS (run top-c2-route4, commit
16bbcb7; picture above) and its first full `signoff run`
(`runs/signoff-top-first.rst`). The layout is a first pass, dirty as it
stands: global routing left 1,652 tracks of overflow, detailed routing
stopped after 8 iterations with 2,004 violations, the antenna repair and
the timing repairs after global routing are skipped, and 424 nets break
the antenna rule. Its timing misses by several nanoseconds where routes
were detoured around bank row 0, and its clock trees are not balanced
after routing (clk_core skew 1.81 ns at the slow corner against 0.6 ns).
Every failure of that run is listed in `signoff/pending` and below.

The overflow came down from 3,354 tracks to 1,652 this round
(`runs/grt-top-third.rst`): a wider routing margin under the partition
row with the read channel pins moved under the channels, wider gaps beside
the quality table, and no cells in the space under the table, whose
abstract leaves no vertical track over it.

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
- The top from RTL to a routed layout and GDS, with its first full
  `signoff run` (every mode and corner; its failures are listed below and
  in `signoff/pending`). Of its checks, these pass: lock, design, size,
  bench, equivalence, crossings, coverage, placement, grid, parasitics,
  gate-level simulation, corners, power, IR drop, exceptions,
  constraints, SDC, macros and RTL; structure passes with the lockup
  latches and the unread AHB inputs listed (`--only structure` at 9f7a2aa).
- The project's own checks have all run on the routed top (`make
  check-geometry`, `make check-timing`, `make scan-flush`), and the
  crossing-pair table exists (`runs/rdr_top_handoff.rst`).

Open (the top, run top-c2-route4 at 16bbcb7, `runs/signoff-top-first.rst`):
- Routing: 1,652 tracks of global route overflow and 2,004 detailed
  routing violations, most over and beside the quality table and over
  bank 1 and the intake band under it (sign-off's routing check: 436
  shorts). The memories' abstracts leave no vertical track over bank row
  0 below TopMetal1, and the wirelength placement still puts cells on both
  sides of it that are joined across it.
- Antennas: 424 nets over the ratio; the antenna repair is skipped, since
  each of its rounds routes the whole top again.
- Electrical and slack: the repairs after global routing are skipped, and
  nets detoured around bank row 0 are left unbuffered (a nand3_1 driving
  1,060 fF, slews up to 15 ns). Sign-off reads setup -8.65 ns (func, slow,
  AHB register read path) and hold -1.80 ns (at the SRAM inputs of bank 1,
  whose clock pin arrives at 5.1 ns); flat timing reads clk_core setup
  -6.31 ns and hold -1.62 ns at the slow corner.
- Clock trees after routing: clk_core skew 1.81 ns among the top's sinks
  (limit 0.6 ns) and insertion up to 5.15 ns (limit 3.0 ns); the fourth
  partition's divided clocks arrive about 0.7 ns after the other three's;
  scan_clk port skew 2.63 ns (limit 1.2 ns); clock pin slew up to 503 ps
  at the typical corner (limit 150 ps).
- Plain channels: the open core beside the partition row (390.72 um each
  side) and the gap east of bank 3 (59.84 um) hold almost no logic, so the
  geometry check takes them as plain channels over 50 um and fails.
- Scan flush: chain 10 of the top does not shift. The divider flops were
  stitched into it, though their clock stops in the test modes: the
  exclusion pattern missed their escaped names. The pattern is fixed
  (81861a2) and takes effect when the top is placed again.
- Flat timing: each session also fails on parasitics that leave out pins
  (35 at the top and 70 in the partition's netlist, "partly described
  nets"), which the checks count as a miss.
- Top mutants: 25 of 30 caught (bar 26), the same five survivors at
  7029725; each is judged unobservable, with the reason in
  `signoff/pending`.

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
| Coverage, lines and branches, rdr_top | 90% | 99.1%, 97.8% | signoff-top-first | 16bbcb7 |
| Coverage, lines and branches, rdr_head | 90% | 98.9%, 96.9% | signoff-head-pass | 201417d |
| Mutants caught (all, control), rdr_top | 26 of 30, 14 of 20 | 25 of 30, 15 of 20 | signoff-top-first | 16bbcb7 |
| Mutants caught (all, control), rdr_head | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | signoff-head-pass | 201417d |
| rdr_head full sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-head-pass | 201417d |
| rdr_head setup, every mode and corner, sign-off | 0 or better | +0.367 ns (func, slow) | signoff-head-pass | 201417d |
| rdr_head hold, every mode and corner, sign-off | 0 or better | +0.023 ns (shift and capture, fast) | signoff-head-pass | 201417d |
| rdr_head DRC, LVS, IR drop | no error, 1.5% | 0, pass, 0.058% | signoff-head-pass | 201417d |
| rdr_top full sign-off | SIGNOFF PASS | not signed off: structure (listed since), antenna, electrical, slack, clocks, routing and LVS fail, mutants open; DRC had not finished when this was written | signoff-top-first | 16bbcb7 |
| rdr_top DRC, LVS, IR drop | no error, 1.5% | DRC not finished when this was written; LVS 13 shorts; IR drop pass | signoff-top-first | 16bbcb7 |
| rdr_top setup, slow, placed | no worse than -0.42 ns | -0.197 ns (+0.044 ns at b37b381 with the timing-driven placer) | top-c2-place | 9a4aae8 |
| Partition utilization | 54% | 54.4% at floorplan, 61.2% routed | geometry check; signoff-head-pass | 201417d |
| Top utilization outside partitions | 50% | 50.14% at floorplan, 56.85% routed | geometry check on top-c2-route4 | 16bbcb7 |
| rdr_top setup after the clock tree, flow's report | 0 or better | +0.051 ns | top-c2-cts | 3d93697 |
| rdr_top global route overflow | 0 | 1,652 tracks (3,354 in top-c2-grt4, about 74,000 in the first run) | top-c2-grt6 | 42a489f |
| rdr_top detailed route violations | 0 | 2,004 after 8 iterations; 424 antenna nets | top-c2-route4 | 16bbcb7 |
| Clock period, all setup and hold at both levels, extracted | 118 MHz | rdr_head met; rdr_top setup -8.65 ns, hold -1.80 ns (sign-off, slow) | signoff-head-pass; signoff-top-first | 201417d; 16bbcb7 |
| Insertion delay and skew (3.0 / 5.1 / 0.6 / 0.8 ns) | the specification's | clk_core top sinks up to 5.15 ns, skew 1.81 ns; clk_div2 through the hierarchy 1.51 ns; clk_div4 0.89 ns (flat, func, slow) | check-timing on top-c2-route4 | 16bbcb7 |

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
