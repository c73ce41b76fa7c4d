Release 1.2 run: the partition's functional ECO from a clean checkout
======================================================================

Release 1.2 is release 1.1 with the partition's functional ECO (``eco/eco1.patch``): two counting faults of
the partition, shown by four new partition bench cases on the released RTL, mended by a scripted stage on the
partition's released ``6_final.odb``, with the top kept as released around the ECO'd partition's views and GDS.
The development of the ECO is recorded in ``runs/eco1-dev-run.rst`` (run eco1-dev). This record covers the
``make signoff`` of a clean clone with an empty build folder, which is release 1.2. Both levels' release 1.1
stages ran on their pinned thread counts (8 for the partition, 4 for the top), the ECO stage on 8.

Runs
----

``make signoff`` ran three times in one clone, whose build folder started empty. The first run built every
stage; the two later ones, after a fix each, found no stage out of date and ran sign-off and the own checks
again.

1. Clean clone of 4bd1ae7, empty build folder. Release 1.1 was built at both levels in 75 minutes (partition
   24, top 51), and its databases are byte-equal to release 1.1's (``6_final.odb`` of both levels). The ECO
   followed: 16 minutes for the partition, under 2 for the top. The ECO'd databases are byte-equal to those of
   run eco1-dev (``6_final.odb`` and the patched synthesis of both levels). The target then stopped before
   sign-off: its loop named each configuration as ``$level_eco1``, which the shell reads as an unset variable
   ``level_eco1``. The fix (6eeab1a) writes ``${level}_eco1``. The target had never run with the ECO before,
   only its parts.
2. Same clone at 6eeab1a. The top gave SIGNOFF PASS (29 checks passed), and every own check passed (46
   minutes for the whole run). The partition failed ``sdc``, ``constrained`` and ``record``: its ECO configuration had no
   ``[[mode]]`` tables, so sign-off judged the functional mode alone (``[[timing.port]] shift matches no
   mode``, ``scan_en`` held in every mode, and half the recorded endpoints). The tables had been lost when the
   configuration was committed, after run eco1-dev's layout run had started from the file as it then stood,
   with both modes (that run's ``slack`` has 36 items, as here). The fix (5176b66) restores them, and
   ``tests/eco_config/run.sh`` (in CI) now checks that each ECO configuration says what its release's does
   apart from ``[frozen]`` and its goals, and fails on four bad copies, the configuration without modes among
   them.
3. Same clone at 5176b66: SIGNOFF PASS at both levels in both modes (28 and 29 checks passed), every own
   check passed with the same figures as in the second run, exit status 0, in 48 minutes
   (``runs/excerpts/release-1.2-signoff.txt``). This run is the closing one.

Beside the third run, on the same build folder from a second clone at 5176b66, with output folders of their
own:

- ``signoff run --record`` on both ECO configurations: SIGNOFF PASS (27 and 28 checks passed, record not
  applicable). The figures that they wrote equal the rows of ``runs/signoff.csv`` from run eco1-dev, so the
  file did not change. A first record run of the partition, on the configuration without modes, failed
  ``sdc`` and ``constrained`` and is not counted.
- ``signoff run --release`` on both ECO configurations: see Release runs below.
- ``make measure-partition-pins LEVEL=pisgah_bow``, without and with ``FUNC_ECO=eco1`` (96 s), compared by
  ``scripts/partition_pin_slack.py`` (``runs/excerpts/release-1.2-partition-pins.txt``).

The clone sat outside the project's usual parent folder, so sign-off found no locked limits beside it and
marked ``lock`` not applicable in every run above. ``signoff run --only lock`` on both ECO configurations
passed in the working checkout, at the same configuration files, and CI runs the lock check on every landing.

ECO stage times
---------------

From ``build/bow_slice_eco1/logs/times.tsv`` of the first run, in seconds:

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - synthesis of the patched copy
     - 20
   * - changed registers (equivalence of the two syntheses)
     - 47
   * - new cones and placement, incremental global route
     - 18
   * - detailed route keeping the finished nets (router violations to 0, 0 antennas)
     - 693
   * - stage check
     - 4
   * - ECO round 1: extraction and repair of each mode, then checks of both modes at SS and FF
     - 8, 25, 9, 23, 26, 24
   * - fill and its check, final, GDS, views (SS, TT, FF), pictures
     - 6, 4, 9, 3, 13, 11, 11, 11

The top's ECO variant took 14 s to synthesize the patched copy (byte-equal to the released synthesis, since
the partition is a black box there), kept its released routed database, and wrote its final database, merged
GDS and views in 73 s.

ECO figures
-----------

The same as run eco1-dev, as the equal databases imply (``runs/eco1-dev-run.rst`` has the patch and the
stage's detail): 4 registers changed, 90 cells added, 33 removed, 0 moved, 0 resized, 212 cells of the new
cones shared with equal gates in place. Sign-off's goals read 413 nets rerouted (at most 604). The
incremental route sufficed, so the full reroute of nets left with violations did not run.

Sign-off and own checks
-----------------------

The third ``make signoff``::

    bow_slice_eco1   SIGNOFF PASS, 28 passed
                     setup/func/SS   +1.2 ps    u_config.u_receive.map[1] to u_dbi.data[69]
                     hold/func/FF    +8.8 ps    u_buffer.entry[887] to u_buffer.entry[1016]/SI (both modes)
                     clock slew TT   26.6 ps; IR drop 0.329% VDD, 0.326% VSS (at most 1%)
                     goals           cells moved 0, added 90, removed 33, resized 0, nets rerouted 413
                     mutants         pass, survivors 12 and 17 noted (outside the patched modules)
    pisgah_bow_eco1  SIGNOFF PASS, 29 passed
                     setup/func/SS   +14.8 ps   u_deskew_ctrl.deskew_error to u_config.deskew_errors[0]
                     output_setup    +79.2 ps   u_slice3/scan_out[3] to scan_out[15]
                     hold/func/FF    +1.4 ps    u_lane1.word[15] to u_lane1.hold[40]/SI (both modes)
                     clock slew TT   33.7 ps; IR drop 0.740% VDD, 0.618% VSS (at most 2%)
                     frozen          9 of 9; goals 0 cells moved, added, removed or resized, 0 nets rerouted
                     mutants         pass, survivor 105 noted

``make own-checks FUNC_ECO=eco1`` in the same run::

    bow_slice   hold buffers 2077, 151.4 of 3106.5 um2, 4.87% (under 8%); SLVT 0%; utilization 69.86% routed
                clk_core 114.8 ps, skew 10.9 ps; clk_slc 237.1 ps, skew 18.7 ps at SS
    pisgah_bow  hold buffers 1686, 143.6 of 2686.7 um2, 5.34% (under 10%); channels 6.05 um
                clk_core 342.8 ps, skew 53.6 ps at SS (at most 350, 60); 211.7 ps, 44.7 ps at FF
                clk_core through the hierarchy 364.3 ps, 58.1 ps (at most 600, 100)
                clk_ser 243.4 ps, 51.1 ps; clk_slcN at most 295.4 ps, 41.4 ps, through the hierarchy 341.1 ps, 50.9 ps
                offset_deskew_read -0.9 ps at SS, -0.6 ps at FF (within 15 of 0)
    SCAN SHIFT PASS (20 chains at the top); FOUR STATE PASS at both levels; FLAT TIMING PASS (setup +1.2 ps at
    SS, hold +1.0 ps at FF in both modes; flat clk_core 353.3 ps at the partition registers, 54.7 ps of skew)

At the top, the slack through every partition pin moves by at most 1.6 ps from release 1.1, and the thinnest
margin, hold at FF, goes from +4.74 to +4.78 ps at ``u_slice2/eb_data[39]``
(``runs/excerpts/release-1.2-partition-pins.txt``). The top's own figures did not move, so it needed no ECO
stage of its own.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
   * - partition setup at SS (sign-off)
     - +18.0 ps
     - +1.2 ps
   * - partition hold at FF (sign-off)
     - +8.9 ps
     - +8.8 ps
   * - partition cells routed, cell area
     - 19,752, 3,100.6 um2
     - 19,809, 3,106.5 um2
   * - partition power (sign-off, ``basic`` at TT)
     - 9.39 mW
     - 9.39 mW
   * - partition ``clk_slc`` skew at SS (own check)
     - 19.9 ps
     - 18.7 ps
   * - top setup at SS, output setup, hold at FF (sign-off)
     - +14.8, +80.3, +1.4 ps
     - +14.8, +79.2, +1.4 ps
   * - flat timing, setup at SS and hold at FF
     - +14.8, +1.0 ps
     - +1.2, +1.0 ps
   * - ``make signoff`` exit status
     - 0
     - 0 (third run)

The layout picture of the ECO'd partition is ``runs/bow_slice-release-1.2.png``. The top's picture does not
change, since its database is release 1.1's and the partition is drawn as its outline
(``runs/pisgah_bow-trim-closing.png``).

Release runs
------------

``signoff run --release`` on both ECO configurations, from the second clone at 5176b66 on the same build
folder (``-j 3`` each, side by side, beside the third run's own checks), compared every figure with the record:
SIGNOFF PASS at both levels (28 and 29 checks passed; 31 and 24 minutes). CI (``.ci/run`` on a clean clone of
67372c3 with an empty home folder) passed 20 of 20 steps in 11 minutes 13 seconds.

Not run and noted
-----------------

- The partition's setup margin at SS is +1.2 ps (from +18.0), on a path that the ECO did not change but whose
  nets the new ``late`` logic loads. The ECO's own repair found nothing to mend, since the path meets timing.
- 40 of the rerouted nets are clock nets whose wires the router moved. Their cells, places and sinks are as
  released, which is what ``frozen`` compares, and the own clock figures pass.
- The full-reroute fallback of the ECO stage has not run end to end; it has been tried only on a made-up
  report.
- The first two ``make signoff`` runs failed, on a recipe error and on a configuration that lacked its modes;
  neither had been run whole before this release. Each fix is its own commit, and the third run passed.
