Levanger-RDR specification
==========================

Levanger-RDR is the read data recovery block of a helical-scan tape drive
controller. Four read channels deliver fragments of blocks, out of order and
often twice. The block finds sync, checks each header, corrects each payload
with a C1 Reed-Solomon code, keeps the best copy of every block, corrects
missing blocks of a frame with a C2 erasure code and streams whole frames to
the buffer manager. It is built in IHP SG13G2 at 118 MHz as a top level,
``rdr_top``, that holds four copies of one hardened partition, ``rdr_head``.

This document is the specification that the RTL, the reference model
(``model/``) and the testbench are written from. What is seen at the ports
and registers is specified in the interface description (``doc/interface.rst``).

Data formats
------------

Bytes on a read channel form a bit stream, most significant bit of each byte
first. A fragment may start at any bit position of that stream.

========  =======  ==========================================================
Field     Bytes    Content
========  =======  ==========================================================
SYNC      4        ``1A CF FC 1D``, in this order
HEADER    8        track[15:8], track[7:0], frame[15:8], frame[7:0],
                   block[7:0], flags[7:0], crc[15:8], crc[7:0]
C1 word   140      128 payload bytes, then 12 parity bytes
========  =======  ==========================================================

A fragment is 152 bytes, so it lasts 1.90 us at 80 MB/s, or 56 clk_div4
cycles.

The header CRC is CRC-16/CCITT with polynomial 0x1021, initial value 0xFFFF,
no reflection and no final XOR, taken over the six bytes before it. Its check
value for the ASCII string ``123456789`` is 0x29B1. A header is accepted when
its CRC matches, ``block`` is 0 to 127, and ``(track - TRACK_BASE) mod 2^16``
is at most ``TRACK_SPAN``. The flags byte is carried but not interpreted.

Both Reed-Solomon codes work over GF(2^8) with the field polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and the primitive element alpha = 0x02.
The generator of a code with 2t parity symbols is the product of
(x - alpha^i) for i = 0 to 2t-1. Codewords are systematic, and the first
byte sent is the coefficient of the highest power of x.

C1 is RS(140,128) with t = 6. Byte i of the C1 word (i = 0 to 139) is the
coefficient of x^(139-i). Payload byte i is C1 byte i.

A frame holds 128 blocks of 128 bytes. Blocks 0 to 111 carry data and blocks
112 to 127 carry C2 parity. C2 is RS(128,112): codeword k (k = 0 to 127) is
byte k of every block, block b being the coefficient of x^(127-b). C2 is used
for erasure decoding only. A block is an erasure when no copy of it arrived
or its best copy failed C1. Up to 16 erasures are corrected; with more, the
frame is not corrected and is flagged uncorrectable.

Blocks and words
----------------

A 32-bit word carries four consecutive bytes, the first in bits 7:0. A
64-bit bank word carries eight, byte ``8w+k`` of a block in lane ``k``
(bits ``8k+7:8k``). A block is 32 words in the staging buffer and 16 bank
words in a bank.

Clocks and phase
----------------

==========  ==============================  =========  ==================
Clock       Source                          Period ns  Relation
==========  ==============================  =========  ==================
clk_core    port                            8.474      root
clk_div2    divider flop at the top         16.948     2:1, synchronous
clk_div4    divider flop at the top         33.896     4:1, synchronous
clk_rd0-3   ports (clk_rd in the partition) 12.5       asynchronous
hclk        port                            20.0       asynchronous
scan_clk    port, test modes only           40.0       scan shift
==========  ==============================  =========  ==================

The dividers count the core phase ``phase[1:0]``, which is 0 in the core
cycle that starts at a core edge where both divided clocks rise, and steps
by one each core cycle. clk_div2 rises at the start of phases 0 and 2,
clk_div4 at the start of phase 0. Core logic that exchanges data with the
divided domains uses the phase, never a sampled divided clock:

* A value launched by a clk_div2 flop is captured by clk_core at the end of
  phase 0 or 2 (one core period after its launch).
* A value launched by a clk_core flop toward a clk_div2 flop changes only at
  the start of phase 1 or 3, and holds for two core cycles, so it is sampled
  exactly once, one core period after it changed. Toward clk_div4 it changes
  only at the start of phase 1 and holds for four core cycles.

Every such path is timed as a single core period, with no multicycle path.
Because no core value changes on a divided clock edge, a zero-delay
simulation of a netlist, where the divided clocks rise a step after
clk_core, samples every crossing as silicon does.

Each unit of the top that uses the phase (the four intakes, the slot
control, C2 and the register file) keeps a copy of it in a register of its
own, which loads the phase plus one every core cycle and so equals the
dividers' phase at every edge. The phase register stands with the dividers
at the die centre, and in run top-c9e-route its wire crossed the die within
the core cycle in which C2 decides its bank write (setup -1.748 ns). A copy
beside its logic leaves that wire a whole cycle of its own. The copy resets
to 1, because each unit is released at the start of a phase-1 core cycle
(see Resets), so it is right from the first cycle out of reset. An
assertion in each unit checks the copy against the dividers' phase.

Partition rdr_head
------------------

Pipeline
~~~~~~~~

Data flows south to north through the partition.

================  ========  ==============================================
Unit              Clock     Function
================  ========  ==============================================
rdr_rd_if         clk_rd    registers the channel, packs 1 to 4 bytes, a
                            byte count, an end-of-burst flag and the lowest
                            quality into one FIFO word
rdr_cdc_fifo      rd, div4  8-word asynchronous FIFO, Gray pointers
rdr_sync_find     clk_div4  bit-level sync search, byte alignment, framing
rdr_hdr_check     clk_div4  CRC-16, block range, track window
rdr_c1_synd       clk_div4  12 syndromes
rdr_c1_kes        clk_div4  inversionless Berlekamp-Massey
rdr_c1_chien      clk_div4  Chien search and Forney, error list, fail flag
rdr_stage         div4/div2 8 staging slots of 32 words, corrections
rdr_frag_port     clk_div2  offers a slot, streams it to the top
rdr_head_stat     clk_div4  event counters, configuration inputs
================  ========  ==============================================

A burst ends when ``rd_valid`` has been low for 3 clk_rd cycles. The read
interface packs the valid bytes of a burst in groups of four from its start,
so shorter gaps do not break a word. It flushes a part-filled last word when
the burst ends and marks the last word of a burst with the end-of-burst
flag. Each FIFO word carries the lowest quality byte of its bytes. A fragment
that is still incomplete at the end of its burst is abandoned and counted as
truncated; whether its header is also counted in CRC_ERRORS or RANGE_ERRORS
is free. The sync search starts afresh with each burst, so a sync word and
its fragment must lie within one burst.

The sync finder keeps the last 32 bits of the stream and compares them with
the sync word at every bit position. After a match it outputs the next 148
bytes re-aligned as 37 fragment words, word 0 and 1 being the header and
words 2 to 36 the C1 word (C1 bytes 4(n-2) to 4(n-2)+3 in word n). It does
not search for sync while a fragment is being framed.

Internal fragment stream (clk_div4, from rdr_sync_find):

================  =====  ===================================================
Signal            Bits   Meaning
================  =====  ===================================================
fs_valid          1      a fragment word this cycle
fs_index          6      0 to 36
fs_data           32     four bytes, the first in bits 7:0
fs_abort          1      the fragment ended early (end of burst); no word
fs_qual           8      lowest quality over the FIFO words that hold any
                         bit of the fragment, sync included
================  =====  ===================================================

C1 decoder
~~~~~~~~~~

The syndrome unit takes each fragment word as it arrives, four symbols in a
clk_div4 cycle. ``C1_SYMS`` (first value 4, legal 3 to 8) is the number of
positions the Chien search tests in one clk_div4 cycle. The key equation solver is inversionless
Berlekamp-Massey in 12 steps and produces the error locator (degree at most
6) and the error evaluator. The Chien search tests ``C1_SYMS`` positions a
cycle and gives, for each root, the C1 byte index and the error value by
Forney's formula. A codeword fails when the locator's degree is above 6 or
the number of roots differs from that degree. Errors in the parity bytes are
counted but not written.

Each of the three C1 stages accepts a new codeword every 56 clk_div4 cycles
or faster. The figure ``c1_interval`` is the largest number of clk_div4
cycles that any stage spends on one codeword; it must be at most 56. For the
syndrome unit these are the cycles that take a word of the codeword, since
it cannot work faster than the channel delivers.

Each codeword carries a tag (the staging slot number) through the three
stages. Between the stages:

* syndromes: ``synd_valid`` (one cycle), ``synd_tag[2:0]``, ``synd[95:0]``
  (S_j in bits 8j+7:8j, S_j = r(alpha^j));
* locator: ``kes_valid``, ``kes_tag``, ``kes_lambda[55:0]`` (coefficients
  0 to 6), ``kes_omega[47:0]`` (coefficients 0 to 5), ``kes_degree[3:0]``;
* errors: ``err_valid``, ``err_tag``, ``err_index[7:0]`` (C1 byte index),
  ``err_value[7:0]``; then ``c1_done`` (one cycle) with ``c1_tag``,
  ``c1_ok`` and ``c1_errors[3:0]``.

Staging and rank
~~~~~~~~~~~~~~~~

Port A of the staging buffer (clk_div4) writes payload words as they arrive
and applies each correction as a read-modify-write in a cycle that has no
payload write. Port B (clk_div2) is read by the fragment port. Slot ``n``
holds words ``32n`` to ``32n+31``. A new fragment takes the lowest free slot;
when none is free it is dropped and counted. A fragment whose header fails
is freed at once and counted.

When C1 has finished and every correction is written, the slot is ready with
its rank:

``rank[7:0] = {c1_ok, c1_ok ? (6 - c1_errors) : 0 (3 bits), qual_min[7:4]}``

``qual_min`` is the fragment's ``fs_qual``.

A copy is better than another when its rank is higher as an unsigned number.

Offers to the top
~~~~~~~~~~~~~~~~~

The top sends the next frame to send (``cfg_open_frame``, valid when
``cfg_open_valid``). For a ready slot with frame ``f``, let
``d = (f - cfg_open_frame) mod 2^16``. The slot is offered when
``cfg_open_valid`` is set and ``d`` is 0, 1 or at least 0x8000 (an older
frame, which the top drops). Otherwise it waits: ``st_wait`` is set and
``st_wait_frame`` gives the frame of the oldest waiting slot (the smallest
``d``; with ``cfg_open_valid`` clear, the waiting slot that became ready
first). Offerable slots are offered oldest first by the order in which they
became ready.

Fragment port protocol (clk_div2 side of the partition):

#. The partition raises ``frag_offer`` with ``frag_frame``, ``frag_block``
   and ``frag_rank``, all from flops, and holds them.
#. The top answers with ``frag_take`` or ``frag_drop`` for exactly one
   clk_div2 cycle.
#. On ``frag_drop`` the partition frees the slot and lowers the offer at the
   next clk_div2 edge.
#. On ``frag_take`` it lowers the offer and streams the 32 words of the slot
   on ``frag_data`` with ``frag_valid``, one a clk_div2 cycle with no gap,
   word 0 launched at the earliest on the clk_div2 edge that samples
   ``frag_take``,
   ``frag_last`` on word 31, then frees the slot.
#. A new offer is made at the earliest two clk_div2 cycles after the last
   word or the drop.

Top rdr_top
-----------

Quality check and commit
~~~~~~~~~~~~~~~~~~~~~~~~

``rdr_intake`` captures each partition's offer at the end of phase 0 or 2.
``rdr_qcheck`` decides every captured header. It arbitrates the waiting
headers by head number, lowest first, rotating the first place every cycle,
and reads the quality table on both ports, so two headers are looked up each
core cycle. The table output is registered, and in the next cycle the
compare of that registered read drives the commit decision and the bank
write enables, with no register between. The decision is registered at the
third core edge after capture for the first pair and at the fourth for the
second. The figure ``commit_cycles`` (capture edge to decision edge) must be
at most 5.

Quality table entry, address ``{slot, block}`` (8 bits), 16 bits:

=========  =====  ==============================================
Field      Bits   Meaning
=========  =====  ==============================================
valid      12     a copy of the block is committed
in_flight  11     its 16 bank words are not all written yet
c1_ok      10     the committed copy passed C1
head       9:8    the partition that delivered it
rank       7:0    its rank
=========  =====  ==============================================

The decision for a header of frame ``f``, block ``b``, rank ``r``:

#. ``d = (f - NEXT_FRAME) mod 2^16``. If the next frame is not valid, or
   ``d`` is not 0 or 1, the header is dropped as late.
#. If a slot is bound to ``f`` and has closed, it is dropped as late.
#. If no slot is bound to ``f``, the lowest free slot is bound to it. (Only
   frames ``NEXT_FRAME`` and ``NEXT_FRAME + 1`` are ever bound, so a slot is
   always free.)
#. If the entry is valid and ``r`` is not above its rank, the header is
   dropped as worse. Otherwise it commits: the entry becomes
   ``{1, 1, r[7], head, r}``, and a copy of the same block still being
   written is cancelled, so none of its remaining bank writes take place.

Pending table writes are forwarded to later lookups of the same entry, so
two headers for one block decided in consecutive cycles see each other. The
lookups are compared with the lane records one cycle before the decision,
from the records' next state (a commit in that cycle included), so the
decision stage starts from registered matches and its only compare is the
rank against the registered table read. When
the 16 bank words of a committed copy are written, ``in_flight`` is cleared
and, if ``c1_ok``, the block is marked good in the slot's map.

Frame slots
~~~~~~~~~~~

Slot ``s`` (0 or 1) owns banks ``4s`` to ``4s+3``. Block ``b`` lies in bank
``4s + (b mod 4)``, rows ``16(b div 4)`` to ``16(b div 4) + 15``; row ``w``
of the block is bank word ``16(b div 4) + w``.

A slot passes through FREE, OPEN, CLOSING, DECODE, DRAIN and back to FREE.
An open slot closes when:

* all 128 blocks are good;
* ``CLOSE_TIMEOUT`` core cycles have passed since a header or waiting
  fragment of a newer frame was first seen while the slot is OPEN;
* a head reports its staging buffer full while fragments of a newer frame
  wait (``st_full`` with ``st_wait``);
* software writes its close bit.

A closed slot drops every further header of its frame. CLOSING ends when no
committed copy is still being written. DECODE counts the erasures: with none
it ends without C2, with up to 16 it runs C2, with more it marks the frame
uncorrectable. DRAIN waits until the slot's frame is ``NEXT_FRAME``, sends
its 112 data blocks and clears the slot's 128 table entries in free table
cycles. The slot is then FREE and ``NEXT_FRAME`` steps by one. The figure
``slot_cycles`` is the number of clk_div2 cycles from close to free with
``fr_ready`` high, at most 3,400.

``NEXT_FRAME`` is not valid after reset or the restart command. A gap
timer counts core cycles while no slot is bound to ``NEXT_FRAME`` (or it is
not valid) and either a head waits (``st_wait``) or a slot is bound to
another frame. After ``GAP_TIMEOUT`` cycles, ``NEXT_FRAME`` is loaded with
the oldest frame among those that the heads report waiting
(``st_wait_frame``) and those bound to slots: the nearest one ahead of
``NEXT_FRAME`` when it was valid, and otherwise the one that every other
lies 1 to 0x7FFF ahead of, modulo 2^16 (any one if none is). If it was
valid, the frames passed over are added to ``FRAMES_SKIPPED`` and the skip
interrupt is raised. The timer restarts whenever its condition lapses.

The close rules, the close timers' starts, the gap timer and the skip count
use head status and header classes measured against the current
``NEXT_FRAME`` only: the heads' status describes a new ``NEXT_FRAME`` 11
core cycles after it changes (12 for the oldest waiting frame), and until
then the rules that read it wait, the gap timer with its condition
lapsed.

C2 decoder
~~~~~~~~~~

C2 runs on one slot at a time. For each of the 16 column groups ``j``, it
reads row ``j`` of blocks 0 to 127 in block order (one bank word a core
cycle, erasures read as zero), so lane ``k`` gets C2 codeword ``8j+k`` at two
symbols a clk_div2 cycle. The erasure locator and the Forney denominators
are computed once a frame from the good map. Each lane registers the
locator's coefficients beside itself, so that they cross the die in a
clk_div2 cycle of their own before the lane's multiply-accumulate. Each
lane also pairs its even and odd symbols in registers of its own, loaded
from the read word as the pair completes, holds its bytes of the four
corrected words of a Forney round, of which only the byte of the word
being written goes back to C2's write register, and gates its own clocks,
so that every gated clock tree of C2's lanes stays within its lane. The
Forney step of group ``j`` (4 GF multipliers a lane) overlaps the syndromes
of group ``j+1``, and the
corrected bytes of erased data blocks are written back as bank words in
cycles when their bank is not read. The figure ``c2_cycles`` is the number
of clk_div2 cycles from the start to the end of DECODE at 16 erasures, at
most 2,600 (design target 2,300).

Bank access
~~~~~~~~~~~

Each bank has its own ``rdr_bank_port``. A bank is written by the scatter
(intake lanes, by round robin when several target one bank) or by C2
write-back, and read by C2 or the drain. Assembly of one slot and C2 or
drain of the other never use the same bank; C2 and drain of one slot never
overlap. Read data is taken from the port's 64-bit output register in the
second cycle after the request. Each port follows C2's and the drain's
reads through its memory and output register, and adds its word to that
reader's chain only in the cycle that belongs to the reader's own read,
and zero otherwise. The chains run from port to port in the order in which
the floorplan places the banks, each an OR of the word coming in and the
port's own: the drain's one chain runs from the east end to the drain at
the west end (banks 7, 3, 6, 2, 5, 1, 4, 0), and C2's two chains meet at the
slot control in the channel's centre (banks 4, 0, 5, 1 from the west and
7, 3, 6, 2 from the east), which ORs them. So one 64-bit word runs along
the bank channel for each chain, not one for each bank, and no bank select
travels to the ports or back.

A lane word crosses the die in the cycle of its grant and is held in the
port's write register (valid, lane, row and word); the memory writes it in
the next cycle. A cancel of the lane in the grant cycle drops the word
before it is held, and a cancel in the write cycle removes the write
enable: this is the fixed path from the registered table read to the bank
write enable. The lane learns of its grant in the write cycle and counts
the word as written unless it is cancelled in that cycle, so the lane and
the bank agree on every word. The memory enable does not depend on the
cancel; with neither write nor read enabled the memory does nothing.

Frame output
~~~~~~~~~~~~

``rdr_frame_out`` sends the 112 data blocks of a frame as 1,792 bank words,
block 0 row 0 first, on ``fr_data`` with ``fr_valid``/``fr_ready``. An
uncorrectable frame is sent with its erased blocks as zeros.

Pass-through
~~~~~~~~~~~~

``wp_out`` is ``wp_in`` delayed by exactly three clk_core cycles, through
flops at the west edge, on the centre line and at the east edge. They have
no reset and no clock gate, so the pass-through runs during every reset.

Resets
------

Each reset asserts asynchronously in its own domain and is released
synchronously through ``rdr_reset_sync``, except hresetn. The dividers are
released first.
The core family (clk_core, clk_div2, clk_div4 and every partition's
``rst_n``) is released together at the start of a phase-1 core cycle, the
core edge after one where both divided clocks rise, so no flop sees its
reset removed on its own clock edge. The last release stage of the core
family is repeated, once for the reset control and the register file,
once for each other unit of the top (the four intakes, the quality check,
the slot control, C2, the eight bank ports and the frame output) and once
for each partition, so that each unit's and each partition's release
starts from its own register, placed at the registers it releases.
A reset also enters every other
domain that it meets at a crossing, through a synchroniser whose assertion
and release are both synchronous; there it blocks the crossing first and
then clears that end, so the logic still running never sees a pointer,
request or flag change outside its own clock.

The AHB system releases hresetn synchronously to hclk (AMBA AHB protocol,
Reset), so hresetn reaches the AHB bridge directly and its release is
timed against hclk as an AHB input. The bridge holds ``hreadyout`` high
while hresetn is low and takes a transfer at the first hclk edge after
hresetn rises.

=============  =================================  =====================
Reset          Domains                            Minimum length
=============  =================================  =====================
rst_core_n     clk_core, clk_div2, clk_div4       32 clk_core cycles
rst_rdN_n      clk_rdN (partition N)              16 clk_rd cycles
hresetn        hclk                               8 hclk cycles
=============  =================================  =====================

Every clock must run while a reset is asserted.

Test modes
----------

================  =========  =======  =========================================
Mode              test_mode  scan_en  Clocks
================  =========  =======  =========================================
func              0          0        as above
shift             1          1        every clock root is scan_clk
capture           1          0        every clock root is scan_clk
================  =========  =======  =========================================

In the test modes ``rdr_clk_mux`` selects scan_clk for clk_core, both
divider outputs, hclk and each clk_rd, and every reset synchroniser passes
its reset input straight through. Clock gates are ``rdr_clk_gate``
(sg13g2_slgcp_1) with scan_en as test enable.

The minimum lengths follow from the crossings that each reset must clear.
A reset seen in a foreign domain through a synchroniser with synchronous
assertion needs two edges of that domain's clock to be seen, and the
handshake behind it needs a few more cycles to settle:

* rst_rdN_n must be seen by clk_div4 twice (67.8 ns, about 6 clk_rd
  cycles), after which the FIFO's reset handshake finishes by itself; 16
  clk_rd cycles (200 ns) cover it.
* rst_core_n must be seen by each clk_rd (25 ns) and by hclk, whose bridge
  then answers a pending access with ERROR and drops its request (up to 4
  hclk cycles, 80 ns), before the core leaves reset. The core's own release
  takes 8 core edges after the pin rises. 32 clk_core cycles (271 ns) cover
  it.
* hresetn clears the bridge's request at once; the registers drop their
  acknowledge within 6 core cycles, before the bridge samples it again. 8
  hclk cycles (160 ns) cover it.

Protocol models
---------------

The commit protocol and the quality check pipeline are model-checked in
Murphi (``make model``, outside CI). Their scope, size, run times and the
rules they settled are described in ``model/murphi/README.rst``. The
pipeline model showed that forwarding must also cover a table write made at
the edge between a lookup's read and its compare; the quality check keeps a
committed record available for forwarding in that cycle, and the unit bench
of the top's control units tests the case in both orders.

Floorplan
---------

The partition is sized from its synthesised area so that cells and the
staging buffer fill 54% of a core 1.3 times as tall as wide. At C1_SYMS 4
the first synthesis gave a die of 799.68 x 1043.28 um. The staging buffer
(702.83 x 136.97 um) sits mirrored against the south edge on the west
side, its pins facing north into the logic. The read channel pins are on
the south edge east of it; clk_div2, clk_div4 and rst_n sit in the middle
of the north edge, with the fragment header west of them, the fragment
data east of them, configuration further west and the status counters
further east.

The top is 2.2 times as wide as it is tall. Its height is the sum of the
bands, from south to north:

=====================  ============  =======================================
Band                   Height um     Content
=====================  ============  =======================================
partition row          1043.28       u_head0 to u_head3, 50 um channels
intake                 80            capture lanes above each partition
bank row 0             191.34        banks 0, 1, quality table, banks 2, 3
bank channel           336.08        quality check, bank ports, C2, frame
                                     output at the west end
bank row 1             191.34        banks 4 to 7
north                  24            escape of the north pins; the AHB
                                     bridge, the registers and the
                                     pass-through stages stand in bank row
                                     1's gaps and the bank channel
=====================  ============  =======================================

The north band was 80 um until run top-c9e-grt. The bank channel's
horizontal edges were the top's bottleneck (1,021 of 2,808 tracks of
global route overflow in run top-c9b-grt, 71 in the north band), so the
north band gives 56 um to the channel; the die and the utilization are
unchanged (channel 275.60 um before, at 4158.72 x 1890.00 um).

The head block's counters are selected beside each partition by the
register offset, so only 16 bits a partition reach the register file, which
then picks the head (480 bits of counters before). The low bit of each
staging drop counter still goes there too, for the interrupt. Each
selected counter is registered beside its select on the core clock, so
the register read crosses from the bridge's held address to the select in
the bounded crossing of the register handshake, and from the select to the
register file in a core cycle of its own: in the sign-off of run
top-c10-route the read through the select in one crossing missed its
8.474 ns bound by 1.403 ns. The register loads on every core edge and
holds the addressed counter from the edge that raises the request's
synchroniser output, a cycle before the response is loaded. The counter
buses were among the largest users of the intake band's horizontal tracks
and of the vertical crossing of bank row 0 over bank 1, where the router
left most of its 1,197 violations in run top-c9e-route.

The core's margin is 9.6 um on the west and east, 7.56 um on the north and
15.12 um on the south, where the read channel nets run under the
partitions. The bank channel is widened from 200 um until the area outside
the partitions is 50% used at floorplan, which gave a die of 4141.44 x
1882.44 um (49.8%) at commit 42a489f. The floorplan scripts print every band
and the utilization.

In bank row 0 the gaps beside the quality table are the widest (142.18 um),
the outer gaps are 60 um and the gaps between banks 0 and 1 and between
banks 2 and 3 are 80 um: the wires between the intake band and the bank
channel gather at the centre. The memories' abstracts take Metal1 to
Metal4 over their whole area, so a vertical wire crosses a bank row only in
a gap or on TopMetal1. The quality table is shorter than the banks and
sits flush with their north edges; the space under it is closed to cells,
since a cell there that joins the bank channel would be wired straight
over the table. Bank row 1 has five equal gaps of 196.86 um.

Each partition takes its read channel on the middle of its south edge's
east part (0.91 to 0.93 of its width). The top's read channel pins sit on
the south edge under the channel east of each partition (for the last
partition, under the open core east of it), right under the input buffers
in the channel's open south end, so that only the buffers' outputs run
west under the partition to its pins.

A plain channel is a gap between two macro outlines (partitions or
memories), or between a macro and the core edge, that holds routing,
buffers, fill and tap cells but no logic of a unit. The bands above, the
gaps between memories in a bank row and the open core beside the partition
row and beside the staging buffer hold unit logic by design; they are logic
areas, not channels. The plain channels are the three channels between
partitions, each at most 50 um wide. The layout check tells the two kinds
apart by what the gap holds: a gap in which cells other than buffers,
inverters, fill, decap, taps and antenna diodes cover more than a tenth of
the rows is a logic area, every other gap is a plain channel, and every
plain channel must be at most 50 um across.

Two placement guides keep the top's units in their bands. The partition
channels are closed to cells from 40 um above the partitions' south edge
(which keeps room for the read channel input buffers) to 40 um below the
die centre. The open core beside the partition row is
held to 20% density during global placement only, so that it still holds
some logic but no unit spreads into both ends of the row, where its nets
would cross the partitions. No horizontal track is free over a partition
below TopMetal1. The top is placed by wirelength, and placement repair
closes its timing. Its global placement starts from a seed: the named
cells (registers and cells that carry a unit's name) of the placement of
an earlier routed top are held where it had them while the initial
placement places the other gates around them, and global placement then
moves every cell from there, without first gathering the cells at the
die centre as the flow's own script would. The seed is regenerated by its
script from a placement, and is committed with it. After global
placement, each partition's reset release register and its test-mode
multiplexer are put at the partition's reset pin, each unit's at the mean
position of the reset pins it drives, and each bank's read
register at its memory's data output pin, since the memory's
clock-to-output takes most of that cycle.

The top's TopMetal1 tracks are 3.28 um apart, the layer's line and space;
the platform's 2.28 um tracks let the global router count 44% more tracks
than the detailed router can fill. The partition keeps the platform's
tracks.

Power grid
----------

In the partition, Metal1 rails feed TopMetal1 stripes (2.2 um wide, 50.4 um
pitch) through stacked vias, and TopMetal1 carries its supply pins. Metal5
carries only the staging buffer's grid, stripes every 12 um across its
Metal4 VDD!, VDDARRAY! and VSS! pins, because a Metal5 strap parallel to
the rails would block the stacked vias of the other supply beneath it.

At the top, Metal1 rails feed the same TopMetal1 stripes, and horizontal
TopMetal2 straps (4.8 um wide, 10 um apart in pairs, 60 um pitch) tie them
together, reach down to the partitions' TopMetal1 pins and carry the
block's supply pins. Because no TopMetal2 line is wider than 5 um, the wide
line spacing rule of TopMetal2 does not apply. The memories are reached by
Metal5 stripes as in the partition. The static drop limit of 3% is shared
as 1.5% in each level.

Clock tree
----------

clk_core enters at the centre of the north edge and reaches the dividers
in the intake band on the die's centre line, from which the three trees
are built: the partition feeds run along the intake band a few microns
above the partitions' north pins, as matched binary trees with repeaters
at most 450 um apart, and the top's trees run north into the bank
channel. The feed nets between the feed's own buffers are routed
straight along one row of the band, on guides of their own set before
detailed routing: left to the global router, they were led round the
band's congestion, and the partitions' clk_div2 pins arrived 1.8 ns
apart (run top-c9e-route; within 25 ps on top-c10-route). The memories' clock pins hang on the
register trees behind a buffer of their own at each pin, and no clock net
drives more than eight loads. Each divider sits
ahead of its clock multiplexer, and the core root passes one multiplexer as
well, so every root sees one multiplexer in every mode. In the test modes
the divided roots take scan_clk through a delay cell (sg13g2_dlygate4sd2_1,
about 0.32 ns at the slow corner) matched to the divider flop's
clock-to-output (about 0.35 ns), so the trees stay balanced there too.
hclk's multiplexer passes scan_clk in the test modes through delay cells
at its test input, so that the AHB registers, which lie on port paths,
take scan_clk with the core tree; the functional hclk tree keeps its
own short insertion.
The partition's own tree is kept under 1.5 ns from its pins so that its
sinks can meet the top's within 0.8 ns.
