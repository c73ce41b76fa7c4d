Release 1.6 run: both levels from committed files in a clean clone
===================================================================

Release 1.6 is release 1.5's function with the alignment fixes of ``eco/eco3.patch``, its partition laid out
again from synthesis and its top kept from release 1.4 with ECO rounds (specification, Layout of release 1.6).
This record covers its build from committed files in a clean clone whose build folder started empty, and its
sign-off. The development build is ``runs/release-1.6-dev-run.rst``.

The run
-------

A clone of the repository at 974137a, beside the locked limits, with its ``build`` a link to an empty folder,
ran ``make signoff RELEASE=1.6`` from 16:35. Its steps, in order:

1. ``make eco-source``, then ``make flow LEVEL=bow_slice SPARES=1`` and ``make flow LEVEL=pisgah_bow SPARES=1``:
   release 1.4 from synthesis, about half an hour for the partition on 8 threads and an hour and a half for the
   top on 4.
   The top's ECO stage took two rounds, the first missing the clock check at SS (``clk_core`` skew) and the
   second passing, with the clock check that judges every scheduled pin. Its ``6_3_eco.odb`` equals, byte for
   byte, the one of release 1.5's run at 4edb31a, so that check changed nothing there.
2. ``make flow LEVEL=bow_slice SPARES=1 METAL_ECO=eco2`` and the top: release 1.5, against whose final databases
   release 1.6's ``[frozen]`` tables judge. The partition's ``6_final.odb`` and the top's ``6_final.def`` equal
   those of release 1.5's run byte for byte.
3. Release 1.6's levels. To finish within the session, the two ``make flow`` commands that ``make signoff`` runs
   for them were started by hand in the same clone, each as soon as its inputs existed: ``make flow
   LEVEL=bow_slice REVISION=eco3`` at 17:20, beside step 1's top, and ``make flow LEVEL=pisgah_bow
   REVISION=eco3`` at 18:38, once release 1.4's routed top existed, beside step 2. ``make signoff`` was stopped
   when it reached release 1.6's partition step, so that no two makes ran in one build folder. The clone took
   8a9162f (the top's settings no longer write the plan's estimate abstract into its build folder, which had
   stopped the development build's GDS merge) and the later commits, which change only documents and records,
   before the top's step started.
4. Release 1.6's top took the same three ECO rounds as the development build, with the same checks: round 1 missed
   the clock check at SS (``clk_core`` skew), round 2 at FF (``u_deskew0.u_ram_hi``'s read clock), round 3 passed.
   Both levels' final databases (``6_final.odb``) equal the development build's byte for byte; the GDS files
   differ in their header only, as each merge stamps its date.
5. Sign-off and own checks by hand on the clone's databases, side by side, as ``make signoff`` would have run
   them: ``signoff run signoff/bow_slice_eco3.toml --release`` and ``signoff run signoff/pisgah_bow_eco3.toml
   --release``, each with ``-j 4`` and its own ``--out``, and ``make own-checks REVISION=eco3``.

Results
-------

- ``signoff/bow_slice_eco3.toml --release``: SIGNOFF PASS, 29 checks passed (``lock``, ``frozen``, ``record``,
  ``goals`` among them); not applicable: macros, antenna, rebuilt, levels, faults.
- ``signoff/pisgah_bow_eco3.toml --release``: SIGNOFF PASS, 30 checks passed (``lock``, ``frozen``, ``record``
  among them); not applicable: antenna, rebuilt, levels, faults.
- ``make own-checks REVISION=eco3``: every item passes at both levels (layout measurements, clock figures at SS and FF with the
  ``deskew_read`` pins at +0.5 to +3.1 and -13.0 to -1.5 ps, the floorplan and scan check, scan shift,
  four-state reset, flat timing at +15.9 ps setup and +7.0 ps hold, the interface check); no line of its log
  fails.

The check lines are in ``runs/excerpts/release-1.6-signoff.txt``.

Figures
-------

Every figure of the development build stands, since the databases are the same (``runs/release-1.6-dev-run.rst``,
Figures): partition setup +29.6 ps at SS and hold +7.7 ps at FF, top +15.9 ps and +7.0 ps; ``deskew_read`` pins
+0.5 to +3.1 ps at SS and -13.0 to -1.5 ps at FF; ``clk_core`` 342.8 ps of insertion and 48.5 ps of skew at SS.

What was not run
----------------

``make signoff`` itself did not run its sign-off step: it was stopped before release 1.6's levels, as step 3
says, and the sign-off runs and own checks were started by hand with the same commands. No ``--record`` run was
made on the clone, because the records in ``runs/signoff.csv`` come from the development build's databases, which
are the same. ``make handoff RELEASE=1.6`` was not run apart: each level's ``make flow`` gathered its hand-off
folder (``build/bow_slice_eco3/handoff``, ``build/pisgah_bow_eco3/handoff``), and both hand-off SDC checks
passed there.
