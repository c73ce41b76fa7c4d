Release 1.3 run: the compact top from a clean checkout
======================================================

Release 1.3 is release 1.2's partition (its functional ECO on release 1.1's database) under a new top: release
1.2's top netlist placed and routed again on the compact outline (specification, Compact outline), 92.556 x
420.660 um against 106.596 x 431.460 um. The outline's trials are in ``runs/compact-outline-trials.rst`` and the
compact top's development runs in ``runs/compact-dev-run.rst``. This record covers the ``make signoff`` of a clean
clone beside the working checkout, whose build folder started empty, which is release 1.3.

Runs
----

``make signoff RELEASE=1.3`` ran twice in one clone. The clone sat beside the working checkout, so sign-off found
the locked limits, and ``lock`` passed in every run at both levels.

1. Clone at da05b3e, empty build folder. Release 1.1's partition was built (29 minutes on 8 threads, hand-off
   included) and its top through detailed routing. The run was stopped by hand in the top's ECO stage, because
   commit b20589a changed the clock trim script (the dummy-load leaves of ``runs/compact-dev-run.rst``), which
   is an input of that stage at both tops.
2. Same clone at b20589a. The stages that run 1 had finished were up to date. The release 1.1 top's ECO stage
   ran again with the trim as released (``ECO_CLOCK_DUMMY_LOADS`` is ``branch`` there), then the partition's
   functional ECO and the compact top, each from committed files. Before the sign-off step started, the clone
   was brought to 656aef3, which adds the compact configuration's recorded rows (``runs/signoff.csv``), the
   records and documents, changes the CI script and makes 1.3 the default of ``RELEASE``, and changes no input of
   any stage.

Both levels of release 1.1 came out byte-equal to release 1.1 (``6_final.odb``), and so did the partition's
functional ECO to release 1.2's. The compact top's ``1_synth.v``, ``6_3_eco.odb``, ``6_final.odb`` and
``6_final.v`` are byte-equal to run pisgah_bow-compact-dev2.

Stage times
-----------

From each level's ``logs/times.tsv`` in the clone, with the thread counts pinned as in every release: release
1.1's partition 29 minutes on 8 threads, release 1.1's top 55 minutes on 4 (its ECO stage twice, 27 minutes in
all), the partition's functional ECO 17 minutes on 8, and the compact top 69 minutes on 4 (floorplan to global
route 6, detailed route 17, the ECO stage in two rounds 42, then fill, final, views, hand-off and pictures).

Sign-off
--------

``make signoff`` ran ``signoff run`` on both configurations of the release side by side::

    bow_slice_eco1      SIGNOFF PASS, 29 passed (28 in release 1.2's clone, where lock was not applicable)
    pisgah_bow_compact  SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                        setup/func/SS    +8.8 ps    u_slice3/sts_busy to u_status.st_data[9]
                        output_setup     +86.4 ps   u_slice3/scan_out[2] to scan_out[14]
                        hold/func/FF     +6.4 ps    u_lane3.word[30] to u_lane3.word[16]/SI (both modes)
                        clock slew TT    28.0 ps; IR drop 1.094% VDD, 0.805% VSS (at most 2%)
                        goals            die 38,935 um2 (at most 41,390 and 45,992), 575.51 Gb/s
                        record           every figure equal to the rows of run pisgah_bow-compact-dev2
                        mutants          30 of 30 caught, control 19 of 20, survivor 105 noted

``signoff run --release`` on the same databases, with output folders of their own, passes at both levels.

Before and after
----------------

Release 1.2's top is release 1.1's database (run pisgah_bow-release-1.2), release 1.3's the compact top of this
run. Timing is sign-off's, at SS for setup and FF for hold in both modes, and clock figures are the own checks'.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3
   * - die outline, area
     - 106.596 x 431.460 um, 45,992 um2
     - 92.556 x 420.660 um, 38,935 um2 (-15.3%)
   * - top's cells, cell area, share of the core less blocks
     - 17,808, 2,686.7 um2, 12.4%
     - 18,001, 2,697.4 um2, 18.4%
   * - wire length
     - 169,090 um
     - 151,812 um
   * - power at the workload (TT)
     - 155.75 mW
     - 155.89 mW
   * - setup at SS, func and shift
     - +14.8, +643.8 ps
     - +8.8, +635.3 ps
   * - hold at SS, func and shift
     - +20.7, +29.6 ps
     - +30.1, +30.1 ps
   * - hold at FF, func and shift
     - +1.4, +1.4 ps
     - +6.4, +6.4 ps
   * - output budgets at SS (setup), FF (hold)
     - +79.2, +38.9 ps
     - +86.4, +42.0 ps
   * - ``clk_core`` at the top, insertion and skew at SS (skew at FF)
     - 342.8, 53.6 ps (44.7 ps)
     - 349.2, 53.1 ps (48.9 ps)
   * - ``clk_core`` through the hierarchy at SS
     - 364.3, 58.1 ps
     - 354.7, 57.6 ps
   * - ``clk_ser`` insertion and skew at SS
     - 243.4, 51.1 ps
     - 228.8, 35.5 ps
   * - ``clk_slcN`` at the slice input registers, worst insertion and skew at SS
     - 295.4, 41.4 ps
     - 291.1, 41.2 ps
   * - ``clk_slcN`` through the hierarchy at SS, worst
     - 341.1, 50.9 ps
     - 337.8, 50.7 ps
   * - ``deskew_read`` offset at SS, FF (target 0)
     - -0.9, -0.6 ps
     - +12.5, +0.7 ps
   * - hold buffers at the top
     - 143.6 um2, 5.34%
     - 150.5 um2, 5.58%
   * - static IR drop, VDD and VSS
     - 0.740%, 0.618% (at a deskew macro)
     - 1.094%, 0.805% (at clock trim buffers in the encoder segment)
   * - DRC, routing, antennas
     - 0 beyond 33,717 stock markers, 0 router violations, no antenna rules in the kit
     - 0 beyond 30,549 stock markers, 0 router violations, no antenna rules in the kit
   * - flat timing, setup at SS and hold at FF
     - +1.2, +1.0 ps
     - +1.2, +4.1 ps
   * - top's flow time on 4 threads
     - 51 minutes (release 1.1's clean clone)
     - 69 minutes

The die's width fell by the west strip (10.8 um) and the encoder segment (3.24 um), its height by the south strip
(10.8 um). The top's cells now fill 18.4% of the core outside the blocks. Wire length fell by 10%, and power moved
by 0.1%, because the register files take 140.8 of the 155.9 mW. Setup lost 6.0 ps on the longest wire of the die
(``u_slice3`` status to the configuration box at the south end), which the compact outline does not shorten, and
the clock trim's later leaves. Hold at FF gained 5.0 ps. IR drop rose to 1.094% where the encoder segment's clock
trim buffers stand between straps, within the top's 2%.

Own checks
----------

``make own-checks FUNC_ECO=eco1 TOP_OUTLINE=compact`` in the same run::

    bow_slice   every layout measurement passed (hold buffers 151.4 um2, 4.87%; clk_core 114.8/10.9 ps,
                clk_slc 237.1/18.7 ps at SS)
    pisgah_bow  every layout measurement passed: hold buffers 1,760, 150.5 of 2,697.4 um2, 5.58% (under 10%)
                clk_core 349.2 ps, skew 53.1 ps at SS (at most 350, 60); skew 48.9 ps at FF
                clk_core through the hierarchy 354.7 ps, 57.6 ps (at most 600, 100)
                offset_deskew_read +12.5 ps at SS, +0.7 ps at FF (within 15 of 0)
                floorplan check: outline, taps, keep-outs, pins, orientation, chains, layers, channels, groups
    SCAN SHIFT PASS (20 chains at the top); FOUR STATE PASS at both levels; FLAT TIMING PASS (setup +1.2 ps at
    SS, hold +4.1 ps at FF in both modes; flat clk_core 343.7 ps at the partition registers, 52.1 ps of skew)

``make signoff`` ended with exit status 0 after 2 hours and 46 minutes (run 2). The hand-off folders
``build/bow_slice_eco1/handoff`` and ``build/pisgah_bow_compact/handoff`` were built by the levels' flows in the
same run, each SDC read back in OpenSTA by the hand-off check.

What was not run
----------------

The compact top was signed off on its own Liberty views of the partition, as every top before it. The encoder
segment of 8.64 um (trial 3) was not tried again with a tree that keeps its leaves short. No full reroute was
tried in place of the ECO stage's second round, which both compact runs needed.

``make handoff`` in the clone at 914ebd8 gathered both levels of release 1.3 in 3 minutes with no stage out of
date, and local CI on a clean clone of 914ebd8 with an empty HOME passed 22 steps of 22 in 753 s.
