.. Written by scripts/timing/check_handoff.py (make check-timing) from the flat timing
   sessions of run top-c3-route (commit 1df4744) and the partition at 201417d, with
   netlists that keep the antenna diodes.

Timing between the synchronous clocks
=====================================

Worst slack in ns of every path from the launch clock to the capture
clock, with recovery and clock gating checks under setup and removal
under hold, timed flat in the func mode with both levels' netlists
and parasitics. A negative figure is a miss.

========  ========  ==========  =========  ==========  =========
Launch    Capture   Setup slow  Hold slow  Setup fast  Hold fast
========  ========  ==========  =========  ==========  =========
clk_core  clk_div2  -0.250      1.512      4.528       0.464
clk_core  clk_div4  0.015       2.049      4.046       0.968
clk_div2  clk_core  -0.708      0.333      3.801       -0.120
clk_div2  clk_div4  13.698      0.256      14.992      0.010
clk_div4  clk_core  0.745       0.891      5.200       0.117
clk_div4  clk_div2  4.848       0.712      11.550      0.247
========  ========  ==========  =========  ==========  =========

Not met:

* clk_core to clk_div2 setup at slow: -0.250 ns at u_c2/g_lane[5].u_lane/syndrome[68]$_DFF_PN0_/D
* clk_div2 to clk_core setup at slow: -0.708 ns at u_intake3/copy_block[4]$_DFFE_PN0P_/D
* clk_div2 to clk_core hold at fast: -0.120 ns at u_intake0/word_data[25]$_DFF_PN0_/D
