Top ECO: flow guides for the changed nets
=========================================

The ECO stage on top-c8-route (trial top-c8-eco) routed 1,632 changed and
898 new nets among the kept wires, and the detailed router left 796
violations against the flow's 157. This run (top-c8-eco2) finds out why
and changes the stage so that it disturbs the routed layout less.

Cause
-----

A copy of the old stage, stopped before detailed routing, sorted the nets
that lost their wires by what changed on them:

==============================  =====
Change                          Nets
==============================  =====
new buffer or pin swap          962
new diode                       298
resized cell                    372
new net                         867
no wire in the flow's layout    31
==============================  =====

No cell of the routed layout moved. The setup repair resized 219 cells in
place, and the legalization left them where they were, because it freed
only cells with status PLACED and the routed cells are not. Their larger
masters overlapped their neighbours (113 overlaps, DPL-0033 after the
fill), so the old stage wrote no database.

Of the 796 violations left by the router, 489 lay on nets with a new
diode and 137 on nets of resized cells; the new nets had 32. The diode
nets were routed again on a fresh incremental global route that counts
the kept wires as obstructions. Several of them are buffered wires over 1
mm long, and 18 diodes that found no free site near their gate were
legalized up to 886 um away: ``net13034`` (ANTENNA_366 852 um from its
gate) left 67 violations, ``net5914`` 66 and ``net2682`` 63.

Changes
-------

``flow/rdr_top/eco.tcl``:

* keeps the flow's global routes of every net at the start and gives
  them back to each net that loses its wires, joining any new pin to the
  nearest guide on Metal1 up to that guide's layer;
* removes every new diode that ends over 25 um from every gate of its
  net (84 of 632);
* keeps the new diodes' nets out of the design repair, since only the
  timer counts a diode in a fanout (sign-off does not);
* leaves setup to the flow;
* repairs hold with a 0.03 ns margin, since the kept nets carry their
  extracted parasitics;
* locks every routed cell and frees every new or resized one for the
  legalization, whatever its status;
* runs 12 router iterations instead of 8;
* writes a database that fails the placement check to the objects folder
  only.

Result
------

Run with ``make -f flow/flow.mk NUM_CORES=4 ... eco-rdr_top``, 51 minutes
for the stage (38 of them in detailed routing) and 4 for the final stage.
The figures come from the stage's own timing, in the flow's constraints at
the slow and fast corners, with the stage's extraction at the end:

=====================  ===================  =================  ================
Figure                 Routed top-c8-route  top-c8-eco         top-c8-eco2
=====================  ===================  =================  ================
Antenna nets           321                  22                 27
Slew misses            94                   45 (estimate)      74
Capacitance misses     30                   16 (estimate)      25
Hold slow / fast (ns)  -0.351 / -0.199      0.100 / 0.100      0.022 / 0.023
                                            (estimate)
Setup slow (ns)        -4.489               -3.388 (estimate)  -3.950
Hold buffers           -                    770                248
Nets routed again      -                    2,530              799
Routed cells moved     -                    0                  3 (resized only)
Router violations      157 (flow)           796                81
Database written       yes                  no (DPL-0033)      yes
=====================  ===================  =================  ================

The router's violations after each iteration: 11,140, 1,052, 855, 185,
162, 156, 145, 145, 117, 111, 89 and 81. After the last one: Metal4 35
shorts and 2 spacing, Metal5 23 shorts and 12 spacing, Via4 5 cut
spacing, Metal2 2 spacing and TopMetal1 2 shorts. The legalization put
191 of the 802 new or resized cells over 10 um from where the repairs had
put them, the farthest 296 um.

What is weak
------------

* Slew and capacitance are hardly repaired: the design repair found 48
  and 17 violations, resized 5 cells and left 73 and 25 counted misses.
  The old stage's lower figures came from its setup repair's resizing and
  rested on estimates. The remaining pins were not read.
* 27 nets still break the antenna rules after routing, among them the
  nets of the 84 diodes removed as too far from their gates, which sit
  by the partitions' pins where the channel's rows are full.
* Setup at the slow corner is -3.950 ns, 0.56 ns short of the old
  stage's estimate, since setup is no longer repaired here.
* Hold is met in the flow's constraints, which join the modes. The 0.03
  ns margin was set once, and sign-off's per-mode timing was not run.
* Sign-off was not run on this layout, not even the antenna check: its
  configuration reads the flow's database.
