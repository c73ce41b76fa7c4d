Release 1.7 run: one make signoff run in a clean clone, failed on the record check
==================================================================================

Release 1.7 is release 1.6's function with the map hold of ``eco/eco4.patch``, its partition laid out again from
synthesis and its top kept from release 1.4 with ECO rounds (specification, Layout of release 1.7). This record
covers one ``make signoff RELEASE=1.7`` in a clean clone whose build folder started empty. The development build
is ``runs/release-1.7-dev-run.rst``.

The run
-------

A clone of the repository at c479d06, beside the locked limits, with its ``build`` a link to an empty folder, ran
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

Results
-------

Every database equals the development build's byte for byte: release 1.4's partition and its top's
``6_3_eco.odb``, and release 1.7's ``6_final.odb``, abstracts and Liberty views at both levels.

Sign-off gave SIGNOFF FAIL at both levels on one check, ``record``, and passed every other:

::

    SIGNOFF FAIL bow_slice_eco4 (not signed off): 28 passed; failed: record; not applicable: macros, antenna, rebuilt, levels, faults
            error run: runs/signoff.csv has no row for bow_slice_eco4: run once with --record, and commit it
    SIGNOFF FAIL pisgah_bow_eco4 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The clone was made before the development build's ``--record`` rows were committed (1c9b70a), because the run
had to start before that build's sign-off to finish within the session. A run without ``--release`` still
compares its figures with ``runs/signoff.csv``, and fails where that file has no row, which the plan had not
expected. The own checks that ran beside it passed 79 items and failed none: layout and clock figures at SS and FF, the
floorplan and scan check, scan shift through every chain, four-state reset at both levels, flat timing and the
interface check. ``make signoff`` then ended with an error, as it must when a sign-off run fails.

Release 1.7 is therefore not signed off. The next ``make signoff RELEASE=1.7`` in a clean clone at a commit that
holds the rows is expected to build the same databases and to pass ``record``, since the rows come from databases
that equal this run's.

The check lines are in ``runs/excerpts/release-1.7-signoff.txt``.
