Offset trial run: the deskew read clocks judged and trimmed per pin at SS and FF
================================================================================

The project's clock figures now judge every pin of a scheduled group against its target, at SS and at FF, where
they used to judge the group's mean. This record covers that check on release 1.4's top and a trial of the clock
trim's new step for the scheduled pins (specification, Clock trim on the routed top) on a copy of the same
routed top. The top is release 1.4's from a ``make signoff RELEASE=1.5`` in a clean clone, whose
``pisgah_bow_spares/6_3_eco.odb`` and ``6_final.odb`` were copied into a working build folder, with the
partition's final database and views beside them. Release 1.5 keeps this top database as it is. Every session
ran on 2 threads.

The miss
--------

The clock figures of the final top with its SPEF, at SS and FF (``scripts/clock_figures.tcl`` as ``make
measure-clock`` runs it)::

    PASS  offset_deskew_read  -12.2 ps against a target of 0.0 over 8 sinks, 0 beyond 15 ps, worst at u_deskew1.u_ram_lo.u_macro/rclk, pins -12.2 to 5.1 ps, mean -1.9 ps
    FAIL  offset_deskew_read  -24.3 ps against a target of 0.0 over 8 sinks, 2 beyond 15 ps, worst at u_deskew1.u_ram_lo.u_macro/rclk, pins -24.3 to -5.2 ps, mean -11.3 ps

The group's mean is the figure that the check judged before (-1.9 and -11.3 ps). The two pins beyond the
tolerance at FF are the ``rclk`` of ``u_deskew1.u_ram_lo`` (-24.3 ps, 9.3 ps beyond) and of
``u_deskew0.u_ram_hi`` (-18.3 ps, 3.3 ps beyond). The check's bad input ``tests/cases/layout_clock_offset_pin``
fails with the new check and passes with the old one, whose mean of 24.0 ps lies on its target.

The ECO stage's own clock check of that run, at SS only, read the group at -12.6 to +12.1 ps after the first
round and -12.2 to +5.1 ps after the second, so judging every pin at SS there gives the same two rounds.

The cause
---------

A walk up the tree from each read clock on the final extraction shows that every read clock ends in buffers of
its own, the last one driving the macro's 25 fF clock pin, and above them in the same shared nets as the
registers. The extracted wires are the same at every corner, and a cell's delay falls most from SS to FF where a
weak buffer drives a heavy load. The domain's mean falls from 322.0 to 196.0 ps, by 39%, but the BUFx2 that the
tree stage's schedule put in front of ``u_deskew1.u_ram_lo`` takes 84.4 ps at SS and 39.3 ps at FF, and the
read clocks end 1.4 to 15.4 ps earlier against the domain at FF than at SS. The clock trim judges its window at
SS only, so nothing in the flow saw it.

The trim
--------

The new step of the trim sizes the buffers that drive a scheduled pin alone, alone and in pairs, and adds up to
two buffers beside the pin, each judged by the worse corner of the pin's two offsets. A first version that sized
one buffer at a time stopped at +12.2 and -11.9 ps on ``u_deskew1.u_ram_lo``, because any single change moves
both corners the same way. Sizing in pairs and adding buffers beside the pin, so that the old last buffer sees a
light load, reached the figures below. A search over every master of every buffer of the two worst pins'
chains, with up to two added buffers, found nothing more than 0.4 ps better than the step, so the rest is what
the shared part of the tree above the pins leaves.

The trial ran the base revision's ECO round on the copy: the trim with ``ECO_CLOCK_OFFSET_CORNERS = SS FF`` and
``ECO_CLOCK_OFFSET_AIM = 5`` on the routed database, a full reroute, then both modes' ECO checks and the clock
figures at SS and FF on the check's extraction. The functional and shift repair sessions were left out, because
the partition's views are the ones that the database was repaired on. A first reroute that kept the untouched
nets' wires (``GROUTE_KEEP_WIRES = 1``) stopped in the detailed router::

    Error: checkConnectivity break, net slc0_data[44]
    Segmentation fault

so the trial rerouted in full, as the base revision's top does (``ECO_REROUTE = full``).

The first round's trim left every pin within 8.8 ps of its target in its own session, the worst
``u_deskew0.u_ram_hi`` at +8.3 ps at SS and -8.8 ps at FF. The reroute moved each pin by up to 3.3 ps against that. It also moved ``clk_core`` sinks out
of the window (62.1 ps of skew at SS against 60), as in the release run's first round, so the round's clock
check started a second round. Its trim found ``u_slice0``'s ``clk_core`` pin 15.7 ps later than before, raised
the window with it and brought the read clocks to the new domain mean. After the second round's reroute every
clock figure passed at SS and FF.

.. list-table::
   :header-rows: 1

   * - pin (``rclk``)
     - release 1.4, SS / FF
     - first round, SS / FF
     - second round, SS / FF
   * - ``u_deskew0.u_ram_hi``
     - -2.9 / -18.3 ps
     - +9.1 / -5.9 ps
     - +7.3 / -8.6 ps
   * - ``u_deskew0.u_ram_lo``
     - +0.4 / -6.2 ps
     - +1.8 / -2.7 ps
     - +6.1 / -1.8 ps
   * - ``u_deskew1.u_ram_hi``
     - -7.9 / -9.3 ps
     - -1.1 / -5.0 ps
     - -0.1 / -5.5 ps
   * - ``u_deskew1.u_ram_lo``
     - -12.2 / -24.3 ps
     - +7.6 / -6.2 ps
     - +3.5 / -6.1 ps
   * - ``u_deskew2.u_ram_hi``
     - +4.6 / -5.3 ps
     - +1.8 / -5.7 ps
     - +3.8 / -4.5 ps
   * - ``u_deskew2.u_ram_lo``
     - -5.2 / -14.6 ps
     - +5.8 / -4.4 ps
     - -1.9 / -9.2 ps
   * - ``u_deskew3.u_ram_hi``
     - +5.1 / -5.2 ps
     - -1.4 / -4.2 ps
     - +1.9 / -2.2 ps
   * - ``u_deskew3.u_ram_lo``
     - +2.7 / -7.5 ps
     - -2.1 / -5.0 ps
     - +1.0 / -3.4 ps
   * - group mean
     - -1.9 / -11.3 ps
     - +2.7 / -4.9 ps
     - +2.7 / -5.2 ps

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - after the second round
   * - functional setup at SS, hold at FF
     - +19.5, +5.1 ps
     - +11.3, +6.7 ps
   * - shift hold at FF
     - +5.1 ps
     - +6.7 ps
   * - ``clk_core`` insertion and skew at SS
     - 334.9, 46.5 ps
     - 347.0, 45.4 ps
   * - ``clk_core`` skew at FF
     - 45.1 ps
     - 44.0 ps
   * - deskew read: setup into and out of at SS
     - +161.4, +223.5 ps
     - +160.3, +223.4 ps
   * - deskew read: hold into and out of at FF
     - +27.4, +149.2 ps
     - +23.1, +151.5 ps
   * - hold buffers
     - 1,775, 151.7 um2, 5.64%
     - 1,838, 157.2 um2, 5.79%
   * - cells added, resized
     -
     - 181, 204

The read clocks' own paths moved by at most 4.3 ps of slack. The new worst setup path, ``u_slice3/sts_busy`` to
``u_status.st_data[9]`` at +11.3 ps, starts at a partition pin that the second round's window lifted, as was
the whole domain after ``u_slice0``'s pin (insertion 347.0 against 334.9 ps). The step for the scheduled pins
itself cost 3 of the round's register-file delay cells: the first round's trim added 44 of them without the
step and 47 with it, on the same database.

Not run
-------

The trial stopped after the ECO stage: no fill, final database, GDS, sign-off or flat timing was run on the
trimmed copy, and it used release 1.4's partition views, not those of a new partition. Its figures are the
flow's extraction, which gave the same offsets as the final SPEF on release 1.4's database.
