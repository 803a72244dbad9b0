.. Written by scripts/timing/check_handoff.py (make check-timing) from the flat timing
   sessions of run top-c8-route (layout from commit e8dde2f) and the partition at 201417d,
   with netlists that keep the antenna diodes.

Timing between the synchronous clocks
=====================================

Worst slack in ns of every path from the launch clock to the capture
clock, with recovery and clock gating checks under setup and removal
under hold, timed flat in the func mode with both levels' netlists
and parasitics. A negative figure is a miss.

========  ========  ==========  =========  ==========  =========
Launch    Capture   Setup slow  Hold slow  Setup fast  Hold fast
========  ========  ==========  =========  ==========  =========
clk_core  clk_div2  -3.072      1.446      3.592       0.476
clk_core  clk_div4  0.175       0.849      3.644       0.324
clk_div2  clk_core  -0.033      0.568      4.797       -0.011
clk_div2  clk_div4  13.670      0.248      14.978      0.015
clk_div4  clk_core  -0.163      0.838      4.788       0.166
clk_div4  clk_div2  4.840       0.684      11.555      0.233
========  ========  ==========  =========  ==========  =========

Not met:

* clk_core to clk_div2 setup at slow: -3.072 ns at u_c2/g_lane[6].u_lane/syndrome[11]$_DFF_PN0_/D
* clk_div2 to clk_core setup at slow: -0.033 ns at u_intake0/copy_block[6]$_DFFE_PN0P_/D
* clk_div2 to clk_core hold at fast: -0.011 ns at u_intake2/word_data[23]$_DFF_PN0_/D
* clk_div4 to clk_core setup at slow: -0.163 ns at u_regs/reg_rdata[7]$_DFFE_PP_/D
