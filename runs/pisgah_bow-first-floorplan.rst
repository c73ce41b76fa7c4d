pisgah_bow: first floorplan and placement
=========================================

The top was taken through floorplan, power grid, timing-driven global placement, scan stitching, ties and
port buffers, ``repair_design`` and detailed placement with the level's scripts (``floorplan_pisgah_bow.tcl``,
``pins_pisgah_bow.py``, ``pdn_pisgah_bow.tcl``) on the generic stages. The top RTL hashes to ``0b4564fe2e20``
(sha256 of ``rtl/top/*.sv`` and ``rtl/common/*.sv`` in name order) and synthesized to 11,904 cells with the
partition as a black box. The partitions are the first abstract and Liberty views of ``bow_slice``
(47.088 x 94.176 um), written from its placed database. Timing is at SS with 5% derates, the functional SDC,
placement parasitics and ideal clocks.

The synthesized netlist writes each ``bow_slice`` instance with the partition's parameters
(``bow_slice #(.EB_DEPTH(...), .WIRES(...), .w(...)) u_slice0``), which the Verilog reader of OpenROAD and
signoff rejects (``STA-0171 ... syntax error``), so ``make floorplan LEVEL=pisgah_bow`` stops at the link. For
this run the parameter lists were removed from a copy of the netlist. Nothing else differs from the flow.

Floorplan
---------

The outline is derived from the partition's abstract and the macro sizes, west to east and south to north::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 104.868 414.990 ) um
    [INFO IFP-0101] Core BBox: (  1.080  1.080 ) ( 103.788 413.910 ) um
    [INFO TAP-0005] Inserted 414 tapcells.
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

.. list-table::
   :header-rows: 1

   * - block
     - x (um)
     - y (um)
     - orientation
   * - ``u_slice0`` .. ``u_slice3``
     - 17.280
     - 17.280, 116.640, 216.000, 315.360
     - R0
   * - deskew macros, bits 63:0
     - 68.688
     - band + 33.792
     - MY
   * - deskew macros, bits 127:64
     - 68.688
     - band + 66.192
     - MY
   * - FIFO macros, lanes 2s
     - 95.418
     - band + 11.376
     - R0
   * - FIFO macros, lanes 2s+1
     - 95.418
     - band + 49.272
     - MX

Every block has a 2.16 um halo of placement blockage, and rows are cut under it. The tap insertion cuts rows
2 um from a block by itself, so a smaller halo left rows that the flow's tap step cut again; at 2.16 um its
cut changes nothing. The row segments that remain are the west strip (14.04 um), the encoder segment between
the deskew and FIFO columns (14.04 um), the deskew column above and below each pair (26.73 um), the pcs_tx
rows above and below each FIFO pair (24.57 um) and the south strip. Every segment is at least 14 um wide and
carries taps at both ends, so no tap had to be placed by script. The channels between partitions are 5.18 um
(two halos on a 2.16 um grid, which keeps the partitions' rows and M4 pins on the top's).

Slice ports sit level with the partition pins that they feed, lanes 2s below and 2s+1 above their band's FIFO
pair, ``clk_core`` at 213.42 um in the channel between slices 1 and 2 with ``clk_ser``, ``rst_ser_n`` and
``rst_core_n`` beside it, and status, scan and test ports on the south edge. The farthest deskew ``raddr_in``
pin lies 183 um above ``clk_core`` and 211 um from it by Manhattan distance.

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um over the top's rows, and M7 straps of 0.544 um at
10.8 um for each net over the whole core, joined to the partitions' M6 pins and, through M5, to the register
files' M4 pins. 361 feed points on the M7 straps, every 21.6 um, stand for the chip grid's vias and are written
to ``reports/power_sources.toml``. One M5 VSS strap falls 0.1 um inside the east edge of each deskew macro,
where no via fits::

    [WARNING PDN-0110] No via inserted between M4 and M5 at (76.9200, 83.5200) - (76.9520, 83.6160) on VSS

Each macro's VSS pins still reach the other M5 VSS strap over it (152 vias missing of the grid, none needed
for connection).

Placement
---------

::

    setup_wns_ps -98.1
    setup_tns_ps -104.0
    hold_wns_ps 56.6
    cells 13617

The worst path is inside the configuration decode (the packet CRC over bits 63:16, eleven XNOR levels into
``u_config.checked_good``), which needs an RTL change. ``scan_out[12]`` misses by 5.9 ps before timing
repair. The deskew read pointer reaches the farthest ``raddr_in`` with 190 ps to spare, the slice inputs with
394 ps.

The interfaces to the partitions were measured for their budgets: ``cfg_`` reaches slice 3 410 ps after the
clock, ``sts_`` takes 510 ps from slice 3's pins through the status select to ``u_status.st_data``, and the
slice word 39 ps from the port to the partition pin. The partition's SDC now derives its budgets from these.

``scripts/check_floorplan.py`` passes every item on the placed top: no cell in a halo, 1,229 ports on their
sides, 16 macros facing their logic, four chains (16 to 18 on ``clk_core``, 19 on ``clk_ser``), supply pins
on M7 and channels of 5.18 um. ``signoff run --early`` on the placed top, with ``bow_slice`` given its views
and the ports their budgets, passes lock, placement (taps), sdc, constrained and exceptions.

Earlier runs
------------

The first runs used an outline of the plan's estimate (51.84 x 103.68 um) before the abstract existed.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - estimate outline, scan ports at 445 ps in functional mode
     - 109.62 x 450.36
     - -270.1
     - -597.8
     - +56.8
   * - partition views, scan ports at 200 ps
     - 104.868 x 414.990
     - -98.1
     - -104.0
     - +56.6

In the first, three of the four worst paths ran from the ends of the top's chains in the far north to
``scan_out`` on the south edge, 445 ps before the clock. Scan data carries nothing in functional operation,
so those ports now keep a quarter period outside and leave the rest to the longest chain end.

Fences for the read pointer copies, the deskew and FIFO control and the configuration decode were tried as
exclusive regions. Global placement diverged on each of them alone and on all together, and on the south fence
also with an initial density penalty of 1e-4::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Without fences the placer puts the deskew control's own registers around 186 um (mean) and all four read
pointer copies between 189 and 218 um, near the middle rather than in their bands, the FIFO control at 80 to
113 um, and the configuration decode and status in band 0 (means 61 and 54 um) rather than the south strip,
whose rows stay empty. These placements are left to timing-driven placement for now.

Not checked here: clock tree, timing repair, routing, IR drop and the shift mode at placement.
