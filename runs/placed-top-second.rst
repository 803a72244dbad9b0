Second and third placement of the top
=====================================

Runs: ``make place-rdr_top`` at commits 6932882 (good map select), then
f91c6a6 with the good map held in C2 (erasure count at 32 blocks a cycle),
then ccb0520 with the count at eight blocks a cycle. Partition views from
the partition's clock tree database, so the figures are estimates.

=============================  ==========  ==========  ==========
clk_core setup at slow         6932882     f91c6a6     ccb0520
=============================  ==========  ==========  ==========
worst slack ns                 -2.139      -3.165      -2.387
total negative slack ns        -116.7      -28.3       -298.6
worst path                     c2_slot to  erasure     intake copy
                               C2 write    count       record to
                               address     popcount    bank 7 pins
=============================  ==========  ==========  ==========

clk_div2 went from -1.955 ns to +1.225 ns once the good map was held in
C2, and clk_div4 (+0.874), the read clocks (about +5) and hclk (+6.7) meet.
Hold at fast is -0.040 ns at worst before any tree.

Diagnosis
---------

The remaining worst path starts at a lane's copy record in
``u_intake0`` and ends at bank 7's SRAM pins: the cancel compare, which the
specification fixes in one core cycle from the registered table read to the
bank write enables. The path is long because of wire across the die
(intake lanes above the partitions, banks in two rows) and because the
placement repair left weak cells on it: a nand3_1 with 2.0 ns of output
slew costs 1.8 ns, a nor4_1 1.0 ns. Timing repair after the clock tree and
cell sizing have not run on it.

Not done
--------

The top's clock tree was stopped: a trial build put clk_div2 5 ns after
clk_core, since the tree builder does not balance the divided trees
against the core tree; ``flow/rdr_top/clock.tcl`` still has to build the
three trunks together. The placement picture in ``runs/`` is from the
6932882 placement; the picture of this run could not be drawn (the viewer
aborted without a display).
