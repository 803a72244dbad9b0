Top ECO: slew and capacitance repair
====================================

The ECO stage of trial top-c8-eco2 routed its changed nets in the flow's
own guides and ended at 81 router violations with hold met, but it left
74 slew and 25 capacitance misses at the slow corner. This run
(top-c8-eco3) finds out, pin by pin, why they were left and repairs them
in the stage.

Cause
-----

A copy of the stage was stopped after its antenna repair on the flow's
layout of run top-c8-route, and every pin over a limit was traced to its
net and driver. The timer counted 97 slow slew pins and 30 slow
capacitance pins (the antenna repair had added three diode pins) on 74
nets. No net was a clock net, and no driver was marked dont-touch, but the
nine nets that had a new diode were, by the stage itself, kept out of the
design repair:

==========================================  ====  ==========================
Driver of the net that misses               Nets  Why the repair left it
==========================================  ====  ==========================
single-size cell (nand3_1, xnor2_1,         20    no stronger size, and the
o21ai_1) on a net that the router led             buffer plan saw a short
round congestion, up to 4.9 ns and 363 fF         Steiner net
hold delay cell dlygate4sd3_1, 310 to       9     no delay cell drives more
472 fF                                            than 300 fF; three were
                                                  resized to buffers
buf_1, inv_1 or sdfrbpq_1 over 300 fF,      17    a capacitance miss alone is
up to 471 fF                                      not repaired by resizing
nor2_2, the largest size, at 355 fF         1     as for single-size cells
o21ai_1, nand3_1 or nand2_1 at a memory     15    the memory's own limit
input 63 to 170 um away, 0.60 to 0.84 ns          (0.595 ns slow, 0.38 ns
                                                  fast); short Steiner net
buf_8 or nand2_2 to loads 0.7 to 2.0 mm     10    the wire, not the driver:
away, partition pins or the C2 hold gate          2.6 to 3.4 ns at the far
                                                  end only
partition output pin to a top cell          2     the driver is a macro pin
==========================================  ====  ==========================

The design repair finds each miss on the extracted wires, but it plans its
buffers on a Steiner estimate of the net, which is far shorter than the
route of a net that the router took round the intake band or the bank
rows: it inserted one buffer and resized five cells. The timer counts
pins, a driver and each of its loads, and the repair counts nets and
leaves out the nine diode nets, so 73 pins against 48 nets. "Inserted 1 buffers in 62 nets" counts every net that the
repair took up, whether or not it changed it.

The repair also resized three hold delay cells (hold19009, hold19122,
hold20943) into sg13g2_buf_2, since a buffer has the same function. That
took the hold delay out of their paths: fast hold went from -0.199 to
-0.775 ns at ``u_c2/g_lane[6].u_lane/syndrome[84]``, whose data path runs
through hold19009. The capture clock of that path runs through
``wire17457``, a buf_16 on the clock net ``clk_div2_top``. It is not a
repair buffer of the ECO stage: the clock tree synthesis of the flow
inserted it with its long-wire repair (``Found 2 long wires``, ``Inserted
2 buffers in 2 nets`` in the clock tree log), and it is in the clock tree
database already. Its clock path was the same before and after the
design repair.

Changes
-------

``flow/rdr_top/eco.tcl`` drops the design repair and the dont-touch marks
on the diode nets, and repairs each net that has a pin over a slew or
capacitance limit, from the timer's own list of violators:

* a driver that misses its own limit and has a stronger size is resized,
  up to four times its drive; delay cells are never resized;
* any other driver that misses its own limit (a single-size cell, a hold
  delay cell, the largest size) gets a sg13g2_buf_4 at its output that
  takes every load;
* a net whose driver meets its limits gets a sg13g2_buf_4 halfway to its
  loads that miss, which also takes every cell within 50 um of them, so
  that a diode or a partition pin stays with its gate;
* clock nets and port nets are left and listed (there were none);
* the net that keeps the loads is given the flow's guides of the net that
  was split, so that the long part is routed where it was.

Result
------

Run with ``make -f flow/flow.mk NUM_CORES=4 ... eco-rdr_top``. The
figures come from the stage's own timing in the flow's constraints, with
the stage's extraction at the end. The typical corner was timed in a
session of its own on the same extraction.

=========================  ===============  ===============  ===============
Figure                     top-c8-route     top-c8-eco2      top-c8-eco3
=========================  ===============  ===============  ===============
Slew misses slow/typ/fast  94 / 12 / 2      74 (all)         6 / 5 / 4
Cap misses slow/typ/fast   30 / 16 / 5      25 (all)         2 / 1 / 0
Worst slew slow (ns)       4.91             -                6.55
Worst cap slow (fF)        472              -                1,344
Hold slow/fast (ns)        -0.351 / -0.199  0.022 / 0.023    0.024 / 0.022
Setup slow/fast (ns)       -4.489 / -2.414  -3.950 / -2.426  -3.626 / -2.434
Resized / repair buffers   -                5 / 1            17 / 57
Hold buffers               -                248              245
Nets routed again          -                799              932
Router violations          157 (flow)       81               87
Antenna nets               321              27               28
=========================  ===============  ===============  ===============

The figures of top-c8-route come from the stage's timing of the flow's
layout before any repair. Sign-off's electrical check on that layout gave
94, 12 and 2 slew misses and 28, 16 and 5 capacitance misses. The
previous trial's layout was overwritten by this run, so its misses stand
as the stage counted them, over both corners at once.

The stage's own timing before and after:

.. code-block:: text

   eco: routed database: setup -4.489 slow -2.414 fast, hold -0.351 slow -0.199 fast, slew 94, cap 30, fanout 0, 68 s
   eco: 17 drivers resized, 30 buffers behind drivers, 27 buffers halfway to far loads, 0 nets left
   eco: electrical repair: setup -3.630 slow -2.414 fast, hold -0.351 slow -0.568 fast, slew 0, cap 0, fanout 32, 45 s
   eco: repair_timing -hold: setup -3.630 slow -2.414 fast, hold 0.034 slow 0.031 fast, slew 0, cap 0, fanout 32, 14 s
   eco: 599 nets with changed pins lose their wires, 333 nets have none
   eco: 28 nets break the antenna rules after routing
   eco: repaired layout: setup -3.626 slow -2.434 fast, hold 0.024 slow 0.022 fast, slew 6, cap 2, fanout 32, 98 s

The repair's counts of zero rest on the placement estimate of the nets
that it changed; the last line is on the stage's extraction after
routing. The fanout count of 32 is of antenna diodes, which sign-off does
not count. The router's violations after each iteration: 13,752, 1,356,
1,185, 251, 196, 175, 149, 146, 143, 134, 126 and 87 (Metal4 36 shorts
and 3 spacing, Metal5 22 shorts and 18 spacing, Via4 7 cut spacing,
Metal2 1 spacing). The stage took 59 minutes, 52 of them in detailed
routing, at a peak of 10.1 GB.

Sign-off's electrical and antenna checks were run on this layout with a
copy of the top's configuration that reads the repaired database (not
committed): the same 6, 5 and 4 slew and 2, 1 and 0 capacitance misses in
every mode, fanout met, 28 antenna nets.

What is weak
------------

* Six nets still miss, every one of them a net that a buffer halfway
  split: the loads' side of three wires to partition u_head3's pins and
  of the wire to ``_158447_``, and the partition output
  ``st_range_errors[7]`` up to its new buffer. The loads' side was given
  a copy of the whole net's flow guides, and it came out longer than the
  net it replaced: ``eco_split_322059`` drives 1,344 fF to pins 568 um
  apart, and the diode beside ``u_head3/cfg_track_span[8]`` sees 6.55 ns.
  A pin box guide for that side, or a buffer placed where the old route
  passes, was not tried.
* One buffer halfway along a net fell inside the partition row and was
  legalized 520 um away (``_006426_``); its net no longer misses, but the
  buffer is not where the repair meant it. The legalization placed 232 of
  the 867 new or resized cells over 10 um from where they were put.
* The 17 resized drivers are routed cells, and 13 of them moved.
* Hold is met in the flow's constraints, which join the modes, at 0.024
  and 0.022 ns (0.058 ns at the typical corner); sign-off's per-mode
  timing was not run. Setup is still -3.626 ns and is left to the flow.
* Antenna nets are 28, one more than the previous trial, and the router
  left 87 violations, six more.
* ``wire17457`` is a repair buffer of the flow's clock tree synthesis on
  ``clk_div2_top``, not of this stage. The clock net after it,
  ``clkbuf_1_0_0_clk_div2_top``, carries 611 fF and reaches
  ``clock_pad_717465`` with a 0.92 ns slew at the fast corner. Clock nets
  are left out of this repair.
* The stage times only the slow and fast corners; the typical figures
  come from a session of their own on the stage's extraction.
