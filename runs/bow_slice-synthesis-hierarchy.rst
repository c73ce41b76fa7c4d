bow_slice: units kept through mapping against flat synthesis
============================================================

The synthesis script keeps each RTL unit a separate module through generic synthesis, flip-flop mapping and
ABC, and flattens only before the netlist is written. That gives cell counts by unit for the netlist that is
actually built, but ABC cannot optimize across unit ports. We compared it with a flat run of the same RTL
(``SYNTH_KEEP_UNITS=0``, which flattens before generic synthesis), taken through placement with the same
settings (RTL ``b79fea9c0daa``, committed functional SDC, placement on M1 to M6 not yet set).

Yosys, units kept and flat::

    Chip area for module '\bow_slice': 2280.589020
    Chip area for module '\bow_slice': 2224.995480

Placement, units kept and flat::

    setup_wns_ps 78.7        setup_wns_ps 68.1
    cell_area_um2 2505.3     cell_area_um2 2454.4

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - logic cells
     - cell area after scan (um2)
     - die (um)
     - placed cells
     - placed setup WNS, SS (ps)
   * - units kept
     - 16,083
     - 14,850
     - 2,538.9
     - 47.088 x 94.176
     - 15,584
     - +78.7
   * - flat
     - 15,116
     - 14,037
     - 2,483.4
     - 46.224 x 92.448
     - 14,683
     - +68.1

Flat synthesis saves 6% of the cells but only 2.2% of the area, and 3.6% of the die, so the cells that it
saves are mostly small ones. Its placed slack is 10 ps worse.

We keep the units through mapping. The per-unit counts then add up to the netlist that is placed, which the
sizing of the elastic buffer needs, the slack is better, and the area cost is about 2%. The setting stays in
``flow/bow_slice.mk`` as ``SYNTH_KEEP_UNITS``.

Not run: the flat netlist was not checked for equivalence or simulated. Both runs had ideal clocks.
