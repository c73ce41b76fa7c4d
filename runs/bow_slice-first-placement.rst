bow_slice: first placement at the slow corner
=============================================

The partition was taken through ``make place LEVEL=bow_slice`` for the first time with its full RTL
(``b79fea9c0daa``) and the committed functional SDC: synthesis, scan replacement, floorplan, power grid,
timing-driven global placement, scan stitching, ties and port buffers, ``repair_design`` and detailed
placement. Timing is at SS with RVT and LVT cells, 5% derates early and late, the SDC's 25 ps of setup
uncertainty, placement parasitics and ideal clocks.

Floorplan
---------

The outline is sized from the scan-replaced cell area (2,538.9 um2) at 62% utilization, with the die exactly
twice as high as wide::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 47.088 94.176 ) um
    [INFO IFP-0101] Core BBox: (  1.080  1.080 ) ( 46.008 92.880 ) um
    [INFO IFP-0104] Effective utilization:                0.616
    [INFO TAP-0005] Inserted 171 tapcells.

The width is taken on a 0.432 um step, which every routing pitch and the site width divide. Of the two
neighbouring steps, 47.088 um (61.6% by cells, 62.2% with taps) comes nearer 62% than 46.656 um (62.7%). The slice
word is spread over the west edge in wire order with ``clk_slc`` and ``rst_slc_n`` between wires 9 and 10.
The east edge carries, from the south, the scan and test pins, ``cfg_``, ``sts_``, ``rst_core_n``,
``clk_core``, ``eb_valid``, ``eb_marker`` and ``eb_data`` in bit order, all on M4. The grid has M1 and M2
rails and M5 and M6 straps at 5.4 um, with the M6 straps as supply pins::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Placement
---------

Global placement in timing-driven mode keeps the resizer's changes in this version. It removed most of the
buffers that ABC had inserted and buffered again by placement, so the placed netlist has fewer cells than the
synthesized one::

    [INFO GPL-0107] Timing-driven: repair_design delta area: -68.156 um^2 (-2.50%)
    [INFO GPL-1013] Total timing-driven delta area: -58.17 (-2.13%)
          384 |   0.0986 |  3.783989e+04 |          |  4.39e-05 |

The chains were stitched by location: one of 393 flip-flops on ``clk_core`` and three of 1,049 to 1,051 on
``clk_slc``, 58 synchronizer pairs kept together, none ending on a first stage.

The first run had no routing layers set, so the estimates could use M7. With signals limited to M2 to M6
(``ROUTE_TOP_LAYER``) the worst slack moved from +78.7 ps to +74.4 ps::

    setup_wns_ps 74.4
    setup_tns_ps 0.0
    hold_wns_ps 20.3
    cells 15587
    cell_area_um2 2505.1
    utilization_pct 60.7

Later RTL
---------

The RTL and the functional SDC kept changing while this ran. On RTL ``b64ac2485503`` (16,175 cells after
synthesis, 2,549.0 um2 after scan replacement, the same 47.088 x 94.176 um die at 61.8%) the stamps redid
every stage, and the worst slack fell by 34 ps, in the remap and DBI logic::

    setup_wns_ps 40.6
    setup_tns_ps 0.0
    hold_wns_ps 20.3
    cells 15701
    cell_area_um2 2516.5
    clk_core period_min = 766.88 fmax = 1303.98
    clk_slc period_min = 847.38 fmax = 1180.10

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - GPL overflow
     - cell area (um2)
   * - ``b79fea9c0daa``, no routing layers set
     - +78.7
     - 0
     - +20.3
     - 0.099
     - 2,505.3
   * - ``b79fea9c0daa``, signals on M2 to M6
     - +74.4
     - 0
     - +20.3
     - 0.099
     - 2,505.1
   * - ``b64ac2485503``, signals on M2 to M6
     - +40.6
     - 0
     - +20.3
     - 0.099
     - 2,516.5
   * - ``b64ac2485503``, SDC ``721f471e087b`` (``cfg_*`` at 470 ps)
     - -23.7
     - -571.2
     - +20.3
     - 0.099
     - 2,633.1

Worst paths
-----------

On ``b64ac2485503``, one path a group of start and end registers:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - clock
     - start
     - end
   * - 40.6
     - ``clk_slc``
     - ``u_config.u_receive.map[*]``
     - ``u_dbi.data[*]``
   * - 56.0
     - ``clk_slc``
     - ``u_config.u_receive.map[*]``
     - ``u_frame.slip[*]``
   * - 73.8
     - ``clk_core``
     - ``cfg_addr[*]`` (input, 320 ps budget)
     - ``u_config.counter[*][*]``
   * - 76.2
     - ``clk_slc``
     - ``g_wire[*].u_align.offset[*]``
     - ``g_wire[*].u_align.count[*]``
   * - 80.7
     - ``clk_slc``
     - ``g_wire[*].u_align.offset[*]``
     - ``g_wire[*].u_align.locked``

Configuration port budget
-------------------------

The functional SDC then took the configuration budgets from the first placed top (SDC ``721f471e087b``):
``cfg_`` inputs arrive 470 ps after the clock instead of 320 ps, and ``sts_`` outputs are due 600 ps before
it. Global placement and repair then worked harder (15,701 to 16,092 placed cells, +4.6% area), and 45
endpoints fail, all in ``u_config`` behind the ``cfg_`` inputs (39 counter bits, five ``sts_rdata`` bits
and one ``bundle`` bit)::

    setup_wns_ps -23.7
    setup_tns_ps -571.2
    setup_violations 45

       470.0  470.0 ^ input external delay
        28.1  499.7 ^ input786/Y (BUFx2_ASAP7_75t_R)
        ...          seven cells of address decode and write enable
        46.2  844.5 ^ _25168_/Y (AO32x1_ASAP7_75t_R)
       -42.2  820.8   library setup time
                     -23.7   slack (VIOLATED)

The partition decodes ``cfg_addr`` into the write enables of its registers and counters in the cycle that the
address arrives, and 393 ps is left for that after the budget and the uncertainty. The miss is 2.7% of the
period, inside the 5% aimed at for this stage. Timing repair, which this stage does not run yet, may win part
of it back by sizing, but the path would keep no margin. The fix belongs to the RTL or to the budget: register
the ``cfg_`` port at the partition's pins before the decode, which moves every configuration write one core
cycle later, or bring the top's register closer.

Every ``clk_slc`` path meets the period, the worst by 39.1 ps. With the earlier budget the worst one ran from
the map register through the spare-wire select and the DBI inversion, 14 cells deep, and one NAND2x1 on it
drives eight loads with a 164 ps slew. Timing repair, which this stage does not run yet, has that to work
with.

Not checked
-----------

- Clocks are ideal. The clock tree, its skew and the hold repair come later, so the hold figure says little.
- No routing, so no overflow of the router and no DRC count.
- The early sign-off run on this database passed lock, placement (taps), exceptions and constrained, and
  failed sdc, because the configuration gives no port budgets for the partition yet.
