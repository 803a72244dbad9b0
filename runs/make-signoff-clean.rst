make signoff from an empty build folder
=======================================

Command and inputs
------------------

At commit 8d8ecc5, with ``build/`` empty and ``NUM_CORES`` at its
default of 8::

    make -j2 signoff SIGNOFF_CORES=7

It started at 15:35 and ended at 18:54 (198.7 minutes). The make stopped
on the geometry check's known misses (below) before it started
``check-timing``; ``make -j2 check-timing`` then ran on the same build
folder (19:11 to 19:15).

Stages (from the make log)
--------------------------

=========================  ==========  =========================================
Stage                      Seconds     Result
=========================  ==========  =========================================
rdr_head synthesis to ECO  1,251       run head-c15
rdr_head views             (3 runs)    slow, typical and fast, one corner a session
rdr_head sign-off          (beside     SIGNOFF PASS rdr_head: 30 passed; not
                           the top)    applicable: frozen, rebuilt, levels, faults
rdr_top synthesis          74
rdr_top floorplan          18
rdr_top global placement   29
rdr_top placement          1,452
rdr_top clock tree         475
rdr_top global route       1,214       overflow 641 (run top-c15-grt)
rdr_top detailed route     3,364       router 77 after 8 iterations (top-c15-route)
rdr_top final              230
rdr_top ECO stage          1,153       router 0 after 9 iterations; its own timing
                                       of the repaired layout setup -0.663 ns,
                                       one capacitance miss, 26 antenna nets
                                       (top-c15-eco)
rdr_top ECO final          259
rdr_top sign-off           about 2,250
=========================  ==========  =========================================

Sign-off (signoff-head-fourteenth, signoff-top-fourteenth)
----------------------------------------------------------

``SIGNOFF PASS rdr_head: 30 passed``.

``SIGNOFF OPEN rdr_top (not signed off): 27 passed; open: mutants,
antenna, slack, electrical``. Each of crossings, corners, power,
parasitics, clocks, sdc, exceptions, constrained, size, gatesim (synth
and final) and rtl passes, with the partition's typical view read at
the typical corner. The four open checks fail only on items under their
rows in ``signoff/pending``, with the figures there:

- slack: setup -0.49346 ns at the slow corner, u_frame_out/word_count[8]
  to u_bank_port0/u_bank/u_macro/A_MEN; 119 of 18,860 endpoints miss,
  by 22.06 ns in all;
- electrical: one capacitance miss, hold19389/X 312.8 fF (at most 300)
  at the slow corner;
- antenna: 26 nets, among them _013408_ on Metal5 at _147955_/A2 (ratio
  359.81, at most 200);
- mutants: 25 of 30 caught (bar 26), control 15 of 20.

Every figure that ``runs/signoff.csv`` holds for either level (from
signoff-head-thirteenth and signoff-top-thirteenth) equals this run's
figure for it, in the comparison of the two reports' figures.

Own checks on this build
------------------------

- Four-state check (RTL, and with the partition's netlist): PASS.
- Scan flush: PASS, both levels (12 chains of the top).
- Floorplan check of the partition: 0 failures.
- Geometry: FAIL on rdr_top's final utilization (58.04% against 58.0%)
  and on rdr_top's plain channels (6 of 14 judged gaps wider than
  50 um); the partition's utilization, channels and TopMetal2 and the
  top's floorplan utilization and TopMetal2 pass; the self-tests pass.
- Timing (``make -j2 check-timing``): FAIL on flat timing (setup -0.238
  ns on clk_core at the slow corner, 40 endpoints; hold -0.048 ns on
  clk_core, 14, and -0.006 ns on clk_div4, 2, at the fast corner; in
  shift and capture -0.286 ns slow and -0.187 ns fast on scan_clk, at
  u_head1's FIFO acknowledge synchroniser), hand-off (clk_div2 to
  clk_div4 hold -0.006 ns at the fast corner) and clock trees (clk_core
  insertion 3.815 ns over 3.0, skew 0.688 ns over 0.6), the same figures
  as on top-c14-eco; boundary
  hold passes; the clock slew check prints PASS but judges nothing, since
  no SDC sets a clock-path slew limit; the self-tests pass.
