Compact outline trials: the top's strips sized by their content
===============================================================

Release 1.2's top (run pisgah_bow-release-1.2) is 106.596 x 431.460 um. Its west strip and encoder segment were
sized for the stock tap insertion and its south strip for configuration and status alone, and the content that
each holds (specification, Compact outline) fills 7% of the west strip's rows and 26% of the encoder segment's.
Three outlines were tried from release 1.2's top synthesis, each around the ECO'd partition's views, in working
builds at commit 3946e23 and before it, on 4 threads. Each was judged at placement and global route against
release 1.2's own stages (the release 1.1 build, whose top database release 1.2 kept).

Trials
------

1. West strip 3.24 um, south strip 2.16 um with configuration and status under FIFO 0, encoder segment as
   released (14.04 um). The west strip's content needs about a third of 3.24 um of rows, and the stock
   insertion's end caps tap every row segment, so nothing else sets its width. The south strip gave room to
   418 registers that fit in the band's free rows under FIFO 0. Die 95.796 x 420.660 um, 40,298 um2.
2. Trial 1 with the encoder segment at 10.8 um. Its cells fill 26% of 14.04 um, its widest fixed box (a read
   pointer copy) is 7.56 um, and a narrower segment shortens the 512-bit read data between the deskew and FIFO
   columns. Die 92.556 x 420.660 um, 38,935 um2.
3. Trial 2 with the encoder segment at 8.64 um, the pointer copy's box with a margin of 1.08 um. Its cells fill
   43% of it. Die 90.396 x 420.660 um, 38,026 um2.

The pictures are ``runs/pisgah_bow-compact-trial1.png`` to ``trial3.png``, at global route.

Figures
-------

Placement is global placement, scan stitching and repair with ideal clocks (SS, scan flops, clock gates, 5% OCV
and the uncertainty in). The tree and global-route figures are the flow's own at SS and FF with propagated
clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - release 1.2
     - trial 1
     - trial 2
     - trial 3
   * - outline
     - die area
     - 45,992 um2
     - 40,298 um2
     - 38,935 um2
     - 38,026 um2
   * - global placement
     - HPWL
     - 129.4 mm
     - 119.5 mm
     - 116.5 mm
     - 116.9 mm
   * - placement
     - setup WNS at SS (violations)
     - -56.4 ps (15)
     - -52.1 ps (13)
     - +5.5 ps (0)
     - +5.4 ps (0)
   * - tree
     - setup at SS, hold at FF
     - +17.3, +8.7 ps
     - +15.3, +7.8 ps
     - +17.2, +8.6 ps
     - +12.8, +8.7 ps
   * - global route
     - setup at SS, hold at FF
     - +12.2, +11.0 ps
     - +7.9, +12.1 ps
     - +5.0, +12.0 ps
     - +11.0, +12.0 ps
   * - global route
     - overflow after the extra iterations (iterations)
     - 0 (6)
     - 0 (9)
     - 0 (6)
     - 0 (6)
   * - global route
     - wire length
     - 202,247 um
     - 185,344 um
     - 183,480 um
     - 185,510 um

The placement misses of release 1.2 and trial 1 are the known paths from ``u_deskew_ctrl.deskew_error`` at
mid-height to the ``u_config.deskew_errors`` counters, which the tree stage's repair closes in every run. From
the tree on, the worst setup path of every trial is the configuration counters' own increment: nine levels of
OR3 from ``u_config.written_event`` to ``u_config.config_writes``, with 57 ps of clock skew between two leaves of
the configuration box against it (trial 2 at global route)::

    u_config.written_event$_SDFF_PN0_/CLK   345.6   (leaf clkbuf_leaf_66)
    u_config.config_writes[3]$_SDFF_PP0_/D  1140.9  data arrival
                                            1145.9  data required (leaf clkbuf_leaf_104, capture at 288.1 + 888)
                                               5.0  slack (MET)

That path is logic depth and leaf skew, and the outline does not move it. Hold is set by the register-file
inputs at FF, as in release 1.2. No trial left overflow, and the congestion report's totals fell with the wire
length. Trials 2 and 3 went on to detailed routing.

Routing and the ECO
-------------------

Trial 2 is the compact top's own build (``build/pisgah_bow_compact``, run pisgah_bow-compact-dev1, commit
3946e23), and trial 3 ran with its encoder setting given on the command line in a trial folder. Both routed
with 0 violations and 0 antennas, and both needed the ECO stage's second round.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - trial 2
     - trial 3
   * - detailed route, wire length
     - 169,437 um
     - 151,604 um
     - 152,266 um
   * - routed, setup at SS, hold at FF (before the ECO)
     - +36.7, +1.8 ps
     - +20.3, -2.1 ps
     - +25.2, -2.9 ps
   * - ECO round 1 check, hold at FF (func, shift)
     - passed
     - -10.6, -6.3 ps
     - -3.8, -3.8 ps
   * - ECO round 2 check, setup at SS, hold at FF (both modes)
     - not needed
     - +24.9, +7.6 ps
     - +22.7, +8.1 ps

In both trials the first round's clock trim moved ``clk_core`` leaves after the round's hold repair, and the
reroute then left a few endpoints short at FF (trial 2: ``scan_in[16]`` into ``u_lane1.hold[24]/SI``, whose
capture leaf the trim had made 46 ps later than the port's reference register). The second round repaired them
on the rerouted extraction. Each round's ``ECO CHECK`` lines are in the stage's logs::

    ECO CHECK FAIL func round 1: hold -10.2 ps at SS, hold -10.6 ps at FF
    ECO CHECK FAIL shift round 1: hold -0.4 ps at SS, hold -6.3 ps at FF
    ECO CHECK PASS func round 2
    ECO CHECK PASS shift round 2

Sign-off on each final database (``signoff run``, output folders of their own):

- Trial 2 passes every check but ``record``, which found no recorded rows for the new configuration yet (28
  passed). The own clock check then missed the top's ``clk_core`` skew: 83.9 ps at SS and 64.6 ps at FF, against
  60 ps (``runs/compact-dev-run.rst`` has the cause and the fix).
- Trial 3 fails ``clocks``: ``slew/func/TT: 65.359 ps (at most 60), u_lane6.word[33]$_DFF_P_/CLK; 12 of 3486
  pins over``. The leaf ``clknet_leaf_4_core_clock_regs`` (BUFx8) drives 22 sinks spread over 141.7 um of
  height, where the widest leaf of trial 2 spans 26.7 um. In the 8.64 um segment the lanes' registers stand in
  taller columns, and the tree builder's clustering joined sinks far apart. A fix belongs to the tree stage
  (a cluster limit in height, or the trim's leaf split applied to every leaf), and it was not tried in this
  release.

Trial 2 is the outline of release 1.3: 92.556 x 420.660 um, 38,935 um2, 15.3% under release 1.2. Trial 3 would
save another 909 um2 (2.3%) once its tree keeps leaves short.
