Top, thirteenth pass: the top-level repairs and one layout of the top
=====================================================================

The top-level repairs
---------------------

Black-box tests of ``rdr_top`` at d5b1301 found three groups of defects
in the top level; the partition needed no change. Each has a bench test
that fails on d5b1301's RTL and passes on the repaired RTL (Verilator,
assertions on; outputs quoted from the runs):

========================  ===============================================  =================
Test (bench run)          Fails on d5b1301's RTL with                      Repaired RTL
========================  ===============================================  =================
``ahb_after_reset``       ``read of ID taken at edge R+1 after hresetn:    PASS (also seeds
(in ``resets_alone``)     hresp 0, hrdata 00000000, expected OKAY with     2 to 9)
                          52445231``; the write of TRACK_SPAN at R+1 and
                          R+2 does not land; ``hreadyout low while
                          hresetn is low``
``full_newer_write``      ``frame 4610 erasures 128 uncorr 1, expected     PASS
(in ``gap``)              erasures 0 uncorr 0``; the start-up part fails
                          the same way on frame 0x2A40; DROPS_LATE 0x80
``gap_short``             ``FRAMES_SKIPPED reads 00000004, expected        PASS
(in ``gap``)              00000002``, then ``0000000c``; at GAP_TIMEOUT 2
                          and 3 the skip interrupt alone
``header_at_step``        slot 1 leaves OPEN at two of the swept cycles    PASS, 0 of 60
(in ``gap``)              (623 and 624); f + 1 is sent with 125 erasures   trials close it
``next_write_at_gap``     13 of 50 trials (writes 7,300 to 7,396 ns after  PASS
(in ``gap``)              the fragment): ``NEXT_FRAME 00010000``,
                          ``FRAMES_SKIPPED 65531`` or ``23088``
``oldest_after_restart``  ``reads 00016100, expected 00012100``; ``reads   PASS
(in ``gap``)              00010000, expected 0001ffff``
========================  ===============================================  =================

The sign-off's design check allows twelve bench runs, and the list held
twelve, so the five slot control tests run after the gap case in the
``+test=gap +slot_control`` run and the AHB test at the start of
``resets_alone``; each also runs alone with ``+test=NAME``. The bench's
runs now take 88 s in all (the sign-off's note asks for 40 s).

The repairs:

* AHB bridge (``rdr_ahb_bridge``, ``rdr_rst_ctl``): the bridge is released
  by hresetn itself, which the AHB system releases synchronously to hclk
  (AMBA AHB protocol, Reset), instead of through a two-stage synchroniser
  that held it in reset at the first two hclk edges after the release;
  ``hreadyout`` resets to 1. The synchroniser served nothing else and was
  removed. hresetn's release is timed against hclk as an AHB input
  (recovery and removal), not cut from timing.
* Slot control (``rdr_slot_ctl``): a status age counts core edges since
  NEXT_FRAME or its valid bit last changed. The comparisons of the heads'
  waiting frames are taken once 11 edges have passed and the oldest
  waiting frame once 12 have (the latency from NEXT_FRAME to the heads'
  registered status and its capture); until then the close rules, the
  close timers' starts, the gap timer and the skip count wait, and the
  gap timer's condition lapses, so a NEXT_FRAME write restarts it. A
  header that the quality check reports in the cycle after NEXT_FRAME
  changed was classified against the previous NEXT_FRAME and is not taken
  as newer. An assertion checks the age: status taken as current never
  reports a waiting frame that the heads would offer; with the ages set
  to 6 and 7 it fails in the gap and late_copy runs, with 10 and 11 it
  did not fail in six runs (the bound of 11 is the worst case of the
  phase at which NEXT_FRAME changes).
* The oldest waiting frame is chosen in two steps that each keep the
  older of two reported frames modulo 2^16, with the frames carried
  through the steps, so a NEXT_FRAME that is not valid no longer orders
  them.

The specification and the interface were brought to the repaired design
in the same pass, with the other open points of their reading.

Four-state check: this machine's Yosys stops ``read_slang`` at
assertions with ``$past``; the check now elaborates without assertions,
as synthesis does, and passes on the RTL and with the partition's
netlist.

The partition on a new machine
------------------------------

The build folder was empty on this machine, so the partition was built
again from the committed flow (its synthesis now reads only the files of
its own hierarchy): from synthesis to its views in about an hour on 8
threads. Its full sign-off (signoff-head-thirteenth, at ef23ec8) says
SIGNOFF PASS, 29 checks passed, with every recorded figure equal to
``runs/signoff.csv`` (setup +0.367 ns, hold +0.023 ns): the same layout
as before, at the same thread count.

The top on the repaired RTL (run top-c14)
-----------------------------------------

From synthesis on main at ef23ec8 (the flow of a9ced95 with the partition's
file list; the RTL above), on 8 threads to the global route and 12 from
the detailed route on. This machine ran the stages about twice as long
as the previous one at the same thread counts (placement 2,751 s, clock
tree 983 s, global route 2,301 s, detailed route 5,871 s).

* Placement: 9,601 cells from the placement seed; 1,098 seed names are
  not in the netlist (463 in C2 and 432 in the write path pipeline,
  names of earlier netlists, 124 in the slot control, whose distance
  registers the repair replaced). The placement repair ended at -0.49 ns
  on its estimates.
* Clock tree: clk_core mean insertion 2.822 ns at the slow corner
  (top-c13f 2.749 ns), clk_div2 2.828 ns, hclk 0.833 ns; 478 hold
  buffers in the tree's repair (top-c13f 1,594).
* Global route: overflow 641 tracks (Metal5 411, Metal3 116, Metal4 84,
  TopMetal1 28; top-c13f 456). After its repair, setup -0.490 ns on the
  estimates at C2 lane 1's syndrome registers, the bank ports' write
  words and C2's write data (536 endpoints before it; top-c13f +0.051
  ns), and hold -0.335 ns at u_intake1/word_data[29] (803 endpoints
  before it; the ECO stage repairs hold on the extracted wires).
* Detailed route: 58,309, 19,533, 17,460, 1,848, 474, 174, 112 and 77
  violations after iterations 0 to 7 (top-c13f-route: 21).

The ECO stage (run top-c14-eco, 12 threads, 2,355 s, then its final
stage in 434 s): setup -0.492 ns at the slow corner on the routed
database by its own timing (top-c13f -0.524 ns), hold -0.355 / -0.108 ns,
12 slew and 5 capacitance misses, 213 nets over the antenna ratio; 449
diodes placed (79 removed); after its repairs hold +0.031 / +0.030 ns and
no slew or capacitance miss; its router went 6,450, 682, 617, 125, 90,
18, 12, 12 and 0 violations in iterations 0 to 8; on the repaired layout
its own timing read setup -0.663 ns, hold +0.036 / -0.007 ns, one
capacitance miss, and 26 nets over the antenna ratio.

A trial of the ECO stage with a setup repair on the extracted wires
before the hold repair (branch eco_setup, not merged) ran beside it on 4
threads at the lowest priority: the repair took the routed database's
-0.492 ns to -0.285 ns by the stage's own timing before its router, and
its router also ended at 0 violations, but on its repaired layout the
stage's own timing read -0.638 ns (top-c14-eco -0.663 ns): the router's
new wires took back all but 0.025 ns of the gain, as they took 0.17 ns
from top-c14-eco's own -0.492 ns. Setup on this layout is set by the ECO
router's wires, not by the repairs before them.

Own checks on top-c14-eco
-------------------------

``make -j 2 check-timing``, ``make scan-flush`` and ``make
check-geometry`` on the ECO stage's layout:

* Flat timing, func: setup at the slow corner -0.238 ns on clk_core (40
  endpoints; u_slot_ctl/next_after[4] to u_slot_ctl/frame[21]), clk_div2
  +0.133 ns, the hclk to clk_core bound +0.538 ns, hclk +6.009 ns,
  recovery +0.910 ns; hold at the fast corner -0.048 ns on clk_core (14,
  C2 lane 3's result into C2's write data) and -0.006 ns on clk_div4 (2,
  u_head1/u_stage/busy[3]); shift and capture hold on scan_clk -0.286 ns
  (slow) and -0.187 ns (fast), the FIFO acknowledge synchroniser in
  u_head1, as before in u_head0 and u_head2. hresetn's release is timed
  against hclk: recovery and removal met (+0.849 ns hold at the slow
  corner, +0.307 ns fast, at u_ahb_bridge/u_irq_sync).
* Hand-off: FAIL, clk_div2 to clk_div4 hold at the fast corner -0.006
  ns (the same endpoint).
* Boundary hold: PASS.
* Clock trees (limits 3.0 ns insertion at top sinks, 0.6 ns skew in a
  domain, 0.8 ns through the hierarchy): FAIL. clk_core top sinks 2.755
  to 3.815 ns, skew 0.688 ns (top-c13f-eco 2.755 to 4.120, 0.990);
  clk_div2 top sinks 3.008 to 4.213 ns, skew 0.831 ns, 1.213 ns through
  the hierarchy; clk_div4 0.268 ns in each partition; hclk 72 sinks
  0.754 to 1.025 ns, skew 0.159 ns (the bridge's registers no longer
  pass through a synchroniser's reset tree, and the tree is shorter).
* Clock slew: the check reports PASS, but no SDC sets a clock-path slew
  limit, so it judged nothing (slowest clock pin 0.879 ns at the slow
  corner).
* Scan flush: SCAN FLUSH PASS, 12 chains of the top.
* Geometry: the top's final utilization outside the partitions 58.04%,
  over the check's 58.0% (top-c13f-eco 58.29%): FAIL; the plain channel
  check fails as before on the open core beside the partition row;
  TopMetal2 spacing and the partition's checks pass.

Sign-off of top-c14-eco (signoff-top-thirteenth, at 0488bd0)
------------------------------------------------------------

``signoff run signoff/rdr_top.toml -j 10 --record`` from main, with the
partition's own run signoff-head-thirteenth linked (00:56 to 01:47, about 3,060 s): SIGNOFF
FAIL, 24 checks passed; failed: clocks, sdc; open under their rows:
mutants, antenna, slack, electrical.

* Routing check, DRC (the kit's main rules) and LVS: no error.
* Slack: setup -0.493 ns at the slow corner, 119 of 18,860 endpoints,
  22.06 ns in all, worst u_frame_out/word_count[8] to bank 0's A_MEN
  (signoff-top-twelfth -0.521 ns at 190); typical and fast met, output
  setup +2.04 ns; hold +0.030 ns, recovery +0.596 ns and removal +0.897
  ns (hresetn to u_ahb_bridge/u_irq_sync) met.
* Clocks: every clock item passes, the clock pin slew at the typical
  corner among them (717 ps at 4 of the bridge's pins on top-c13f-eco);
  the check failed only because its pending row had nothing left under
  it, and the row is removed.
* SDC: one item failed, ``hresetn: no [[timing.port]] gives input_ns``.
  The locked limits give the AHB inputs 10 ns by name and do not name
  hresetn, which had no budget while it entered through a synchroniser.
  The project's configuration now gives it the requirements' AHB input
  budget (10 ns, func mode), as the bridge's flops now take its release
  directly.
* Electrical: one capacitance miss, 312.8 fF at hold19389/X (300 fF), in
  every mode at the slow corner; no slew miss.
* Antenna: 26 nets over the ratio (35 on top-c13f-eco).
* Mutants: 25 of 30 (bar 26), the same five survivors as before; control
  15 of 20 (bar 14).
* Bench 21 of 21, gate-level simulation 24 of 24, coverage, equivalence,
  crossings, placement, parasitics, power, IR drop, grid, macros,
  corners, constraints, exceptions, structure, size, RTL, levels and
  goals pass.

With hresetn's budget in ``signoff/rdr_top.toml`` and the clocks row
removed (30f07a7), ``signoff run signoff/rdr_top.toml --only sdc,clocks
-j 12`` on the same layout: PASS clocks 18 of 18, PASS sdc 35 of 35
(SIGNOFF PARTIAL, as for any ``--only`` run). With these, 26 checks are
without error on top-c14-eco; slack, electrical, antenna and mutants
stay open.
