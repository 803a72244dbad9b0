Top global route, third round
=============================

Run top-c2-route1 (6c1fdeb) stopped in detailed routing at 3,743
violations after 9 iterations. This round read where its violations and
its global route overflow lay, and changed the floorplan at those places.
Each change was judged at global route.

Where the violations lay
------------------------

The router's report after iteration 5 of top-c2-route1
(``5_route_drc.rpt-5.rpt``, 4,157 violations) was counted by type, layer
and 200 um tile:

==================  =====  ===========  =====
Type                Count  Layer        Count
==================  =====  ===========  =====
Short               2,966  Metal4       1,601
Metal Spacing       1,066  Metal5       1,154
Cut Spacing            88  TopMetal1      824
Cut Short              37  Metal3         237
==================  =====  ===========  =====

Two places held most of them:

* The south edge, tiles with y under 200 um: 1,139 violations in five
  spots, one under the read channel pins of each partition, for example
  ``Short rd0_qual[5] rd0_data[0]`` at (1174.46, 0.32) on Metal4. The read
  channel pins sat under the partition (0.88 to 0.99 of its width), the
  input buffers in the channel beside it, and the partition's own pins on
  its south edge, so every read channel net ran twice through the 7.56 um
  margin under the partition, where the global route had overflowed by 100
  to 271 tracks a tile.
* Bank row 0 near the centre (x 1400 to 2200, y 1000 to 1400): mostly
  signal shorts with the memories' Metal4 supply pins and TopMetal1
  spacing, where the global route had its largest vertical overflow (117
  and 199 tracks in the two tiles over the quality table).

The memories' abstracts obstruct Metal1 to Metal4 over their whole area
(the quality table's Metal4 obstructions add up to 416 um of its 420 um
width), so a vertical wire crosses bank row 0 only in the gaps between
the memories or on TopMetal1.

Changes
-------

* top-c2-rerun, the committed flow at 7029725 (top-c2-grt4 repeated, with
  detailed routing limited to 10 iterations): 3,354 tracks again, the same
  figure to the track. Its detailed routing was stopped in iteration 2 for
  the run below.
* 9db049a: a 15.12 um routing margin under the partition row in place of
  7.56 um, the read channel pins under the channel beside each partition,
  right under its input buffers, so that only the buffers' outputs run
  under the partition; and the gaps beside the quality table widened from
  94 um to 142 um (outer gaps 60 um, gaps between banks 0 and 1 and
  between banks 2 and 3 80 um). The floorplan's sizing loop then gave the
  bank channel 268.04 um instead of 275.60 um for the same die. A first
  try, three rows of input buffers under each partition, was dropped at
  floorplan: the rows are cut within 10 um of every macro, and the power
  grid could not reach rows restored there (PDN-0179, the partition's grid
  halo stops the TopMetal1 stripes below the first TopMetal2 strap).
* 42a489f: the space under the quality table closed to cells. The table is
  56 um shorter than the banks and flush with their north edges. In run
  top-c2-grt5 the nets that overflowed over the table were about 36 nets
  between cells placed in that space (y 1,110 to 1,180 um) and cells in
  the bank channel above the table, each wired straight over it.

Results
-------

========================  ===========  ============  ===========  ===========
Run                       top-c2-grt4  top-c2-rerun  top-c2-grt5  top-c2-grt6
========================  ===========  ============  ===========  ===========
Commit                    80a3992      7029725       9db049a      42a489f
Placement WNS, slow       -0.197 ns    -0.197 ns     -0.400 ns    +0.001 ns
Clock tree setup          +0.051 ns    +0.051 ns     +0.035 ns    +0.051 ns
Global route overflow     3,354        3,354         2,306        1,652
Wirelength                9.35 m       9.35 m        9.89 m       9.71 m
South edge overflow, H/V  759 / 269    759 / 269     48 / 6       58 / 3
Vertical, over the table  117 + 199    117 + 199     46 + 227     15 + 46
========================  ===========  ============  ===========  ===========

(Overflow in tracks after 15 extra iterations; the last two rows are
200 um tiles, from the flow's congestion report. Placement WNS is the flow's
report after placement repair; the clock tree figures are the flow's
report after repair.)

What is left: horizontal overflow in the intake band at the mouths of the
bank row 0 gaps (100 to 162 tracks a tile at x 1,200, 1,600, 2,000 and
2,400 um) and in the bank channel beside the centre (145 and 167 tracks a
tile at x 1,800 um).

Detailed routing
----------------

Violations after each iteration of the router (iteration 0 first):

=============  =======  =============================================
Run            Commit   Violations
=============  =======  =============================================
top-c2-route1  6c1fdeb  69,831 25,532 20,900 5,251 4,386 4,157 4,033
                        3,915 3,843 3,743 (stopped in iteration 10)
top-c2-route2  9db049a  65,976 24,794 20,685 4,950 3,848 3,565 3,304
                        3,209 3,115 3,006 2,813
top-c2-route3  5146d8a  65,698 23,062 19,048 3,608 2,447 2,197 2,056
                        2,004 1,907 1,822 (stopped in iteration 10)
=============  =======  =============================================

top-c2-route2 is the floorplan of top-c2-grt5 and top-c2-route3 that of
top-c2-grt6, with the clock buffers renamed apart from their nets
(5146d8a, which changes no cell or wire). In top-c2-route2 the router's
report after iteration 5 held 3,565 violations, none on the south edge;
916 of them lay in the 200 um tile over the quality table, which
top-c2-grt6 then cleared of cells beneath it.

After its last iteration top-c2-route2 went on to the flow's antenna
repair, which found 413 antenna violations, inserted 720 diodes and began
a whole detailed route again (20,818 violations at 80% of its first
iteration), with up to five such rounds allowed. It was stopped there, before a
database was written: the router writes none until its antenna rounds
end. top-c2-route3 was stopped in its iteration 10, since the same rounds
would have followed. The top's routing now stops after iteration 7 and
leaves the antenna repair out (3a9c25a).

Routed top, run top-c2-route4
-----------------------------

The floorplan of top-c2-grt6, routed with 8 iterations and without the
antenna rounds (3a9c25a), and finished by the final stage at 16bbcb7. The
router gave the same counts as top-c2-route3 up to iteration 7, to the
violation: 65,698 23,062 19,048 3,608 2,447 2,197 2,056 2,004. It took
about 37 minutes on 14 threads, against 68 minutes on 7.

The 2,004 violations left (the router's report ``5_route_drc.rpt``):

=================  =====  ==========  =====
Type               Count  Layer       Count
=================  =====  ==========  =====
Short              1,302  Metal4      1,033
Metal Spacing        649  Metal5        485
Cut Spacing           53  TopMetal1     369
                          Via4           53
                          Metal2         47
                          Metal3         17
=================  =====  ==========  =====

By 200 um tile: 508 at x 2,000, y 1,200 (the quality table and the bank
channel above it), 409 at x 1,400, y 1,200 and 272 at x 1,400, y 1,000
(bank 1 and the intake band under it), 199 at x 1,800, y 1,200 (the gap
west of the table) and 180 at x 1,200, y 1,000 (the intake band over the
first partition channel); none on the south edge. The router's antenna
check found 424 nets over the ratio, which the skipped repair leaves.

The first final stage stopped in the flow's report: the timer refused the
extracted parasitics (STA-1670 at line 118,503,
``antenna_u_intake3\_word_last\$_DFF_PN0__D``). The hook that puts diodes
at the partitions' edges names each after the pin that it guards, and an
escaped hierarchy separator in the cell's name left a backslash. The final
stage now drops that backslash from 127 diode names before it writes the
netlist and extracts (16bbcb7); the wiring is unchanged.

Trial: the repairs after global routing
---------------------------------------

The global routing stage of top-c2-grt6 was run once more with its repairs
on (SKIP_INCREMENTAL_REPAIR=0 given on the make command line, not a
committed setting), to see whether the lower overflow makes them usable:

* repair_design found 71 slew and 19 capacitance violations, inserted 111
  buffers in 79 nets and resized 8 cells in 83 s; the incremental route
  after it took 16 s (it had run for more than 20 minutes at 3,354 tracks).
* repair_timing for setup started at WNS -2.152 ns with 747 endpoints
  under the margin (estimated from the global routes) and ended at
  -2.152 ns with 319.
* The hold repair then found 4,762 endpoints, worst -2.528 ns, and was
  stopped for the session's end before it finished.

So the repairs can now run in the flow, but the setup and hold misses
that they face come from the clock trees as much as from the wiring: the
trees are unbalanced already at global routing.
