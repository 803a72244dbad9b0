.. Written by scripts/timing/check_handoff.py (make check-timing) from the flat timing
   sessions of run top-c4-route (commit ac9a853) and the partition at 201417d, with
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
clk_core  clk_div2  -0.751      1.368      4.262       0.497
clk_core  clk_div4  -1.299      2.089      3.566       1.011
clk_div2  clk_core  -0.504      0.388      4.085       -0.097
clk_div2  clk_div4  13.712      0.285      14.994      0.045
clk_div4  clk_core  0.965       0.901      5.313       0.133
clk_div4  clk_div2  4.877       0.726      11.583      0.249
========  ========  ==========  =========  ==========  =========

Not met:

* clk_core to clk_div2 setup at slow: -0.751 ns at u_c2/g_lane[3].u_lane/syndrome[28]$_DFF_PN0_/D
* clk_core to clk_div4 setup at slow: -1.299 ns at u_head3/u_stage/u_fix/head[3]$_DFF_PN0_/RESET_B
* clk_div2 to clk_core setup at slow: -0.504 ns at u_intake3/copy_block[6]$_DFFE_PN0P_/D
* clk_div2 to clk_core hold at fast: -0.097 ns at u_intake2/word_data[25]$_DFF_PN0_/D
