Design review
=============

The plan was reviewed before design work by three independent passes, each looking for one kind of fault
across the whole design: ordinary operation, limits, errors and mode changes, and the budgets. Each pass worked
concrete cases through the plan and reported only faults that it could show with a failing case. The twelve
distinct faults below, rows 1 to 12, were all fixed in the plan. A second review of the plan, again by reading
only, raised the cases from row 13 on, which were tried on the design as built. The last column names the test
or run that covers each fix, as ``bench +plusargs`` for a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Wire 3 leads wire 4 by 1 UI across a byte boundary. With a 16-bit window each wire locks a word apart
       from the other, so the slice never frames or tears every word.
     - high
     - 24-bit window with offsets 0 to 15 bits, and frame lock only when all mapped wires present the marker
       in the same word; early wires move 8 bits older.
     - ``bow_slice_tb +test=lags`` (random lags 0 to 15 UI per wire, wires 3 and 4 at 7 and 8 UI, lags changed
       in traffic)
   * - 2
     - DBI is undone on marker and skip words (P xor P = 0), so the marker reads as zeros, framing never
       happens and skips are never dropped.
     - high
     - Marker and skip are recognized on the mapped wires before DBI, which is undone on header and payload
       words only.
     - ``bow_slice_tb +test=basic`` (every forwarded marker checked bit for bit, DBI active on payload)
   * - 3
     - A wire stuck at 0 passes a self-synchronizing PRBS-15 checker. A training window counted from our own
       reset can also fall outside the far end's PRBS.
     - high
     - A run of 15 zeros is an error. The window opens on synchronization to a sequence with ones and lasts
       2,048 words, and the specification bounds the reset offset between the ends to 2,000 words.
     - ``bow_slice_tb +test=faults_early``, ``+test=faults_late``, ``+test=faults_mixed`` (stuck-at-0,
       stuck-at-1 and noisy wires on a data wire, a DBI wire and the spare, at both ends of the bound)
   * - 4
     - The top consumes a configuration frame, so the next data frame's header CRC and sequence number refer
       to a frame that the far end never sees.
     - medium
     - The CRC chain and the sequence number count data frames only. Configuration packets carry their own
       CRC-16.
     - ``pisgah_bow_tb +test=config`` (data, configuration, data frames against the reference model, CRC and
       sequence fields included) and ``+test=writes``
   * - 5
     - Two configuration writes to one partition in consecutive payload words overrun its 6 to 8 cycle
       transfer, so a write is lost or mixed.
     - medium
     - Busy flag per partition at the top, drop and count while busy, and a minimum spacing of 16 payload
       words in the specification.
     - ``pisgah_bow_tb +test=writes`` (back-to-back writes to each partition, ``CONFIG_DROPPED`` and the
       registers read back through ``st_data``)
   * - 6
     - A ``clk_ser`` reset of more than about 30 core cycles holds the deskew read while the slices keep
       writing, so unread entries are overwritten and mixed frames leave as valid data.
     - high
     - The FIFOs' write side reports room and drops and counts while ``clk_ser`` is in reset. An occupancy
       above 48 or a lead above the allowed skew is a deskew error and realigns.
     - ``pisgah_bow_tb +test=ser_reset`` (``rst_ser_n`` alone for 200 core cycles in traffic, and 10 ns resets
       across a FIFO crossing), ``+test=slice_reset``; the Murphi model of the deskew read pipeline
   * - 7
     - The plain reflected Gray code over 24 states wraps from 11100 to 00000, three bits at once, so a
       synchronizer can capture a false pointer. Depths 10 and 14 fail the same way.
     - high
     - The middle 2 x ``EB_DEPTH`` codes of the 5-bit reflected code, whose ends differ in one bit.
     - ``tests/eb_depths/run.sh`` (depths 8, 12 and 14, every pointer change one bit, seen to fail on the
       plain code and on a binary pointer); the elastic buffer's own assertions in every bench run
   * - 8
     - A reset of one slice alone clears the map around a failed wire, no training follows, and the slice
       never locks again.
     - high
     - Map and failed-wire flags kept in ``clk_core`` and reloaded into ``clk_slc`` after each slice reset.
     - ``bow_slice_tb +test=remap`` (remap by training, ``rst_slc_n`` alone in traffic, relock with the map
       and without training) and ``+test=sweeps``
   * - 9
     - Skip words between frames put markers 65 words apart, so "three markers 64 words apart" never holds
       when skips are frequent.
     - high
     - Skip words are recognized where a marker is due and left out of the marker spacing.
     - ``bow_slice_tb +test=basic`` (a skip in every gap, in every other gap, and one in 1,024 words)
   * - 10
     - Rows under 14 um beside macros get no taps, so a narrow west strip and the halos hold untapped cells.
     - medium
     - West strip and encoder segment at least 14 um, halos as keep-outs, ``pcs_tx`` above and below the FIFO
       pairs, die about 110 um wide.
     - ``signoff run --early`` on the placed top (tap rule) and ``scripts/check_floorplan.py`` in CI
   * - 11
     - ``clk_core`` from a south-edge pin travels about 450 um to band 3, so base insertion exceeds 350 ps
       before any scheduled offset.
     - medium
     - ``clk_core`` pin at mid-height on the east edge, offsets capped at 350 ps less the placed base
       insertion.
     - Pin position checked by ``scripts/check_floorplan.py``. The clock report per sink group comes with the
       clock-tree stage, which has not run yet.
   * - 12
     - With 80 ps of ``clk_core`` skew allowed at each level, a partition flop 80 ps early and a deskew macro
       40 ps late give 120 ps flat, against 100 ps.
     - medium
     - 40 ps inside each partition and 60 ps at the top, with the flat figure measured across the hierarchy.
     - The flat clock and timing script across both levels, which comes with the clock-tree stage and has not
       run yet.

   * - 13
     - The read pointer waits at entry P for the latest slice, which writes P on the edge at which the macros
       also read P. If the encoders used that read, a write-through model would pass every test while the macro
       returned old or undefined data.
     - low
     - The read pointer counts an entry as written only from the edge after its write, so the read whose data
       is used always comes one ``clk_core`` cycle after the write. The macros did read the entry being written
       on that edge and dropped the data, so their read enable is now low on that edge. The macro models return
       X for a read and a write of one address on one edge and stop the run.
     - every ``pisgah_bow_tb`` run (macro models), ``pisgah_bow_tb +test=realign_phase`` (all first markers on
       one edge, then the read right behind the writes)
   * - 14
     - Each lane decides data or idle alone, so when one lane's synchronizer resolves a cycle earlier the eight
       blocks of one word leave in different slots.
     - high
     - Already handled: one write position, one crossing, one write enable and one registered grant serve all
       eight FIFOs and lanes.
     - every ``pisgah_bow_tb`` run (every slot carries one block type on all lanes, and the data blocks of one
       word), including ``rst_ser_n`` and ``rst_core_n`` alone in traffic
   * - 15
     - One bit error in a skip word shifts a slice by one word, and since only the first marker after frame
       lock sets the write pointer, the shift lasts and nothing reports it.
     - high
     - Already handled: a mapped wire that shows neither skip nor marker where a marker is due drops the
       slice's frame lock, and the top realigns on the next markers as after any lock loss.
     - ``pisgah_bow_tb +test=slice_reset`` (one bit flipped in a skip word of slice 2 on data wire 5, on DBI
       wire 16 and on the unmapped spare), ``bow_slice_tb +test=errors`` for the partition's side (``slice_skip_written.sed`` makes it fail)
   * - 16
     - A core reset alone cleared the failed-wire flags and the map in ``clk_core`` while ``clk_slc`` kept using
       them, so a later slice reset loaded the cleared map, selected the dead wire again and never locked.
     - high
     - The slice side keeps the last training result and answers the core side after a core reset with it,
       or says that it holds none and training follows. The core side sends nothing until that answer.
     - ``bow_slice_tb +test=remap`` (core reset alone after training around a dead wire, then a slice reset with no PRBS
       from the far end; ``tests/cases/slice_no_restore.sed`` makes it fail)
   * - 17
     - Payload that repeats in every frame with the skip pattern on one wire could keep that wire from locking.
     - medium
     - Already handled for the skip pattern: the aligner counts every word and looks for a skip only where a
       marker is due. The marker pattern repeated in the payload could hold a hunting wire, so a candidate
       holds only where most mapped wires see the pattern, a candidate that misses its marker does not take
       the next word, and a failed alignment sends on, after its own next marker, only each wire whose
       candidate not nearly every wire saw.
     - ``bow_slice_tb +test=resets`` (slice resets in traffic with repeating payload carrying the skip pattern, the
       marker pattern on one wire, on every wire in a word of its own and on twelve wires in one word;
       ``slice_no_vote.sed``, ``slice_no_hold_off.sed``, ``slice_immediate_rehunt.sed`` and
       ``slice_rehunt_every_wire.sed`` make it fail)
   * - 18
     - A wire stuck at 0 from power-up never synchronizes, so its window never opens and it might never be
       marked failed.
     - high
     - Already handled: a window that has not closed by the end of training counts as failed, and training
       ends on its timer. A failed spare alone no longer fails training, since no mapped wire is lost.
     - ``bow_slice_tb +test=faults_early`` (data wires and the spare stuck at 0 and at 1 from power-up;
       ``slice_spare_fails_training.sed`` makes it fail)

Two points were left to the specification, because the plan does not decide them: how the far end learns
which wire failed (``MAP`` and ``FAILED`` report it, and the system relays it), and the training handshake with
the far end beyond the bound on the reset offset.

The partition's functional ECO of release 1.2 changed rules of the interface note, and one reviewer who was
given only the interface note, the specification and the ECO's patch worked concrete cases through them. The
first draft of the patch also sent an early wire that repeats the marker pattern in the next word to hunt
again, for payload word 63. Rows 19 and 20 show why that rule was dropped.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - Draft rule: one wire at lag 2 and the rest at lag 10, the far end sending the marker pattern in a free
       header byte of that wire in every frame, a skip word in every gap. The wire is sent to hunt again at every
       alignment, its new candidate lands on its marker again through the skip, and the slice never locks.
     - high
     - The draft rule was dropped. The alignment is the release's, and the interface note forbids the marker
       pattern in payload word 63 of every frame and states what the partition does with it.
     - ``bow_slice_tb +test=resets`` (``marker_in_word_63``: the stated outcome on data wires 5 and 12, DBI wire 17
       and the spare, after a slice reset alone and a core reset alone)
   * - 20
     - Draft rule: a wire at lag 12 with the marker pattern in payload word 63 and the rest at lag 3 presents
       word 63 in the other wires' marker word, so the slice locks with that wire one word late and the rule
       never sees it.
     - high
     - As row 19. The interface note names this case among the stated outcomes.
     - ``bow_slice_tb +test=resets`` (``marker_in_word_63``, the wire that lags 9 bits more)
   * - 21
     - A core reset that ends between a marker and its header lets the elastic buffer take the header but not
       the marker, and that frame still serves as the reference for the next header, which the note's first
       text (a frame taken whole) did not allow. An overflow on a header word dropped the header but still
       checked it.
     - medium
     - The note now says that a frame is a reference when the buffer took it from its header on, and an
       overflow stops the header check in its cycle.
     - ``bow_slice_tb +test=core_sweep`` (core resets ending on each of 21 edges around a header with a CRC error
       and one with a sequence error). The overflow on a header word is not covered by a case.
   * - 22
     - A write to ``CONTROL.train`` after a completed training, then a core reset alone during the new training:
       the note did not say whether the held result is the old one or none.
     - low
     - The note says that the slice side holds the result of its last completed training, which a cut-short
       training leaves as it was.
     - Not covered by a case. ``bow_slice_tb +test=resets`` covers the core reset alone after a completed
       training.
   * - 23
     - The patch's cases did not cover a split lag for the word-63 wire, the header mirror case or the cost of
       the draft rule on a random header byte.
     - medium
     - The split lag is a variant of the word-63 case. The other two went with the draft rule.
     - ``bow_slice_tb +test=resets`` (``marker_in_word_63``)

The reviewer found no failing case for the other changed rules: markers in the word after a failed alignment
start no alignment of their own (tried on three-word spans with every wire or only the doubtful ones sent on, a
two-word span failing on an early wire below offset 8, and a frame lock loss at a bad skip word), and after a core
reset alone the first header that the buffer takes is not checked (tried with resets ending mid-frame, in a
configuration frame, around a map change and with a slice reset).

The compact outline of release 1.3 (specification, Compact outline) narrows the top's west strip, south strip
and encoder segment. One reviewer who was given only the requirements, the specification's floorplan, clocking,
hold-repair and power sections and the change (its settings, its floorplan and grid scripts and the floorplan
that they computed) worked concrete cases through it. Rows 24 to 26 are what it showed. Each was a gap between the
settings, the floorplan check and the plan, and none was a fault of the outline itself.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 24
     - The compact settings as first drafted left the encoder segment at 14.04 um, so the flow would build a
       95.796 um wide die (40,298 um2) while the plan and the computed floorplan gave 92.556 um (38,935 um2).
     - medium
     - The settings give the encoder segment as 10.8 um. The floorplan check's ``outline`` item now holds each
       strip and the encoder segment to its setting and the FIFO column to the core's east edge.
     - Floorplan check ``outline`` in the own checks of run pisgah_bow-compact-dev2 (92.556 x 420.660 um) and
       in CI on the compact floorplan, and the bad input ``tests/cases/floorplan_strip_width``
   * - 25
     - The floorplan check held configuration and status south of slice 0, which 278 of the 418 registers in the
       compact outline's box (up to 17.55 um, under FIFO 0) are not.
     - medium
     - The plan and the check hold them east of the partitions and south of the halo under FIFO 0 when the box
       is in the band (``FLOORPLAN_STATUS_BOX``).
     - Floorplan check ``groups`` in run pisgah_bow-compact-dev2 (418 registers in place) and in CI, and the bad
       input ``tests/cases/floorplan_status_band``
   * - 26
     - The compact settings name a skew schedule file of their own, which the change did not contain, so the
       deskew read group would have had no target.
     - low
     - ``flow/pisgah_bow_compact.skew.csv`` holds the group, derived again from the compact top's routed slack.
     - The clock own check's ``offset_deskew_read`` in run pisgah_bow-compact-dev2 (+12.5 ps at SS, +0.7 ps at FF,
       target 0)

The reviewer found no fault in the other cases. Every row segment keeps an end cap, which is a tap, at each end,
so no site is more than 17 um from a tap. A 3.24 um row holds an SDFHx1 beside a port buffer and a delay cell
(2.0 um). The west-edge pins keep a pitch of 0.64 um, 13 M4 tracks. Each strip and channel has more than ten
times the tracks that cross it. The deskew control moves with the bands, so the read pointer's reach is as in
release 1.2, and the read data runs 15.1 um between the deskew and FIFO pins, down from 18.4 um. The farthest
partition ``clk_core`` pin is 202 um from the clock pin, down from 205 um. The status outputs have 419 ps from
registers at most 38 um from the south edge. The reviewer could not compute the static IR drop from the data it
was given, so the compact top's sign-off ``ir`` check covers the narrowed grid (1.094% VDD and 0.805% VSS in run
pisgah_bow-compact-dev2, at most 2%).

Release 1.4 lays both levels out again with spare cells (specification, Spare cells and Base revision of release
1.4). One reviewer who was given only the requirements, the specification's floorplan, clocking, power and test
sections with the spare plan, the RTL part of the ``eco1`` patch and its stage's list of added cells worked
concrete cases through the plan, partly on the placed partition of the plan's first run. Rows 27 to 34 are what
it showed, and the plan was fixed before the runs that it names.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 27
     - The plan held every register within 16 um of a spare of every kind, measured to group centres. A group's
       cells spread up to 3 um around its centre, so seven registers lay 16.04 to 16.93 um from the nearest cell
       of some kind (``u_buffer.eb_data[91]``, AOI22x1), and a register near a core corner has one group in
       reach, not two. At the top the deskew control between slices 1 and 2 lay 21.5 um from the nearest spares.
     - high
     - Reach is measured from every register to every spare cell. The partition holds 18 um (15.7 um to a
       group's centre and its spread), the top 22 um, and the top has a group at the deskew control.
     - Floorplan check ``spares`` on the partition's scan-stitched placement in CI and on its legal placement in
       the own checks, on the top's legal placement in the own checks, and the bad input
       ``tests/cases/floorplan_spare_far_gate``
   * - 28
     - The mapping of ``late``'s fix needs at least five three-input gates for an OR of 19 bits in three levels,
       and the two groups within reach of ``late`` held two NAND3 and two NOR3, with the ``rehunt`` bits spread
       over 38 um of height.
     - medium
     - Two NAND3 and two NOR3 in every group. The mapping is restated (15 cells for ``late``, 23 for the fix),
       with the first gates of the OR taken from the groups beside the ``rehunt`` bits.
     - Floorplan check ``spares`` (mix of every group) and the bad input ``tests/cases/floorplan_spare_missing_kind``.
       A trial metal fix of ``eco1`` from the spares has not been built.
   * - 29
     - Utilization at the legal placement was 64.5% against the 62% that the plan stated, and nothing said
       which figure the target applies to.
     - medium
     - The 62% target is measured before placement repair, where the spares leave it at 62.9% (61.7% without
       them). Utilization, the hold-buffer share and the SLVT share are stated with and without the spares, and
       each bound is judged on the stricter figure.
     - Floorplan check ``utilization`` in CI on the partition's scan-stitched placement, and the own layout
       measurements
   * - 30
     - The ``clk_core`` spare flip-flops in the partition's west column served no register, since every
       ``clk_core`` register lies east of x = 22 um, and they lengthened chain 0 by hops of up to 47 um.
     - low
     - A group's flip-flops take the two clocks of most registers in its reach, so the west column holds only
       ``clk_slc`` spares.
     - Floorplan check ``spares`` (reach of a spare flip-flop on each clock) and ``chains``
   * - 31
     - The goals of 10 ps under the ``clk_core`` insertion limit and 5 ps inside the ``deskew_read`` window had
       no mechanism behind them, and the insertion goal equals the clock trim's own cap.
     - medium
     - The goals stay the release's own, judged on the routed top by the own clock figures, and the run record
       says what sets each figure where the layout misses it.
     - Own clock figures on the top's routed database (run pisgah_bow-release-1.4: latest sink 334.9 ps,
       ``deskew_read`` -1.9 ps at SS and -11.3 ps at FF, the FF figure short of the aim and recorded in
       ``runs/release-1.4-run.rst``)
   * - 32
     - With the spares in the denominator, a hold-buffer share of 10.4% of the function's cells would read as
       10.0% at the top, so the limit would be relaxed.
     - low
     - The hold-buffer and SLVT shares are judged on the function's cells, and the share with the spares is
       printed beside them.
     - Own layout measurements ``hold_buffers`` and ``slvt_share``
   * - 33
     - Counts in the plan were wrong: 15 kinds of spare gate and tie, not 17; a core 95.31 um high at a group
       pitch of 15.885 um; tie loads of a group.
     - low
     - Corrected from the spare stage's report and the database.
     - Floorplan check ``spares`` (count, mix and tie fan-out)
   * - 34
     - The plan said that spares add no switching current, but the spare flip-flops' clock pins switch.
     - low
     - Restated: the spare flip-flops add clock power, the other spares leakage only.
     - Sign-off ``power`` (clock power) on both levels

The reviewer found no fault in the other cases. Each changed register of ``eco1`` has two groups within reach,
and the buffer's take (``slc_resumed``, ``slc_stop``, ``overflow``) is driven beside them. The spare ties keep
their loads through the placement stage's tie repair, the spare gates and tie nets are dont-touch and the spare
flip-flops are not. Each spare flip-flop is on its clock's root net, its output feeds only the next scan input,
and the chains stay within one clock. OpenSTA reports no spare data pin as an unconstrained endpoint. The
synchronizer spares are on their own dont-touch tie-high. A west-strip group of 183 sites packs into four rows.

Release 1.5 wires the second functional ECO (``eco2``) in metal alone from the spares of release 1.4
(specification, Metal fix of release 1.5). The review of the metal fix worked the edit through release 1.4's final
partition database before any layout run, with the interface note's training and register sections, the
specification's spare plan and the ECO's patch, and timed each way of wiring it at SS and FF in both modes with
the released parasitics and placement estimates for the touched nets. Rows 35 to 39 are what it showed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 35
     - The wiring step connected the spare TIEHIx1 (``spare_c2r0_TIEHIx1_19``) while it was dont-touch, so
       OpenDB stopped the session with ODB-0369 and no fix could be built.
     - high
     - The step lifts the dont-touch of the spare for the connection and sets it again.
     - The metal fix stage of the partition (``flow/metal_eco.mk``) in run bow_slice-release-1.5
   * - 36
     - A fix that takes a spare gate lifts its input off the group's tie net, which is dont-touch as well, so
       OpenDB stops with ODB-0372 (``spare_c2r0_NAND2x1_3/A`` off ``spare_c2r0_lo``) even with the gate's own
       flag cleared.
     - medium
     - Every pin that the wiring step moves has the dont-touch of its cell, its old net and its new net lifted
       for the move and set again.
     - Not by a build, because ``eco2`` lifts no spare input. The move of ``spare_c2r0_NAND2x1_3/A`` was tried
       on a copy of release 1.4's placed database and kept both flags.
   * - 37
     - Two failed wires held (``STATUS.training_failed`` 1), a write to ``CONTROL.train``, then a slice reset
       before the training ends. The interface note did not say what ``STATUS`` shows during the training or
       after the reset abandons it, so a bench written from the note could not tell release 1.4, which shows
       training failed 0 with the old ``FAILED`` and ``MAP``, from the fix.
     - medium
     - The note's training section says that training done falls when a training starts and stays 0 when a
       slice reset abandons it, and that training failed gives the map rule for the failed flags in use and
       changes only when a result is stored.
     - ``bow_slice_tb +test=core_sweep`` (slice resets that cut a training with two failed wires held, the run
       that fails on release 1.4)
   * - 38
     - Moving the OA211's C input onto the reset buffer's net (``net460``) leaves AND2 ``_26279_`` loading
       ``net460`` and ``_12900_`` and driving nothing, its open output becomes an endpoint of the shift
       reset bound, and the 33-load reset net is routed again.
     - low
     - The AND2's launch input moves onto a spare TIEHIx1 instead, so the AND2 passes the reset alone and
       only ``_12900_`` and the new tie net must be routed again.
     - The stage's report of rerouted nets and sign-off's equivalence against the patched synthesis in run
       bow_slice-release-1.5
   * - 39
     - The specification's design section cited a section on the metal fix of release 1.5 that it did not
       hold.
     - low
     - The section gives the edit, the spare used, the nets touched and the timing.
     - Not covered by a check

The review found no fault in the edit itself. The cone of ``u_config.training_failed`` in release 1.4's final
database equals the patched RTL's next state for every input once the AND2's launch input is held high (all
2^21 values of its 20 registers and ports, and 2^19 of the failed-wire flags apart), including a train write in
the cycle in which a training's result is evaluated (training done 0, and training failed from the ended
training). ``u_config.training_done`` keeps its gates and its reading of the launch. The launch net also feeds
``bundle[6]``, the train bit sent to the slice side, which keeps its logic. The spare lies 8.3 um from the
register, in the nearest group, and leaves that group's gates and flip-flops as they were. No cell, filler or
tap moves, and no scan chain changes. The endpoint's worst slack stays at +181.1 ps setup at SS and +58.0 ps hold
at FF, the launch path through the OA211's C input (+278.6 ps setup at SS, +98.8 ps hold at FF) goes away, and no
other path moves by more than 3.5 ps. Should the group's TIEHIx1 be spent, the next free ones lie 14.7 um (group
c1r0) and 17.2 um (c2r1) away, within reach, and any spare inverting gate gives a constant high, because its
inputs are on the group's low tie.
