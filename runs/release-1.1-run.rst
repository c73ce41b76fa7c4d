Release 1.1 run: both levels from a clean checkout with the clock trim and the partition pin buffers
====================================================================================================

Release 1.0 (``runs/release-run.rst``) left one miss, the top's own ``clk_core`` figures. The clock trim and
the partition pins' buffers closed it on a top built from its tree stage in a working build folder
(``runs/clock-trim-run.rst``, run pisgah_bow-trim-closing). This record covers the rebuild of both levels from a
clean clone of ec637f2 with an empty build folder, which is release 1.1. The partition ran on 8 threads and the
top on 4.

Runs
----

- ``make signoff SIGNOFF_FLAGS="--release --record"`` built both levels to GDS, views and hand-off folders
  (24 minutes for the partition, 52 for the top), and the project's own checks then passed. Both sign-off runs
  stopped at once, because sign-off takes no record in a release run::

      SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  The make target therefore ended with exit status 1. Its build folder is the one that every run below read.
- ``signoff run --release`` on both levels, side by side with their own output folders (20 and 24 minutes).
- ``signoff run --record`` on the top in a folder of its own, which wrote the top's figures to
  ``runs/signoff.csv``. The partition's figures did not move, and its rows stand.
- ``make signoff`` without flags, in the same clone and build folder, with no stage out of date. This run is the
  closing one. Both sign-off runs and the own checks ran (52 minutes), and it ended with exit status 0 and
  SIGNOFF PASS at both levels (28 and 29 checks passed).
- ``make measure-skew-candidates`` on the same build, for the skew schedule's table.

The partition's ``6_final.odb`` is byte-equal to release 1.0's, and the top's routed database (``6_2_route.odb``)
and final database (``6_final.odb``) are byte-equal to those of run pisgah_bow-trim-closing. Its layout pictures
are therefore the same files, ``runs/pisgah_bow-trim-closing.png`` and ``runs/bow_slice-release.png``.

Stage figures
-------------

The flow's own reports. Placement and global route are timed on estimates, the routed database and the ECO
check on the flow's own extraction::

    level       stage              setup SS   hold FF
    bow_slice   tree               +21.5      +8.2
                global route       +7.5       +12.0     0 overflow
                detailed route     +18.0      +8.9      ECO round 1 changed no cell
    pisgah_bow  tree               +17.3      +8.7
                global route       +12.2      +11.0     0 overflow
                detailed route     +36.7      +1.8
                ECO round 1        +14.8      +1.4      functional, shift and clock trim, full reroute, check passed

The round's clock trim (``reports/eco_clock_trim.txt``)::

    clock trim of clk_core at SS: 178 leaves, sinks from 273.0 to 354.4 ps beyond the schedule (spread 81.4), insertion 354.4 ps
    after the trim (102 changes): sinks from 308.5 to 353.8 ps beyond the schedule (spread 45.3), insertion 339.3 ps

Sign-off and own checks
-----------------------

``signoff run --release`` (``runs/excerpts/release-1.1-signoff.txt``)::

    SIGNOFF PASS bow_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pisgah_bow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    bow_slice   setup/func/SS   +18.0 ps   u_config.u_receive.map[4] to u_frame.slip[14]
                hold/func/FF    +8.9 ps    u_buffer.entry[887] to u_buffer.entry[1016]/SI (both modes)
                clock slew TT   26.6 ps; IR drop 0.329% VDD, 0.326% VSS (at most 1%)
    pisgah_bow  setup/func/SS   +14.8 ps   u_deskew_ctrl.deskew_error to u_config.deskew_errors[0]
                output_setup    +80.3 ps   u_slice3/scan_out[3] to scan_out[15]
                hold/func/FF    +1.4 ps    u_lane1.word[15] to u_lane1.hold[40]/SI (both modes)
                clock slew TT   33.7 ps; IR drop 0.740% VDD, 0.618% VSS (at most 2%)
                mutants         pass, survivor 105 noted

``make own-checks`` in the closing ``make signoff``::

    bow_slice   every layout and clock measurement passed (hold buffers 151.4 um2, 4.88%; utilization 69.73% routed)
    pisgah_bow  hold_buffers 1686 buffers, 143.6 of 2686.7 um2, 5.34% (under 10%)
                clk_core insertion 342.8 ps, skew 53.5 ps at SS (at most 350, 60); 211.7 ps, 44.7 ps at FF
                clk_core through the hierarchy 364.2 ps, 58.0 ps (at most 600, 100)
                clk_ser 243.4 ps, 51.1 ps; clk_slcN at most 295.4 ps, 40.9 ps, through the hierarchy 341.0 ps, 50.8 ps
                offset_deskew_read -0.9 ps at SS, -0.6 ps at FF (within 15 of 0)
    SCAN SHIFT PASS (20 chains at the top); FOUR STATE PASS; FLAT TIMING PASS (setup +14.8 ps at SS, hold
    +1.0 ps at FF in both modes; flat clk_core 353.2 ps at the partition registers, 54.7 ps of skew)

The figures equal those of run pisgah_bow-trim-closing, as the equal databases imply, and every figure of the
README's table was compared with this run's reports before the table was renamed to release 1.1. The hand-off folders of
both levels were built by the same clean checkout (``make flow`` gathers them), and their files are listed in
doc/integration.rst.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - top ``clk_core`` skew at SS (own check, at most 60)
     - 80.6 ps (open)
     - 53.5 ps
   * - top ``clk_core`` insertion at SS (at most 350)
     - 357.4 ps (open)
     - 342.8 ps
   * - ``deskew_read`` offset at SS (within 15 of 0)
     - 15.8 ps (open)
     - -0.9 ps
   * - top setup at SS
     - +22.1 ps
     - +14.8 ps
   * - top hold at FF
     - +7.3 ps
     - +1.4 ps
   * - top hold-buffer area
     - 144.8 um2, 5.42%
     - 143.6 um2, 5.34%
   * - top power (sign-off)
     - 155.2 mW
     - 155.7 mW
   * - ``make signoff`` exit status
     - 1 (own clock check)
     - 0

Not run and noted
-----------------

- The top's hold margin is +1.4 ps at FF, spent on the clock trim's later leaves. Sign-off passes with it, and
  the own flat timing reads +1.0 ps.
- After ec637f2 the top bench gained a core reset release check in every run, the ``core_reset_phase`` run,
  and occupancy trials at 48 and 49 unread words in the ``deskew`` run (doc/verification.rst). The release
  sign-off ran with the bench of ec637f2. The later bench passes ``signoff run --only bench,coverage,mutants``
  and ``gatesim`` on the release databases, and is in CI.
