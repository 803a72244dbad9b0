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

What was not done
-----------------

No second round was run. Timing the changed nets on their global routes
(``estimate_parasitics -global_routing`` after the incremental route) and
repairing again, or keeping the detoured nets out of the congested
intake band, is the next step. ``make eco-rdr_top`` was not run end to
end; the same scripts ran through the flow's ``run`` target with the
target's settings. Sign-off was not run on the result.
