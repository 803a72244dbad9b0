.. Written by scripts/timing/check_handoff.py (make check-timing) from the flat timing
   sessions of run top-c10-eco2 (the ECO stage's layout of top-c10-route, layout from commit
   a161410) and the partition at 201417d, with netlists that keep the antenna diodes.

Timing between the synchronous clocks
=====================================

Worst slack in ns of every path from the launch clock to the capture
clock, with recovery and clock gating checks under setup and removal
under hold, timed flat in the func mode with both levels' netlists
and parasitics. A negative figure is a miss.

========  ========  ==========  =========  ==========  =========
Launch    Capture   Setup slow  Hold slow  Setup fast  Hold fast
========  ========  ==========  =========  ==========  =========
clk_core  clk_div2  -0.135      1.614      4.630       0.663
clk_core  clk_div4  2.037       0.946      5.133       0.358
clk_div2  clk_core  -1.047      0.793      4.364       0.111
clk_div2  clk_div4  13.793      0.187      15.055      -0.031
clk_div4  clk_core  1.892       1.161      5.630       0.404
clk_div4  clk_div2  4.780       0.807      11.511      0.309
========  ========  ==========  =========  ==========  =========

Not met:

* clk_core to clk_div2 setup at slow: -0.135 ns at u_c2/g_lane[5].u_lane/syndrome[40]$_DFF_PN0_/D
* clk_div2 to clk_core setup at slow: -1.047 ns at u_intake3/copy_block[6]$_DFFE_PN0P_/D
* clk_div2 to clk_div4 hold at fast: -0.031 ns at u_head2/u_stage/busy[3]$_DFF_PN0_/D
