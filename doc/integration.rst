Pisgah-BoW integration notes
============================

Pisgah-BoW is delivered to the chip as one hard block, ``pisgah_bow``, which holds four placed copies of the
hardened slice partition ``bow_slice``, eight deskew register files and eight rate-match FIFO register files.
Ports, formats and registers are defined in the interface note (Pisgah-BoW interface), and the plan with its
sizes and margins is in the specification.

These notes cover release 1.4, a new base revision of both levels with spare cells (the specification, Spare
cells and Base revision of release 1.4). The partition's netlist is synthesized again from the RTL with the
functional ECO ``eco/eco1.patch`` applied, so its function is release 1.2's and release 1.3's, and both levels
are laid out again from synthesis with spare cells designed in (``SPARES=1``, built in
``build/bow_slice_spares`` and ``build/pisgah_bow_spares``). The top keeps release 1.3's netlist, its compact
outline and its pins. The ports, their names, the behaviour at them, the pin shapes and both outlines are
therefore release 1.3's, so a chip floorplan built on release 1.3's abstracts takes release 1.4 unchanged. The
interface check (``make check-interface SPARES=1``, ``scripts/compare_lef.py``) compares each level's hand-off LEF
with release 1.3's ports, pin shapes and outline, committed in ``flow/interface``, and finds no difference.

Release 1.4 is signed off. ``make signoff RELEASE=1.4`` in a clean clone gives SIGNOFF PASS at both levels in both
modes (runs bow_slice-release-1.4 and pisgah_bow-release-1.4, record ``runs/release-1.4-run.rst``), ``make
own-checks SPARES=1`` passes at both levels, and ``signoff run --release`` passes on the same databases. Every
table below is from that run unless it names another. Run names refer to the run table and the records in
``runs/``. Release 1.3's notes are in the history of this file at its release commit (656aef3).

Release 1.5 mends ``STATUS.training_failed`` after a training that a slice reset cuts short (interface note,
Training) in metal alone on release 1.4's partition (Metal fix of release 1.5, below). Its ports, pins and
outlines are release 1.4's, its sign-off timing figures lie within 0.6 ps of release 1.4's, and of the hand-off
files only the partition's GDS, netlist, SPEF and views and the top's GDS change. ``make signoff RELEASE=1.5``
in a clean clone at 4edb31a built both levels, and ``signoff run --release`` on its databases gives SIGNOFF PASS at
both levels, and the own checks pass (runs bow_slice-release-1.5 and pisgah_bow-release-1.5, record
``runs/release-1.5-run.rst``). The command's sign-off step was run by hand, so release 1.5 was not signed off by
one ``make signoff`` run to its end. Its figures equal the tables below, which are release 1.4's, apart from those
that Metal fix of release 1.5 gives.

Release 1.6 mends three alignment faults of the partition (``eco/eco3.patch``; interface note, Alignment and
frame lock) and lays the partition out again from synthesis with release 1.4's settings and spare cells
(``REVISION=eco3``, built in ``build/bow_slice_eco3`` and ``build/pisgah_bow_eco3``; specification, Layout of
release 1.6). Its abstract equals release 1.4's byte for byte, so ports, pin shapes, outlines and the top's
floorplan stay as they are. The top keeps release 1.4's routed database, repaired on the new partition's views,
with a clock trim that brings every scheduled pin within 15 ps of its target at SS and at FF; the top's abstract
equals release 1.5's byte for byte too. Of the hand-off files, both levels' GDS, netlists, SPEF and Liberty
views change. In a clean clone, ``make signoff RELEASE=1.6`` built releases 1.4 and 1.5, release 1.6's two level
builds were started by hand with the commands that it runs, and ``signoff run --release`` and the own checks were
run by hand on their databases. Both levels give SIGNOFF PASS in both modes and the own checks pass (runs
bow_slice-release-1.6 and pisgah_bow-release-1.6, record ``runs/release-1.6-run.rst``), but release 1.6 was not
signed off by one ``make signoff`` run to its end. Its figures are in Release 1.6 below. The tables that follow
it are release 1.4's, unless they name another run.

Release 1.7 mends map changes that land while the slice takes frame lock or places the unmapped wire
(``eco/eco4.patch``; interface note, Alignment and frame lock). A map that the transfer brings then goes into use
once the placement has settled, a few ``clk_slc`` cycles later, and may do so a cycle or two after ``sts_busy`` has
fallen. The partition is laid out again from synthesis (``REVISION=eco4``, built in ``build/bow_slice_eco4`` and
``build/pisgah_bow_eco4``; specification, Layout of release 1.7). Its abstract has release 1.3's pins and
outline, and its obstructions lie inside release 1.4's, so ports, pin shapes, outlines and the top's floorplan
stay as they are. The top keeps release 1.4's routed database, repaired on the new partition's views, with every
scheduled pin within 15 ps of its target at SS and at FF, and its abstract equals release 1.4's byte for byte. Of
the hand-off files, both levels' GDS, netlists, SPEF and Liberty views and the partition's LEF change.
Release 1.7 is signed off: one ``make signoff RELEASE=1.7`` in a clean clone at b3cb998 whose build folder
started empty ran to its end, gave SIGNOFF PASS at both levels in both modes and passed the own checks (runs
bow_slice-release-1.7 and pisgah_bow-release-1.7, record ``runs/release-1.7-run.rst``); its databases equal the
development build's (runs bow_slice-eco4-dev and pisgah_bow-eco4-dev, record ``runs/release-1.7-dev-run.rst``).
``make handoff`` builds release 1.7 by default, into ``build/bow_slice_eco4/handoff`` and
``build/pisgah_bow_eco4/handoff``. Its figures are in Release 1.7 below, and in the README's table.

Release 1.7
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup at SS, functional
     - +16.0 ps at ``sts_lock`` (+29.0 ps register to register, ``u_config.u_receive.map[1]`` to
       ``u_config.u_receive.map[4]``)
     - +16.2 ps, ``u_deskew_ctrl.deskew_error`` to ``u_config.deskew_errors[3]``
   * - hold at FF, both modes
     - +8.7 ps, ``u_buffer.entry[1680]`` to ``u_buffer.entry[1422]/SI``
     - +7.8 ps, ``u_frame0.hold_pending`` to ``spare_encoder0_3_SDFHx1_flop0/SI``
   * - ``clk_core`` insertion and skew at SS
     - 119.3 ps, 11.7 ps
     - 336.6 ps, 51.0 ps (42.9 ps at FF); 364.4 ps and 57.9 ps through the hierarchy
   * - ``deskew_read`` pins (target 0 ps)
     -
     - -0.1 to +7.2 ps at SS, -9.9 to -2.3 ps at FF
   * - cells, spares
     - 20,447 placed, 436 of them spares
     - 18,929 placed (54 more than release 1.4), 940 of them spares
   * - IR drop, power at TT
     - 0.346%, 9.52 mW
     - 1.039%, 155.9 mW

Release 1.6
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup at SS, functional
     - +29.6 ps at ``sts_lock`` (+40.1 ps register to register, ``u_config.u_receive.map[4]`` to
       ``u_dbi.data[91]``)
     - +15.9 ps, ``u_config.dropped_event`` to ``u_config.config_dropped[3]``
   * - hold at FF, both modes
     - +7.7 ps, ``u_buffer.entry[1684]`` to ``u_buffer.entry[652]/SI``
     - +7.0 ps, ``u_lane0.word[46]`` to ``u_lane0.word[15]/SI``
   * - ``clk_core`` insertion and skew at SS
     - 122.4 ps, 11.7 ps
     - 342.8 ps, 48.5 ps (46.5 ps at FF); 379.4 ps and 55.8 ps through the hierarchy
   * - ``deskew_read`` pins (target 0 ps)
     -
     - +0.5 to +3.1 ps at SS, -13.0 to -1.5 ps at FF
   * - cells, spares
     - 20,378 placed, 436 of them spares
     - 19,066 placed (191 more than release 1.4), 940 of them spares
   * - IR drop, power at TT
     - 0.346%, 9.48 mW
     - 1.044%, 156.6 mW

Outline, pins and layers
------------------------

The top's die is 92.556 x 420.660 um (38,935 um2), release 1.3's compact outline, against 106.596 x 431.460 um
in releases 1.1 and 1.2. The partition's outline is 48.816 x 97.632 um in every release. Both levels keep
release 1.3's pins, so only the obstructions of the two abstracts differ from release 1.3's.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - signal routing
     - supply pins
     - signal pins
     - run
   * - ``pisgah_bow``
     - 92.556 x 420.660
     - M2 to M7
     - M7 straps over the whole core, 0.544 um wide at a pitch of 10.8 um a net, and one more strap of the other
       net over the west strip and over the deskew column (10 VDD, 9 VSS)
     - M4 on the west and east edges, M5 on the south edge
     - pisgah_bow-release-1.4
   * - ``bow_slice``
     - 48.816 x 97.632
     - M2 to M6
     - M6 straps, 18 shapes a net
     - M4 on the west and east edges
     - bow_slice-release-1.4

The four partitions stand in one column on the west side of the top, slice 0 at the south, 6.05 um apart, behind
a west strip of 3.24 um that holds the slice input registers, their port and hold buffers and the slice clock
muxes. East of each partition are its two deskew macros, an encoder segment of 10.8 um with its two lane
encoders and its read-pointer copy, and its two FIFO macros, so each slice's data crosses the block in one
band from the west edge to the east edge. The south strip is 3.24 um wide as placed. Configuration and status
sit in slice 0's band, in a box of 21.33 x 16.47 um under FIFO 0, and the status pins on the south edge are 6 to
17 um from their registers.

The pin positions below are the centres from the top's pin report of release 1.3 (run pisgah_bow-compact-dev2),
which the interface check holds release 1.4 to.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - position (um from the south-west corner)
   * - ``slcN_data[151:0]``
     - west
     - slice N's band, in wire order from south to north (slice 0 from y = 7.9 to 102.7, slice 3 from 318.9
       to 413.8)
   * - ``clk_slcN``, ``rst_slcN_n``
     - west
     - y = 57.5, 161.1, 264.8 and 368.5 for slices 0 to 3, the reset 0.6 um above its clock
   * - ``lnK_data[63:0]``, ``lnK_hdr[1:0]``
     - east
     - lanes 2N and 2N+1 below and above slice N's FIFO pair (lane 0 from y = 6.6, lane 7 up to 415.1)
   * - ``rst_ser_n``, ``clk_ser``, ``clk_core``, ``rst_core_n``
     - east
     - y = 209.4, 210.1, 210.8 and 211.5, in the channel between slices 1 and 2
   * - ``clk_test``, ``test_mode``, ``scan_en``
     - south
     - x = 2.0, 3.8 and 5.6
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - south
     - x = 7.1 to 30.3 and 31.5 to 54.7
   * - ``st_data``, ``st_lock``, ``st_aligned``, ``st_error``
     - south
     - x = 60.0 to 91.1

Clocks
------

Every functional clock enters at one pin and passes its test mux into its own tree. The chip's trees must
balance each pin against the insertion below, because the port budgets count from the mean clock arrival at
the block's port registers. The functional clocks are asynchronous to each other, and every crossing inside the
block is synchronized. Insertion is the clock arrival at the registers with the SDC's derates and the final
extracted parasitics, measured by the project's clock figures (``make own-checks SPARES=1``). Sink counts include
the spare flip-flops, which sit on their clock's tree like any register (Spare cells, below).

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - sinks
     - insertion at SS, mean (range)
     - insertion at FF, mean (range)
     - skew at SS, FF
   * - ``clk_core`` (top registers and macros)
     - 888 ps
     - 2,219
     - 322.0 ps (307.3 to 334.9)
     - 196.0 ps (171.7 to 213.8)
     - 46.5 ps, 45.1 ps (at most 60)
   * - ``clk_core`` (through the hierarchy)
     - 888 ps
     - 2,219 + 452 in each partition
     - latest 359.7 ps at a partition register
     - latest 223.1 ps
     - 60.0 ps, 51.4 ps (at most 100)
   * - ``clk_slc0`` to ``clk_slc3`` (slice input registers)
     - 888 ps
     - 158 each
     - 289.0 to 290.1 ps (287.0 to 292.1)
     - 170.4 to 171.3 ps (168.2 to 173.4)
     - 31.4 to 32.9 ps, 10.9 to 12.0 ps
   * - ``clk_slc0`` to ``clk_slc3`` (through the hierarchy, to the partition registers)
     - 888 ps
     - 158 + 3,615 each
     - latest 336.7 to 337.1 ps
     - latest 189.2 to 189.5 ps
     - 48.6 to 50.1 ps, 20.1 to 21.2 ps (at most 80)
   * - ``clk_ser``
     - 833 ps
     - 747
     - 211.5 ps (187.3 to 233.1)
     - 131.6 ps (109.2 to 151.8)
     - 45.9 ps, 42.6 ps
   * - ``clk_test``
     - 5,000 ps
     - every register, through the muxes
     - not measured
     - not measured
     - not measured

Insertion is limited to 350 ps per domain and to 600 ps for ``clk_core`` at partition registers. Inside each
partition ``clk_core`` takes 113.7 ps at SS (106.7 to 120.2) and ``clk_slc`` 219.3 ps (202.4 to 236.5). The
top's trees reach each partition's clock pins about that much earlier than the top's registers, with
``clk_core`` at 192.9 to 239.5 ps and ``clk_slcN`` at 100.2 to 100.6 ps at SS. The ``clk_core`` tree does this
because its register branch, with 2,219 sinks, is the deeper one. Each ``clk_slcN`` tree does it with delay
buffers that the tree stage puts ahead of the slice input registers' branch, since the builder's latency
balancing finds no timing path when it is given the clock muxes' nets (CTS-0179). Each partition's ``clk_core``
pin is driven by a BUFx8 beside it. The top's ``clk_core`` leaves are trimmed on each ECO round's extraction into
a 46 ps window (the specification, Clock trim on the routed top). From release 1.4 on, the trim counts the wire
of a lifted leaf once, from the new buffer to its sinks (``ECO_CLOCK_BUFFER_WIRE=sinks``), where release 1.3's
model counted that wire on both stages and read some leaves up to 38 ps late. The latest ``clk_core`` sink of the
top arrives at 334.9 ps, 15.1 ps inside the 350 ps (349.2 ps in release 1.3). The ECO stage checks
the clock figures on each rerouted round (``ECO_CHECK_CLOCK``), so a reroute that moves the sinks out of the
trim's window starts another round with its own trim.

The figures through the hierarchy add the partition's insertion to the arrival at its pin. One timing graph of
the top with the four partition netlists (``make flat-timing``) reads ``clk_core`` at 348.4 ps at the latest
partition register and 60.9 ps of skew at SS (218.6 ps and 51.9 ps at FF), and ``clk_slcN`` at 311.3 to 311.8 ps. The composed figure is the larger one because it counts the driver at each partition pin twice (the
verification notes, Flat timing). Clock slew at TT is at most 29.1 ps at the top and 37.6 ps in the partition,
against a limit of 60 ps.

Port budgets
------------

The budgets below are those of ``constraints/pisgah_bow.func.sdc`` and ``constraints/pisgah_bow.shift.sdc``,
which sign-off holds to the limits in ``signoff/pisgah_bow.limits.toml`` and, for release 1.4,
``signoff/pisgah_bow_spares.toml``. A BUFx4_ASAP7_75t_R drives each input and 5 fF loads each output.
Uncertainty is 25 ps for setup and 8 ps for hold on all clocks, with 5% early and late derates on cells and
nets and 10% on the register files.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional mode
     - shift mode
   * - ``slcN_data``
     - ``clk_slcN``
     - input, 355 ps max, 0 min
     - the same against ``clk_test_slcN``
   * - ``lnK_data``, ``lnK_hdr``
     - ``clk_ser``
     - output, 375 ps max, 0 min
     - the same against ``clk_test_ser``
   * - ``st_*``
     - ``clk_core``
     - output, 445 ps max, 0 min
     - the same against ``clk_test_core``
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 200 ps max, 0 min
     - 1,500 ps max, 0 min, against the chain's branch of ``clk_test``
   * - ``rst_*``
     - none
     - 444 ps from the pin to every reset synchronizer, no hold check
     - 2,500 ps, no hold check

The committed SDCs take their clock references from ``at_mean_arrival`` in the sign-off tool's SDC procedures
(``/opt/signoff/sdc.tcl``). Before the tree it gives the plain clock, and after it the clock with the port
register nearest the mean arrival as its reference. A chip flow needs neither these procedures nor any edit of
the constraints. The hand-off SDCs (Hand-off files, below) are plain SDC in which each port delay already
names the register that ``at_mean_arrival`` chose on the layout as its ``-reference_pin``, so a timer reads them
as they are, with the block's netlist and SPEF. A flow that reads the block through its Liberty views times
the ports from the views' arcs, which already carry the insertion.

Sign-off also holds each clock's port registers near their mean arrival. In run pisgah_bow-release-1.4 the
farthest lies 22.1 ps from the mean for ``clk_ser`` (at most 41.7 ps) and 9.8 ps for ``clk_core`` (at most
44.4 ps) at SS, and at most 2.1 ps for each ``clk_slcN``.

The partition's own budgets stand inside the top and matter only for flat analysis: ``sl_data`` 400 ps,
``eb_*`` 120 ps max and -45 ps min into 10 fF, ``cfg_*`` 470 ps, ``sts_*`` 600 ps, and the scan ports 500 ps
in functional mode and 1,800 ps in shift (``constraints/bow_slice.*.sdc``). The scan budgets leave 300 ps for
the top's repeated wire to the farthest partition. The output setup slack of the top is +97.4 ps at SS, at the
scan outputs from ``u_slice3/scan_out[3]`` to ``scan_out[15]`` (+86.4 ps in release 1.3), and its output hold
slack +36.2 ps at FF, at ``ln5_data[53]``, in both modes.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a three-flop
synchronizer in its own clock. The resets may be asserted at any time, alone or together, and released in any
order. What each reset alone clears is given in the interface note (Pisgah-BoW interface, Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
     - released for the domain
   * - ``rst_core_n``
     - ``clk_core``, every partition's core side
     - 10 ns with every clock running
     - on the third rising ``clk_core`` edge after the pin rises
   * - ``rst_slc0_n`` to ``rst_slc3_n``
     - partition N's slice side
     - 10 ns with every clock running
     - on the third rising ``clk_slcN`` edge
   * - ``rst_ser_n``
     - FIFO read side and PCS transmit
     - 10 ns with every clock running
     - on the third rising ``clk_ser`` edge

The 10 ns are long enough for the domain's synchronizer, its own pipelines and the flush synchronizers of its
peers to see the reset. The chip must keep to them, because two of the block's handshakes rely on them (Open
misses, below). Bring-up has one order that matters. A core reset clears the wire maps, so the far end must be
reset with it, and the two ends' releases must lie within 2,000 words of each other so that the far end's
PRBS-15 training covers every checker's window. In ``test_mode`` the synchronizers pass the reset pins straight
through.

Test mode and scan
------------------

``test_mode`` is static. At 1 every clock mux selects ``clk_test`` (200 MHz, 5,000 ps) and the reset
synchronizers are bypassed, and the functional clocks must be held low. With ``scan_en`` at 1 every scan
flip-flop takes its scan input and every clock gate is enabled. Only shift is timed. A capture cycle in test
mode is not part of the sign-off.

Each chain stays in one clock tree, so shift crosses no tree and needs no lockup latch. The kit's scan
flip-flops have an inverting output, so a chain's output is its input after its length in ``clk_test`` cycles,
inverted when the chain holds an odd number of inversions. The lengths are from the scan shift simulation on
the final netlists of release 1.4 (``make own-checks SPARES=1``), which shifted all 20 chains without error. It
counts 19,794 scan flip-flops, all in chains, and 96 sequential cells outside them (30 reset synchronizer
flip-flops, the 10 spare DFFASRHQNx1 beside them and 56 clock gates). The spare scan flip-flops (two in every
group) lengthen the chains against release 1.3: each partition's chain 0 by 11 and chains 1 to 3 by 25 in all,
each slice's lead-in by 6 and the top's own chains by 9 to 27. Twelve chains change the sense of their output
against release 1.3: chains 0 and 2 of every partition and the top's four chains.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bit
     - chain
     - tree in shift
     - flip-flops
     - output
   * - 0
     - partition 0, chain 0
     - ``clk_test_core``
     - 448
     - as shifted in
   * - 1
     - slice 0 input registers, then partition 0, chain 1
     - ``clk_test_slc0``
     - 1,359
     - inverted
   * - 2
     - partition 0, chain 2
     - ``clk_test_slc0``
     - 1,203
     - inverted
   * - 3
     - partition 0, chain 3
     - ``clk_test_slc0``
     - 1,207
     - inverted
   * - 4
     - partition 1, chain 0
     - ``clk_test_core``
     - 448
     - as shifted in
   * - 5
     - slice 1 input registers, then partition 1, chain 1
     - ``clk_test_slc1``
     - 1,359
     - inverted
   * - 6
     - partition 1, chain 2
     - ``clk_test_slc1``
     - 1,203
     - inverted
   * - 7
     - partition 1, chain 3
     - ``clk_test_slc1``
     - 1,207
     - inverted
   * - 8
     - partition 2, chain 0
     - ``clk_test_core``
     - 448
     - as shifted in
   * - 9
     - slice 2 input registers, then partition 2, chain 1
     - ``clk_test_slc2``
     - 1,359
     - inverted
   * - 10
     - partition 2, chain 2
     - ``clk_test_slc2``
     - 1,203
     - inverted
   * - 11
     - partition 2, chain 3
     - ``clk_test_slc2``
     - 1,207
     - inverted
   * - 12
     - partition 3, chain 0
     - ``clk_test_core``
     - 448
     - as shifted in
   * - 13
     - slice 3 input registers, then partition 3, chain 1
     - ``clk_test_slc3``
     - 1,359
     - inverted
   * - 14
     - partition 3, chain 2
     - ``clk_test_slc3``
     - 1,203
     - inverted
   * - 15
     - partition 3, chain 3
     - ``clk_test_slc3``
     - 1,207
     - inverted
   * - 16
     - top, configuration and status to lane 1
     - ``clk_test_core``
     - 731
     - inverted
   * - 17
     - top, lanes 1 to 4
     - ``clk_test_core``
     - 731
     - inverted
   * - 18
     - top, lanes 4 to 7
     - ``clk_test_core``
     - 729
     - inverted
   * - 19
     - top, PCS transmit
     - ``clk_test_ser``
     - 735
     - inverted

The lead-in from each slice's input registers into its partition's ``scan_in[1]`` is stitched after placement.
Sign-off's equivalence checks therefore hold that partition pin at 0, and only the scan shift simulation
checks the lead-in.

Power
-----

The block has one supply, VDD at 0.7 V nominal, and one ground, VSS. The partition's grid runs to M6 with its
pins on M6, and the top joins them from its M7 straps, which are the block's supply pins. The register files
are joined from M5 straps at 1.08 um over their M4 rails. The static IR-drop limit of 3% per rail is shared as
1% inside a partition and 2% in the top's grid, because the drops of the two levels add. Both figures are taken
with ideal supplies on the M7 pins, so the chip grid's own drop to the block's straps is outside them and must
be kept by the chip. The register files count 2 mW for each deskew macro and 3 mW for each FIFO macro.

.. list-table::
   :header-rows: 1

   * - level
     - IR-drop limit
     - VDD
     - VSS
     - power at TT (sign-off)
     - run
   * - ``bow_slice``
     - 1%
     - 0.311% at ``clkbuf_leaf_9_clk_core``
     - 0.332% at ``output1075``
     - 9.45 mW on the partition bench
     - bow_slice-release-1.4
   * - ``pisgah_bow``
     - 2%
     - 1.038% at ``clktrim_475851``
     - 0.729% at ``clkleaf_buffer_u_fifo3_u_ram_u_macro_rclk``
     - 155.8 mW on the top workload, 140.8 mW of it the blocks as their Liberty and the macro figures state
     - pisgah_bow-release-1.4

The top's worst VDD drop is at a clock trim buffer in slice 2's band (80.5, 258.9 um), and its worst VSS drop
at the leaf buffer of FIFO 3's read clock in slice 1's band (80.5, 163.1 um). With the partition's drop they
give at most 1.35% per rail against the 3%. The spare gates' inputs are tied, so the workload does not switch
them, while the spare flip-flops are clocked like any register. The power and IR-drop figures of the top are estimates, because the register
files and the partitions count only as their Liberty and the macro figures state, and the activity comes from a
simulation without cell delays, which leaves out glitch power.

Register files
--------------

The register files are the kit's ``fakeregfile_64x64`` and ``fakeregfile_128x64``. Their Liberty is
typical-only (218 ps clock to data, 50 ps setup and hold), and we time them at SS and FF with that view and a
10% derate early and late. Every figure that rests on them is an estimate: the top's setup and hold slack, the
deskew read and FIFO paths, the skew schedule's offsets, the flat timing, power and IR drop. The top's sign-off
also times each partition by its Liberty views rather than its netlist, so the top's slack is an estimate on
that count too. Flat timing is the check across both levels. The top's Liberty views do not rest on the register
files, because every port arc of the block starts or ends at a register. The macros have no layout in the kit,
so their cells in the top's GDS are empty, and DRC and LVS took them as their LEF pins. A chip GDS needs
register-file layouts of the same outline and pins in those cells.

Skew schedule
-------------

Offsets are held within 15 ps of their targets. The top of release 1.4 derives its targets again from a routed
database with propagated clocks and its extraction (``make measure-skew-candidates LEVEL=pisgah_bow SPARES=1``
on run pisgah_bow-spares-dev2, whose routed database is the release's), as the worst setup slack at SS and hold
slack at FF on the paths that each candidate group captures and launches. All setup figures are positive, and
the hold figures are thin, so an offset would spend hold margin that no setup path needs. All targets therefore
stay at 0 ps, and no setup slack is gained or hold margin spent by design. The schedule file
(``flow/pisgah_bow_spares.skew.csv``) lists one group, ``deskew_read``, which the project's clock script
measures and fails when its offset lies more than 15 ps from its target. The slack figures are from run
pisgah_bow-spares-dev2 and the achieved offsets from run pisgah_bow-release-1.4. All are estimates, since they
rest on the register files' typical view.

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - paths served
     - setup at SS into / out of
     - hold at FF into / out of
     - target
     - achieved at SS, FF
   * - ``deskew_read``
     - ``u_deskew*.u_ram_*.u_macro/rclk``, 8 pins
     - read pointer into ``raddr_in`` and ``ren_in``, read data into the lane encoders
     - +153.1 / +214.6 ps
     - +20.2 / +153.8 ps
     - 0 ps
     - -1.9 ps (pins -12.2 to 5.1), -11.3 ps (pins -24.3 to -5.2)
   * - read-pointer copies
     - ``u_deskew_ctrl.u_pointerN`` registers
     - write counts into ``ready``, the pointer loop
     - +67.1 / +119.5 ps
     - +11.8 / +11.8 ps
     - 0 ps (not in the schedule file)
     - balanced with the domain
   * - encoder capture
     - ``u_laneN.word`` registers
     - read data into the lane encoders
     - +551.6 / +550.0 ps
     - +8.3 / +8.3 ps
     - 0 ps (not in the schedule file)
     - balanced with the domain
   * - FIFO write
     - ``u_fifoN.u_ram.u_macro/wclk``
     - scrambled blocks into the FIFO macros
     - +177.8 ps into
     - +8.8 ps into
     - 0 ps (not in the schedule file)
     - balanced with the domain

The tree stage, which judges on placement estimates, left the ``deskew_read`` pins 29.6 ps late on average,
after three moves of late pins and four buffers on early ones. After the clock trim on the routed top the group
lies at -1.9 ps at SS and -11.3 ps at FF (+12.5 and +0.7 ps in release 1.3). At SS that is 13.1 ps inside the
15 ps, at FF 3.7 ps, short of the release's aim of 5 ps. The trim judges the window at SS only, and its changes
move the read clocks' leaves earlier at FF than the rest of the domain (Open misses, below).

Hold buffers
------------

Hold buffers are measured by the project's script (``make measure``, ``scripts/layout_figures.py
hold_buffers``). A hold buffer is a cell that hold repair inserted after the tree, at global route or in the ECO
(``hold<N>``, ``eco_hold<N>``), and at the top also a delay cell put on the input branch of a register file
(``load_hold_<N>``). Port buffers, placement repair buffers and clock cells are not counted, and each level
counts only the standard cells placed at that level.

.. list-table::
   :header-rows: 1

   * - level
     - hold buffers
     - area
     - share of standard-cell area, with the spares and without
     - limit
     - run
   * - ``bow_slice``
     - 1,989 BUFx2
     - 145.0 um2 of 3,149.0 um2 (3,094.4 um2 without the spares)
     - 4.60%, 4.69%
     - under 8%
     - bow_slice-release-1.4
   * - ``pisgah_bow``
     - 1,775 (798 ``hold``, 977 ``load_hold``), HB1xp67 to HB4xp67
     - 151.7 um2 of 2,806.6 um2 (2,689.2 um2 without the spares)
     - 5.40%, 5.64%
     - under 10%
     - pisgah_bow-release-1.4

The project's measurement judges the share without the spares, the larger of the two. Release 1.3 had 2,077 hold
buffers (151.4 um2, 4.87%) in the partition and 1,760 (150.5 um2, 5.58%) at the top.

Spare cells
-----------

From release 1.4 on, both levels carry groups of spare cells for a fix made in metal alone. Every group holds the
same 24 cells: 21 spares (INVx1 3, NAND2x1 2, NOR2x1 2, NAND3x1 2, NOR3x1 2, AOI21x1, OAI21x1, AOI22x1, XOR2x2,
XNOR2x2, AO22x1 as a two-input multiplexer, BUFx2, BUFx4, TIEHIx1 and TIELOx1), two SDFHx1 scan flip-flops and
the group's own TIELOx1, which holds every spare input and the flip-flops' data inputs low. Spare outputs are
open. The group nearest each reset synchronizer also holds one DFFASRHQNx1 on the synchronizer's clock, with its
set and reset on a TIEHIx1 of the group's own.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - where
     - cells, area
     - spare flip-flops
     - every register within (limit, measured)
   * - ``bow_slice``
     - 18
     - three columns and six rows over the core
     - 436 cells, 54.6 um2, 1.7% of the level's standard-cell area
     - 25 SDFHx1 on ``clk_slc``, 11 on ``clk_core``, 2 DFFASRHQNx1
     - 18 um of a spare of every kind, at most 17.2 um
   * - ``pisgah_bow``
     - 39
     - three a band in the west strip, four in each band's encoder segment, one under and one over each FIFO
       pair, one at the deskew control between slices 1 and 2, two in the configuration and status box
     - 940 cells, 117.4 um2, 4.2% of the level's standard-cell area
     - 24 SDFHx1 on the ``clk_slcN``, 27 on ``clk_core``, 27 on ``clk_ser``, 2 DFFASRHQNx1
     - 22 um of a spare of every kind, at most 21.2 um

With its four partitions the block holds 2,684 spare cells in 336.0 um2. The reach is the distance from every
register to the nearest spare of each kind, measured by the floorplan check on the placed database
(``scripts/check_floorplan.py``, item ``spares``), which also holds the count and mix of every region to the plan.

Spare cells are named ``spare_<group>_<cell>_<index>``, the flip-flops ``spare_<group>_SDFHx1_flop<index>``, the
synchronizer spares ``spare_<group>_DFFASRHQNx1_sync0`` and the group's tie ``spare_<group>_tie_lo`` (net
``spare_<group>_lo``). The gates, ties and tie nets are dont-touch in the databases. The spare flip-flops are on
their clock's tree, past the top's test multiplexers, and on the scan chains of their clock, so the chains'
lengths in the hand-off netlists count them.

A metal fix wires the spares that it uses with signal routing on M2 and above, through V1 and above, and lifts
their inputs off the group's tie net. Cells, their M1 shapes, taps and fill stay where they are. Unused inputs of a
spare gate that the fix uses go to a spare TIELOx1 or TIEHIx1 of the same group. A spare flip-flop keeps its clock
and its scan connections and takes the fix's net on its data input in place of the tie, so it stays tested by the
chains. The fix's own sign-off keeps the base layers with ``[frozen]`` on the released database.

Metal fix of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 uses one spare of the partition, in each of its four copies, and none of the top's.

.. list-table::
   :header-rows: 1

   * - level
     - spares used
     - change
     - layers changed
     - spares left
   * - ``bow_slice``
     - ``spare_c2r0_TIEHIx1_19`` (group c2r0)
     - drives ``_26279_/B`` over the new net ``eco2_launch_hold`` in place of ``_12900_``
     - M2 to M6 and vias V1 to V5 (68 nets rerouted by sign-off's count), no M1 shape, cell, fill or tap
     - 435 of 436; group c2r0 has no TIEHIx1 left, and the next lie in groups c1r0 (14.7 um) and c2r1 (17.2 um)
   * - ``pisgah_bow``
     - none
     - none; the top's database is release 1.4's
     - none
     - 940 of 940

A chip that takes release 1.5 takes the partition's new GDS inside the top's and needs no other change.

Hand-off files
--------------

``make handoff`` gathers both levels of the release that ``RELEASE`` names, the partition first. The default is
release 1.4, whose folders are ``build/bow_slice_spares/handoff/`` for the partition and
``build/pisgah_bow_spares/handoff/`` for the top. One level alone is gathered with ``make handoff LEVEL=...
SPARES=1``. Each folder holds the files below with a ``SHA256SUMS`` list. The top's folder describes the block.
The partition's folder is needed only for flat analysis, because the top's GDS already contains the partition's.
Nothing in these folders is committed. Releases 1.1, 1.2 and 1.3 stay buildable with ``RELEASE=1.1``,
``RELEASE=1.2`` and ``RELEASE=1.3``, and their hand-off folders are ``build/<level>/handoff``,
``build/<level>_eco1/handoff`` and, for release 1.3's top, ``build/pisgah_bow_compact/handoff``.

The SDC of each mode is plain SDC, which a timer reads without the sign-off tool's procedures. OpenSTA's
``write_sdc`` and ``flow/scripts/handoff_sdc.tcl`` write it from the level's final database and SPEF, read at SS
and FF together, so every port delay names the register that ``at_mean_arrival`` chose on the layout as its
``-reference_pin``, and every case analysis and exception keeps its reason from the committed SDC as a comment.
``make handoff`` then reads each file in a plain OpenSTA session with the hand-off netlist, SPEF and Liberty (at
the top also the register files' and the partition's) and fails unless the file reads without a message and
gives every endpoint and port the setup and hold slack at SS and FF that the committed SDC gives in the flow's
session (``flow/scripts/handoff_sdc_check.tcl``, with bad inputs under ``tests/cases/handoff_sdc_*`` in CI).
This check passed for both modes of both folders.

Every file of both levels is new in release 1.4, since both levels are laid out again. The LEFs keep release
1.3's ports, pin shapes and outlines (the interface check, above), and their obstructions are the new layouts'.
The netlists hold the spare cells, which a netlist comparison against release 1.3 finds as added instances, and
their chains hold the spare flip-flops.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - written by
     - run
   * - ``<level>.gds``
     - layout, the kit's cells merged in (the top with the partition's GDS)
     - ``make final``, the platform's DEF to GDS script
     - bow_slice-release-1.4 and pisgah_bow-release-1.4
   * - ``<level>.lef``
     - abstract with pins, obstructions on every used layer, and supply straps
     - ``make views``, ``write_abstract_lef`` in the SS session
     - as the GDS
   * - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model per corner, one session a corner, from the routed database and its SPEF with the
       functional SDC less its driving cells
     - ``make views``, ``write_timing_model``
     - as the GDS
   * - ``<level>.v``
     - final netlist, the partitions as instances of ``bow_slice`` at the top
     - ``make final``, ``write_verilog``
     - as the GDS
   * - ``<level>.rcx_patterns.spef``
     - parasitics of the final layout
     - ``make final``, ``extract_parasitics`` with the kit's ``rcx_patterns.rules``
     - as the GDS
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of both modes in plain SDC, with each port delay's reference register and each exception's reason
     - ``make handoff``, ``write_sdc`` completed by ``flow/scripts/handoff_sdc.tcl``
     - the GDS's databases with the committed SDC of the hand-off commit

The ASAP7 kit has one set of extraction rules (``rcx_patterns.rules``) and no corner variants, and sign-off
also extracts every corner with that one set. Each level therefore has one SPEF, named after the rule set, and
it serves SS, TT and FF alike. The slow and fast corners differ in their cells only.

Open misses
-----------

No check of either level of release 1.7 misses. ``signoff/pending`` lists the alignment cases that releases up to
1.5 fail, and the two ``deskew_read`` pins of releases 1.4 and 1.5 that miss the own clock check at FF. Release 1.6
has the fault that release 1.7 mends, which its own bench does not reach. The margins below are the thin ones of
release 1.7, with the weaknesses that concern integration. Timing figures of the top are estimates (Register
files, above).

- A map written while the slice takes frame lock or places the unmapped wire goes into use a few ``clk_slc``
  cycles after the transfer, and can do so a cycle or two after ``sts_busy`` has fallen. A controller that
  writes ``CONTROL`` and reads the forwarded stream at once should allow for it.
- The partition's setup slack is +16.0 ps at SS at ``sts_lock`` and +29.0 ps register to register, where the map
  in use's enable, the hold, now ends the worst path. Its hold slack is +8.7 ps at FF.
- The top's setup slack is +16.2 ps at SS, and its hold slack +7.8 ps at FF in both modes.
- The top's ``clk_core`` skew is 51.0 ps at SS against 60, and 59.1 ps in flat timing at the partition registers.
- The read clock of ``u_deskew0.u_ram_hi`` lies 9.9 ps early at FF, 5.1 ps inside its 15 ps window (+7.2 ps at
  SS). Its path loses more from SS to FF than the domain's mean.

The other weaknesses follow, with release 1.4's margins first:

- Release 1.4's top setup slack is +19.5 ps at SS, from ``u_deskew3.write_count[3]`` to
  ``u_deskew_ctrl.u_pointer0.ready[3]``.
- Release 1.4's top hold slack is +5.1 ps at FF in both modes, from ``u_frame2.shift`` to ``u_deskew2.write_count[0]/SI``,
  and the flat timing of the top with the four partition netlists reads +5.1 ps.
- Release 1.4's partition setup slack is +35.4 ps at SS, at its status output ``sts_busy`` (+40.1 ps register to
  register, from ``u_config.u_receive.map[3]`` to ``u_dbi.data[87]``), against +1.2 ps in release 1.3. Its hold
  slack is +8.7 ps at FF in both modes.
- Release 1.4's top ECO stage needed two rounds in the release run, release 1.6's three (``runs/release-1.6-dev-run.rst``) and release 1.7's one. The first round met timing in both modes, but its
  reroute moved ``clk_core`` sinks that its trim had placed out of the trim's window (skew 67.6 ps at SS against
  60), and the second round's trim on the rerouted extraction brought it to 46.5 ps (``runs/release-1.4-run.rst``).
- Mutant 105 of the top survives (``rtl/top/fifo_ctrl.sv:101``, ``!read_hold_seen`` stuck at 0). We hold it
  equivalent only while each core reset lasts its 10 ns with all clocks running, by reasoning and a sweep
  and not by a proof (the verification notes, Open items). The partition's error-event flushes rely on the
  same rule, and a shorter reset could add a false count.
- Mutants 12 and 17 of the partition survive (``sync_2ff.sv:12`` in ``u_config.u_sequence_event``, and
  ``prbs_check.sv:87`` on wire 9). We hold both equivalent in the states reachable after reset (the
  verification notes, Cases of the partition's functional ECO). The partitions of releases 1.6 and 1.7 also leave mutant 91
  (``!enable`` in wire 16's aligner), which no case reaches and which is not proved unreachable (the
  verification notes, Open items).
- The far end must not send the marker pattern in payload word 63 of every frame on one wire, nor on every
  mapped wire in one payload word of every frame. The wires cannot tell such a word from a marker, and the
  interface note states the outcome (Pisgah-BoW interface, Alignment and frame lock).
- The crossing inside each FIFO macro, written on ``clk_core`` and read on ``clk_ser``, is not seen by sign-off's
  crossings check, which stops at the macro's pins. Only the benches cover it.
- Sign-off's DRC deck ran on 86 of the top's 430 windows and on 36 of the partition's 50, and the remaining
  windows were not checked. LVS traced the GDS's metal and vias to the cells' pins, because the kit has no LVS
  deck, and no device was extracted. At the top each partition was traced to its pins and not checked inside.
- The spares have served one metal fix, release 1.5's tie-high. A fix that needs spare gates has not been built,
  and its use rests on the plan (the specification, Spare cells) and on the floorplan check's reach and mix.
  The partitions of releases 1.6 and 1.7 have their spares placed afresh, all 436 unused.
