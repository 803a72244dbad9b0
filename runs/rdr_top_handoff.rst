.. Written by scripts/timing/check_handoff.py (make check-timing) from the flat timing
   sessions of run top-c5-route (commit 7e0cfb4) and the partition at 201417d, with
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
clk_core  clk_div2  -0.459      1.734      3.569       0.520
clk_core  clk_div4  -1.271      1.516      2.998       0.705
clk_div2  clk_core  -0.512      0.447      4.612       -0.242
clk_div2  clk_div4  13.758      0.110      15.010      -0.074
clk_div4  clk_core  1.205       0.672      5.237       0.004
clk_div4  clk_div2  4.703       0.772      11.466      0.265
========  ========  ==========  =========  ==========  =========

Not met:

* clk_core to clk_div2 setup at slow: -0.459 ns at u_head0/u_frag_port/wait_mask[3]$_DFF_PN0_/RESET_B
* clk_core to clk_div4 setup at slow: -1.271 ns at u_head0/u_stage/u_fix/head[3]$_DFF_PN0_/RESET_B
* clk_div2 to clk_core setup at slow: -0.512 ns at u_intake3/copy_block[4]$_DFFE_PN0P_/D
* clk_div2 to clk_core hold at fast: -0.242 ns at u_intake2/word_data[4]$_DFF_PN0_/D
* clk_div2 to clk_div4 hold at fast: -0.074 ns at u_head0/u_stage/busy[3]$_DFF_PN0_/D
