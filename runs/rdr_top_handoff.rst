.. Written by scripts/timing/check_handoff.py (make check-timing) from the flat timing
   sessions of run top-c2-route4 (commit 16bbcb7) and the partition at 201417d.

Timing between the synchronous clocks
=====================================

Worst slack in ns of every path from the launch clock to the capture
clock, with recovery and clock gating checks under setup and removal
under hold, timed flat in the func mode with both levels' netlists
and parasitics. A negative figure is a miss.

========  ========  ==========  =========  ==========  =========
Launch    Capture   Setup slow  Hold slow  Setup fast  Hold fast
========  ========  ==========  =========  ==========  =========
clk_core  clk_div2  -0.631      0.488      4.483       -0.463
clk_core  clk_div4  0.329       1.268      3.878       0.136
clk_div2  clk_core  -6.311      0.942      1.490       0.422
clk_div2  clk_div4  13.148      0.362      14.530      0.101
clk_div4  clk_core  -4.901      1.433      2.798       0.599
clk_div4  clk_div2  4.956       0.162      11.641      -0.216
========  ========  ==========  =========  ==========  =========

Not met:

* func slow rdr_top: 35 pins are left out of partly described nets
* func slow rdr_head: 70 pins are left out of partly described nets
* func fast rdr_top: 35 pins are left out of partly described nets
* func fast rdr_head: 70 pins are left out of partly described nets
* clk_core to clk_div2 setup at slow: -0.631 ns at u_c2/g_lane[0].u_lane/syndrome[105]$_DFF_PN0_/D
* clk_core to clk_div2 hold at fast: -0.463 ns at u_c2/g_lane[7].u_lane/value[6]$_DFF_PN0_/RESET_B
* clk_div2 to clk_core setup at slow: -6.311 ns at u_c2/pending[0]$_DFF_PN0_/D
* clk_div4 to clk_core setup at slow: -4.901 ns at u_regs/reg_rdata[14]$_DFFE_PP_/D
* clk_div4 to clk_div2 hold at fast: -0.216 ns at u_head3/u_frag_port/wait_mask[6]$_DFF_PN0_/D
