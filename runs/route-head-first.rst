First routed partition and second placement of both levels
===========================================================

Run: ``make final-rdr_head`` and ``make place-rdr_top`` with C1_SYMS 3, the
registered ``cfg_open_frame`` and the delayed grant. Figures are the worst
slack of each clock, one corner a session, with the flow's constraints.

==================  ==========  ==========  ==========  ==========
rdr_head, clock     Placed      Tree        Global      Routed
==================  ==========  ==========  ==========  ==========
clk_div2 setup      +0.958      +0.830      +0.613      +0.920
clk_div4 setup      +3.465      +3.262      +3.300      +3.380
clk_rd setup        +5.560      +4.967      +4.893      +4.952
hold, fast          ideal       +0.006      +0.048      +0.046
==================  ==========  ==========  ==========  ==========

The routed figures use the flow's extracted parasitics (``6_final.spef``).
Global route had no overflow (Metal2 at 67%), detailed route ended with no
violations, and no antenna violation was left.

The first detailed route stopped in the antenna repair that follows it::

  [ERROR DPL-0036] Detailed placement failed.
  [INFO DPL-0035]  ANTENNA_23

Filler had been placed before detailed routing, so the three diodes found
no free site. Filler now goes in after the antenna repair
(``flow/rdr_head/route.mk``), with no decap cells.

The top missed clk_core by 2.139 ns after placement (TNS -116.7 ns). Both
the clk_core and the clk_div2 worst paths start at ``u_slot_ctl/c2_slot``,
which selects the 128-bit good map of the decoded slot
(``good_map[c2_slot]``) and reaches the decoder's write address and the
locator's clock gate through a 128:1 select. The select bit alone takes
2 ns of buffering across the die. Registering the good map next to the
decoder removes that path.

After the tree the top read -5.41 ns and repair made no progress, so the
run was stopped. The mean clock arrival at the top's registers was
3.78 ns for clk_core and 8.80 ns for clk_div2, so every crossing between
them carries about 5 ns of skew. The divided trees must be balanced
against clk_core before the top's tree can be judged.
