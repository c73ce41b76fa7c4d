# Pisgah-BoW

Pisgah-BoW relays four Bunch of Wires slices from a compute chiplet to eight scrambled 64b/66b-style serial
lanes. Each slice partition (`bow_slice`, four hardened copies) trains and remaps the slice's wires, aligns them,
undoes DBI, checks the frames and crosses into the core clock through an elastic buffer. The top (`pisgah_bow`)
deskews the four slices in eight 64x64 register-file macros, consumes in-band configuration frames, scrambles
each 64-bit lane block and queues it in one of eight 128x64 rate-match FIFO macros for the PCS transmit units.
It is built in ASAP7 at a 1.125 GHz core clock.

![top of release 1.6 (its routed top is release 1.4's, trimmed), placed and routed, cells coloured by unit, spare groups framed](runs/pisgah_bow-eco3-dev-small.png)

**Status: release 1.6 is signed off at both levels in both modes.** Release
1.6 mends three alignment faults that new bench cases found in every earlier release (`eco/eco3.patch`): a map
change in frame lock onto a wire a word off the slice's, a hunt that takes a marker pattern in a free header
byte, and the pattern on 10 to 17 mapped wires in one payload word with sparse skip words. Its partition is laid
out again from synthesis of the patched copy with the settings and spare cells of release 1.4's base revision, on
the same outline, pins and pin order, and its top keeps release 1.4's routed database, repaired on the new
partition's views, with a clock trim that judges every scheduled pin at SS and FF (specification, Layout of
release 1.6). `signoff run --record` on the development build gives SIGNOFF PASS for the partition
(`signoff/bow_slice_eco3.toml`, 28 checks passed) and the top (`signoff/pisgah_bow_eco3.toml`, 29), and `make
own-checks REVISION=eco3` passes (runs bow_slice-eco3-dev and pisgah_bow-eco3-dev, record
`runs/release-1.6-dev-run.rst`). `make signoff RELEASE=1.6` in a clean clone whose build folder started empty
built both levels byte for byte as the development build, and `signoff run --release` on its databases gives
SIGNOFF PASS for the partition (29 checks passed) and the top (30), `lock` and `record` among them, and the own
checks pass (runs bow_slice-release-1.6 and pisgah_bow-release-1.6, record `runs/release-1.6-run.rst`). Release
1.6's levels were started by hand in that clone with the commands that `make signoff` runs, so that they ran
beside the earlier releases' builds, and its sign-off step was run by hand too, as the record says. `RELEASE`
defaults to 1.6. What each release changed, and what stays open, is in the
[release notes](doc/release_notes.rst).

Every release up to 1.5 fails the alignment cases (verification, Cases of release 1.6), so the bench runs `lags`,
`faults_early` and `faults_late` of every earlier partition configuration and the top's `writes` run fail, as
`signoff/pending` lists.

## Targets and results

Sign-off figures are from `signoff run`, and the others from the flow's own reports and the project's own
checks (`make own-checks REVISION=eco3`), at SS (0.63 V, 100 C) for setup and SS and FF for hold, with extracted
parasitics, 5% derates and the SDC's uncertainty. The macros have typical-only Liberty (derated 10%), and the
top is timed on the partition's views, so every top timing figure is an estimate. Run names refer to
`runs/runs.csv` and the records beside it. Every figure below is of release 1.6's development build (runs
bow_slice-eco3-dev and pisgah_bow-eco3-dev, flow at 974137a with the final stage's fix of 8a9162f), with `signoff
run --record` on its configurations and `make own-checks REVISION=eco3`, unless the row names another run. The
release run (bow_slice-release-1.6 and pisgah_bow-release-1.6) built the same final databases byte for byte, and
its `signoff run --release` read the same figures. Spare
cells are counted apart from the function's cells, and shares are given with the spares in and, in brackets,
without.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS in both modes | SIGNOFF PASS, 28 checks passed with `--record` (configuration `bow_slice_eco3`) | bow_slice-eco3-dev |
| sign-off, top | SIGNOFF PASS in both modes | SIGNOFF PASS, 29 checks passed with `--record` (configuration `pisgah_bow_eco3`) | pisgah_bow-eco3-dev |
| core clock, setup at SS | 0.888 ns, slack >= 0; the partition's goal at least +10 ps in both modes | partition +29.6 ps functional at the `sts_lock` output (+40.1 ps register to register), +457.5 ps shift; top +15.9 ps register to register, +85.1 ps at the scan outputs | bow_slice-eco3-dev, pisgah_bow-eco3-dev |
| hold at SS and FF, both modes | slack >= 0 with 8 ps uncertainty | partition +7.7 ps at FF, +36.3 ps at SS; top +7.0 ps at FF, +22.6 ps at SS | bow_slice-eco3-dev, pisgah_bow-eco3-dev |
| throughput | >= 575.4 Gb/s | 575.51 Gb/s | `pisgah_bow_tb +test=workload` in sign-off's bench check, release 1.4 |
| latency, slice pins to deskew write | <= 11 core cycles | 8 in the partition (9 at worst phase), one more from the top's pins | `bow_slice_tb +test=basic` in sign-off's bench check |
| interface | release 1.3's ports, pin shapes and outlines | both abstracts equal release 1.4's byte for byte, and release 1.3's record in every port, pin shape and outline (`make check-interface`) | bow_slice-eco3-dev, pisgah_bow-eco3-dev |
| partition outline | 1:2, 62% utilization | 48.816 x 97.632 um, 63.9% with taps at the floorplan, 71.27% (70.04%) routed | bow_slice-eco3-dev |
| partition cells | about 20,000 | 17,609 synthesized (patched copy), 20,378 routed: 19,942 of the function and 436 spares | bow_slice-eco3-dev |
| top's own cells | about 15,000 | 13,429 synthesized, 19,066 routed (191 more than release 1.4, from the ECO rounds): 18,126 of the function and 940 spares | pisgah_bow-eco3-dev |
| spare cells | groups within reach of every register (specification, Spare cells) | partition 18 groups, 436 cells, 54.6 um2, every register within 17.4 um (at most 18) of a spare of each kind; top 39 groups, 940 cells, 117.4 um2, within 21.2 um (at most 22) | bow_slice-eco3-dev; top release 1.4 (its placement) |
| top die | about 110 x 460 um; at most 41,390 um2 since release 1.3 | 92.556 x 420.660 um, 38,935 um2 | pisgah_bow-eco3-dev |
| channels between partitions | <= 10 um | 6.05 um | pisgah_bow-eco3-dev |
| SLVT share | <= 32% of cells | 0% at both levels | bow_slice-eco3-dev, pisgah_bow-eco3-dev |
| hold-buffer area | < 8% partition, < 10% top | partition 147.1 um2, 4.64% (4.72%); top 156.7 um2, 5.52% (5.76%) | bow_slice-eco3-dev, pisgah_bow-eco3-dev |
| insertion and skew | 350/600 ps, 80 ps (clk_core 40/60/100 ps); release 1.4's aim of 10 ps under the top's 350 ps | partition clk_core 122.4/11.7 ps, clk_slc 239.0/37.1 ps; top clk_core 342.8/48.5 ps (46.5 ps at FF), clk_ser 232.6/44.7 ps, clk_slcN 292.3/35.2 ps at worst; through the hierarchy clk_core 379.4/55.8 ps, clk_slcN 339.9/52.8 ps at worst; flat clk_core 367.4 ps at partition registers, 52.0 ps of skew; the top's clk_core insertion is 7.2 ps under 350, short of the aim | bow_slice-eco3-dev, pisgah_bow-eco3-dev (`make own-checks`) |
| clock slew at TT | <= 60 ps | partition 30.0 ps; top 30.0 ps (sign-off's clock check at TT) | bow_slice-eco3-dev, pisgah_bow-eco3-dev |
| skew schedule offset | each pin within 15 ps of its target at SS and FF; release 1.4's aim of 5 ps inside | deskew_read pins +0.5 to +3.1 ps at SS and -13.0 to -1.5 ps at FF, target 0 (derived from routed slack in run pisgah_bow-spares-dev2); the worst, the rclk of u_deskew0.u_ram_hi, is 2.0 ps inside at FF, short of the aim; releases 1.4 and 1.5 miss at FF (`signoff/pending`) | pisgah_bow-eco3-dev |
| static IR drop | 1% partition, 2% top, 3% per rail in total | partition 0.346%; top 1.044% | bow_slice-eco3-dev, pisgah_bow-eco3-dev |
| DRC, LVS, routing | no violation beyond a stock block's | 0 DRC violations beyond the stock markers, LVS by tracing clean, 0 routing violations at both levels (register files and partitions taken as their LEF pins inside) | bow_slice-eco3-dev, pisgah_bow-eco3-dev |
| flat timing across the hierarchy | slack >= 0 | setup +15.9 ps at SS, hold +7.0 ps at FF in both modes | `make own-checks REVISION=eco3` |
| scan shift, four-state reset | every chain flushes; outputs known after reset | 20 of 20 chains at the top and 4 of 4 in the partition, the spare flip-flops in them; four-state pass at both levels | `make own-checks REVISION=eco3` |
| floorplan and scan check | outline, strips, taps, keep-outs, pins, orientation, chains, channels, register groups and spares to the plan | every item passes at both levels | `make own-checks REVISION=eco3` |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | partition 100% of lines and branches, 28 of 30 and 19 of 20 mutants (survivors 12, 17 and 91, none in the mend's logic); top 98.95%, 97.94%, 30 of 30 and 19 of 20 | bow_slice-eco3-dev, pisgah_bow-eco3-dev |

The figures of release 1.5 are in `runs/release-1.5-run.rst`, and those of release 1.3 with the change of each in
`runs/release-1.4-run.rst` (Before and after).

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

`make signoff` rebuilds release 1.6 from a clean checkout to GDS, releases 1.4 and 1.5 first and then release
1.6's partition and kept top, and runs `signoff run` and the project's own checks on it. It takes hours, so it runs outside CI. `make handoff` then gathers the hand-off files of both
levels, which doc/integration.rst lists. The release notes say how earlier releases are rebuilt.
