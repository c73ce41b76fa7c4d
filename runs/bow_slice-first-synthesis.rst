bow_slice: first synthesis and elastic-buffer depth
===================================================

The first complete RTL of the partition was synthesized with ``make synth LEVEL=bow_slice`` (RVT and LVT
Liberty at SS, 888 ps target for ABC, units kept as separate modules until after mapping). The figures below
are from the RTL that hashes to ``b64ac2485503`` (sha256 of ``rtl/slice/*.sv`` and ``rtl/common/*.sv`` in
name order). The first snapshot of the same units (``b79fea9c0daa``) gave 16,083 cells.

The plan sizes the partition at about 20,000 cells and picks ``EB_DEPTH`` between 8 and 14 to come nearest
that count. We ran the default depth and, as trials only, both ends of the legal range through the same
script (``SYNTH_PARAMETERS=EB_DEPTH=8`` and ``EB_DEPTH=14``, under ``build/bow_slice/trials``). The RTL was
not changed.

Cells by unit
-------------

From ``reports/synth_units.txt`` at the default depth of 12. Cells are each unit's own, so the rows add up
to the total. Scan replacement swaps each flip-flop one for one, so the counts stay the same and only the
area grows (``reports/scan_replace.txt``).

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - flip-flops
     - area (um2)
     - area after scan (um2)
   * - ``bow_slice``
     - 1
     - 309
     - 152
     - 51.3
     - 62.4
   * - ``wire_align``
     - 19
     - 5,963
     - 760
     - 697.7
     - 753.1
   * - ``prbs_check``
     - 19
     - 3,300
     - 361
     - 398.3
     - 424.6
   * - ``wire_remap``
     - 1
     - 358
     - 0
     - 30.2
     - 30.2
   * - ``dbi_restore``
     - 1
     - 402
     - 128
     - 65.0
     - 74.3
   * - ``frame_sync``
     - 1
     - 258
     - 44
     - 32.6
     - 35.8
   * - ``frame_crc``
     - 1
     - 914
     - 46
     - 144.0
     - 147.4
   * - ``elastic_buffer``
     - 1
     - 3,264
     - 1,725
     - 678.3
     - 804.1
   * - ``slice_config``
     - 1
     - 843
     - 135
     - 105.5
     - 115.3
   * - ``config_receive``
     - 1
     - 256
     - 65
     - 34.9
     - 39.6
   * - ``event_crossing``
     - 4
     - 28
     - 8
     - 4.5
     - 5.1
   * - ``crossing_flush``
     - 2
     - 20
     - 8
     - 3.1
     - 3.7
   * - ``sync_2ff``
     - 14
     - 232
     - 116
     - 38.9
     - 47.4
   * - ``reset_sync``
     - 2
     - 16
     - 6
     - 2.9
     - 2.9
   * - ``clock_gate``
     - 12
     - 12
     - 0
     - 3.1
     - 3.1
   * - total
     -
     - 16,175
     - 3,554
     - 2,290.3
     - 2,549.0

Of the 16,175 cells, 14,936 are logic (buffers and ties left out, as the size limit counts them). The six
``reset_sync`` flip-flops are ``DFFASRHQNx1`` and stay plain. The other 3,548 are ``DFFHQNx1`` and become
``SDFHx1``::

    cells                16175 before, 16175 after
    cell area um2        2290.3 before, 2549.0 after (+11.3%)
    flops swapped        3548

Depth trials
------------

.. list-table::
   :header-rows: 1

   * - ``EB_DEPTH``
     - ``elastic_buffer`` cells
     - partition cells
     - logic cells
     - area (um2)
   * - 8
     - 2,322
     - 15,213
     - 14,035
     - 2,086.8
   * - 12 (RTL default)
     - 3,264
     - 16,175
     - 14,936
     - 2,290.3
   * - 14
     - 3,655
     - 16,562
     - 15,293
     - 2,386.7

Every legal depth leaves the partition below the 20,000-cell estimate. The nearest is 14, at 16,562 cells,
about 17% under it. The depth is an RTL decision and is left at 12 here. Two more entries add 390 to 480
cells, so no legal depth closes the gap, and nothing was added to reach a size.

Not run
-------

- No gate-level simulation or equivalence check of this netlist.
- The depth trials were synthesized only, not placed.
