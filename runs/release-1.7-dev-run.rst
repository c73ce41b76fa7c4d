Release 1.7 development run: the partition laid out again with the map hold, the top kept
=========================================================================================

Release 1.7 mends map changes in the cycles around frame lock (``eco/eco4.patch``; Pisgah-BoW verification, Cases
of release 1.7). This record covers the development build of both levels in the working checkout and its
sign-off. The layout decision is in the specification (Layout of release 1.7). The release build is
``runs/release-1.7-run.rst``.

Runs
----

The working checkout's build folder held release 1.4's databases from release 1.6's development build. The
partition ran on 8 threads and the top on 4, as each level pins.

1. First draft of the mend, which held the map from the cycle that takes frame lock but not in the unmapped wire's
   marker cycle. ``make flow LEVEL=bow_slice REVISION=eco4``: 17,604 cells, every stage once, ECO check in round 1
   (+29.0 ps setup at SS, +7.9 ps hold at FF). The top's first attempt stopped before its ECO rounds:

   ::

       6_2_route: build/bow_slice_eco4/views/bow_slice.lef differs from the released build/bow_slice_spares/views/bow_slice.lef

   The two abstracts differ only in the lower edge of their ten obstruction rectangles (1.057 against 1.021 um),
   because the new partition's lowest shape sits 36 nm higher. The kept database holds release 1.4's master, whose
   obstructions cover the new ones, so the byte comparison gave way to ``scripts/compare_lef.py kept`` (the
   released pins and outline, and obstructions inside the released ones), with its bad input
   ``tests/cases/kept_obstruction_beyond`` (d9682fd). The top then passed its ECO check in round 1. Meanwhile the
   new bench case found the draft's hole in form B (a take in c - 2 put the new map in use from c, after the spare
   had presented its marker under the old one, and the alignment failed), so both levels were stopped and built
   again.
2. Partition, run bow_slice-eco4-dev, with the mend of 58cb499 (the hold also covers the unmapped wire's marker
   and an alignment's second cycle): 17,603 cells, every stage once, setup +24.2 ps after placement, +15.6 ps
   after the tree, +12.4 ps at global route, 0 violations after detailed routing, and the ECO stage's first round
   passed its check: functional setup +18.6 ps at SS and hold +8.7 ps at FF, shift +473.9 ps. About 36 minutes to
   GDS. The abstract has release 1.3's pins and outline (interface check) and differs from release 1.4's in its
   obstructions as above.
3. Top, run pisgah_bow-eco4-dev, ``make flow LEVEL=pisgah_bow REVISION=eco4`` at c479d06. The top's synthesis
   equals release 1.4's byte for byte, ``compare_lef.py kept`` passes, and release 1.4's ``6_3_eco.odb`` stands in
   for routing. The trim made 115 clock changes at SS with every ``deskew_read`` pin judged at SS and FF (the
   worst, ``u_deskew0.u_ram_hi``, from -3.0 and -18.3 ps to +8.8 and -8.6 ps predicted), and the first round
   passed every check after its full reroute: pins -0.1 to +7.2 ps at SS and -9.9 to -2.3 ps at FF, ``clk_core``
   insertion 336.6 ps and skew 51.0 ps at SS. About 40 minutes.
4. Sign-off with ``--record`` (rows in ``runs/signoff.csv``): ``signoff/bow_slice_eco4.toml`` gives SIGNOFF PASS
   with 28 checks passed (``frozen`` against release 1.4's database and the setup goal among them), and
   ``signoff/pisgah_bow_eco4.toml`` SIGNOFF PASS with 29 checks passed. The check lines are in
   ``runs/excerpts/release-1.7-dev-signoff.txt``.
5. ``signoff run signoff/bow_slice_eco4.toml --only lock,design,bench,coverage,mutants`` before the layout: bench
   16 of 16, coverage 100% of lines and branches, mutants 28 of 30 and 19 of 20, the survivors 12, 17 and 91 as in
   release 1.6. No mutant of the draw falls in the hold's logic, so two bad inputs of the bench cover it
   (``slice_map_hold_no_spare_marker.sed``, ``slice_map_hold_no_settle.sed``; each fails ``lags``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - partition setup at SS
     - +29.6 ps at ``sts_lock`` (+40.1 ps register to register)
     - +16.0 ps at ``sts_lock`` (+29.0 ps register to register, ``u_config.u_receive.map[1]`` to ``map[4]``)
   * - partition hold at FF
     - +7.7 ps
     - +8.7 ps, ``u_buffer.entry[1680]`` to ``u_buffer.entry[1422]/SI``
   * - partition cells, utilization
     - 17,609 synthesized, 20,378 placed, 71.27%
     - 17,603 synthesized, 20,447 placed, 72.01%
   * - top setup at SS
     - +15.9 ps
     - +16.2 ps, ``u_deskew_ctrl.deskew_error`` to ``u_config.deskew_errors[3]``
   * - top hold at FF
     - +7.0 ps
     - +7.8 ps, ``u_frame0.hold_pending`` to ``spare_encoder0_3_SDFHx1_flop0/SI``
   * - top cells against release 1.4's database
     - 191 added, 187 resized
     - 54 added, 61 resized, 18,929 placed
   * - ``deskew_read`` pins
     - +0.5 to +3.1 ps at SS, -13.0 to -1.5 ps at FF
     - -0.1 to +7.2 ps at SS, -9.9 to -2.3 ps at FF
   * - IR drop, power at TT
     - partition 0.346%, 9.48 mW; top 1.044%, 156.6 mW
     - partition 0.346%, 9.52 mW; top 1.039%, 155.9 mW

The partition's worst register-to-register path now ends in the map in use, whose enable is the hold. It keeps
the release's goal of at least +10 ps of setup at SS in both modes.

``make own-checks REVISION=eco4`` on the same databases passes every item at both levels: layout measurements,
clock figures at SS and FF (``clk_core`` of the top 336.6 ps and 51.0 ps at SS, 13.4 ps under the 350 ps limit),
the floorplan and scan check, scan shift (20 of 20 chains at the top, 4 of 4 in the partition), four-state reset at
both levels on RTL and netlists, flat timing (setup +16.2 ps at SS, hold +7.8 ps at FF in both modes, ``clk_core``
352.6 ps at the partition registers with 59.1 ps of skew) and the interface check.
