.. Written by scripts/timing/check_handoff.py (make check-timing) from the flat timing
   sessions of run top-c9e-route (layout from commit d34163c) and the partition at 201417d,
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
clk_core  clk_div2  -0.982      -0.204     4.322       -0.783
clk_core  clk_div4  -0.623      0.106      3.705       -0.335
clk_div2  clk_core  -0.260      0.539      3.948       -0.035
clk_div2  clk_div4  12.015      0.123      13.619      -0.093
clk_div4  clk_core  0.119       1.105      4.143       0.299
clk_div4  clk_div2  4.719       -0.971     11.451      -1.126
========  ========  ==========  =========  ==========  =========

Not met:

* clk_core to clk_div2 setup at slow: -0.982 ns at u_c2/g_lane[4].u_lane/syndrome[11]$_DFF_PN0_/D
* clk_core to clk_div2 hold at slow: -0.204 ns at u_head1/u_frag_port/open_frame_q[10]$_DFF_PN0_/RESET_B
* clk_core to clk_div2 hold at fast: -0.783 ns at u_head1/u_frag_port/open_frame_q[10]$_DFF_PN0_/RESET_B
* clk_core to clk_div4 setup at slow: -0.623 ns at u_head2/u_stat/track_span[14]$_DFF_PN1_/D
* clk_core to clk_div4 hold at fast: -0.335 ns at u_head0/u_c1_synd/synd[8]$_DFF_PN0_/RESET_B
* clk_div2 to clk_core setup at slow: -0.260 ns at u_intake0/copy_block[1]$_DFFE_PN0P_/D
* clk_div2 to clk_core hold at fast: -0.035 ns at u_c2/results[2]$_DFFE_PN0P_/D
* clk_div2 to clk_div4 hold at fast: -0.093 ns at u_head3/u_stage/busy[3]$_DFF_PN0_/D
* clk_div4 to clk_div2 hold at slow: -0.971 ns at u_head1/u_frag_port/wait_mask[6]$_DFF_PN0_/D
* clk_div4 to clk_div2 hold at fast: -1.126 ns at u_head1/u_frag_port/wait_mask[6]$_DFF_PN0_/D
