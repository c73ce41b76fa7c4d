Release 1.7 run: one make signoff run in a clean clone
======================================================

Release 1.7 is release 1.6's function with the map hold of ``eco/eco4.patch``, its partition laid out again from
synthesis and its top kept from release 1.4 with ECO rounds (specification, Layout of release 1.7). This record
covers the ``make signoff RELEASE=1.7`` run that signs the release off, in a clean clone whose build folder started
empty, and the earlier such run, which failed. The development build is ``runs/release-1.7-dev-run.rst``.

The run
-------

A clone of the repository at b3cb998, beside the locked limits, with its ``build`` a link to an empty folder, ran
``make signoff RELEASE=1.7`` (runs bow_slice-release-1.7 and pisgah_bow-release-1.7) from 03:46 to 06:56 (3 h 10 min), and nothing in it was started, stopped or repeated
by hand. Its steps, in order (times from the files that each step wrote):

1. ``make eco-source`` and ``make flow LEVEL=bow_slice SPARES=1``: release 1.4's partition from synthesis, 03:46
   to 04:17.
2. ``make flow LEVEL=pisgah_bow SPARES=1``, release 1.4's top, 04:17 to 05:46, with two ECO rounds as in release
   1.4's run. Beside it ``make flow LEVEL=bow_slice REVISION=eco4``, release 1.7's partition from synthesis of the
   patched copy, 04:18 to 04:56, its log in ``build/signoff/flow_bow_slice.log``.
3. ``make eco-source`` and ``make flow LEVEL=pisgah_bow REVISION=eco4``: release 1.4's routed top kept around the
   new partition (``compare_lef.py kept`` passed) and repaired in one ECO round, 05:46 to 06:22.
4. ``signoff run`` on ``signoff/bow_slice_eco4.toml`` and ``signoff/pisgah_bow_eco4.toml``, each with ``-j 4``
   and its own ``--out``, and ``make own-checks REVISION=eco4`` beside them, 06:22 to 06:56.

Results
-------

Every database equals the development build's byte for byte, compared with ``cmp``: release 1.4's partition
``6_final.odb`` with its abstract and SS and FF Liberty views, release 1.4's top ``6_3_eco.odb``, and release 1.7's
``6_final.odb``, abstracts and Liberty views at both levels, and the top's ``6_3_eco.odb``. The GDS files differ
only in the time stamp of their header, which the writer sets.

Sign-off gave SIGNOFF PASS at both levels in both modes, with the ``record`` check comparing the run's figures
with the development build's rows in ``runs/signoff.csv``:

::

    SIGNOFF PASS bow_slice_eco4: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pisgah_bow_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal the development build's: partition setup +16.0 ps at SS and hold +8.7 ps at FF, 17,603 cells
synthesized, 3,176.4 um2 of cells, 9.52 mW; top setup +16.2 ps and hold +7.8 ps, 2,812.9 um2, 155.9 mW, 575.51
Gb/s. The own checks that ran beside them passed 79 items and failed none: layout and clock figures at SS and FF,
the floorplan and scan check, scan shift through every chain, four-state reset at both levels, flat timing and the
interface check. ``make signoff`` ended without an error.

Release 1.7 is signed off on this run. The check lines, the record check's figures and the own checks' summary
lines are in ``runs/excerpts/release-1.7-signoff.txt``.

The earlier run, at c479d06
---------------------------

Runs bow_slice-release-1.7-first and pisgah_bow-release-1.7-first. A clone of the repository at c479d06, beside the locked limits, with its ``build`` a link to an empty folder, ran
``make signoff RELEASE=1.7`` from 23:41 to 03:07, and nothing in it was started, stopped or repeated by
hand. Its steps, in order:

1. ``make eco-source`` and ``make flow LEVEL=bow_slice SPARES=1``: release 1.4's partition from synthesis, 23:41
   to 00:17.
2. ``make flow LEVEL=pisgah_bow SPARES=1``, release 1.4's top, 00:17 to 01:57, with two ECO rounds as in release
   1.4's run. Beside it ``make flow LEVEL=bow_slice REVISION=eco4``, release 1.7's partition from synthesis of the
   patched copy, 00:18 to 01:04, its log in ``build/signoff/flow_bow_slice.log``.
3. ``make eco-source`` and ``make flow LEVEL=pisgah_bow REVISION=eco4``: release 1.4's routed top kept around the
   new partition (``compare_lef.py kept`` passed) and repaired in one ECO round, 01:58 to 02:31.
4. ``signoff run`` on ``signoff/bow_slice_eco4.toml`` and ``signoff/pisgah_bow_eco4.toml``, each with ``-j 4``
   and its own ``--out``, and ``make own-checks REVISION=eco4`` beside them, from 02:31.

Its results
~~~~~~~~~~~

Every database equals the development build's byte for byte: release 1.4's partition and its top's
``6_3_eco.odb``, and release 1.7's ``6_final.odb``, abstracts and Liberty views at both levels.

Sign-off gave SIGNOFF FAIL at both levels on one check, ``record``, and passed every other:

::

    SIGNOFF FAIL bow_slice_eco4 (not signed off): 28 passed; failed: record; not applicable: macros, antenna, rebuilt, levels, faults
            error run: runs/signoff.csv has no row for bow_slice_eco4: run once with --record, and commit it
    SIGNOFF FAIL pisgah_bow_eco4 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The clone was made before the development build's ``--record`` rows were committed (1c9b70a), because the run
had to start before that build's sign-off to end in time. A run without ``--release`` still
compares its figures with ``runs/signoff.csv``, and fails where that file has no row, which the plan had not
expected. The own checks that ran beside it passed 79 items and failed none: layout and clock figures at SS and FF, the
floorplan and scan check, scan shift through every chain, four-state reset at both levels, flat timing and the
interface check. ``make signoff`` then ended with an error, as it must when a sign-off run fails.

That run therefore did not sign release 1.7 off; the run above, at a commit that holds the rows, did.

The check lines are in ``runs/excerpts/release-1.7-first-signoff.txt``.
