Compact top development runs
============================

The compact top of release 1.3 (``TOP_OUTLINE=compact``, ``flow/pisgah_bow_compact.mk``) was built in a working
build from release 1.2's top synthesis around the ECO'd partition's views, on 4 threads. The outline and its
trials are in ``runs/compact-outline-trials.rst``. This record covers the full flow to GDS, sign-off and the own
checks, and the one miss that they showed.

Run pisgah_bow-compact-dev1 (commit 3946e23)
--------------------------------------------

The flow ran to GDS in 82 minutes: floorplan to global route in 6, detailed route in 17, and the ECO stage in two
rounds of about 25 minutes each, because the first round's check left hold misses at FF after the clock trim
(``runs/compact-outline-trials.rst``, Routing and the ECO). The second round passed both modes at SS and FF with
setup +24.9 ps at SS and hold +7.6 ps at FF, and its reroute left 0 violations and 0 antennas.

``signoff run signoff/pisgah_bow_compact.toml`` passed 28 checks, ``goals`` among them (die 38,935 um2 against the
release's own goal of 41,390 and the locked 45,992), and failed ``record`` alone::

    error run: runs/signoff.csv has no row for pisgah_bow_compact: run once with --record, and commit it
    SIGNOFF FAIL pisgah_bow_compact (not signed off): 28 passed; failed: record

``make own-checks FUNC_ECO=eco1 TOP_OUTLINE=compact`` passed every layout measurement and simulation but the top's
clock figures::

    FAIL  clk_core_skew        83.9 ps over 2195 sinks beyond the schedule (at most 60)     SS
    FAIL  clk_core_skew        64.6 ps over 2195 sinks beyond the schedule (at most 60)     FF
    PASS  offset_deskew_read   12.0 ps against a target of 0.0 over 8 sinks (within 15)

The earliest ``clk_core`` registers were the 20 sinks of ``clknet_leaf_89_core_clock_regs`` at 271.3 ps, 36 ps under
the trim's window (306.9 to 352.9 ps), and the trim's report did not name that leaf. The leaf also drives
``clkload7``, a BUFx4 that the tree builder added as a dummy load, with nothing on its output. The trim takes a
net with a buffer input among its loads for a branch of the tree, so it left the leaf out (and ``clknet_leaf_90``
with it). Release 1.2's top has two such leaves too, ``clknet_leaf_9`` and ``clknet_leaf_108``, whose sinks
happened to lie inside its window.

The fix (b20589a) makes a dummy load part of its leaf: with ``ECO_CLOCK_DUMMY_LOADS`` set to ``load`` (the compact
top), such a net is a leaf, and the dummy load stays on it and counts as no sink. Releases 1.1 and 1.2 keep the
old behaviour (``branch``), so that their databases are rebuilt as released.

Run pisgah_bow-compact-dev2 (commit b20589a)
--------------------------------------------

The ECO stage ran again from the routed database, which the fix leaves as it was (the floorplan was rebuilt for
a changed check setting and came out byte-equal, so no stage before the ECO ran again). The first round's trim now
took 173 leaves, ``clknet_leaf_89`` and ``clknet_leaf_90`` among them::

    early leaf clknet_leaf_89_core_clock_regs (register): 271.6 to 273.6 ps, BUFx8_ASAP7_75t_L added,
      clkbuf_leaf_89_core_clock_regs made BUFx4_ASAP7_75t_L: 308.4 to 308.4 ps (wire 4.66 fF kept)

The first round's check again left hold misses at FF (-12.2 ps) and one slew miss, and the second round passed
both modes at SS and FF: setup +8.8 ps at SS, hold +6.4 ps at FF. The trim costs setup margin on the longest
path of the die, ``u_slice3/sts_busy`` through four BUFx12f repeaters to ``u_status.st_data[9]`` in the
configuration box at the south end (+24.9 ps in run dev1).

``signoff run signoff/pisgah_bow_compact.toml --record`` gives SIGNOFF PASS (28 checks passed, ``record`` not
applicable while recording) and wrote the configuration's rows of ``runs/signoff.csv``. ``make own-checks
FUNC_ECO=eco1 TOP_OUTLINE=compact`` passes at both levels and in every simulation.

.. list-table::
   :header-rows: 1

   * - figure
     - run dev1
     - run dev2
     - limit
   * - setup at SS, hold at FF (sign-off)
     - +24.9, +7.6 ps
     - +8.8, +6.4 ps
     - 0
   * - top ``clk_core`` insertion and skew at SS
     - 340.3, 83.9 ps
     - 349.2, 53.1 ps
     - 350, 60 ps
   * - top ``clk_core`` skew at FF
     - 64.6 ps
     - 48.9 ps
     - 60 ps
   * - ``clk_core`` through the hierarchy at SS
     - 359.7, 88.4 ps
     - 354.7, 57.6 ps
     - 600, 100 ps
   * - ``deskew_read`` offset at SS, FF
     - +12.0, not read
     - +12.5, +0.7 ps
     - within 15 ps of 0
   * - hold buffers at the top
     - 148.7 um2, 5.51%
     - 150.5 um2, 5.58%
     - under 10%
   * - flat timing, setup at SS and hold at FF
     - +1.2, +5.6 ps
     - +1.2, +4.1 ps
     - 0
   * - wire length (sign-off), power at the workload
     - 151,470 um, 155.90 mW
     - 151,812 um, 155.89 mW
     -

Two figures are thin: the latest ``clk_core`` sink, the ``rclk`` pin of ``u_deskew1.u_ram_lo``, is reached at
349.2 ps against 350 ps, because the second round's reroute moved sinks that its trim had held under 340 ps, and the ``deskew_read`` offset is 12.5 ps
against 15 ps at SS. The trim's window is checked again only by the own clock check after the flow.
