Pisgah-BoW integration notes
============================

Pisgah-BoW is delivered to the chip as one hard block, ``pisgah_bow``, which holds four placed copies of the
hardened slice partition ``bow_slice``, eight deskew register files and eight rate-match FIFO register files.
Ports, formats and registers are defined in the interface note (Pisgah-BoW interface), and the plan with its
sizes and margins is in the specification. The figures below come from the second-pass runs at commit 6a63289
(``runs/runs.csv``) unless a row names another source.

The block is not signed off. The partition gives SIGNOFF PASS and the top SIGNOFF OPEN, and every open miss is
listed at the end of these notes.

Outline, pins and layers
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - signal routing
     - supply pins
     - signal pins
   * - ``pisgah_bow``
     - 106.596 x 431.460
     - M2 to M7
     - M7 straps over the whole core, 0.544 um wide, 10.8 um pitch a net
     - M4 on the west and east edges, M5 on the south edge
   * - ``bow_slice``
     - 48.816 x 97.632
     - M2 to M6
     - M6 straps, 18 shapes a net
     - M4 on the west and east edges

The four partitions stand in one column on the west side of the top, slice 0 at the south, 6.05 um apart. East
of each partition are its two deskew macros, its two lane encoders and its two FIFO macros, so each slice's data
crosses the block in its own band from the west edge to the east edge.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - position (um from the south-west corner)
   * - ``slcN_data[151:0]``
     - west
     - slice N's band, in wire order from south to north (slice 0 from y = 18.7 to 113.5, slice 3 from 329.7
       to 424.6)
   * - ``clk_slcN``, ``rst_slcN_n``
     - west
     - y = 68.3, 171.9, 275.6 and 379.3 for slices 0 to 3, the reset 0.6 um above its clock
   * - ``lnK_data[63:0]``, ``lnK_hdr[1:0]``
     - east
     - lanes 2N and 2N+1 below and above slice N's FIFO pair (lane 0 from y = 17.4, lane 7 up to 425.9)
   * - ``rst_ser_n``, ``clk_ser``, ``clk_core``, ``rst_core_n``
     - east
     - y = 220.2, 220.9, 221.6 and 222.3, between the bands of slices 1 and 2
   * - ``clk_test``, ``test_mode``, ``scan_en``
     - south
     - x = 3.8, 9.2 and 14.6
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - south
     - x = 17.9 to 41.1 and 42.3 to 65.5
   * - ``st_data``, ``st_lock``, ``st_aligned``, ``st_error``
     - south
     - x = 70.9 to 105.0

Clocks
------

Every functional clock enters at one pin and passes its test mux into its own tree. The chip's trees must
balance each pin against the insertion below, because the port budgets count from the mean clock arrival at
the block's port registers. The functional clocks are asynchronous to each other, and every crossing inside the
block is synchronized. Insertion is the clock arrival at the registers with the SDC's derates and the final
extracted parasitics, measured by the project's clock figures (``make measure``).

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - sinks
     - insertion at SS, mean (range)
     - insertion at FF, mean (range)
     - skew at SS, FF
   * - ``clk_core`` (top registers)
     - 888 ps
     - 2,191
     - 323.0 ps (306.3 to 342.8)
     - 191.3 ps (173.7 to 211.7)
     - 53.5 ps, 44.7 ps (at most 60)
   * - ``clk_core`` (through the hierarchy)
     - 888 ps
     - every top and partition ``clk_core`` register
     - latest 364.2 ps at a partition register
     - latest 222.8 ps
     - 58.0 ps, 49.1 ps (at most 100)
   * - ``clk_slc0`` to ``clk_slc3`` (slice input registers)
     - 888 ps
     - 152 each
     - 291.8 to 292.6 ps (289.7 to 295.4)
     - 170.8 to 171.5 ps (169.0 to 173.8)
     - 40.3 to 40.9 ps, 16.9 to 17.3 ps
   * - ``clk_slc0`` to ``clk_slc3`` (through the hierarchy, to the partition registers)
     - 888 ps
     - 152 + 3,589 each
     - latest 340.6 to 341.0 ps
     - latest 194.2 to 194.4 ps
     - 50.2 to 50.8 ps, 24.8 to 25.2 ps (at most 80)
   * - ``clk_ser``
     - 833 ps
     - 719
     - 213.5 ps (192.3 to 243.4)
     - 131.4 ps (111.7 to 157.9)
     - 51.1 ps, 46.2 ps
   * - ``clk_test``
     - 5,000 ps
     - every register, through the muxes
     - not measured
     - not measured
     - not measured

Inside each partition ``clk_core`` takes 110.2 ps at SS (103.8 to 114.7) and ``clk_slc`` 227.1 ps (217.1 to
237.0). The top's trees reach each partition's clock pins that much earlier than its own registers: the
``clk_core`` tree because its register branch, with 2,191 sinks, is the deeper one, and each ``clk_slcN`` tree
by the delay buffers that the tree stage puts ahead of the slice input registers' branch (8 a slice), since
the builder's latency balancing finds no timing path when it is given the clock muxes' nets (CTS-0179). Each
partition's ``clk_core`` pin is driven by a BUFx8 of its own beside it, and the top's ``clk_core`` leaves are
trimmed on the routed extraction into a 46 ps window (specification, "Clock trim on the routed top"). The
figures through the hierarchy add the partition's own insertion to the arrival at its pin. One timing graph of
the top with the four partition netlists (``make flat-timing``) reads ``clk_core`` at 353.2 ps at the latest
partition register and 54.7 ps of skew at SS, and ``clk_slcN`` at 315.0 to 315.5 ps. Figures are from release 1.1
(runs bow_slice-release-1.1 and pisgah_bow-release-1.1, ``make own-checks``).

Port budgets
------------

The budgets below are those of ``constraints/pisgah_bow.func.sdc`` and ``constraints/pisgah_bow.shift.sdc``,
which sign-off holds to the limits in ``signoff/pisgah_bow.limits.toml`` and ``signoff/pisgah_bow.toml``. Every
input is driven by a BUFx4_ASAP7_75t_R and every output loads 5 fF. Uncertainty is 25 ps for setup and 8 ps for
hold on every clock, with 5% early and late derates on cells and nets and 10% on the register files.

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

The SDC takes its clock references from ``at_mean_arrival`` in the sign-off tool's SDC procedures
(``/opt/signoff/sdc.tcl``), which gives the plain clock before the tree and the clock with the registers' mean
arrival as a reference after it. A chip flow without those procedures must replace each call by ``-clock`` of the
same clock and read the block through its Liberty views, which already carry the insertion.

The partition's own budgets stand inside the top and matter only for flat analysis: ``sl_data`` 400 ps,
``eb_*`` 120 ps max and -45 ps min into 10 fF, ``cfg_*`` 470 ps, ``sts_*`` 600 ps, and the scan ports 500 ps
in functional mode and 1,800 ps in shift (``constraints/bow_slice.*.sdc``). The scan budgets leave 300 ps for
the top's repeated wire to the farthest partition, where the closing top took 276 ps.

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
peers to see the reset. Bring-up has one order that matters. A core reset clears the wire maps, so the far end must be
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
the final netlists of release 1.1 (``make sims``), which shifted every chain without error. It counts 19,572 scan flip-flops,
all in chains, and 86 sequential cells outside them (30 reset synchronizer flip-flops and 56 clock gates).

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
     - 437
     - inverted
   * - 1
     - slice 0 input registers, then partition 0, chain 1
     - ``clk_test_slc0``
     - 1,345
     - inverted
   * - 2
     - partition 0, chain 2
     - ``clk_test_slc0``
     - 1,194
     - as shifted in
   * - 3
     - partition 0, chain 3
     - ``clk_test_slc0``
     - 1,199
     - inverted
   * - 4
     - partition 1, chain 0
     - ``clk_test_core``
     - 437
     - inverted
   * - 5
     - slice 1 input registers, then partition 1, chain 1
     - ``clk_test_slc1``
     - 1,345
     - inverted
   * - 6
     - partition 1, chain 2
     - ``clk_test_slc1``
     - 1,194
     - as shifted in
   * - 7
     - partition 1, chain 3
     - ``clk_test_slc1``
     - 1,199
     - inverted
   * - 8
     - partition 2, chain 0
     - ``clk_test_core``
     - 437
     - inverted
   * - 9
     - slice 2 input registers, then partition 2, chain 1
     - ``clk_test_slc2``
     - 1,345
     - inverted
   * - 10
     - partition 2, chain 2
     - ``clk_test_slc2``
     - 1,194
     - as shifted in
   * - 11
     - partition 2, chain 3
     - ``clk_test_slc2``
     - 1,199
     - inverted
   * - 12
     - partition 3, chain 0
     - ``clk_test_core``
     - 437
     - inverted
   * - 13
     - slice 3 input registers, then partition 3, chain 1
     - ``clk_test_slc3``
     - 1,345
     - inverted
   * - 14
     - partition 3, chain 2
     - ``clk_test_slc3``
     - 1,194
     - as shifted in
   * - 15
     - partition 3, chain 3
     - ``clk_test_slc3``
     - 1,199
     - inverted
   * - 16
     - top, configuration to lane 1
     - ``clk_test_core``
     - 722
     - as shifted in
   * - 17
     - top, lanes 1 to 4
     - ``clk_test_core``
     - 722
     - as shifted in
   * - 18
     - top, lanes 4 to 7
     - ``clk_test_core``
     - 720
     - as shifted in
   * - 19
     - top, PCS transmit
     - ``clk_test_ser``
     - 708
     - as shifted in

Power
-----

The block has one supply, VDD at 0.7 V nominal, and one ground, VSS. The partition's grid runs to
M6 with its pins on M6, and the top joins them from its M7 straps, which are the block's supply pins. The
register files are joined from M5 straps at 1.08 um over their M4 rails. The static IR-drop limit of 3% per
rail is shared as 1% inside a partition and 2% in the top's grid, because the drops of the two levels add. Both
figures are taken with ideal supplies on the M7 pins, so the chip grid's own drop to the block's straps is
outside them and must be kept by the chip. The register files count 2 mW for each deskew macro and 3 mW for
each FIFO macro. The figures are from the sign-off of release 1.1.

.. list-table::
   :header-rows: 1

   * - level
     - IR-drop limit
     - VDD
     - VSS
     - power at TT (sign-off)
   * - ``bow_slice``
     - 1%
     - 0.329%
     - 0.326%
     - 9.39 mW on the partition bench
   * - ``pisgah_bow``
     - 2%
     - 0.740% at ``u_deskew0.u_ram_lo``
     - 0.618% at ``u_deskew0.u_ram_lo``
     - 155.7 mW on the top workload, 140.8 mW of it the blocks as their Liberty and the macro figures state

Register files
--------------

The register files are the kit's ``fakeregfile_64x64`` and ``fakeregfile_128x64``. Their Liberty is
typical-only (218 ps clock to data, 50 ps setup and hold), and we time them at SS and FF with that view and a
10% derate early and late. Every figure that rests on them is an estimate: the top's setup and hold slack, the
deskew read and FIFO paths, the skew schedule's offsets, the flat timing, power and IR drop. The top's Liberty
views do not rest on them, because every port arc of the block starts or ends at a register. The macros have no layout in the kit, so their cells in the top's GDS are empty, and DRC and LVS
took them as their LEF pins. A chip GDS needs register-file layouts of the same outline and pins in those
cells.

Skew schedule
-------------

Offsets are held within 15 ps of their targets. The targets come from the routed top with propagated clocks
and its extraction (``make measure-skew-candidates`` on the database of release 1.1, run pisgah_bow-release-1.1):
the worst setup slack at SS and hold slack at FF on the paths that each candidate group captures and launches.
Every setup figure is positive, and every hold figure is small, so an offset would spend hold margin that no
setup path needs. Every target is therefore 0 ps, and no setup slack is gained or hold margin spent by design.
The one group in the schedule file is measured by the project's clock script (``make measure``), which fails on
an offset more than 15 ps from its target. All figures below are of release 1.1
(``runs/excerpts/release-1.1-clocks.txt``).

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
     - +136.9 / +228.9 ps
     - +25.7 / +151.0 ps
     - 0 ps
     - -0.9 ps (pins -11.8 to 4.2), -0.6 ps (pins -7.6 to 4.8)
   * - read-pointer copies
     - ``u_deskew_ctrl.u_pointerN`` registers
     - write counts into ``ready``, the pointer loop
     - +93.6 / +136.9 ps
     - +15.7 / +15.7 ps
     - 0 ps (not in the schedule file)
     - balanced with the domain
   * - encoder capture
     - ``u_laneN.word`` registers
     - read data into the lane encoders
     - +548.1 / +587.6 ps
     - +6.0 / +1.4 ps
     - 0 ps (not in the schedule file)
     - balanced with the domain
   * - FIFO write
     - ``u_fifoN.u_ram.u_macro/wclk``
     - scrambled blocks into the FIFO macros
     - +281.6 ps into
     - +10.4 ps into
     - 0 ps (not in the schedule file)
     - balanced with the domain

The second pass's miss on the pointer copies (-37.1 ps) was closed by putting the register files' hold delay on
their own input branches and by the ECO's timing on its extraction, not by an offset.

Hold buffers
------------

Measured by the project's own script (``make measure``, ``scripts/layout_figures.py hold_buffers``) on the
databases of release 1.1 (runs bow_slice-release-1.1 and pisgah_bow-release-1.1). A hold buffer is a cell that hold repair inserted after the tree, at global route or in the
ECO (``hold<N>``, ``eco_hold<N>``), and at the top also the delay cells put on the register files' own input
branches (``load_hold_<N>``); port buffers, placement repair buffers and clock cells are not counted, and each
level counts its own standard cells only.

.. list-table::
   :header-rows: 1

   * - level
     - hold buffers
     - area
     - share of standard-cell area
     - limit
   * - ``bow_slice``
     - 2,077
     - 151.4 um2 of 3,100.6 um2
     - 4.88%
     - under 8%
   * - ``pisgah_bow``
     - 1,686
     - 143.6 um2 of 2,686.7 um2
     - 5.34%
     - under 10%

The partition's functional ECO of release 1.2 added no hold buffer: its count is 2,077 again, 151.4 of
3,106.5 um2 or 4.87% (run bow_slice-release-1.2). The other figures of this note are release 1.1's where they
say so. The ECO moved the top's sign-off and clock figures by at most 1.1 ps (output setup at the scan outputs,
+80.3 to +79.2 ps) and the paths through the partition pins by at most 1.6 ps; the release 1.2 figures of both
levels are in the README.

Hand-off files
--------------

``make handoff`` gathers both levels, the partition first, and ``make handoff LEVEL=...`` one level. Each level's
folder is ``build/<level>/handoff/``, and it holds the files below with a ``SHA256SUMS`` list. The top's folder
describes the block. The partition's folder is needed only for flat analysis, because the top's GDS already
contains the partition's. Nothing in these folders is committed. Both folders come from the clean checkout of
release 1.1 (``make signoff`` builds them with each level's flow).

The SDC of each mode is plain SDC, which a timer reads without the sign-off tool's procedures. OpenSTA's
``write_sdc`` and ``flow/scripts/handoff_sdc.tcl`` write it from the level's final database and SPEF, read at SS
and FF together, so every port delay names the register that ``at_mean_arrival`` chose on the layout as its
``-reference_pin``, and every case analysis and exception keeps its reason from the committed SDC as a comment.
``make handoff`` then reads each file in a plain OpenSTA session with the hand-off netlist, SPEF and Liberty (at
the top also the register files' and the partition's) and fails unless the file reads without a message and
gives every endpoint and port the setup and hold slack at SS and FF that the committed SDC gives in the flow's
session (``flow/scripts/handoff_sdc_check.tcl``, with bad inputs under ``tests/cases/handoff_sdc_*`` in CI).

Release 1.2 is the partition's functional ECO (``eco/eco1.patch``), and its files are under
``build/<level>_eco1/handoff/``; ``make handoff`` gathers those by default (``SIGNOFF_ECO=`` gives release 1.1's).
The ECO keeps the partition's pins, pin order, outline and abstract, so its LEF is byte-equal to release 1.1's,
and the top's netlist, SPEF contents and database are release 1.1's. Only the partition's GDS, netlist, SPEF and
Liberty and the top's merged GDS are new. The clean clone of release 1.2 built them (``runs/release-1.2-run.rst``),
and they are the hand-off of record.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - written by
     - run
   * - ``<level>.gds``
     - layout, the kit's cells merged in (the top with the partition's GDS)
     - ``make final``, the platform's DEF to GDS script
     - bow_slice-release-1.2 and pisgah_bow-release-1.2 (every stage built at 4bd1ae7, signed off at 5176b66);
       release 1.1's from bow_slice-release-1.1 and pisgah_bow-release-1.1 (ec637f2)
   * - ``<level>.lef``
     - abstract with pins, obstructions on every used layer, and supply straps
     - ``make views``, ``write_abstract_lef`` in the SS session
     - as the GDS
   * - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model per corner, one session a corner, from the routed database and its SPEF with the
       functional SDC less its driving cells
     - ``make views``, ``write_timing_model``
     - as the abstract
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

None. Release 1.2 gives SIGNOFF PASS for the ECO's configurations at both levels in both modes from a clean
clone, ``signoff run --release`` passes at both levels, and every one of the project's own checks passes on the
ECO'd databases; ``signoff/pending`` is empty.
The thinnest margins are the top's hold, +1.4 ps at FF in both modes (+1.0 ps in the flat timing of the top
with the four partition netlists), and the partition's setup, +1.2 ps at SS after the ECO (+18.0 ps in
release 1.1), which the flat setup margin follows. The weaknesses that we know of are listed in the
verification notes.
