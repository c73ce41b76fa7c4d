Pisgah-BoW specification
========================

Pisgah-BoW is the chiplet-to-serial half of one link of the extender. It takes four Bunch of Wires slices from the
compute chiplet's PHYs, aligns, checks and deskews them, and sends the traffic as eight scrambled 64b/66b-style
lanes to the serial transmitters on the east edge. It is built in ASAP7 as four copies of one hardened slice
partition, ``bow_slice``, under a top level, ``pisgah_bow``, that holds the deskew buffer, the lane encoders, the
rate-match FIFOs, the PCS transmit logic and the configuration and status logic.

The behaviour at the ports, the word and frame formats and the registers are defined in the interface note
(Pisgah-BoW interface). This document is the plan: the pipeline, the memories, the clocks, the floorplan and the
sizes and margins that follow from them.

Normal operation
----------------

After the resets the far end sends PRBS-15 on every wire, and each partition checks every wire and chooses a
map that moves at most one failed wire onto the spare. The far end then sends 64-word frames. Each partition
aligns every wire to the word boundary, remaps, undoes DBI, finds the frame marker, checks the frame CRC and
sequence, and crosses into ``clk_core`` through its elastic buffer, which drops the skip words. The top writes
each slice's words into its deskew buffer so that every marker lands at address 0, and reads all four slices at
one shared address as one 512-bit word per ``clk_core`` cycle. Configuration frames are consumed there and their
packets written into the registers. Every other word is split into eight 64-bit blocks, scrambled, and queued in
the eight rate-match FIFOs, which the PCS transmit units drain at ``clk_ser``, adding a lane marker in every 32nd
slot and idles where a FIFO is empty.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
   * - slice partition
     - ``bow_slice``
     - ``u_slice0`` .. ``u_slice3``
     - 20,000 each
   * - top
     - ``pisgah_bow``
     -
     - 15,000 of its own, 16 macros

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - SDC period
     - used by
   * - ``clk_core``
     - chip PLL
     - 1.125 GHz
     - 888 ps
     - top, partition read side
   * - ``clk_slc0`` .. ``clk_slc3``
     - each slice's forwarded clock after the PHY's 8:1 deserializer
     - 1.125 GHz ±300 ppm
     - 888 ps
     - partition write side (``clk_slc``)
   * - ``clk_ser``
     - serial transmit PLL
     - 1.2 GHz
     - 833 ps
     - PCS transmit, FIFO read side
   * - ``clk_test``
     - tester
     - 200 MHz
     - 5,000 ps
     - scan shift

The functional clocks are asynchronous to each other. The modes are ``func`` and ``shift``. At the top each
functional clock passes a clock mux that selects ``clk_test`` when ``test_mode`` is 1, so in ``shift`` every
register is on ``clk_test``. The partition has no muxes, and its ``shift`` constraints put ``clk_test`` on both of
its clock ports.

Each domain has its own active-low reset, asserted asynchronously and released through a synchronizer. The
kit's scan flip-flops have no asynchronous reset, so functional registers use the synchronized reset
synchronously and only the reset synchronizers are asynchronous cells, outside the scan chains. In ``test_mode``
the synchronizers pass the reset ports through.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - clock
     - unit
     - work
   * - 1
     - slc
     - ``bow_slice`` input register
     - capture ``sl_data`` at the west edge
   * - 2
     - slc
     - ``wire_align`` x19
     - select the aligned byte from the 24-bit window
   * - 3
     - slc
     - ``wire_remap``, ``dbi_restore``
     - select 18 logical wires from 19, recognize marker and skip, undo DBI
   * - 4
     - slc
     - ``frame_sync``, ``elastic_buffer`` write
     - classify the word and write the entry
   * -
     - slc
     - ``frame_crc``, ``prbs_check`` x19
     - beside the data path, not in the latency
   * - 5, 6
     - core
     - ``elastic_buffer``
     - write position synchronizer
   * - 7
     - core
     - ``elastic_buffer`` read
     - entry to the ``eb_`` port registers
   * - 8
     - core
     - ``deskew_buffer``
     - macro write
   * - 9
     - core
     - ``deskew_ctrl``
     - read address to all eight deskew macros
   * - 10
     - core
     - ``lane_scrambler`` x8
     - register the read data, scramble
   * - 11
     - core
     - ``rate_fifo`` x8
     - FIFO macro write
   * - ser
     - ser
     - ``pcs_tx`` x8
     - FIFO read, block selection, output register

The latency from the slice pins to the deskew write is at most 11 ``clk_core`` cycles at minimum elastic-buffer
fill. With every wire at a lag of 0 each aligner locks at offset 8, which takes the byte one word back, so the
partition spends five ``clk_slc`` edges from the pins to the entry write (input register, window, aligned byte,
remap and DBI, entry). Two synchronizer edges and the read into the ``eb_`` registers follow in ``clk_core``, and
the top writes the macro on the next edge. The partition bench measures 8 cycles, and 9 when the write position
resolves a cycle late in the synchronizer or when the wires, the unmapped one included, straddle a byte boundary
and the earlier ones move 8 bits older.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - clocks
     - placement
   * - deskew buffer
     - ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 8
     - ``clk_core`` on both ports
     - column east of each partition, pins facing east
   * - rate-match FIFO
     - ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 8
     - write ``clk_core``, read ``clk_ser``
     - column near the east edge, pins facing the encoders

Every macro sits behind a wrapper (``regfile_64x64``, ``regfile_128x64``) with a simulation model of our own,
because the kit's model has other ports than its LEF and Liberty. The macros' Liberty is typical-only (218 ps
clock to data, 50 ps setup and hold), so they carry a 10% derate, and every figure that rests on them is marked
as an estimate. Power counts 2 mW for each 64x64 macro and 3 mW for each 128x64 macro.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

The top forwards one 512-bit word per ``clk_core`` cycle, 512 x 1.125 GHz = 576 Gb/s. A slice delivers a word
per ``clk_slc`` cycle less its skip words, at most 1.125 GHz x (1 + 300 ppm) x 1,023/1,024 = 1.12424 G words/s,
which the core reads at 1.125 G words/s, so the block carries every non-skip word, 575.6 Gb/s. The lanes carry up
to 1.2 GHz x 64 x 31/32 x 8 = 595.2 Gb/s, so the rate-match FIFOs drain faster than they fill and stay near
empty. The goal holds the measured figure at or above 575.4 Gb/s, which is 576 Gb/s less the one word in 1,024
that the link spends on skips.

Elastic buffer
~~~~~~~~~~~~~~

The elastic buffer holds ``EB_DEPTH`` entries of 128 data bits and a marker flag. Its read side is faster than
its write side at every allowed clock offset (1.12424 against 1.125 G words/s), so it never fills in operation.
Its depth covers the round trip of the two position synchronizers (two cycles each way, plus one of phase, plus
the read register), about seven entries, with margin for the burst after a skip-free run. We plan 12, and 8 to
14 are accepted after trial synthesis. The depth is the partition's sizing parameter, and throughput does not
depend on it.

The write and read positions run over the middle 2 x ``EB_DEPTH`` values of the 5-bit reflected Gray code,
from 16 - ``EB_DEPTH`` to 15 + ``EB_DEPTH``. The two end codes of that range differ only in the top bit, so
every step, the wrap included, changes one bit at every depth from 8 to 14. Each entry has its own clock gate,
so only the written entry's 129 flip-flops are clocked.

Deskew buffer
~~~~~~~~~~~~~

Each slice has 64 entries, one frame. A slice may lead another by up to 24 words. The read pointer waits for the
latest slice, so the leading slice holds at most 24 words plus the read pipeline when all are running, and 48
unread words is twice that. An occupancy above 48 or a lead above 24 is reported as a deskew error and starts a
realignment, which leaves 16 entries between the write position and the oldest unread entry, so an entry is never
overwritten unread.

The write count takes an entry on the edge that writes it, and the read pointer's ready flags are registered
from that count, so the read whose data is consumed comes one ``clk_core`` cycle (888 ps) after the write edge.
The macros' read enable is low on the edge that writes the entry at the read address, so the nearest enabled
reads of an entry are one cycle before and one cycle after its write. A scheduled offset d between a deskew
macro's ``rclk`` and its ``wclk`` leaves 888 ps - abs(d) between them, at least 538 ps with offsets capped at
350 ps, so the skew schedule may move ``rclk`` freely within that cap.

Rate-match FIFO
~~~~~~~~~~~~~~~

Each lane's FIFO holds 128 blocks. In operation it holds a few blocks, because the lane drains 1.1625 G blocks/s
against at most 1.12424 G blocks/s written. The deskew read is held only when some FIFO lacks room, which needs
``clk_ser`` below its specified rate. Room is reported with margin for every word already between the read
decision and the FIFO write.

Floorplan
---------

Data flows west to east in four horizontal bands, one per slice. Only the deskew read control, the configuration
path and the status cross between bands.

Partition
~~~~~~~~~

The outline is 1:2 with the long edges west and east, the standard cells fill 62% of the core, and routing uses
M1 to M6. The first estimate is about 52 x 104 um. The outline is recomputed from the first synthesis and enters
the limits as a goal on ``die_area_um2`` at RTL freeze. The slice pins are spread along the west edge in wire
order, and the ``eb_`` pins along the east edge in bit order, facing the deskew macros.

Top
~~~

The four partitions are stacked on the west edge with at most 10 um between them, slice 0 at the south, behind a
west strip for the port buffers and the slice clock muxes. East of each partition sit its two deskew macros, then
a row segment for its two lane encoders, then its two rate-match FIFO macros, with the ``pcs_tx`` units and lane
output registers in the rows above and below each FIFO pair. Lanes 2s and 2s+1 are pinned at their band's height.
``deskew_ctrl`` sits at the band boundary between slices 1 and 2, beside the ``clk_core`` pin, so the farthest
deskew macro is about 230 um from it. Configuration decode and status collection are in the south of the east
strip. Routing uses M1 to M7.

The floorplan script places three groups of registers itself, once the taps stand, and holds them through
global placement, so that the placer draws their logic to them. The tree stage frees them for repair.

- Each band's read-pointer copy (``u_deskew_ctrl.u_pointerN``, 12 registers) goes into a 7.56 x 8.1 um box in
  the encoder segment, centred on the band's deskew ``raddr_in`` pins.
- The rest of ``deskew_ctrl`` (41 registers) goes into a 10.8 um high box across the encoder segment and FIFO
  column, centred on the channel between slices 1 and 2, where ``clk_core`` enters.
- Configuration and status (418 registers) go into the south strip east of the partitions.

We tried the placer's own region fences first. They stopped global placement (GPL-0304), because each region
counted every macro of the die as its own fixed area and so had no free area left. The project's floorplan
check holds the placed registers to the plan (pointer copy N inside band N east of the partitions, the deskew
control within 15 um of the ``clk_core`` pin's height, configuration and status east of the partitions and south
of slice 0, or in the compact outline south of the halo under FIFO 0).

The die is about 110 x 460 um. Four partitions of 104 um and three channels give 432 to 446 um of height, and the
west strip (14 um), a partition (52 um), a deskew column with halos (12 um), the encoder segment (14 um) and a FIFO
column with halos (12 um) give about 104 um of width before the edge margins.

Every row segment that holds cells carries taps within 30 um. The stock tap insertion skips rows under about 14 um
beside a macro, so the west strip and the encoder segment are at least 14 um wide, or get taps placed by script.
Macro halos are keep-outs. The macro pins are all on one edge (M4), so each macro faces the logic on its critical
path.

Compact outline
~~~~~~~~~~~~~~~

Releases 1.1 and 1.2 sized the west strip and the encoder segment for the stock tap insertion rather than for
their content, and gave configuration and status a south strip of their own. The routed top of release 1.2
(run pisgah_bow-release-1.2) holds these standard cells in each region:

.. list-table::
   :header-rows: 1

   * - region
     - width
     - rows
     - cells
     - content
   * - west strip
     - 14.04 um
     - about 5,800 um2
     - 404 um2, 7%
     - 608 slice input registers (222 um2), 608 hold buffers (62), 612 port buffers (45), 690 other cells (47),
       clock cells (29)
   * - south strip
     - 12.96 um
     - about 1,200 um2 east of slice 0
     - 284 um2
     - 419 configuration and status registers (153 um2), 1,187 other cells (121), clock cells (5)
   * - encoder segment
     - 14.04 um
     - about 5,900 um2
     - 1,554 um2, 26%
     - eight scramblers, pointer copies, deskew control, FIFO control
   * - FIFO column
     - 8.36 um
     - rows above and below each FIFO pair
     - 321 um2
     - ``pcs_tx`` and lane output registers

The tap insertion places no taps inside a row segment under about 14 um, but it closes every row segment with
an end cap at both ends, and the end cap is the kit's tap cell. A segment under 60 um therefore holds a tap within
30 um of every site, longer ones get the insertion's own taps as well, and the strips need no width for the taps'
sake. The compact outline of release 1.3 sizes each strip by its content instead:

- West strip 3.24 um (60 sites). The partition's corner stays on the 2.16 um grid at 6.48 um from the die's west
  edge. Beside each partition stand 378 rows of 3.24 um, about 309 um2 once the end caps are taken out, for about
  101 um2 of cells, which leaves the strip at 33% with its hold buffers and room for more. A row holds one SDFHx1 (1.35 um) beside its port and hold buffers.
  The west-edge pins keep their bands, 154 pins in about 98 um on M4.
- South strip 2.16 um, as narrow as the north strip, which the 2.16 um grid of the partitions' corners makes
  3.24 um as placed. Configuration and status move into slice 0's band, in a box from the partition's two halos
  to the FIFO column's halo and from the core's south edge to the halo under FIFO 0 (21.33 x 16.47 um). Their logic fills the free rows around it, up to the halo under slice 0's lower
  deskew macro. The partition's configuration and status pins are at the south end of its east edge in every
  band, so the wires to them stay as long as before, and the status outputs keep their pins on the south edge,
  now 6 to 17 um from their registers.
- Encoder segment 10.8 um. Its cells fill 34% of it. The widest box in it, a pointer copy, is 7.56 um wide, and
  the narrower segment shortens every wire of the 512-bit read data between the deskew and FIFO columns by 3.24 um.
- The channels, halos, the deskew and FIFO columns and the north strip stay as they are.

The die becomes 92.556 x 420.660 um, 38,935 um2, 15.3% under release 1.2's 45,992 um2. The goal of release 1.3
is 41,390 um2, 10% under.

A west strip narrower than the M7 pitch (10.8 um) is crossed by one net's M7 strap only, so the grid script adds
a strap of the other net over it, as it does over each register-file column.

The compact top keeps the skew schedule's groups and targets in a file of its own
(``flow/pisgah_bow_compact.skew.csv``), derived again from its own routed slack. Its floorplan check holds
configuration and status east of slice 0 and south of the halo under FIFO 0, and it checks each strip's width
against its setting, the FIFO column against the core's east edge, and a tap at both ends of every row segment
under 50 um.

Spare cells
~~~~~~~~~~~

From release 1.4 on, both levels carry spare cells, so that a fault found after the base layers are released
can be fixed in metal alone. A metal fix may change every routing layer from M1 up and every via, and no cell,
fill cell or tap may be added, removed or moved. A fix therefore needs every kind of cell that it uses already
placed near the registers that it changes, with inputs that can be lifted off a tie and outputs that can be
wired.

The only fix so far is the functional ECO of release 1.2 (``eco1``). Its stage copied the four changed
registers' synthesized next-state cones into the released database, and added 90 cells (run
bow_slice-release-1.2, ``reports/func_eco_patch.txt``):

.. list-table::
   :header-rows: 1

   * - register fed
     - cells
     - kinds
     - distance of the cone's new cells from the register
   * - ``u_frame.late``
     - 57
     - AND3 19, AO22 9, OR4 6, AND4 5, AO222 5, AO221 2, OR3 2, OR5 2, BUF 2, AND2, AND5, INV, NOR2, OA211
     - median 10 um, largest 35 um
   * - ``u_crc.sequence_error``
     - 18 of its own
     - XOR2 4, XNOR2 3, OR3 3, NOR2 2, AND2, AND3, AND5, INV, OA211, OAI21
     - largest 6 um
   * - ``u_crc.crc_error``
     - 6 of its own
     - AND4 2, AND5 2, NOR2, XOR2
     - median 6 um, largest 16 um
   * - ``u_crc.chain_valid``
     - 1 of its own
     - AOI21
     - largest 6 um
   * - shared by the three ``u_crc`` registers
     - 7
     - INV 2, AND2, AND3, NAND2, NAND3, OR3
     -
   * - shared by ``crc_error`` and ``sequence_error``
     - 1
     - OR3
     -

Most of those cells rebuild logic that was already there, because the stage copies whole cones. The change
itself is small, and this is what a metal fix built from spares would wire:

.. list-table::
   :header-rows: 1

   * - change
     - logic
     - cells
   * - the buffer's take (``counting``)
     - ``slc_resumed`` and not ``slc_stop`` and not ``overflow``: NOR2, then NAND2 (``counting`` active low)
     - 2
   * - ``crc_error``, ``sequence_error`` and ``chain_valid`` gated by it
     - each register's old next state and ``counting``: INV and NOR2 for each
     - 6
   * - ``late`` held off after a failed alignment
     - OR of the 19 ``rehunt`` bits in three levels (four NOR3 and three NOR2, two NAND3 and an INV), then the
       old next state, not ``rehunt[18]`` and not the OR: NOR3, NOR2 with an INV on the old next state, NAND2
       and INV
     - 15
   * - total
     - INV 6, NAND2 2, NOR2 8, NAND3 2, NOR3 5, with AOI and OAI gates standing in for NOR2 and NOR3 where the
       groups in reach run short (unused inputs on a spare tie-high)
     - 23

Every group of spares holds the same mix. The kinds are those that the fix above and the copied cones use, in
the inverting forms that a hand-wired fix builds any function from, with one cell of each less common kind:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - use
   * - INVx1
     - 3
     - polarity, and the second half of AND and OR
   * - NAND2x1, NOR2x1
     - 2 each
     - two-input logic
   * - NAND3x1, NOR3x1
     - 2 each
     - three-input logic and wide OR and AND trees, or two inputs with the third on a tie
   * - AOI21x1, OAI21x1, AOI22x1
     - 1 each
     - and-or logic, or NOR2 and NAND2 with inputs on a tie
   * - XOR2x2, XNOR2x2
     - 1 each
     - comparisons and parity, as in the CRC and sequence checks
   * - AO22x1
     - 1
     - a two-input multiplexer with an INVx1 on its select, because the kit has no multiplexer cell
   * - BUFx2, BUFx4
     - 1 each
     - a long or heavily loaded net of a fix
   * - TIEHIx1, TIELOx1
     - 1 each
     - a constant for a fix, or the tie-high that a three-input gate needs as a two-input one
   * - SDFHx1
     - 2
     - a new register, as every functional register is a scan flip-flop
   * - TIELOx1 (the group's own)
     - 1
     - holds every spare input low

A group takes 24 cells in 2.989 um2: 21 spares of 15 kinds, 2 flip-flops and the group's own tie. The gates'
inputs and the flip-flops' data inputs are on that tie, 45 loads within the group's few rows (46 where the group
also holds a synchronizer spare), so that a fix lifts an input off a net that only spares share. Outputs are
open. The gates, the ties and the tie nets are marked dont-touch, so that repair neither removes nor buffers
them, and the placement stage's tie repair, which gives every other tie load a tie of its own, leaves them
alone. The design also uses DFFASRHQNx1, in the reset synchronizers only, so one spare of that kind stands in
the group nearest each reset synchronizer, on the synchronizer's clock, with its set and reset on a tie-high of
that group's. It stays outside the chains, as the synchronizers do.

Spare flip-flops are clocked and scanned as every other register:

- Each spare scan flip-flop is connected, before the tree is built, to its clock's root net: past the top's test
  multiplexer, so that it takes ``clk_test`` in shift mode, and ahead of any clock gate. The tree builder then
  places, balances and moves it like any sink, and a fix never changes the tree. Flip-flops are not dont-touch,
  because the tree builder stops on one that is (ODB-0370). A fix that needs an enable builds it with the spare
  AO22x1 as a hold multiplexer.
- A group's two flip-flops take the two clocks that clock most registers within reach of it, or both the one
  clock where only one is near.
- The chains take the spare flip-flops in by location, in their clock's chains, so that a flip-flop that a fix
  uses is already scanned, and the fix changes neither a chain's length nor its order. Its data input is then
  the fix's net in place of the tie.
- In functional mode a spare flip-flop captures its tie, and its output reaches only the next flip-flop's scan
  input, so equivalence, structure and crossings see a register that no functional path reads. Its data pin is
  a constrained endpoint with a constant arrival, so the flow check finds no unconstrained endpoint. Sign-off's
  equivalence, structure and crossings checks pass on the placed partition with its spares.
- The spare flip-flops' clock pins switch, so they add a little clock power (about 0.5 fJ an edge each at TT).
  The other spares hold their inputs and add leakage only.

Groups and their spacing follow from the reach that a fix needs. The cells that ``eco1`` added lay a median of
2 to 10 um and at most 35 um from their registers, and the registers of a unit such as ``frame_sync`` spread
over about 30 um. The floorplan check measures, for every register, the distance (Manhattan, centre to centre)
to the nearest spare cell of every kind, and for a scan flip-flop to the nearest spare scan flip-flop on its own
clock.

- Partition: three columns and six rows of groups over the core (46.656 x 95.310 um), at 15.552 um by
  15.885 um. Every point lies within 15.7 um of a group's centre, and a group's cells spread up to about 3 um
  around its centre, so the partition holds every register within 18 um of every kind. A register in the
  middle of the core has two to four groups within that reach, one near a corner of the core has one. The
  partition holds 18 groups and two synchronizer spares, 436 cells in 54.6 um2, 1.9% of its standard cells
  at placement.
- Top: groups in each region that holds the top's own logic. The west strip has three a band, at about
  32.5 um, and its rows are 3.24 um wide, so a group stacks four to five rows. Each band's encoder segment has
  four, at about 24.4 um. The FIFO column has one group in the rows under and one in the rows over each FIFO
  pair, next to the halos, where the ``pcs_tx`` units and the lane output registers stand. The deskew control
  between slices 1 and 2, which lies in the gap between two bands' encoder groups, has one, and the
  configuration and status box holds two. That is 39 groups and two synchronizer spares. The groups stand in
  narrow regions at pitches of 24 to 33 um, so the top holds every register within 22 um of every kind: half the
  encoder segment's pitch (12.2 um), half its width (5.4 um) and a group's spread (2.5 um) come to 20.1 um, and
  legal placement moves registers by up to a few sites more.

The four registers that ``eco1`` changed have two groups each within reach in the placed partition of release
1.4, and the four together have four. The ``rehunt`` bits that feed ``late`` spread over 38 um of height, so
its OR takes its first gates from the groups beside those bits, and the rest from the two beside ``late``. Two
groups hold 4 NAND3, 4 NOR3, 4 NAND2, 4 NOR2, 6 AOI and OAI gates and 6 inverters, against the 23 cells of the
fix.

The spare stage (``flow/py/spares.py``) places the groups on the global placement, a stage of its own whose
database is saved, before the chains are stitched. Each group's cells fill rows from its centre, no wider than
4.32 um (or the region's width), and the legal placement of the next stage moves them the least distance. The
groups are found again by name (``spare_<group>_...``), and the floorplan check measures every register's
reach to the spares and each region's count and mix.

Utilization and the hold-buffer share are given with the spares in and without them, and every table counts
the spares apart from the function's cells. In the partition the spares raise utilization by 1.2 points. Before
placement repair, where the 62% target is measured, it stays within the target's 2 points.

Base revision of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 lays out both levels again from synthesis, with spare cells. The partition of release 1.3 is release
1.1's routed database with ``eco1`` on it. That ECO spent 16.8 ps of setup at SS (from +18.0 to +1.2 ps) on an
unchanged path, from ``u_config.u_receive.map[1]`` to ``u_dbi.data[69]``, which it loaded with new cones, and it
rerouted 40 clock nets. A fix made from spares will be judged against this revision's base layers.

- The partition is synthesized from the patched copy of the sources (``build/eco1/src``) with release 1.1's
  settings. Its netlist equals that of release 1.2's ECO stage byte for byte. It then runs the full flow of
  release 1.1 with the spare stage after global placement. Outline, pins and power pins stay as in release 1.3,
  so the top's floorplan and the chip's take it unchanged.
- The top keeps release 1.3's synthesis and compact outline and runs its full flow around the new partition,
  with spares, and its skew schedule is derived again from its own routed slack
  (``flow/pisgah_bow_spares.skew.csv``).
- Goals of the release beyond the locked limits: partition setup at SS at least +10 ps in both modes (release
  1.1 had +18.0 ps on nearly the same netlist), and at the top, ``clk_core`` insertion at least 10 ps under its
  350 ps limit and the ``deskew_read`` offset at least 5 ps inside its 15 ps window.
- The worst partition paths at placement run from the remap selection (``u_config.u_receive.map``) through the
  remap multiplexers and the marker vote into ``u_frame.rehunt`` and ``u_frame.slip``, as in release 1.1, and
  the revision is judged against release 1.1's partition at placement and global routing before routing.

Metal fix of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 mends ``STATUS.training_failed`` (Decisions beyond the plan) in metal alone on release 1.4's final
partition database. The RTL change is the second functional ECO (``eco/eco2.patch``), which ``make eco-source``
applies after ``eco1`` to a copy under ``build/eco2/src``. The partition's sign-off compares the fixed layout
with the synthesis of that copy.

In release 1.4's netlist the register's next state is an OA211x2, (A1 or A2) and B and C, with A1 the inverted
``evaluate``, A2 the map rule's verdict, B the hold term and C an AND2x2 of the reset level and not (launch and
train). The fix needs C to be the reset level alone, so the AND2's launch input is moved onto a spare tie-high:

.. list-table::
   :header-rows: 1

   * - edit
     - cells
     - nets
   * - AND2 ``_26279_`` input B lifted off the launch net ``_12900_``
     - none added
     - ``_12900_`` keeps ``training_done``'s AND3 and ``bundle[6]``'s OAI21
   * - spare ``spare_c2r0_TIEHIx1_19`` drives that input
     - one TIEHIx1 of group c2r0, 9.1 um from the AND2 and 8.3 um from the register
     - new net ``eco2_launch_hold``, dont-touch as the spares' tie nets are

The metal fix stage (``flow/metal_eco.mk``) finds the cells by query from the two registers, checks the cone's
structure before it edits, takes the nearest free spare of the kind within the 18 um reach, and fails on any
other structure. The two touched nets lose their wires, and global and detailed routing route them with every
other wire kept. The incremental detailed route may also rip up neighbouring nets and stop on a pin of such a
net that has no access point (DRT-1231). That net then loses its wires too, and the route is run again. No cell,
filler or tap moves, so the base layers stay as in release 1.4, and the top keeps its own database and takes the
fixed partition's views and GDS.

The edit removes the launch path into C (+278.6 ps setup at SS, +98.8 ps hold at FF by the review's estimate)
and leaves every other path of the register as it was. Group c2r0 keeps its 20 other spares and both flip-flops.

Layout of release 1.6
~~~~~~~~~~~~~~~~~~~~~

Release 1.6 lays the partition out again from synthesis of the patched copy with ``eco3`` (``build/eco3/src``),
with the settings and spare cells of release 1.4's base revision (``flow/bow_slice_eco3.mk``), and keeps release
1.4's routed top around it (``flow/pisgah_bow_eco3.mk``). A functional ECO on release 1.5's final partition
database, as release 1.2 made, was the alternative. It was not taken, for three reasons:

- The patched synthesis holds six registers that the database lacks (``u_frame.move``,
  ``u_frame.repeat_delay[1:0]``, ``u_frame.spare_marker_previous``, ``u_frame.spare_rehunt`` and
  ``u_frame.spare_slip``), and the ``hold_off`` and ``locked`` registers of all 19 aligners change their inferred
  kind (a synchronous reset, an enable), so their 38 instance names change too. The functional ECO stage patches
  the data inputs of registers that both netlists hold under one name, and its comparison of the two syntheses
  stops at the first new register (``u_frame.spare_slip``). Each new register would have needed a spare
  flip-flop renamed into it and the scan chains stitched again.
- The stage copies the whole cone of each changed register. The cones of the changed registers (``hold_off``,
  ``locked``, ``rehunt_pending`` and ``slip_hold`` of every aligner, and ``write``, ``write_marker`` and the new
  registers of ``frame_sync``) hold 4,406 of the patched netlist's 13,560 combinational cells, because they run
  through the candidate compare and the marker vote. Less the cells that it could share with the database, that
  share of the alignment logic would have been added as new cells beside a layout with +35.4 ps of setup at SS.
- Synthesis grows by 192 cells (17,417 to 17,609), and the partition's base run takes about half an hour on this
  machine, with the flow's own timing closure and spares placed afresh.

Outline, pins, pin order and power pins stay release 1.3's: the new abstract equals release 1.4's byte for byte,
and the interface check holds it to the record. The top's own synthesis of the patched copy equals release 1.4's
byte for byte. With both comparisons passed, release 1.4's routed top before fill stands in for the top's routing
(``KEEP_ROUTED``, ``flow/func_eco_top.mk``), and the ECO rounds repair it with the new partition's timing views
and trim its clock with every scheduled pin judged at SS and FF (Clock trim on the routed top). Fill, the final
database, views and hand-off then run as for any level. The ``[frozen]`` tables of both configurations hold ports,
pins, pin order and outline against release 1.5's final databases. The partition keeps release 1.4's goal of at
least +10 ps of setup at SS in both modes.

Layout of release 1.7
~~~~~~~~~~~~~~~~~~~~~

Release 1.7 lays the partition out again from synthesis of the patched copy with ``eco4`` (``build/eco4/src``,
``flow/bow_slice_eco4.mk``), with the same settings and spare cells, and keeps release 1.4's routed top around it
again (``flow/pisgah_bow_eco4.mk``). A functional ECO on release 1.6's partition database was the alternative,
and is smaller this time: synthesis changes by six cells (17,609 to 17,603), and every register keeps its name
but the map's. It was not taken, for two reasons:

- The patched synthesis holds five registers that the database lacks (``u_config.u_receive.map_taken[4:0]``), and
  the five map registers change their enable's polarity and so their names. The functional ECO stage patches
  only registers that both netlists hold under one name, so each of the ten would have needed a spare
  flip-flop renamed into it and the scan chains stitched again.
- A base run needs no database of release 1.6, so ``make signoff RELEASE=1.7`` builds only release 1.4 before
  it, and lays the new partition out beside release 1.4's top.

The new abstract has release 1.3's pins and outline, which the interface check holds. Its obstructions follow the
partition's own layout and start at 1.057 um where release 1.4's start at 1.021 um, so it no longer equals release
1.4's byte for byte. The kept top's database keeps release 1.4's abstract in its master, so the check before the
kept routing (``scripts/compare_lef.py kept``) demands the released pins and outline and obstructions that lie
inside the released ones, which keeps every wire of the kept routing clear of the new partition. The
``[frozen]`` tables hold ports, pins, pin order and outline against release 1.4's final databases, which releases
1.5 and 1.6 kept, and the partition keeps its goal of at least +10 ps of setup at SS in both modes.

Clocks and skew schedule
------------------------

Insertion delay is at most 350 ps per domain, and 600 ps for ``clk_core`` at partition registers. Skew is at
most 80 ps per domain and 100 ps for ``clk_core`` through the hierarchy, beyond the scheduled offsets. The top's
``clk_core`` tree reaches each partition's ``clk_core`` pin earlier by the partition's own insertion. Skews at the
two levels add, so ``clk_core`` is held to 40 ps inside each partition and 60 ps at the top, and the flat figure
is measured across the hierarchy.

``clk_core`` enters at mid-height on the east edge, so its longest top wire is about 230 um. Each scheduled offset
is capped at 350 ps less the placed base insertion of its group.

The skew schedule is useful skew on two named groups: the deskew macros' ``rclk`` against the deskew control and
pointer registers (the read-pointer loop and the ``raddr_in`` setup), and the deskew read data into the encoder
registers. Offsets are chosen from placed slack, built after the tree by buffers on the leaf nets, and each is
held within 15 ps of its target. Scheduled skew spends hold margin at the fast corner, so it is kept to the groups
that need it.

Hold buffers stay under 8% of standard-cell area in a partition and 10% at the top. A hold buffer is a cell
that hold repair inserted, after the tree, at global routing or in the ECO, and the repair names each one
``hold<N>`` (``eco_hold<N>`` is counted too). At the top, the delay cells that the tree stage puts on the
register files' own input branches ahead of the generic repair are named ``load_hold_<N>`` and are counted as
well. They are BUFx2 cells in the partition and the kit's delay cells
HB1xp67 to HB4xp67 at the top. Port buffers (``input<N>``, ``output<N>``), placement repair buffers and clock
tree cells are not hold buffers. Each level counts its own standard cells only, so register files,
partitions, fill, decap and taps are left out of both sums. SLVT stays at most 32% of cells, so synthesis and
placement use RVT and LVT and allow SLVT only in repair.

Trees as built
~~~~~~~~~~~~~~

Both levels build their trees with OpenROAD's tree builder from LVT buffers (BUFx4, BUFx8 and BUFx12f), with
the clock wires estimated on M5 and routed on M4 to M6. The SDC is read again once the tree is built, so that
the port budgets count from the registers' mean arrival, and repair then loads SS and FF together, with 10 ps
of hold margin for the few picoseconds by which flat timing reads hold inside a block worse than the block
alone. The scan chains' hold is repaired in a second session of the shift SDC.

- Partition: ``clk_core`` and ``clk_slc`` are two trees from their pins. The 14 elastic-buffer entry gates sit
  on the ``clk_slc`` tree and each drives a tree of its own, and the tree builder balances the ungated registers
  to them. The partition's insertion is written into its timing views, one corner a session.
- Top: each functional clock passes its test mux and then its own tree. The register files' clock pins are
  taken off the tree before it is built, because the tree builder would give them a macro tree of their own
  that is clocked well before the registers around them. Afterwards each clock pin gets a leaf buffer of its
  own, of the same cell and fed from the same net as the leaf buffer of the nearest register of the same
  clock. A macro clock pin
  takes 25 fF, the load of some 40 registers, and the first full pass, which hung the pins directly on register
  leaf nets, read up to 165 ps of clock slew at TT (at most 60 ps).
  The ``clk_ser`` sinks stand in a column about 18 um wide along the FIFO macros, which the tree builder's
  clustering cut into leaves up to 230 um long. They are grouped by band, in order of height, into leaves of
  at most 20 sinks within 30 um (half-perimeter), each on a BUFx8 leaf buffer, and the builder is given the
  clock muxes' nets only, so that it builds the tree above these leaves.
  Given those nets, the builder's latency balancing finds no timing path (CTS-0179), and the closing build
  clocked the slice input registers at 157 ps against 341 ps for the partitions' registers (185 ps of skew
  against 80). After the tree, each slice clock's register branch therefore gets buffers of the root cell
  ahead of its first buffer, until the registers' mean arrival lies within 7.5 ps of the partition pin's
  arrival plus the ``max_clock_tree_path`` that the partition's slow view gives for ``clk_slc`` (199 ps).
  That took 8 buffers a slice. The builder's ``clk_core`` leaves in the same column also spanned up to 150 um
  and broke the clock slew limit, so every leaf whose sinks span more than 30 um is cut, in order of height,
  into groups within that span, each on a copy of its leaf buffer fed from the same net.
  ``clk_test`` gets a port buffer by script, and ``test_mode`` one repair of its net with its case lifted,
  because the port buffering and repair skip a port under case analysis.
  Each partition's ``clk_core`` pin gets a BUFx8 of its own beside it. The router takes a clock net whose
  loads are all sinks on the signal layers, and the builder's nets to two partitions' pins each ran 104 um on
  M3, which gave ``u_slice0``'s pin 192 ps of slew at SS and made the partitions' own insertion in flat timing
  longer than their views give; with the buffers those nets end on buffers and are routed on M4 to M6.
  After routing, every ECO round trims the ``clk_core`` leaves on its own extraction (below).
- Test mode: the scan clock passes every mux into that clock's tree, and the shift SDC names each branch at
  its mux (``clk_test_core``, ``clk_test_ser``, ``clk_test_slcN``, and ``clk_test_core`` for the partition's
  ``clk_core`` pin), so that each port counts from its own tree. The branches are balanced for their own
  functional clocks, not against each other, and no chain crosses between them.

Clock trim on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage builds, balances and schedules the tree on placement estimates, which the routed and extracted
top missed by up to 50 ps: in release 1.0 the two ``u_deskew3`` ``rclk`` pins, whose leaves the schedule had
fed from one level higher and then delayed by a BUFx2 each, arrived at 353.5 and 357.4 ps, and the level-3
nets of the lane and FIFO column spread the registers over about 61 ps. Each ECO round therefore ends with a
third session (``flow/scripts/eco_clock.tcl``), after the functional and shift repairs and on the round's own
extraction. At SS it brings every ``clk_core`` sink of the top, less its scheduled target, and every
partition ``clk_core`` pin, plus the partition's mean ``clk_core`` insertion from the partition's own clock
figures, into a window of 46 ps under the latest register leaf or partition pin, with no sink of the top later
than 340 ps:

- a macro pin above the window gets another master on its leaf's driver (a leaf buffer of its own, or the
  schedule's buffer in front of the pin), the one that brings it under the window's top closest to the
  registers' mean, or else on the driver above that;
- a register or macro leaf below the window gets a buffer of its leaf cell between its leaf buffer and its
  sinks, and the leaf buffer, which then drives that buffer alone, is given the master from BUFx2 to BUFx16f
  that brings the leaf's earliest sink closest to a point a quarter into the window; a leaf that one buffer
  cannot lift far enough gets a second;
- a partition pin below the window is first given another master on the buffer that drives it alone, and
  else gets a buffer of its own beside it.

Resizing keeps each net's extracted network, so its effect is timed exactly; a leaf net that gets a new driver
keeps its extracted wire capacitance as a lumped load. Functional setup and hold are repaired once more after the
trim, and the round's reroute and its check of both modes at SS and FF follow. The trim's cells are named
``clktrim_<N>``; they are clock tree cells, not hold buffers. The window is judged at SS only, and the clock
figures at FF are measured afterwards, apart from the scheduled pins below. A partition pin that shares its net
with a pin that gets a buffer keeps the value that it had before, because the buffer cuts the net's extracted
network in the session.

The session keeps a lifted leaf's extracted wire on the leaf buffer's net, which then drives only the added
buffer beside it, so counting that wire as a lumped load on the new net as well put it on both stages, and the
trim read some leaves up to 38 ps late. From release 1.4 on (``ECO_CLOCK_BUFFER_WIRE`` set to ``sinks``), the net
between a driver and the buffer added beside it carries no wire, and the leaf's wire counts on the sinks' side
only. The round's design repair also keeps the hold delay cells off long wires and repairs slew with a 30%
margin. The first round then meets timing in both modes. The full reroute still chooses the layers of a long net
again, and moved one 155 um net from M7 and M6 to M5 and M4, past the slew limit, in the development runs
(``runs/spares-dev-run.rst``). It also moves clock sinks that the round's trim placed: in the release run it
took ``clk_core`` from the trim's 46.7 ps to 67.6 ps of skew at SS. Each round of the base revision's top is
therefore checked by the project's clock figures at SS as well (``ECO_CHECK_CLOCK``), and a miss starts the next
round, whose trim works on the rerouted extraction (46.5 ps after the second round, ``runs/release-1.4-run.rst``).
The stage keeps its second round for these two causes.

The window holds each scheduled pin at SS only, and the project's clock figures judge every pin at SS and FF. On
release 1.4's top the eight ``deskew_read`` pins lay at -12.2 to +5.1 ps from the domain's mean at SS and at -24.3
to -5.2 ps at FF, so two of them missed their target at FF. The extracted wires are the same at every corner,
while an LVT buffer's delay falls by 37 to 50% from SS to FF, the most for a weak buffer into a heavy load. The
domain's mean falls by 39% (322 to 196 ps), but a read clock that ends in such a buffer falls further: the BUFx2
in front of ``u_deskew1.u_ram_lo`` takes 84.4 ps at SS and 39.3 ps at FF into the macro's 25 fF clock pin.

A top that sets ``ECO_CLOCK_OFFSET_CORNERS`` (SS and FF) therefore ends the trim with a step for the scheduled
pins of the trimmed clock, measured as the clock figures measure them. A pin's offset at each of those corners is
its late arrival less the mean of the domain's unscheduled sinks there, with the partition pins counted with the
partition's mean insertion at the same corner (its clock figures beside the SS report). A pin further than
``ECO_CLOCK_OFFSET_AIM`` from its target at either corner has the buffers that drive it alone sized, singly and in
pairs, to the masters of the trim list that bring its worse corner nearest the target. A pin that is still early
at its worse corner then gets a buffer beside it, at most two, so that its old driver sees a light load, and a
buffer that brings no gain is taken out again. A pin whose net was cut counts the wire delay that the net had
before the cut, because the cut nets lose their extracted networks in the session. No pin may pass the window's
top at SS. The round's clock check (``ECO_CHECK_CLOCK``) then runs the clock figures at each of those corners as
well as at SS, and the partition's clock figures are measured at each of them for the trim. Release 1.6 sets
both corners with an aim of 5 ps; releases up to 1.5 leave the setting unset, and with it unset the trim writes
the same database as before. On a copy of release 1.4's routed top, with an aim of 5 ps and a full reroute in
each round, the step brought every read clock within 9.2 ps of its target at both corners in two rounds
(``runs/offset-trial-run.rst``).

Skew schedule
~~~~~~~~~~~~~

The schedule's targets come from the routed top with propagated clocks and its extraction: for each group that
a schedule could move, the worst setup slack at SS and hold slack at FF on the paths that it captures and on
those that it launches (``make measure-skew-candidates``). On the top of release 1.1 (run pisgah_bow-release-1.1)
the deskew macros' ``rclk`` has +136.9 ps of setup into it and +228.9 ps out of it, the read-pointer copies
+93.6 and +136.9 ps, the encoder capture registers +548.1 and +587.6 ps, and the FIFO macros' ``wclk``
+281.6 ps into it. Hold on the same groups is +1.4 to +25.7 ps at FF, apart from +151.0 ps out of the deskew macros, and an
offset would spend it, so every target is 0 ps. The deskew macros' ``rclk`` pins stay listed as a group (``flow/pisgah_bow.skew.csv``), so that
their offset from the domain is measured and held to its target (15.8 ps at SS, which missed, and 7.8 ps at FF
in release 1.0; -0.9 ps and -0.6 ps in release 1.1, after the clock trim). The tree stage
moves a late pin earlier by a stronger leaf buffer of its own (BUFx8 to BUFx12f) and then by feeding that buffer
from one level higher in the tree, and an early pin later by buffers on its leaf net, until each pin lies within
7.5 ps of its target at SS. The other groups are left out of the file, because a group of registers would be
moved by a buffer on each clock pin. The moves are judged on placement estimates, and in release 1.0 they left
the two ``u_deskew3`` pins 50 ps late after routing (``runs/release-run.rst``). The clock trim on the routed top
corrects them.

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - setup at SS into / out of
     - hold at FF into / out of
     - target
     - achieved at SS, FF
   * - ``deskew_read``
     - ``u_deskew*.u_ram_*.u_macro/rclk`` against the ``clk_core`` registers
     - +136.9 / +228.9 ps
     - +25.7 / +151.0 ps
     - 0 ps
     - -0.9 ps, -0.6 ps (pisgah_bow-release-1.1)
   * - read-pointer copies
     - ``u_deskew_ctrl.u_pointerN`` registers
     - +93.6 / +136.9 ps
     - +15.7 / +15.7 ps
     - 0 ps, not scheduled
     - balanced with the domain
   * - encoder capture
     - ``u_laneN.word`` registers
     - +548.1 / +587.6 ps
     - +6.0 / +1.4 ps
     - 0 ps, not scheduled
     - balanced with the domain
   * - FIFO write
     - ``u_fifoN.u_ram.u_macro/wclk``
     - +281.6 ps into
     - +10.4 ps into
     - 0 ps, not scheduled
     - balanced with the domain

The compact top of release 1.3 derives its schedule again from its own routed slack (run pisgah_bow-compact-dev2,
``make measure-skew-candidates LEVEL=pisgah_bow TOP_OUTLINE=compact FUNC_ECO=eco1``). Setup at SS is positive on
every side of every group, and hold at FF is as thin as on the released top, so every target stays 0 ps, and
``flow/pisgah_bow_compact.skew.csv`` lists the same group as ``flow/pisgah_bow.skew.csv``.

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS into / out of
     - hold at FF into / out of
     - target
     - achieved at SS, FF
   * - ``deskew_read``
     - +106.1 / +200.6 ps
     - +24.6 / +155.6 ps
     - 0 ps
     - +12.5 ps, +0.7 ps (pisgah_bow-compact-dev2)
   * - read-pointer copies
     - +50.3 / +74.4 ps
     - +9.6 / +15.4 ps
     - 0 ps, not scheduled
     - balanced with the domain
   * - encoder capture
     - +537.7 / +521.4 ps
     - +6.4 / +6.4 ps
     - 0 ps, not scheduled
     - balanced with the domain
   * - FIFO write
     - +294.0 ps into
     - +6.7 ps into
     - 0 ps, not scheduled
     - balanced with the domain

The top of release 1.4 derives the schedule again from its own routed slack (run pisgah_bow-spares-dev2,
``make measure-skew-candidates LEVEL=pisgah_bow SPARES=1``). Setup at SS is positive on every side of every
group and hold at FF stays thin, so every target stays 0 ps, and ``flow/pisgah_bow_spares.skew.csv`` lists the same
group as release 1.3.

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS into / out of
     - hold at FF into / out of
     - target
     - achieved at SS, FF
   * - ``deskew_read``
     - +153.1 / +214.6 ps
     - +20.2 / +153.8 ps
     - 0 ps
     - -1.6 ps, -5.5 ps (pisgah_bow-spares-dev2)
   * - read-pointer copies
     - +67.1 / +119.5 ps
     - +11.8 / +11.8 ps
     - 0 ps, not scheduled
     - balanced with the domain
   * - encoder capture
     - +551.6 / +550.0 ps
     - +8.3 / +8.3 ps
     - 0 ps, not scheduled
     - balanced with the domain
   * - FIFO write
     - +177.8 ps into
     - +8.8 ps into
     - 0 ps, not scheduled
     - balanced with the domain

Hold repair at the top
~~~~~~~~~~~~~~~~~~~~~~

Every register-file input needs the macros' 50 ps of hold (55 ps with the 10% derate) from a register on the
same tree, about 870 data inputs in all, and the slice input registers, whose clock arrives about 175 ps after
the tree's root at FF, lose about 17 ps of their hold budget to the 5% derates. The top's repair may use the
kit's delay cells (HB1xp67 to HB4xp67), which the kit's list of cells not to use otherwise bars.

The delay that a register-file input needs goes on that input's own branch. Ahead of the generic repair, each
register-file input that misses hold at FF gets a delay cell of its own beside the pin, grown one size at a
time while its setup slack at SS allows. The generic repair puts its cell at the start of the failing path,
and on a net that also feeds a far band it delays that path too (a counter bit feeding the near macros and a
pointer copy two bands away lost 140 ps).

The ECO on the routed database repairs in a session of the functional SDC first and then of the shift SDC,
each on the extraction of the database that it reads (written as SPEF and read into both corners, because the
extractor alone gives the timer nothing), routes the result once, and then times the rerouted, extracted
database in both modes at SS and FF. A miss there starts a second round. A miss after the last round stops the
partition's flow before the final stage; the top goes on with its last round, so that sign-off judges the best
routed database, and lists the misses in ``reports/eco_misses.txt``.

The top times each partition through its Liberty views, whose arcs differ from the partition's netlist by a
few ps. From release 1.4 on, the ECO's repair gives the register-file inputs 20 ps of hold margin at FF
(``ECO_LOAD_HOLD_MARGIN``), so that a partition output into a register file keeps its hold in the flat timing
too; a working build with the plain 8 ps left one such input 0.3 ps short at the top and 5.2 ps short in flat
timing (run pisgah_bow-spares-dev2). The clock trim's repair keeps the same margin, since a trimmed ``wclk``
leaf moves the capture of the inputs on it: the first release run without it left ``u_slice2/eb_data[10]``
into ``u_deskew2.u_ram_lo`` at +3.5 ps at the top and -1.5 ps in flat timing (``runs/release-1.4-run.rst``).

Nets between the partitions' east pins and the south strip or another band (configuration, resets, scan and
status) run up to 330 um. The place stage builds each such net as a repeater chain by plan, one BUFx12f in
every band that the net passes, at the height of its partition pin in that band and just east of the
partitions' halo, where every band has free rows. The plan runs after the port buffers and leaves any net
that still reaches a port alone, and a chain that a partition pin drives starts with a repeater at that pin.

Power
-----

The static IR drop limit of 3% per rail is shared as 1% inside a partition and 2% at the top, because the drops
of the two levels add. The partition grid runs to M6 with its supply pins on M6. The top grid adds M7 straps over
the partitions and is fed at points that stand for the chip grid's vias above. Each register file draws its
current through 44 M4 rails a net, so the top puts M5 straps of its own over every register file at a fifth of
the core pitch (1.08 um), to cross each rail several times, and M6 straps at half the core pitch joined to those
M5 straps and to M7 at every crossing. The regular M7 pattern leaves each register-file column under straps of
one net only, so each column gets one more M7 strap of the other net in its widest free part.

Test
----

Scan replaces every functional flip-flop. A chain stays in one clock domain, so shift has no path between trees
and needs no lockup latch. Clock gates take ``scan_en`` on their test enable. Each partition has four chains and
the top four of its own, with the partitions' chains brought to the top's ``scan_in`` and ``scan_out`` bits 0 to
15. Chains are stitched by location after placement by the project's own OpenDB script. In the partition,
whose scan ports sit in the south-east corner, each chain takes one column of its domain's flops and runs north
along the column's west half and back south along its east half, so that it ends at the south edge within about
30 um of its scan output. The top's chains follow one boustrophedon over the die.

RTL freeze and outlines
-----------------------

The RTL of both levels is frozen at commit f211383, after the first full pass of both levels to GDS. A later
RTL change needs a reason from a report, a review or a failing test, named in its commit.

The partition's outline comes from the floorplan step, which sizes the core so that the scan-replaced cells
(2,736.9 um2 at the floorplan) fill 62% of it, at 1:2 on the site and row grid: a core of 46.656 x 95.310 um and
a die of 48.816 x 97.632 um (4,766.0 um2) with 1.08 um margins. After placement the standard cells take
2,707.0 um2, 60.9% of that core, because placement repair removes some synthesis buffers. Placed area alone at
62% would give a core of 4,366 um2, 46.7 x 93.4 um at 1:2, and a die of about 48.9 x 95.6 um, 1.9% smaller
than the built one. We keep the built outline, whose margin pays for the tree and hold buffers (67.3% after
the ECO). The locked limits of both levels hold the outlines at RTL freeze as goals on ``die_area_um2``:
4,766.1 um2 for the partition and 45,992 um2 for the top.

The top's die is 106.596 x 431.460 um. Its width is the west strip (14.04 um) and a halo (2.16 um), the
partition (48.816 um), two halos, the deskew column (8.36 um), a halo, the encoder segment (14.04 um), a halo
and the FIFO column, each edge on the site grid, plus the 1.08 um margins. Its height is the south strip (12.96
um) and a halo, four partitions at a pitch of their height plus a 4.32 um channel on a 2.16 um grid, a halo and
the north strip (2.16 um), plus the margins. The channels measure 6.05 um between the partitions' outlines.

Decisions beyond the plan
-------------------------

These were settled while the model, the RTL and the benches were written, and the interface note states each
one where it can be seen at the ports.

- A skip word is recognized only where a marker is due. Random payload holds the skip or marker pattern on
  some wire about once in 256 words, so recognizing them anywhere would break the lock.
- A word is a marker or a skip when every mapped wire shows the pattern. In frame lock, mapped wires that
  disagree there drop the lock.
- A wire's candidate holds only where most mapped wires (10 of 18) see the marker pattern, in its word and the
  word before or after, because the wires of one marker see it within two consecutive words. A marker pattern
  that the payload carries on a few wires, even in the same word of every frame, never locks a wire. Each wire
  registers its match, the count over the wires takes two register stages (groups of five, then their sum),
  and the vote reaches the wires four words after the word. A wire therefore takes its candidate at once as
  before, keeps the vote that arrives in the fourth word after it, and lets a candidate without the vote miss
  at its next marker position. Waiting for the vote before taking the candidate would have cost 12 flip-flops
  of queued offsets per wire, and dropping a candidate as soon as its vote fails would blind the wire for four
  words, so a false match in the last payload words of every frame would hide the marker from it for good. A
  false candidate costs its wire one frame, or two in payload word 63 (Pisgah-BoW interface, Alignment and
  frame lock).
- Frame lock is decided on locked wires only, in the word in which the last wire presents its marker. Markers
  spread over more than two words, or an early wire already below offset 8, is a failed alignment, counted in
  ``LOCK_LOSSES``. It sends on only the wires whose candidate's word had the marker pattern on fewer than 16
  mapped wires, the unmapped wire included, so that wires on the frame marker are not moved to a payload word
  that most wires share. When every mapped candidate's word had it on 16 or more, every wire hunts again after
  its own next marker. A wire sent on shows no lock from then on, so neither a later attempt nor a map change
  takes it for a placed wire. A payload word with the marker pattern on 16 or more wires in every frame can still
  hold the slice, as a payload of marker patterns would.
- In frame lock the unmapped wire is held in the slice's word from its second marker on, so that a map change
  finds it there. A marker of it one word early moves it back a word. A marker one word late moves the 18 mapped
  wires back a word instead, because a wire that lags 8 bits or more beyond mapped wires at offsets 8 to 15
  would need an offset of 16 or more. The moved wires repeat one word, which is not written, so the move costs
  one ``clk_slc`` cycle of latency and no data, where a window one byte longer would cost 152 flip-flops. A
  marker anywhere else sends the wire to hunt again. The three decisions are registers of their own, which
  every aligner combines with its ``slip`` and ``rehunt`` inputs, so that the paths from the vote into
  ``u_frame.slip`` and ``u_frame.rehunt`` gain no logic.
- Every placement and alignment decision is made with the map of one cycle, reaches the aligners in the next and
  reaches the aligned bytes two cycles after that, and frame lock is taken from the mapped wires before the
  unmapped wire's marker has been seen. The map in use (``u_config.u_receive.map``) therefore follows the taken
  map (``map_taken``) only while ``u_frame.placing`` is low. That signal is high in the cycle that takes frame
  lock or starts an alignment, and from a decision on the unmapped wire until its move or slip has reached the
  aligned bytes. Holding the transfer itself would have stretched ``sts_busy`` beyond its 6 to 8 core cycles, and
  deciding and applying with one registered map would still have let a change map the unmapped wire while it is a
  word off the slice. The map in use now changes in the second cycle after the transfer lands, one cycle later
  than before, for five flip-flops.
- A wire whose candidate misses, whose lock is lost, or which is sent to hunt again, resumes its hunt at the
  second word after its marker position. A wire locked on a payload word counts the skip word of the next gap
  as payload, so it misses one word before that payload word, and a hunt from the next word would take the
  same word at once and hold the slice out of lock. After a lost marker the next word is the header, which may
  carry the pattern in a free byte. Below offset 8 the window is already a word ahead of the aligned byte, so
  only a wire at offsets 8 to 15 holds off the word in between. A wire cannot tell a corrupted skip word from a
  corrupted marker, so after a corrupted skip word it passes over the marker as well and locks a frame later.
- A wire that carries the marker pattern in payload word 63 of every frame passes the vote there, because most
  wires see the marker in the next word, and locks one word ahead of the rest, exactly as a wire that leads by a
  word. A wire that leads by a word and carries the pattern in a free header byte shows the same two consecutive
  matches with most wires on the later one. Only the skip words tell the two apart, and that would need a memory
  per wire that the released layout lacks. The hunt therefore takes the earlier of two consecutive matches: it
  never takes a match in a word that follows one in which it was hunting and saw the pattern, so a hunt that
  starts between a marker and its header, after a reset or a missed candidate, passes over the header. The vote keeps counting the pattern in a word and the word before, because a wire that lags 8 bits or
  more beyond most wires presents its marker in the word after theirs. The interface note forbids the pattern in
  word 63 of every frame, and states what the partition does with it.
- A payload word with the marker pattern on every mapped wire in every frame, or in every payload word, is
  beyond what the partition can forward, and the interface note forbids it. Such a word differs from a marker
  only in its place relative to the header and the skip words, and rejecting it would need the same memory per
  wire. With 16 or 17 of the mapped wires the vote and the failed alignment still find the marker.
- Markers that arrive in the word after a failed alignment start no alignment of their own. A span of three
  words otherwise counted each attempt twice in ``LOCK_LOSSES``, once for the early wires and once for the
  last one, which presents its marker in the cycle after the failure.
- After a core reset alone the slice side stays in frame lock, and it writes into the elastic buffer again only
  from the sixth ``clk_slc`` cycle after it has seen the core side out of reset. Its pipeline from the pins to
  the entry is five cycles deep with the window's oldest byte, and a word still in it reached the pins before
  the core reset ended. From the ECO of release 1.2 on, the header check follows the same wait: a header counts
  only when the elastic buffer takes it, and a frame that the buffer did not take from its header on is no
  reference for the next header. Before, a header with an error that reached the pins just before the core reset
  ended could still be counted after it.
- An elastic-buffer overflow counts in ``OVERFLOWS`` and ``LOCK_LOSSES`` and restarts the hunt, so the top
  realigns.
- Every crossing freezes the peer first: each side stops sampling as soon as it sees the other side's reset,
  and the registers that the peer samples are cleared four cycles later, so a Gray position never jumps while
  it is being read.
- A map change onto a locked wire keeps frame lock, and the next header is not checked, so no frame that mixes
  two maps is judged. A change onto a wire that is not locked loses the lock, and the slice aligns again.
- A failed spare alone does not fail training, because no mapped wire is lost.
- ``STATUS.training_failed`` changes only when a training's result is stored. Up to release 1.4 a training's
  start also cleared it, and a slice reset that then cut the training short left it at 0 while the earlier
  training's failed flags and map stayed in use. Release 1.5 mends this with the second ECO (``eco2``), wired
  in metal alone (Metal fix of release 1.5).
- The partition registers its configuration inputs at its pins, so the top's wire to the farthest band has a
  cycle of its own.
- The top starts alignment only when all four partitions report frame lock. A slice that runs 28 words past
  its marker while another slice has not started restarts alignment silently once, so bring-up in skew never
  counts an error.
- The deskew lead check allows 28 words of write-count lead: the 24 words of skew allowed at the pins and 4 by
  which the elastic buffers' fill and their skip deletion move the write counts apart. With 24 it reported
  false deskew errors at 24 words of skew.
- The eight FIFOs share one write and one read position and one crossing, so that a ``clk_ser`` reset loses the
  same words on every lane, the lanes never drift apart, and every slot carries one block type on all lanes.
  The data or idle decision is one registered grant in ``clk_ser`` from the one synchronized write position,
  and the write enable is one in ``clk_core``. The synthesized netlist holds one copy of the write position
  synchronizer (16 flip-flops) and one grant flip-flop, and every later netlist must hold the same.
- The deskew macros skip the read on the edge that writes the entry at the read address, and their read data
  holds. The read pointer never uses that edge's data, and the kit's macro leaves such a read undefined. The
  enable is chosen by the advance decision through one multiplexer, as the read address is, so ``ren`` has the
  timing of ``raddr``.
- The slice wires are registered once more at the top, in the west strip on their slice clock, ahead of the
  partition's own input register. The top's port budgets then count from registers that its own tree reaches.
  Without them the slice data ports were timed against the ideal clock edge while the partition captured about
  240 ps of tree later at SS and 140 ps at FF, which left 608 inputs each needing that much hold delay. The
  register adds one cycle, 9 from the top's pins, within the 11 allowed, and the top's slice registers lead
  into each partition's first ``clk_slc`` chain, so no chain leaves its clock domain.
- A configuration frame's marker waits in the lane's hold register until its header is read, then is written
  or dropped with the frame, with no lasting delay.
- The packet CRC is checked over two cycles, because in one it is eleven XOR levels deep.
