Timing between the synchronous clocks
=====================================

Worst slack in ns of every path from the launch clock to the capture
clock, with recovery and clock gating checks under setup and removal
under hold, timed flat in the func mode with both levels' netlists
and parasitics. A negative figure is a miss.

========  ========  ==========  =========  ==========  =========
Launch    Capture   Setup slow  Hold slow  Setup fast  Hold fast
========  ========  ==========  =========  ==========  =========
clk_core  clk_div2  0.133       1.559      4.792       0.692
clk_core  clk_div4  1.944       0.885      5.007       0.381
clk_div2  clk_core  1.762       0.744      5.634       0.068
clk_div2  clk_div4  13.795      0.209      15.047      -0.006
clk_div4  clk_core  3.862       0.851      6.564       0.046
clk_div4  clk_div2  4.802       0.809      11.534      0.302
========  ========  ==========  =========  ==========  =========

Not met:

* clk_div2 to clk_div4 hold at fast: -0.006 ns at u_head1/u_stage/busy[3]$_DFF_PN0_/D
