Levanger-RDR interface
======================

This is what you see at the ports and registers of ``rdr_top`` and of its
partition ``rdr_head``. Data formats, the slot rules and the C1 and C2 codes
are in the specification (``doc/plan.rst``).

Top ports
---------

========================  ===  =====  ========  ======================================
Port                      Dir  Bits   Clock     Meaning
========================  ===  =====  ========  ======================================
clk_core                  in   1      -         core clock, 118 MHz
hclk                      in   1      -         AHB clock, 50 MHz
scan_clk                  in   1      -         tester clock, test modes only
clk_rd0 .. clk_rd3        in   1      -         read channel clocks, 80 MHz
rst_core_n                in   1      async     core family reset
hresetn                   in   1      hclk      AHB reset; asserts at any time, released on hclk
rst_rd0_n .. rst_rd3_n    in   1      async     read channel resets
rdN_data                  in   8      clk_rdN   channel byte
rdN_valid                 in   1      clk_rdN   byte valid
rdN_qual                  in   8      clk_rdN   quality of the byte (higher is better)
hsel, haddr[11:0],        in          hclk      AHB-Lite slave inputs
htrans[1:0], hwrite,
hsize[2:0], hwdata[31:0],
hready
hrdata                    out  32     hclk      read data
hreadyout                 out  1      hclk      transfer done
hresp                     out  1      hclk      1: ERROR
irq                       out  1      hclk      interrupt, level, active high
fr_data                   out  64     clk_core  frame word
fr_valid                  out  1      clk_core  word valid
fr_ready                  in   1      clk_core  buffer manager ready
fr_sof                    out  1      clk_core  first word of a frame
fr_eof                    out  1      clk_core  last word of a frame
fr_frame                  out  16     clk_core  frame number
fr_erasures               out  8      clk_core  erased blocks found at close
fr_uncorr                 out  1      clk_core  frame uncorrectable
wp_in                     in   144    clk_core  write path, from the buffer manager
wp_out                    out  144    clk_core  write path, to the write formatter
test_mode                 in   1      static    1 in shift and capture
scan_en                   in   1      scan_clk  1 in shift
scan_in                   in   12     scan_clk  chains 0-7 in the partitions, 8-11 top
scan_out                  out  12     scan_clk  chain outputs
========================  ===  =====  ========  ======================================

Frame port
~~~~~~~~~~

A word moves when ``fr_valid`` and ``fr_ready`` are both high at a rising
clk_core edge. ``fr_data``, ``fr_sof``, ``fr_eof`` and the sideband hold
while ``fr_valid`` is high and ``fr_ready`` low. A frame is 1,792 words,
block 0 row 0 first; word ``16b + w`` carries bytes ``8w`` to ``8w+7`` of
data block ``b``, byte ``8w+k`` in bits ``8k+7:8k``. ``fr_frame``,
``fr_erasures`` and ``fr_uncorr`` are the same on every word of a frame.
Frames leave in frame-number order, with no frame sent twice. An
uncorrectable frame is sent with its erased blocks as zeros.

Pass-through
~~~~~~~~~~~~

``wp_out`` in each clk_core cycle equals ``wp_in`` three cycles earlier, in
every cycle, whatever the resets do.

Read channels
~~~~~~~~~~~~~

A byte is taken at each rising ``clk_rdN`` edge with ``rdN_valid`` high. The
channel may leave gaps anywhere. The last fragment of a burst is complete as
soon as its last bit has arrived, however the burst ends. Data is ignored
while ``CTRL.ENABLE`` is 0 and while the partition or the core family is in
reset. In the functional mode a write that sets ``CTRL.ENABLE`` applies to
every byte taken 100 ns or more after its transfer ends. A byte taken
earlier may be ignored.

AHB-Lite slave
--------------

A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are high at
an hclk edge. Registers are 32 bits wide. A transfer answers ERROR (the
two-cycle ERROR response) when ``hsize`` is not 2, ``haddr[1:0]`` is not 0,
the address is not in the map, or the core family is in reset at any time
during the transfer. A transfer that ends within three hclk cycles after
rst_core_n falls may still be answered OKAY; its access was made before the
reset. Every other transfer is answered OKAY after wait states
(``hreadyout`` low) while it is carried to the core domain and back.
Transfers complete in order. A write to a read-only register or field is
ignored.

``hreadyout`` is high while hresetn is low, as the AMBA AHB protocol asks,
and a transfer taken at any hclk edge after hresetn rises completes
normally. ``hrdata`` is 0 while hresetn is low.

Registers
~~~~~~~~~

=======  ==============  ====  ==========  =============================================
Offset   Name            Acc   Reset       Fields
=======  ==============  ====  ==========  =============================================
0x000    ID              RO    0x52445231  identifier
0x004    CTRL            RW    0           0 ENABLE; 1 RESTART, 2 CLOSE0, 3 CLOSE1
                                           (write 1, read 0)
0x008    STATUS          RO    -           2:0 slot 0 state; 6:4 slot 1 state;
                                           8 NEXT_FRAME valid; 19:16 heads waiting;
                                           23:20 heads with staging full
0x00C    NEXT_FRAME      RW    0           15:0 next frame to send; 16 valid (RO)
0x010    TRACK_BASE      RW    0           15:0
0x014    TRACK_SPAN      RW    0xFFFF      15:0
0x018    CLOSE_TIMEOUT   RW    0x2000      15:0 core cycles
0x01C    GAP_TIMEOUT     RW    0x1000      15:0 core cycles
0x020    IRQ_STATUS      W1C   0           0 FRAME_SENT; 1 FRAME_UNCORR; 2 FRAMES_SKIPPED;
                                           3 STAGE_DROP; 4 LATE_DROP
0x024    IRQ_ENABLE      RW    0           4:0, as IRQ_STATUS
0x028    FRAMES_SENT     RO    0           15:0 counter
0x02C    FRAMES_UNCORR   RO    0           15:0 counter
0x030    FRAMES_SKIPPED  RO    0           15:0 counter
0x034    COMMITS         RO    0           15:0 counter
0x038    DROPS_WORSE     RO    0           15:0 counter
0x03C    DROPS_LATE      RO    0           15:0 counter
0x040    C2_CYCLES       RO    0           15:0 length of the last DECODE, also one in
                                           which C2 does not run; 31:16 largest,
                                           clk_div2 cycles
0x044    SLOT_CYCLES     RO    0           15:0 last; 31:16 largest, clk_div2 cycles
0x048    COMMIT_CYCLES   RO    0           3:0 largest, core cycles
0x04C    LAST_FRAME      RO    0           15:0 frame; 23:16 erasures; 24 uncorrectable
0x100    HEAD0 block     RO    0           eight registers, below
0x120    HEAD1 block     RO    0
0x140    HEAD2 block     RO    0
0x160    HEAD3 block     RO    0
=======  ==============  ====  ==========  =============================================

Head block (offset from its base), each a 16-bit counter in bits 15:0
except the last:

======  ==============  ==================================================
Offset  Name            Counts
======  ==============  ==================================================
0x00    SYNC_FOUND      sync words found
0x04    CRC_ERRORS      headers with a CRC mismatch
0x08    RANGE_ERRORS    headers with a matching CRC and a block above 127
                        or a track outside the window
0x0C    C1_CORRECTED    codewords corrected (one error or more)
0x10    C1_FAILED       codewords that failed C1
0x14    STAGE_DROPS     fragments dropped because staging was full (their
                        headers are still checked and counted)
0x18    TRUNCATED       fragments cut off by the end of a burst or by
                        clearing CTRL.ENABLE
0x1C    C1_INTERVAL     7:0 the largest c1_interval seen, clk_div4 cycles
======  ==============  ==================================================

Counters wrap at 2^16 and are cleared only by rst_core_n. The head blocks
are cleared by rst_core_n too, not by a read channel reset.

The slot state codes are 0 FREE, 1 OPEN, 2 CLOSING, 3 DECODE, 4 DRAIN.

An interrupt status bit is set by its event and cleared by writing 1 to it.
``irq`` is high while any bit set in both IRQ_STATUS and IRQ_ENABLE; it is
synchronised to hclk and is 0 while hresetn is low.

Writing NEXT_FRAME sets the frame number and makes it valid. It is ignored
while a slot is not FREE. RESTART makes NEXT_FRAME not valid and keeps its
number; it is ignored while a slot is not FREE. CLOSE0 and CLOSE1 close an OPEN slot and do
nothing in any other state.

A new CLOSE_TIMEOUT or GAP_TIMEOUT applies to timers that start after the
write; a running timer keeps the value it started with.

Requests that meet
------------------

==================================================  ===================================================
Case                                                Outcome
==================================================  ===================================================
Two copies of one block offered by two heads in     Both are looked up in the same cycle; the lower
one cycle                                           head number in this cycle's arbitration order is
                                                    decided first, and the second sees the first's
                                                    decision by forwarding. The higher rank commits;
                                                    at equal rank the first decided commits.
A better copy while a worse one is in flight        The better one commits and the worse one's
                                                    remaining bank writes are cancelled; its head still
                                                    sends every word.
A header of a frame that has no slot yet            It is not offered (the head keeps it and reports
                                                    waiting) unless the frame is NEXT_FRAME or the one
                                                    after; then a free slot is bound to it.
A header of a closed slot's frame, or of a frame    Dropped and counted in DROPS_LATE.
already sent
A table read and a write of one entry in one        The read returns the entry as it will be after the
cycle                                               write (the pending write is forwarded).
An AHB access while the core family is in reset     Answered ERROR; no register changes.
A register written over AHB in the cycle that the   For IRQ_STATUS, an event that sets a bit wins over
core updates it                                     a write of 1 to that bit. For NEXT_FRAME the write
                                                    is ignored unless every slot is FREE. A write
                                                    taken in the cycle of a gap timer load wins, and
                                                    the gap timer starts again. Counters are not
                                                    writable.
Bank access by scatter, C2 and drain                Scatter uses only the banks of an OPEN or CLOSING
                                                    slot, C2 and drain only those of a DECODE or DRAIN
                                                    slot, so they never meet. Scatter lanes that target
                                                    one bank take turns by round robin.
Frame port in the first cycle after rst_core_n      ``fr_valid`` is 0 during reset and stays 0 until a
ends                                                frame is complete.
AHB port in the first cycle after hresetn ends      The transfer is taken and completes normally.
Read channel in the first cycle after rst_rdN_n     The byte is ignored until both ends of the FIFO are
ends                                                out of reset; the first sync is found in bytes that
                                                    follow.
==================================================  ===================================================

Resets alone
------------

==============  ============================================================
Reset           Effect on the rest of the block
==============  ============================================================
rst_core_n      Clears both frame slots, the quality table state, C2, the
                frame port, the registers and every partition's core-side
                logic (sync finder onward), and empties each read FIFO. The
                read interfaces discard bytes until it ends. The AHB port
                answers ERROR. The pass-through keeps running.
rst_rdN_n       Clears partition N's read interface, empties its FIFO and
                abandons the fragment being framed (counted as truncated).
                Staged fragments, the other heads and the core are not
                affected.
hresetn         Clears the AHB bridge. An access in progress in the core
                domain finishes there; registers keep their values.
==============  ============================================================

Partition ports
---------------

=====================  ===  =====  ========  ======================================
Port                   Dir  Bits   Clock     Meaning
=====================  ===  =====  ========  ======================================
clk_rd                 in   1      -         read channel clock
rst_rd_n               in   1      async     read channel reset
rd_data                in   8      clk_rd    channel byte
rd_valid               in   1      clk_rd    byte valid
rd_qual                in   8      clk_rd    byte quality
clk_div2               in   1      -         from the top's divider
clk_div4               in   1      -         from the top's divider
rst_n                  in   1      async     core family reset, released one core
                                             period after both divided clocks rise
scan_clk               in   1      -         tester clock
test_mode              in   1      static    test modes
scan_en                in   1      scan_clk  shift
scan_in                in   2      scan_clk  chain inputs
scan_out               out  2      scan_clk  chain outputs
frag_offer             out  1      clk_div2  a staged fragment is offered
frag_frame             out  16     clk_div2  its frame
frag_block             out  7      clk_div2  its block
frag_rank              out  8      clk_div2  its rank
frag_take              in   1      clk_div2  top takes the offer
frag_drop              in   1      clk_div2  top drops the offer
frag_data              out  32     clk_div2  fragment word
frag_valid             out  1      clk_div2  word valid
frag_last              out  1      clk_div2  word 31
cfg_enable             in   1      clk_div4  CTRL.ENABLE
cfg_track_base         in   16     clk_div4  TRACK_BASE
cfg_track_span         in   16     clk_div4  TRACK_SPAN
cfg_open_frame         in   16     clk_div2  NEXT_FRAME
cfg_open_valid         in   1      clk_div2  NEXT_FRAME valid
st_wait                out  1      clk_div2  a ready fragment waits for a newer frame
st_wait_frame          out  16     clk_div2  its frame
st_full                out  1      clk_div4  every staging slot is in use
st_sync_found          out  16     clk_div4  counters, as in the head block
st_crc_errors          out  16     clk_div4
st_range_errors        out  16     clk_div4
st_c1_corrected        out  16     clk_div4
st_c1_failed           out  16     clk_div4
st_stage_drops         out  16     clk_div4
st_truncated           out  16     clk_div4
st_c1_interval         out  8      clk_div4
=====================  ===  =====  ========  ======================================

Every output is driven by a flop. Inputs from the top change only at the
start of core phase 1 or 3 (clk_div2 inputs), one core period before the
clk_div2 edge that samples them, or at the start of phase 1 (clk_div4
inputs), three core periods before the clk_div4 edge at the start of
phase 0 that samples them.
