Top clock trees: where the insertion delay of top-c8-route comes from
=====================================================================

Run top-c8-route reached 4.28 ns on clk_core and 5.29 ns on clk_div2 at
the top's sinks, against the specification's 3.0 ns, with skew of 0.70 ns
on clk_core and 1.77 ns through the hierarchy on clk_div2. These trials
ran the clock tree stage alone from the placement of top-c8-route and
measured each sink's clock arrival on ``4_cts.odb`` at the slow corner,
with the partition's sinks taken from its pins plus the shortest and
longest clock tree path of its slow view.

Causes
------

A clk_core path from the port to ``u_rst_ctl`` in top-c8-route:

==========================================  ===========  ============
Stage                                       Estimate ns  Routed ns
==========================================  ===========  ============
port, three trunk buffers                   0.507        0.675
core mux                                    0.167        0.174
balance delay cells and the top root buffer 0.960        1.253
eight buffers of the tree                   1.382        1.658
arrival at the clock pin                    3.017        3.761
==========================================  ===========  ============

* The balance delays every branch to the latest one, and that is C2's
  coefficient tree, whose gate stands at the middle of the eight lanes,
  at a leaf of the clk_div2 tree, with its own tree across the die
  (2.957 ns in the first round). A third of each top path is delay cells.
* The partition feeds took seven buffers from the dividers to an outer
  partition (2.02 ns to the pins), which with the partition's own
  0.94 ns also asked for a common arrival near 2.96 ns.
* The balance moved its target up in each round, since a delay cell that
  overshoots becomes the next latest branch (2.957, 2.925, 3.021 ns).
* The routed tree is 0.5 to 0.75 ns slower than the estimate. The root
  nets were routed with 1.6 to 3 times the estimated capacitance (the
  trunk's net across the quality table 0.186 pF against 0.063 pF), and
  the estimate with the platform's clock wire figures instead of Metal4
  comes only 0.1 to 0.33 ns closer.

Trials
------

==========  =====================================  ==================================
Trial       Change                                 Result
==========  =====================================  ==================================
clk-e1      tree builder given the three roots     gated nets get no tree (0 delay
            only, to let it balance gated trees    buffers inserted), 9.4 ns; stopped
clk-e2      gates spread over a quarter of the     clk_div2's latest branch 3.17 ns
            die moved beside their root buffer;    (2.96); clk_core top sinks to
            feeds and trunks as in clk-e3          3.84 ns; not taken
clk-e3      feed root at the first branch point,   taken, figures below
            repeaters every 450 um, the common
            arrival fixed in the first round
==========  =====================================  ==================================

Figures at the slow corner, func mode, late arrival with the flow's Metal4
estimate (partition sinks through the partition's view):

==================================  ===========  ========
Figure                              top-c8 CTS   clk-e3
==================================  ===========  ========
clk_core top sinks ns               2.87-3.55    2.96-3.66
clk_core skew ns                    0.688        0.695
clk_div2 top sinks ns               3.13-3.94    2.97-3.78
clk_div2 partition sinks ns         2.72-3.27    2.65-3.19
clk_div4 partition sinks ns         3.10-3.75    3.08-3.72
clk_div2 through the hierarchy ns   0.885        0.807
clk_core to clk_div2 ns             0.922        1.035
clk_core to clk_div4 ns             0.757        0.637
clk_div2 to clk_core ns             1.320        1.135
clk_div4 to clk_core ns             0.625        0.508
scan_clk, farthest sink from mean   0.667        0.501
balance target ns                   3.021        2.945
clock buffers and delay cells       2,020        2,009
==================================  ===========  ========

Neither tree was routed, and the flat timing check was not run on
clk-e3. The common arrival is still set by C2's gated trees, which the
RTL is to replace with a gate beside each lane; the shorter feeds only
pay off then. The clock pin slew at the typical corner reaches 0.77 ns at
CTS on both trees, at registers that a tree's leaf buffer drives from up
to 870 um away.
