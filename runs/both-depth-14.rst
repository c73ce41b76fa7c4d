Both levels: elastic-buffer depth 14, registered configuration inputs, split packet CRC
=========================================================================================

Three changes followed the first placements. The partition's first synthesis gave 16,175 cells at an
``EB_DEPTH`` of 12 against the 20,000 planned, and every accepted depth stays below the plan (15,213 at 8,
16,562 at 14), so we set the depth to 14, the nearest. The first partition placement with the committed
constraints missed setup on 45 endpoints, all from the ``cfg_`` inputs into the register decode
(``cfg_addr[1]`` to ``u_config.counter[2][5]``, -23.7 ps). The partition now registers ``cfg_valid``,
``cfg_addr``, ``cfg_wdata`` and ``cfg_rsel`` at its pins, which moves a configuration write and a status read
one core cycle later. The first top placement missed by 98 ps on the packet CRC in ``u_config`` (eleven XOR
levels in one cycle), which is now split over two cycles.

Both levels were then rebuilt from synthesis with ``make place views image`` at commit 7ec7913 (6 threads),
the top on the partition's new views. Timing is at SS with 5% derates, 25 ps uncertainty, placement parasitics
and ideal clocks.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - die (um)
     - setup WNS before
     - setup WNS after
     - hold WNS
   * - ``bow_slice``
     - 16,651
     - 47.952 x 95.904
     - -23.7 ps
     - +20.2 ps
     - +20.3 ps
   * - ``pisgah_bow``
     - 12,031 own, 4 partitions, 16 macros
     - 105.732 x 423.360
     - -98.1 ps
     - -4.8 ps
     - +58.2 ps

The top's one remaining miss is partition 3's ``clk_core`` chain end, ``u_slice3/scan_out[0]``, into the
``scan_out[12]`` pin on the south edge, about 400 um away, against the functional-mode scan budget of 200 ps::

    Startpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: scan_out[12] (output port clocked by clk_core)
         1    1.0   23.7  303.8  303.8 ^ u_slice3/scan_out[0] (bow_slice)
         1    5.2   45.6   66.5  667.5 ^ output3416/Y (BUFx2_ASAP7_75t_R)
                                 -4.8   slack (VIOLATED)

That is 0.5% of the period and within the goal for this phase. The partition's view gives 304 ps from its
clock pin to ``scan_out``, because the chain's last flop sits deep in the partition, and the wire to the
south pins adds the rest. Either the chain end moves next to the partition's east pins, or the top adds a
register stage on the scan outputs of the northern bands; both are for the next pass. The next worst top path,
the count of words lost at a ``clk_ser`` reset in ``u_fifo_ctrl``, passes. No clock tree, routing or hold
repair was run.

Follow-up: FIFO sent position
-----------------------------

After the deskew and configuration fixes of the top bench, the top placed at -26.2 ps (TNS -56.3 ps, four
endpoints), all on the count of words lost at a ``clk_ser`` reset::

    Startpoint: u_fifo_ctrl.u_sent_sync.q[7]$_DFF_P_
    Endpoint: u_fifo_ctrl.dropped[7]$_SDFF_PN0_

The synchronized sent position went through its Gray-to-binary decode and the 8-bit subtraction in one cycle.
The decode now has a register of its own, and the room limit of 120 still leaves two entries of margin for the
extra cycle. At commit 0908670 the top places at -1.2 ps, again only on ``scan_out[12]``, with 58.7 ps of hold
slack (ideal clocks). The top bench passes all nine runs on this RTL.
