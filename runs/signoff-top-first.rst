First sign-off run of the routed top
====================================

Layout: run top-c2-route4, the floorplan of top-c2-grt6 routed with 8
detailed routing iterations, finished at commit 16bbcb7
(``runs/grt-top-third.rst``). Run: ``signoff run signoff/rdr_top.toml -j 10
--record`` at commit 16bbcb7, every check, modes func, shift and capture,
every corner. With ``--record`` the run writes its figures to
``runs/signoff.csv`` when it ends.

Verdict
-------

The run had reported every check but DRC when this record was first
written. DRC (the kit's deck and the sign-off command's own decks on the
152 MB GDS) was still running after 40 minutes, and the run was ended
before it finished, so it has no verdict line. It cannot be a sign-off:
the checks below fail or stay open.

==============  ======  ==================================================
Check           Result  What failed
==============  ======  ==================================================
lock, design    pass
size            pass    (cells inside rdr_head are not counted)
structure       fail    2 scan lockup latches and 17 unread AHB inputs
                        not listed; both are listed since (7b54748,
                        9f7a2aa), and ``--only structure`` then passed
bench, equiv    pass
crossings       pass
coverage        pass    lines 99.1%, branches 97.8%
placement       pass
antenna         fail    424 nets over the ratio (repair left out)
grid, ir        pass
parasitics      pass
gatesim         pass    24 of 24 runs
electrical      fail    slew, capacitance and fanout in every mode and
                        corner
slack           fail    42 of 63 items pass
corners, power  pass
clocks          fail    9 of 18 items pass
exceptions,     pass
constrained,
sdc, macros
routing         fail    436 shorts and 2,130 rule violations
rtl             pass
mutants         open    25 of 30 (bar 26), control 15 of 20 (bar 14)
lvs             fail    13 shorts (the router's)
drc             -       not finished: the run was ended with the session
                        while one deck still ran (below)
==============  ======  ==================================================

DRC, as far as it ran
---------------------

The run was ended by the end of the session at about 17:30, so it wrote
no report.json, no verdict and no row of runs/signoff.csv. The DRC folder
it left (``build/signoff/rdr_top/drc``) was read afterwards:

* The deck run in three parts (front end, wells, back end) finished. The
  front end and wells parts found nothing. The back end found 397
  spacing and width violations on the routing layers: TM1.b 154, M5.b 91,
  M4.b 85, M4.e 32, V4.b 24, M2.b 8, M5.e 3. All but one lie within x
  1,040 to 2,800 um and y 1,135 to 1,400 um, in the intake band and bank
  row 0 around bank 1 and the quality table, where the detailed router
  left its violations.
* Of the sign-off command's six extra decks, five finished with no
  violation: the latch-up rules (LU.a, LU.c, LU.c1, LU.d, LU.d1) and a
  deck of metal, via and slot rules (M1 to TM2 fill, V1 to V4, Slt). The
  sixth, the whole maximal rule set in flat mode on one thread, had
  written nothing after 1 h 30 min and was ended with the run, so its
  result is not known.

Worst figures
-------------

Slack, from the run's report::

  setup/func/slow_1p08V_125C: -8.6502 ns, u_ahb_bridge/reg_addr[5]$_DFFE_PP_/Q
    to u_regs/reg_rdata[14]$_DFFE_PP_/D; 1793 of 18054 endpoints miss
  hold/func/slow_1p08V_125C: -1.7954 ns, u_c2/rd_addr[7]$_DFF_PN0_/Q
    to u_bank_port1/u_bank/u_macro/A_ADDR[7]; 220 of 18015 endpoints miss
  hold/func/fast_1p32V_m40C: -1.0692 ns, u_c2/wr_bank[1]$_DFFE_PN0P_/Q
    to u_bank_port1/u_bank/u_macro/A_WEN; 683 of 18015 endpoints miss
  output_hold/shift/slow_1p08V_125C: -1.8649 ns, u_ahb_bridge/u_irq_sync/q to irq

Electrical: the worst net is ``_018535_``, driven by ``_098549_``
(sg13g2_nand3_1) at x 2,921 um, y 1,077 um in the intake band, with its
one load 283 um north across bank 2; routed around the bank it carries
1,060 fF and its slew reaches 14.95 ns at the slow corner. The repairs
after global routing that would buffer such nets are skipped in this flow.

Clocks: scan_clk port skew 2.63 ns against 1.2 ns (shift and capture,
slow); clock pin slew 503 ps against 150 ps at the typical corner, at
C2's gated registers (``u_c2/pair_odd[22]``).

The project's own checks
------------------------

``make -f scripts/geometry/geometry.mk check-geometry`` and ``make -f
scripts/timing/timing.mk check-timing`` were run on the same layout (the
make files alone, so that no flow stage ran again), and
``scripts/scan_flush.sh rdr_top``.

* Geometry: utilization pass (50.14% of the core outside the partitions at
  floorplan, 56.85% routed); TopMetal2 spacing pass (widest line 4.80 um,
  no line wider than 5 um); plain channels FAIL: the open core beside the
  partition row, 390.72 um on each side, holds 0.0% logic, the gaps under
  banks 0 and 3 beside it about 1%, and the gap east of bank 3 (59.84 um)
  0.0%, so all five count as plain channels wider than 50 um.
* Flat timing, every mode at the slow and fast corners: FAIL. clk_core
  setup -6.311 ns and hold -1.620 ns at slow, clk_div2 setup -0.708 ns,
  hold misses in every mode (scan_clk -2.048 ns at irq in shift); every
  session also fails on pins left out of partly described nets in the
  parasitics (35 at the top, 70 in the partition's).
* Hand-off table between the synchronous clocks: ``runs/rdr_top_handoff.rst``.
* Clock trees, func at slow: clk_core 5,530 top sinks from 2.940 to
  5.146 ns (skew 1.809 ns, insertion over 3.0 ns at the SRAM clock pin of
  bank 1); clk_div2 top sinks 3.895 to 5.487 ns, the four partitions'
  from 3.533 to 5.075 ns (skew through the hierarchy 1.508 ns); clk_div4
  in the partitions 3.691 to 5.046 ns (0.892 ns); the fourth partition's
  divided clocks arrive about 0.7 ns after the other three's. hclk skew
  0.167 ns, the read clocks 0.027 ns.
* Boundary and SRAM-input hold: the partitions' boundaries and staging
  buffers pass (+0.041 ns at least); bank 1's inputs miss by 1.620 ns
  (slow) and 1.285 ns (fast), the quality table's by 0.125 ns (slow).
* Clock pin slew: no SDC sets a clock-path transition limit, so nothing is
  judged; the check fails on the parasitics' left-out pins.
* Scan flush: chains 0 to 9 and 11 shift intact; chain 10 FAIL (output 0
  after the fill with ones). A trace of chain 10 on the placed and routed
  databases found its 2,135 cells joined from scan_in[10] to
  scan_out[10], two of them clocked straight from the clk_core port: the
  divider flops, whose clock stops in the test modes. The top's scan
  script meant to leave them out, but its pattern ``u_clk_div/div*_q*``
  matched neither flop, whose names carry an escaped separator
  (``u_clk_div\/div4_q$_DFF_PN0_``). The pattern is fixed at 81861a2 and
  matches both; the top has not been placed again since.
