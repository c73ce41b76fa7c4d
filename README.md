# Pisgah-BoW

Pisgah-BoW relays four Bunch of Wires slices from a compute chiplet to eight scrambled 64b/66b-style serial
lanes. Each slice partition (`bow_slice`, four hardened copies) trains and remaps the slice's wires, aligns them,
undoes DBI, checks the frames and crosses into the core clock through an elastic buffer. The top (`pisgah_bow`)
deskews the four slices in eight 64x64 register-file macros, consumes in-band configuration frames, scrambles
each 64-bit lane block and queues it in one of eight 128x64 rate-match FIFO macros for the PCS transmit units.
It is built in ASAP7 at a 1.125 GHz core clock.

![top of release 1.5 (its layout is release 1.4's), placed and routed, cells coloured by unit, spare groups framed](runs/pisgah_bow-release-1.4-small.png)

**Status: release 1.5 is signed off. Release 1.6, which mends three alignment faults that new bench cases found in
it, has its function built and checked on RTL, and its layout is not yet built.** Release 1.5 is release 1.4 with
the training status fix of `eco/eco2.patch` wired in metal alone on the partition's final database from one spare
tie-high, and the top kept around the fixed partition's views (specification, Metal fix of release 1.5). `make
signoff RELEASE=1.5` in a clean clone at 4edb31a built both levels from committed files, and `signoff run
--release` on its databases gives SIGNOFF PASS at both levels in both modes, 29 and 30 checks passed with `lock`
and `record` among them, and the own checks of that commit pass (runs bow_slice-release-1.5 and
pisgah_bow-release-1.5, record `runs/release-1.5-run.rst`). The own clock check has since judged every scheduled
pin instead of each group's mean, and two of the top's `deskew_read` pins miss it at FF, as `signoff/pending`
lists. The sign-off step of that run was started by hand on the same databases, because
sign-off refuses `--release` and `--record` in one run. `RELEASE` defaults to 1.5.

The partition bench's alignment cases (verification, Cases of release 1.6) show that in every release up to 1.5
a map change onto a wire that lags the slice by a word, a hunt that starts between a marker and a header whose
free byte carries the marker pattern, and the pattern on 10 to 17 mapped wires in one payload word with sparse
skip words give wrong data or no frame lock, so the bench runs `lags`, `faults_early` and `faults_late` of every
earlier partition configuration and the top's `writes` run fail, as `signoff/pending` lists. Release 1.6 mends
them with `eco/eco3.patch`, whose bench, coverage and mutants CI runs at both levels. Its layout, a functional ECO
on release 1.5's partition with the top's clock trim brought to every scheduled sink, is the next work. What each
release changed, and what stays open, is in the [release notes](doc/release_notes.rst).

## Targets and results

Sign-off figures are from `signoff run`, and the others from the flow's own reports and the project's own
checks (`make own-checks SPARES=1`), at SS (0.63 V, 100 C) for setup and SS and FF for hold, with extracted
parasitics, 5% derates and the SDC's uncertainty. The macros have typical-only Liberty (derated 10%), and the
top is timed on the partition's views, so every top timing figure is an estimate. Run names refer to
`runs/runs.csv` and the records beside it. Every figure below is of release 1.5, the `make signoff RELEASE=1.5`
of a clean clone at 4edb31a (runs bow_slice-release-1.5 and pisgah_bow-release-1.5), with `signoff run --release`
on the release's configurations and `make own-checks SPARES=1 METAL_ECO=eco2`, unless the row names another run.
Release 1.5's layout is release 1.4's apart from the partition's metal fix, and its figures equal release 1.4's
(run bow_slice-release-1.4 and pisgah_bow-release-1.4) unless the row gives both. Spare cells are
counted apart from the function's cells, and shares are given with the spares in and, in brackets, without.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS in both modes | SIGNOFF PASS with `--release`, 29 checks passed (configuration `bow_slice_eco2`) | bow_slice-release-1.5 |
| sign-off, top | SIGNOFF PASS in both modes | SIGNOFF PASS with `--release`, 30 checks passed (configuration `pisgah_bow_eco2`) | pisgah_bow-release-1.5 |
| core clock, setup at SS | 0.888 ns, slack >= 0; release 1.4's goal for the partition at least +10 ps in both modes | partition +35.4 ps functional (+40.1 ps register to register), +466.3 ps shift (+1.2 ps in release 1.3); top +19.5 ps register to register, +97.4 ps at the scan outputs | release 1.4 |
| hold at SS and FF, both modes | slack >= 0 with 8 ps uncertainty | partition +8.6 ps at FF, +35.0 ps at SS (+8.7 and +35.1 ps in release 1.4); top +5.1 ps at FF, +24.3 ps at SS | release 1.5 |
| throughput | >= 575.4 Gb/s | 575.51 Gb/s | `pisgah_bow_tb +test=workload` in sign-off's bench check, release 1.4 |
| latency, slice pins to deskew write | <= 11 core cycles | 8 in the partition (9 at worst phase), one more from the top's pins | `bow_slice_tb +test=basic`, release 1.4 |
| interface | release 1.3's ports, pin shapes and outlines | both hand-off LEFs equal release 1.3's in every port, pin shape and outline (`make check-interface`) | release 1.4 |
| partition outline | 1:2, 62% utilization | 48.816 x 97.632 um, 64.6% (63.4%) at placement, 70.8% (69.6%) routed | bow_slice-release-1.4 |
| partition cells | about 20,000 | 17,405 synthesized (patched copy), 20,100 routed: 19,664 of the function and 436 spares | bow_slice-release-1.4 |
| top's own cells | about 15,000 | 13,429 synthesized, 18,875 routed: 17,935 of the function and 940 spares | pisgah_bow-release-1.4 |
| spare cells | groups within reach of every register (specification, Spare cells) | partition 18 groups, 436 cells, 54.6 um2, every register within 17.2 um (at most 18) of a spare of each kind; top 39 groups, 940 cells, 117.4 um2, within 21.2 um (at most 22) | release 1.4 (floorplan check) |
| top die | about 110 x 460 um; at most 41,390 um2 since release 1.3 | 92.556 x 420.660 um, 38,935 um2 | pisgah_bow-release-1.4 |
| channels between partitions | <= 10 um | 6.05 um | pisgah_bow-release-1.4 |
| SLVT share | <= 32% of cells | 0% at both levels | release 1.4 |
| hold-buffer area | < 8% partition, < 10% top | partition 145.0 um2, 4.60% (4.69%); top 151.7 um2, 5.40% (5.64%) | release 1.4 |
| insertion and skew | 350/600 ps, 80 ps (clk_core 40/60/100 ps); release 1.4 aims at 10 ps under the top's 350 ps | partition clk_core 120.2/13.5 ps, clk_slc 236.5/34.0 ps; top clk_core 334.9/46.5 ps (45.1 ps at FF), clk_ser 233.1/45.9 ps, clk_slcN 292.1/32.9 ps at worst; through the hierarchy clk_core 359.7/60.0 ps, clk_slcN 337.1/50.1 ps at worst; flat clk_core 348.4 ps at partition registers, 60.9 ps of skew | release 1.4 (`make own-checks`) |
| clock slew at TT | <= 60 ps | partition 37.6 ps; top 29.1 ps | release 1.4 |
| skew schedule offset | each pin within 15 ps of its target; release 1.4 aims at 5 ps inside | deskew_read pins -12.2 to +5.1 ps at SS (mean -1.9) and -24.3 to -5.2 ps at FF (mean -11.3), target 0 (derived again from routed slack in run pisgah_bow-spares-dev2); missed at FF by the rclk of u_deskew1.u_ram_lo (9.3 ps beyond) and of u_deskew0.u_ram_hi (3.3 ps beyond), where the clock trim, which judges at SS only, leaves the read clocks early; the own check judged the group's mean until release 1.5's run and now judges each pin (`signoff/pending`); release 1.6's trim is to judge every pin at SS and FF | pisgah_bow-release-1.4 (per-pin figures read on its database) |
| static IR drop | 1% partition, 2% top, 3% per rail in total | partition 0.311% VDD, 0.332% VSS; top 1.038% VDD, 0.729% VSS | release 1.4 |
| DRC, LVS, routing | no violation beyond a stock block's | 0 DRC violations beyond the stock markers, LVS by tracing clean, 0 routing violations at both levels (register files and partitions taken as their LEF pins inside) | release 1.4 |
| flat timing across the hierarchy | slack >= 0 | setup +19.5 ps at SS, hold +5.1 ps at FF in both modes | `make own-checks` in release 1.4 |
| scan shift, four-state reset | every chain flushes; outputs known after reset | 20 of 20 chains, the spare flip-flops in them; four-state pass at both levels | `make own-checks` in release 1.4 |
| floorplan and scan check | outline, strips, taps, keep-outs, pins, orientation, chains, channels, register groups and spares to the plan | every item passes at both levels | `make own-checks` in release 1.4 |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | release 1.6's partition 100% of lines and branches, 28 of 30 and 19 of 20 mutants (survivors 12, 17 and 91, none in the mend's logic); release 1.5's partition 100%, 100%, 28 of 30 and 20 of 20; top 99.06%, 97.92%, 30 of 30 and 19 of 20 | partition `signoff run --only lock,design,bench,coverage,mutants` on `bow_slice_eco3` with the unmapped-wire trials of the `lags` run, and on `bow_slice_eco2` at 2f0f5db; top pisgah_bow-eco2-dev |
| metal fix of release 1.5 | metal alone from the spares, release 1.4's goals | one TIEHIx1 of partition group c2r0; no cell moved; 68 nets rerouted on M2 to M6; partition setup +35.4 ps at SS, hold +8.6 ps at FF; top unchanged (+19.5 ps, +5.1 ps) | bow_slice-release-1.5, pisgah_bow-release-1.5 |

The figures of release 1.3 and the change of each are in `runs/release-1.4-run.rst` (Before and after).

## Scripts of earlier fixes

Release 1.6 lays its partition out again from synthesis and keeps its top's routed database, so its own layout
needs neither the functional ECO stage nor the metal fix. Both stay in the tree, outside CI, for the releases
that they built:

| files | what they built | where they ran |
|---|---|---|
| `flow/func_eco.mk`, `flow/py/func_eco_patch.py`, `flow/py/func_eco_check.py`, `flow/py/func_eco_fill.py`, `flow/scripts/func_eco_*.tcl`, `flow/bow_slice_eco1.mk` | the partition's functional ECO of releases 1.2 and 1.3 (`eco/eco1.patch`) on release 1.1's routed database | `make signoff RELEASE=1.2` at 5176b66 and `RELEASE=1.3` built at b20589a |
| `FUNC_ECO_KEEP` in `flow/func_eco_top.mk`, `flow/pisgah_bow_eco1.mk`, `flow/pisgah_bow_eco2.mk` | the tops of releases 1.2 and 1.5 kept as released around an ECO'd partition | `RELEASE=1.2` at 5176b66, `RELEASE=1.5` at 4edb31a |
| `flow/metal_eco.mk`, `flow/py/metal_eco.py`, `flow/scripts/metal_eco_clear.tcl`, `flow/bow_slice_eco2.mk` | release 1.5's metal fix (`eco/eco2.patch` wired from one spare) | `make signoff RELEASE=1.5` at 4edb31a; `make signoff RELEASE=1.6` runs it again, because release 1.6's `[frozen]` tables judge against release 1.5's final databases |

The patches themselves (`eco/eco1.patch`, `eco/eco2.patch`) are still applied in order below `eco/eco3.patch`, so
release 1.6's patched copy takes all three.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/` the partition, `top/` the top |
| `sim/` | simulation models of the register-file macros |
| `tb/` | the two self-checking testbenches |
| `model/` | Python reference model, vector generator, Murphi models |
| `constraints/` | SDC per level and mode |
| `flow/` | OpenROAD and Yosys stages, OpenDB scripts |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `designs/` | design description per level |
| `doc/` | specification, interface, design review, verification, integration and release notes |
| `runs/` | run table, run records, layout pictures |
| `tests/` | test inputs written by the project, own checks |

## Tools

The project needs these tools:

- `signoff`, the installed command that is the project's sign-off. Only its verdict SIGNOFF PASS counts as
  signed off.
- OpenROAD, and Yosys with `read_slang`.
- Verilator 5 and Icarus Verilog.
- KLayout.
- Python 3.11 with pytest.
- rumur, for the protocol models.

The ASAP7 kit comes from the OpenROAD flow scripts' platform folder, and nothing of it is copied into the
repository.

## Test command

    make ci

This runs the lock comparison, the model's self-checks, the elastic-buffer depth test, the counter saturation
test, `signoff run --only lock,design,bench,coverage,mutants` on release 1.6's partition and top (the third ECO's
patched copy), `signoff run --only lock,design,bench` on the partition and the top of releases 1.1, 1.2 and 1.5,
`signoff run --only lock,design` on both configurations of the
spare revision, the check that each ECO configuration says what its release's does apart from its `[frozen]` table and
goals (`tests/eco_config`, with its bad copies), the hand-off SDC check on its bad inputs (`tests/handoff_sdc`),
the partition's flow through global placement with the flow's own checks, once as released and once with its
spare stage and the spare floorplan check, the floorplan and scan check with its bad inputs, the compact top's
floorplan held to its plan around the placed partition's abstract, the interface check on its bad input, the own
layout and simulation scripts on their bad inputs, and `signoff run --early` on both levels and on the spare
partition. `make model` runs the Murphi models and `make test-bench-cases` the benches' bad inputs, both
outside CI.

`make signoff` rebuilds release 1.5 from a clean checkout to GDS, release 1.4 first and then the metal fix on it,
and runs `signoff run` and the project's own checks on it. It takes hours, so it runs outside CI. `make handoff` then gathers the hand-off files of both
levels, which doc/integration.rst lists. The release notes say how earlier releases are rebuilt.
