Pisgah-BoW interface
====================

Pisgah-BoW takes four Bunch of Wires slices from the compute chiplet's PHYs and sends their traffic on eight
scrambled 64b/66b-style lanes to the serial transmitters. This note defines everything that can be seen at the
ports of the top (``pisgah_bow``) and of the slice partition (``bow_slice``): the ports, the word and frame
formats, link bring-up, the lane blocks, the configuration packets, the registers, the resets and the outcome
wherever two requests meet on one resource. The benches and the reference model are written from it.

Top ports
---------

Every functional clock has its own active-low reset. Assertion is asynchronous, release is synchronized inside.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - east, mid-height
     - core clock, 1.125 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - east
     - core reset
   * - ``clk_slc0`` .. ``clk_slc3``
     - in
     - 1
     -
     - west, at each partition
     - slice forwarded clocks, 1.125 GHz ±300 ppm
   * - ``rst_slc0_n`` .. ``rst_slc3_n``
     - in
     - 1
     - async
     - west
     - slice resets
   * - ``slc0_data`` .. ``slc3_data``
     - in
     - 152
     - ``clk_slcN``
     - west
     - slice words from the PHYs' 8:1 deserializers
   * - ``clk_ser``
     - in
     - 1
     -
     - east
     - serial transmit clock, 1.2 GHz
   * - ``rst_ser_n``
     - in
     - 1
     - async
     - east
     - serial-side reset
   * - ``ln0_data`` .. ``ln7_data``
     - out
     - 64
     - ``clk_ser``
     - east, at each lane's band
     - lane block payload
   * - ``ln0_hdr`` .. ``ln7_hdr``
     - out
     - 2
     - ``clk_ser``
     - east
     - lane block sync header
   * - ``st_data``
     - out
     - 32
     - ``clk_core``
     - south
     - value of the register that ``STATUS_SELECT`` names
   * - ``st_lock``
     - out
     - 4
     - ``clk_core``
     - south
     - frame lock of each slice
   * - ``st_aligned``
     - out
     - 1
     - ``clk_core``
     - south
     - the deskew buffer is aligned and forwarding
   * - ``st_error``
     - out
     - 1
     - ``clk_core``
     - south
     - OR of the ``ERROR_FLAGS`` bits
   * - ``clk_test``
     - in
     - 1
     -
     - south
     - scan shift clock, 200 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 selects ``clk_test`` for every register and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``clk_test``
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - ``clk_test``
     - south
     - bits 4s to 4s+3 are partition s's chains, bit 4s+1 led in through the top's slice s input register,
       bits 16 to 19 the top's own

Inputs are sampled on the rising edge of their clock and every output changes only after the rising edge of its
clock. Slice inputs have a register next to their pins in the west strip, on their slice clock, ahead of the
partition's own input register, and every lane and status output leaves a register next to its pin.

Partition ports
---------------

The partition ``bow_slice`` is instantiated four times (``u_slice0`` .. ``u_slice3``) with no parameter. The top
connects ``slcN_data`` to ``sl_data``, ``clk_slcN`` and ``rst_slcN_n`` (each through the top's test muxes) to
``clk_slc`` and ``rst_slc_n``, and ``clk_core`` and ``rst_core_n`` likewise.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_slc``, ``rst_slc_n``
     - in
     - 1
     -
     - slice clock and reset (west edge)
   * - ``sl_data``
     - in
     - 152
     - ``clk_slc``
     - slice word (west edge, in wire order)
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     - core clock and reset
   * - ``eb_data``
     - out
     - 128
     - ``clk_core``
     - word read from the elastic buffer (east edge, in bit order)
   * - ``eb_valid``
     - out
     - 1
     - ``clk_core``
     - ``eb_data`` holds a new word this cycle
   * - ``eb_marker``
     - out
     - 1
     - ``clk_core``
     - the word is a frame marker
   * - ``cfg_valid``
     - in
     - 1
     - ``clk_core``
     - write strobe, one cycle per write
   * - ``cfg_addr``
     - in
     - 4
     - ``clk_core``
     - partition register address
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_core``
     - write data
   * - ``cfg_rsel``
     - in
     - 4
     - ``clk_core``
     - register shown on ``sts_rdata``
   * - ``sts_rdata``
     - out
     - 32
     - ``clk_core``
     - value of the register at ``cfg_rsel``, two cycles after ``cfg_rsel``; a write shows from the third cycle
   * - ``sts_lock``
     - out
     - 1
     - ``clk_core``
     - frame lock, synchronized into ``clk_core``
   * - ``sts_busy``
     - out
     - 1
     - ``clk_core``
     - a configuration transfer into ``clk_slc`` is pending or in flight
   * - ``sts_error``
     - out
     - 1
     - ``clk_core``
     - one-cycle pulse in each cycle in which a partition counter counts, however many count in that cycle
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static, ``clk_test``
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - ``clk_test``
     - the partition's four scan chains

``eb_valid`` is high for one cycle per word. The top writes the word into the deskew macros on the first
``clk_core`` edge after ``eb_valid`` is presented, with no register between.

Slice word
----------

A slice word is 19 wires of 8 bits on ``sl_data``: data wires 0 to 15, DBI wires 16 and 17, and the spare wire
18. Wire ``w`` is ``sl_data[8*w+7:8*w]``. On every wire bit 7 is the earliest bit on the line and bit 0 the
latest, and "the stream" of a wire is its bits in that order, word after word.

A frame is 64 words: a marker word, a header word and 62 payload words. Skip words stand only between frames.

.. list-table::
   :header-rows: 1

   * - word
     - content on every mapped wire
     - DBI
   * - marker
     - ``8'hE4`` on all 19 wires
     - never inverted
   * - skip
     - ``8'h1B`` on all 19 wires
     - never inverted
   * - header
     - see below
     - may be inverted
   * - payload
     - data
     - may be inverted

DBI bit ``u`` of wire 16 inverts bit ``u`` of data wires 0 to 7, and bit ``u`` of wire 17 inverts bit ``u`` of
data wires 8 to 15. The partition undoes DBI on header and payload words only.

The far end sends at least one skip word in every 1,024 words, possibly one in every gap between frames. The
elastic buffer never writes a skip word, and skip words are left out of every count of words below.

The partition forwards a word as 128 bits, ``eb_data[8*w+7:8*w]`` being logical data wire ``w`` after alignment,
remapping and DBI restoration. A marker word is forwarded as ``128'hE4E4...E4`` with ``eb_marker`` high.

Header word (bits of the forwarded 128-bit word):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - frame type: 0 data, 1 configuration
   * - 7:1
     - reserved, sent as 0, not checked
   * - 15:8
     - sequence number of this data frame
   * - 31:16
     - CRC-16 of the previous data frame's 62 payload words
   * - 127:32
     - free for the far end, forwarded unchanged

The CRC is x^16+x^12+x^5+1 with an initial value of all ones and no final inversion, taken over the 62 payload
words of a data frame in order, each word from bit 127 down to bit 0. The sequence number of a data frame is that
of the previous data frame plus one, modulo 256. Both count data frames only, because configuration frames are
consumed at the top and the far end never sees them.

After frame lock the partition checks every data frame's header against the previous data frame that it received
whole since the lock. A CRC mismatch increments ``CRC_ERRORS`` and a sequence mismatch increments
``SEQUENCE_ERRORS``. The first data frame after a lock is not checked. A frame with an error is still forwarded.
Only headers that the elastic buffer takes are checked, and a frame is a reference for the next header only
when the buffer has taken it from its header on. After a core reset alone the first data frame that the buffer
takes is therefore not checked, and no count refers to a word that reached the pins before the reset ended. A
header that an overflow drops is not checked either.

Link bring-up
-------------

Training
~~~~~~~~

After a write of 1 to ``CONTROL.train``, and after a core reset when the slice side holds no training result,
the partition trains. The slice side holds the result of its last completed training, or the one that it took
from the core side after its own reset, and gives it back after a core reset alone, with no training. A training
that a core reset cuts short leaves the held result as it was. A training that a slice reset cuts short ends
with no result: the map and the failed flags of the earlier training stay in use, and the partition does not
train again until ``CONTROL.train`` is written. Training lasts 4,096
``clk_slc`` cycles from the moment that the slice side has taken its configuration. The far end sends PRBS-15
(x^15+x^14+1) on every wire for at least 4,096 words after its reset. Each of the 19 per-wire checkers is
self-synchronizing: it predicts each bit of the stream from the 15 bits before it.

- A checker synchronizes when 16 bits in a row match their prediction and those bits hold a one. Its window
  opens then and closes 2,048 words later.
- In the window, each mismatched bit is an error, and so is every run of 15 zeros in the stream, so a wire
  stuck at 0 fails.
- A wire fails training when its window holds an error or has not closed by the end of training. A wire stuck
  at 0 never synchronizes and so fails.

At the end of training the failed-wire flags are stored in ``FAILED`` and the map is chosen:

- no failed wire among 0 to 17: no remap (map 31), and a failed spare shows only in ``FAILED``;
- exactly one failed wire among 0 to 17 and a good spare: that wire is replaced by the spare;
- anything else: no remap, and ``STATUS.training_failed`` is set.

``STATUS.training_done`` falls when a training starts and rises when its result is stored, or when the held
result comes back after a core reset. ``STATUS.training_failed`` gives the rule above for the failed flags in
use, so it changes only when a result is stored, and a core reset clears it until the held result comes back.
A training that a slice reset cuts short leaves ``training_done`` at 0 and ``training_failed`` as it was.

With ``CONTROL.map_override`` set, the ``MAP`` register is used in place of the trained map. Either way the map
in use is shown in ``MAP`` and carried into ``clk_slc`` over the configuration transfer. Logical wire ``w``
(0 to 17) is physical wire ``w``, or the spare (18) when ``w`` is the mapped wire.

The two ends' reset releases must lie within 2,000 words of each other, so that every checker's window lies
inside the far end's training.

A training that a ``CONTROL.train`` packet starts in band has no reset to mark it at the far end, so the far end
of that slice must switch to PRBS-15 from the word after its own copy of the packet's frame slot, and send it for
at least 4,160 words. That covers the 4,096 words of the training and up to 64 words from the slice pins to the
training's start (the partition's latency, up to 28 words between the slices' deskew writes, the packet's CRC
check and the transfer into ``clk_slc``). The slice then loses frame lock at the marker that its next frame
would have carried, and the top realigns. The packet is taken only when it is read before that realignment, so
it must stand in word 30 of its frame or earlier (the marker is word 0). The rest of that configuration frame is
dropped with the deskew buffer. When the slice is slice 0, the words that it carries after the packet are PRBS-15
and are read as packets until the realignment, so they count in ``CONFIG_CRC_ERRORS``, and one that passes the
CRC by chance (one in 65,536) is taken as a packet.

With ``CONTROL.prbs_live`` set, the checkers run on the live stream at any time. Each wire's mismatches and zero
runs then set its bit in ``PRBS_ERRORS``, and the map and ``FAILED`` are left alone.

Alignment and frame lock
~~~~~~~~~~~~~~~~~~~~~~~~

Each physical wire may lag the PHY's word boundary by 0 to 15 bits, and the wires may differ. Each wire's aligner
keeps a 24-bit window of the current byte and the two before it and selects an aligned byte at offset 0 to 15
bits, counted from the oldest bit of the window. An offset of 0 gives the byte two words back unchanged.

- Hunting: the aligner looks for the marker pattern at offsets 8 to 15 of the window. The first offset at which
  it matches becomes the candidate. A candidate holds only in a word in which most mapped wires (10 of 18) see
  the marker pattern at one of these offsets, in that word and the one before it or in that word and the one
  after it. Any other candidate misses at its next marker position, so the wire never locks on it, and the
  marker pattern there is payload.
- The aligner hunts from its reset and while it waits for the configuration, and never takes a match in a word
  that follows one in which it was hunting and saw the marker pattern at a hunt offset. A marker and a free
  header byte can carry the pattern in two consecutive words, so a hunt that starts between them passes over the
  header and takes the next frame's marker.
- A wire resumes its hunt at the second word after the marker position at which its candidate missed, its lock
  was lost or its rehunt fell due. At offsets 8 to 15 it holds off the word in between, and below offset 8 its
  window is already a word ahead of its aligned byte. The hunt therefore never takes the same word again at
  once. It also passes over the header after a lost marker, and over the marker after a corrupted skip word.
- At the candidate offset, a skip word is recognized only where a marker is due, that is between frames, and
  is left out of the count. Elsewhere the skip pattern is payload. The wire locks after three markers at the same
  offset with 63 non-skip words between each pair.
- A locked wire that does not see the marker in the 64th non-skip word after the last one loses lock and
  hunts again. The marker pattern elsewhere in a frame is payload.
- A word is a marker or a skip word when every mapped wire shows the pattern where a marker is due. In frame
  lock, mapped wires that disagree there drop the lock.

The slice is in frame lock when the 18 mapped wires are locked and present their markers in the same word. When
they are locked but present them in two consecutive words, the wires of the earlier word move from offset o to
o - 8, which delays them by one word, so that all present the marker in the later word. When they span more than
two words, or a wire of the earlier word is already below offset 8, the alignment fails. Every mapped wire whose
candidate's word had the marker pattern on fewer than 16 mapped wires then hunts again after its own next
marker, and the other wires keep their candidates. The unmapped wire goes with them when its candidate's word
had the pattern on fewer than 16 mapped wires. When no mapped wire is of this kind, every wire hunts again after
its own next marker. ``WIRE_LOCK`` shows a wire that is sent to hunt again as unlocked from then on.

Exactly one physical wire is unmapped: the spare, or the wire that it replaces. In frame lock the partition keeps
that wire's markers in the slice's word, from its second marker on, so that a change of the map in use finds
every locked wire in place:

- A marker of the unmapped wire one word before the slice's moves it from offset o to o - 8.
- A marker one word after the slice's moves every mapped wire from o to o - 8. The moved wires present their last
  word again in one cycle, and that word is not written, so the forwarded stream stays whole and the lock is
  kept. From then on the slice's words reach the elastic buffer one ``clk_slc`` cycle later.
- A marker anywhere else, or one that a move cannot reach because a wire to be moved is below offset 8, sends
  the unmapped wire to hunt again after its own next marker.

A map that the configuration transfer brings goes into use in the second ``clk_slc`` cycle after the transfer
lands. While the slice takes frame lock, decides an alignment or places the unmapped wire, the new map waits
until that decision has reached the aligned bytes, because each decision moves or sends to hunt the wires of the
map with which it was made. The wait lasts a few cycles and delays neither the acknowledge nor ``sts_busy``, so
a held map can go into use a cycle or two after ``sts_busy`` has fallen.

The wires cannot tell a payload with the marker pattern in word 63 of every frame on one wire from a wire that
leads the rest by a word, so the far end must not send the marker pattern in payload word 63 of every frame on
any wire. The partition takes such a wire for an early one:

- A wire whose hunt meets word 63 before the marker locks on it and is moved back a word, and the partition
  forwards that wire's byte one word late, which ``CRC_ERRORS`` counts. At the next skip word that wire shows
  its marker where the others show the skip, which drops the frame lock, and the other wires' markers in the
  next word then fail the alignment, so ``LOCK_LOSSES`` counts two. Every wire hunts again after its own next
  marker. The moved-back wire now sits below the hunt offsets, so its hunt passes word 63 and takes the marker,
  and the slice locks again with every wire right.
- A wire that lags 8 or more bits more than the rest and carries the pattern in word 63 presents it in the
  other wires' marker word, so the slice locks with that wire one word late and nothing is moved. Each skip word
  counts two in ``LOCK_LOSSES`` as above, and that wire's new hunt meets word 63 again, so it stays one word late.

Likewise the far end must not send the marker pattern on every mapped wire in a payload word of every frame, nor
in every payload word. The wires cannot tell such a word from a marker, and the partition then forwards frames that
start at the wrong word, as follows.

- A payload word with the marker pattern on 16 or more mapped wires in every frame locks no wire while a skip
  word stands in every gap, because a candidate on it misses before it locks. With fewer skip words, wires whose
  hunt meets it first lock on it. When some mapped wires lack the pattern there, the alignment fails and every
  wire hunts again after its own next marker, until all take the marker.
- When every mapped wire carries the pattern in that word, the slice can lock on it and forward frames that start
  there. The next skip word drops the frame lock, and the hunts then pass over that word and take the marker.
- When every payload word carries it, a hunt takes the first of a run of matches that follows a word without the
  pattern, which is the marker after a skip word or payload word 2 after the header. With a skip word in every
  gap the slice therefore locks on the marker. With fewer skip words it can lock on a payload word, and each skip
  word moves that lock by a word or drops it.

Frame lock has no fixed bound in time. A wire locks on the third marker after its hunt meets the frame marker,
and each false candidate that its hunt takes before that costs it one frame, and one in payload word 63 two,
because the hunt then passes over the marker after it.

Every loss of frame lock and every failed alignment increments ``LOCK_LOSSES`` once. Markers that arrive in the
word after a failed alignment belong to the same attempt and start no alignment of their own, so markers spread
over three words count once for each attempt.

The partition writes words into its elastic buffer from the marker word that completes frame lock until the
lock is lost. An elastic-buffer overflow is counted in ``OVERFLOWS`` and in ``LOCK_LOSSES``, and every wire hunts
again. A change of the map in use keeps the lock when ``WIRE_LOCK`` shows the newly mapped wire locked. A change
onto a wire that is not locked loses the lock, which ``LOCK_LOSSES`` counts, and the slice aligns again with that
wire mapped. The header that follows a change is not checked, so no frame that mixes two maps is judged.

Forwarding at the top
---------------------

Deskew
~~~~~~

The top aligns the four slices on their markers into one 512-bit word: bits ``128s+127:128s`` come from slice
``s``. After a core reset, a realignment or a deskew error, the top waits until all four partitions report frame
lock, then writes each slice's next forwarded marker at address 0 of its deskew buffer, and the top forwards aligned words from the first address 0 that every slice has
written. Slices may be skewed by up to 24 words against each other.

A deskew error is counted in ``DESKEW_ERRORS`` and starts a realignment when a slice's deskew write count leads
another's by more than 28 words or a slice holds more than 48 unread words. The 28 words are the 24 words of
skew allowed at the pins and 4 words by which the elastic buffers' fill and their skip deletion can move the
write counts apart. A slice that is 28 words past its marker while another slice has not started restarts the alignment without a count the first time, so that bring-up in skew never counts an
error, and a second such restart in a row counts a deskew error. A realignment clears the deskew buffer, waits for the next marker on
all four slices and starts again. A slice that loses frame lock or is reset starts the same realignment. Words in
the buffer at a realignment are dropped.

A skip word in which a mapped wire shows another value drops the slice's frame lock (see "Alignment and frame
lock"), and the top realigns as for any lock loss. ``st_lock`` and ``STATUS`` show the slice unlocked,
``st_aligned`` falls, the partition's ``LOCK_LOSSES`` counts the loss and ``ERROR_FLAGS`` bit 4 + s is set, and
``DESKEW_ERRORS`` does not count. Forwarding resumes at a frame marker on every slice, so no slice stays shifted.
A bit error on the spare while it is not mapped changes nothing. The top does not check markers after the first,
because a partition forwards only in frame lock, which checks the position of every marker.

Frames to lanes
~~~~~~~~~~~~~~~

Lane ``k`` (0 to 7) carries bits ``64k+63:64k`` of the aligned word, so slice ``s`` feeds lanes ``2s`` and
``2s+1``. Marker, header and payload words of data frames are forwarded as data blocks on all eight lanes, in
order. A configuration frame is consumed: its marker, header and 62 payload words never reach the lanes. The
frame type is taken from bit 0 of slice 0's header word, and the far end sends a configuration frame on all four
slices in the same frame slot.

Each lane block is 66 bits, ``lnK_hdr`` and ``lnK_data``, sent one per ``clk_ser`` cycle. On the line
``lnK_hdr[0]`` goes first, then ``lnK_hdr[1]``, then ``lnK_data[0]`` up to ``lnK_data[63]``.

.. list-table::
   :header-rows: 1

   * - block
     - ``lnK_hdr``
     - ``lnK_data``
     - scrambled
   * - data
     - ``2'b01``
     - the lane's 64 bits of one forwarded word
     - yes
   * - idle
     - ``2'b10``
     - ``64'h0000_0000_0000_001E``
     - no
   * - lane marker
     - ``2'b10``
     - ``{48'hB53A_5CA3_C59D, 8'dK, 8'h4B}`` for lane K
     - no

After ``rst_ser_n`` ends, every lane counts slots from 0. Each slot whose number is a multiple of 32 (the first one
included) carries a lane marker block. The pins show slot 0's lane marker at the sixth rising ``clk_ser`` edge
after ``rst_ser_n`` rises (the third in test mode), with idle blocks before it. Any other slot carries a data block
when the FIFOs hold one, and an idle block otherwise. All eight lanes count their slots together. The eight FIFOs
are written and read together, so every slot carries the same type of block on all eight lanes, and the data blocks
of one slot are the eight parts of one aligned word. Resets do not change this.

Data blocks are scrambled with the self-synchronous scrambler x^58+x^39+1 in line order:
``out[i] = in[i] ^ out[i-39] ^ out[i-58]``, over the stream of data blocks only. The scrambler is cleared to zero
by the core reset. The far end descrambles data blocks only. Idle and lane marker blocks are not scrambled and do
not move the scrambler.

The lanes carry up to 1.2 GHz x 64 x 31/32 x 8 = 595.2 Gb/s, against 576 Gb/s from the core, so the FIFOs stay
near empty. The forwarding of aligned words is held only while some FIFO lacks room, which needs ``clk_ser`` below
its specified rate.

Configuration
-------------

Packets
~~~~~~~

Each payload word of a configuration frame carries one packet in bits 63:0 of the aligned word (slice 0, data
wires 0 to 7).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:48
     - address
   * - 47:16
     - write data
   * - 15:0
     - CRC-16 of bits 63:16, as for the frame CRC (x^16+x^12+x^5+1, initial all ones, bit 63 first)

A packet whose CRC fails is dropped and counted in ``CONFIG_CRC_ERRORS``. A packet to address 0 is a no-operation
and is not counted. A packet whose address bits 15:12 are not 0, or whose block (address bits 11:8) is above 4, or
whose register has no entry below, is dropped without an error count (``CONFIG_WRITES`` still counts it).

Address bits 11:8 select the block: 0 is the top, 1 to 4 are partitions 0 to 3. Bits 7:4 must be 0 for a
partition. Bits 3:0 select the register.

Writes into a partition
~~~~~~~~~~~~~~~~~~~~~~~

Partition registers are written in ``clk_core`` through the partition's ``cfg_`` port and taken into ``clk_slc`` by
a request and acknowledge transfer, which takes 6 to 8 core cycles from the write's arrival at the partition's port
register. ``sts_busy`` rises in the second cycle after the write and falls when the transfer has ended. Counted
from the ``clk_core`` edge that samples ``cfg_valid``, ``sts_busy`` is low from the eighth cycle on, or from the
ninth when a synchronizer of the transfer resolves a near-coincident edge of the two clocks late. The partition
bench sees the eighth cycle in every sample. The top keeps a busy flag for each partition, set by its own write and
by ``sts_busy``, and drops a write that arrives for a busy partition and counts it in ``CONFIG_DROPPED``. The
sender must space writes to one partition at least 16 payload words apart.

A partition accepts a ``cfg_valid`` at any time into its ``clk_core`` registers, and the transfer then carries the
latest register values, so of two writes in one transfer the later wins. A train command is the exception. It is
carried to the slice side even when a later write in the same transfer has train at 0. A write while the slice side
is in reset is kept in ``clk_core`` and taken into ``clk_slc`` by the reload after that reset (``sts_busy`` stays
high until then).

Registers
---------

Counters are 16 bits, saturate at ``16'hFFFF`` and are cleared by their block's ``CONTROL.clear_counters`` and by
the core reset. ``st_data`` follows a change of a top register within 3 ``clk_core`` cycles and of a partition
register within 4, and a bench samples it no earlier than 8 cycles after the event that it checks.

Top registers (block 0)

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - no-operation
     - 
     - 
     - 
   * - ``0x001``
     - ``CONTROL``
     - W
     - 0
     - [0] realign (1 starts a realignment), [1] clear_counters (1 clears the top's counters). Reads 0.
   * - ``0x002``
     - ``STATUS_SELECT``
     - RW
     - ``0x003``
     - [11:0] address of the register shown on ``st_data``
   * - ``0x003``
     - ``STATUS``
     - R
     - 
     - [3:0] frame lock of slices 0 to 3, [4] aligned, [5] serial side in reset, [9:6] partition busy
   * - ``0x004``
     - ``ERROR_FLAGS``
     - R, write 1 to clear
     - 0
     - [0] deskew error, [1] configuration CRC error, [2] configuration write dropped, [3] lane block dropped,
       [7:4] an error counted in partition 0 to 3
   * - ``0x005``
     - ``DESKEW_ERRORS``
     - R
     - 0
     - counter
   * - ``0x006``
     - ``CONFIG_CRC_ERRORS``
     - R
     - 0
     - counter
   * - ``0x007``
     - ``CONFIG_DROPPED``
     - R
     - 0
     - counter of partition writes dropped while busy
   * - ``0x008``
     - ``LANE_DROPPED``
     - R
     - 0
     - counter of aligned words dropped while the serial side was in reset
   * - ``0x009``
     - ``SCRATCH``
     - RW
     - 0
     - [31:0] free
   * - ``0x00A``
     - ``CONFIG_WRITES``
     - R
     - 0
     - counter of packets with a good CRC and a nonzero address

Partition registers (block 1 + s, so address ``0x100`` + ``0x100`` x s + register, ``0x100`` .. ``0x109`` for
partition 0 and ``0x400`` .. ``0x409`` for partition 3; the partition's own address is bits 3:0, on ``cfg_addr``
and ``cfg_rsel``)

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x0``
     - ``CONTROL``
     - RW
     - 0
     - [0] map_override, [1] train (1 restarts training, reads 0), [2] prbs_live, [3] clear_counters (reads 0)
   * - ``0x1``
     - ``MAP``
     - RW
     - 31
     - [4:0] logical wire replaced by the spare, 31 for none. Writes set the override value; reads give the map
       in use. Values 18 to 30 mean none, and with ``map_override`` set they read back as written.
   * - ``0x2``
     - ``STATUS``
     - R
     - 
     - [0] frame lock, [1] training done, [2] training failed (for the failed flags in use), [3] slice side in
       reset, [4] busy
   * - ``0x3``
     - ``FAILED``
     - R
     - 0
     - [18:0] failed-wire flags of the last training
   * - ``0x4``
     - ``CRC_ERRORS``
     - R
     - 0
     - counter
   * - ``0x5``
     - ``SEQUENCE_ERRORS``
     - R
     - 0
     - counter
   * - ``0x6``
     - ``LOCK_LOSSES``
     - R
     - 0
     - counter of frame lock losses and of failed slice alignments
   * - ``0x7``
     - ``OVERFLOWS``
     - R
     - 0
     - counter of elastic-buffer overflows
   * - ``0x8``
     - ``PRBS_ERRORS``
     - R
     - 0
     - [18:0] live-check error flags, cleared by clear_counters
   * - ``0x9``
     - ``WIRE_LOCK``
     - R
     - 
     - [18:0] lock of each physical wire

Reading an unlisted address gives 0.

Resets
------

Each reset must be held low for at least 10 ns with every clock running, so that its synchronizer, its own
pipelines and the flush synchronizers of its peers all see it. A reset ends for its domain on the third rising
edge of the domain's clock after the reset port rises, when the synchronized reset is released, and the domain
takes a transfer from the next edge on. The peer side of every crossing sees a reset through a synchronized
flush request, drops what is in flight, counts the event (as the table below says), and accepts nothing until
both sides are out of reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it clears
     - what the rest of the block does
   * - ``rst_core_n``
     - every top register and counter, the deskew buffer, the scrambler, the FIFOs' write side, every partition's
       ``clk_core`` side with its map, failed flags and counters
     - the lanes send idle and lane marker blocks; after the reset each partition reloads, and it trains when its
       slice side holds no training result, so the far end must then be reset with it and send PRBS-15
   * - ``rst_slcN_n``
     - partition N's ``clk_slc`` side: aligners, lock, checkers, the elastic buffer's write side
     - the map and failed flags stay in ``clk_core`` and are reloaded into ``clk_slc`` before the aligners start,
       with no training, except that a ``CONTROL.train`` written during the reset starts a training after the
       reload; the elastic buffer's read side drops what it holds, and a slice reset in frame lock
       counts once in ``LOCK_LOSSES``; the top realigns, dropping what the deskew buffer holds and counting
       nothing
   * - ``rst_ser_n``
     - the FIFOs' read side and the lane slot counters
     - the FIFOs' write side reports room and drops each forwarded word, so the deskew read is never held;
       ``LANE_DROPPED`` counts every word that the reset loses, those already in the FIFOs included; the lanes
       show idle blocks during the reset and start with a lane marker block in slot 0 after it; the first data
       block after the reset can differ from the far end's descrambled word in its first 58 bits, because the
       scrambler moved over the lost words

No port accepts a transfer while the logic behind it is in reset: the elastic buffer writes nothing while either
of its sides is in reset, the top writes nothing into a slice's deskew buffer while that partition's core side
reports the slice side in reset, and no forwarded word enters a FIFO while its read side is in reset. After a
core reset alone a partition forwards no word that reached its slice pins before the reset ended, and counts no
CRC or sequence error of such a word. Its slice side stays in frame lock, and it writes the elastic buffer again
from the sixth ``clk_slc`` cycle after it has seen the core side out of reset, when its pipeline holds only later
words.

When ``test_mode`` is 1, every register runs on ``clk_test`` and the reset synchronizers pass the reset ports
straight through.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two packets for one busy partition
     - the first is written, the second is dropped and counted in ``CONFIG_DROPPED``
   * - packet for a partition whose slice side is in reset
     - dropped and counted, because ``sts_busy`` is high until the reload ends
   * - packet writes a counter's ``clear_counters`` in the cycle that the counter counts
     - the clear wins, and the count is lost; the clearing packet itself is not counted in ``CONFIG_WRITES``
   * - write 1 to an ``ERROR_FLAGS`` bit in the cycle that the same error occurs
     - the flag stays set
   * - bad CRC or dropped write in the packet before a write of 1 to ``ERROR_FLAGS``, or before
       ``clear_counters``
     - a packet's CRC error or drop takes effect one cycle later than a write would, so it meets the write of the
       next packet in the same cycle. The flag stays set, and the count is lost
   * - write and read of one deskew entry
     - a word is read only on an edge after the one that wrote it. The deskew macros are never read at the entry
       that the same edge writes, and no entry is overwritten before it is read, because more than 48 unread
       words is a deskew error
   * - ``rst_ser_n`` or ``rst_core_n`` alone while blocks wait in the FIFOs
     - every lane loses the same words and keeps the same block type in each slot
   * - ``CONTROL.train`` written while training
     - training restarts from the write's arrival in ``clk_slc``
   * - ``MAP`` written while ``map_override`` is 0
     - kept as the override value, no effect on the map in use
   * - realignment request while a configuration frame is forwarded
     - the four packets after the one that requests it are still taken, and the rest of the frame is dropped
       with the deskew buffer
   * - reset of one domain during a transfer between clocks
     - the transfer is dropped on both sides, as the resets table says

Test mode
---------

Scan replaces every functional flip-flop. Each partition has four chains and the top four of its own; a chain
stays in one clock domain. In shift mode (``test_mode`` 1, ``scan_en`` 1) each chain shifts one bit per
``clk_test`` cycle from its ``scan_in`` bit to its ``scan_out`` bit. Clock gates are enabled by ``scan_en``.

With ``test_mode`` at 1 only scan shift is defined. What the ports show in capture (``scan_en`` 0) is free, because
a 10 ns reset lasts only two ``clk_test`` cycles, fewer than the flush handshakes need, and from some start states
``eb_valid`` then shows a word that never reached the pins.

Figures
-------

- ``FIGURE latency_cycles`` (partition bench): ``clk_core`` edges from the ``clk_slc`` edge that samples a word at
  the pins to the edge that writes it into the deskew macro (the first ``clk_core`` edge after ``eb_valid``), at
  minimum elastic-buffer fill, with every wire at a lag of 0. At most 10. At the top the slice wires pass one
  more register in the west strip (``slice_input``), so from the top's ``slcN_data`` pins the same count is one
  more, at most 11.
- ``FIGURE throughput_gbps`` (top bench): with every slice offered continuous data frames at 1.125 GHz +300 ppm and
  a skip word after every 15th frame, the fewest that the skip rule allows, the data blocks on the eight lanes over
  at least 8,192 core cycles, times 64 bits, divided by the time. At least 575.4 Gb/s.
