Second pass: a clean final database, placed control registers and macro clock buffers
=====================================================================================

These runs rebuilt both levels after the first full pass (``runs/first-full-pass.rst``) to clear the misses
that it left in ``signoff/pending``. The partition ran on 8 threads and the top on 4, with the RTL of commit
f211383. Each section gives the cause that a report showed and the change that followed.

The final database and the ECO stage
------------------------------------

The first pass's DRC and routing markers (V1.M2.EN.2 11,661, min area on M2 7,767, corner spacing) did not
come from the router, which had ended with 0 violations. The router's own check on a 15 x 15 um window of each
stage's database told where they came in::

    6_2_route   MARKERS 13
    6_3_fill    MARKERS 13
    6_4_eco     MARKERS 31100   (Short with VSS on M2 10,000+, Rect Only 10,000+, Min Area 5,797)

Every stage that wrote its database after ``extract_parasitics`` left it in that state, because the extractor
re-encodes the routed wires in place. The ECO stage extracted before writing, and its output went on into the
final database, the DEF and the GDS. The final stage now writes its database before it extracts, and the ECO
stage never routes from a database that it extracted. After the change the partition's filled and final
databases read 13 markers in the same window.

The ECO stage was rebuilt at the same time. It repairs the functional misses and then the shift misses, each in
a session of its own SDC on the routed database's extracted parasitics, and routes the combined placement once,
global and then detailed, in fresh sessions. The first pass rerouted the whole block in each mode's session.

.. list-table::
   :header-rows: 1

   * - ECO round (final runs)
     - ``bow_slice``
     - ``pisgah_bow``
   * - shift, worst hold before and after
     - -21.3 ps to +12.1 ps, 2 cells
     - -21.3 ps to +8.0 ps, 173 cells
   * - functional, worst hold before and after (setup stays)
     - -10.2 ps to +8.0 ps, 9 cells (setup +106.6 ps)
     - -9.9 ps to +8.0 ps, 36 cells (setup +106.0 ps)
   * - reroute
     - 0 violations, 18.4 min
     - 0 violations, 18.8 min

Register names after synthesis
------------------------------

Sign-off's comparison against the RTL paired 32 registers of ``u_config.counter[1]`` with the wrong flip-flops.
Yosys read the four 16-bit error counters as a small memory, merged the words written at fixed addresses and
widened them to two 32-bit words, so the flip-flops of ``counter[1]`` carried the name ``counter[0][31:16]``::

    Widening base width of memory counter in module slice_config$bow_slice.u_config by factor 2.

Synthesis now runs ``proc`` and ``memory -nowiden`` before ``synth``. The cell count changed from 16,925 to
16,919 and no other register changed its name.

Shift-mode bounds in the partition
----------------------------------

The partition's shift SDC bounded the held data of its crossings (elastic-buffer entries, configuration bundle,
training results) with no capturing clock, so the bound also covered the chains through those registers. The
chain end ``u_buffer.entry[155]`` to ``scan_out[1]`` was held to 888 ps against an output budget of 1,750 ps
(-1.064 ns at SS in sign-off), and the hold of every scan segment that leaves those registers was cut. Each
bound and hold cut now names the other branch's clock. The shift hold session then found nothing to repair
(+10.1 ps), and the ECO's shift round repaired two endpoints.

Top placement: control registers placed by script
-------------------------------------------------

The first pass left the read-pointer copies out of their bands (``u_pointer0`` near y = 198 um in slice 1's
band), the deskew control spread over 130 um, and configuration and status between y = 24 and 125 um. Region
fences for the four pointer copies, the deskew control and configuration and status stopped global placement::

    [INFO GPL-0017] Fixed instances area:        28188.505 um^2
    [INFO GPL-0019] Utilization:                    -0.014 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Each region counted the whole die's macros as its own fixed area. The floorplan now places the 507 registers of
those groups itself, spread over the rows of their boxes, and holds them FIRM through global placement. With
the status counters in the south strip, placement with ideal clocks missed by 70.4 ps on 14
``u_config.deskew_errors`` bits, 213 um from ``u_deskew_ctrl.deskew_error``; repair after the tree closed it
(+11.8 ps at SS in the final run). The floorplan check's ``groups`` item found every register of the six groups in place on the
placed database.

Top tree and grid
-----------------

The top took four runs from the tree on, each started from the cause that the one before showed.

1. Each register-file clock pin got a BUFx12f of its own, fed from the net above the nearest register's leaf
   buffer. That put the deskew macros ahead of their registers, and the skew schedule's BUFx2 then took them
   about 60 ps behind. The hold repair for the macros' 50 ps then strung four HB4xp67 cells into the read
   pointer path (``u_pointer0.ready[3]`` to ``raddr_in[5]``, -125 ps at SS), and the buffer instances shared
   their nets' names, which every netlist reader of sign-off rejected.
2. The leaf buffers now copy the nearest register's leaf cell, and the schedule added nothing (deskew_read
   8.8 ps at placement). The ECO's shift session, which cannot see functional setup, then put a 140 ps delay
   cell on a write-count output for a D-input hold that shift never captures (-34.2 ps at SS on
   ``u_deskew0.write_count[5]`` to ``u_pointer3.ready[0]``).
3. The top's shift SDC cut the hold of the scan flip-flops' D inputs, the shift session ran first, ``clk_test``
   and ``test_mode`` got one repair each, and the functional ECO session ran ``repair_design``. An M6 strap
   added over the register files in their macro grids stood apart from the core's M6 and cut the deskew
   macros off VDD (PSM-0069), so it was taken out again.
4. The same run without the M6 straps gave the results below. The cut of the D-input hold had also taken the
   slice input registers, whose D inputs carry the slice ports' budgets (608 ports timed for setup only), so
   the SDC now keeps their hold. Sign-off read the layout of this run with that SDC.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``bow_slice``
     - ``pisgah_bow``
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL, the misses in ``signoff/pending``
   * - setup, hold (sign-off)
     - +27.1 ps, +9.0 ps
     - -37.1 ps (one endpoint), +3.2 ps
   * - flow before and after the ECO (SS setup, FF hold)
     - +106.6 / -21.3 ps, 6 + 2 cells
     - +106.0 / -19.0 ps, 173 + 36 cells; -30.4 ps at the rerouted global route
   * - detailed routing
     - 0 violations, first and after the ECO
     - 0 violations, first and after the ECO
   * - standard cells, hold-buffer share
     - 19,407, 5.22%
     - 17,561 own, 7.01%
   * - clock insertion and skew (SS)
     - clk_core 118.2 / 12.5 ps, clk_slc 237.8 / 21.0 ps
     - clk_core 323.5 / 48.4 ps, clk_ser 247.5 / 59.1 ps
   * - skew schedule
     - none
     - deskew_read 16.0 ps at SS (at most 15), 9.4 ps at FF
   * - static IR drop
     - within 1%
     - 2.09% on VSS (at most 2%), 2.46% before the macro straps
   * - scan shift, four-state reset
     - pass
     - pass
   * - flat timing (top with four partition netlists)
     - 
     - setup -37.1 ps at SS (``u_pointer3.ready[0]``) and -1.9 ps (``scan_out[12]``), hold +3.2 ps at FF

The top's remaining misses have these causes, and none was fixed in this pass.

- The setup miss is a functional hold cell at the write counter's output, put there for the near pointer copy,
  which also delays the path to band 3. The ECO's functional session judges setup before its own reroute and
  read +106 ps.
- The clock slew at TT is one ``clk_ser`` leaf net whose 20 sinks span 230 um of the FIFO column, although the
  cluster diameter is 30 um.
- The signal slew misses are the ``cfg_wdata`` nets from the south strip to the four partitions, which the ECO's
  ``repair_design`` judged on the parasitics before the reroute.

The partition's final database was built again at commit be851bf with the functional ECO's ``repair_design``.
Its ECO output came out byte for byte the same, so the fill, final and sign-off results stand.
