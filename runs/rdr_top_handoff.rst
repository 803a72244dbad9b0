.. Written by scripts/timing/check_handoff.py (make check-timing) from the flat timing
   sessions of run top-c13e-eco (the ECO stage's layout of top-c13e-route, layout from commit
   496fa9c) and the partition at 201417d, with netlists that keep the antenna diodes.

Timing between the synchronous clocks
=====================================

Worst slack in ns of every path from the launch clock to the capture
clock, with recovery and clock gating checks under setup and removal
under hold, timed flat in the func mode with both levels' netlists
and parasitics. A negative figure is a miss.

========  ========  ==========  =========  ==========  =========
Launch    Capture   Setup slow  Hold slow  Setup fast  Hold fast
========  ========  ==========  =========  ==========  =========
clk_core  clk_div2  0.148       1.635      4.872       0.723
clk_core  clk_div4  1.827       0.964      4.711       0.390
clk_div2  clk_core  0.683       0.751      5.127       -0.019
clk_div2  clk_div4  13.801      0.193      15.063      -0.022
clk_div4  clk_core  3.917       0.896      6.517       0.080
clk_div4  clk_div2  4.786       0.815      11.518      0.318
========  ========  ==========  =========  ==========  =========

Not met:

* clk_div2 to clk_core hold at fast: -0.019 ns at u_c2/wr_addr[4]$_DFFE_PN0P_/D
* clk_div2 to clk_div4 hold at fast: -0.022 ns at u_head0/u_stage/busy[3]$_DFF_PN0_/D
