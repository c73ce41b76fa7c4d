Pisgah-BoW release notes
========================

Pisgah-BoW is released as one hard block, the top ``pisgah_bow`` with four placed copies of the slice partition
``bow_slice``. A release is both levels built by ``make signoff`` in a clean clone whose build folder started
empty, and its figures are those of that run. Run names refer to ``runs/runs.csv`` and the records beside it.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - runs
     - record
     - state
   * - 1.7
     - b3cb998
     - bow_slice-release-1.7, pisgah_bow-release-1.7
     - ``runs/release-1.7-run.rst``
     - signed off by one ``make signoff`` run; current
   * - 1.6
     - partition built at 974137a, top at ebfdc71, sign-off at ebfdc71
     - bow_slice-release-1.6, pisgah_bow-release-1.6
     - ``runs/release-1.6-run.rst``
     - SIGNOFF PASS at both levels, with the level builds and the sign-off started by hand, so not signed off by
       one ``make signoff`` run; has the fault that release 1.7 mends
   * - 1.5
     - 4edb31a
     - bow_slice-release-1.5, pisgah_bow-release-1.5
     - ``runs/release-1.5-run.rst``
     - SIGNOFF PASS at both levels, with the sign-off step run by hand, so not signed off by one ``make signoff``
       run
   * - 1.4
     - 8930ea1
     - bow_slice-release-1.4, pisgah_bow-release-1.4
     - ``runs/release-1.4-run.rst``
     - signed off; the partition's ``core_sweep`` run fails the cut-training cases
   * - 1.3
     - built at b20589a, signed off at 656aef3
     - bow_slice-release-1.3, pisgah_bow-release-1.3
     - ``runs/release-1.3-run.rst``
     - signed off
   * - 1.2
     - 5176b66
     - bow_slice-release-1.2, pisgah_bow-release-1.2
     - ``runs/release-1.2-run.rst``
     - signed off
   * - 1.1
     - ec637f2
     - bow_slice-release-1.1, pisgah_bow-release-1.1
     - ``runs/release-1.1-run.rst``
     - signed off
   * - 1.0
     - 3eb78b5
     - bow_slice-release, pisgah_bow-release
     - ``runs/release-run.rst``
     - SIGNOFF PASS at both levels, the top's own clock check missed

Release 1.7
-----------

Release 1.7 mends a fault that a new case of the partition bench found on release 1.6's function (verification,
Cases of release 1.7). A map change that reached the slice within the few ``clk_slc`` cycles in which frame lock
is taken and the unmapped wire placed lost the lock or forwarded a wire a word off. Frame lock is taken from the
mapped wires before the unmapped wire's marker has been seen, and each placement was decided with the map of one
cycle and applied to the wires that the map of the next marked, so a change in between mapped the unmapped wire
while it was a word off the slice, or sent the move or the slip to the wrong wires. Frame lock is taken again
after every lock loss, which is when a failing wire is put onto the spare, so the fault meets the spare's normal
use. The fault is in every release up to 1.6.

The mend is the fourth functional ECO, ``eco/eco4.patch``, which ``make eco-source`` applies after ``eco3`` to
``build/eco4/src``. The map in use follows the map that the transfer brings only while no placement is pending:
from the unmapped wire's marker, and from the cycle that takes frame lock or starts an alignment, until the
decision has reached the aligned bytes (interface note, Alignment and frame lock; specification, Decisions). It
adds five flip-flops (``map_taken``) and the hold's logic, and delays neither the transfer nor ``sts_busy``. The
map in use now changes in the second cycle after the transfer lands. The partition bench, coverage (100% of lines
and branches) and mutants (28 of 30 and 19 of 20, the survivors as in release 1.6) pass on it, and so does the top
bench.

Layout
~~~~~~

The partition is laid out again from synthesis of the patched copy (``REVISION=eco4``,
``flow/bow_slice_eco4.mk``) with release 1.4's settings and spare cells, and the top keeps release 1.4's routed
database around it (``flow/pisgah_bow_eco4.mk``; specification, Layout of release 1.7). A functional ECO on release
1.6's partition database was not taken, because the patched synthesis has ten registers that the database lacks
under their names, and a base run needs no release 1.6 database in the release build. The new abstract has the
released pins and outline. Its obstructions start 36 nm higher than release 1.4's, so the check that lets the top
keep its routed database now demands the released pins and outline and obstructions inside the released ones, in
place of byte equality. The top's ECO check passed in its first round, with the ``deskew_read`` pins at -0.1 to
+7.2 ps at SS and -9.9 to -2.3 ps at FF.

``make signoff`` now lays a revision's partition out beside the last earlier build's top, runs the own checks beside
the two sign-off runs, and stops at the first sub-make that fails, where it went on before.

Runs and records
~~~~~~~~~~~~~~~~

The development build of both levels (runs bow_slice-eco4-dev and pisgah_bow-eco4-dev, record
``runs/release-1.7-dev-run.rst``) gives SIGNOFF PASS with ``--record`` at both levels in both modes, 28 checks
passed for the partition (``signoff/bow_slice_eco4.toml``) and 29 for the top (``signoff/pisgah_bow_eco4.toml``),
and ``make own-checks REVISION=eco4`` passes. The partition's setup slack at SS is +16.0 ps (release 1.6:
+29.6 ps), above its goal of +10 ps, and its hold slack at FF +8.7 ps; the top's are +16.2 ps (+15.9 ps) and
+7.8 ps (+7.0 ps). One ``make signoff RELEASE=1.7`` in a clean clone at b3cb998 whose build folder
started empty (runs bow_slice-release-1.7 and pisgah_bow-release-1.7, record ``runs/release-1.7-run.rst``) ran to
its end from 03:46 to 06:56 with no step started by hand. It built release 1.4 and release 1.7's levels, whose
final databases equal the development build's byte for byte, gave SIGNOFF PASS for the partition (29 checks
passed, ``record`` among them) and the top (30), and ``make own-checks REVISION=eco4`` passed beside it. Release
1.7 is signed off on that run. An earlier such run at c479d06 built the same databases and failed ``record``
alone, because that commit did not yet hold the development build's rows in ``runs/signoff.csv`` (same record).
``RELEASE`` defaults to 1.7.

What stays open
~~~~~~~~~~~~~~~

- Releases 1.1 to 1.6 stay buildable. The configurations up to release 1.5 fail the alignment cases, as
  ``signoff/pending`` lists, and release 1.6 has the fault that release 1.7 mends, which its own bench does not
  reach.
- A held map can go into use a cycle or two after ``sts_busy`` has fallen.
- The sweep changes the map once per trial, so a change back around a later placement is not swept.

Release 1.6
-----------

Release 1.6 mends three alignment faults that new cases of the partition bench found on release 1.5's function,
on legal slice input (verification, Cases of release 1.6). The faults are in every release up to 1.5:

- A map change in frame lock onto a wire whose marker lies a word before or after the slice's puts that wire's
  byte in the wrong word, and the next marker drops the lock. Frame lock and the move from o to o - 8 were decided
  on the mapped wires only, so the unmapped wire kept the offset of its own first match.
- A marker lost on a wire whose free header byte carries the marker pattern, a slice reset released between a
  marker and its header, or a candidate that misses next to a marker, lets the hunt take the header, so that wire
  is forwarded a word late with every frame counted in ``CRC_ERRORS``.
- The marker pattern on 10 to 17 mapped wires in one payload word, with a skip word after every third frame, holds
  the slice out of frame lock, because a wire that missed its marker took the same word again at once.

The mend is the third functional ECO, ``eco/eco3.patch``, which ``make eco-source`` applies after ``eco2`` to
``build/eco3/src``. In frame lock the partition keeps the unmapped wire in the slice's word, moving it, or every
mapped wire, back a word, a hunt never takes a match in the word after one in which it saw the pattern, and a wire
that loses its candidate or lock resumes its hunt at the second word after its marker position (interface note,
Alignment and frame lock; specification, Decisions). It adds six flip-flops in ``frame_sync`` and changes the
next-state logic of five registers of each wire's aligner. The partition bench, coverage (100% of lines and
branches) and mutants (28 of 30 and 19 of 20) pass on it, and so does the top bench with the override sent in
band.

Layout
~~~~~~

The partition is laid out again from synthesis of the patched copy (``REVISION=eco3``,
``flow/bow_slice_eco3.mk``), with the settings and spare cells of release 1.4's base revision, and the top keeps
release 1.4's routed database around it (``flow/pisgah_bow_eco3.mk``; specification, Layout of release 1.6). A
functional ECO on release 1.5's partition database was not taken: the patched synthesis has six registers that
the database lacks and 38 renamed ones, which the ECO stage cannot patch, and the changed registers' cones hold a
third of the netlist's combinational cells. The new partition's abstract equals release 1.4's byte for byte and
passes the interface check, and the top's synthesis equals release 1.4's, so the top's routed database stands in
for its routing, and its ECO rounds repair it with the new partition's views.

The top's clock trim now judges every scheduled pin at SS and FF (``ECO_CLOCK_OFFSET_CORNERS``, aim 5 ps), and
each round's clock check runs the project's clock figures at both corners. Release 1.4's top left two of the eight
``deskew_read`` pins beyond 15 ps at FF (-24.3 and -18.3 ps). Three rounds were needed: the first round's
reroute left ``clk_core`` skew at 64.6 ps at SS, the second one ``u_deskew0.u_ram_hi``'s read clock at -16.6 ps at
FF, and the third passed every check. The pins then lie at +0.5 to +3.1 ps at SS and -13.0 to -1.5 ps at FF.

Runs and records
~~~~~~~~~~~~~~~~

The development build of both levels (runs bow_slice-eco3-dev and pisgah_bow-eco3-dev, record
``runs/release-1.6-dev-run.rst``) gives SIGNOFF PASS with ``--record`` at both levels in both modes, 28 checks
passed for the partition (``signoff/bow_slice_eco3.toml``) and 29 for the top (``signoff/pisgah_bow_eco3.toml``),
and ``make own-checks REVISION=eco3`` passes. The partition's setup slack at SS is +29.6 ps (release 1.5:
+35.4 ps) and its hold slack at FF +7.7 ps; the top's are +15.9 ps (+19.5 ps) and +7.0 ps (+5.1 ps). ``make signoff RELEASE=1.6`` in a clean clone whose build folder started empty (runs bow_slice-release-1.6 and
pisgah_bow-release-1.6, record ``runs/release-1.6-run.rst``) built releases 1.4 and 1.5 and then release 1.6's
levels, whose final databases equal the development build's byte for byte. ``signoff run --release`` on them
gives SIGNOFF PASS for the partition (29 checks passed) and the top (30), ``lock``, ``frozen`` and ``record``
among them, and ``make own-checks REVISION=eco3`` passes. Release 1.6's two level builds were started by hand in
that clone, with the commands that ``make signoff`` runs, so that they ran beside the earlier releases' builds,
and ``make signoff`` was stopped before them; the sign-off runs and own checks were started by hand as well.
``RELEASE`` defaults to 1.6.

What stays open
~~~~~~~~~~~~~~~

- Releases 1.1 to 1.5 stay buildable, and their configurations fail the alignment cases, as ``signoff/pending``
  lists.
- ``u_deskew0.u_ram_hi``'s read clock ends 13.0 ps early at FF, 2.0 ps inside the 15 ps, and 1.5 ps late at SS.
  Its path gains less from SS to FF than the domain: at its best the trim's session put it at +1.5 and -12.3 ps,
  and each full reroute moves it by several ps more.
- ``clk_core`` insertion at SS is 342.8 ps, 7.2 ps under the 350 ps limit and short of release 1.4's aim of
  10 ps, because the second round's trim lifted the domain to a partition pin that its reroute had made later.

Release 1.5
-----------

Release 1.5 mends a fault that the partition bench's new cases found on release 1.4's function. A training
that a slice reset cuts short left ``STATUS.training_failed`` at 0 while the earlier training's failed flags and
map stayed in use, because a training's start cleared the bit. The fault is in every release up to 1.4. Release
1.5 sets the bit only when a training's result is stored (interface note, Training), as the second functional
ECO ``eco/eco2.patch``, which ``make eco-source`` applies after ``eco1`` to ``build/eco2/src``.

The fix is built in metal alone on release 1.4's final partition database (``METAL_ECO=eco2``,
``flow/metal_eco.mk``; specification, Metal fix of release 1.5). One spare TIEHIx1 of group c2r0 holds the launch
input of the AND2 that fed the register's reset term, so that term is the reset alone. No cell, filler or tap
moves. The routing change is on M2 to M6 and their vias, and the top keeps release 1.4's database with the fixed
partition's views and GDS. The partition's sign-off compares the layout with the synthesis of the patched copy
and holds the base layers, ports, pins and outline to release 1.4's with ``[frozen]``.

The two behaviours that no case checked are now covered: elastic-buffer overflows that drop a data header, the
word before or after it, a marker or a configuration header, at both levels, and trainings cut short by a core
reset alone, a slice reset alone or both resets at every edge of the train write's handover and of the result's
return and at points of the count (verification, Cases of release 1.5). Release 1.1's partition also fails one
overflow case, the header rule that ``eco1`` mended in release 1.2.

Runs and records
~~~~~~~~~~~~~~~~

``make signoff RELEASE=1.5`` in a clean clone at 4edb31a (runs bow_slice-release-1.5 and pisgah_bow-release-1.5,
record ``runs/release-1.5-run.rst``) built release 1.4 and the metal fix from committed files. ``signoff run
--release`` on its databases gives SIGNOFF PASS for the partition (``signoff/bow_slice_eco2.toml``, 29 checks
passed) and for the top (``signoff/pisgah_bow_eco2.toml``, 30 checks passed), ``lock`` and ``record`` among
them, and ``make own-checks SPARES=1 METAL_ECO=eco2`` passes at both levels. ``signoff run --record`` on the same
databases wrote the development build's figures again, unchanged. ``make handoff RELEASE=1.5`` gathered the
hand-off files. Setup, hold, clock and power figures are release 1.4's within 0.6 ps. ``RELEASE`` defaults to
1.5. The development build is in ``runs/release-1.5-dev-run.rst``.

The sign-off step of that ``make signoff`` was run by hand: sign-off refuses ``--release`` and ``--record`` in one
run, which the first try passed it, so the two runs were started apart on the same databases from the same
commit. A first run of the clone had failed the partition's ``size``, ``equiv``, ``gatesim`` and ``record``
checks and the own checks, because the metal fix's flow did not build the synthesis of the patched copy, which
only sign-off and the own checks read. Since 4edb31a the flow builds it.

What stays open
~~~~~~~~~~~~~~~

- Releases 1.1 to 1.4 stay buildable, and their partition configurations now fail the new cases, as
  ``signoff/pending`` lists.
- The own clock check now judges every pin of a scheduled group, where it judged the group's mean up to
  release 1.5's run. On the top of releases 1.4 and 1.5 two of the eight ``deskew_read`` clock pins lie beyond
  the 15 ps at FF (9.3 and 3.3 ps), because the clock trim judges at SS only, so their own checks now fail there,
  as ``signoff/pending`` lists. Release 1.6's trim is to judge every scheduled pin at SS and FF. The change of
  that script also redoes the top's ECO stage of releases 1.4 and 1.5 in their next build, since each round's
  check runs it.
- The spare plan has now been used once, for a tie-high. A fix that needs spare gates has not been built. The
  wiring step's handling of a gate input lifted off its group's tie was tried on a copy of the database only.

Release 1.4
-----------

Release 1.4 is a new base revision of both levels with spare cells, so that a later fault can be mended in
metal alone (specification, Spare cells and Base revision of release 1.4). It is not an ECO. The partition's
netlist comes from synthesis of the RTL with ``eco/eco1.patch`` applied, byte-equal to release 1.2's synthesis of
the patched copy, so its function is release 1.2's. Both levels run the full flow again, the top around the new
partition on release 1.3's compact outline. The spare stage (``flow/py/spares.py``) places the spare groups after
global placement and saves its own database:

- the partition 18 groups in three columns and six rows over its core, 436 cells in 54.6 um2,
- the top 39 groups in the west strip, each encoder segment, the FIFO column's rows, the deskew control and the
  configuration and status box, 940 cells in 117.4 um2.

Each group holds 21 spare gates of 15 kinds, two scan flip-flops on the region's clocks and its own tie cell.
The group nearest each reset synchronizer holds a spare of its flip-flop too. The mix and the reach come from
the 90 cells that release 1.2's ECO added (specification, Spare cells). Spare flip-flops sit on their clock's
tree and in its scan chains, so a fix that uses one keeps it testable.

Both levels keep release 1.3's ports, pin shapes and outlines. The interface check (``make check-interface``)
compares the hand-off LEFs with release 1.3's and finds no difference. The partition's setup margin at SS comes
back from +1.2 ps to +35.4 ps, and the latest ``clk_core`` sink of the top from 349.2 to 334.9 ps. The
``deskew_read`` offset goes from +12.5 ps to -1.9 ps at SS and from +0.7 to -11.3 ps at FF. The top's clock trim
counts the wire of a lifted leaf once (``ECO_CLOCK_BUFFER_WIRE=sinks``), its design repair keeps delay cells off
long wires at a 30% slew margin, its hold repair and its trim give the register-file inputs 20 ps of hold margin,
and each ECO round is checked by the project's clock figures (``runs/spares-dev-run.rst``,
``runs/release-1.4-run.rst``). Every stage's stamp after synthesis now counts the level's extra abstracts and
Liberty, so a top is redone when its partition's views change.

Runs and records
~~~~~~~~~~~~~~~~

``make signoff RELEASE=1.4`` ran three times in a clean clone beside the working checkout, whose build folder
started empty, the last time at 8930ea1, and built no earlier release. The first two runs each left one own
check missing at the top, and the fix of each is in the flow (``runs/release-1.4-run.rst``). Sign-off gives
SIGNOFF PASS for the release's configurations at both levels in both modes:

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - checks passed
     - run
   * - partition
     - ``signoff/bow_slice_spares.toml``
     - 28, ``lock`` and the release's goals among them
     - bow_slice-release-1.4
   * - top
     - ``signoff/pisgah_bow_spares.toml``
     - 29, ``lock`` among them
     - pisgah_bow-release-1.4

``make own-checks SPARES=1`` passes at both levels and in every simulation (layout and clock figures, the
floorplan check with its spare item at both levels, the interface check, scan shift through all 20 chains,
four-state reset, flat timing across the hierarchy). ``signoff run --release`` on the same databases passes at
both levels, and ``signoff/pending`` is empty. The development runs are in ``runs/spares-dev-run.rst``, and the
release's record with its table against release 1.3 is ``runs/release-1.4-run.rst``.

What stays open
~~~~~~~~~~~~~~~

- No metal fix has been built from the spares yet, so their use rests on the plan and the floorplan check.
- The ``deskew_read`` offset at FF is -11.3 ps, 3.7 ps inside its window and short of the release's aim of 5 ps.
  The clock trim judges at SS only.
- The top's ECO stage needed two rounds: the first round met timing, and its reroute moved ``clk_core`` sinks out
  of the trim's window, which the second round's trim mended.
- The top was signed off on its own Liberty views of the partition, as every top before it.

Release 1.3
-----------

Release 1.3 keeps release 1.2's partition (its functional ECO) and places and routes release 1.2's top netlist
again on a compact outline sized by its content (specification, Compact outline). Against release 1.2 the
outline has:

- a west strip of 3.24 um,
- configuration and status moved from the south strip into slice 0's band, under FIFO 0,
- an encoder segment of 10.8 um.

The die shrinks from 106.596 x 431.460 um (45,992 um2) to 92.556 x 420.660 um (38,935 um2), which is 15.3% less.
The release's own goal was at most 41,390 um2.

We tried three outlines first (``runs/compact-outline-trials.rst``). The narrowest encoder segment (8.64 um,
38,026 um2, run pisgah_bow-compact-trial3) routed and met timing but missed clock slew at TT on a leaf 142 um
tall, and it was not taken further. The compact top's development runs (``runs/compact-dev-run.rst``) found that
the clock trim skipped every leaf that also drives one of the tree builder's dummy loads, which left the top's
``clk_core`` skew at 83.9 ps (run pisgah_bow-compact-dev1). The compact top trims those leaves too (53.1 ps in run
pisgah_bow-release-1.3), while releases 1.1 and 1.2 keep the trim as released. The
hand-off SDCs are now plain SDC, written from each level's database and read back in OpenSTA.

Runs and records
~~~~~~~~~~~~~~~~

``make signoff`` ran in a clean clone beside the working checkout, whose build folder started empty. The clone
started from da05b3e and was stopped once to take the clock trim's fix, then ran through at b20589a. Before its
sign-off step it was brought to 656aef3, which adds recorded rows, records and documents, changes the CI script
and the default of ``RELEASE``, and changes no input of any stage. Sign-off gives SIGNOFF PASS for the release's
configurations at both levels in both modes:

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - checks passed
     - run
   * - partition
     - ``signoff/bow_slice_eco1.toml``
     - 29
     - bow_slice-release-1.3
   * - top
     - ``signoff/pisgah_bow_compact.toml``
     - 29, ``lock`` among them
     - pisgah_bow-release-1.3

``make own-checks FUNC_ECO=eco1 TOP_OUTLINE=compact`` passes at both levels and in every simulation (layout and
clock figures, the top's floorplan check, scan shift through all 20 chains, four-state reset, flat timing across
the hierarchy). ``signoff run --release`` on the same databases passes at both levels, and ``signoff/pending`` is
empty. The compact top takes about 80 minutes on 4 threads (run pisgah_bow-compact-dev1). The figures of release
1.3 are the README's table of targets and results.

Against release 1.2
~~~~~~~~~~~~~~~~~~~

The top's figures below are sign-off's and the own checks' in runs pisgah_bow-release-1.2 and
pisgah_bow-release-1.3.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3
   * - top die
     - 106.596 x 431.460 um, 45,992 um2
     - 92.556 x 420.660 um, 38,935 um2
   * - top setup at SS, register to register
     - +14.8 ps
     - +8.8 ps
   * - top hold at FF
     - +1.4 ps
     - +6.4 ps
   * - top wire length
     - 169,090 um
     - 151,812 um
   * - top static IR drop, VDD
     - 0.740%
     - 1.094% (at most 2%)

Setup loses 6.0 ps on the longest wire of the die, and hold at FF gains 5.0 ps. The wire length falls by 10%. IR
drop rises to 1.094% where the encoder segment's clock trim buffers stand.

What stays open
~~~~~~~~~~~~~~~

- Two own figures are thin in run pisgah_bow-release-1.3. The latest ``clk_core`` sink arrives at 349.2 ps (at
  most 350), and the ``deskew_read`` offset is +12.5 ps at SS (within 15).
- The compact top was signed off on its own Liberty views of the partition, as every top before it.
- The 8.64 um encoder segment was not tried again with a tree that keeps its leaves short.
- No full reroute was tried in place of the ECO stage's second round, which both compact runs needed.

Release 1.2
-----------

Release 1.2 (commit 5176b66) is release 1.1 with the partition's functional ECO (``eco/eco1.patch``), which mends
two counting faults of the partition. The top is kept as released around the ECO'd partition. The ECO's
development is recorded in ``runs/eco1-dev-run.rst``, and the release in ``runs/release-1.2-run.rst`` (runs
bow_slice-release-1.2 and pisgah_bow-release-1.2).

Every stage was built at 4bd1ae7 in a clean clone, and the closing ``make signoff`` ran at 5176b66 with no stage
out of date. It gave SIGNOFF PASS at both levels in both modes and passed every own check. The first two runs
of the target failed, on a recipe error and on an ECO configuration that had lost its modes, and each fix is its
own commit. In this clone the release 1.1 builds took 24 minutes for the partition on 8 threads and 51 for the
top on 4. The ECO took 16 minutes for the partition and under 2 for the top, and sign-off and the own checks
48 more.

In run bow_slice-release-1.2 the ECO added 90 cells, removed 33, moved and resized none, and rerouted 413 nets.
The partition's setup slack at SS fell to +1.2 ps (from +18.0 ps in run bow_slice-release-1.1), on a path that the ECO did not change but whose nets the
new logic loads. This margin stays open in release 1.3, whose partition databases are release 1.2's,
byte-equal.

Release 1.1
-----------

Release 1.1 (commit ec637f2, runs bow_slice-release-1.1 and pisgah_bow-release-1.1, record
``runs/release-1.1-run.rst``) closes release 1.0's one miss, the top's own ``clk_core`` figures. Two changes do
it (``runs/clock-trim-run.rst``). Each ECO round trims the ``clk_core`` leaves on its own extraction, and each
partition's ``clk_core`` pin hangs on a buffer of its own. ``make signoff`` from a clean clone ended with exit
status 0 and SIGNOFF PASS at both levels (28 and 29 checks passed), and the partition's database is byte-equal
to release 1.0's.

.. list-table::
   :header-rows: 1

   * - item (own check, top, at SS)
     - release 1.0 (pisgah_bow-release)
     - release 1.1 (pisgah_bow-release-1.1)
   * - ``clk_core`` skew (at most 60)
     - 80.6 ps
     - 53.5 ps
   * - ``clk_core`` insertion (at most 350)
     - 357.4 ps
     - 342.8 ps
   * - ``deskew_read`` offset (within 15 of 0)
     - 15.8 ps
     - -0.9 ps

The top's hold slack of +1.4 ps at FF (run pisgah_bow-release-1.1), spent on the clock trim's later leaves, was
its thinnest margin. Release 1.3 raises it to +6.4 ps.

Release 1.0
-----------

Release 1.0 (commit 3eb78b5, built at f99056a, runs bow_slice-release and pisgah_bow-release, record
``runs/release-run.rst``) ends the partition's scan chains at the south edge, buffers each slice clock's
register branch at the top after the tree to match the partition's clock path, and splits the top's long
``clk_core`` leaves. Sign-off gave SIGNOFF
PASS at both levels (27 and 28 checks passed, and 28 and 29 with ``--release``). The project's own clock check of
the top missed ``clk_core`` skew, insertion and the ``deskew_read`` offset (table above), so ``make signoff``
ended with exit status 1. Release 1.0 has no ``RELEASE`` setting of its own.

Rebuilding a release
--------------------

Releases 1.1 to 1.7 stay buildable. ``make signoff`` rebuilds the release that ``RELEASE`` names from a
clean checkout to GDS. For releases 1.1 to 1.3 it builds both levels of release 1.1, the partition first, and then
what the release adds to them; release 1.4 builds its own levels from synthesis and no earlier release; release
1.5 builds release 1.4 first, release 1.6 releases 1.4 and 1.5, and release 1.7 release 1.4. A revision's
partition (releases 1.6 and 1.7) is laid out beside the last earlier build's top. It runs ``signoff run`` on the
release's configurations of both levels and the project's own checks on the release's databases (layout and
clock figures, the floorplan check, scan shift, four-state reset, flat timing, and from release 1.4 on the
interface check) side by side, with logs under ``build/signoff``, and stops at the first build that fails.
``SIGNOFF_FLAGS=--record`` or ``--release`` passes flags to both sign-off runs, and sign-off refuses the two
together. ``make handoff`` gathers each level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of
each mode in plain SDC (written from the database and read back in OpenSTA). doc/integration.rst lists the
files.

.. list-table::
   :header-rows: 1

   * - ``RELEASE``
     - what it builds
     - own checks
     - hand-off folders
   * - 1.7 (default)
     - release 1.4, with the patched copy ``eco4`` synthesized and the partition laid out again beside its top,
       then release 1.4's routed top kept with ECO rounds around it
     - ``make own-checks REVISION=eco4``
     - ``build/bow_slice_eco4/handoff``, ``build/pisgah_bow_eco4/handoff``
   * - 1.6
     - releases 1.4 and 1.5, then the patched copy ``eco3`` synthesized and the partition laid out again, and
       release 1.4's routed top kept with ECO rounds around it
     - ``make own-checks REVISION=eco3``
     - ``build/bow_slice_eco3/handoff``, ``build/pisgah_bow_eco3/handoff``
   * - 1.5
     - release 1.4, then the metal fix ``eco2`` on its final partition, with its top kept
     - ``make own-checks SPARES=1 METAL_ECO=eco2``
     - ``build/bow_slice_eco2/handoff``, ``build/pisgah_bow_eco2/handoff``
   * - 1.4
     - the patched copy ``eco1`` synthesized and both levels laid out from synthesis with spare cells, no earlier
       release
     - ``make own-checks SPARES=1``
     - ``build/bow_slice_spares/handoff``, ``build/pisgah_bow_spares/handoff``
   * - 1.3
     - release 1.1, then the patched copy ``eco1``, the partition's ECO stage on its released database and the
       compact top around it
     - ``make own-checks FUNC_ECO=eco1 TOP_OUTLINE=compact``
     - ``build/bow_slice_eco1/handoff``, ``build/pisgah_bow_compact/handoff``
   * - 1.2
     - release 1.1, then the same partition ECO, with release 1.1's top kept around it
     - ``make own-checks FUNC_ECO=eco1``
     - ``build/bow_slice_eco1/handoff``, ``build/pisgah_bow_eco1/handoff``
   * - 1.1
     - release 1.1 alone
     - ``make own-checks``
     - ``build/<level>/handoff``

``make test-eco-cases`` checks, outside CI, that the ECO's bench cases fail on the released RTL in the runs that
``eco/eco1.release-fails`` lists.

RTL freeze
----------

The RTL of both levels was frozen at commit f211383, and the partition's RTL changed at 90d9aec for two failing
bench cases (doc/verification.rst). Release 1.1's RTL stays as it is. The partition's later change is the ECO
patch ``eco/eco1.patch``, for the failing cases that doc/verification.rst lists. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.
