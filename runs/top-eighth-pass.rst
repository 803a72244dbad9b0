Top, eighth pass: C2's lanes and resets made local, the clock balance held, the ECO stage in the flow's guides
===================================================================================================================

The sign-off of run top-c8-route (``runs/top-seventh-pass.rst``) missed
setup by 3.74 ns on C2's pair words into the lanes and reset recovery by
2.89 ns from the one core release register to C2's locator, and C2's
gated clock trees spanned the eight lanes (clk_div2 insertion 5.29 ns,
scan_clk port skew 1.256 ns). The worst setup path of top-c8-route ran
through two hold delay cells, the second driving 455 fF with a 2.86 ns
slew, and the recovery path through three more, on the reset tree.

RTL changes, each with its reason
---------------------------------

=================================  ============  ===============================================
Path or figure                     top-c8-route  Change
=================================  ============  ===============================================
u_c2/pair_even[55] (clk_core) to   -3.74 ns      Each C2 lane keeps its even symbol and its
u_c2/g_lane[6].u_lane/             (842          pair of symbols in registers of its own,
syndrome[11] (clk_div2)            endpoints)    loaded from the read word (64 bits cross the
                                                 die, not 128), with the first-pair flag
                                                 loaded with the pair.
C2's gated trees: clk_div2         5.29 ns,      Each lane gates its own six clocks (even,
insertion at the coefficient       1.256 ns      pair, syndrome, hold, coefficient,
copies; scan_clk port skew                       accumulate) beside its registers.
u_rst_ctl/core_release_n to        -2.89 ns      The last release stage is repeated for each
C2's locator (recovery)            (2,204        of 16 units of the top, each with its own
                                   endpoints)    test-mode multiplexer; after global
                                                 placement each register and multiplexer are
                                                 put at the mean position of the reset pins
                                                 they drive (flow/rdr_top/place_release.tcl).
C2's result registers              256 bits      Each lane holds its bytes of the four
                                   across the    corrected words of a round and gives back
                                   bank channel  only the byte of the word being written
                                                 (64 bits), chosen by the write point.
=================================  ============  ===============================================

The unit benches (5 of 5) and both levels' benches pass on each change;
c2_cycles stays 1,602 clk_div2 cycles at 16 erasures.

The bench's setup waited too little after its CTRL.ENABLE write: with
seed 6 the resets_min run hung on the unchanged RTL (every head lost its
first sync, since ENABLE reaches the read interfaces up to about 84 ns
after the write: 7 core cycles and 2 read clock cycles). The setup now
waits 100 ns, 80 of 80 resets_min seeds pass, and the interface states
the bound (Read channels: a write that sets CTRL.ENABLE applies to every
byte taken 100 ns or more after its transfer ends).

The mutants' survivors were examined again (1, 2, 24, 27, 29): no
port-level test derived from the specification catches any of them; the
reasons are in the pending row. For mutant 27 the most words outstanding
that the write side saw was 3 (the row said 2), still below the 5 that a
false full needs.

Clock trees
-----------

The clock script's balance raised its target in each of its three rounds,
since a delay cell that overshoots became the next latest branch: on the
first placement of this pass (run top-c9-grt) from 2.995 to 3.935 ns,
with mean insertion 3.68 ns on clk_core. The balance now fixes the common
arrival in its first round (``runs/top-clock-trees.rst``): 2.945 ns on
the same placement, mean insertion 2.89 ns. The partition feeds branch
from their root buffer with repeaters every 450 um.

On that clock tree the tree builder had cloned five of C2's coefficient
gates and left the clones' clock pins unconnected, so 20 registers had
no clock; a leaf buffer drove C2's lane 2 coefficient registers from
1,129 um (355 ps at the typical corner); the memories' clock pins came
0.25 to 0.6 ns late, since the balance delayed each memory branch and
the register branch above it by the same measurement. The clock script
now gives a group of a gate's registers that lies more than 400 um from
the rest a copy of the gate of its own, connects any clone to its gate's
clock, moves a gate far from its driver to the first tree buffer that
reaches it, groups sinks more than 200 um from their driver under a
buffer at their centre, and measures the memory branches again after the
other branches are delayed (``runs/top-clock-slew.rst``): by the
placement estimate, worst clock pin slew 119 ps at the typical corner
(355), clk_core skew with the memories 0.345 ns (0.768), common arrival
2.728 ns, hold buffers after the clock tree 2,219 (2,829).

ECO stage
---------

The ECO stage on the routed top now routes every net that loses its
wires inside the flow's own global routes, drops new diodes more than 25
um from every gate of their net, keeps diode nets out of the design
repair, leaves setup to the flow, repairs hold with 0.03 ns to spare and
frees only new and resized cells for legalization; the old stage's setup
repair had resized 219 routed cells in place over their neighbours
(DPL-0033). On top-c8-route (trial top-c8-eco2,
``runs/top-eco-flow-guides.rst``) the router left 81 violations (796 in
the old stage, 157 in the flow), 27 antenna nets (321), hold met; slew
and capacitance misses stayed at 74 and 25.

Global routes of this pass
--------------------------

===============  =====================================  ========  ===========  ==========  =========
Run              What changed                           Overflow  Setup after  Hold after  Hold
                                                                  repair ns    repair ns   buffers
                                                                                           at CTS
===============  =====================================  ========  ===========  ==========  =========
top-c8-grt       (last pass, for comparison)            1,794     -3.183       met         2,681
top-c9-grt2      lanes' pairs and gates, unit resets;   2,743     -3.661       -3.271      2,829
                 seed of top-c5-route                                          (stopped)
top-c9b-grt      lanes also hold their result bytes     2,808     -2.611       -2.461      2,202
top-c9c-grt      as top-c9b, seed from top-c8-route     3,392     (stopped)
top-c9d-grt      top-c9b's placement, clock slew        2,715     -3.274       -2.256      1,899
                 changes
top-c9e-grt      north band 24 um, bank channel         1,973     -2.756       -0.021      285
                 336 um (276)
===============  =====================================  ========  ===========  ==========  =========

The setup figures are the flow's own, after its repair on the global
route's parasitics, in the flow's combined constraints; the hold figures
are what the flow's hold repair could not fix.

The first placements of this netlist overflowed by about 1,000 tracks
more than top-c8-grt, most of it in the bank channel's horizontal edges
(923 of 2,743 in top-c9-grt, 1,021 of 2,808 in top-c9b-grt). The global
route of top-c9b-grt holds 1,548 mm of Metal3 and Metal5 route in the
bank channel between x 1,600 and 2,800 um (1,468 mm in top-c8-grt). By
the units at each net's driver and loads (driver traced back through
unnamed gates, loads forward through buffers), the largest shares are
nets that fan out to all eight bank ports or to one half of them (130
mm; every bank port takes the four intake lanes' words, 4 lanes of 77
bits, C2's write bus and both readers' requests), the bank ports' read chains to C2 and the frame output, and
the bank ports' own nets. Gathering C2's seeded cells into a box at the
channel's centre before global placement did not hold: global placement
spread them back within the same run (trial top-c9-seedbox: lanes at x
540 to 1,630 um, the locator at 3,830 um).

In top-c9-grt2, top-c9b-grt and top-c9d-grt the hold repair after
global routing met slack down to -3.27 ns on scan paths whose capture
clock's leaf net took a long global route: in top-c9b-grt the net from
``clkbuf_7_12__f_clk_core_top_regs`` to the leaf buffer of intake 0's
registers carried 1.038 pF, and the leaf buffer's delay was 2.976 ns at
the fast corner; in top-c9-grt2 the worst hold path, into
u_bank_port5/read_word[21], had 0.172 ns of slack by the placement
estimate. Where those nets' routes ran was not examined.

The bank channel had 276 um of the die's height and the north band 80 um,
where the north band's edges overflowed by about 70 tracks. Giving 56 um
of the north band to the channel (``flow/rdr_top/floorplan.tcl``; the die
and the utilization outside the partitions are unchanged) brought the
channel's horizontal overflow to 407 tracks and the whole to 1,973 (run
top-c9e-grt).

Routed layout (run top-c9e-route)
---------------------------------

The detailed router ran its 8 iterations on top-c9e-grt in 47.5 minutes
at 14 threads (66,298, 23,312, 21,054, 3,068, 1,743, 1,514, 1,252,
1,197 violations; top-c8-route: 71,118 to 157). It left 1,197: 917
shorts (Metal4 404, Metal5 307, TopMetal1 76, Metal3 66, Metal2 63), 240
metal spacing and 40 cut spacing. The global route's 1,973 tracks of
overflow ended in more router violations than top-c8-route's 1,794 did,
and they gather where this global route overflowed vertically: 785 of
the 1,197 lie in bank row 0's band, 733 of them between x 1,200 and
1,800 um, over bank 1 and the gap between it and the quality table
(the global route's vertical overflow over bank row 0
grew from 278 tracks in top-c8-grt to 420, 326 of them at x 1,200 to
1,400 um); 228 lie in the bank channel, 116 in the intake band and 67 by
the partitions. Widening the bank channel moved the bottleneck from the
channel's horizontal edges to bank row 0's vertical ones.

Sign-off of top-c9e-route
-------------------------

``signoff run signoff/rdr_top.toml -j 8 --record`` on the flow's final
layout of top-c9e-route (about 28 minutes), after the partition's own sign-off
on this pass's RTL said SIGNOFF PASS, 29 checks (run
signoff-head-ninth): SIGNOFF FAIL, 22 checks pass, among them equiv,
crossings, gatesim, rtl, coverage, levels, power, grid and IR drop.

=============  ============================================  ======================================
Check          top-c9e-route                                 top-c8-route
=============  ============================================  ======================================
clocks         every item passes; failed only on the         clock pin slew 453 ps at the typical
               pending row written for top-c8-route          corner; scan_clk port skew 1.256 ns
slack          setup -1.748 ns, u_clk_div/phase[0] to        setup -3.74 ns (C2's pair words),
               u_c2/wr_data[60], 680 endpoints; recovery     842 endpoints; recovery -2.89 ns;
               -0.126 ns (24); hold func -0.109 ns fast      hold func -0.040 ns fast; shift and
               (bank 5's A_DIN); shift and capture hold      capture -0.096 ns
               -1.01 ns at u_head1's read channel inputs
electrical     slew 66 / 13 / 1, capacitance 26 / 15 / 7     slew 94 / 12 / 2, capacitance 28 /
               at slow / typical / fast                      16 / 5
antenna        312 nets                                      321 nets
routing        1,195 (938 shorts)                            50 shorts
drc            185 on the routing layers                     18
lvs            28 shorts; 6 wires touch the partitions'      7 shorts
               metal at their edges
mutants        25 of 30 (bar 26), control 15 of 20           25 of 30, control 15 of 20
=============  ============================================  ======================================

The clocks check passes on its own items: the clock pin slew limit and
the scan_clk port skew now hold, so its pending row is removed; ``signoff
run signoff/rdr_top.toml --only clocks,lvs`` on the same layout with the
renewed rows then said clocks PASS (18 of 18) and LVS OPEN (its two
items under their rows). The new
worst setup path starts at the divider's phase register and ends at C2's
write register: the phase decides C2's bank read, which decides whether
C2 may write (write_next), and that enables the 64 bits of the write
register; it crosses the die through five wire buffers and then fans
out through four more. The worst recovery path is one
unit release register's tree to intake 3. The routing, DRC and LVS
figures follow the 1,197 router violations. The mutants' survivors are 1,
2, 26, 28 and 29 (27 and 24 before; the draw follows each expression's
text, and C2's lane gates moved into the lanes), with the reason for each
in the pending row.

ECO stage on top-c9e-route (runs top-c9e-eco and top-c9e-eco2)
---------------------------------------------------------------

The ECO stage's first run on top-c9e-route stopped when one antenna
diode found no free site within 1,000 by 600 um (DPL-0036); the stage now
legalizes at the flow's reach of 2,000 by 1,100 um (8 threads). By its
own log on the second run: 312 nets broke the antenna rules, 556 diodes
were placed and 111 of them removed as over 25 um from every gate of
their net; the electrical repair resized 21 drivers and added 36 buffers
and left no slew or capacitance miss by its own timing (66 and 28
before); hold after its repair +0.037 ns slow and -0.072 ns fast, setup
-2.815 ns slow by its own extraction; 17 routed cells moved and 451 nets
lost their wires. Its router stood at 9,990, 2,181, 1,905, 1,316, 1,223,
1,165, 1,102, 1,068, 986, 822 and 747 violations after 11 of its 12
iterations (the flow's router left 1,197), when the run was stopped at
the end of the session; it wrote no database, and its layout was not
signed off.

The project's own checks on top-c9e-route
-----------------------------------------

``make check-timing`` (flat sessions of both levels' netlists and
parasitics), ``make check-geometry`` and the scan flush ran on this
layout. The scan flush passes: each of the top's 12 chains (1,367 to
2,225 registers, through the partitions) carries its 4,104 test bits
intact. The crossing-pair table is ``runs/rdr_top_handoff.rst``.

* Flat timing fails. Setup at the slow corner: clk_core -1.353 ns
  (u_slot_ctl/slot1_state[1] to bank 0's A_WEN, 480 endpoints), clk_div2
  -0.982 ns (lane 4's pair_first to its syndromes, 3 endpoints), clk_div4
  -0.623 ns (the track span register into u_head2), the register read
  path -0.643 ns. Hold at the fast corner: clk_div2 -1.126 ns at 396
  endpoints inside u_head1 (u_stage/slot_ready[6] on clk_div4 to
  u_frag_port/wait_mask[6] on clk_div2), reset removal -0.783 ns from
  u_rst_ctl/head_release_n[2] into u_head1 (573 endpoints), clk_core
  -0.146 ns at bank 5's A_DIN (44).
* Clock trees fail: clk_div2 reaches the partitions' sinks at 4.31 to
  5.05 ns in u_head0, 4.52 to 5.29 ns in u_head1, 2.92 to 3.51 ns in
  u_head2 and 3.51 to 4.17 ns in u_head3, 1.986 ns through the hierarchy
  (1.769 on top-c8-route); clk_div4 1.120 ns through the hierarchy
  (0.348); clk_core top sinks 2.86 to 3.84 ns, skew 0.625 ns (3.16 to
  4.28 and 0.700); clk_div2 top sinks 3.11 to 3.98 ns, skew 0.471 ns (up
  to 5.29 and 1.374). The top's sinks came down; the partitions' feeds,
  balanced by the clock script's estimate, spread after routing, and a
  partition whose clk_div2 pin is late against its clk_div4 pin misses
  hold inside itself. Sign-off times the partitions by their Liberty
  views, which carry no path between two of their clock pins.
* Boundary hold fails at the partitions' rst_n inputs (-0.783 ns at
  fast), at bank 5's memory inputs (-0.146 ns) and, in shift, at
  rst_rd1_n (-0.892 ns).
* Geometry: the routed utilization is 57.79% of the core outside the
  partitions (ceiling 58.0%; 58.06% on top-c8-route) and passes;
  TopMetal2 spacing passes; the plain channel check fails on the open
  core beside the partition row, under banks 0 and 3, and beside bank 4
  at the west edge (6.3% logic).

Not run on this layout
----------------------

The kit's extra DRC rules were not run on top-c9e-route. The ECO
stage's layout was not signed off.

Next
----

* Bank row 0's vertical crossing: the router's violations gather over
  bank 1 and the gap beside the quality table, where this placement's
  vertical overflow stands; find which nets cross there (the intake band
  to the bank channel) and give them room (the gaps' widths, the quality
  table's place, the intake lanes' bank-port fan-out).
* The bank ports' broadcast inputs (the intake lanes' words, 4 lanes of
  77 bits, C2's write bus and the read requests) are the largest share
  of the channel's horizontal route; a structure that carries each
  lane's word only as far as its bank would cut it.
* Setup -1.748 ns: C2's write decision is made from the divider's phase
  far from where the phase is kept; register the decision, or take the
  phase from a copy beside C2's control, before it enables the write
  register.
* Find why some leaf clock nets take long global routes (1.038 pF in
  top-c9b-grt, with hold misses to -2.46 ns at the global route) and keep
  them short.
* Balance the partitions' clock feeds as routed, not only by the
  estimate: the clk_div2 and clk_div4 pins of one partition must arrive
  together (route the feed nets on reserved upper-layer tracks, or
  measure them after global routing and pad them then).
* Run the ECO stage on the routed top and sign that layout off.
