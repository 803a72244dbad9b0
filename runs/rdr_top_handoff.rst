.. Written by scripts/timing/check_handoff.py (make check-timing) from the flat timing
   sessions of run top-c13f-eco (the ECO stage's layout of top-c13f-route, layout from commit
   a9ced95) and the partition at 201417d, with netlists that keep the antenna diodes.

Timing between the synchronous clocks
=====================================

Worst slack in ns of every path from the launch clock to the capture
clock, with recovery and clock gating checks under setup and removal
under hold, timed flat in the func mode with both levels' netlists
and parasitics. A negative figure is a miss.

========  ========  ==========  =========  ==========  =========
Launch    Capture   Setup slow  Hold slow  Setup fast  Hold fast
========  ========  ==========  =========  ==========  =========
clk_core  clk_div2  -0.143      1.509      4.716       0.681
clk_core  clk_div4  1.773       0.944      4.760       0.435
clk_div2  clk_core  0.244       0.791      4.801       0.048
clk_div2  clk_div4  13.706      0.279      15.002      0.029
clk_div4  clk_core  4.047       0.944      6.579       0.031
clk_div4  clk_div2  4.873       0.720      11.569      0.256
========  ========  ==========  =========  ==========  =========

Not met:

* clk_core to clk_div2 setup at slow: -0.143 ns at u_c2/g_lane[0].u_lane/syndrome[80]$_DFF_PN0_/D
