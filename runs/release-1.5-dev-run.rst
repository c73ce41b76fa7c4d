Release 1.5 development run: the training status fix in metal alone
====================================================================

Release 1.5 mends ``STATUS.training_failed`` after a training that a slice reset cuts short (specification,
Metal fix of release 1.5). The fault was found by the new cut-training cases of the partition bench on release
1.4's function (Pisgah-BoW verification, Cases of release 1.5). The RTL change is ``eco/eco2.patch``, and the
layout change is the metal fix stage ``flow/metal_eco.mk`` on release 1.4's final partition database. This record
covers the development build of both levels of release 1.5 and its sign-off. The release build is
``runs/release-1.5-run.rst``.

Runs
----

The working checkout's build folder started empty on a new machine, so release 1.4 was first rebuilt from
committed files (``make flow LEVEL=bow_slice SPARES=1``, then the top) at 44cfdc8. Its figures came out as those
of run bow_slice-release-1.4 and pisgah_bow-release-1.4: 20,100 cells and 3,149.0 um2 in the partition, setup
+31.9 ps and hold +8.7 ps at the partition's ECO check, and the top's ECO stage again in two rounds, the first
missing the clock check and the second passing. Its GDS was not compared byte for byte with the release's.

1. Partition, run bow_slice-eco2-dev. The eco2 copy was synthesized with release 1.4's settings (17,417 cells
   against 17,405). The stage's wiring step took ``spare_c2r0_TIEHIx1_19`` for the AND2's launch input. The first
   incremental detailed route stopped 2 minutes in:

   ::

       [ERROR DRT-1231] Pin u_buffer.entry\[816\]$_DFF_P_/D does not have access point
       Error: detail_route.tcl, 17 DRT-1231

   The net of that pin was not touched by the edit. The router had ripped it up in a worker around the new
   wires and then found no access point for its pin, a known trap of incremental routing on a routed block.
   The stage now clears such a pin's net as well and routes again (``flow/scripts/metal_eco_clear.tcl``). The second attempt routed
   clean after 74 violations held for two iterations: 0 router violations, 60 nets rerouted by the stage's own
   count, no cell moved. Its ECO check passed in both modes (functional +31.9 ps setup and +8.6 ps hold, shift
   +466.3 and +9.8 ps). These runs used the first version of ``flow/py/metal_eco.py`` (18be3a8). Its later
   changes (dont-touch handling for any moved pin, the one-load and reach checks, the new tie net marked
   dont-touch) were tried on copies of the final database and give the same edit, but have not been routed.
2. Top, run pisgah_bow-eco2-dev. The top's synthesis of the eco2 copy equals release 1.4's byte for byte, and its
   database is release 1.4's ``6_3_eco.odb``. Fill, final, views and hand-off ran with the fixed partition's
   views and GDS.
3. Sign-off at 07c878d with ``--record``, which wrote both configurations' rows in ``runs/signoff.csv``:
   ``signoff/pisgah_bow_eco2.toml`` gives SIGNOFF PASS with 29 checks passed, and
   ``signoff/bow_slice_eco2.toml`` SIGNOFF PASS with 28 checks passed (``lock``, ``frozen``, ``equiv`` and
   release 1.4's goals among them). An earlier run of the partition's configuration passed
   every check but ``power`` and ``ir``, whose compiler was killed for memory while bench builds ran beside it,
   and ``record``, which had no row yet.
4. ``signoff run --release`` at 07c878d on the same databases: the top gives SIGNOFF PASS with 30 checks passed,
   ``record`` among them, and the partition SIGNOFF PASS with 29, both
   within the recorded figures.
5. A version of the bench whose slice-reset and both-resets sweeps took every edge (db59810) passed on release
   1.5's partition but no longer failed on release 1.4's function, and CI found ``core_sweep`` passing under the
   pending rows of releases 1.1 to 1.4. The sweeps were cut back to a few points (c740d97), and the sign-off runs
   above used a bench with those few points. A trace of the per-edge version on release 1.4's function later gave the cause. Each
   both-resets point ends in a full training of the result that its far end gives, the other of wires 2 and 11
   and wire 6, so the 26 points of the both-resets sweeps left wire 6 held. The slice-reset sweeps then started
   from it, with ``training_failed``, ``FAILED`` and ``MAP`` reading 0, 0x40 and 6, where clearing
   ``training_failed`` at a train launch changes nothing. The only slice-reset points with wires 2 and 11 held
   came after the cut training had ended, which the fault does not touch. From the trace, with the state printed
   at the start of each point (the bench's held result, then the partition's registers)::

       TRACE slice reset in the handover (edge -1), held: wire 6 remapped: before the point at 454817616 ps:
         bench held wire 6 remapped; dut training_failed 0 training_done 1 failed_wires 00040 trained_map 6
         held_valid 1 held_failed 00040
       slice reset in the handover, result held, edges -1 to 8 by 1: HHHHHHHHHH
       slice reset in the return, result held, edges 4095 to 4109 by 1: HHHHHHHHCCCCCCC

   The sweeps now take every edge again, and every point with a result held starts from its own completed
   training of wires 2 and 11, checked before the cut (verification, Trainings cut short). On release 1.4's
   function 19 points fail, each a slice reset that abandons the training: ``training_failed`` falls at the train
   launch and stays 0 after the reset, with ``FAILED`` 0x804 and the slice side's held result in use.
6. ``make own-checks METAL_ECO=eco2 SPARES=1`` passed at both levels: layout and clock figures, the floorplan
   check (on release 1.4's placement, which the fix keeps) with its spare item, the interface check, scan shift
   through all chains, four-state reset and flat timing (setup +19.5 ps at SS, hold +5.1 ps at FF).

Sign-off's ``frozen`` check on the partition finds the base layers, ports, pins and outline unchanged from release
1.4's final database. It reports 68 nets rerouted and counts one cell added, although the instances of the two
databases are the same 37,436 in name, master and place. That count was not traced further.

Before and after
----------------

Release 1.4 is runs bow_slice-release-1.4 and pisgah_bow-release-1.4. Release 1.5 is this development build.
Timing is sign-off's.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - release 1.5 (development)
   * - **partition**
     -
     -
   * - spares used
     - none
     - one TIEHIx1 of group c2r0; 435 of 436 spares left, every group's mix whole but c2r0's TIEHIx1
   * - nets touched by the edit, rerouted in all
     - none
     - ``_12900_`` (a load lifted) and ``eco2_launch_hold`` (new); 60 by the stage's count (24 of them clock
       nets, among them the roots of the elastic buffer's gated clocks), 68 by sign-off's
   * - layers whose shapes changed
     - 
     - M2 (48 nets), M3 (60), M4 (50), M5 (30), M6 (13) and the vias V1 to V5; no M1 shape, cell, filler or tap
   * - setup at SS, func and shift
     - +35.4, +466.3 ps
     - +35.4, +466.3 ps (goal at least +10 in both)
   * - hold at SS, func and shift
     - +35.1, +35.1 ps
     - +35.0, +35.0 ps
   * - hold at FF, func and shift
     - +8.7, +8.7 ps
     - +8.6, +8.6 ps
   * - output budgets, setup at SS and hold at FF
     - +35.4 ps (``sts_busy``), +12.6 ps (``eb_data[60]``)
     - +35.4 ps (``sts_busy``), +12.6 ps (``eb_data[60]``)
   * - ``clk_core`` insertion and skew at SS
     - 120.2, 13.5 ps
     - 120.2, 13.5 ps
   * - ``clk_slc`` insertion and skew at SS
     - 236.5, 34.0 ps
     - 236.1, 33.4 ps
   * - hold buffers
     - 1,989, 145.0 um2, 4.60% (4.69%)
     - the same cells
   * - static IR drop, VDD and VSS
     - 0.311%, 0.332%
     - 0.311%, 0.332%
   * - wire length, vias
     - 81,114 um, 204,945
     - 81,132 um, 204,956
   * - DRC, router
     - 0 beyond 15,479 stock markers; 0 router violations
     - 0 beyond 15,496 stock markers; 0 router violations
   * - stage time on 8 threads
     - 30 minutes for the level
     - 33 minutes for the fix (two routing attempts, 21 of them in the second detailed route), about 4 for
       final, views and hand-off
   * - **top**
     -
     -
   * - cells, wires
     - 18,875 cells, 154,395 um
     - the same database; sign-off's ``frozen`` finds no change in netlist, placement, tree or base layers
   * - setup at SS, func and shift
     - +19.5, +640.7 ps
     - +19.5, +640.7 ps
   * - hold at SS and at FF
     - +24.3, +5.1 ps
     - +24.3, +5.1 ps
   * - output budgets, setup at SS and hold at FF
     - +97.4 ps (``scan_out[15]``), +36.2 ps (``ln5_data[53]``)
     - +97.3 ps (``scan_out[15]``), +36.2 ps (``ln5_data[53]``)
   * - ``clk_core`` insertion and skew, through the hierarchy
     - 334.9, 46.5 ps; 359.7, 60.0 ps
     - 334.9, 46.5 ps; 359.7, 60.0 ps
   * - ``deskew_read`` offset at SS, FF
     - -1.9, -11.3 ps
     - -1.9, -11.3 ps
   * - hold buffers
     - 1,775, 151.7 um2, 5.40% (5.64%)
     - the same cells
   * - static IR drop, VDD and VSS
     - 1.038%, 0.729%
     - 1.038%, 0.729%
   * - power at the workload (TT)
     - 155.76 mW
     - 155.76 mW
   * - DRC, router
     - 0 beyond 31,026 stock markers; 0 router violations
     - 0 beyond 31,039 stock markers; 0 router violations
   * - flat timing, setup at SS and hold at FF
     - +19.5, +5.1 ps
     - +19.5, +5.1 ps
   * - stage time on 4 threads
     - 70 minutes
     - 4 minutes (synthesis, fill, final, views, hand-off, pictures)

``runs/bow_slice-eco2-dev.png`` is the partition of this run with the spare that the fix used ringed, in group
c2r0 near the south-east corner beside the configuration logic.

What followed
-------------

The release build, ``make signoff RELEASE=1.5`` in a clean clone, is recorded in ``runs/release-1.5-run.rst``. It
routed the later version of the wiring step for the first time, with the same edit, and its sign-off ran the
partition's bench, coverage, mutants and gate-level simulation with the restored cut-training sweeps.
