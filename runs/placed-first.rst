First placement of both levels
==============================

Run: ``make place-rdr_head place-rdr_top`` at commit 780c913 (C1_SYMS 4),
estimated parasitics, func constraints, one corner a session.

=========================  ============  ============  ============
Level, clock (slow)        Setup ns      Hold ns       Goal
=========================  ============  ============  ============
rdr_head clk_div2          -2.28         -0.28         > -0.85
rdr_head clk_div4          +3.49         -0.63         > -1.69
rdr_top clk_core           -0.772        -0.048        > -0.42
rdr_top clk_div2           -0.714        +0.367        > -0.85
rdr_top clk_div4           +1.056        +0.830        > -1.69
=========================  ============  ============  ============

Hold before the clock tree is built is against ideal clocks and is not
judged here.

Diagnosis
---------

Every failing clk_div2 path of the partition started at the
``cfg_open_frame`` input: the fragment port computed eight frame distances
(16-bit subtractors) and the offer choice straight from the pin, about
8 ns of logic, where the boundary budget leaves 5.17 ns inside the
partition. The top's clk_div2 miss was the same arc seen through the
partition's view.

The top's worst clk_core path ran from ``u_intake2/copy_cancelled`` to
``u_intake3/write_count``: a lane's request crossed to a bank port, the
round-robin grant came back to another lane in the same cycle, about 3 ns
of wire across the die each way.

Fix
---

Commit 5f73b0f registers the open frame at the partition's edge, and the
bank ports return their grant a cycle later, leaving out the lane granted
in the previous cycle (a lane sends one bank word every four core cycles,
so this costs no throughput). Bench, unit benches and the mutant baseline
pass with both changes. The placement after them is recorded in
``runs.csv``.
