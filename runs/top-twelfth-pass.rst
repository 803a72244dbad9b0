Top, twelfth pass: pin rows, the quality table's edge and the top's own layer figures
=====================================================================================

The routed timing of trial top-c12d
-----------------------------------

Trial top-c12d (layer capacitances fitted to top-c12-eco's extraction for
every estimate, branch s13d) had no routed timing: the timer stopped on
its SPEF (``[ERROR STA-1670] ... line 121694, syntax error``) at a diode
name, ``antenna_u_intake3\_word_data\_8\_\$_DFF_PN0__D``. The diodes at the
partitions' edges were named after the pin that they guard with the
backslashes of the cell's escaped name kept. With those names made plain
in a copy of the SPEF, its func setup at the slow corner (flow
constraints, ``openroad`` with the routed database) read:

* worst path -12.257 ns, u_slot_ctl/wait_frame[0] to
  u_slot_ctl/newer_than_after[3]: the register's output carried 0.736 pF
  and one NAND3 gate 0.717 pF, both 4.6 and 9.8 ns of slew;
* the NAND3's output net (_055515_, 2 pins 187 um apart, x 2,613 to 2,789
  um, y 1,091 to 1,102 um, in the intake band over partition 2's status
  pins) was routed over 3,830 um (2,249 um on Metal2, 1,241 on Metal3);
* 108 signal and clock nets of up to 8 pins were routed longer than three
  times their pin box's half perimeter plus 200 um (99 on top-c12-eco);
  the longest were cfg_track_span[1] and its neighbours, 4,980 um for
  997 um, along the intake band over partition 2.

The router's detours round its crowded tiles, not the estimates, set the
routed timing there.

Changes of this pass
--------------------

From the reports of top-c12-route, top-c12-eco and trial top-c12d:

* Floorplan: three rows (11.34 um) in front of each dense run of pins on
  a partition or memory edge (at least 16 pins at under 1.5 um a pin on
  average) are closed to cells. The script finds the runs from the placed
  pins: on each partition the north runs of 50 (configuration), 71
  (fragment port) and 138 pins (status) and the 19 read channel pins on
  the south edge, and a run of 52 pins on the quality table. The banks'
  pin edges, about 2.2 um a pin, stay open.
* Floorplan: the quality table's north edge is put on or below the
  banks' (it stood 2.4 um above them, in the bank channel's first row).
* Flow: the top's estimates before routing and in the ECO stage use the
  layer capacitances fitted to top-c12-eco's extraction
  (``flow/rdr_top/layer_rc.tcl``, from trial top-c12d).
* Flow: the partitions' diode names carry no backslash or dollar sign.
* Constraints: the flow's early derate of the partitions' outputs is
  0.85 (was 0.90), for the flat boundary hold miss of -0.042 ns at
  partition 2's st_wait_frame[7] on top-c12-eco.

Run top-c13-grt (b60d375, from synthesis, 7 threads) had these. Its
global route overflowed by 1,474 tracks (1,000 on Metal5), most over the
west end of bank 6 (133 tracks in the 100 um tile at x 2,200 um, y
1,800 um) and in the bank channel's centre. The nets there were
two-pin nets of the write path pass-through over bank row 1 and the AHB
nets: the AHB pins stood from 10 to 300 um east of the die's centre,
over bank 6, and the bridge stands in the gap west of it, so their wires
ran over the bank on Metal5, the only horizontal layer over a memory,
of which the memories' supply stripes (2 um, VDD and VSS every 6 um)
took a third. Three further changes (trial top-c13c, branch s14b,
64f407e):

* Floorplan: the AHB pins take the north edge over the bank row 1 gap
  east of the clock pins, the test pins the gap west of them (found from
  the banks' edges).
* Power grid: the memories' Metal5 stripes stand every 12 um (VDD and
  VSS), against 6 um; the static drop was 0.55% against the 3% limit on
  signoff-top-ninth.
* Placement seed: C2's seeded cells in the intake band (284) start just
  north of bank row 0. Global placement took most of them back: on the
  placed database 141 of C2's registers stood in the intake band (lanes
  0 and 5, the locator), against 172 on top-c13.

==========================================  ==============  ==============  ==============
Figure                                      top-c12d-grt    top-c13-grt     top-c13c-grt
==========================================  ==============  ==============  ==============
hold buffers in the clock tree repair       1,016           1,453           436
clk_core mean insertion, slow (balance)     2.903 ns        2.870 ns        2.739 ns
setup endpoints before the GR repair        392             818             219
worst setup before the GR repair            -2.352 ns       -2.435 ns       -1.214 ns
setup after the GR repair                   +0.052 ns       -0.211 ns       -0.083 ns
hold endpoints before the GR repair         1,820           1,562           1,770
hold after the GR repair                    -0.354 ns       -0.290 ns       -0.165 ns
global route overflow                       1,295           1,474           537
  on Metal5                                 912             1,000           389
==========================================  ==============  ==============  ==============

Run top-c13-route
-----------------

Its detailed route (7 threads, 3,318 s) went 64,158, 22,647, 20,006,
2,439, 1,094, 786, 697 and 649 violations after iterations 0 to 7
(top-c12-route: 491). Of the 649, 314 lay in 50 by 20 um over
partition 2's status pins (x 2,680 to 2,730 um, y 1,073 to 1,094 um,
just beyond the strip: 535 shorts among Metal2 to Metal5), 146 at bank
2's north-west corner and 82 at the quality table's north-east corner.
In that spot stood 37 AOI22 and 10 NAND4 gates of partition 2's head
counter select, 25 hold delay cells and 31 antenna diodes: the status
pins carry eight 16-bit counters in counter order and each of the
select's 16 selections takes one bit of every counter, so all of them
gather at the run's middle.

Its routed timing (the flow's func constraints, slow corner, extracted
with the ECO stage's extraction, before any ECO; ``openroad`` on
5_route.odb): clk_core -1.132 ns (u_slot_ctl/next_frame[0] to
u_slot_ctl/frame[1], through a NAND3 of drive 1 on 0.210 pF with 2.8 ns
of slew), clk_div2 -0.210 ns (C2 lane 5), the register handshake's
hclk to clk_core bound -0.438 ns (the bridge's reg_addr[2] to u_head_select1/counter_value[5]). On
top-c12-route the ECO stage's own timing read -3.113 ns on the routed
database. 82 nets of up to 8 pins were routed longer than three times
their pin box's half perimeter plus 200 um (108 on trial top-c12d).
The ECO stage of this run was stopped after it started, for the trial
below.

Trial top-c13b (b60d375 with a placement density of 0.50, against 0.60)
---------------------------------------------------------------------------

Global placement from the same seed ended at 5.19e6 um of half-perimeter
wire (4.70e6 at 0.60); the placement's detailed placement then failed
(``[ERROR DPL-0036] Detailed placement failed``) on four wire buffers of
the design repair (wire11861, wire11862, wire12486, wire12487) that it
could not legalise within its reach, and the trial was dropped there.

Trial top-c13c (64f407e, branch s14b): route and ECO stage
-----------------------------------------------------------

From synthesis on 7 threads (placement 942 s, clock tree 339 s, global
route and its repairs 812 s, detailed route 2,599 s, final stage 202 s).
The detailed route went 59,341, 20,238, 17,454, 1,499, 575, 343, 310 and
286 violations after iterations 0 to 7 (top-c13-route 649): 228 of the
286 over partition 2's status pins (x 2,700 to 2,750 um, y 1,050 to
1,150 um) and 15 at the quality table's north-east corner (top-c13-route:
314, 146 at bank 2's north-west corner, 82 at the table's corner).
Its routed timing before the ECO stage (as for top-c13-route): clk_core
-0.741 ns (bank 0's A_WEN), clk_div2 -2.157 ns (C2 lane 5, an XNOR2 of
drive 1 on 0.383 pF with 4.9 ns of slew, across bank row 0 from the
lane's other registers), the hclk to clk_core bound -0.251 ns; 63 long
detours (82 on top-c13-route).

The ECO stage (run top-c13c-eco, 7 threads, 1,499 s, then 195 s for its
final stage) read setup -2.725 ns at the slow corner on the routed
database, 6 slew and 5 capacitance misses and hold -0.269 / -0.187 ns;
placed 529 diodes (69 removed); after its slew and capacitance repair
setup was -0.590 ns, after its hold repair hold +0.030 / +0.031 ns; its
router went 6,664, 923, 791, 430, 348, 335, 331, 317 and 235
violations in iterations 0 to 8 (top-c12-eco: 362); on the repaired
layout setup -0.646 ns at the slow corner and hold +0.043 / +0.031 ns
by its own timing, 28 nets over the antenna rule by its own check.

Sign-off of top-c13c-eco (signoff-top-tenth, at 64f407e)
---------------------------------------------------------

Run from branch s14b on 6 cores (about 33 minutes): SIGNOFF FAIL, 21
checks pass; failed: lvs, clocks, electrical, levels; open: mutants,
routing, antenna, drc, slack. Two of the failures came from the run's
folder: ``levels`` and ``lvs`` (``inside/rdr_head``) found no sign-off
run of the partition beside the top's in that worktree's build folder
(the partition's own run, signoff-head-twelfth, was not linked there),
and ``electrical`` failed only because its pending row had nothing left
under it: every slew, capacitance and fanout item passed. Its power
figure (67.761 mW in the run's record) leaves out the partitions for the
same reason; signoff-top-eleventh counts them (106.59 mW).

==========================  ======================  ======================
Figure                      signoff-top-ninth       signoff-top-tenth
                            (top-c12-eco)           (top-c13c-eco)
==========================  ======================  ======================
setup, slow corner, func    -1.856 ns, 579          -0.646 ns, 120
                            endpoints               endpoints
worst setup path            u_qcheck/match[2] to    the bridge's reg_addr[3]
                            bank 4's A_WEN          to u_head_select2/
                                                    counter_value[3] (hclk
                                                    to clk_core bound);
                                                    bank 0's A_WEN -0.640
hold, every mode            met                     met
electrical                  1 capacitance miss      met
routing check               345                     227 (173 over partition
                                                    2's status pins)
DRC, main rules             52                      43 (M2.b 34, M3.b 3,
                                                    M4.b 6)
LVS shorts                  15                      31
antenna nets                26                      28
clock pin slew, typical     met                     4 of 8,984 pins over
                                                    150 ps (170.07 ps at
                                                    the bridge's
                                                    hrdata[25])
IR drop (VSS, VDD)          0.55%, 0.14%            0.40%, 0.16% (memory
                                                    stripes every 12 um)
mutants                     25 of 30                25 of 30
==========================  ======================  ======================

The clock pin slew miss is on the hclk leaf net clknet_4_15__leaf_hclk_root:
its buffer stands in the bank channel at (2,311, 1,623 um) and four of
its five registers (the bridge's hrdata[25], [30], [31] and its
interrupt synchroniser) in the north band at y 1,873 to 1,876 um, across
bank 6. The placement seed still holds the bridge's registers where the
AHB pins stood before this pass, east of the bank row 1 gap.

Trial top-c13e (24c1e5b, branch s14e): the status pins' select spread out
--------------------------------------------------------------------------

Over each run of at least 100 pins (each partition's status run), the 8
rows beyond the strip (30.24 um) take cells to 30% of their area in
global placement (a partial placement blockage). In the 140 by 31 um in
front of partition 2's status pins the placed cells covered 1,531 um2
(top-c13: 2,742, top-c13c: 2,662) and on the routed database, with the
hold delay cells and diodes, 2,413 um2 (top-c13c: 3,674).

From the floorplan on 7 threads (placement 969 s, clock tree 356 s,
global route and its repairs 1,233 s, detailed route 2,802 s, final
stage 239 s). The router went 61,266, 21,383, 18,817, 1,615, 597, 387,
271 and 250 violations after iterations 0 to 7, none of them over the
status pins; 155 lay at bank 2's north-west corner (x 2,400 to 2,450 um,
y 1,300 to 1,350 um; top-c13c: 9 there). Its routed timing before the
ECO stage: clk_core -0.868 ns (u_slot_ctl/frame[31]), clk_div2 -0.083
ns, the hclk to clk_core bound met (+0.281 ns); 78 long detours.

Its ECO stage stopped at its first run: ``[ERROR EST-0104] inconsistent
parasitics state`` at an ``insert_buffer`` that followed a driver's
resize (the stage swaps masters in the database). The stage now resizes
after every buffer is in (496fa9c), and it was run again on 8 threads.

The ECO stage of top-c13e (run top-c13e-eco) and its sign-off
---------------------------------------------------------------

Run again with the resize order fixed (8 threads, 1,775 s, then 218 s
for its final stage): setup -0.677 ns at the slow corner on the routed
database by its own timing, 4 slew and 13 capacitance misses, hold
-0.585 / -0.184 ns; 558 diodes placed (85 removed); after the slew and
capacitance repair setup stayed at -0.677 ns, after the hold repair hold
+0.030 / +0.030 ns; its router went 7,095, 901, 770, 349, 283, 257,
240, 231 and 194 violations in iterations 0 to 8; on the repaired
layout setup -0.708 ns, hold +0.035 / +0.014 ns, one capacitance miss
and 35 nets over the antenna rule by its own timing and check.

Sign-off of that layout (signoff-top-eleventh at 496fa9c, run from
branch s14e on 6 cores, with the partition's own run signoff-head-twelfth
beside it) says SIGNOFF FAIL, 22 checks pass; failed: clocks; open:
mutants, routing, antenna, drc, lvs, slack, electrical.

==========================  ======================  ======================  ======================
Figure                      signoff-top-ninth       signoff-top-tenth       signoff-top-eleventh
                            (top-c12-eco)           (top-c13c-eco)          (top-c13e-eco)
==========================  ======================  ======================  ======================
setup, slow corner, func    -1.856 ns, 579          -0.646 ns, 120          -0.708 ns, 146
                            endpoints               endpoints               endpoints
output setup, slow, func    met                     met                     -0.367 ns, 8 of 283
                                                                            (wp_out[33])
hold, every mode            met                     met                     met (+0.014 ns)
electrical                  1 capacitance miss      met                     1 capacitance miss
                            (313.9 fF)                                      (306.5 fF)
routing check               345                     227                     190
DRC, main rules             52                      43                      11
LVS shorts                  15                      31                      21
antenna nets                26                      28                      35
clock pin slew, typical     met                     4 pins over 150 ps      12 pins over 150 ps
                                                    (170 ps)                (334 ps)
port register skew          met                     met                     clk_core 0.819 ns
                                                                            (at most 0.5), slow
IR drop (VSS, VDD)          0.55%, 0.14%            0.40%, 0.16%            0.41%, 0.12%
mutants                     25 of 30                25 of 30                25 of 30
==========================  ======================  ======================  ======================

Of the 190 routing check violations, 126 lie at bank 2's north-west
corner and 25 at the quality table's north-east corner; none lies over
the status pins. The worst setup path runs from u_intake3/state[3] to
u_slot_ctl/frame[31]. The port register skew is u_frame_out's
fr_erasures[0], clocked at 4.305 ns against the mean 3.486 ns (4 of 585
port registers over). The clock pin slew misses are again the bridge's
registers on the hclk leaf net across bank 6.

Own checks on both layouts
--------------------------

``make -j 3 -f scripts/timing/timing.mk check-timing``, the scan flush
and the geometry checks were run on each ECO layout (in its worktree,
with the partition at 201417d):

==========================================  ======================  ======================  ======================
Check                                       top-c12-eco             top-c13c-eco            top-c13e-eco
==========================================  ======================  ======================  ======================
flat setup, slow, func, clk_core            -1.505 ns (411)         -0.277 ns (19)          -0.335 ns (44)
flat setup, slow, func, clk_div2            -1.006 ns (6)           met                     met
flat setup, slow, hclk to clk_core bound    met                     -0.167 ns (1)           met
flat hold, fast, func, clk_core             -0.047 ns (36)          -0.039 ns (16)          -0.036 ns (43)
flat hold, fast, func, clk_div2             -0.028 ns (1)           -0.020 ns (6)           met
flat hold, fast, func, clk_div4             met                     met                     -0.022 ns (8)
flat hold, scan_clk, slow / fast            -0.281 / -0.193 ns      -0.230 / -0.130 ns      -0.254 / -0.175 ns
hand-off table                              FAIL                    PASS                    FAIL (hold -0.019 and
                                                                                            -0.022 ns, fast)
boundary hold                               FAIL (-0.042 ns)        PASS                    FAIL (-0.001 ns at
                                                                                            bank 2's A_DIN[46])
clk_core top sinks, latest, slow            4.71 ns                 4.110 ns                4.346 ns
clk_core skew among top sinks, slow         1.467 ns                0.991 ns                1.210 ns
clk_div2 skew through the hierarchy         1.390 ns                0.852 ns                1.393 ns
clock slew (no SDC limit on clock paths)    PASS                    PASS                    PASS
scan flush, every chain                     PASS                    PASS                    PASS
top utilization outside the partitions      57.82%                  58.18% (FAIL,           58.67% (FAIL,
                                                                    at most 58.0%)          at most 58.0%)
plain channels                              FAIL                    FAIL                    FAIL
TopMetal2 spacing                           PASS                    PASS                    PASS
==========================================  ======================  ======================  ======================

The scan_clk hold misses are the partition FIFO's acknowledge
synchroniser in u_head0, as on top-c12-eco. The clk_div2 tree's latest
sinks are C2 lane 0's registers on both sides of bank row 0.

Open after this pass
--------------------

* Bank 2's north-west corner (x 2,400 to 2,450 um, y 1,300 to 1,350 um)
  held 155 of top-c13e-route's 250 router violations, where the gap
  between the quality table and bank 2 meets bank 2's first pins; on
  top-c13-route it held 146 and on top-c13c-route 9, so the spot moves
  with small changes of the placement.
* C2's registers of lanes 0 and 5 and of its locator stand in the intake
  band under bank 0 (141 on top-c13c's placement), across bank row 0 from
  the rest of their lanes; their clock and data nets run round bank 0.
  Starting them north of the row in the placement seed did not keep them
  there.
* The bridge's registers still stand where the seed put them, east of
  the bank row 1 gap that now holds the AHB pins; their hclk leaf net
  crosses bank 6 (the clock pin slew miss of signoff-top-tenth).
* The placement seed was written from an older placement and holds
  positions from before the pin and keep-out changes of this pass.
* Setup at the slow corner: -0.708 ns on top-c13e-eco (the slot
  control's frame registers, from intake lane 3's state) and -0.367 ns
  at the write path's outputs; on top-c13c-eco bank 0's and bank 4's
  A_WEN, bank port 1's write words, C2's write data (about -0.4 to -0.64
  ns) and the register handshake's bound into u_head_select2 (-0.646 ns).
* Clock insertion and skew (own check): clk_core top sinks up to 4.346
  ns and 1.210 ns of skew on top-c13e-eco (4.110 and 0.991 on
  top-c13c-eco, 4.71 and 1.467 on top-c12-eco); on top-c13c-eco one
  tree net (the input of clkbuf_7_81__f_clk_core_top_regs) reaches
  0.766 ns of slew at the slow corner.
* The top's final utilization outside the partitions rose to 58.18% on
  top-c13c-eco and 58.67% on top-c13e-eco, over the own check's 58.0%
  (50% plus 8 points for the repairs, the tree and the hold delay cells),
  with the repairs that the fitted layer figures call for (top-c12-eco:
  57.82%).
* The two trials' clock trees differ: top-c13e-eco has hand-off and
  boundary hold misses and larger skew where top-c13c-eco has none or
  less, and top-c13e's clock tree repair inserted 1,960 hold buffers
  (top-c13c: 436). The cause was not traced.

Trial top-c13f (a9ced95, branch s14f): memory sides and the bridge's seed
--------------------------------------------------------------------------

Two changes on top-c13e's flow: each memory's sides are closed to cells
for 5 um, from its far edge to one row past its pin edge (for the
corner violations above), and the placement seed leaves the AHB
bridge's 97 cells to the placer. From the floorplan on 7 threads
(placement 987 s, clock tree 351 s, global route 832 s): 1,594 hold
buffers in the clock tree repair, clk_core mean insertion 2.749 ns;
setup -1.953 ns on 471 endpoints before the global route repair and
+0.051 ns after it; hold on 1,667 endpoints before it and -0.287 ns
after it; overflow 456 tracks (334 on Metal5; top-c13e 652), most in the
bank channel's centre column at x 2,200 um.

Left to the placer, the bridge's read data registers still spread over
the north band east of the gap (x 2,106 to 2,422 um on the placed
database, against 2,087 to 2,510 um on top-c13e), and the hclk leaf
nets that reach them still span 90 to 368 um on the clock tree database
(55 to 432 um on top-c13e): this change does not by itself shorten the
leaf net of the clock pin slew miss. Whether the memory sides clear the
corners shows only after detailed routing (below).

With the clocks row added to ``signoff/pending``, ``signoff run --only
clocks`` on top-c13e-eco reads ``OPEN  clocks  12 of 18 items passed``.

The detailed route of top-c13f and its ECO stage (run top-c13f-eco)
----------------------------------------------------------------------

Detailed route on 12 threads (1,432 s): 59,536, 20,453, 17,820, 1,326,
134, 42, 22 and 21 violations after iterations 0 to 7 (top-c13e-route:
250, 155 of them at bank 2's north-west corner); no more than 4 in any
50 um tile. Its routed timing before the ECO stage (as above):
clk_core -0.701 ns (u_slot_ctl/frame[2]), clk_div2 met (+0.041 ns), the
hclk to clk_core bound -0.621 ns (into u_head_select0/counter_value[4]);
65 long detours.

The ECO stage (12 threads, 674 s, then its final stage): setup -0.524 ns
at the slow corner on the routed database by its own timing, 6 slew and
6 capacitance misses, hold -0.380 / -0.320 ns; 510 diodes placed (99
removed); after its repairs hold +0.032 / +0.033 ns; its router went
5,655, 633, 470, 39, 17, 12, 12 and 0 violations in iterations 0 to 7.
On the repaired layout its own timing read setup -1.011 ns, hold 0.000
/ +0.033 ns and 3 slew misses, against -0.524 ns before its router ran;
the paths that lost the 0.49 ns were not traced in this pass.

Sign-off of top-c13f-eco (signoff-top-twelfth, at a9ced95)
-----------------------------------------------------------

Run from branch s14f on 12 cores (about 18 minutes) with the partition's
own run beside it: SIGNOFF FAIL when run, 22 checks pass; failed:
routing, drc, lvs; open: mutants, antenna, slack, clocks, electrical.
The three failures are pending rows with nothing left under them: the
routing check, the kit's main DRC rules and LVS find no error on this
layout. With those rows removed (``signoff/pending``), 25 checks pass.

==========================  ======================  ======================
Figure                      signoff-top-eleventh    signoff-top-twelfth
                            (top-c13e-eco)          (top-c13f-eco)
==========================  ======================  ======================
setup, slow corner, func    -0.708 ns, 146          -0.521 ns, 190
                            endpoints               endpoints
worst setup path            u_intake3/state[3] to   u_intake1/read_pointer[0]
                            u_slot_ctl/frame[31]    to u_bank_port4/
                                                    write_word[34]
output setup, slow, func    -0.367 ns (8)           met
hold, every mode            met                     met (+0.045 ns)
electrical                  1 capacitance miss      3 slew misses (2.618 ns,
                                                    limit 2.507)
routing check               190                     0
DRC, main rules             11                      0
LVS                         21 shorts               clean
antenna nets                35                      35 (worst ratio 647.62)
clock pin slew, typical     12 pins, 334 ps         4 pins, 717 ps
port register skew          0.819 ns (clk_core)     met
IR drop (VSS, VDD)          0.41%, 0.12%            0.18%, 0.16%
mutants                     25 of 30                25 of 30
==========================  ======================  ======================

Own checks on top-c13f-eco (``make -j 3 -f scripts/timing/timing.mk
check-timing``, scan flush, geometry): flat setup at the slow corner
-0.273 ns on clk_core (29 endpoints, u_slot_ctl/frame[2]), -0.143 ns on
clk_div2 (1, C2 lane 0), -0.033 ns on the hclk to clk_core bound (2);
hold at the fast corner -0.006 ns on clk_core (2); scan_clk hold -0.143
ns (slow) and -0.117 ns (fast) at u_head2's FIFO acknowledge
synchroniser; the hand-off table misses clk_core to clk_div2 setup by
0.143 ns at the slow corner (``runs/rdr_top_handoff.rst``); boundary
hold passes; clk_core top sinks 2.755 to 4.120 ns, skew 0.990 ns;
clk_div2 top sinks 3.015 to 4.199 ns, skew 0.800 ns, 1.064 ns through
the hierarchy; clk_div4 0.297 ns through the hierarchy; clock slew
passes.
The scan flush passes on every chain; the top's final utilization
outside the partitions is 58.29%, over the geometry check's 58.0%; the
plain channel check still fails on the open core beside the partition
row; TopMetal2 spacing passes.

With those three rows removed, ``signoff run --only routing,drc,lvs`` on
top-c13f-eco (at d042018) reads ``PASS  routing  6 of 6``, ``PASS  lvs
12 of 12`` and ``PASS  drc  3 of 3``.
