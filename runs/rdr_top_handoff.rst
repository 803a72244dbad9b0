.. Written by scripts/timing/check_handoff.py (make check-timing) from the flat timing
   sessions of run top-c3-route (commit 1df4744) and the partition at 201417d.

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
clk_core  clk_div4  0.048       2.049      4.058       0.942
clk_div2  clk_core  -0.684      0.332      3.801       -0.121
clk_div2  clk_div4  13.699      0.257      14.993      0.011
clk_div4  clk_core  0.756       0.886      5.204       0.115
clk_div4  clk_div2  4.850       0.713      11.551      0.247
========  ========  ==========  =========  ==========  =========

Not met:

* func slow rdr_top: 38 pins are left out of partly described nets
* func slow rdr_head: 73 pins are left out of partly described nets
* func fast rdr_top: 38 pins are left out of partly described nets
* func fast rdr_head: 73 pins are left out of partly described nets
* clk_core to clk_div2 setup at slow: -0.250 ns at u_c2/g_lane[5].u_lane/syndrome[68]$_DFF_PN0_/D
* clk_div2 to clk_core setup at slow: -0.684 ns at u_intake3/copy_block[4]$_DFFE_PN0P_/D
* clk_div2 to clk_core hold at fast: -0.121 ns at u_intake0/word_data[25]$_DFF_PN0_/D
