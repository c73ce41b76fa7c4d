Base revision with spare cells: development runs
================================================

Release 1.4 lays both levels out again from synthesis with spare cells (specification, Spare cells and Base
revision of release 1.4). These runs took the plan through both levels in working builds (``make flow
LEVEL=bow_slice SPARES=1`` on 8 threads, ``LEVEL=pisgah_bow`` on 4), judged the partition at placement and global
routing against release 1.1, and ran sign-off on the results. They are not release runs.

Partition
---------

Synthesis of the patched copy with release 1.1's settings gave a netlist byte-equal to the synthesis of release
1.2's ECO stage (``build/bow_slice_eco1/1_synth.v``, 17,405 cells). A run without the spare stage (``SPARES_KINDS``
empty, run bow_slice-base-trial) separates the effect of the RTL change from that of the spares:

.. list-table::
   :header-rows: 1

   * - stage, setup at SS
     - release 1.1
     - patched RTL, no spares
     - patched RTL with spares (bow_slice-spares-dev1)
   * - placement
     - +43.5 ps
     - +38.4 ps
     - +38.4 ps
   * - after the tree
     - +21.5 ps
     - +17.8 ps
     - +17.7 ps
   * - global routing (hold at FF)
     - +7.5 ps (+12.0 ps)
     - +5.4 ps (+12.0 ps)
     - +15.5 ps (+12.0 ps)
   * - routed, after the ECO stage (hold at FF)
     - +18.0 ps (+8.9 ps)
     - not routed
     - +31.9 ps (+8.7 ps)

The worst paths at placement are release 1.1's: from the remap selection (``u_config.u_receive.map[0]``, 113.8 ps
clock to output into a fanout of 5) through the map decode, the remap multiplexers and the marker vote into
``u_frame.rehunt[17]`` (+38.3 ps) and ``u_frame.slip``. The spares leave placement where the patched RTL has it,
and global routing found no overflow in either run. The routed partition's worst paths are the status outputs
(``sts_busy``, +31.9 ps against its port budget) and ``u_dbi.data[87]`` (+40.1 ps), so the remap-to-vote paths
have moved off the top of the list. The ECO stage's first round found nothing to repair in either mode.

The spare stage placed 18 groups and two synchronizer spares, 436 cells in 54.6 um2. The floorplan check on the
legal placement::

    PASS  spares       18 groups, 436 spare cells in 54.6 um2 (1.9%) beside 17082 cells in 2818.3 um2 of the
                       function, reach 18.0 um; 0 misses
                       20 ties, fan-out at most 46 (spare_c2r1_tie_lo); widest group c0r0, 2.27 um from its centre
                       reach of AOI21x1: 16.92 um at u_buffer.u_write_sync.q[4]$_DFFE_PP_

On the final database the same check passes too (reach at most 17.1 um), but the legalizations of the tree and
routing stages spread the groups in the dense elastic-buffer column: ``c2r3``'s cells now lie up to 7.3 um from
its centre, against 3.5 um at placement. The picture (``runs/bow_slice-spares-dev1.png``) frames each group.

A second run of the flow at 8 threads from the floorplan reproduced ``6_final.odb``, the GDS, the netlist, the
abstract and the three timing views byte for byte.

``signoff run signoff/bow_slice_spares.toml`` passed 27 checks and failed ``record`` alone, because the
configuration had no rows in ``runs/signoff.csv`` yet; ``goals`` passed (setup at SS +35.4 ps in the functional
mode and +466.3 ps in shift, against the release's goal of +10 ps, and the outline). Equivalence, structure and
crossings pass with the spares, with no entry for them. The interface check finds the abstract's outline and
374 pins equal to release 1.3's. ``make measure LEVEL=bow_slice SPARES=1`` passes every measurement::

    PASS  hold_buffers       1989 buffers, 145.0 of 3094.4 um2 of the function's standard cells, 4.69%, 4.60% with
                             the 54.6 um2 of spares (under 8%)
    PASS  utilization        3149.0 um2 of standard cells in 4446.8 um2 of core less blocks, 70.82% at stage 6
                             (69.59% without the 54.6 um2 of spares)
    PASS  clk_core_skew      13.5 ps over 452 sinks beyond the schedule (at most 40)
    PASS  clk_slc_skew       34.0 ps over 3615 sinks beyond the schedule (at most 80)

Top, run pisgah_bow-spares-dev1 (commit e0b344a)
------------------------------------------------

The top ran from release 1.3's synthesis on the compact outline around the partition of run
bow_slice-spares-dev1 in 74 minutes. The spare stage placed 39 groups and two synchronizer spares, 940 cells in
117.4 um2, 4.6% of the top's own standard cells at placement. At placement the worst path lost 21 ps against
release 1.3's compact top (pisgah_bow-compact-dev2), -15.3 ps on ``u_deskew_ctrl.deskew_error`` to the
``u_config.deskew_errors`` counter, because the two groups of the configuration and status box, which is 78%
full, moved the counter's carry chain apart (its OR3 stages' loads grew from 1.2 to 1.9 fF). The tree stage's
repair recovered it (+15.5 ps after the tree, +5.4 ps at global routing against +5.0 ps in release 1.3), and
global routing had no overflow.

.. list-table::
   :header-rows: 1

   * - stage, at SS
     - release 1.3 compact top
     - pisgah_bow-spares-dev1
   * - placement
     - +5.5 ps
     - -15.3 ps
   * - after the tree
     - +17.2 ps
     - +15.5 ps
   * - global routing
     - +5.0 ps
     - +5.4 ps
   * - ECO round 1 check
     - hold -12.2 ps at FF, 1 slew miss
     - hold -0.6 ps at FF, 1 slew miss
   * - ECO round 2 check
     - passes
     - setup -1.9 ps at SS

The ECO stage again needed a second round, and the second round left a setup miss::

    ECO CHECK FAIL func round 1: hold -0.6 ps at FF, 1 slew misses
    ECO CHECK FAIL func round 2: setup -1.9 ps at SS

The miss runs from ``u_deskew1.write_count[4]`` through a hold delay cell (``hold5259``, HB4xp67, 141 ps at SS)
on the counter's output net, which hold repair shares with the setup path, to ``u_deskew_ctrl.u_pointer3.ready[1]``,
with a trim buffer on the launch register's leaf (``clktrim_45485``, 26.5 ps). ``signoff run
signoff/pisgah_bow_spares.toml`` passed 27 checks, DRC, LVS, IR drop (1.189%), power (155.77 mW) and the
throughput of 575.51 Gb/s among them, and failed ``slack`` on that path (-1.9 ps) and ``record``. The own clock
figures missed the top's ``clk_core`` skew::

    PASS  clk_core_insertion     323.1 ps at the latest of 2219 sinks (at most 350)
    FAIL  clk_core_skew          72.8 ps over 2223 sinks beyond the schedule (at most 60)     SS
    FAIL  clk_core_skew          60.8 ps over 2223 sinks beyond the schedule (at most 60)     FF
    PASS  offset_deskew_read     -0.8 ps against a target of 0.0 over 8 sinks (within 15)    SS

The second round's trim judged the spread at 44.7 ps, and the rerouted database reads 72.8 ps. The floorplan
check passes on the legal placement (39 groups, reach at most 20.9 um against 22 um), and so do the hold-buffer
share (5.66% of the function's cells, 5.42% with the spares), the SLVT share and the channels.

The ECO stage in one round
--------------------------

Release 1.3's compact top needed two ECO rounds too. Its first round, replayed from its routed database, shows
three causes of the first check's misses:

- The trim's model of a lifted leaf was wrong. A buffer added between a leaf buffer and its sinks leaves the
  leaf's extracted wire on the leaf buffer's net, and the lumped load that the trim adds stays on a net that gets
  a second buffer, so the leaf's wire was counted on every stage. The trim put ``u_lane5.history[0]`` at 327.2 ps
  at SS, and the rerouted database has 289.2 ps. Over all sinks the estimate was off by -38.8 to +14.8 ps, with
  781 sinks off by more than 10 ps. With ``ECO_CLOCK_BUFFER_WIRE`` set to ``sinks`` the net between a driver and
  the buffer added beside it carries no wire, and the leaf's wire stays on the sinks' side.
- The full reroute replaced the coupling of the clock trunk net that feeds ``u_slice0`` and ``u_slice1``
  (19.8 fF before, 9.7 fF after, on the same 116.9 um of wire), which moved ``u_slice0``'s ``clk_core`` pin
  21 ps earlier at FF. No session before the reroute can see that. The incremental reroute, which would keep the
  coupling, stopped the detailed router with a segmentation fault after 512 s.
- A long repeater net sat near the slew limit and moved past it in each reroute.

On this top the trials of the first round, each from the routed database of run pisgah_bow-spares-dev1 on 4
threads, gave:

.. list-table::
   :header-rows: 1

   * - trial
     - round 1 check
   * - as in release 1.3 (run dev1)
     - hold -0.6 ps at FF, 1 slew miss
   * - trim with the wire on the sinks' side, design repair with a 20% slew margin
     - setup +23.9 ps at SS, hold +3.9 ps at FF, 3 slew misses: ``wire5485`` and ``wire5486`` (357.3 and
       353.1 ps against 320), an HB1xp67 that the design repair had taken as a repeater on 113 um, and
       ``repeater_net2477_0``
   * - as above, the design repair without the hold delay cells and with a 30% slew margin
     - setup +27.4 ps at SS, hold +4.6 ps at FF, 1 slew miss: ``repeater_net2477_0/A`` at 363.7 ps
   * - as above, with wires capped at 100 um in the design repair
     - setup -114.8 ps at SS on ``u_status.st_data[9]``, the die's longest path, which the cap buffered again;
       dropped
   * - as the second, with spacing rules on every clock net of the tree (``CTS_APPLY_NDR`` full)
     - setup +22.7 ps at SS, hold +1.2 ps at FF, 4 slew misses; not taken further

The last slew miss is the net from the ``scan_in[4]`` port buffer (BUFx2) to the partition's chain, 155 um long.
The main route put it on M7 and M6 (104.1 and 45.6 um), and the first round's reroute on M5 and M4 (108.0 and
45.7 um), which took its slew from well inside the margin to 363.7 ps. Which layers a long net gets is the
router's choice in each reroute, so the stage keeps its second round for such nets. With the trim's model and
the design repair fixed (the table's third row, now in ``flow/pisgah_bow_spares.mk``), the first round meets
timing in both modes, and the second round has only such nets left to repair.

Top, run pisgah_bow-spares-dev2 (commit 2022fa0)
------------------------------------------------

The ECO stage ran again from the routed database of run dev1 with the settings of the table's third row. Its
first round met timing in both modes (setup +27.4 ps at SS, hold +4.6 ps at FF) and left the one slew miss on
``scan_in[4]``'s net, which its second round repaired. The second round's reroute then left one hold miss at FF::

    ECO CHECK FAIL func round 1: 1 slew misses
    ECO CHECK FAIL func round 2: hold -0.3 ps at FF
    ECO CHECK FAIL shift round 2: hold -0.3 ps at FF

The miss is ``u_slice2/eb_data[123]`` into ``u_deskew2.u_ram_hi.u_macro/wdata_in[59]``, a partition output into a
register-file input, whose launch follows the partition's ``clk_core`` pin, the pin that the reroute moves with
the trunk's coupling. ``signoff run signoff/pisgah_bow_spares.toml`` fails ``slack`` on that endpoint alone
(-0.29 ps at FF in both modes; setup +29.4 ps at SS against +8.8 ps in release 1.3) and ``record``, and passes
every other check. The own checks pass at the top, the clock figures against the release's goals among them:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (pisgah_bow-release-1.3)
     - pisgah_bow-spares-dev2
     - goal of release 1.4
   * - latest ``clk_core`` sink at SS
     - 349.2 ps
     - 321.9 ps
     - at most 340 ps
   * - ``clk_core`` skew at SS, FF
     - 53.1, 48.9 ps
     - 51.6, 44.2 ps
     - at most 60 ps
   * - ``deskew_read`` offset at SS, FF
     - +12.5, +0.7 ps
     - -1.6, -5.5 ps
     - within 10 ps of the target
   * - hold buffers
     - 150.5 um2, 5.58%
     - 147.2 um2, 5.48% of the function's cells (5.25% with the spares)
     - under 10%

The floorplan check on the legal placement passes with 39 groups and every register within 20.9 um of a spare of
every kind, and the interface check finds the top's abstract (1,231 pins) equal to release 1.3's. The scan-shift
and four-state simulations pass. Flat timing across the hierarchy reads the same endpoint 4.9 ps worse than the partition's views
do, and one more::

    mode   corner  setup WNS  setup TNS  ends   hold WNS   hold TNS  ends  (ns)
    func   SS         0.0231     0.0000     0     0.0319     0.0000     0
    func   FF         0.2466     0.0000     0    -0.0052    -0.0058     2

    u_deskew2.u_ram_hi.u_macro/wdata_in[59] (fakeregfile_64x64)  231.23  225.99   -5.24 (VIOLATED)
    u_deskew2.u_ram_lo.u_macro/wdata_in[37] (fakeregfile_64x64)  231.34  230.73   -0.61 (VIOLATED)

Flat ``clk_core`` reaches the partition registers at 343.8 ps at most with 51.7 ps of skew at SS.

Top, run pisgah_bow-spares-dev3 (commit cfbbd71)
------------------------------------------------

The ECO stage ran once more from the same routed database with 20 ps of hold margin on the register-file
inputs that the partitions drive (``ECO_LOAD_HOLD_MARGIN``). The first round met timing again and left the slew
miss on ``scan_in[4]``'s net, and the second round passed both modes at SS and FF::

    ECO CHECK FAIL func round 1: 1 slew misses
    ECO CHECK PASS func round 2
    ECO CHECK PASS shift round 2

``signoff run signoff/pisgah_bow_spares.toml --record`` gives SIGNOFF PASS (28 checks passed, ``record`` not
applicable while recording) and wrote the configuration's rows of ``runs/signoff.csv``: setup +12.1 ps at SS,
hold +6.5 ps at FF in both modes, DRC 0, IR drop 1.087%, power 156.10 mW, wire 154,450 um, throughput
575.51 Gb/s. The worst setup path is again ``u_deskew1.write_count[4]`` through the hold cell ``hold5259`` to
``u_deskew_ctrl.u_pointer3.ready[1]`` (+12.1 ps, against +29.4 ps for dev2's worst path).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (pisgah_bow-release-1.3)
     - pisgah_bow-spares-dev3
     - goal of release 1.4
   * - setup at SS, hold at FF
     - +8.8 ps, +6.4 ps
     - +12.1 ps, +6.5 ps
     - at least 0
   * - latest ``clk_core`` sink at SS
     - 349.2 ps
     - 326.0 ps
     - at most 340 ps
   * - ``clk_core`` skew at SS, FF
     - 53.1, 48.9 ps
     - 40.9, 35.5 ps
     - at most 60 ps
   * - ``deskew_read`` offset at SS, FF
     - +12.5, +0.7 ps
     - +2.1, -4.2 ps
     - within 10 ps of the target
   * - hold buffers
     - 150.5 um2, 5.58%
     - 158.9 um2, 5.87% of the function's cells (5.63% with the spares)
     - under 10%

The picture (``runs/pisgah_bow-spares-dev3.png``) frames the top's spare groups. Every layout measurement of the
own checks passes at the top, and the scan-shift and four-state simulations
pass. Flat timing across the hierarchy passes::

    mode   corner  setup WNS  setup TNS  ends   hold WNS   hold TNS  ends  (ns)
    func   SS         0.0121     0.0000     0     0.0206     0.0000     0
    func   FF         0.2314     0.0000     0     0.0045     0.0000     0
    shift  SS         0.4663     0.0000     0     0.0305     0.0000     0
    shift  FF         0.6786     0.0000     0     0.0045     0.0000     0

Flat ``clk_core`` reaches the partition registers at 335.2 ps at most with 44.0 ps of skew at SS. The interface
check passes at both levels. Each part of the own checks (``make measure`` at both levels, ``make sims`` and
``make check-interface``, with ``SPARES=1``) passes on these working builds, run one by one rather than as
``make own-checks``.

Open
----

- Run dev3's top signs off in its working build, but it is a rerun of the ECO stage from dev1's routed database
  (``make -o build/pisgah_bow_spares/6_2_route.odb``), so the stages before the ECO were built when the top still
  read the chain report of release 1.1's partition, whose chain clocks are the same. A clean-clone run rebuilds
  them.
- The worst setup path at the top keeps a 141 ps hold cell on a counter output that it shares with a hold path.
- The ECO stage keeps its second round for long nets whose layers the reroute chooses again.
- No clean-clone ``make signoff RELEASE=1.4`` has run, so release 1.4 is not released, and ``RELEASE`` still
  defaults to 1.3.
- No trial metal fix has been built from the spares.

