Top, fifth pass: the flow's constraints for the test modes
==========================================================

The second sign-off run of the top (``runs/signoff-top-second.rst``, run
top-c3-route at 1df4744) left, besides routing, hold misses in the test
modes that the flow had never seen, and flat timing found the
partitions' outputs short of hold at the fast corner. This pass changed
the flow's own constraints (``constraints/rdr_top.sdc`` read alone, the
"flow" mode; the func, shift and capture files that sign-off reads give
the same constraints as before), took the placement of top-c3 again,
built the trees, routed and signed off.

What the failures showed
------------------------

* scan_in[9] missed hold by 0.45 ns (slow) and 0.25 ns (fast) in shift
  and capture at C2's syndrome register, which the tester clocks through
  the clk_div2 divider's bypass. In the flow's session the divided clocks
  are defined at the divider muxes, and a clock defined at a pin stops
  every other clock there, so scan_clk never reached the divided trees:
  a timing session of the flow's constraints found no path from
  scan_in[9] at all ("No paths found"), and the flow repaired none.
* In shift and capture at the fast corner the AHB outputs (hrdata,
  hreadyout, hresp), irq and scan_out[11] missed hold by up to 0.13 ns,
  and rst_core_n missed removal at the divider reset synchroniser by
  0.06 ns. The flow's constraints gave the tester's budget only to the
  scan ports.
* Flat timing: the partitions' outputs into the intake lanes missed hold
  at the fast corner by up to 0.121 ns, where timing by the partition's
  views met it.

Changes
-------

Constraints, flow's session only (ac9a853):

* Once the tree is built, generated clocks scan_div2 and scan_div4 carry
  scan_clk through the divider muxes, in the test group of the physically
  exclusive clock groups. A timing session of the built tree then found
  scan_in[9] to the syndrome register at -0.47 ns.
* Every output takes the tester's budget on top of its functional one;
  the resets and the test inputs take the tester's budget alone, and the
  resets' functional bounds from the port are left to the functional
  mode. A second reference-pin budget on the functional inputs crashed the
  timer in global routing (signal 11 in
  ``sta::ArrivalVisitor::enqueueRefPinInputDelays``, both trials), so
  those inputs keep their functional budget only.
* The partitions' early cell delays are derated to 0.80 (0.95 elsewhere),
  about 0.14 ns off their 0.9 ns clock-to-output at the fast corner.
* The clock groups carry a name. The flow's own copy of the constraints,
  written after placement, holds an unnamed group that the writer calls
  group1; read again over it, the committed file's unnamed group left
  scan_div2 and clk_core timed against each other (-15.1 ns at the
  first repair after the tree, 15,019 reset pins).

Trials at global route, on the tree of this pass:

===============  ================================================  ========
Run              Change                                            Overflow
===============  ================================================  ========
top-c3-grt-c     the previous pass (placement and tree of top-c3)  1,209
top-c4-grt-t     TopMetal1 reserve 0.4; Metal4 closed to global    2,018
                 routes over the memories
top-c4-grt       the new constraints alone                         1,242
===============  ================================================  ========

* TopMetal1's tracks stand 2.28 um apart while a line and its space take
  3.28 um, so only two tracks in three can carry a wire. Counting that
  (reserve 0.4) moved the crossings over bank row 0 onto Metal3 to
  Metal5 and raised the overflow by 800 tracks: TopMetal1 used 6% of its
  tracks, so its router violations come from a few crowded tiles, not
  from its count. The reserve was left at 0.1.
* The global routing adjustment over the memories on Metal4 gave the
  same overflow, track for track, as without it; it was dropped.

The repairs
-----------

After the tree the hold repair inserted 1,644 buffers (577 in top-c3),
since the test-mode paths are now timed. After global routing the setup
repair ended at -1.691 ns on six endpoints, the worst a lockup latch's
path into u_regs/stage_drop_bit[3]'s scan input, which only the flow's
session times (scan_en is free there and the functional clocks reach the
latch); the hold repair found 432 endpoints, inserted one buffer and
stopped ("Unable to repair all hold checks within margin", -0.173 ns at
u_intake3/word_data[23], 1.05 ns in all).

Detailed route and sign-off
---------------------------

Run top-c4-route (ac9a853; the placement of top-c3 read again, its
flow's copy of the constraints written anew from the committed file)
routed in 2,852 s on 10 threads: 63,621 violations after the first
iteration and 1,471 after the eighth (1,498 in top-c3-route), 655 of
them on Metal4, 368 on TopMetal1 and 289 on Metal5, again where the
intake band meets bank 1. Its full ``signoff run`` (signoff-top-third), against
top-c3-route (signoff-top-second):

===========================================  ==================  ==================
Item                                          top-c3-route        top-c4-route
===========================================  ==================  ==================
setup, func, slow                             -2.50 ns (1,258)    -2.29 ns (1,312)
hold, func, fast                              -0.04 ns (31)       -0.067 ns (17)
hold from scan_in[9], shift, slow             -0.455 ns           met
removal at the divider reset synchroniser     -0.063 ns (fast)    met
output hold in shift and capture, fast        -0.131 ns (irq)     -0.126 ns (hrdata[4], 35)
slew and capacitance pins, slow               50 and 80           49 and 72
antenna nets                                  410                 392
clock pin slew, typical                       507 ps at 60 pins   497 ps at 63 pins
shorts (routing check)                        309                 306
LVS shorts                                    11                  22
DRC (back-end deck; other decks clean)        282                 295
===========================================  ==================  ==================

The verdict is SIGNOFF OPEN: 22 checks pass (gate-level simulation
included), and routing, antennas, DRC, LVS, slack, clocks, electrical
limits and mutants are open, each with its row in ``signoff/pending``.
The DRC markers are TM1.b 132, M5.b 53, M4.b 40, V4.b 28, M2.b 26, M4.e
14, M3.b 1 and M5.e 1, all at the router's violations; the run took
7,932 s, most of it the maximal rule set in flat mode.

The worst setup path is now u_frame_out's bank select: p2_bank[2] fans
out through nine buffers to the read data multiplexers of all eight
banks (5.5 ns) and the selected word returns across the die to
fr_data (2 ns of wire buffers). C2's write path (write_round to
wr_data) follows within 0.2 ns. Both cross the die in one core cycle;
the fix is a register stage at the banks, in the RTL.

The output hold misses in the test modes remain although the flow now
times those ports: the flow's session loads both corners, and the
tester budget's reference (the mean scan_clk arrival at the registers)
takes one corner's latency in the other (see 'signoff help closing',
generated clock latency with several corners), so it reads them as met.

Flat timing (``make check-timing``): the partitions' outputs into the
intake lanes now miss hold at the fast corner by up to 0.097 ns (u_head2;
0.121 ns before); the quality table's B_DIN[1] misses by 0.096 ns at the
fast corner (+0.018 ns before); clk_core setup -1.71 ns (-1.92 before);
clk_core skew 0.88 ns and clk_div2 through the hierarchy 1.05 ns.

Trial: Metal4 obstructed over the memories
------------------------------------------

Run top-c4-route-m4 took the tree of top-c4 and put a Metal4 routing
obstruction over each memory's outline before global routing (the
specification lets signals cross a memory on Metal5 and TopMetal1 only).
The global route came out track for track as in top-c4-grt (1,242), so
the global router already gave Metal4 no room there. The detailed router
left 1,618 violations after 8 iterations (1,471 without): those on
Metal4 fell from 655 to 316, those on TopMetal1 rose from 368 to 983. The
wires that had squeezed between the memories' Metal4 supply columns moved
to TopMetal1 over the same banks, so the cause is the number of wires
that cross bank row 0 near bank 1, not the layer they take. The trial was
not taken.

What crosses bank row 0
-----------------------

A first count on the layout of top-c4-route took each cell's origin as
the position of its pins and found 1,907 nets with pins both south of
bank row 0 (below y 1,137.78 um) and north of it (above y 1,329.12 um),
1,016 of them on the bank ports of row 0. That count was wrong: the
mirrored memories of row 0 have their origin on the row's south edge but
their pins on its north edge, in the bank channel, so every net between
a bank port and its own memory was counted as a crossing. A query of the
same layout by pin position (the centre of each pin's box; the query
is not committed) finds no bank port cell south of the row: at global
placement, after placement repair and in the routed layout, all of the
350 cells of each bank port of row 0 stand in the bank channel or in the
gaps beside their memory. The idea of a lane register stage or a region
for the bank ports is therefore withdrawn.

By pin position, 542 nets cross bank row 0: 37, 23 and 32 in the 400 um
columns from x 0 to 1,200 um, 92 at x 1,200 to 1,600 um (over bank 1),
70, 93 and 54 in the three columns from 1,600 to 2,800 um, and 36 to 54
in each column further east. Most join unnamed gates and repair buffers
(the synthesis names carry no unit), the rest the intake lanes, the slot
control, the frame output, the registers and the partitions.

Of the 1,471 router violations, 901 lie over bank 1 between x 1,200 and
1,600 um (Metal4 shorts 375, TopMetal1 spacing 176 and shorts 133,
Metal5 shorts and spacing 122, Via4 cut spacing 28), on 88 nets that
join cells on the intake band's north edge (y 1,087 to 1,124 um) to
cells on the bank channel's south edge (y 1,343 to 1,503 um) straight
over the memory, some with 25 to 51 violations each. Vertical wires
cross a memory only on TopMetal1, and the platform's TopMetal1 tracks
are 2.28 um apart against a 1.64 um line and a 1.64 um space (3.28 um),
so the global router counts 44% more TopMetal1 tracks than the detailed
router can fill, and wires on neighbouring tracks violate spacing.
