Top, seventh pass: the worst paths of top-c5-route, bank read chains and a seed that holds
==========================================================================================

The sign-off of run top-c5-route (``runs/top-sixth-pass.rst``) missed
setup by 4.51 ns on C2's coefficient broadcast and by 3.07 ns from an
intake lane into the slot control, and its global route overflowed by
2,622 tracks, 977 of them in horizontal edges of the bank channel between
x 1,600 and 3,200 um. This pass changed the RTL for both paths and for
the bank channel's wires, placed the partitions' reset release and the
banks' read registers at their pins, and found why the placement seed had
no effect.

Partition sign-off renewed
--------------------------

The top's levels check failed on top-c5-route because the partition's
own sign-off record predated the top's RTL changes (the partition is
tested where it stands, by the top's bench). ``signoff run
signoff/rdr_head.toml`` on the current files said SIGNOFF PASS, 29 checks
(figures in ``runs/signoff.csv``), and ``signoff run signoff/rdr_top.toml
--only levels`` then passed on the layout of top-c5-route. It was run
again on the RTL of this pass (run signoff-head-renewed, at b2569e0):
SIGNOFF PASS, 29 checks.

The four wires that touch the partition's edge in LVS
------------------------------------------------------

LVS of top-c5-route found four top wires touching the partition's own
Metal3 and Metal5. The detailed router's own violation report lists each
of them as a short with the partition instance: net20593 runs on Metal3
from x 1,072.70 to 1,123.35 um at y 1,026.38 um inside u_head0, and top
Metal5 and TopMetal1 wires with their TopVia1 stand inside u_head3's
outline by its read channel pins, over its TopMetal1 supply pin. The
abstract covers Metal1 to TopMetal1 from 4.8 um to 792.96 um of the
partition's width at every height, so these are unresolved routing
violations, not a fault of the abstract.

RTL changes, each with its reason
---------------------------------

=================================  =========  ===============================================
Path or figure                     top-c5     Change
=================================  =========  ===============================================
u_c2/u_locator/coef_index[0] to    -4.51 ns   Each C2 lane registers coef, coef_index and
u_c2/g_lane[4].u_lane/value[23]               coef_first beside itself on a clock gated by
(clk_div2)                                    coef_valid; the accumulate's gate and
                                              result_valid follow a cycle later. C2 takes
                                              one clk_div2 cycle more a frame (unit bench
                                              1,619 to 1,620 cycles at 16 erasures, limit
                                              2,600). 298 flip-flops added.
u_intake3/hdr_frame[9] to          -3.07 ns   The slot control chooses next_frame and
u_slot_ctl/next_after[13]                     next_after from registers, one added to each
(clk_core)                                    candidate before the choice, with the bind
                                              only gating the update; the gap and close
                                              timers keep their zero in a register. 35 to
                                              17 cell levels on that path in a trial
                                              synthesis; a k-induction proof against the
                                              previous RTL shows every output equal.
Global route, bank channel         977 of     Each bank port adds its read word to C2's or
                                   2,622      the frame output's chain of OR gates only for
                                   tracks     that reader's own reads; one 64-bit word runs
                                              along the channel for each chain.
=================================  =========  ===============================================

The unit benches and both levels' benches pass on the merged RTL
(``make unit``: 5 of 5; ``signoff run signoff/rdr_top.toml --only
lock,design,bench``: 21 of 21), with the same bench figures as before
(bench_c1_interval 55, bench_commit_cycles 4, bench_c2_cycles 9,
bench_slot_cycles 910, bench_frames_per_ms 13.93).

The seed had no effect
----------------------

The flow's global placement script adds -force_center_initial_place,
which gathers every cell at the die centre before the Nesterov placement.
Two runs of the same netlist from different seeds (the placement of
top-c3 and top-c4, and that of top-c5) gave the same global placement to
the last database unit. So the placement of top-c5-route was not the
seed's: it started with every cell at the centre. The last pass's
statement that global placement "moves the seeded cells on" is wrong;
it never saw them. ``flow/rdr_top/place_seed.tcl`` now takes that option
out of the flow's call, and the seed holds: global placement took 12 to
14 s from it, and the placement repair ended with setup met.

Global route trials
-------------------

=======================  ==========================================  ==========
Run                      Start of global placement                   Overflow
=======================  ==========================================  ==========
top-c5-grt               every cell at the centre (old RTL)          2,622
top-c6-grt               every cell at the centre; read channel      stopped
                         inputs with 0.6 ns less hold budget
top-c7-grt               every cell at the centre                    5,081
top-c7-grt-fresh         the placer's quadratic initial placement    6,835
top-c8-grt-seed4         seed of top-c3/top-c4, kept                 7,476
top-c8-grt               seed of top-c5 (its own placement), kept    1,794
=======================  ==========================================  ==========

The overflow of the same netlist ranges from 1,794 to 7,476 tracks by the
start alone. top-c8-grt overflows by Metal2 46, Metal3 375, Metal4 265,
Metal5 944, TopMetal1 164: 486 in horizontal edges of the bank channel,
374 in the intake band, 374 vertically over bank row 0 (212 of them at x
1,200 to 1,600 um) and 340 horizontally over bank row 0.

top-c6-grt gave the read channel inputs 0.6 ns less hold budget in the
flow's session, for the shift and capture hold miss at rd1_data[7]
(-0.51 ns). Two more delay cells on each of the 72 inputs had no rows
near their pins, which face the die's south edge outside the core rows:
35 hold buffers failed legalization at the clock tree (DPL-0036), and
with a reach of 1,000 by 600 um, 3 of the partition antenna diodes at
global route. The change was taken back; that hold miss stays open.

The bank ports' read registers stood up to 2 mm from their banks in
top-c5-route (bank 3's read_word[21] at x 1,375 um), pulled by their
readers, and the placement repair of top-c7-grt ended at -0.37 ns on
them. Each is now put in front of its memory's data output pin after
global placement (``flow/rdr_top/place_read_registers.tcl``, 521
registers), and each partition's reset release register and its
multiplexer at the partition's rst_n pin
(``flow/rdr_top/place_release.tcl``).

Run top-c8-route
----------------

The global route of top-c8-grt went on to detailed routing with the
flow's 8 iterations on 14 threads (31 minutes): 71,118, 24,201, 20,991,
1,889, 362, 220, 176 and 157 violations (top-c5-route: 851 after the
same 8). Of the 157, 119 are shorts, 35 metal spacing and 3 cut spacing.
The repairs after global routing ended with setup at -3.183 ns on one
scan path into u_slot_ctl/wait_ahead[1] (SCD), timed on the functional
clocks in the flow's session, and hold repaired on 2,643 endpoints.

Sign-off of top-c8-route (signoff-top-fifth)
--------------------------------------------

``signoff run signoff/rdr_top.toml -j 8 --record`` on the layout of
top-c8-route, with the kit's main DRC rules (the extra rules not run, as
at a release), in 28 minutes: SIGNOFF FAIL, 22 checks pass (lock,
design, size, structure, equivalence, bench, crossings, coverage,
placement, gate-level simulation, grid, parasitics, power, corners,
exceptions, constraints, SDC, macros, IR drop, RTL, levels, goals).

* LVS failed on one item only: the pending row for the partition's edge
  had no failure under it, since no top wire touches the partition's
  metal on this layout. The row is removed, and ``signoff run
  signoff/rdr_top.toml --only lvs`` on the same layout (in 16 minutes)
  then says OPEN, 11 of 12 items: the shorts item finds 7 shorts (VDD and
  VSS at the cell _088634_), under the pending row.
* Routing: 50 shorts and the router's spacing violations, gathered at
  the quality table's north edge near x 2,000 um, y 1,329 um, at bank
  row 1's south edge near x 1,980 um, at x 1,461 um by bank row 0, and on
  one net at u_head1's north edge by its pins.
* DRC: 18 violations (M5.b 7, M4.b 4, TM1.b 3, M2.b 2, M4.e 2) at those
  places; the front-end and wells decks find nothing.
* Antenna: 321 nets over the ratio (456 on top-c5-route).
* Slack: setup -3.74 ns at the slow corner from u_c2/pair_even[55]
  (clk_core) to u_c2/g_lane[6].u_lane/syndrome[11] (clk_div2), 842
  endpoints; reset recovery -2.89 ns from u_rst_ctl/core_release_n to
  C2's locator, 2,204 endpoints; hold -0.040 ns at the fast corner on 3
  endpoints; in shift and capture hold -0.096 ns at the fast corner
  (u_ahb_bridge/reg_wdata[0] to u_regs/track_span[0], 19 endpoints).
  Neither path that the RTL changes addressed appears, nor the read
  channel inputs' hold miss.
* Clocks: clock pin slew 453 ps at the typical corner at 21 of C2's
  registers; port skew on scan_clk 1.256 ns against 1.2 ns at 32 of C2's
  new coefficient registers.
* Electrical: 94 slew and 28 capacitance misses at the slow corner.
* Mutants: 25 of 30 (bar 26), control 15 of 20; the same five survivors.
* Power 104.9 mW: the top's own cells 67.3 mW (65.5 mW on top-c5-route)
  and the four partitions at their own run's 9.385 mW each, which the
  power figure counts now that the levels check takes the partition's
  run.

The project's own checks on top-c8-route: the scan flush passes on every
chain; TopMetal2 spacing passes; utilization passes at floorplan (50.19%)
and fails after routing (58.06% against the check's accepted 58.0%);
plain channels fail as before; flat timing fails (clk_div2 setup -3.07
ns, clk_core setup -1.36 ns, reset recovery -2.35 ns, hold -0.181 ns in
C2's coefficient copies at the fast corner, and hold misses in shift and
capture inside partition 0's FIFO synchroniser, -0.49 ns); the crossing
pair table is ``runs/rdr_top_handoff.rst``.

What is left and why
--------------------

* C2's pair words (pair_even, pair_odd, clk_core registers) still reach
  the eight lanes' syndrome registers (clk_div2) across the die in one
  core cycle; the lanes stand in all nine 500 um columns of the die.
* The core family's reset leaves one release register for the whole top
  (the partitions have their own); its tree to C2 misses recovery by
  2.89 ns.
* C2's new coefficient registers hang on a gated clock whose tree spans
  the eight lanes: insertion up to 5.29 ns on clk_div2.
* The ECO stage was not run on this layout; on top-c5-route its antenna
  diodes found no free site within the legalizer's reach.

ECO stage on top-c8-route (trial, top-c8-eco)
----------------------------------------------

On top-c5-route the ECO stage's antenna repair placed 255 diodes and 25
of them found no free site within its own legalizer reach (DPL-0036),
and the stage stopped (run top-c5-eco). ``flow/rdr_top/eco.tcl`` now
legalizes the diodes with a reach of 1,000 by 600 um when the repair's
own pass fails. On top-c8-route the stage then ran to its end (8
threads, about 32 minutes): from 321 to 22 antenna nets after its routing,
slew and capacitance misses from 94 and 28 to 45 and 16 at the slow
corner, hold met at both corners by its own timing, setup -3.39 ns by
its own estimate; but the detailed router, routing the 1,632 changed and
898 new nets among the kept wires, left 796 violations after its 8
iterations (38,863, 4,057, 3,471, 1,155, 1,012, 936, 845, 796), against the
flow's 157. The layout was not taken and not signed off.
