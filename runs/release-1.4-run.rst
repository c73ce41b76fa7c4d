Release 1.4 run: the base revision with spare cells from a clean checkout
=========================================================================

Release 1.4 lays out both levels again from synthesis with spare cells (specification, Spare cells and Base
revision of release 1.4). The partition's netlist is the synthesis of the RTL with ``eco/eco1.patch`` applied,
and the top's is release 1.3's, on release 1.3's compact outline. The plan's development runs are in
``runs/spares-dev-run.rst``. This record covers the ``make signoff RELEASE=1.4`` of a clean clone beside the
working checkout, whose build folder started empty, which is release 1.4.

Runs
----

``make signoff RELEASE=1.4`` ran three times in one clone beside the working checkout, whose build folder started
empty, so sign-off found the locked limits, and ``lock`` passed in every run at both levels. Each run patched the
copy (``make eco-source``), built what was out of date of the partition with ``SPARES=1`` on 8 threads and then
of the top on 4, each to its hand-off files and pictures, ran ``signoff run`` on both configurations side by side
(``-j 4`` each) and then ``make own-checks SPARES=1``. No run built a database of an earlier release.

1. Clone at 1a790c2, empty build folder. The partition's ``6_final.odb``, netlist, abstract and timing views came
   out byte-equal to run bow_slice-spares-dev1, and its GDS and SPEF differ from that run's only in their dates
   (the GDS's library and structure times, the SPEF's ``*DATE``). The top differs from its working build (run
   pisgah_bow-spares-dev3) from global placement on: the timing-driven repair inside global placement added 359
   buffers where the working build had 358. The working build had placed and routed its top against the
   partition's timing views as they were before the views were written one corner a session, and no stamp
   counted the views, so nothing redid those stages. The top's ECO stage met timing in its first round, and
   sign-off gave SIGNOFF PASS at both levels (28 and 29 checks passed; top setup +12.6 ps at SS, hold +3.5 ps
   at FF). The flat timing of the own checks failed: hold -1.5 ps at FF in both modes, from
   ``u_slice2/eb_data[10]`` into ``u_deskew2.u_ram_lo.u_macro/wdata_in[10]``, which was also the top's worst hold
   path (+3.5 ps on the partition's views). The round's clock trim had put a buffer (``clktrim_855765``) on that
   macro's ``wclk`` leaf, and its repair after the trim kept only the plain 8 ps of hold margin, not the 20 ps
   that the repair session gives the register-file inputs. Commit 45d303a makes the trim's repair keep that
   margin and makes every stage's stamp after synthesis count the level's extra abstracts and Liberty.
   ``signoff run --release`` on this run's partition passed (28 checks); the partition did not change in the
   later runs.
2. Same clone at 45d303a. The new stamps redid the top from its floorplan, and the databases of the tree and
   global routing came out byte-equal to run 1's. The trim's repair put 33 delay cells on 227 register-file
   inputs under 20 ps, the first round met timing again, and sign-off gave SIGNOFF PASS at both levels (top setup
   +7.3 ps at SS, hold +4.9 ps at FF). The own clock check missed ``clk_core`` skew at SS: 67.6 ps (at most 60).
   The round's trim had left a spread of 46.7 ps in its own session, and the reroute after it moved the sinks
   apart again. Only the own check after the flow looks at the window again, so the stage had ended after one round. The run
   was stopped in its simulations, before the flat timing. Commit 8930ea1 checks every rerouted round with the
   project's clock figures at SS (``ECO_CHECK_CLOCK``), so that such a miss starts the next round.
3. Same clone at 8930ea1. The ECO stage ran again from the routed database, which the change does not touch.
   Its first round met timing in both modes and missed the clock check (``clk_core`` skew 67.6 ps at SS, as in
   run 2), its second round passed all three checks (setup +19.5 ps at SS, hold +5.1 ps at FF, ``clk_core`` skew
   46.5 ps), and fill, final, views, hand-off and pictures followed. Sign-off gave SIGNOFF PASS at both levels in
   both modes and every own check passed, with exit status 0. This run is release 1.4.

Stage times
-----------

From each level's ``logs/times.tsv`` in the clone, in minutes, with the thread counts pinned as in every release:

.. list-table::
   :header-rows: 1

   * - level, threads
     - stages
     - minutes
   * - ``bow_slice``, 8
     - synthesis to global placement, spare stage, chains, placement
     - 2
   * - 
     - tree, shift hold, global and detailed routing, ECO round (no change)
     - 25
   * - 
     - fill, final, views, hand-off, pictures
     - 3
   * - ``pisgah_bow``, 4
     - synthesis (run 1), floorplan to global placement, spare stage, chains, placement (run 2)
     - 2
   * - 
     - tree, shift hold, global and detailed routing (run 2)
     - 23
   * - 
     - ECO stage, two rounds (run 3)
     - 42
   * - 
     - fill, final, views, hand-off, pictures (run 3)
     - 3

Sign-off
--------

``make signoff`` ran ``signoff run`` on both configurations of the release side by side::

    bow_slice_spares    SIGNOFF PASS, 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
                        setup/func/SS    +40.1 ps  u_config.u_receive.map[3] to u_dbi.data[87]
                        output_setup     +35.4 ps  u_config.sts_busy to sts_busy
                        hold/func/FF     +8.7 ps   u_buffer.entry[516] to u_buffer.entry[1290]/SI (both modes)
                        goals            setup at SS +35.4 ps func, +466.3 ps shift (at least +10); die 4,766 um2
                        record           every figure within its tolerance of the configuration's rows
                        mutants          28 of 30 caught, control 20 of 20, survivors 12 and 17 noted
    pisgah_bow_spares   SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                        setup/func/SS    +19.5 ps  u_deskew3.write_count[3] to u_deskew_ctrl.u_pointer0.ready[3]
                        output_setup     +97.4 ps  u_slice3/scan_out[3] to scan_out[15]
                        hold/func/FF     +5.1 ps   u_frame2.shift to u_deskew2.write_count[0]/SI (both modes)
                        clock slew TT    29.1 ps; IR drop 1.038% VDD, 0.729% VSS (at most 2%)
                        goals            die 38,935 um2 (38,934 to 38,935, and at most 45,992), 575.51 Gb/s
                        record           every figure within its tolerance of the rows of run pisgah_bow-spares-dev3
                        mutants          30 of 30 caught, control 19 of 20, survivor 105 noted

``signoff run --release`` on the same databases, with output folders of their own, passes at both levels: the partition's on
run 1's databases, which the later runs left byte-equal (28 checks passed), and the top's on run 3's (29 checks
passed).

Own checks
----------

``make own-checks SPARES=1`` in the same run::

    bow_slice   every layout measurement passed: hold buffers 1,989, 145.0 of 3,094.4 um2 of the function's cells,
                4.69% (4.60% with the 54.6 um2 of spares, under 8%); SLVT 0%; utilization 70.82% (69.59% without
                spares); clk_core 120.2/13.5 ps, clk_slc 236.5/34.0 ps at SS
                floorplan check on the placement: taps, pins, chains, layers, spares (18 groups, 436 cells,
                reach at most 17.2 um of 18)
    pisgah_bow  every layout measurement passed: hold buffers 1,775, 151.7 of 2,689.2 um2, 5.64% (5.40% with the
                117.4 um2 of spares, under 10%); SLVT 0%; channels 6.05 um
                clk_core 334.9 ps, skew 46.5 ps at SS (at most 350, 60); 213.8 ps, 45.1 ps at FF
                clk_core through the hierarchy 359.7 ps, 60.0 ps (at most 600, 100)
                clk_ser 233.1 ps, 45.9 ps; clk_slcN at most 292.1 ps, 32.9 ps, through the hierarchy 337.1 ps,
                50.1 ps
                offset_deskew_read -1.9 ps at SS, -11.3 ps at FF (within 15 of 0)
                floorplan check: utilization, outline, taps, keep-outs, pins, orientation, chains, layers,
                channels, groups, spares (39 groups, 940 cells, reach at most 21.2 um of 22)
    SCAN SHIFT PASS (20 chains at the top, 19,794 scan flip-flops); FOUR STATE PASS at both levels; FLAT TIMING
    PASS (setup +19.5 ps at SS, hold +5.1 ps at FF in both modes; flat clk_core 348.4 ps at the partition
    registers, 60.9 ps of skew); PASS interface at both levels (374 and 1,231 pins against release 1.3's)

``make signoff`` ended with exit status 0. ``make handoff RELEASE=1.4`` in the same clone then gathered both
levels' hand-off folders (``build/bow_slice_spares/handoff``, ``build/pisgah_bow_spares/handoff``), each SDC read
back in OpenSTA by the hand-off check.

Before and after
----------------

Release 1.3's partition is release 1.2's (the functional ECO on release 1.1's database) and its top the compact
top of run pisgah_bow-release-1.3; release 1.4's levels are those of this run. Timing is sign-off's, at SS for
setup and at SS and FF for hold, in the functional and the shift mode. Clock figures are the own checks', at SS
with FF in brackets where given. Spare cells are counted apart: a share with the spares in comes first and the
share without them in brackets.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 1.4
   * - **partition**
     - 
     - 
   * - cells synthesized
     - 17,405 (patched copy)
     - 17,405 (byte-equal netlist)
   * - cells routed, cell area
     - 19,809, 3,106.5 um2
     - 20,100, 3,149.0 um2: 19,664 and 3,094.4 um2 of the function, 436 and 54.6 um2 of spares
   * - spare groups, cells, area
     - none
     - 18 groups, 436 cells, 54.6 um2 (1.7% of the cell area)
   * - utilization of the core, routed
     - 69.9%
     - 70.8% (69.6%)
   * - setup at SS, func and shift
     - +1.2, +465.9 ps
     - +35.4, +466.3 ps (goal at least +10 in both)
   * - hold at SS, func and shift
     - +37.5, +37.5 ps
     - +35.1, +35.1 ps
   * - hold at FF, func and shift
     - +8.8, +8.8 ps
     - +8.7, +8.7 ps
   * - output budgets, setup at SS and hold at FF
     - +37.0 ps (``sts_busy``), +13.3 ps (``eb_valid``)
     - +35.4 ps (``sts_busy``), +12.6 ps (``eb_data[60]``)
   * - ``clk_core`` insertion and skew
     - 114.8, 10.9 ps
     - 120.2, 13.5 ps (73.6, 12.5 ps at FF)
   * - ``clk_slc`` insertion and skew
     - 237.1, 18.7 ps
     - 236.5, 34.0 ps (135.4, 19.4 ps at FF)
   * - clock slew at TT
     - 26.6 ps
     - 37.6 ps
   * - hold buffers
     - 2,077 BUFx2, 151.4 um2, 4.87%
     - 1,989 BUFx2, 145.0 um2, 4.60% (4.69%)
   * - static IR drop, VDD and VSS
     - 0.329%, 0.326%
     - 0.311%, 0.332%
   * - power on the partition bench (TT)
     - 9.39 mW
     - 9.45 mW
   * - wire length, vias
     - 79,471 um, 202,616
     - 81,114 um, 204,945
   * - DRC, router
     - 0 beyond 15,247 stock markers; 0 router violations
     - 0 beyond 15,479 stock markers; 0 router violations
   * - flow time
     - release 1.1 29 minutes, then the ECO 17 minutes, on 8 threads
     - 30 minutes on 8 threads
   * - **top**
     - 
     - 
   * - cells synthesized
     - 13,429
     - 13,429 (release 1.3's netlist)
   * - cells routed, cell area
     - 18,001, 2,697.4 um2
     - 18,875, 2,806.6 um2: 17,935 and 2,689.2 um2 of the function, 940 and 117.4 um2 of spares
   * - spare groups, cells, area
     - none
     - 39 groups, 940 cells, 117.4 um2 (4.2% of the cell area)
   * - share of the core less blocks
     - 18.4%
     - 19.2% (18.4%)
   * - setup at SS, func and shift
     - +8.8, +635.3 ps
     - +19.5, +640.7 ps
   * - hold at SS, func and shift
     - +30.1, +30.1 ps
     - +24.3, +33.0 ps
   * - hold at FF, func and shift
     - +6.4, +6.4 ps
     - +5.1, +5.1 ps
   * - output budgets, setup at SS and hold at FF
     - +86.4 ps (``scan_out[14]``), +42.0 ps (``ln2_data[3]``)
     - +97.4 ps (``scan_out[15]``), +36.2 ps (``ln5_data[53]``)
   * - ``clk_core`` insertion and skew (skew at FF)
     - 349.2, 53.1 ps (48.9 ps)
     - 334.9, 46.5 ps (45.1 ps)
   * - ``clk_core`` through the hierarchy
     - 354.7, 57.6 ps
     - 359.7, 60.0 ps
   * - ``clk_ser`` insertion and skew
     - 228.8, 35.5 ps
     - 233.1, 45.9 ps
   * - ``clk_slcN`` at the slice input registers, worst
     - 291.1, 41.2 ps
     - 292.1, 32.9 ps
   * - ``clk_slcN`` through the hierarchy, worst
     - 337.8, 50.7 ps
     - 337.1, 50.1 ps
   * - flat ``clk_core`` at the partition registers
     - 343.7, 52.1 ps
     - 348.4, 60.9 ps
   * - ``deskew_read`` offset at SS, FF (target 0)
     - +12.5, +0.7 ps
     - -1.9, -11.3 ps
   * - clock slew at TT
     - 28.0 ps
     - 29.1 ps
   * - hold buffers
     - 1,760, 150.5 um2, 5.58%
     - 1,775, 151.7 um2, 5.40% (5.64%)
   * - static IR drop, VDD and VSS
     - 1.094%, 0.805%
     - 1.038%, 0.729%
   * - power at the workload (TT)
     - 155.89 mW
     - 155.76 mW
   * - wire length, vias
     - 151,812 um, 155,141
     - 154,395 um, 160,059
   * - DRC, router
     - 0 beyond 30,549 stock markers; 0 router violations
     - 0 beyond 31,026 stock markers; 0 router violations
   * - flat timing, setup at SS and hold at FF
     - +1.2, +4.1 ps
     - +19.5, +5.1 ps
   * - flow time on 4 threads
     - 69 minutes
     - 70 minutes: synthesis to detailed routing 25, the ECO stage in two rounds 41, then fill,
       final, views, hand-off and pictures

The partition's setup margin at SS comes back from +1.2 ps to +35.4 ps, over the release's goal of +10 ps in
both modes. Laid out from synthesis, the ECO's logic is placed with the rest of the partition, and the path that
release 1.2's ECO had loaded (``u_config.u_receive.map[1]`` to ``u_dbi.data[69]``) is no longer the worst.
The worst functional setup figure is now the status output ``sts_busy`` against its port budget (+35.4 ps), and
the worst register-to-register path ends at ``u_dbi.data[87]`` (+40.1 ps). Hold at FF stays at +8.7 ps, on the
elastic buffer's scan path. The partition's ``clk_slc`` skew grows from 18.7 to 34.0 ps, within its 80 ps: the
new tree reaches the DBI and frame registers first, at 202.4 ps, and the elastic buffer's gated entries last, at
236.5 ps. The 26 spare flip-flops on ``clk_slc`` arrive between 205.5 and 216.0 ps, at neither end (read from the
working build of run bow_slice-spares-dev1, whose database this run reproduced).

At the top the latest ``clk_core`` sink moves from 349.2 to 334.9 ps, 15.1 ps inside the 350 ps against the aim
of 10 ps. The ``deskew_read`` offset moves from +12.5 to -1.9 ps at SS, 13.1 ps inside its window, and from +0.7
to -11.3 ps at FF, 3.7 ps inside, so the aim of 5 ps is met at SS and missed at FF. The clock trim judges the
window at SS only: it held the read clocks' pins within -12.2 to +5.1 ps of the domain at SS, and at FF the same
pins lie at -24.3 to -5.2 ps. The trim has no view of the FF figure, and no trim at FF was tried. The top's setup
at SS gains 10.7 ps, and its worst path is now ``u_deskew3.write_count[3]`` to
``u_deskew_ctrl.u_pointer0.ready[3]`` (+19.5 ps). Hold at FF is +5.1 ps, on ``u_frame2.shift`` into the scan
input of ``u_deskew2.write_count[0]``. The hold buffers grow by 1.2 um2, most of them the 20 ps of hold margin
that the top's repair and its clock trim now give the register-file inputs (977 ``load_hold`` cells against 797).
The ``clk_core`` skew through the hierarchy reaches 60.0 ps at SS (at most 100), between the partition registers
behind ``u_slice2``'s pin (192.9 ps at the pin) and those behind ``u_slice0``'s (239.5 ps). Wire length grows by 2.1% in the
partition and 1.7% at the top, and the power by 0.06 mW and -0.13 mW at the two levels' workloads.

The ECO stage of the top needed two rounds. In all three runs its first round met timing in both modes, so the
slew miss of the development runs (a 155 um scan net moved to lower layers by the reroute) did not recur. In the
last run the first round's reroute moved ``clk_core`` sinks out of the trim's window (67.6 ps of skew at SS), which
the stage's clock check now sees, and the second round's trim on the rerouted extraction brought the skew to
46.5 ps. A trim judges the extraction before its own reroute, so one round cannot be guaranteed while the
reroute can move the sinks that it placed.

What was not run
----------------

- ``signoff run --record`` was not run on the release's databases: the top's rows in ``runs/signoff.csv`` are
  those of run pisgah_bow-spares-dev3, and ``record`` passes because every figure of this run lies within its
  tolerance of them (setup +19.5 against +12.1 ps, hold +5.1 against +6.5 ps, for example).
- The ``deskew_read`` offset at FF (-11.3 ps) misses the release's aim of 5 ps inside the window. No trim that
  judges FF as well was tried.
- The top was signed off on its own Liberty views of the partition, as every top before it.
- No metal fix has been built from the spares.
