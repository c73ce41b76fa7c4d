# Pisgah-BoW

Pisgah-BoW relays four Bunch of Wires slices from a compute chiplet to eight scrambled 64b/66b-style serial
lanes. Each slice partition (`bow_slice`, four hardened copies) trains and remaps the slice's wires, aligns them,
undoes DBI, checks the frames and crosses into the core clock through an elastic buffer. The top (`pisgah_bow`)
deskews the four slices in eight 64x64 register-file macros, consumes in-band configuration frames, scrambles
each 64-bit lane block and queues it in one of eight 128x64 rate-match FIFO macros for the PCS transmit units.
It is built in ASAP7 at a 1.125 GHz core clock.

![top of release 1.7 (its routed top is release 1.4's, trimmed), placed and routed, cells coloured by unit, spare groups framed](runs/pisgah_bow-eco4-dev-small.png)

**Status: release 1.7 is signed off at both levels in both modes, by one `make signoff RELEASE=1.7` run in a
clean clone.** Release 1.7 mends map changes that land in the first cycles of frame lock, which found the
unmapped wire a word off the slice in every earlier release (`eco/eco4.patch`): the map in use now waits while the slice takes frame lock or places the unmapped wire. Its partition is laid out
again from synthesis of the patched copy with the settings and spare cells of release 1.4's base revision, on the
same outline, pins and pin order, and its top keeps release 1.4's routed database, repaired on the new
partition's views, with every scheduled pin judged at SS and FF (specification, Layout of release 1.7). One `make
signoff RELEASE=1.7` in a clean clone at b3cb998 whose build folder started empty ran to its end with no step
started by hand: it built release 1.4 and both levels of release 1.7, whose final databases equal the development
build's byte for byte, gave SIGNOFF PASS for the partition (`signoff/bow_slice_eco4.toml`, 29 checks passed,
`record` among them) and the top (`signoff/pisgah_bow_eco4.toml`, 30), and its own checks passed (runs
bow_slice-release-1.7 and pisgah_bow-release-1.7, record `runs/release-1.7-run.rst`). The development build
(runs bow_slice-eco4-dev and pisgah_bow-eco4-dev, record `runs/release-1.7-dev-run.rst`) gives the same figures
with `signoff run --record`. An earlier such run, at c479d06, failed `record` alone, because that commit did not
yet hold the development build's rows in `runs/signoff.csv` (same record). Releases 1.5 and 1.6 gave
SIGNOFF PASS only with steps that were started by hand, so neither was signed off by one `make signoff` run
([release notes](doc/release_notes.rst)). `RELEASE` defaults to 1.7.

Every release up to 1.6 fails a case that a later release mends (verification, Cases of release 1.6 and Cases of
release 1.7). The bench runs that fail in each earlier configuration are listed in `signoff/pending`; release
1.6's configuration keeps its own bench, which lacks release 1.7's case, so its runs pass.

## Targets and results

Sign-off figures are from `signoff run`, and the others from the flow's own reports and the project's own
checks (`make own-checks REVISION=eco4`), at SS (0.63 V, 100 C) for setup and SS and FF for hold, with extracted
parasitics, 5% derates and the SDC's uncertainty. The macros have typical-only Liberty (derated 10%), and the
top is timed on the partition's views, so every top timing figure is an estimate. Run names refer to
`runs/runs.csv` and the records beside it. Every figure below is of release 1.7's development build (runs
bow_slice-eco4-dev at 58cb499 and pisgah_bow-eco4-dev at c479d06), with `signoff run --record` on its
configurations and `make own-checks REVISION=eco4`, unless the row names another run. The release run
(bow_slice-release-1.7 and pisgah_bow-release-1.7, at b3cb998) built the same final databases byte for byte, and
its sign-off read the same figures. Spare cells
are counted apart from the function's cells, and shares are given with the spares in and, in brackets, without.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS in both modes | SIGNOFF PASS, 29 checks passed in `make signoff RELEASE=1.7` (configuration `bow_slice_eco4`), 28 with `--record` on the development build | bow_slice-release-1.7, bow_slice-eco4-dev |
| sign-off, top | SIGNOFF PASS in both modes | SIGNOFF PASS, 30 checks passed in `make signoff RELEASE=1.7` (configuration `pisgah_bow_eco4`), 29 with `--record` on the development build | pisgah_bow-release-1.7, pisgah_bow-eco4-dev |
| core clock, setup at SS | 0.888 ns, slack >= 0; the partition's goal at least +10 ps in both modes | partition +16.0 ps functional at the `sts_lock` output (+29.0 ps register to register), +473.9 ps shift; top +16.2 ps register to register, +66.8 ps at the scan outputs | bow_slice-eco4-dev, pisgah_bow-eco4-dev |
| hold at SS and FF, both modes | slack >= 0 with 8 ps uncertainty | partition +8.7 ps at FF, +36.1 ps at SS; top +7.8 ps at FF, +24.3 ps at SS | bow_slice-eco4-dev, pisgah_bow-eco4-dev |
| throughput | >= 575.4 Gb/s | 575.51 Gb/s | `pisgah_bow_tb +test=workload` in sign-off's bench check, pisgah_bow-eco4-dev |
| latency, slice pins to deskew write | <= 11 core cycles | 8 in the partition (9 at worst phase), one more from the top's pins | `bow_slice_tb +test=basic` in sign-off's bench check |
| interface | release 1.3's ports, pin shapes and outlines | release 1.3's record in every port, pin shape and outline at both levels (`make check-interface`); the top's abstract equals release 1.4's byte for byte, and the partition's differs from it only in its obstructions, which lie inside release 1.4's | bow_slice-eco4-dev, pisgah_bow-eco4-dev |
| partition outline | 1:2, 62% utilization | 48.816 x 97.632 um, 63.9% with taps at the floorplan, 71.43% (70.20%) routed | bow_slice-eco4-dev |
| partition cells | about 20,000 | 17,603 synthesized (patched copy), 20,447 routed: 20,011 of the function and 436 spares | bow_slice-eco4-dev |
| top's own cells | about 15,000 | 13,429 synthesized, 18,929 routed (54 more than release 1.4, from the ECO round): 17,989 of the function and 940 spares | pisgah_bow-eco4-dev |
| spare cells | groups within reach of every register (specification, Spare cells) | partition 18 groups, 436 cells, 54.6 um2, every register within 18.0 um (at most 18) of a spare of each kind; top 39 groups, 940 cells, 117.4 um2, within 22.0 um (at most 22) | bow_slice-eco4-dev; top release 1.4 (its placement) |
| top die | about 110 x 460 um; at most 41,390 um2 since release 1.3 | 92.556 x 420.660 um, 38,935 um2 | pisgah_bow-eco4-dev |
| channels between partitions | <= 10 um | 6.05 um | pisgah_bow-eco4-dev |
| SLVT share | <= 32% of cells | 0% at both levels | bow_slice-eco4-dev, pisgah_bow-eco4-dev |
| hold-buffer area | < 8% partition, < 10% top | partition 155.7 um2, 4.90% (4.99%); top 155.1 um2, 5.52% (5.76%) | bow_slice-eco4-dev, pisgah_bow-eco4-dev |
| insertion and skew | 350/600 ps, 80 ps (clk_core 40/60/100 ps); release 1.4's aim of 10 ps under the top's 350 ps | partition clk_core 119.3/11.7 ps, clk_slc 236.0/45.2 ps; top clk_core 336.6/51.0 ps (42.9 ps at FF), clk_ser 232.9/45.3 ps, clk_slcN 292.1/41.9 ps at worst; through the hierarchy clk_core 364.4/57.9 ps, clk_slcN 337.1/50.0 ps at worst; flat clk_core 352.6 ps at partition registers, 59.1 ps of skew; the top's clk_core insertion is 13.4 ps under 350, within the aim | bow_slice-eco4-dev, pisgah_bow-eco4-dev (`make own-checks`) |
| clock slew at TT | <= 60 ps | partition 32.9 ps; top 28.7 ps (sign-off's clock check at TT) | bow_slice-eco4-dev, pisgah_bow-eco4-dev |
| skew schedule offset | each pin within 15 ps of its target at SS and FF; release 1.4's aim of 5 ps inside | deskew_read pins -0.1 to +7.2 ps at SS and -9.9 to -2.3 ps at FF, target 0 (derived from routed slack in run pisgah_bow-spares-dev2); the worst, the rclk of u_deskew0.u_ram_hi, is 5.1 ps inside at FF; releases 1.4 and 1.5 miss at FF (`signoff/pending`) | pisgah_bow-eco4-dev |
| static IR drop | 1% partition, 2% top, 3% per rail in total | partition 0.346%; top 1.039% | bow_slice-eco4-dev, pisgah_bow-eco4-dev |
| DRC, LVS, routing | no violation beyond a stock block's | 0 DRC violations beyond the stock markers, LVS by tracing clean, 0 routing violations at both levels (register files and partitions taken as their LEF pins inside) | bow_slice-eco4-dev, pisgah_bow-eco4-dev |
| flat timing across the hierarchy | slack >= 0 | setup +16.2 ps at SS, hold +7.8 ps at FF in both modes | `make own-checks REVISION=eco4` |
| scan shift, four-state reset | every chain flushes; outputs known after reset | 20 of 20 chains at the top and 4 of 4 in the partition, the spare flip-flops in them; four-state pass at both levels | `make own-checks REVISION=eco4` |
| floorplan and scan check | outline, strips, taps, keep-outs, pins, orientation, chains, channels, register groups and spares to the plan | every item passes at both levels | `make own-checks REVISION=eco4` |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | partition 100% of lines and branches, 28 of 30 and 19 of 20 mutants (survivors 12, 17 and 91, none in the mend's logic, which two bench bad inputs cover); top 98.96% and 97.97% (release 1.6: 98.95% and 97.94%), 30 of 30 and 19 of 20 | bow_slice-eco4-dev, pisgah_bow-eco4-dev |

The figures of release 1.6 are in `runs/release-1.6-dev-run.rst`, those of release 1.5 in
`runs/release-1.5-run.rst`, and those of release 1.3 with the change of each in
`runs/release-1.4-run.rst` (Before and after).

## Scripts of earlier fixes

Release 1.7 lays its partition out again from synthesis and keeps release 1.4's routed top, so its own layout
needs neither the functional ECO stage nor the metal fix, and `make signoff RELEASE=1.7` no longer builds
release 1.5. Both stay in the tree, outside the default build and CI, for the releases that they built:

| files | what they built | where they ran |
|---|---|---|
| `flow/func_eco.mk`, `flow/py/func_eco_patch.py`, `flow/py/func_eco_check.py`, `flow/py/func_eco_fill.py`, `flow/scripts/func_eco_*.tcl`, `flow/bow_slice_eco1.mk` | the partition's functional ECO of releases 1.2 and 1.3 (`eco/eco1.patch`) on release 1.1's routed database | `make signoff RELEASE=1.2` at 5176b66 and `RELEASE=1.3` built at b20589a |
| `FUNC_ECO_KEEP` in `flow/func_eco_top.mk`, `flow/pisgah_bow_eco1.mk`, `flow/pisgah_bow_eco2.mk` | the tops of releases 1.2 and 1.5 kept as released around an ECO'd partition | `RELEASE=1.2` at 5176b66, `RELEASE=1.5` at 4edb31a |
| `flow/metal_eco.mk`, `flow/py/metal_eco.py`, `flow/scripts/metal_eco_clear.tcl`, `flow/bow_slice_eco2.mk` | release 1.5's metal fix (`eco/eco2.patch` wired from one spare) | `make signoff RELEASE=1.5` at 4edb31a, and again in `make signoff RELEASE=1.6` at 974137a, whose `[frozen]` tables judge against release 1.5's final databases |

The patches themselves (`eco/eco1.patch` to `eco/eco3.patch`) are still applied in order below
`eco/eco4.patch`, so release 1.7's patched copy takes all four. `KEEP_ROUTED` in `flow/func_eco_top.mk`, which
keeps release 1.4's routed top, serves releases 1.6 and 1.7.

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
test, `signoff run --only lock,design,bench,coverage,mutants` on release 1.7's partition and top (the fourth ECO's
patched copy), the partition bench's map-change sweep at frame lock with its cycle probe (`tests/map_lock`),
`signoff run --only lock,design,bench` on the partition and the top of releases 1.1, 1.2, 1.5 and 1.6,
`signoff run --only lock,design` on both configurations of the
spare revision, the check that each ECO configuration says what its release's does apart from its `[frozen]` table and
goals (`tests/eco_config`, with its bad copies), the hand-off SDC check on its bad inputs (`tests/handoff_sdc`),
the partition's flow through global placement with the flow's own checks, once as released and once with its
spare stage and the spare floorplan check, the floorplan and scan check with its bad inputs, the compact top's
floorplan held to its plan around the placed partition's abstract, the interface check on its bad input, the own
layout and simulation scripts on their bad inputs, and `signoff run --early` on both levels and on the spare
partition. `make model` runs the Murphi models and `make test-bench-cases` the benches' bad inputs, both
outside CI.

`make signoff` rebuilds release 1.7 from a clean checkout to GDS, release 1.4 first with release 1.7's partition
beside release 1.4's top, then release 1.7's kept top, and runs `signoff run` and the project's own checks on it
side by side. It takes about three and a half hours, so it runs outside CI. `make handoff` then gathers the hand-off files of both
levels, which doc/integration.rst lists. The release notes say how earlier releases are rebuilt.
