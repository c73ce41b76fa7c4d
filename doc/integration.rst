Pisgah-BoW integration notes
============================

These notes are for chip integration. Pisgah-BoW is delivered as one hard block, ``pisgah_bow``, which holds four
copies of the hardened slice partition ``bow_slice``. Ports, formats and registers are in the interface note
(Pisgah-BoW interface), and the plan with its sizes and margins is in the specification.

Placement and pins
------------------

- The PHYs abut the west edge. Each slice's 152 data pins, its clock and its reset lie on the west edge level
  with that slice's partition, slice 0 at the south, in wire order from south to north.
- The SerDes sit on the east edge. Lanes 2s and 2s+1 leave at the height of slice s's band, below and above
  that band's FIFO pair.
- ``clk_core``, ``rst_core_n``, ``clk_ser`` and ``rst_ser_n`` enter on the east edge at mid-height, between the
  bands of slices 1 and 2.
- Status, scan and test pins are on the south edge.
- Signals route on M2 to M7. The block's supply pins are its M7 straps.

Clocks
------

Chip integration balances the PHYs' forwarded clocks, ``clk_ser`` and ``clk_core`` to the block's registers, so
the port budgets count from the mean clock arrival at the port registers. The functional clocks are asynchronous
to each other, and every crossing inside the block is synchronized. ``clk_test`` drives every register through
the block's clock muxes when ``test_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - port
     - budget
   * - ``slc0_data`` .. ``slc3_data``
     - valid from 355 ps after ``clk_slcN``, minimum input delay 0
   * - ``ln0_data`` .. ``ln7_data``, ``ln0_hdr`` .. ``ln7_hdr``
     - 375 ps before ``clk_ser``
   * - ``st_*``
     - 445 ps before ``clk_core``
   * - ``scan_in``, ``scan_out``
     - 1,500 ps of the 5,000 ps ``clk_test`` period in shift

Resets
------

Each domain has its own reset, which may be asserted at any time, alone or with others, and must be held low
for at least 10 ns with every clock running. What each reset alone does is listed in the interface note. A core
reset clears the wire maps, so the far end must be reset with it and send its PRBS-15 training. The two ends'
reset releases must lie within 2,000 words of each other.

Power
-----

The block has one supply, VDD, and one ground, VSS. The static IR-drop limit of 3% per rail is shared as 1%
inside each partition and 2% in the top's grid, so the chip grid above must keep its own drop to the block's
straps out of those figures. The macros count 2 mW for each deskew macro and 3 mW for each FIFO macro.

Test
----

Twenty scan chains run from ``scan_in[n]`` to ``scan_out[n]``: bits 4s to 4s+3 are partition s's four chains,
and bits 16 to 19 the top's own. Each chain stays in one clock domain, so in shift (``test_mode`` 1,
``scan_en`` 1) it needs no lockup latch. The scan flip-flops invert, so each chain's output is its input after
its length in ``clk_test`` cycles, inverted once for every flip-flop on the chain. The chain lengths and orders
are written by the flow with each build (``build/<level>/reports/scan_chains.txt``).

Hand-off views
--------------

The Makefile builds the views for each level under ``build/<level>/``: the netlist, the abstract LEF and the
Liberty timing model per corner (written in a session of their own for each corner, so that the fast view does
not carry the slow clock-to-output). The routed database, GDS, SPEF and the SDC per mode follow with the
routing stages.
