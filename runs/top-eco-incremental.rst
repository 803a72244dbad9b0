Top ECO: routing only the changed nets
======================================

The ECO stage of run top-c3-eco routed every net again, because the
detailed router stopped with DRT-1010 on wires that it read back from the
repaired database. Routing everything again undid the timing repair.
This run keeps the wires of every net whose pins did not change.

Cause of DRT-1010
-----------------

The router's reader turns each path of a wire into straight segments and
ends a segment where the direction changes, but it looks only at plain
points for that. Where a path turns onto a point with an extension, which
the router writes at off-grid memory and port pins, it joins the corner
and the next point into one diagonal segment. The flow's own 6_final.odb
has no such path (0 of 69,624 wires, by a copy of the reader's walk in
Tcl), and detailed_route reads it back as it was (2,018 violations against
the flow's 2,004 on run top-c2-route4). Each step of the old ECO session
was checked with that walk:

==========================  =================================
Step                        Wires that read back as diagonal
==========================  =================================
read_db                     0
extract_parasitics          1,498
repair_antennas             1,496
repairs and incremental     1,495
global route
==========================  =================================

The extraction reorders every wire into connected paths (and drops the
router's patches, as sign-off's layout notes say). The old ECO then
destroyed the wires of the 2,720 misread nets, whose guides stayed the
flow's: after the incremental global route every routable net still had
guides. Its 744,672 violations therefore most likely came from the
reordered kept wires without their patches, which was not measured
apart.

Fix
---

``flow/rdr_top/eco_extract.tcl`` extracts the routed top in a session of
its own and writes the slow and fast parasitics with sign-off's 12%
capacitance spread. On 6_final.odb its slow file equals sign-off's line
for line, and the repair starts from sign-off's figures (-2.504 ns). The
ECO session reads those files, repairs, destroys the wires of the 1,130
nets whose pins changed (``global_route -end_incremental`` also takes
exactly these and the 738 new nets), and runs detailed_route on the
rest kept. Its own extraction follows the database write.

Result
------

Run on 5 threads, 43 minutes in all, 31 of them in detailed routing.
Figures by the ECO's own extraction at the sign-off corners:

=====================  ==========  ==========  ==========  =====  ===  ========  ==========
Step                   Setup slow  Hold slow   Hold fast   Slew   Cap  Antennas  Router
=====================  ==========  ==========  ==========  =====  ===  ========  ==========
routed layout          -2.504      -0.224      -0.174      50     81   410       1,498
after the repairs      +0.029      +0.069      +0.050      36     73   (diodes)
after routing          -17.103     +0.089      -0.155      191    103  50        1,110
=====================  ==========  ==========  ==========  =====  ===  ========  ==========

The router's violations after each iteration: 33,781, 5,083, 4,465,
1,636, 1,428, 1,299, 1,195 and 1,110. No DRT-1010 was reported.

The timing is lost on a few nets. The incremental global route
(``-allow_congestion``) gave some changed nets guides across the whole
die, about 3.8 mm for pins 300 to 1,000 um apart (``_063958_``,
``net12532``, ``net3507``), and the detailed router followed them: 64 nets
carry over 0.5 pF after routing, against 4 before. The repairs time
these nets with the placement estimate, so they do not see the detour.

Detoured global routes
----------------------

The incremental global route counts the kept wires as obstructions. Its
congestion report shows 2,103,013 tracks of resource against 3,122,282 in
the flow's global route, and a demand of only 90,170 from the rerouted
nets. Where the flow's route already overflowed, in the intake band, no
capacity is left, so the router leads nets out to the die edge and back.
The guides of ``_063958_`` run from its pins up to the top edge, west to
x = 180 um, down to y = 0 and back east: 10,056 um of guides for pins
321 um apart. These are the nets that carried 1.6 to 1.8 pF after
detailed routing (9,168 um of wire on ``net12532``).

Each variant was stopped after the incremental global route and measured
on the 1,846 nets without wires (pin extent 622,280 um in all):

====================================  ============  ==========================
Incremental global route              Guide length  Guide box 200 um beyond
                                                    the pins (nets)
====================================  ============  ==========================
as before (``-allow_congestion``)     1,590,802 um  126
layer adjustments 0                   1,324,479 um  99 (one net 14,458 um)
adjustments 0, no                     1,280,181 um  not counted, 334 over twice
``-allow_congestion``                               their extent
``-infinite_cap``                     1,590,802 um  126 (same guides)
====================================  ============  ==========================

Timing the new nets on their global routes (``estimate_parasitics
-global_routing``, then the extracted parasitics again, then each new net
estimated alone) read -0.125 ns in every variant, so that estimate does
not show the detour, and a second repair round on it was not tried.

Fix
~~~

After the incremental route, ``eco.tcl`` gives each changed signal net
whose guide box exceeds its pin box by over 200 um a guide over its own
pin box, two routing tiles wider, on every signal layer, and Metal1
guides round its pins. The detailed router then takes a direct path
among the kept wires. On this database 124 nets were guided so.

Result
~~~~~~

Run on 5 threads, 45 minutes in all, 37 of them in detailed routing.
Figures by the ECO's own extraction at the sign-off corners:

=====================  ==========  ==========  ==========  ==========  =====  ===  ========  ======  ========
Run                    Setup slow  Setup fast  Hold slow   Hold fast   Slew   Cap  Antennas  Router  Over
                                                                                                     0.5 pF
=====================  ==========  ==========  ==========  ==========  =====  ===  ========  ======  ========
routed layout          -2.504      +2.339      -0.224      -0.174      50     81   410       1,498   4
first run              -17.103     -2.982      +0.089      -0.155      191    103  50        1,110   64
pin box guides         -1.584      +2.234      +0.086      -0.178      34     70   28        1,643   2
=====================  ==========  ==========  ==========  ==========  =====  ===  ========  ======  ========

The router's violations after each iteration: 33,257, 5,306, 5,123,
2,437, 2,097, 1,967, 1,830 and 1,643. The database is
``build/rdr_top/eco/results/6_1_fill.odb``.

What is weak
------------

- The router leaves 1,643 violations, more than the first run (1,110)
  and the flow (1,498). The pin box guides send 124 nets straight through
  the congested intake band.
- Hold at the fast corner is -0.178 ns, 4 ps worse than the routed
  layout and not met. The repair met it before routing (+0.050 ns).
- Setup at the slow corner is -1.584 ns after the repair reached
  +0.029 ns before routing, so the routed changed nets still cost 1.6 ns.
  The paths were not read.
- Detour limit (200 um) and margin (two tiles) were set once and not
  varied.
- The parasitics of the routed layout before the repair were those of the
  previous trial's extraction of the same database with the same script.
  ``make eco-rdr_top`` was not run end to end, the flow's final stage was
  not run on the result, and sign-off was not run on it.
