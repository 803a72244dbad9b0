# Levanger-RDR

Levanger-RDR is the helical-scan read data recovery block of a tape drive
controller, in IHP SG13G2 at 118 MHz. Four head-channel partitions
(`rdr_head`, one hardened block placed four times) find sync, check each
header, correct each payload with an RS(140,128) C1 decoder and stage the
fragments. The top level (`rdr_top`) keeps the best copy of every block in
eight 512x64 banks, corrects missing blocks with RS(128,112) C2 erasure
decoding and streams frames on a 64-bit valid/ready port. Registers are on
AHB-Lite, and a 144-bit write path passes through in three clk_core stages.

![rdr_top routed, from the GDS of run top-c3-route (commit 1df4744): the four partitions along the south edge, bank row 0 with the quality table at its centre, the bank channel, bank row 1 and the north band](runs/rdr_top_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The partition `rdr_head` is signed off: its full `signoff run` says
SIGNOFF PASS, every check in every mode and corner
(`runs/signoff-head-pass.rst`, figures in `runs/signoff.csv`). The top
`rdr_top` is not signed off.

The top has its second routed layout and GDS (run top-c3-route, commit
1df4744; picture above) and its second full `signoff run`
(`runs/signoff-top-second.rst`): SIGNOFF FAIL, with 22 checks passed,
DRC failed and seven checks open. This pass (`runs/top-fourth-pass.rst`)
read the failures of the first (run top-c2-route4, 16bbcb7,
`runs/signoff-top-first.rst`) and changed the clock script, the routing
layers and the repairs:

- the dividers and tree roots stand in the intake band; the memories'
  clock pins hang on the register trees behind buffers of their own; the
  partition feeds have repeaters; no clock net drives more than eight
  loads; scan_clk reaches the AHB tree in step with the core tree;
- the repairs after global routing run; clock nets keep off Metal2.

Against the first layout: global route overflow 1,209 tracks (from
1,652), detailed route violations 1,498 after 8 iterations (from 2,004),
sign-off setup -2.50 ns (from -8.65), hold in the functional mode met at
the slow corner (from -1.80 ns), slews up to 4.06 ns (from 14.9), no
fanout miss, scan_clk port skew met, 309 shorts (from 436), clk_core skew
0.95 ns (from 1.81), and the scan flush passes on every chain. The layout
still fails routing, antennas (410 nets), electrical limits, slack, clock
pin slew, LVS (the router's 11 shorts) and DRC (282 spacing violations
on the routing layers, where the router left its own); the mutant
score stays at 25 of 30. Every failure is listed in `signoff/pending` and
below.

An ECO stage on the routed top (`flow/rdr_top/eco.tcl`, target
`eco-rdr_top`) repairs antennas, slew and timing on the extracted layout
and then routes every net again, since the router cannot read the routed
wires back at off-grid pins (DRT-1010). Its first run on top-c3-route
(run top-c3-eco) left 1,313 router violations and 82 antenna nets against
1,498 and 410, but the new routes undid its timing repair (setup -1.79 to
-3.06 ns by its own extraction), so sign-off still reads the flow's final
layout and the stage is not part of the top's final target.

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
  every mode and corner. Of its checks, these pass on run top-c3-route:
  lock, design, size, structure, bench, equivalence, crossings, coverage,
  placement, gate-level simulation, grid, parasitics, power, corners,
  exceptions, constraints, SDC, IR drop, macros and RTL; in the clocks
  check every skew item passes, the clock pin slew does not.
- The top's scan chains: the scan flush passes on every chain of both
  levels (`make scan-flush` on top-c3-route).
- The project's own checks have all run on the routed top (`make
  check-geometry`, `make check-timing`, `make scan-flush`); utilization
  and TopMetal2 spacing pass, and the crossing-pair table is
  `runs/rdr_top_handoff.rst` (run top-c3-route).

Open (the top, run top-c3-route at 1df4744, `runs/signoff-top-second.rst`):
- Routing: 1,209 tracks of global route overflow, mostly horizontal in the
  intake band between x 1,000 and 2,600 um, where the configuration
  broadcast to the four partitions, their status outputs and the register
  read logic run east and west; 1,498 detailed routing violations after 8
  iterations, most on Metal4, Metal5 and TopMetal1 over bank 1 and in the
  gap between it and the quality table, against the memories' supply pins
  and straps (sign-off: 309 shorts). LVS finds 11 of those shorts, one of
  them between VDD and VSS at a cell (2313.60, 1082.97 um).
- DRC: 282 spacing and width violations on Metal2 to TopMetal1 in the
  back-end deck, at the router's violations; every other deck, the whole
  maximal rule set in flat mode included (1 h 53 min), is clean. This is
  the top's first complete DRC.
- Antennas: 410 nets over the ratio. The antenna repair after global
  routing stopped in its own incremental route (run top-c3-grt-c), so the
  repair moved to the ECO stage.
- Electrical: 50 pins over the slew limit at the slow corner (worst
  4.06 ns) and 80 over the capacitance limit (worst 451 fF), on nets led
  round bank row 0 after the repairs at global routing.
- Slack (sign-off, by the partition's views): setup -2.50 ns at the slow
  corner, 1,258 endpoints, on C2's bank write path (``write_round`` to
  ``wr_data``); hold -0.04 ns at the fast corner (31 endpoints, C2's
  locator); in the test modes hold -0.45 ns from ``scan_in[9]``, output
  hold at ``irq`` and removal at the divider reset synchroniser.
- Clock pin slew: 60 registers of C2 over 150 ps at the typical corner,
  worst 507 ps at ``u_c2/pair_odd[22]``, whose last tree buffer stands
  south of bank row 1 and its registers north of it. A trial that moved
  such buffers to their registers' middle (run top-c3-route-d) left 459 ps
  at 15 pins but lost 0.5 ns of setup elsewhere, and was not taken.
- Flat timing (own check): clk_core setup -1.92 ns; the partitions'
  outputs to the intake lanes miss hold at the fast corner by up to
  0.120 ns, which sign-off's timing by the partition's views does not
  see; clk_core skew 0.95 ns and clk_div2 through the hierarchy 0.99 ns
  against 0.6 and 0.8 ns; top insertion up to 4.0 ns against 3.0 ns;
  skew at the clk_core and clk_div2 crossings up to 1.25 ns, at C2's
  clock gates. The parasitics describe every pin, since the sessions
  read netlists that keep the antenna diodes
  (`runs/flat-timing-antenna-diodes.rst`).
- Plain channels: the open core beside the partition row (390.72 um each
  side), the gaps under banks 0 and 3 beside it, and the gap east of bank
  3 (59.84 um) hold almost no logic, so the geometry check takes them as
  plain channels over 50 um and fails.
- Top mutants: 25 of 30 caught (bar 26), the same five survivors; each is
  judged unobservable, with the reason in `signoff/pending`.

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
| Coverage, lines and branches, rdr_top | 90% | 99.1%, 97.8% | signoff-top-second | 1df4744 |
| Coverage, lines and branches, rdr_head | 90% | 98.9%, 96.9% | signoff-head-pass | 201417d |
| Mutants caught (all, control), rdr_top | 26 of 30, 14 of 20 | 25 of 30, 15 of 20 | signoff-top-second | 1df4744 |
| Mutants caught (all, control), rdr_head | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | signoff-head-pass | 201417d |
| rdr_head full sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-head-pass | 201417d |
| rdr_head setup, every mode and corner, sign-off | 0 or better | +0.367 ns (func, slow) | signoff-head-pass | 201417d |
| rdr_head hold, every mode and corner, sign-off | 0 or better | +0.023 ns (shift and capture, fast) | signoff-head-pass | 201417d |
| rdr_head DRC, LVS, IR drop | no error, 1.5% | 0, pass, 0.058% | signoff-head-pass | 201417d |
| rdr_top full sign-off | SIGNOFF PASS | SIGNOFF FAIL: DRC fails; mutants, routing, antenna, LVS, slack, clocks (clock pin slew) and electrical open; 22 checks pass | signoff-top-second | 1df4744 |
| rdr_top DRC, LVS, IR drop | no error, 1.5% | DRC 282 (routing layers only); LVS 11 shorts; IR drop pass | signoff-top-second | 1df4744 |
| rdr_top setup, slow, placed | no worse than -0.42 ns | -0.197 ns (+0.044 ns at b37b381 with the timing-driven placer) | top-c2-place | 9a4aae8 |
| Partition utilization | 54% | 54.4% at floorplan, 61.2% routed | geometry check; signoff-head-pass | 201417d |
| Top utilization outside partitions | 50% | 50.14% at floorplan, 56.94% routed | geometry check on top-c3-route | 1df4744 |
| rdr_top setup after the clock tree, flow's report | 0 or better | +0.051 ns | top-c2-cts | 3d93697 |
| rdr_top global route overflow | 0 | 1,209 tracks (1,652 in top-c2-grt6, 3,354 in top-c2-grt4, about 74,000 in the first run) | top-c3-grt-c, top-c3-route | d25d65a, 1df4744 |
| rdr_top detailed route violations | 0 | 1,498 after 8 iterations (2,004 in top-c2-route4); 410 antenna nets | top-c3-route | 1df4744 |
| Clock period, all setup and hold at both levels, extracted | 118 MHz | rdr_head met; rdr_top setup -2.50 ns (slow), hold -0.04 ns (func, fast) and -0.45 ns (shift and capture, slow) (sign-off) | signoff-head-pass; signoff-top-second | 201417d; 1df4744 |
| Insertion delay and skew (3.0 / 5.1 / 0.6 / 0.8 ns) | the specification's | clk_core top sinks 2.69 to 4.00 ns, skew 0.95 ns; clk_div2 through the hierarchy 0.99 ns; clk_div4 0.35 ns; partition sinks up to 3.77 ns (flat, func, slow) | check-timing on top-c3-route | 1df4744 |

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
