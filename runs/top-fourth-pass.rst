Top, fourth pass: clock trees, repairs at global route, routing layers
=====================================================================

The first full sign-off run of the top (``runs/signoff-top-first.rst``,
run top-c2-route4 at 16bbcb7) failed on routing, antennas, slack,
electrical limits and clock skew. This pass read the failing paths and
nets of that run and changed the clock script, the global routing layers
and the repairs, and placed the top again, which also took in the scan
fix of 81861a2.

What the failures showed
------------------------

* Hold -1.80 ns at bank 1's inputs: the tree builder had put the ten
  memory clock pins on a tree of their own, one leaf of which drove five
  memories across the die (1,130 fF). The delay cells that the balance
  added in front of each memory stood at the memory's corner, 400 to
  600 um from its clock pin, so bank 1's pin saw a slew of 0.89 ns and a
  hold time of 1.50 ns in the memory's table.
* The dividers stood at the die's centre point, which lies in the channel
  between the second and third partitions, 450 um south of the bank
  channel. The clk_div2 root net was routed 2,261 um round the south
  margin, 969 um of it on Metal2, and took 1.60 ns against the 0.2 ns the
  balance had estimated.
* The scan feed's first branches ran about 830 um from one buffer each
  (slews of 2.7 and 2.9 ns at the next buffers).
* The first buffers of five gated trees (C2's locator, its result
  registers, hclk) drove 16 or 32 loads against Liberty's limit of 8.
* scan_clk port skew 2.63 ns: the AHB registers lie on port paths and in
  the test modes took scan_clk 2.0 ns before the core tree, since the
  balance left the hclk tree alone.
* Setup -8.65 ns and slews up to 15 ns: nets that the router had led
  round the congestion were never buffered, since the repairs after
  global routing were skipped.

Changes
-------

Clock script (a2b5f87, 719fc28, d25d65a):

* The dividers, the root buffers and the feed starts stand in the intake
  band on the die's centre line, between the partitions' north edges and
  bank row 0, both found by query.
* The memories' clock pins are taken off the tree nets before the tree
  builder runs, and after it each hangs on the nearest tree net with room
  under the fanout limit, behind a buffer of its own at the pin. The
  balance treats each such buffer as a branch, and its delay cells stand
  at the pin.
* The partition feeds get repeaters at most 300 um apart.
* Tree nets over eight loads are split into groups of at most eight, each
  with a buffer at its centre.
* The balance runs three rounds, and in the test modes delays scan_clk
  into the AHB tree (at the hclk mux's test input) to the core tree's
  arrival.

Routing (a2b5f87, d25d65a, 1df4744): the repairs after global routing
are on; clock nets route on Metal3 and above; Metal3 keeps a fifth of its
tracks instead of 0.3. The antenna repair after global routing was tried
in top-c3-grt-c (446 violations, then 243, 375 diodes) and left out again
(1df4744), since its own incremental global route had not ended after 17
minutes.

A trial of the clock script on the placement of top-c2-route4 (placement
parasitics, slow corner) hung all ten memory pins within 160 um of a tree
net, gave each a clock slew of 38 ps and an arrival of 2.75 to 3.17 ns,
split the five roots into 14 group buffers and matched the partitions'
divided pins within 0.01 ns of each other.

Global route of the new placement
---------------------------------

Each run placed the top from the floorplan (or took the same placement)
and built the trees with the new clock script; the figures are the flow's
at global route, before its repairs unless named.

===============  =============================================  ========
Run              Change                                         Overflow
===============  =============================================  ========
top-c3-grt-a     floorplan as before                            1,954
top-c3-grt-b     intake band 120 um, bank channel 230.24 um     3,158
top-c3-grt-a2    a, clock nets on Metal4 and above              1,747
top-c3-grt-c     a, clock nets on Metal3 and above, Metal3      1,209
                 reserve 0.2
===============  =============================================  ========

* top-c3-grt-a: Metal5 1,142, Metal3 519, Metal4 146, TopMetal1 103,
  Metal2 44 tracks; most of it horizontal in the intake band between x
  1,000 and 2,600 um. Setup at the start of the repair -4.17 ns.
* top-c3-grt-b: a taller intake band cost the bank channel 38 um (the
  floorplan keeps 50% utilization); the overflow moved to bank row 0 and
  the bank channel, and rose. This floorplan was dropped.
* top-c3-grt-a2: Metal5 1,084, Metal3 376; setup -1.90 ns at the start of
  the repair. Stopped for c.
* top-c3-grt-c: Metal5 788, Metal3 304, Metal4 72, TopMetal1 35, Metal2
  10. The repairs: repair_design inserted 16 buffers in 17 nets; the
  setup repair went from -1.57 ns to -0.52 ns (7 endpoints left); the
  hold repair found 425 endpoints, worst -0.43 ns, and inserted 264
  buffers (+0.05 ns). In top-c2-grt6 the hold repair had found 4,762
  endpoints, worst -2.53 ns.

The overflow left lies mostly in the intake band, where the
configuration broadcast to the four partitions, their status outputs and
the register read logic run east and west between the partitions' north
pins.

Detailed route and the ECO stage
--------------------------------

Run top-c3-route (1df4744) took the global route of top-c3-grt-c again
(same figures) and routed in 2,302 s on 11 threads: 63,707 violations
after the first iteration, 2,818 after the fourth and 1,498 after the
eighth (2,004 in top-c2-route4); the flow's antenna check reports 410
nets. The violations lie at x 1,200 to 2,000 um and y 1,000 to 1,400 um:
over bank 1, in the gap between it and the quality table and in the
intake band under them; 990 are shorts, 689 on Metal4, 359 on TopMetal1
and 349 on Metal5.

The ECO stage (``flow/rdr_top/eco.tcl``, at 240263b, target
``eco-rdr_top``) ran once on this layout on 6 threads (run top-c3-eco,
4,647 s). By its own extraction (nominal wires):

======================  ===========  ===========  =====  ===  ========
Step                    Setup slow   Hold fast    Slew   Cap  Antennas
======================  ===========  ===========  =====  ===  ========
routed layout           -1.790 ns    -0.106 ns    32     52   410 nets
after the repairs       +0.037 ns    +0.050 ns    26     49   (diodes)
after routing again     -3.059 ns    -0.203 ns    27     36   82 nets
======================  ===========  ===========  =====  ===  ========

Routing every net again from the guides (the read-back wires fail with
DRT-1010 at off-grid memory and port pins) left 1,313 router violations
after eight iterations, against 1,498, and 82 antenna nets against 410;
but the new routes undid the timing repair, and setup ended 1.3 ns worse
than it started. Sign-off therefore still reads the flow's own final
layout; the ECO stage stays a target of its own and was not signed off.
A repair that keeps the timing would need the routes kept (an
incremental route of the changed nets only), which the router's read-back
of these wires does not allow yet.

Trial: last tree buffers at the middle of their registers
---------------------------------------------------------

The worst clock pin slew of top-c3-route (507 ps at ``u_c2/pair_odd[22]``)
is on a net whose last tree buffer stood in the bank channel at (823,
1586) um while its four registers sat north of bank row 1 and in the gap
between banks 4 and 5, so its route went round the memories. A trial
(run top-c3-route-d, not committed) moved every tree buffer that drives
registers only and stood more than 60 um from their middle to that middle
(72 buffers) before the balance, and routed the same placement again:

==========================  ==================  ==================
Figure                      top-c3-route        top-c3-route-d
==========================  ==================  ==================
global route overflow       1,209               1,231
router violations           1,498               1,247
antenna nets                410                 397
sign-off shorts             309                 297
clock pin slew (typical)    507 ps, 60 pins     459 ps, 15 pins
setup, slow                 -2.50 ns            -3.05 ns
hold, func, fast            -0.04 ns            -0.11 ns
clk_core skew (flat, slow)  0.952 ns            1.016 ns
==========================  ==================  ==================

The sign-off figures of top-c3-route-d come from ``signoff run --only
antenna,electrical,slack,clocks,routing`` (no sign-off). The clock pin
slew improved but does not pass, and setup and hold got worse on other
paths (setup now from ``u_c2/pending[2]`` to ``u_c2/wr_addr[1]``), so the
change was not taken into the clock script.
