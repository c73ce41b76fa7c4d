Closing runs: partition rebuild on the voted aligner, two top attempts
======================================================================

This record covers the full rebuild of both levels after the partition's RTL change at 90d9aec, with the
closure flow of ``runs/closure-flow.rst``. The partition was built once (flow at 8422833) and signed off; the
top was built twice on the partition's new views (flow at 618498b, then e69a6ff). Each level ran with its
pinned thread count (8 for the partition, 4 for the top). Times are wall-clock on this machine.

Partition ``bow_slice`` (run bow_slice-closing)
-----------------------------------------------

Two flow changes came in ahead of the rebuild:

- The die is held at the outline of RTL freeze (48.816 x 97.632 um, ``FLOORPLAN_DIE_WIDTH``), which the
  limits now carry as the die-area goal. The vote's flops would have moved the solved outline to 49.155 um
  wide. The floorplan reads 63.0% utilization; placement 63.42% (target 62 within 2 points).
- A scan chain runs towards its output pin (``flow/py/scan_stitch.py``). The ``clk_core`` chain now ends at
  ``cfg_wdata_port[0]`` beside the east scan pins instead of ``u_buffer.eb_data[125]`` in the north-east
  corner; chain 2 is reversed as well, chains 1 and 3 already ran towards their pins.

Stage figures (the flow's own reports; placement and global route on estimates, the later ones as the
ECO stage timed them, which turned out to be without wire parasitics, see below)::

    stage            setup SS   hold FF   note
    tree             +23.4      +7.4
    global route     +15.5      +12.0     0 overflow
    detailed route   +106.6     -12.1     12 endpoints, 20 min
    ECO round 1      +106.6     +3.9      14 cells changed, full reroute 21 min, check passed

``signoff run signoff/bow_slice.toml``: SIGNOFF PASS, 27 checks passed; the first run failed only ``record``
(synthesized cells 17,402 against 16,919 recorded, timed endpoints 16,454 against 16,010), and the run with
``--record`` wrote the new figures to ``runs/signoff.csv``. Sign-off's own figures::

    setup/func/SS   +29.7 ps   u_config.u_receive.map[1] to u_dbi.data[20]
    hold/func/FF    +8.1 ps    cfg_wdata[3] to cfg_wdata_port[3]
    clock slew TT   26.1 ps (at most 60)
    IR drop         0.365% VDD, 0.524% VSS (at most 1%)
    cell area       3,097 um2; power 9.343 mW at TT (test=basic)

The project's own measurements (``make measure LEVEL=bow_slice`` on ``6_final.odb``): hold buffers 2,006
cells, 146.2 um2, 4.72% of standard-cell area (under 8%); SLVT 0%; utilization 69.65% routed;
``clk_core`` insertion 116.0 ps and skew 11.0 ps (at most 40), ``clk_slc`` insertion 237.2 ps and skew
34.4 ps at SS; at FF ``clk_slc`` 135.5 ps and 18.3 ps.

Top ``pisgah_bow``, attempt 1 (flow 618498b)
--------------------------------------------

The first top build on the new views routed with no overflow, and its ECO stage passed its own check. Sign-off
then gave SIGNOFF FAIL::

    FAIL  structure    loop: 4 combinational loops ... (output3686, repeater_scan_out_4__0) ... scan_out[7]
                       drivers: 4 nets with drivers that can fight: scan_out[4] ... scan_out[7]
    FAIL  equiv, rtl   loops: only in the final netlist: the loop through scan_out[4] ...
    ERROR gatesim      the bench does not build: ... Wire inputs its own output, creating circular logic
    FAIL  slack        output_setup/func/SS: -0.091061 ns, u_slice3/scan_out[3] to scan_out[15]
                       setup/func/SS: -0.038071 ns, u_config.status_select[9] to u_status.st_data[13]
    OPEN  electrical   slew/func/SS: 7 pins over; worst repeater_scan_in_6__0/A 0.5282 ns, hold6060/Y 0.5107 ns
    OPEN  clocks       slew/func/TT: 75.539 ps (at most 60), u_lane7.history[28]/CLK; 17 of 3486 pins over
    FAIL  power, ir    (behind the gate-level bench that did not build)

The project's scan-shift simulation failed on the same four chains (``SCAN SHIFT FAIL: 4 of 20 chains``).

Causes, read from the database and the flow's own sessions:

1. The ECO stage never timed wires. ``extract_parasitics`` keeps its result in the database and gives the
   timer nothing; in a session that extracted the final database, ``report_parasitic_annotation`` listed
   every one of 20,581 drivers as unannotated, and ``u_slice3/scan_out[3]`` drove 2.3 fF (a pin load) where
   sign-off read 24.9 fF over its 104 um wire. So the ECO's repair and its check saw setup +105.6 ps where
   sign-off read -38.1 ps, and ``scan_out[15]`` +153.6 ps where sign-off read -91.1 ps. The same holds for
   every earlier ECO, the partition's included; the partition's SIGNOFF PASS comes from sign-off's own
   extraction and stands. The record of the second pass explained its -37.1 ps by one net without its wire;
   with every net read without parasitics, that explanation was incomplete.
2. The repeater plan ran before ``buffer_ports`` and moved the ``scan_out[4..7]`` ports onto its chain
   stages; the port buffers then closed a loop through the chain and left each port net with two drivers.
3. A chain that a partition pin drives began half a band away, so the partition's small output cell drove
   a band of wire (``u_slice3/scan_out[3]``: 523.7 ps in the partition's view at 24.9 fF).
4. Hold cells that the ECO put ahead of long wires broke the slew limit; no electrical repair followed them.

Fixes (e69a6ff): the ECO and its check write the extraction as SPEF and read it into each loaded corner
(``extract_for_timing`` in ``flow/scripts/load.tcl``); ``repair_design`` runs again after the ECO's timing
repair; the repeater plan runs after the port buffers, leaves nets on ports alone, and starts a chain that a
partition pin drives with a repeater at that pin. In the new placement no net has more than one driver and
``scan_out[4]`` is driven by its port buffer alone (a query on ``4_place.odb``).

The clock slew at TT (75.5 ps on 17 ``clk_core`` pins of the lane registers) was not traced to its leaf
in this attempt.

Top ``pisgah_bow``, attempt 2 (flow e69a6ff, run pisgah_bow-closing)
----------------------------------------------------------------------

The build restarted at the place stage. Stage figures from the flow's own reports (placement, tree and global
route on estimates; from detailed route on the extraction, now read by the timer)::

    stage            setup SS   hold FF   note
    placement        -49.8      +20.3     379 repeaters on 147 nets, no net with two drivers
    tree             -18.7      +7.0
    global route     -7.4       +12.0     0 overflow
    detailed route   -59.7      +1.3      22 min, 0 violations
    ECO round 1      -38.6      +4.3      171 cells: 157 hold buffers, 4 load-hold cells, 14 resized, 1 slew buffer
    ECO round 2      -31.5      +7.5      15 cells: 8 hold buffers, 1 load-hold cell, 7 resized
    (each round's reroute: 21 min, 0 violations; shift mode passed both checks)

After round 2 only ``scan_out[15]`` (-31.5 ps), ``scan_out[14]`` (-15.0 ps) and ``scan_out[13]`` (-13.5 ps)
miss, all three partition 3's ``clk_slc`` chain ends to the south pins. The worst path on round 1's check::

    u_slice3/clk_slc (bow_slice)                         104.2
    u_slice3/scan_out[3] (bow_slice)       2.7 fF  478.5  582.7
    repeater_net254_0/Y (BUFx12f)                  24.5   607.5   repeater at the partition pin
    repeater_net254_1/A                    wire    59.8   667.3   one band of wire, 181.6 ps slew
    repeater_net254_1/Y, _2/Y, output3681/Y        ...    859.1
    scan_out[15]  required 820.6 (200 ps outside, counted from the mean clk_slc3 arrival)   slack -38.6

The repeater at the partition pin took the partition's load from 24.9 to 2.7 fF and its arc from 523.7 to
478.5 ps. What is left is the partition's own arc: chains 1 and 3 end inside the partition
(``u_buffer.entry[274]`` and ``u_buffer.entry[1671]``), because the new order only reverses a chain whose
first flop lies nearer its pin than its last, and the partition's 450 ps output budget for ``scan_out`` assumed
250 ps of top wire, where the top takes 276 ps from partition 3's pins to the south pins. The fix belongs to
the partition (every chain ending beside the east scan pins, or a budget that reflects 276 ps), and needs a
partition rebuild; it is open.

The ECO stage ended with this miss. The committed stage now goes on with its last round and lists the misses
in ``reports/eco_misses.txt`` (``FLOW_ECO_MISSES = continue`` for the top, 7cc4a60); in this build the stage
had started under the earlier recipe, which stops, and ``6_3_eco_last.odb`` was copied to ``6_3_eco.odb`` by
hand, which is what the committed recipe does, before ``make flow`` went on to fill, final, views, picture and
hand-off.

Incremental reroute
~~~~~~~~~~~~~~~~~~~

The same routed database (``6_2_route.odb`` of this attempt, copied to a scratch build) was given the ECO
with ``ECO_REROUTE=incremental``: the same repair sessions, then global route keeping the wires of untouched
nets (103 s against 114 s for the full reroute) and a detailed route that keeps finished nets. The detailed
route stopped after 564 s::

    [INFO DRT-0180] Post processing.
    [ERROR DRT-0206] checkConnectivity error.

on nets of the new hold cells (``hold5966`` on ``net5961`` among them). The full reroute of the same repair
took 21 min with 0 violations and stays the default. The incremental mode was tried once, on this database;
destroying the wires of the nets that the router names and routing again was not tried.

Sign-off and own checks on the closing databases
------------------------------------------------

``signoff run`` on both levels side by side (the top with ``--record``, which wrote its figures to
``runs/signoff.csv``)::

    SIGNOFF PASS bow_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN pisgah_bow (not signed off): 26 passed; open: slack, clocks; not applicable: frozen,
      antenna, rebuilt, levels, faults, record

    pisgah_bow  setup/func/SS          +0.017019 ns  u_config.status_select[9] to u_status.st_data[4]
                output_setup/func/SS   -0.031379 ns  u_slice3/scan_out[3] to scan_out[15]; 3 of 586 miss
                hold/func/FF           +0.007513 ns  u_lane1.history[10] to u_lane1.history[29]/SI
                clocks slew/func/TT    76.269 ps (at most 60), u_lane7.history[28]/CLK; 17 of 3486 pins
                ir drop/VDD 0.82586 %, drop/VSS 0.61814 % (at most 2)
                drc 0 violations (34,056 markers in rules that stock blocks break too, not judged)

``make own-checks`` (with the environment fix of 13a76a2, so that each level measured its own database)::

    bow_slice   every layout measurement passed (hold buffers 4.72%, utilization 69.65% routed)
    pisgah_bow  misses: clock
                hold_buffers 2202 buffers, 197.9 of 2709.2 um2, 7.30% (under 10%)
                clk_core_hierarchy_skew 59.5 ps (at most 100), insertion 334.5 ps (at most 600)
                clk_slc0_skew 167.9 ps over 153 sinks (at most 80), clk_slc0_hierarchy_skew 185.2 ps
                offset_deskew_read 5.1 ps at SS, 4.0 ps at FF against 0 (within 15)
                channels 6.05 um
    SCAN SHIFT PASS (both levels, 20 chains at the top); FOUR STATE PASS (RTL and synthesized, both levels)
    flat timing  func SS setup +0.0170, func FF hold +0.0012, shift FF hold -0.0062 ns on 4 endpoints
                 (u_slice2/u_config.u_receive.clear_command -6.19 ps, prbs_restart -2.49 ps, and two in
                 u_slice3)

The second pass's open items against this run:

.. list-table::
   :header-rows: 1

   * - item
     - second pass
     - closing run
   * - cross-band setup (``u_pointer3.ready[0]``)
     - -37.1 ps
     - closed; worst register path +17.0 ps at SS
   * - VSS drop
     - 2.09%
     - 0.618% (VDD 0.826%)
   * - signal slew at SS
     - 26 pins, worst 0.449 ns
     - 0 pins, worst 0.315 ns
   * - clock slew at TT
     - 136.6 ps on a ``clk_ser`` leaf
     - ``clk_ser`` passes; 76.3 ps on 17 ``clk_core`` pins (open)
   * - skew schedule offset
     - 16.0 ps at SS
     - 5.1 ps at SS, 4.0 ps at FF
   * - ``scan_out`` chain ends
     - -1.9 ps on ``scan_out[12]`` (flat)
     - ``scan_out[12]`` passes; -31.4 ps on ``scan_out[15]`` (open, partition rebuild)
   * - flat timing
     - setup -37.1 ps, hold +3.2 ps
     - setup +17.0 ps; hold -6.2 ps in shift mode at FF (open)

New open item from the own clock check, which now measures the top's own database: ``clk_slcN`` skew of
185.2 ps (at most 80), the slice input registers at 157 ps against the partitions' registers at 341 ps.
The tree stage's log shows why::

    [INFO CTS-0011]  Clock net "slice_clock\[3\]" for macros has 1 sinks.
    [INFO CTS-0011]  Clock net "slice_clock\[3\]_regs" for registers has 152 sinks.
    [INFO CTS-0033] Balancing latency for clock
    [WARNING CTS-0179] No paths found for pin u_slc3_input.word\[9\]$_DFF_P_/CLK.
    ...
    [INFO CTS-0036]  inserted 0 delay buffers

The builder is given the clock muxes' nets (``-clk_nets``, since 504d3f6 for the ``clk_ser`` leaves), no clock
of the SDC starts on those nets, and the balancing that would delay the register branch against the
partition pin finds no path. The second pass, built without ``-clk_nets``, had the registers at 305 ps. The
next tree stage should pass ``-clk_nets`` only where its own leaves need it, or balance the register branch
by script; not done in this run.

What was not run: one ``make signoff`` from a clean checkout at the closing commit. The partition's layout is
of flow 8422833, before the ECO's timing fix, and a rebuild at the closing commit would run the partition's ECO
on real parasitics and then the top on the new views. The hand-off folders (``make handoff``) were built from
these databases in the build folder, not from a clean checkout.
