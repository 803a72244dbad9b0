Top, tenth pass: the setup repairs, the register read and the slot control
==========================================================================

Sign-off of run top-c10-route (signoff-top-seventh) missed setup by
2.629 ns at the slow corner on 714 endpoints, through small gates that
drove long wires: a nand3_1 into 197 fF in the slot control, buf_1
fanout buffers into 95 to 308 fF on the intake lanes' FIFO read and on
the unit reset releases. The repairs had left them so.

Cause
-----

The flow's own setup repair after the clock tree and after global
routing (``repair_timing`` in ``4_1_cts.log`` and ``5_1_grt.log``)
spent all its iterations on one endpoint it could not improve:

======================  ================  ================  ===========
Stage of top-c10-route  worst at start    worst at end      moves
======================  ================  ================  ===========
placement               -4.324 ns         +0.005 ns         173 resized
clock tree              -2.411 ns         -2.180 ns         28 resized
global route            -2.640 ns         -1.573 ns         67 resized
======================  ================  ================  ===========

After the clock tree and after global routing its worst endpoint was the
scan input of u_intake0/fifo_word[189], reached from the lockup latch
scan_lockup_9_0 (a clk_div2 latch joining chain 9 to the clk_core
registers). The flow's session leaves scan_en free, so the functional
clocks also time this path; the latch, transparent in clk_div2's low
phase, passed on 8.122 ns of borrowed time (from ``4_cts.odb`` with the
flow's constraints). The path carries data only in shift, where the scan
clocks time it with 21 ns to spare.

Besides, the register read through the head counter selects (the
bridge's address to the select beside each partition and back to the
register unit in one bounded crossing) missed its 8.474 ns bound by
1.403 ns, and the slot control's close rules started from a 16-bit
subtraction's zero test and from a decode of the slot state.

Changes of this pass
--------------------

* Constraints: in the flow's session only, the functional clocks do not
  time setup through the lockup latches' outputs
  (``constraints/rdr_top.sdc``, "Leave the lockup latches to the scan
  clocks"); the mode files set scan_en, so sign-off is unchanged.
* Flow: each scan input gets a buffer at its port after the chains are
  stitched (``flow/rdr_top/scan.tcl``); the ports had been buffered by
  global placement before the chains existed.
* RTL: each head counter select registers its word beside its partition
  on the core clock (``rdr_head_select``); the register read crosses to
  the select in the bounded crossing and back in a core cycle of its own
  (specification, Floorplan).
* RTL: the slot control registers its frame comparisons together with
  the distances, and keeps each slot's open state in a register of its
  own, which the quality check's late decision and the close rules read;
  an assertion holds the register to the state decode (seen to fail with
  the register not cleared at a close).
* Flow: the ECO stage ends its router after iteration 8, and the top's
  final target ends with the ECO stage; sign-off, the flat timing and
  the geometry checks read its layout, as for the partition.

Unit benches (5 of 5) and the top's bench (21 of 21, the same figures)
pass on the new RTL. The partition's sign-off was renewed on it
(signoff-head-eleventh at f85ccdd): SIGNOFF PASS, 29 checks.

ECO layout of top-c10-route (run top-c10-eco2, sign-off signoff-top-eighth)
---------------------------------------------------------------------------

The ECO stage ran again on top-c10-route's final database with its router
bounded to iterations 0 to 8 (6 threads, 3,190 s, then 320 s for the
final stage): 417 diodes placed and 62 removed, slew and capacitance
repaired, hold +0.031 / +0.028 ns and setup -1.973 ns by its own timing,
router violations 5,312, 804, 624, 96, 85, 85, 21, 17, 17. Sign-off of
its layout (signoff-top-eighth at 6dfecbe, the first to read the ECO
layout) says SIGNOFF OPEN, 23 checks pass, every failure under a pending
row:

==========================  ======================  =====================
Figure                      flow layout             ECO layout
                            (signoff-top-seventh)   (signoff-top-eighth)
==========================  ======================  =====================
setup, slow corner, func    -2.629 ns, 714          -1.730 ns, 687
                            endpoints               endpoints
recovery                    -0.217 ns               -0.206 ns
hold, fast corner           -0.005 ns               +0.030 ns
slew / cap misses           45 / 21                 0 / 0
routing check               103                     17
DRC, main rules             9                       2
LVS shorts                  12                      4
antenna nets                227                     32
==========================  ======================  =====================

The electrical check's only miss is scan_in[11] without a buffer. Every
routing, DRC and LVS miss lies at the west end of the quality table's
Metal5 supply stripes on its north edge (x 1,872 to 1,907 um, y 1,328 to
1,331 um): the top stripe (VSS, y 1,329.48 to 1,331.48 um) ends 0.03 um
past the table's edge, where the signal wires to the cells beside the
table cross over.

Run top-c11-route (layout from 333c1f7)
---------------------------------------

The whole top flow ran again from synthesis on 8 threads (placement
1,415 s, clock tree 521 s, global route and its repairs 1,418 s,
detailed route 5,949 s beside other runs, final stage 368 s), then the
ECO stage. The setup repairs now work on the functional paths:

=====================  ======================  ======================
Setup repair           top-c10-route           top-c11-route
=====================  ======================  ======================
after placement        -4.324 to +0.005 ns     -5.493 to +0.006 ns
after the clock tree   -2.411 to -2.180 ns     -0.283 to +0.046 ns
after global routing   -2.640 to -1.573 ns     -2.030 to -0.103 ns
                       (stopped on the scan    (1 endpoint left)
                       path)
=====================  ======================  ======================

The hold repair after global routing left -0.926 ns at
u_intake2/word_data[21] (-0.207 ns on top-c10-grt), which the ECO
stage repairs. Global route overflow rose to 1,103 tracks (462): 580 in
the bank channel's horizontal edges, mostly at x 2,000 to 2,800 um,
where the register unit (mean x 2,264 um, 1,831 before), the AHB bridge,
the slot control and intake lanes 2 and 3 now sit farther east. The
detailed router left 1,027 violations after 8 iterations (94 on
top-c10-route): 741 of them in the intake band over partition 2 (x
2,650 to 2,850 um, y 1,000 to 1,200 um, most at y 1,090 to 1,120 um),
where partition 2's 116 pins on that stretch of its north edge meet
intake lane 2's data registers with the hold repair's delay cells for
the partition's data (19 delay cells in 70 by 30 um) and the new
counter registers of u_head_select2 with their tie cells; and 281 along
the quality table's north edge (x 2,000 to 2,400 um, y 1,280 to
1,420 um), none at its west corner.

Its ECO stage (run top-c11-eco, 8 threads, 4,823 s) placed 496 diodes
(83 removed), repaired slew and capacitance and met hold (+0.020 /
+0.031 ns), with setup at -1.530 ns by its own timing before routing its
changed nets. The router went from 10,408 to 1,079 violations in its 9
iterations and did not clear the intake band over partition 2; the
rerouted nets then timed at -3.005 ns at the slow corner. This layout
was not given a full sign-off, since its routing is worse than that of
top-c10-eco2. A partial run of the sign-off command on it (``--only
slack,electrical,antenna,routing``, run top-c11-check, not recorded)
says: setup -2.271 ns at the slow corner from C2 lane 1's symbol_even[0]
to its syndrome[46], 668 endpoints; reset recovery -0.763 ns from
u_rst_ctl/unit_release_n[9] to C2 lane 0, 106 endpoints; one slew miss
(3.652 ns at eco_split_020724/A) and one capacitance miss (307.3 fF at
_109812_/Y) at the slow corner; 41 antenna nets; in the routing check
488 shorts, most of them in the intake band over partition 2 against
the VDD and VSS via stacks that join the cell rails to the TopMetal1
stripes, which stand every 25.2 um there (x 2,705, 2,730 and 2,755
um).

Trial top-c11p-route (branch s11pdn, b1d5ab3, not merged)
----------------------------------------------------------

The same RTL and flow with each memory kind's Metal5 supply stripes
offset so that the last stripe ends 3.5 um inside the memory's north
edge (``flow/rdr_top/pdn.tcl`` on that branch), from the violations of
top-c10-eco2 at the table's stripe ends. Placement and the clock tree
were the same as top-c11-route's; global route overflow 1,003 tracks
(1,103), setup after the global route repair +0.050 ns (-0.103), router
violations 62,174, 21,508, 19,369, 2,080, 1,082, 784, 674 and 642 after
iterations 0 to 7 (top-c11-route: 1,810 after iteration 3 and 1,027 at
the end). The cluster along the quality table's north edge stayed (273
violations against 281 at x 2,000 to 2,400 um, east of the stripe
ends), so the stripe offset is not the cause there; the intake cluster
over partition 2 fell to 328 (741). Its ECO stage (6 threads) reached
9,432, 1,965, 1,775, 1,048, 957 and 926 router violations after
iterations 0 to 5 (top-c11-eco: 1,138 after iteration 5) and was
stopped at the end of the session, with no database written.

The project's own checks on top-c10-eco2
----------------------------------------

Run on the layout that signoff-top-eighth read (``make check-timing``,
``make scan-flush``, ``make check-geometry``):

* Flat timing: setup at the slow corner -1.246 ns on clk_core (390
  endpoints; -1.917 ns and 417 on the flow's layout), -0.135 ns on
  clk_div2 (2), -0.890 ns on the register read path's bound (27); hold at
  the fast corner -0.024 ns on clk_core (2), -0.064 ns on clk_div2 (28,
  C2's lanes), -0.031 ns on clk_div4 (8, in u_head2); in shift and
  capture -0.319 ns at the slow corner and -0.190 ns at the fast corner
  on scan_clk (the FIFO acknowledge synchroniser in u_head0, 20 and 159
  endpoints). The crossing-pair table is ``runs/rdr_top_handoff.rst``.
* Clock trees: as on the flow's layout (clk_core top sinks 2.90 to 4.07
  ns, skew 0.805 ns; clk_div2 top sinks 3.22 to 4.51 ns, skew 0.875 ns,
  1.382 ns through the hierarchy; clk_div4 0.289 ns through the
  hierarchy): FAIL.
* Boundary hold and clock pin slew: PASS. Scan flush: SCAN FLUSH PASS.
* Utilization 57.51% routed (pass); TopMetal2 spacing passes; the plain
  channel check fails on the same open core as before.

Next
----

* The intake band over partition 2 (x 2,650 to 2,850 um): the hold
  repair's delay cells for the partition's data into intake lane 2, the
  select registers and their tie cells crowd partition 2's pins between
  the supply via stacks of the TopMetal1 stripes. The delay cells come
  from the clock trees: on top-c11-route's clock tree database at the
  fast corner (placement parasitics, func mode), clk_div2 reaches
  u_head2's pin at 1.008 ns and its frag_data[21] leaves at 1.737 ns,
  while clk_core reaches u_intake2/word_data[21] at 1.899 ns through the
  top's own tree (hold -0.065 ns there before the flow's derate of the
  partition's outputs; -0.926 ns after the repairs at global route).
  Bringing the top's clk_core sinks earlier, which the clock tree check
  asks for too (3.0 ns limit), removes the cause; a placement density
  limit on that stretch would only spread the cells.
* The quality table's north edge (x 2,000 to 2,400 um), where the
  register unit, the bridge and the slot control moved east in
  top-c11-route.
* Register read: the main registers are still selected by the bridge's
  address in the bounded crossing (-0.890 ns flat); selecting them and
  the head from the core-clock copies of the address, which hold from
  the edge before execute, is on branch s12regs (2b6bb12: unit benches
  and the top's bench pass; not yet through the flow or the partition's
  sign-off).
* Setup in the channel: u_frame_out's read enable to bank 4's A_MEN, C2's
  write data and the slot control's next-frame registers (-0.93 ns on
  top-c11-route by the flow's own extraction).
* The top's own clk_core and clk_div2 trees (skew 0.805 ns, clk_div2 top
  sinks to 4.51 ns, 1.382 ns through the hierarchy).
* Mutants bar 26 still unmet (25 of 30).
