ECO 1 development run: the partition's functional ECO on the release 1.1 databases
==================================================================================

Release 1.1 lists faults of the partition that were found by reasoning. Four cases in the partition bench now
show them, and the ECO mends the two that contradict the interface note. This run took the ECO from the patch
to sign-off in a working build folder whose release 1.1 stages were up to date (their databases are those of
runs bow_slice-release-1.1 and pisgah_bow-release-1.1), so it is not a release run. The partition ran on 8
threads and the top on 4.

Cases on the released RTL
-------------------------

``make test-eco-cases`` builds the patched bench against the released RTL. The runs that hold the two faults
fail there with the bench's own lines, and every other run passes::

    PASS +test=lags +seed=2 +ppm=-300: fail on the released RTL, as expected
        BENCH FAIL markers over three words: LOCK_LOSSES rose by 11 over 6 failed alignments (at 12449760 ps, test lags)
    PASS +test=core_sweep +seed=12 ...: fail on the released RTL, as expected
        core reset ending -8508 ps after a header with a sequence error at the pins: CRC_ERRORS 1 and
        SEQUENCE_ERRORS 2, expected 1 and 1

The word-63 case (``resets``) and the marker-pattern payloads (``sweeps``) behave the same on both RTLs. The
wires cannot tell those payloads from markers, so the interface note now forbids them and states the outcome
that the cases check.

The first draft of the patch also sent a leading wire that repeats the marker pattern in the next word to hunt
again. It failed the top bench's ``test_mode`` run (an early wire's sequence number read 0xE4 on the wire at the
alignment, and its new hunt took 12 frames), and the review of the changed rules found a stream that never locks
under it and a lag split that it misses (Pisgah-BoW design review, rows 19 and 20). It was dropped. The stage was
first taken through routing on that draft (43 registers), and then rerun from its start on the final patch.

The patch
---------

.. list-table::
   :header-rows: 1

   * - file
     - lines added, removed
     - change
   * - ``rtl/slice/frame_sync.sv``
     - 3, 1
     - markers in the word after a failed alignment start no alignment of their own
   * - ``rtl/slice/frame_crc.sv``
     - 7, 4
     - headers checked only when the elastic buffer takes them, chain restarted otherwise
   * - ``rtl/slice/bow_slice.sv``
     - 1, 0
     - the buffer's take (no stop, pipeline refilled, no overflow) to the header check
   * - ``tb/bow_slice_tb.sv``, ``tb/slice_far_end.sv``
     - 865, 6
     - the four cases, a header model, and skip words placed by the frame position

Four registers change their next state: ``u_frame.late``, ``u_crc.crc_error``, ``u_crc.sequence_error`` and
``u_crc.chain_valid``. The top's synthesis of the patched copy is byte-equal to the released one, because the
partition is a black box there.

The ECO stage
-------------

``make flow LEVEL=bow_slice FUNC_ECO=eco1`` on the released ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - result
   * - synthesis of the patched copy
     - 23
     - the released settings
   * - changed registers (Yosys equivalence of the two syntheses)
     - 55
     - 4 unproven of 8,281 points
   * - new cones, placement, incremental global route
     - 17
     - 90 cells added, 212 gates of the new cones shared with equal gates in place, 33 cells removed
   * - detailed route keeping the finished nets
     - 706
     - 510 violations to 0 in five iterations, 0 antennas
   * - ECO round 1: extraction, func and shift repair, checks at SS and FF
     - 8, 24, 7, 21, 24, 24
     - nothing to repair, both modes pass
   * - fill, final, GDS, views
     - 5, 4, 9, 4, 36
     - 16,760 released fillers back under their names, 113 lost to new cells, 154 new

No released cell moved or was resized. The flow counts 376 rerouted nets and sign-off 413. The incremental
route was enough, so the full reroute of nets left with violations did not run; it has been tried only on a
made-up report. 40 of the rerouted nets are clock nets whose wires the router moved; their cells, places and
sinks are as released, which is what the frozen check compares, and the own clock figures pass.

The release flow's repair (``eco.tcl``) stops on the released database too, with
``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_config.u_receive.map\[1\]$_SDFFE_PN1P_/QN'``,
so the ECO's repair rounds size, swap and clone only (``flow/scripts/func_eco_repair.tcl``) and extract in a
session of their own. They found nothing to repair in this run.

Timing
------

The stage's own extraction, in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - release 1.1 setup / hold
     - ECO setup / hold
   * - func SS
     - +18.0 / +37.1
     - +1.2 / +37.5
   * - func FF
     - +163.1 / +8.9
     - +163.1 / +8.8
   * - shift SS
     - +465.7 / +45.3
     - +465.9 / +45.3
   * - shift FF
     - +677.9 / +9.8
     - +677.9 / +9.8

The partition's setup margin at SS falls to +1.2 ps on a path that the ECO did not change
(``u_config.u_receive.map[1]`` to ``u_dbi.data[69]``): the new ``late`` logic loads ``marker_word``, ``used[16]``
and one more net of that path, and those nets were rerouted.

At the top, the slack through every partition pin (``make measure-partition-pins``, compared by
``scripts/partition_pin_slack.py``) moves by at most 1.6 ps, and the thinnest margins hold::

    mode  corner check pins worst before  worst after  worst pin after        changed  largest change
    func  SS     setup 1312  44.42        44.35        u_slice3/sts_busy      1302     +1.60
    func  SS     hold  1304  83.05        83.11        u_slice0/eb_data[64]   1194     -1.02
    func  FF     setup 1312  287.92       286.96       u_slice3/scan_out[3]   746      +1.12
    func  FF     hold  1304  4.74         4.78         u_slice2/eb_data[39]   659      -0.92
    shift FF     hold  1220  4.74         4.78         u_slice2/eb_data[39]   655      -0.92

The top's own figures did not move, so it needs no ECO stage of its own: its worst setup and hold are +14.8 ps
at SS and +1.4 ps at FF, as in release 1.1.

Sign-off and own checks
-----------------------

- ``signoff run signoff/pisgah_bow_eco1.toml --record``: SIGNOFF PASS, 29 passed, with ``frozen`` keeping the
  top's netlist, logic, placement, base layers, clock tree, pins and outline (9 of 9 items). It wrote the top's
  rows of ``runs/signoff.csv``.
- ``signoff run signoff/bow_slice_eco1.toml --record`` on the same databases passed ``frozen`` (7 of 7, with
  the 33 removed cells excepted), ``equiv`` against the patched synthesis, ``slack`` (36 of 36), ``routing``,
  ``lvs``, ``grid``, ``ir`` and ``power``. Its ``bench`` failed in the ``resets`` run, because that run read a
  patched copy made before the word-63 case was rewritten for the stated outcome
  (``BENCH FAIL header ... after a marker matches no frame just sent``). The bench, coverage, mutants and
  gatesim checks of the final patch ran next. The run wrote the partition's rows of ``runs/signoff.csv``; its
  power and latency figures come from the ``basic`` run, which passed.
- ``signoff run signoff/bow_slice_eco1.toml --record --only lock,design,bench,coverage,mutants,gatesim`` on the
  final patch and the same databases: all six pass (16 of 16 bench items, 24 of 24 gatesim items, mutants with
  survivors 12 and 17 as noted by sign-off). Every check of the partition's ECO configuration has therefore
  passed on these databases, but in two runs, so the partition is not yet signed off: that needs one whole run,
  which the clean-checkout ``make signoff`` of release 1.2 will make.
- CI (``.ci/run`` on a clean clone of da11fb9 with an empty home folder): 19 passed, 0 failed, in 11 minutes 21
  seconds. The partition ECO's bench step took 658 s of it, most of that the bench's compile.
- ``make own-checks FUNC_ECO=eco1``: every layout measurement passed at both levels, scan shift through all 20
  chains, four-state reset at both levels, flat timing setup +1.2 ps at SS and hold +1.0 ps at FF.
