Top, sixth pass: register stages from the sign-off report, TopMetal1 tracks and a placement seed
==============================================================================================

The third sign-off run of the top (``runs/top-fifth-pass.rst``, run
top-c4-route at ac9a853) missed setup by up to 2.29 ns on four paths that
cross the die in one cycle, and 901 of its 1,471 router violations lay
over bank 1. This pass changed the RTL for the four paths, gave
TopMetal1 tracks at its real pitch, tried a routing band under bank row
0, and seeded the top's global placement.

RTL changes, each with its reason
---------------------------------

Each reason is a path of the sign-off setup report of top-c4-route (func,
slow corner). The unit benches and the top bench pass on the merged RTL
(``make unit``; ``signoff run signoff/rdr_top.toml --only
lock,design,bench``, 21 of 21 items); the partition's RTL is unchanged.

=================================  =========  ===============================================
Path                               Slack ns   Change
=================================  =========  ===============================================
u_frame_out/p2_bank[2] to          -2.29      Each bank port follows the frame output's reads
u_frame_out/fr_data[21]                       through its memory and read register and shows
(1,312 endpoints)                             the word only for those; the frame output ORs
                                              the eight ports' words, so its bank select no
                                              longer fans out to every port.
u_ahb_bridge/reg_addr[5] to        -1.39      rdr_regs samples the access (word, write flag,
u_regs/cmd_next_value[4]                      main and partition area) on clk_core while the
(hclk to clk_core, max delay)                 synchronised request is low, and the writes,
                                              commands and error flag start from those flops.
u_rst_ctl/u_core_sync/stage[5]     -1.08      The core synchroniser keeps five stages and the
to u_head3 rst_n (clk_div4)                   sixth is repeated for the top and for each
                                              partition, each with its own test-mode bypass;
                                              all release on the same edge as before.
u_c2/pair_first to                 -1.01      Each C2 byte lane has its own pair_first
u_c2/g_lane[3].u_lane/                        register. The top's synthesis setup
syndrome[28] (clk_core to                     (``flow/rdr_top/synth.tcl``) puts keep on the
clk_div2)                                     cells of registers that the RTL marks, since the
                                              frontend puts it on the wire only and the copies
                                              were merged.
=================================  =========  ===============================================

The register unit bench checks, on every executed access, that the
sampled access equals the bridge's held address and write flag, and that
the address last changed at least two core periods before; with the
sampling enable changed to a wrong one it failed on 1,008 of 1,174
accesses. The same bench checks in every core cycle that each partition's
reset equals the core family reset and follows the pin in the test modes;
it failed with a partition released a cycle late. The read multiplexers
of rdr_regs still select on the bridge's address: reg_addr[5] to
reg_rdata[14] missed by 0.95 ns in the same report and is not changed.

TopMetal1 tracks
----------------

The platform's TopMetal1 tracks are 2.28 um apart, against a 1.64 um line
and a 1.64 um space, so the global router counted 44% more TopMetal1
tracks than the detailed router can fill without spacing violations, and
vertical wires cross a memory only on TopMetal1. The top's tracks
(``flow/rdr_top/tracks.tcl``) now put TopMetal1 at 3.28 um; the
partition keeps its tracks, so its signed-off layout is unchanged.

On the clock tree database of top-c4 with only the tracks changed (run
top-c4-grt-tm1), the global route overflowed by 1,842 tracks instead of
1,242 (Metal2 21, Metal3 410, Metal4 315, Metal5 929, TopMetal1 167):
537 in horizontal edges of the intake band, 362 in vertical edges over
bank row 0 (275 of them over bank 1), 349 in horizontal edges in bank row
0's gaps and 275 in the bank channel. The overflow that the router had
met over bank 1 now shows at global route.

A routing band under bank row 0
-------------------------------

Two trials added a band between the intake band and bank row 0, held to
20% density in global placement, on the old netlist with the new tracks:

================  ==========  ========  =====================================
Run               Band um     Channel   Overflow (tracks)
================  ==========  ========  =====================================
top-c5-grt-band40 40          230.24    3,627 (bank row 0 vertical 1,675,
                                        channel horizontal 791)
top-c5-grt-band80 80          200.00    2,790 (channel horizontal 963,
                                        bank row 1 vertical 584)
================  ==========  ========  =====================================

The intake band's horizontal overflow went (58 and 3), but both were
placed afresh and crossed the bank rows far more often than top-c4's
placement (by pin position, 913 and 698 nets across row 0 and 552 and
565 across row 1, against 553 and 252), and the die keeps its height, so
the channel lost what the band gained. Neither was taken.

A fresh placement and the seed
------------------------------

The new RTL placed afresh on the committed floorplan (run top-c5-grt,
stopped in the repairs after global routing) overflowed by 9,848 tracks
(Metal2 203, Metal3 2,024, Metal4 2,415, Metal5 3,869, TopMetal1 1,337),
over bank row 0 vertically (2,675), in the channel (1,690) and under the
partitions' top edge. Its units sat elsewhere than top-c4's: intake
lanes 2 and 3 both over partition 3 (mean x 3,139 and 3,054 um), the
registers and slot control east of the centre. The global placer, by
wirelength alone, ends wherever its start leads; its own first placement
is a quadratic one from the pins, and a small change of the netlist
moves the result across the die.

The top's global placement now starts from a seed
(``flow/rdr_top/place_seed.tcl``): the 10,769 named cells of the global
placement that top-c3-route and top-c4-route were built on
(``flow/rdr_top/placement_seed.txt``, written by
``scripts/placement_seed.tcl``) are put where that placement had them
and held while the initial placement places the other gates, which
synthesis numbers anew, around them; global placement then starts from
there with every cell free. Trials at global placement alone, on the new
netlist (figures from the placer, crossings by pin position):

=====================================  ===========  ========  ========
Start                                  HPWL um      Row 0     Row 1
=====================================  ===========  ========  ========
placer's own (as before)               4.883e6      500       377
named cells put in their bands         4.853e6      526       438
seed, other gates averaged, -incr.     6.372e6      1,352     308
seed, initial placement around it      4.757e6      407       267
top-c4's own placement (old netlist)   4.666e6      488       205
=====================================  ===========  ========  ========

The flow takes the fourth. In the flow, where the ports are buffered
before global placement, it gave 4.856e6 um, 459 and 298 crossings at
global placement and 499 and 387 after placement repair. Putting only the
named cells of each unit in its band did not hold: global placement moved
the intake lanes back into the bank channel. Holding the seeded cells in
place through global placement as well made the placer diverge
(GPL-0305), as it did before with fixed standard cells.

Run top-c5-route
----------------

The seeded placement (run top-c5-grt) overflowed the global route by
2,622 tracks (Metal2 31, Metal3 486, Metal4 391, Metal5 1,554, TopMetal1
160): 977 in horizontal edges of the bank channel between x 1,600 and
3,200 um, 477 in vertical edges over bank row 0 (268 beside the quality
table) and 269 in the intake band. Its repairs after global routing left
setup at -2.833 ns on a scan path from a lockup latch into the core reset
synchroniser (u_rst_ctl/u_core_sync/stage[1], SCD; met by 15.6 ns in the
shift mode's own clocks) and hold at -0.185 ns against the 0.10 ns
margin. The detailed router left 851 violations after 8 iterations
(76,833, 27,134, 23,706, 3,863, 1,674, 1,175, 971, 851), against 1,471 in
top-c4-route: Metal4 379, Metal5 244, Metal2 105, TopMetal1 82 (361 in
row 0 alone before), Metal3 31, Via4 10; 429 of them lie in bank row 0
between x 1,600 and 2,400 um, on both sides of the quality table.

Correction (seventh pass, ``runs/top-seventh-pass.rst``): the flow's
global placement script adds -force_center_initial_place, which gathers
every cell at the die centre before the Nesterov placement, so the seed
had no effect on this run; the trials in the table above were run by
a script of their own, which left that option out for the seeded
starts. The paragraph below is kept as it was
written; its reading that global placement moved the seeded cells on is
wrong.

The units' registers sit elsewhere than in top-c4's placement although
global placement started from its named cells: intake lanes 2 and 3 both
near x 3,150 um, the slot control at x 2,437 um. Global placement with
every cell free moves the seeded cells on; the seed changes the start,
not the result's shape. The per-partition reset release registers all
stand at the die centre, beside the core synchroniser, since each has one
load and wirelength does not pull it toward its partition.

Sign-off of top-c5-route
------------------------

``signoff run signoff/rdr_top.toml -j 10 --record`` at 7e0cfb4, started
08:57. Pass: lock, design, size, structure, bench, equivalence,
crossings, placement, grid, coverage, parasitics, corners, gate-level
simulation, constraints, exceptions, SDC, macros, power, IR drop and RTL.
Open: antenna (456 nets), electrical (91 slew and 132 capacitance pins at
the slow corner), slack (setup -4.51 ns, hold -0.157 ns at fast, -0.51 ns
in shift and capture at rd1_data[7]), clocks (clock pin slew 767 ps),
routing (282 shorts) and mutants (24 of 30 with the bench of 7e0cfb4; 25
with the bench of 5fde746, run mutants_top). Failed: LVS, on four top
wires that touch the partition's own Metal3 and Metal5 at its edge and
on 30 of the router's shorts; its check inside the partition needs the
partition's own sign-off in the run's folder, and passed in a second run
(``--only lvs``) once it was there. DRC: the back-end deck found 117
violations on the routing layers (295 on top-c4-route; their positions
were not compared with the router's violations); the front-end and wells decks and five
parts of the maximal rule set found nothing; its flat part was still
running after 3 hours when this paragraph was first written. The run
ended at 12:53 after 13,572 s of DRC: SIGNOFF FAIL, 21 checks pass (goals
too), LVS and levels fail; the flat maximal part found nothing and the
sign-off counts 116 violations on the routing layers (TV1.a 3, not 4).
Levels fails because the partition's own sign-off record predates this
session's RTL changes (a run of the levels check alone names
rtl/rdr_bank_port.sv, rtl/rdr_c2.sv, rtl/rdr_frame_out.sv, rtl/rdr_regs.sv,
rtl/rdr_rst_ctl.sv and one more as changed since); the partition needs a
sign-off run on the current RTL. The run's figures are in
``runs/signoff.csv``.

Own checks on top-c5-route: scan flush pass; utilization pass (50.16% at
floorplan, 57.58% placed); TopMetal2 spacing pass; plain channels fail
as before; flat timing and the hand-off table fail (figures in the
README and ``runs/rdr_top_handoff.rst``).
