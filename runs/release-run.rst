Release run: chain ends, slice clock balance, split leaves, and one make signoff from a clean checkout
======================================================================================================

This record covers the changes after the closing runs (``runs/closing-run.rst``), a preview build of both levels
in the working build folder, and the release run: ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
with an empty build folder. Each level ran with its pinned thread count (8 for the partition, 4 for the top).

Changes and their causes
------------------------

``scan_out[15]`` missed output setup by 31.4 ps at the top because partition 3's ``clk_slc`` chains ended far
from the scan ports. The partition's scan ports sit in the south-east corner, and its chains were cut from one
boustrophedon over the die, so chain 3 ended at ``u_buffer.entry[1671]`` 96 um away, whose SDFHx1 drove the
whole wire (176 ps, 262 ps slew at SS). Each chain now takes one column of its domain's flops and runs north
along the column's west half and back south along its east half (``SCAN_ORDER = loop``), so that it ends at the
south edge. The partition's scan budget now leaves 300 ps for the top's wire, where the closing top took 276 ps.

    chain end to its scan output (partition, global placement)   closing    this run
    chain 0 (clk_core)                                           7.4 um     6.4 um
    chain 1 (clk_slc)                                            44.0 um    31.8 um
    chain 2 (clk_slc)                                            43.9 um    22.3 um
    chain 3 (clk_slc)                                            95.8 um    16.6 um
    scan_out[3] slack in the partition at SS (budget)            +96.0 ps (450)   +196.3 ps (500)

The own flat timing read -6.2 ps of shift hold inside partitions 2 and 3. Its paths ran from
``u_config.bundle[7]`` (``clk_core``) to ``u_config.u_receive.clear_command`` (``clk_slc``), which the
partition's shift SDC excludes from hold (held data, never captured through D in shift). The flat session
applied the partition's exceptions with the partition's clock name ``clk_test`` left as it was, so they named
the top's root clock instead of each copy's ``clk_test_slcN``, and the exclusion was lost. The flat-timing
target now maps ``clk_test`` to ``clk_test_slc{index}`` in shift mode, as it maps ``clk_slc`` in functional mode.
On the closing databases, shift hold at FF then read +1.2 ps.

The top's ``clk_slcN`` skew of 185 ps came from the tree stage: the builder is given the clock muxes' nets, and
its latency balancing then finds no timing path (CTS-0179). After the tree, each slice clock's register branch
now gets buffers of the root cell ahead of its first buffer until the registers' mean arrival lies within
7.5 ps of the partition pin's arrival plus the partition view's ``max_clock_tree_path`` for ``clk_slc``::

    slice clock balance clk_slc0: registers at 303.9 ps against 308.7 ps (pin 109.6 + 199.1), 8 buffers

The top's clock slew miss (76.3 ps at TT on 17 ``clk_core`` pins) came from builder leaves up to 151 um long in
the lane and FIFO column. Every leaf whose sinks span more than the cluster diameter (30 um) is now cut after the
tree, in order of height, into groups on copies of its leaf buffer fed from the same net (42 leaves split, 43
buffers added in the release build).

The first partition build of this session (flow 719776b) failed sign-off in ``routing`` (7,653 Min_Area
markers on M2, corner spacing on M2 to M4) and ``lvs`` (5 wires missing from the GDS). Its ECO round changed no
cell, and the stage then took the ECO session's database, which is written after the extraction, and the
extraction drops the router's patches. A round that changes nothing now goes on from its routed input
(52a11e1), and the rebuilt partition passed both checks.

Stage figures
-------------

The flow's own reports; placement and global route on estimates, detailed route and the ECO check on the
flow's own extraction::

    level       stage            setup SS   hold FF
    bow_slice   tree             +21.5      +8.2
                global route     +7.5       +12.0     0 overflow
                detailed route   +18.0      +8.9      ECO round 1 changed no cell
    pisgah_bow  tree             +17.1      +8.7
                global route     +12.0      +12.0     0 overflow
                detailed route   +27.1      -15.5     1 endpoint
                ECO round 1      +22.1      +7.3      13 cells changed, full reroute, check passed

Sign-off and own checks
-----------------------

A preview of both levels at f99056a in the working build folder gave the same netlists and the same sign-off
figures as the release run below, and showed that two rows of ``signoff/pending`` no longer failed, which
sign-off reports as a failure of its own. The pending list of 3eb78b5 drops them, and the release run took it
before its sign-off step; that commit changes nothing else.

The release run, ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of f99056a with an empty build folder
(build 33 min for the partition on 8 threads and 66 min for the top on 4, both sign-off runs 25 min side by
side)::

    SIGNOFF PASS bow_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pisgah_bow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    bow_slice   setup/func/SS   +18.0 ps   u_config.u_receive.map[4] to u_frame.slip[14]
                hold/func/FF    +8.9 ps    u_buffer.entry[887] to u_buffer.entry[1016]/SI (both modes)
                clock slew TT   26.6 ps; IR drop 0.329% VDD, 0.326% VSS (at most 1%)
    pisgah_bow  setup/func/SS   +22.1 ps   u_config.status_select[9] to u_status.st_data[5]
                output_setup    +64.2 ps   u_slice3/scan_out[2] to scan_out[14]
                hold/func/FF    +7.3 ps    u_lane1.hold[45] to u_fifo1.u_ram.u_macro/wdata_in[45] (both modes)
                clock slew TT   33.0 ps; IR drop 0.740% VDD, 0.618% VSS (at most 2%)
                mutants         pass, survivor 105 noted (see below)

``make own-checks`` in the same run::

    bow_slice   every layout measurement passed (hold buffers 151.4 um2, 4.88%; utilization 69.73% routed)
    pisgah_bow  misses: clock
                hold_buffers 1645 buffers, 144.8 of 2670.7 um2, 5.42% (under 10%)
                clk_core insertion 357.4 ps (at most 350), skew 80.6 ps (at most 60) at SS; 63.1 ps at FF
                clk_core through the hierarchy 347.4 ps, 80.6 ps (at most 600, 100)
                clk_slcN 295.4 ps, 41.1 ps; through the hierarchy 341.0 ps, 51.0 ps (at most 350, 80)
                clk_ser 239.1 ps, 47.7 ps
                offset_deskew_read 15.8 ps at SS (pins -1.5 to 50.0), 7.8 ps at FF (within 15 of 0)
    SCAN SHIFT PASS (20 chains at the top); FOUR STATE PASS; FLAT TIMING PASS (setup +18.0 ps at SS, hold
    +7.3 ps at FF in both modes)

``make signoff`` therefore ended with exit status 1, from the own clock check alone.

``signoff run --release`` on both levels of the same build folder afterwards (each with its own output folder,
side by side, 20 and 28 minutes)::

    SIGNOFF PASS bow_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pisgah_bow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Layout pictures: ``runs/pisgah_bow-release.png`` and ``runs/bow_slice-release.png``. The hand-off folders were
built by the same run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - closing runs
     - release run
   * - top output setup, ``scan_out[15]``
     - -31.4 ps
     - +64.2 ps (worst ``scan_out[14]``)
   * - top clock slew at TT
     - 76.3 ps on 17 pins
     - 33.0 ps
   * - ``clk_slcN`` skew to the partitions' registers at SS
     - 185.2 ps
     - 50.2 to 51.0 ps
   * - flat hold at FF, shift mode
     - -6.2 ps
     - +7.3 ps
   * - ``clk_core`` skew at SS (own check, at most 60)
     - 54.7 ps
     - 80.6 ps (open)
   * - ``clk_core`` insertion at SS (at most 350)
     - 325.3 ps
     - 357.4 ps (open)
   * - ``deskew_read`` offset at SS (within 15)
     - 5.1 ps
     - 15.8 ps (open)
   * - hold-buffer area, top
     - 197.9 um2, 7.30%
     - 144.8 um2, 5.42%

Open: the top's ``clk_core`` figures
------------------------------------

The own clock check misses ``clk_core`` skew, insertion and the ``deskew_read`` offset. The two late sinks are
the ``rclk`` pins of ``u_deskew3``::

    353.5  u_deskew3.u_ram_lo.u_macro/rclk   skew buffer BUFx2, leaf fed from clknet_3_5_0_core_clock_regs
    357.4  u_deskew3.u_ram_hi.u_macro/rclk   skew buffer BUFx2, leaf fed from clknet_3_5_0_core_clock_regs
    338.1  latest register, u_lane7 under clknet_3_5_1_core_clock_regs
    276.8  earliest register, u_lane4 under clknet_3_6_1_core_clock_regs

At the tree stage their leaf copies hung on ``clknet_3_5_1`` and read 25 and 38 ps late. The schedule made
each leaf BUFx12f, fed it from one level higher (``clknet_3_5_0``), and then added two BUFx2 on placement
estimates; after routing they were 50 ps late. Without them the registers spread over about 61 ps. Each
level-3 net drives 16 to 34 leaf buffers over a long span of the column, and its sinks spread by 28 to 34 ps;
the latest, ``clknet_3_5_1`` (lane 7, 240 sinks), has its driver's output at 266.6 ps against 238 to 253 ps
for the others, beside the moved leaves on its input net. The split leaves add their copies to these nets.
The closing run's builder leaves had 54.7 ps of skew and broke the clock slew limit. Not tried: a schedule
step on the routed database, and a tree of shorter level-3 nets in the column.

Mutant 105
----------

Sign-off's mutants check passes with survivor 105 noted (``rtl/top/fifo_ctrl.sv:101``). By reasoning, it is
equivalent within the interface's reset rule (``doc/verification.rst``); no directed test was written.
