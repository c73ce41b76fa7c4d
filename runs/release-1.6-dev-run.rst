Release 1.6 development run: the partition laid out again, the top kept and trimmed per pin
============================================================================================

Release 1.6 mends three alignment faults of the partition (``eco/eco3.patch``; Pisgah-BoW verification, Cases
of release 1.6) and judges every scheduled clock pin of the top at SS and FF. This record covers the development
build of both levels in the working checkout and its sign-off. The layout decision is in the specification
(Layout of release 1.6). The release build is ``runs/release-1.6-run.rst``.

Runs
----

The working checkout's build folder held release 1.5's databases from the clean clone of its release run
(``make signoff RELEASE=1.5`` at 4edb31a), copied in: release 1.4's routed top and partition views, and release
1.5's final databases, against which the ``[frozen]`` tables judge. The partition ran on 8 threads and the top on
4, as each level pins.

1. Partition, run bow_slice-eco3-dev, ``make final views image LEVEL=bow_slice REVISION=eco3`` with the flow of
   974137a (uncommitted when it ran, equal to that commit's). The eco3 copy synthesized to 17,609 cells
   (17,417 for eco2). Every stage ran once: placement setup +10.4 ps on ideal clocks (the status output
   ``sts_lock`` behind an INVx1 with 129 ps of slew, which the tree stage's repair mended), +11.7 ps after the
   tree, +21.8 ps at global route (release 1.4: +17.7 and +15.5 ps), 0 violations after detailed routing, and
   the ECO stage's first round passed its check: functional setup +36.4 ps at SS and hold +7.7 ps at FF, shift
   +457.5 and +7.8 ps. 30 minutes to GDS. The abstract equals release 1.4's byte for byte, and the interface
   check passes.
2. Top, run pisgah_bow-eco3-dev, ``make final views image LEVEL=pisgah_bow REVISION=eco3``. The top's synthesis
   of the eco3 copy equals release 1.4's byte for byte, and its routed stage is release 1.4's ``6_3_eco.odb``.
   The partition's clock figures (``clk_core`` mean insertion 115.7 ps at SS and 67.7 ps at FF, against 113.7 ps
   at SS in release 1.4) fed the trim. The ECO stage took all three rounds, 98 minutes:

   .. list-table::
      :header-rows: 1

      * - round
        - trim (changes, insertion predicted)
        - check after the full reroute
      * - 1
        - 25, 336.1 ps
        - func and shift pass; ``clk_core`` skew 64.6 ps at SS (at most 60), ``deskew_read`` pins -3.6 to +12.9
          ps at SS and -7.2 to -2.1 ps at FF
      * - 2
        - 142, 349.4 ps
        - func and shift pass; skew 48.4 ps at SS; ``u_deskew0.u_ram_hi`` at -16.6 ps at FF (pins -16.6 to
          -2.0 ps); insertion 349.1 ps at SS
      * - 3
        - 36, 342.1 ps
        - every check passes: pins +0.5 to +3.1 ps at SS and -13.0 to -1.5 ps at FF, skew 48.5 ps at SS and
          46.5 ps at FF, insertion 342.8 ps, setup +15.9 ps at SS, hold +7.0 ps at FF

   The first attempt of the final stage stopped in the GDS merge on a second ``bow_slice`` macro: the top's
   settings had written the plan's estimate abstract into the build folder, because no release 1.1 partition
   views existed there and none of the variant settings that guarded it was set. Fixed in 8a9162f; only the
   final stage was redone. The top's abstract equals release 1.5's byte for byte.
3. Sign-off with ``--record`` (rows in ``runs/signoff.csv``): ``signoff/bow_slice_eco3.toml`` gives SIGNOFF PASS
   with 28 checks passed (``frozen`` and the release's setup goal among them), and
   ``signoff/pisgah_bow_eco3.toml`` SIGNOFF PASS with 29 checks passed. A first run of the partition's
   configuration without ``--record`` passed every check but ``record``, which had no row yet.
4. ``signoff run signoff/bow_slice_eco3.toml --release`` on the same partition database, once its rows were in
   ``runs/signoff.csv``: SIGNOFF PASS with 29 checks passed, ``record`` among them. The pending rows of earlier
   releases' configurations, and the project's own row for releases 1.4 and 1.5's clock figures, did not stop it.
5. ``make own-checks REVISION=eco3``: every item passes at both levels: layout measurements, clock figures at SS and FF, the floorplan and scan check, scan shift (20 of 20 chains at the top, 4 of 4 in the partition), four-state reset, flat timing and the interface check.

The trim's session figures and the check's differ by the reroute: round 2's trim put ``u_deskew0.u_ram_hi`` at
+1.6 and -11.0 ps, and the reroute moved it to -2.7 and -16.6 ps. That read clock gains less from SS to FF than
the domain, about 12.5 ps, so the trim's best for it is near +6 and -6 ps, and a reroute can take it over the
15 ps. A step that swaps only the threshold flavour of the pin's own buffers after the last round, with no reroute,
was tried on round 2's database as an analysis session: one RVT buffer would have brought the pin to +6.8 and
-13.6 ps. It was not needed, and is not in the flow.

Figures
-------

Sign-off (``signoff run --record``) on the development build's databases:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup at SS, functional
     - +29.6 ps at ``sts_lock`` (+40.1 ps register to register)
     - +15.9 ps, ``u_config.dropped_event`` to ``u_config.config_dropped[3]``
   * - hold at FF
     - +7.7 ps
     - +7.0 ps
   * - shift setup at SS, hold at FF
     - +457.5 ps, +7.7 ps
     - +636.8 ps, +7.0 ps
   * - cells, area
     - 17,609 synthesized, 20,378 placed, 3,169.2 um2, 71.8% utilization
     - 13,429 synthesized, 19,066 placed (191 added and 187 resized against release 1.5's top), 2,837.7 um2
   * - wire, power
     - 82,634 um, 9.48 mW
     - 154,740 um, 156.6 mW
   * - IR drop
     - 0.346%
     - 1.044%

Own checks (``make own-checks REVISION=eco3``) on the same databases: partition ``clk_core`` 122.4/11.7 ps and ``clk_slc`` 239.0/37.1 ps
of insertion and skew at SS; top ``clk_core`` 342.8/48.5 ps (46.5 ps of skew at FF), through the hierarchy 379.4/55.8
ps, ``clk_slcN`` 339.9/52.8 ps at worst; ``deskew_read`` pins +0.5 to +3.1 ps at SS and -13.0 to -1.5 ps at FF; hold
buffers 4.64% (4.72% without spares) in the partition and 5.52% (5.76%) at the top; utilization 71.27% (70.04%)
in the partition; flat timing setup +15.9 ps at SS and hold +7.0 ps at FF in both modes, with ``clk_core`` at
367.4 ps at the partitions' registers and 52.0 ps of skew. Mutants: the partition 28 of 30 and 19 of 20, the top
30 of 30 and 19 of 20; coverage 100% and 100% in the partition, 98.95% and 97.94% at the top.
