Flat timing with the antenna diodes
===================================

Run: ``make -f scripts/timing/timing.mk check-timing`` on the layout of
run top-c3-route (top at 1df4744) and the repaired partition (its ECO
netlist and SPEF), with the scripts at dd7b156 for the figures before and
with the change for the figures after. Both runs read the same SPEF files.

Every flat session failed on nets whose parasitics left out some of
their loads, 38 at the top and 73 in the partition::

  parasitics: func slow rdr_top: build/rdr_top/results/6_final.spef, 0 loaded drivers without parasitics, 38 pins left out of partly described nets
  parasitics: func slow rdr_head: build/rdr_head/eco/results/6_final.spef, 0 loaded drivers without parasitics, 73 pins left out of partly described nets

Those figures counted the drivers of the report as well as its pins. The
report of ``report_parasitic_annotation -report_unannotated`` listed 53
drivers with 58 pins under them: 28 at the top under 10 drivers and 30
in the partitions under 43. Every one of the 58 is behind an antenna
diode (``sg13g2_antennanp``) in its net's resistor tree. The flow's final
stage writes the netlist without physical cells, the diodes among them,
but extracts the parasitics on the database that holds them. Where the
router reached a load through the diode's pin, the SPEF has the diode
pin as an inner node, for example in the partition's net ``_16733_``::

  1 *26847:Y *16734:6 40
  ...
  12 *16734:43 *49177:A 20
  13 *49177:A *41137:A1 41.8656

Node ``*49177:A`` is ``ANTENNA_1/A``. The timer does not find the pin,
drops both resistors at it, and ``_35581_/A1`` (``*41137:A1``) is no
longer connected to its driver. The sessions had hidden the reader's
warnings (STA-1648 and STA-1650), which named 6,945 diode nodes in the
top's SPEF and 2,284 in the four partition copies. A walk of each SPEF's
resistor trees without the diodes' nodes finds exactly the 58 pins.

The other suspected causes were ruled out. With the diodes in the
netlists, every name of both SPEF files is found, escaped hierarchy
separators and brackets included, and the nets that cross the partition
boundary are described whole by the top's SPEF and the four
``read_spef -path`` reads of the partition's.

Fix
---

Each level's netlist for the sessions is now written from the final
database that its SPEF was extracted from, with every cell that has a
signal pin. Only fillers and decoupling cells are left out. Apart from
the diodes (1,143 at the top, 96 in the partition), the written netlists
match the flow's final netlists line for line. The sessions now count
every warning of the SPEF reader as a fault, and count the left-out pins
alone, each listed with its driver in ``left_out.tsv``. The self-test's
top routes a reset net through a diode, and the check fails as it must
when the netlist lacks the diode::

  timing self-test: check-timing-flat on without_diode fails as it must: flat timing: FAIL: func slow case_top: 4 names of the SPEF are not in the netlist
  timing self-test: check-timing-flat on without_diode fails as it must: flat timing: FAIL: func slow case_head: 4 pins are left out of partly described nets

Figures
-------

Every mode at both corners now reads::

  parasitics: func slow rdr_top: build/rdr_top/results/6_final.spef, 0 loaded drivers without parasitics, 0 pins left out of partly described nets, 0 SPEF names not in the netlist

The diodes add their pin capacitance (about 1.1 fF each) and the wire
beyond them, so the figures get slightly worse. Worst slack in ns, with
failing endpoints in parentheses:

======================================  ================  ================
Check                                   Before            After
======================================  ================  ================
Pins left out, top and partition        38 and 73         0 and 0
func slow clk_core setup                -1.919 (919)      -1.919 (919)
func slow clk_div2 setup                -0.250 (3)        -0.250 (3)
func slow asynchronous setup            +0.048            +0.015
func slow clk_div4 setup                +2.366            +2.333
func slow clk_rd0 setup                 +4.245            +4.215
func slow path delay setup              -0.912 (63)       -0.912 (63)
func fast clk_core hold                 -0.121 (64)       -0.120 (62)
func fast clk_div2 hold                 -0.112 (4)        -0.112 (4)
shift slow scan_clk hold                -0.457 (21)       -0.462 (21)
shift fast scan_clk hold                -0.379 (140)      -0.383 (137)
shift fast asynchronous hold            -0.170 (4)        -0.175 (4)
clk_div2 to clk_core setup, slow        -0.684            -0.708
clk_div2 through the hierarchy, slow    0.988             0.986
======================================  ================  ================

The capture mode reads as the shift mode. The clock tree and boundary
hold checks still fail on the same items, and the clock slew check now
passes, since the mode's constraints set no clock path slew limit and the
parasitics are complete. The flat timing still fails on its slack, skew
and insertion items, which this change does not touch.
