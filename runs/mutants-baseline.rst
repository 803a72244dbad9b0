Mutant baseline fails on the RTL as Yosys reads it
==================================================

Run: ``signoff run signoff/rdr_top.toml --only mutants,coverage`` at
commit ce5cd75 (bench passing in Verilator on the RTL).

The mutant check first simulates the bench with no mutant on, on the RTL as
Yosys reads it. That run failed::

  ERROR mutants      0 of 1 items passed, 161 s
  error run: with no mutant on, run test=erasures16 of rdr_tb does not pass
  on the RTL as Yosys reads it: BENCH FAIL, after: ERROR at 118695.3 ns:
  frame 200 word 0 (block 0 row 0): b0a844e13251ea54, expected a951c3804595e362

Diagnosis
---------

The divider flops were written with blocking assignments so that, in the
Verilator run of the source, the divided clocks rose in the same step as
clk_core. Yosys turns them into ordinary flops, so in its netlist the
divided clocks rise a step later, after the core flops have taken their new
values. Every value that the core launched on a divided clock edge toward a
divided-clock flop (C2's lane commands, take and drop, the open frame, the
head configuration) was then sampled new instead of old. Silicon samples
the old value, so the source simulation was right and the netlist
simulation wrong, but both must agree, and gate-level simulation would have
failed the same way.

Fix
---

Commit 780c913 moves every core-to-divided-clock launch to the start of
core phase 1 or 3, one core period before the divided edge that samples it,
and releases the core family at the start of phase 1. No core value now
changes on a divided clock edge, and the divider is an ordinary flop again.
Commit 5f73b0f puts C2's captures of lane results back at the end of phase
0 or 2, after its unit bench caught them moved onto the divided edge.

==========================  ===============  =================
Check                       Before           After
==========================  ===============  =================
bench on the RTL            21 of 21 passed  21 of 21 passed
mutant baseline (no mutant) erasures16 fails passes
mutants caught (all)        not run          19 of 30
==========================  ===============  =================

Not checked here: the control-group count and the survivors, which are
recorded with the next mutant run.
