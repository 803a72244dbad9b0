First full sign-off of the partition
====================================

Run: ``signoff run signoff/rdr_head.toml -j 4`` on the routed partition of
commit 6932882 (C1_SYMS 3), configuration of commit ccb0520.

==============================  ==========================================
Check                           Result
==============================  ==========================================
lock, design, bench, coverage   pass
placement, routing, antenna     pass
grid, power, ir                 pass
drc                             pass (3 of 3)
lvs                             pass (10 of 10)
parasitics, corners, clocks     pass
rtl (netlist against RTL)       pass
sdc, constrained, exceptions    pass
slack                           fail: func scan_in to scan data pins of
                                clk_rd and clk_div4 registers (-12.9 ns
                                setup, -0.23 ns hold); 1 to 18 ps of hold
                                in shift and capture
structure                       fail: two lockup latches not listed (now
                                listed under [[allow]])
crossings                       fail: 11,644 crossings not listed
electrical                      fail: scan ports without buffers
gatesim                         fail: divider assertion at the first clock
                                edge from random starts (bench fixed since)
mutants                         fail: 24 of 30 (bar 26)
size, equiv                     error: files.synth missing in that build
record                          error: no runs/signoff.csv yet
==============================  ==========================================

Setup slack of every functional register path is met at every corner
(worst clk_div2 +0.920 ns at slow from the flow's extraction). The
failures are listed in ``signoff/pending`` with their causes; the next
work is the crossing entries, a false path for scan_in in func with its
proof (scan_en held low selects the functional data pin), port buffers on
the scan ports, and a hold ECO stage.
