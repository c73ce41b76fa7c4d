Release 1.5 run: the metal fix from a clean clone
=================================================

Release 1.5 is release 1.4 with the training status fix of ``eco/eco2.patch`` wired in metal alone on the
partition's final database, and the top kept around the fixed partition's views (specification, Metal fix of
release 1.5). This record covers the release build, ``make signoff RELEASE=1.5`` in a clean clone, and its
sign-off. The development build of the same fix is ``runs/release-1.5-dev-run.rst``.

Runs
----

1. A clean clone of 64bcd94 on a new machine, with an empty build folder, ran ``make signoff RELEASE=1.5``. It
   built release 1.4 at both levels from committed files, then the partition's metal fix and the kept top. Before
   the metal fix started, the clone was brought to 2f0f5db, which changes only the partition bench, the pending
   list and documents, so the patched copies were taken again with the restored cut-training sweeps and no flow
   stage was redone. Release 1.4 came out with the figures of runs bow_slice-release-1.4 and
   pisgah_bow-release-1.4 (the top's ECO stage again in two rounds, the first missing the clock check with
   ``clk_core`` skew 67.6 ps). The metal fix took ``spare_c2r0_TIEHIx1_19`` again, and its first detailed route
   stopped on the same pin without an access point:

   ::

       [ERROR DRT-1231] Pin u_buffer.entry\[816\]$_DFF_P_/D does not have access point
       Error: detail_route.tcl, 17 DRT-1231

   The stage cleared that pin's net and its second attempt routed clean, with 60 nets rerouted and no cell
   changed, as in the development build. This is the first routed run of the later wiring step (dont-touch
   handling, one-load and reach checks), and it gave the same edit.
2. Sign-off then failed on the partition: ``size``, ``equiv``, ``gatesim`` and ``record`` could not run, because
   ``build/bow_slice_eco2/1_synth.v`` was missing, and the own checks stopped on the same file
   (``FOUR STATE FAIL: build/eco2/levels/bow_slice/1_synth.v is missing``). The metal fix's flow never builds
   the synthesis of the patched copy, which only sign-off and the own checks read. On the development build it
   had been made by hand. The top gave SIGNOFF PASS with 29 checks passed. Since 4edb31a the metal fix's level
   flow builds that synthesis.
3. The clone was brought to 4edb31a and ``make signoff RELEASE=1.5`` ran again. Every layout stage was up to date,
   and only the partition's synthesis of the eco2 copy ran (17,417 cells, as recorded). The command's sign-off
   step, given ``SIGNOFF_FLAGS="--release --record"``, stopped at once, because sign-off refuses to record in a
   release run:

   ::

       SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   The own checks that it then started ran to their end on the release databases: 79 items passed and none
   failed, with scan shift through all chains at both levels, four-state reset at both levels on RTL and
   netlists, flat timing (setup +19.5 ps at SS, hold +5.1 ps at FF), the floorplan checks and the interface
   check. The make itself was then stopped, and the two sign-off runs were started by hand on the same
   databases.
4. ``signoff run --release`` for ``signoff/bow_slice_eco2.toml`` and ``signoff/pisgah_bow_eco2.toml``, from a
   clone at 4edb31a beside the locked limits whose build folder is the release clone's: SIGNOFF PASS for the
   partition with 29 checks passed and for the top with 30, ``lock`` and ``record`` among them
   (``runs/excerpts/release-1.5-signoff.txt``).
5. ``signoff run --record`` for both configurations on the same databases, from a second clone at 4edb31a:
   SIGNOFF PASS for both, and the rows written equal the committed rows of the development build in every
   figure, so ``runs/signoff.csv`` is unchanged. That clone had no locked limits beside it, so its runs show
   ``lock`` as not applicable.
6. ``make handoff RELEASE=1.5`` in the release clone gathered both levels' hand-off files from the same
   databases.

The layout pictures of the release build equal ``runs/bow_slice-eco2-dev.png`` and
``runs/pisgah_bow-release-1.4-small.png`` byte for byte.

Before and after
----------------

Sign-off's figures of the release runs against release 1.4 (runs bow_slice-release-1.4 and
pisgah_bow-release-1.4) and the development build (runs bow_slice-eco2-dev and pisgah_bow-eco2-dev).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5, development
     - release 1.5
   * - partition setup, hold (ns)
     - 0.035364, 0.008696
     - 0.03536, 0.008601
     - 0.03536, 0.008601
   * - partition wire length (um), cell area (um2)
     - 81,113.9, 3,149.05
     - 81,131.6, 3,149.05
     - 81,131.6, 3,149.05
   * - partition power at the workload (mW)
     - 9.45211
     - 9.45211
     - 9.45211
   * - top setup, hold (ns)
     - 0.0195, 0.0051
     - 0.019531, 0.005051
     - 0.019531, 0.005051
   * - top throughput (Gb/s)
     - 575.51
     - 575.51
     - 575.51
   * - checks passed with ``--release`` (partition, top)
     - SIGNOFF PASS at both
     - 29, 30
     - 29, 30

What is open
------------

- ``make signoff RELEASE=1.5`` did not run as one command to its end: its sign-off step was run by hand (runs 3
  and 4) after the refused flags. Every stage, the sign-off runs and the own checks ran on the same databases
  from the same commit.
- The pending list now holds the alignment faults that later cases found in release 1.5 (Pisgah-BoW
  verification, Cases of release 1.6), so a sign-off run of release 1.5's configurations at a later commit fails
  its bench, coverage, mutants and gate-level runs, as ``signoff/pending`` lists.
