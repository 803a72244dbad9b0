Second full sign-off run of the top
===================================

Run: ``signoff run signoff/rdr_top.toml -j 11 --record``, started at
20:22 on the layout of run top-c3-route (flow files at commit 1df4744;
the sign-off command started at commit 7930292, which adds only records),
with its log and reports in ``build/signoff/rdr_top``. The layout came
from the fourth pass of the top (``runs/top-fourth-pass.rst``): global
route overflow 1,209 tracks, 1,498 detailed routing violations after 8
iterations, and the flow's antenna report 410 nets.

Result
------

The run ended after 2 h 8 min (the whole maximal rule set in flat mode,
one of the DRC decks, took 1 h 53 min on its own) with::

  SIGNOFF FAIL rdr_top (not signed off): 22 passed; failed: drc; open:
  mutants, routing, antenna, lvs, slack, clocks, electrical

Its figures are in ``runs/signoff.csv`` (written by ``--record``).

==============  ======  ==================================================
Check           Result  What failed
==============  ======  ==================================================
lock, design    pass
size            pass    (cells inside rdr_head are not counted)
structure       pass
bench, equiv    pass
crossings       pass
antenna         fail    410 nets
placement       pass
coverage        pass    lines 99.1%, branches 97.8%
gatesim         pass
grid            pass
parasitics      pass
electrical      fail    slew (50 pins at slow, worst 4.06 ns), capacitance
                        (80 pins at slow, worst 451 fF); fanout passes
slack           fail    setup -2.50 ns (slow); hold -0.04 ns (func, fast)
                        and -0.45 ns (shift and capture, slow); output
                        hold and removal in the test modes
power, corners  pass
clocks          fail    clock pin slew 507 ps at the typical corner (60
                        pins of C2); every skew item passes
exceptions      pass
constrained     pass
sdc, ir         pass
macros          pass
routing         fail    309 shorts; 1,498 router violations
rtl             pass
mutants         open    25 of 30 (bar 26); control group passes
lvs             fail    11 shorts (the router's)
drc             fail    282 spacing violations on the routing layers
==============  ======  ==================================================

DRC
---

This is the top's first complete DRC. The front-end, wells and latch-up
decks, the slot and metal deck and the whole maximal rule set find
nothing (density was not checked, by the command's own note). The back-end
deck finds 282 violations, all spacing or width on the routing layers:
TM1.b 121, M5.b 55, M4.b 51, M4.e 19, V4.b 18, M2.b 17 and one TV1.a
(the TopVia1 of the router's one cut short). They lie where the router
left its violations, over bank 1, beside the quality table and in the
intake band under them (first run: 397 in the back-end deck).

Against the first run (``runs/signoff-top-first.rst``, top-c2-route4)
----------------------------------------------------------------------

* Setup at the slow corner went from -8.65 to -2.50 ns. The worst path
  is now C2's bank write path, from ``u_c2/write_round[0]`` to
  ``u_c2/wr_data[6]``, with 1,258 endpoints under zero.
* Hold in the functional mode at the slow corner, -1.80 ns at bank 1's
  inputs in the first run, now passes; at the fast corner 31 endpoints in
  C2's locator miss by 0.04 ns at most. In the test modes the worst hold
  is -0.45 ns from ``scan_in[9]`` to the first register of chain 9, and
  output hold misses at ``irq`` (36 endpoints at the fast corner).
* Slews: worst 4.06 ns against 14.9 ns; no fanout miss (five clock nets
  drove 16 or 32 loads before).
* Clocks: the scan_clk port skew (2.63 ns before) and every other skew
  item pass; the clock pin slew of C2's registers behind the pair and
  even word gates stays at about 507 ps.
* Routing: 309 shorts against 436; LVS 11 shorts against 13.
* Antennas: 410 nets against 424.

Worst figures
-------------

From the run's log::

  setup/func/slow_1p08V_125C: -2.5044 ns, u_c2/write_round[0]$_DFFE_PN0P_/Q
    to u_c2/wr_data[6]$_DFFE_PN0P_/D; 1258 of 18052 endpoints miss
  hold/func/fast_1p32V_m40C: -0.041162 ns, u_c2/u_locator/count[2]$_DFFE_PN0P_/Q
    to u_c2/u_locator/location[83]$_DFF_PN0_/SCD; 31 of 18013 endpoints miss
  hold/shift/slow_1p08V_125C: -0.45462 ns, scan_in[9]
    to u_c2/g_lane[5].u_lane/syndrome[89]$_DFF_PN0_/SCD; 1 of 18028 endpoints miss
  output_hold/shift/fast_1p32V_m40C: -0.13135 ns, u_ahb_bridge/u_irq_sync/q$_DFF_PN0_/Q
    to irq; 36 of 283 endpoints miss
  removal/shift/fast_1p32V_m40C: -0.063235 ns, rst_core_n
    to u_rst_ctl/u_div_sync/stage[0]$_DFF_PN0_/RESET_B; 2 of 8046 endpoints miss
  slew/func/slow_1p08V_125C: 50 pins over; worst _103115_/A 4.055 ns (at most 2.507)
  capacitance/func/slow_1p08V_125C: 80 pins over; worst fanout13814/X 451.1 fF (at most 300)
  clock slew/func/typ_1p20V_25C: 506.78 ps (at most 150), u_c2/pair_odd[22]$_DFF_PN0_/CLK;
    60 of 8544 pins over
  lvs shorts: 11, one between VDD and VSS at _086611_ (2313.60, 1082.97 um)

The project's own checks on the same layout
-------------------------------------------

``make -f scripts/geometry/geometry.mk check-geometry``, ``make -j 3 -f
scripts/timing/timing.mk check-timing`` and ``scripts/scan_flush.sh
rdr_top`` were run on the layout of top-c3-route.

* Geometry: utilization pass (50.14% at floorplan, 56.94% routed);
  TopMetal2 spacing pass; plain channels FAIL, on the same five gaps as
  before (the open core beside the partition row, 390.72 um each side,
  the gaps under banks 0 and 3 beside it and the gap east of bank 3,
  59.84 um).
* Scan flush: pass; all 12 chains (1,367 to 2,135 registers) shift 4,104
  bits intact, chain 10 included.
* Clock trees, func at slow: clk_core 5,530 top sinks from 2.685 to
  4.001 ns (skew 0.952 ns; 1.809 ns before); clk_div2 top sinks 3.008 to
  4.045 ns, the four partitions' 2.708 to 3.303 ns (through the hierarchy
  0.988 ns; 1.508 before); clk_div4 in the partitions 3.037 to 3.769 ns
  (0.347 ns; 0.892 before). The four partitions' sinks now start within
  0.03 ns of each other on clk_div2 and 0.07 ns on clk_div4 (the fourth
  partition's were about 0.7 ns late before). hclk 0.047 ns, the read clocks 0.027 ns. Limits: 3.0 ns
  insertion at top sinks, 0.6 ns skew in a domain, 0.8 ns through the
  hierarchy; FAIL.
* Flat timing: FAIL. clk_core setup -1.919 ns (919 endpoints) and
  clk_div2 setup -0.250 ns at slow; hold at slow passes in the functional
  mode; at fast clk_core hold -0.121 ns (64 endpoints) and clk_div2
  -0.112 ns (4); in shift and capture scan_clk hold -0.457 ns at slow
  and -0.379 ns at fast (140 endpoints, from scan_in[9] and the chain
  ends). Each session also fails on parasitics that leave out pins (38 at
  the top, 73 in the partition's netlist).
* Boundary hold: the partitions' outputs to the intake lanes miss at the
  fast corner by 0.121, 0.087, 0.063 and 0.012 ns (partitions 0 to 3),
  which sign-off, timing the partition by its views, does not see; the
  memories' inputs pass (+0.018 ns at the quality table, fast).
* Hand-off between the synchronous clocks: clk_core to clk_div2 setup
  -0.250 ns, clk_div2 to clk_core setup -0.684 ns (slow) and hold
  -0.121 ns (fast); skew at those crossings up to 1.25 ns, between C2's
  clock gates and their registers.

Antennas at the partitions' edges
---------------------------------

Sign-off's antenna check reads no antenna values for the partition's
inputs, and the kit's antenna deck gives a net credit for a diode that
only a higher metal joins. The kit's deck was therefore also run in a
stricter form, where only a diode of more than 0.16 um2 on the net itself
counts (``klayout -b -r strict.drc`` on the GDS of top-c3-route, 27
minutes; the deck is built by a sed script from the kit's and is not
kept in the repository). It flagged 1,438 gates on the cumulative ratio
up to TopMetal2 (487 already on Metal4, 300 on Metal3). None lies inside a
partition's outline; four lie in the channel between the second and third
partitions, at top cells. So the partitions' edge diodes hold, and the
antenna failures are the top's own nets, which the ECO stage repairs.
