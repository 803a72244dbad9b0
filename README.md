# Levanger-RDR

Levanger-RDR is the helical-scan read data recovery block of a tape drive
controller, in IHP SG13G2 at 118 MHz. Four head-channel partitions
(`rdr_head`, one hardened block placed four times) find sync, check each
header, correct each payload with an RS(140,128) C1 decoder and stage the
fragments. The top level (`rdr_top`) keeps the best copy of every block in
eight 512x64 banks, corrects missing blocks with RS(128,112) C2 erasure
decoding and streams frames on a 64-bit valid/ready port. Registers are on
AHB-Lite, and a 144-bit write path passes through in three clk_core stages.

![rdr_top placed](runs/rdr_top_placed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

Nothing is signed off. The full RTL passes its bench at both levels
through `signoff run --only lock,design,bench`. Both levels are placed;
neither is routed, so no level has a GDS, and the sign-off checks after the
bench (gate-level simulation, equivalence, crossings, timing with
extracted parasitics, layout, DRC and LVS) have not run.

Closed:
- RTL of every unit, the reference model with its own tests, the Murphi
  models of the commit protocol, the bench with every design-review case.
- Constraints by mode at both levels; floorplan, grid and placement of both
  levels from scripts.

Open:
- Mutants: 19 of 30 caught at the last full run (bar 26), listed in
  `signoff/pending`.
- Clock trees of the top, routing, GDS, the partition's routed views, and
  every sign-off check that needs them.
- The project's own flat timing, crossing-pair, skew, utilization and
  TopMetal2 spacing scripts (only the floorplan target check, the four-state
  check and the scan flush exist).
- Cell counts above the plan: see the table.

## Targets and measured results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| c1_interval (clk_div4 cycles a codeword) | at most 56 | 55 | bench, both levels | ecb4e09 |
| commit_cycles (core cycles) | at most 5 | 4 | bench, both levels | ecb4e09 |
| c2_cycles at 16 erasures (clk_div2 cycles) | at most 2,600 | 1,595 | bench, rdr_top | ecb4e09 |
| slot_cycles (clk_div2 cycles) | at most 3,400 | 2,496 | bench, rdr_top | ecb4e09 |
| rdr_head logic cells | plan 14,000, ceiling 28,000 | 20,200 at C1_SYMS 4 | first synthesis | 780c913 |
| rdr_top own logic cells | plan 17,000, ceiling 34,000 | about 46,000 | first synthesis | 780c913 |
| C1_SYMS | 3 to 8, nearest 14,000 cells | 3 | - | ecb4e09 |
| Placed setup, rdr_head, slow | within 5% of each period | see `runs/runs.csv` | placement | - |
| Placed setup, rdr_top clk_core, slow | no worse than -0.42 ns | see `runs/runs.csv` | placement | - |
| Partition utilization | 54% | 53.9% at floorplan | placement | 780c913 |
| Top utilization outside partitions | 50% | 49.6% at floorplan | placement | 780c913 |
| Clock period, all setup and hold, slow and fast, extracted | 118 MHz | not measured | - | - |
| Insertion delay, skew, IR drop, DRC, LVS | requirements | not measured | - | - |

The C2 decoder alone is about 17,600 cells against the plan's 6,500 to
8,000, and the slot control about 4,300 against 1,300; the partition's sync
finder and fragment port are each about twice their estimates. No logic
was added or removed for the count.

## Tools

The project needs the installed `signoff` command (its sign-off),
Verilator, Icarus Verilog, Yosys with read_slang, OpenROAD with
OpenROAD-flow-scripts, KLayout, rumur (for `make model`), Python 3 with
pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs the model's
tests, the unit benches, the bench of both levels, mutants and coverage,
the flow through global placement of `rdr_head`, the early sign-off of both
levels and the floorplan target check. `make model` runs the Murphi models,
and `make fourstate` and `make scan-flush` the four-state and scan checks.
