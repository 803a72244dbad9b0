Top clock trees: clock pin slew
===============================

Sign-off limits the slew at every clock pin to 150 ps at the typical
corner. Run top-c8-route reached 453 ps at 21 of C2's registers. These
trials ran the clock tree stage alone from the placement of run top-c9
(``3_place.odb``) and measured every clock pin of ``4_cts.odb`` (registers,
clock gates, memories and partition pins) with the flow's placement
estimate, Metal4 for clock wires as in the clock script. Arrivals are taken
at the slow corner, as the middle of the early and late arrival.

Causes
------

The worst clock pins of run top-c9's clock stage at the typical corner:

================================  =====  ==========================  =====  =============  ===========
Pin                               Slew   Driver (sg13g2_buf_16)      Loads  Net span um    Distance um
================================  =====  ==========================  =====  =============  ===========
C2 lane 2 ``local_index[3]``      355    clk_coef tree leaf          5      1525 x 12      1129
C2 lane 2 ``local_index[0]``      345    clk_coef tree leaf          5      1543 x 8       1113
``u_regs/cfg_track_span[10]``     254    clk_core register leaf      6      480 x 208      513
C2 result gate ``u_gate_result``  248    clk_core gate tree leaf     4      1961 x 405     1579
``u_frame_out/skid[187]``         200    clk_core register leaf      6      385 x 128      389
``u_c2/mac_valid``                159    repair buffer on the tree   1      616 x 124      741
================================  =====  ==========================  =====  =============  ===========

* Every pin above 120 ps hangs on a wire of 240 um or more from its
  driver. The tree builder stops its H-tree at eight sinks a region, so a
  leaf buffer drives whatever sinks its region holds, however far apart.
  It groups the 17 clock gates on clk_core and the 36 on clk_div2 in
  fours up to 2,087 um across.
* The placement put each C2 lane's coefficient copies (``local_coef``) at
  the die's centre near the locator, while the lane's four
  ``local_index`` registers on the same gated clock stay in the lane,
  1,000 to 1,500 um away. For lanes 2 and 4 the tree builder drove both
  groups from one leaf. For lanes 0, 1, 3, 5 and 7 it cloned the gate
  (``clone_1_...u_gate_coef``) and left the clone's clock pin
  unconnected, so 20 registers had no clock at all.
* The memory clock pins arrived 0.25 to 0.6 ns after the registers
  (clk_core skew 0.768 ns with the memories, 0.310 ns without). Each
  memory buffer hangs inside the free registers' tree, and the balance
  padded the memory branch and the free registers' branch above it from
  the same measurement, so the memory got both delays.
* The tree builder's settings (clusters of 8, a buffer every 600 um) were
  left as they are. The clock pins' slew comes from the leaf wires, while
  the H-tree's segments set the slew at the tree's own buffer inputs (see
  the last section).

Changes
-------

The clock script (``flow/rdr_top/clock.tcl``) now:

* gives a register group that lies more than 400 um from the rest of its
  gate's registers a copy of the gate at its centre, before the tree is
  built (seven C2 coefficient gates);
* joins any gate clone of the tree builder to its gate's clock (none were
  made once the gates had copies);
* moves a clock gate out of 200 um of its driver to the tree buffer of the
  same root that reaches it first, no farther than its driver;
* cuts the sinks of each net of the clk_core and clk_div2 trees into
  groups at most 150 um across, and gives each group out of 200 um of the
  driver a buffer at its centre, with repeaters every 800 um;
* measures the memory branches again after the other branches are padded.

Trials
------

=========  ==============================================  ==================================
Trial      Change                                          Result
=========  ==============================================  ==================================
clk-s1     group buffers for sinks out of 200 um, buf_8    slew met; common arrival 3.344 ns,
           repeaters every 450 um, gate clones joined      memories up to 4.27 ns
clk-s2     gate copies before the tree, buf_16 repeaters   slew met; common arrival 3.109 ns,
           every 800 um, memory branches measured again    set by the chain to C2's result gate
clk-s3     distant gates moved to the nearest tree buffer  3.168 ns: the nearest buffer is a
                                                           deep leaf of the register tree
clk-s4     distant gates moved to the earliest tree        clk_core 2.518 ns, but clk_div2
           buffer                                          3.076 ns: lane gates on the roots
clk-s5     as clk-s4, no farther than the gate's driver    taken, common arrival 2.728 ns
clk-s6     AHB tree left out of the group buffers          taken, hclk skew back to 0.068 ns
=========  ==============================================  ==================================

Figures
-------

Before is run top-c9's own clock stage, after is trial clk-s6. Skew is the
spread of the sinks' arrivals at the slow corner, partition sinks through
the partition's view (clk_div2 0.602 to 0.802 ns inside, clk_div4 1.047
to 1.305 ns).

==========================================  ==============  ==============
Figure                                      top-c9          clk-s6
==========================================  ==============  ==============
worst clock pin slew, typical, ps           355             119
clock pins over 150 ps, typical             8               0
clock pins over 120 ps, typical             17              0
worst clock pin slew, slow, ps              373             141 (clk_rd)
clock pins with no clock                    20              0
clk_core skew, registers, ns                0.310           0.259
clk_core skew, with the memories, ns        0.768           0.345
clk_div2 skew, top sinks, ns                0.490           0.326
clk_div2 through the hierarchy, ns          0.728           0.598
clk_div4 through the hierarchy, ns          0.260           0.260
hclk skew, ns                               0.071           0.068
balance's common arrival, ns                2.945           2.728
clk_core mean insertion, flow report, ns    2.894           2.663
clk_div2 mean insertion, flow report, ns    2.907           2.684
clock buffers and delay cells               2,155           2,186
of them balance delay cells                 242             204
hold buffers after the tree                 2,829           2,219
setup WNS after the repair, slow, ns        -2.178          -2.161
==========================================  ==============  ==============

The counts of clock cells take every buffer and delay cell of the trees,
trunks and partition feeds, including the tree builder's dummy loads.

What was not checked
--------------------

* Only the placement estimate was measured. No trial was routed, and in
  run top-c8-route the routed clock nets carried 1.6 to 3 times the
  estimated capacitance, so the routed slew will be higher than 119 ps.
* Inside the trees, 17 buffer and gate inputs still see more than 150 ps
  at the typical corner (28 before), up to 344 ps at the leaf buffers of
  the tree builder's clk_div2 gate tree, whose segments run up to 600 um.
  Sign-off's clocks check reads the clock pins, but these inputs are on
  clock paths too.
* The seven gate copies are new cells beside the synthesised netlist's
  gates. The equivalence check was not run on them.
* The placement of C2's coefficient copies at the die's centre, away from
  their lanes, is the cause of the gate copies and was not changed here.
* ``u_c2/mac_valid`` is still the latest clk_div2 sink (3.17 ns), behind
  a repair buffer on the tree and a 740 um chain.
* The measured top sinks of clk_div2 sit about 0.2 ns after the
  balance's own target (2.954 ns mean against 2.728 ns), as they did
  before (3.197 against 2.945 ns).
