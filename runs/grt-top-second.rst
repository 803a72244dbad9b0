Top global route, second round
==============================

The first flow run of the top stopped in global routing with about 74,000
tracks of overflow (run top-c1s3-grt5, 146015c), and its reports showed a
wall of vertical overflow over bank row 0. This round found that most of
that wall was made by the clock tree's non-default rule, and compared
floorplan guides at global placement.

Clock nets with a non-default rule
----------------------------------

The tree builder gave 49 clock nets (the trunks, the dividers' outputs and
C2's gated roots) a non-default rule, CTS_NDR_0 to CTS_NDR_14, with double
width and spacing. In the flow's congestion report after 15 extra
iterations, 13 of those nets alone made 67,410 of the tile overflow: each
crossed bank row 0 or a partition straight through, at a usage of 300
tracks in every tile, for example::

  violation type: Vertical congestion
      srcs: net:clknet_0_clk_div2_top
      comment: capacity:0 usage:300 overflow:300
      bbox = (2692.8000, 1000.8000) - (2700.0000, 1008.0000) on Layer -

The clock tree database of that run (4_cts.odb) was routed again on its
own with the flow's layer adjustments, once as it was and once with the
rule taken off the 49 nets:

==========================  ============  ==============
Global route of 4_cts.odb   With the rule  Without the rule
==========================  ============  ==============
no extra iteration          61,106        57,166
tiles over 100 tracks       241           0
after 30 extra iterations   not run       46,287
==========================  ============  ==============

Without the rule the vertical overflow over bank row 0 falls to a few
hundred tracks, and what is left is mostly horizontal (Metal3 27,000 and
Metal5 11,387 of the 46,287). The top's clock script now builds the tree
with ``-apply_ndr none`` (at first the option went into the setup file,
which the clock script overrides, and the router then disabled the rule
net by net, GRT-0273, between rounds of 30 iterations). Nothing in the
design's limits asks for wider clock wires.

Where the horizontal overflow comes from
----------------------------------------

Over a partition no horizontal track is free below TopMetal1, so a net
between cells on both sides of a partition must rise to the 80 um intake
band. Cells of C2 were placed beside both ends of the partition row, and
their nets crossed the die; one of them ran from a syndrome register of
byte lane 6 at (15, 605) um through repair buffers in two partition
channels to the locator at (3771, 654) um. Beside the partition row the
placement of the first run held 53,000 um2 of unnamed gates on each side,
C2 registers of 50,504 um2 (east) and 33,989 um2 (west), slot control and
frame output registers.

Every cell was given a unit for these studies: registers and memories
keep their unit's name, and each unnamed gate takes the unit of most of
its neighbours on small nets (58,142 cells labelled, 93 left). C2 is
447,000 um2, 43% of the top's logic.

Floorplan guides at global placement
------------------------------------

Each variant ran the flow's floorplan and global placement (4 threads),
then a global route of that placement alone with 15 extra iterations. The
figures rank the variants; the flow adds repair buffers and the clock
tree.

==========================================  ============  ====================
Variant                                     Overflow      Note
==========================================  ============  ====================
as committed (146015c)                      35,415        first round's figure
channels closed, 20% beside the row         25,150
channels closed, 12% beside the row         29,876
C2 fenced in the bank channel,              17,048        cells left in the
by wirelength alone                                       partition channels
C2, registers, bridge and lanes fenced,     64,088        units pushed out of
timing-driven off                                         their bands
C2's lanes fenced beside the row,           31,128
timing-driven off
C2 fenced, channels closed,                 14,100
by wirelength alone
channels closed, 20% beside the row,        2,929         taken into the flow
by wirelength alone
==========================================  ============  ====================

"Timing-driven off" keeps the routability-driven mode; "by wirelength
alone" turns both modes off. The routing demand of the last variant is
911,768 tracks against 1,170,922 for the same floorplan placed with both
modes, so the two modes had stretched the nets by about a fifth.

The global placer takes a fence only as a group with a region, and then
with three limits found here. It counts every placement blockage as fixed
area inside every fence (GPL-0301 at 2,801% in a fence that held nothing
but C2). Its timing-driven mode stops in the buffering of its virtual
repair (RSZ-2008, wire step options empty) whenever a fence exists. And
with fixed standard cells in the die (C2's lanes kept from a first pass)
it diverged twice (GPL-0305). Without the timing-driven mode the other
units left their bands (intake lanes north of bank row 1, bank ports in
the north band), so every fenced variant routed worse than the plain
blockages.

The design keeps the blockages and places by wirelength alone, with
placement repair left to close the timing: the three partition channels are closed
to cells from 40 um above the south edge to 40 um below the die centre
(the south ends hold the read channel input buffers, the centre channel
the dividers), and the open core beside the partition row is limited to
20% during global placement. The partial blockages are taken out before
placement repair, because the detailed placer treats a partial blockage
as a full one.

Layer adjustments
-----------------

The flow reserves 65% of Metal2, 50% of Metal3 and 15% of the upper
layers for pin access, as in the partition. The clock tree database of
the first run, routed without the rule with 50%, 30% and 10%, overflowed
by 5,725 tracks after 15 extra iterations instead of about 46,000, most
of the difference on Metal3. The top's cells cover about a quarter of
its core, so its pin access needs less reserve than the partition's;
the flow keeps the partition's figures until a detailed route shows what
the top needs.

Flow run
--------

The flow then ran from synthesis with the new floorplan guides, placement
by wirelength and the tree without the rule (12 threads):

=====================  ==================================================
Stage                  Result
=====================  ==================================================
placement repair       WNS -0.197 ns, endpoint TNS -0.4 ns at the slow
                       corner (u_intake3/copy_block[5]), 686 s
clock tree             setup +0.051 ns after its repair, hold repaired
                       with 115 buffers (601 in the first run), 235 s
global route           5,901 tracks after 30 extra iterations
=====================  ==================================================

Final congestion report of the global route (run top-c2-grt1, 3d93697)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          402664        169396           42.07%             1 /  2 / 532
  Metal3          690088        346464           50.21%             3 /  1 / 3305
  Metal4          743235        195047           26.24%             1 /  3 / 356
  Metal5         1012699        370932           36.63%             5 /  1 / 1346
  TopMetal1         159089         17663           11.10%             1 /  2 / 362
  Total          3007775       1099502           36.56%            11 /  9 / 5901

What is left lies in the intake band near the centre, beside the quality
table and at the read channel pins on the south edge, where the input
buffers sit in the partition channels; no tile is over 100 tracks. The
stage then stopped in the legalization after its repair::

  [INFO DPL-0034] Detailed placement failed on the following 2 instances:
  [INFO DPL-0035]  wire20545
  [INFO DPL-0035]  wire20547
  [ERROR DPL-0036] Detailed placement failed.

The repair had buffered two nets where their routes cross a partition,
farther from a free row than the legalizer's default reach (500 sites and
100 rows). The top's global routing hook now gives the legalizer a reach of
1,000 by 600 um for the rest of the stage. The overflow left is carried
on to detailed routing, which this first full pass of the top needs so
that every check runs once.

Two more runs did not reach detailed routing. In top-c2-grt2 the
legalizer reached the buffers (largest move 515.2 um), but the incremental
global route after the repair ran for more than 20 minutes over the
remaining overflow and was stopped. In top-c2-grt3 the repairs
were skipped, and the incremental route that the flow runs around its
power recovery stopped at the overflow::

  global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
  [ERROR GRT-0116] Global routing finished with congestion.

Both had the same 5,901 tracks after 30 iterations. The top's hook now
lets the incremental routes end with overflow as well, and the stage runs
15 extra iterations instead of 30. The repairs that the global routing
stage skips are left to a later ECO stage on the routed layout.

With 15 extra iterations the route left 3,354 tracks (run top-c2-grt4;
demand 1,042,676 against 1,099,502 after 30). The flow's antenna repair
then found 266 violations and put in 330 diodes, and its incremental
route over the overflow ran for more than 14 minutes before it was
stopped. The antenna repair is now skipped at the top as well; the
partitions' edges carry the hook's 1,140 diodes, and what is left is the
sign-off run's antenna figure.

Detailed routing
----------------

With the repairs and the antenna repair skipped, global routing took
457 s and detailed routing started (run top-c2-route1, 14 threads, at
most 15 iterations). Violations after each iteration, from the router's
DRT-0199 lines:

=========  ==========  ========
Iteration  Violations  Minutes
=========  ==========  ========
0          69,831      6.9
1          25,532      5.3
2          20,900      5.0
3          5,251       7.2
4          4,386       5.1
5          4,157       3.4
6          4,033       2.0
7          3,915       1.1
8          3,843       5.3
9          3,743       27.8
=========  ==========  ========

The count levelled off near 3,700 from the fifth iteration, and the
tenth iteration was stopped, because the remaining iterations would
not have left time for the final stage and a sign-off run; the router writes no database before its last iteration, so the top
still has no routed layout, GDS or sign-off run. Which violations remain
and where was not read. The ninth iteration used about 2.7 of the 14
threads, so a few crowded regions set its pace; they are likely the
overflowed tiles of the global route (intake band near the centre, the
quality table, the read channel input buffers in the partition channels).

Not done
--------

Reading the remaining violations of the detailed route, removing the
overflow at the read channel input buffers (the read channel pins sit
under the partitions' east ends, and their buffers crowd the south end of
each partition channel), and the repairs that the global routing stage now
skips were not done. Moving C2's byte lanes beside the partition row needs
a fence that the timing-driven placer accepts, or a placement script for
the lanes; both were left. Each lane talks to the rest of C2 through about 50 wires, so
the idea stays the most direct use of the open core beside the row.
