Protocol models
===============

The link's ordering rules are checked in two Murphi models under ``model/murphi``. The deskew alignment, skip
deletion and the rate-match hold are the rules concerned. ``link_messages.m`` follows words as messages from
the far end through the elastic buffers, the deskew buffer and the rate-match FIFO, with every clock domain as
its own interleaved process. ``deskew_pipeline.m`` follows the top's deskew read pipeline one ``clk_core`` edge
at a time, from the ``eb_`` registers to the FIFO write, with the serial side interleaved. Both are checked by
rumur, and ``make model`` runs them outside CI.

Each model is kept at the smallest size at which requests collide on one entry, one pointer and one crossing.
Each model holds every assertion on the state it touches, so a message that a state does not expect is an
error:

- ownership: no entry is written while it holds an unread word, and none is read before it is written;
- data: no word is repeated or lost without a count, and an aligned word never mixes two frames;
- order: words leave in stream order, and every slice's part of an aligned word comes from the same frame
  position;
- progress: the deskew read can always advance again.

Running the models
------------------

``make model`` (``model/murphi/model.mk``) builds each model with rumur (Debian package ``rumur``), compiles
the verifier with ``gcc -O2 -mcx16 -std=c11 -pthread`` and runs it on four threads with a limit of 300 s. Each
model carries a constant ``MUTANT``. Zero is the design, and the other values select the broken rules below. The
make fragment writes each variant, its C file, its verifier and its log to ``build/murphi``. A design run must end
with "No error found". A broken rule must stop with exit status 1 on its own assertion. A time-out, a crash or any
other assertion fails the target. The whole target takes about seven minutes.

Message model
-------------

The model holds two slices and the following parts:

- The far end sends each slice a stream of frames. It keeps the slices within one word of each other and
  sends a skip word at any frame boundary.
- The slice side checks that every word arrives where the locked slice expects it and that skips come only
  between frames.
- The slice side writes the elastic buffer. A write into a full buffer is an overflow that drops the lock.
- The slice side can lose its lock at any time and relocks on a marker.
- The read side reads the buffer whenever its synchronized copy of the write position shows a word.
- Both buffer positions cross through synchronizers. A synchronized copy takes the current value at any moment,
  so it can be as stale as the interleaving allows.
- ``rst_slc_n`` follows the handshake in full: the read side freezes and drops, the write position is cleared
  after the freeze, and the reset is released.
- ``sts_lock`` crosses as a level, and the top realigns when it falls.
- The top arms a realignment when every ``sts_lock`` is high and writes each slice's first marker at address 0.
  It checks the lead and the occupancy after every write, and reads an aligned word when every slice has
  written it and the FIFO has room.
- The FIFO's write and sent positions cross through synchronizers. ``rst_ser_n`` follows the same handshake:
  the write side reports room and drops, its position is cleared, the read position is cleared after the
  write side has frozen, and the reset is released.

Two timing facts cannot be expressed by interleaving alone, so the far end's send is guarded by them.

- The read side reads every cycle in which the buffer holds a word, at the rate of the slice clock, so no word
  waits in the buffer longer than ``EB_DEPTH`` words.
- A lock loss reaches ``sts_lock`` through two flops, within a word or two. The slice that lost its lock sends
  nothing more until the top has seen the loss.

Without the first fact, the deskew took a marker that had waited a whole frame in one slice's buffer and paired
it with the next frame's marker on the other slice. Without the second, it paired a marker written just before
a lock loss with the next frame's marker on the other slice. Both are real limits of the design, which stays safe
only because the buffer drains and the lock flag crosses in a few cycles.

The model leaves out the aligners, training, DBI, the CRC, the configuration path, ``rst_core_n``, the slot
counter and the lane blocks. A skip word changes no state, because the elastic buffer never writes it and the
skew bound counts data words. The buffer checked is one entry deep (two positions), the FIFO one entry deep,
and the frame four words long. ``FRAME`` = 5 with ``EB_DEPTH`` = 2 passed 50 million states without an error
but did not finish within the limit. At one entry, the test "the next write position equals the read
position" and the test "the distance is ``EB_DEPTH``" are the same rule, so this model cannot tell them apart.

Pipeline model
--------------

The model holds two slices (slice 0 carries the frame type) and one copy of the read pointer per band. Each rule
firing is one ``clk_core`` edge. In it every slice chooses whether its ``eb_`` register holds the next word of its
stream, and the leading slice chooses the type of a new frame. The pipeline is as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - c
     - ``eb_valid`` and the word at the partition's port
   * - edge c+1
     - deskew write at the write count (the first marker after a realignment at address 0), count + 1
   * - edge c+2
     - the delayed write count takes the new count
   * - c+2
     - advance when every slice's delayed count differs from the read count and ``room`` is set, else hold.
       The next count drives ``raddr``, and ``rdata`` holds the entry at the current count
   * - edge c+3
     - the consumed word enters the lane scrambler register. A marker waits there for its header
   * - edge c+4
     - FIFO write of a data word, scrambled. A configuration word is dropped
   * - every edge
     - ``room`` is registered from the write position and the sent position, and the occupancy and lead
       checks are registered from this cycle's counts. A registered error or restart realigns at the next
       edge, which writes nothing

The model's macro returns the old word when one edge both writes and reads an entry, and the model has no
bypass. The RTL skips that read and keeps the previous read data, which the model's old word stands for,
because neither is consumed. The
frame type comes from slice 0's header bit in ``rdata`` in the cycle in which the header is consumed. A held
marker is then written or dropped, and the header enters the register behind it. A realignment drops a held
marker, and a word that has already left the deskew buffer still reaches the FIFO. The scrambler moves only when
a block is written into the FIFO. ``rst_ser_n`` does not clear it, so the first data block after a serial reset
is exempt from the continuity check, as the interface note says.

Three properties are checked as bounded safety properties, because rumur's liveness pass runs on one thread
and would take about half an hour at this size.

- Once both slices have written the entry and the FIFO is empty, the read advances within one edge.
- After a realignment request, both slices have started within ``FRAME + 2 x SKEW`` words of slice 0.
- A silent restart is never followed by a second one.

The model also checks these properties:

- No lead error is counted while the skew is within the allowance.
- An occupancy error comes only after the read has been held for room.
- The read-pointer copies stay equal.

A realignment is started by a ``CONTROL.realign`` write at any cycle. Lock loss and slice resets, in which a
slice's stream stops, are left to the message model. Rumur passed 46 million states without finishing when this
model held them as well. The FIFO positions are used without their synchronizers, because a stale sent position
only lowers the room and the crossing is in the message model. The model leaves out ``rst_core_n``, the slot
counter and the packet decoder, and it checks the configuration payload only for its type.

Sizes and results
-----------------

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - run time (4 threads)
     - result
   * - ``link_messages``
     - 2 slices, frame 4, 2 frame numbers, skew 1, ``EB_DEPTH`` 1, deskew 4 (occupancy limit 3, lead
       limit 1), FIFO 1
     - 6,088,350
     - 47,686,786
     - 124 to 140 s, liveness included
     - no error, both liveness properties hold
   * - ``deskew_pipeline``
     - 2 slices, frame 5, 2 data sequence numbers, skew 1, deskew 5 (occupancy limit 3, lead limit 1),
       FIFO 3 (room at 3 free)
     - 25,156,752
     - 134,581,934
     - 237 to 247 s
     - no error

Limits derived with the models
------------------------------

These rules give the model's numbers and scale to the full design. The model measured or confirmed each one.

- **Read readiness.** An entry counts as written only if it was written before the edge that read it into
  ``rdata``. The read compares each slice's write count of the previous cycle with the read count. Comparing the
  current count reads the old word (broken rule P1). The committed ``read_pointer`` does this with its ready
  flags, found a cycle ahead.
- **Room threshold.** The FIFO must have as many free entries as there are blocks not yet counted in the write
  position from which ``room`` was computed. That is one for each register between that write position and the
  read decision (``room`` included), plus one for each stage from the decision to the FIFO write. In the model
  this is 1 + 2 = 3 free entries, and 2 overflows (P2). By our count of the committed RTL it is 2 + 3 = 5 free
  entries: ``room``, its copy in ``read_pointer``, the lane read register, the hold register and the FIFO write.
  A limit of 120 used entries out of 128 leaves 3 in hand. A stale sent position only makes ``room``
  conservative.
- **Occupancy limit.** The limit must be at most ``DK_DEPTH`` − 1 − k, where k is the number of deskew writes
  accepted between the first cycle over the limit and the edge that realigns. In the model k = 1, the limit 3 out
  of 5 holds, and 4 overwrites an unread entry (P5). At full size 48 out of 64 leaves room for k up to 15.
- **Frame against lead.** Alignment on markers needs F > L + k + δ. F is the frame length, L the lead limit,
  k the words written between the lead passing L and the restart, and δ the skew at the deskew write. If this
  holds, the restart after a race falls before the other slice's next marker. Then no aligned word mixes two
  frames, and a second silent restart cannot follow. At full size 64 > 28 + k + 28 requires k below 8 words.
- **Realignment time.** Both slices start within F + 2 x δ words of the request. In the model this is 7 words:
  6 fails and 7 passes. It is at most 120 words at full size with the 28-word allowance.
- **Read resumption.** The read resumes one edge after the lanes drain. That edge is the lag of the ``room``
  register.

Broken rules and their counterexamples
--------------------------------------

Each verifier runs on four threads and reports the first error that any thread reaches, so a trace's length and
path can change from run to run. The traces below are those in the logs of the last ``make model`` run. Their
lengths count rule firings after the start state.

.. list-table::
   :header-rows: 1

   * - variant
     - broken rule
     - assertion and trace
   * - link_messages, ``MUTANT`` 1
     - ``rst_slc_n`` released before ``clk_core``'s copy of the write position has returned to the base
     - "elastic-buffer entry read before written", 15 firings. Slice 0 leaves a reset and writes its marker
       into entry 0 before ``clk_core`` has seen the release. A second reset follows, and position 1 reaches
       ``clk_core``, which is still frozen. The write side clears its position and the reset ends before
       ``clk_core``'s copy has returned to 0. ``clk_core`` sees the release, finds position 1 against read
       position 0 and reads entry 0, which the clear dropped.
   * - link_messages, ``MUTANT`` 2
     - the FIFO's read side clears its position on ``rst_ser_n`` without waiting for the write side to freeze
     - "FIFO entry overwritten unread", 49 firings. One block has been sent and the next is waiting unread. On
       the serial reset the read position drops to 0, and the synchronizer carries the 0 into ``clk_core``
       before the reset itself. ``clk_core`` computes room from the jumped position and writes the next block
       over the unread one.
   * - deskew_pipeline, ``MUTANT`` 1
     - advance when the current write count differs from the read count, one cycle early
     - "deskew entry read before written", 3 edges. Both markers are written at edge 2. In the next cycle the
       read sees the new count and consumes ``rdata``, which the macro captured at the writing edge and so
       holds the entry's old content.
   * - deskew_pipeline, ``MUTANT`` 2
     - ``room`` asks for 2 free entries instead of 3
     - "FIFO entry overwritten unread", 9 edges. The lanes send nothing. The FIFO takes its third block while
       ``room``, from the write position of the edge before, still shows two free. A word consumed a cycle
       earlier is in the scrambler register, and it lands on the unread entry.
   * - deskew_pipeline, ``MUTANT`` 3
     - a lead past the limit is counted while a slice has not started
     - "no lead error while the skew is within the specification", 5 edges and a request. A
       ``CONTROL.realign`` lands on the edge that would have written slice 1's marker, which is lost with the
       realignment. Slice 0's marker of the same frame comes one word later and starts slice 0. Two words later
       slice 0 leads slice 1, which waits a frame for its next marker, and the lead is counted with one word of
       skew.
   * - deskew_pipeline, ``MUTANT`` 4
     - a dropped configuration word moves the scrambler
     - "every data block continues the scrambler stream", 21 firings. A data frame is followed by a configuration
       frame, whose marker is dropped after the header shows its type. The next data marker reaches the lanes
       scrambled after a word the lanes never carried, so the far end descrambles its first 58 bits wrongly in
       mid-stream.
   * - deskew_pipeline, ``MUTANT`` 5
     - occupancy limit 4 with 5 entries
     - "deskew entry overwritten unread", 10 edges. The lanes stall, the FIFO fills and ``room`` holds the read.
       Slice 0 keeps writing until it holds five unread words. The error is registered at the next edge, which
       also writes slice 0's next word into the entry at the read position.

Decisions and findings for the specification
--------------------------------------------

Most of these are already stated in the specification and the interface note, and in the committed RTL. The
rest are new.

- **Elastic-buffer full test.** The buffer holds ``EB_DEPTH`` entries over 2 x ``EB_DEPTH`` positions. The
  write side is full when the synchronized read position is ``EB_DEPTH`` behind, not when the next write
  position equals it, which would allow 2 x ``EB_DEPTH`` − 1 words. The entry index is the position less
  ``16 - EB_DEPTH``, modulo ``EB_DEPTH``. ``elastic_buffer`` compares with the position ``EB_DEPTH`` ahead and
  selects entries one-hot, which agrees. The message model cannot separate the two tests at its depth of 1.
- **Crossing resets.** Every position that a peer samples is cleared only after the peer has frozen. A reset
  ends only after the peer's copy of the cleared position has returned to the base (P1, P2). This covers the
  FIFO's read side too, not only the elastic buffer. The minimum reset length must cover the flush
  synchronizer, the delayed clear and the position synchronizer. 10 ns (11 cycles) covers about 2 + 4 + 3.
- **Read readiness.** An entry counts as written only if it was written before the edge that read it (P1). The
  interface note's rule for a write and read of one deskew entry already says so.
- **Buffer age.** Deskew alignment relies on two timing facts, and the specification should state both. Every
  word leaves the elastic buffer within ``EB_DEPTH`` words, because the read side reads every cycle in which
  the buffer is not empty. A lock loss reaches ``sts_lock`` within a few cycles. Without either, the message
  model pairs markers of two frames.
- **Relock.** A slice relocks only into a drained buffer and after the top has seen the loss. Both follow from
  the three-frame relock, and the specification can say so.
- **Silent restart.** A restart while some slice has not started is not counted, because a request can fall
  between two slices' markers of one frame (P3). The model shows that a second restart in a row never follows
  while the skew is within the allowance. It therefore supports the rule that the second one counts, given
  F > L + k + δ, that is k below 8 words at full size.
- **Realignment drops.** A realignment drops a marker held for its header. The model lets words already read
  from the deskew buffer reach the FIFO. ``frame_ctrl`` clears its read-word and hold registers instead, which
  drops up to two more words with the counted realignment. Both pass the order check, and the interface note
  can state either.
- **Scrambler.** The scrambler moves only on blocks that enter a FIFO. Configuration words, the held marker
  of a configuration frame and words dropped during a serial reset do not move it (P4). The first data block
  after ``rst_ser_n`` is the only one that the far end may descramble wrongly.
- **Room and occupancy.** The room threshold and the occupancy limit follow the rules under "Limits derived
  with the models". The FIFO's limit should be recounted whenever a register is added between the read
  decision and the FIFO write, or between the write position and the read decision.

Bench tests from the counterexamples
------------------------------------

.. list-table::
   :header-rows: 1

   * - test
     - from
     - the bench drives
     - the bench checks
   * - ``bow_slice_tb +test=slice_reset_min``
     - link_messages 1
     - ``rst_slc_n`` at its minimum length, asserted one cycle after a marker enters the elastic buffer, and
       released at each ``clk_core`` phase over one ``clk_slc`` period
     - no read of an unwritten entry (the buffer's assertions). ``eb_valid`` stays low until the first marker
       after relock, and no word from before the reset appears on ``eb_data``
   * - ``pisgah_bow_tb +test=ser_reset_min``
     - link_messages 2
     - ``rst_ser_n`` at its minimum length, asserted one ``clk_ser`` cycle after a FIFO write with one block
       unread, at each phase over one ``clk_core`` period
     - every FIFO position changes one Gray bit at a time, and no FIFO entry is written while unread.
       ``LANE_DROPPED`` equals the words lost, the lanes restart with a lane marker in slot 0, and the data
       is in order after the first block
   * - ``pisgah_bow_tb +test=realign_phase``, first phase
     - deskew_pipeline 1
     - fill the deskew macros with another frame's words, realign, then present every slice's marker in the
       same cycle and each following word with gaps of zero and one cycle
     - the first block on every lane is the new marker bit for bit, and each later word matches the reference
       model
   * - ``pisgah_bow_tb +test=rate_hold``
     - deskew_pipeline 2
     - continuous data frames with ``clk_ser`` stopped for 200 cycles and then run at 1.0 GHz, below its rate,
       so that the FIFOs reach their room limit repeatedly
     - no FIFO write into an unread entry, every lane's blocks in order against the reference model, and
       ``DESKEW_ERRORS`` raised only by occupancy after a hold
   * - ``pisgah_bow_tb +test=realign_phase``
     - deskew_pipeline 3
     - ``CONTROL.realign`` written in each of the 62 payload words of a configuration frame, with the slices
       lagging by 0, (0, 12, 0, 6) and (0, 24, 12, 6) words at the pins, up to 28 at the deskew write
     - ``DESKEW_ERRORS`` stays 0, ``st_aligned`` rises within F + 2 x δ words of the request, and the first
       forwarded word is a marker
   * - ``pisgah_bow_tb +test=config_scrambler``
     - deskew_pipeline 4
     - data, configuration, configuration, data frames back to back, with the lanes read without a gap
     - the lanes descrambled continuously from the first block give every data frame bit for bit, the first
       block after each configuration frame included
   * - ``pisgah_bow_tb +test=deskew``, last phase
     - deskew_pipeline 5
     - ``clk_ser`` stopped so that the read holds, with one slice leading by 24 words, until that slice holds 49
       unread words
     - one deskew error is counted and no deskew entry is written while unread. Every word forwarded before the
       error matches the reference model, and the words after it start at a marker
