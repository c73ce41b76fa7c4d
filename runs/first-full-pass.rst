First full pass: clock trees, routing and the first sign-off runs
=================================================================

These runs took both levels past placement for the first time: the tree with repair at SS and FF, the
chains' hold in the shift SDC, global and detailed routing, fill, the ECO stage and the hand-off files. Each
decided something, and the failed ones are listed with the rest. All runs used 8 threads for the partition and
4 or 5 for the top, from the flow of commit 505e82d and its constraints.

Partition tree: hold buffers on the scan inputs
-----------------------------------------------

The first tree (RTL of bbaa9a8) met setup with +26.1 ps but inserted 2,394 hold buffers at a hold margin of
15 ps. On the tree before repair, 1,586 endpoints had less than 10 ps of hold slack at FF, and 1,420 of them
were scan inputs (``SI``), where a flop's ``QN`` drives the next flop of its chain directly::

    [INFO RSZ-0046] Found 1995 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2394 hold buffers.

The trees themselves were balanced: at SS the ``clk_slc`` registers arrived between 210 and 236 ps, the
elastic-buffer entries behind their clock gates between 235 and 249 ps, and ``clk_core`` between 116 and 139
ps. A margin of 10 ps, which still covers the 4 to 6 ps by which flat timing reads hold inside a block worse
than the block alone, took 1,791 buffers (130.6 um2, 4.5% of the standard-cell area, against 8%).

Partition shift mode: one test clock on two trees
-------------------------------------------------

The shift session then found 148 hold misses on ``eb_data`` and inserted 613 buffers, and setup missed by
227 ps::

    [INFO RSZ-0046] Found 148 endpoints with hold violations.
    u_buffer.eb_data[46]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  421.8  649.2 -227.4 (VIOLATED)

The shift SDC put one ``clk_test`` on both clock ports, so the ``eb_`` budget counted from the mean of both
trees (about 221 ps at SS) while the ``eb_`` registers sit on the ``clk_core`` tree at about 125 ps. At the
top the partition's ``clk_core`` pin is fed by the ``clk_core`` branch in both modes, so the shift SDC now names
the copy on ``clk_core`` apart (``clk_test_core``) and each port counts from its own tree. The setup miss was
the test-mode reset: with the synchronizers bypassed, ``rst_core_n`` reaches every ``clk_core`` register, and the
functional bound of 444 ps was kept. Its bound is now half the test period. The shift session then found no
hold miss.

Partition route
---------------

Global routing had no overflow (22% of the resources used) and met timing at +15.7 ps setup and +11.9 ps
hold. Detailed routing took 5 iterations to 0 violations. With extracted parasitics, setup had +93.6 ps and
one hold miss remained at FF::

    Startpoint: scan_in[3] ... input external delay, clock clk_core
    Endpoint: g_wire[13].u_align.aligned[7]$_DFF_P_/SI (clock clk_slc)
    -12.9   slack (VIOLATED)

The SDC gave every scan port a budget against both clocks, so the ``clk_slc`` chain on ``scan_in[3]`` was also
checked against ``clk_core``, a cross-clock hold check with no meaning. Each scan bit is now timed against the
clock of its own chain (``clk_core`` on chain 0, ``clk_slc`` on chains 1 to 3), and the stitcher fails if a
chain's clock differs from the one that the SDC assumes.

ECO stage
---------

The first ECO round inserted hold buffers on the routed database, legalized them and routed only the nets of
new or moved cells over the old wiring. Detailed routing then reported 434,472 violations at 90% of its first
iteration; with every existing cell locked during legalization it still reported 192,085 at 40%. Both runs
were stopped. An ECO round now removes every signal wire and routes the whole block again on the updated
guides. It runs only when the extracted timing at SS and FF misses.

Top tree on the placed partition's views
----------------------------------------

The top's first tree used views written from the placed partition, with ideal clocks and an unbuffered clock
pin (186 fF on ``clk_core``). The tree builder inserted 42 delay buffers in each branch to balance the register
tree against those pins, and hold repair stopped at its buffer limit::

    [INFO RSZ-0046] Found 1652 endpoints with hold violations.
    [ERROR RSZ-0060] Max buffer count reached.

608 of the hold misses were the slice data ports into the partitions: the ports are timed against the ideal
clock edge while the partitions capture about 240 ps (SS) of tree later. This is independent of the views,
so the top now registers the slice wires in the west strip (commit 9ce357c).

Top tree on the routed partition's views
----------------------------------------

With views written from the routed partition, one corner a session, the tree needed 9 delay buffers in each
slice branch and met setup (+11.1 ps) and hold (+6.2 ps) after repair, with 2,324 hold buffers in the
functional session and 984 more in the shift session: 3,308 buffers, 337.6 um2, 12.5% of the top's 2,700.8
um2 of standard cells, against 10%. The functional misses were the register files' 50 ps hold on their data
inputs (about 870 endpoints) and the 608 slice input registers, whose clock arrives about 175 ps late at FF,
so that the 5% derates take about 17 ps from a budget that starts at the mean. The shift misses were the
lane outputs (236) and the slice inputs (152): in shift one ``clk_test`` spans all six branches, whose
trees are balanced for their own clocks only. The top's shift SDC now names each branch at its mux, and the
top's hold repair may use the kit's delay cells, which give the macros' 50 ps in one or two cells.

Full pass at the frozen RTL
---------------------------

Both levels were then rebuilt from synthesis at the RTL of commit f211383 with the constraints of 477f75a and
the flow of 505e82d. The top used views written from the partition's routed database before its ECO stage.

.. list-table::
   :header-rows: 1

   * - stage
     - ``bow_slice``
     - ``pisgah_bow``
   * - after the tree, setup / hold
     - +18.0 / +7.0 ps, 1,699 hold buffers
     - +15.4 / +8.8 ps, 2,252 hold buffers (all HB4xp67), 6 more in shift
   * - global route, setup / hold, overflow
     - +5.5 / +11.9 ps, 0
     - +14.2 / +10.7 ps, 0
   * - detailed route
     - 0 violations
     - 0 violations
   * - extracted, before the ECO, setup / hold
     - +93.6 / -21.1 ps (1 endpoint)
     - +121.2 / -114.3 ps (21 endpoints)
   * - after the functional ECO round, setup / hold
     - +93.6 / +8.0 ps
     - +121.2 / +8.1 ps
   * - shift mode, hold
     - -6.8 ps (1 endpoint)
     - -16.8 ps (6 endpoints)
   * - standard-cell area, hold-buffer share
     - 2,990.9 um2
     - 2,608.3 um2, 9.42%

The partition's remaining functional miss before its ECO was ``scan_in[3]`` into the chain head
``g_wire[13].u_align.aligned[7]``: the budget counts from the ``clk_slc`` register nearest the mean (an
elastic-buffer entry behind its gate, at 86.7 ps at FF), and the chain head's clock arrives at 104.5 ps, so the
port's one input buffer is short by 21 ps. Repair before routing saw less of that spread. The top's worst
functional misses were the same kind of port, made worse by the top's SDC, which still times each partition
scan bit against both ``clk_slcN`` and ``clk_core`` in functional mode: ``scan_in[5]`` was read from a ``clk_core``
register at 158.7 ps into the slice-1 lead-in register at 284.0 ps.

Each functional ECO round routed every wire again and took about 35 minutes at the partition and 25 at the top.
The shift sessions then found the misses in the table. At the top, repair inserted nothing for them (six FIFO
``raddr_in`` pins of ``u_fifo5``, 50 ps macro hold at FF), and the round was stopped before its reroute. At the
partition the shift round inserted its buffer and its detailed route was stopped after 45 minutes, in its sixth
iteration with 11 violations left. Both levels' final databases are therefore the functional ECO's output, and
the shift misses stand in ``signoff/pending``. The ECO stage needs a round that routes only the changed nets and
that skips the reroute when nothing changed.
