# Pisgah-BoW

Pisgah-BoW relays four Bunch of Wires slices from a compute chiplet to eight scrambled 64b/66b-style serial
lanes. Each slice partition (`bow_slice`, four hardened copies) trains and remaps the slice's wires, aligns them,
undoes DBI, checks the frames and crosses into the core clock through an elastic buffer. The top (`pisgah_bow`)
deskews the four slices in eight 64x64 register-file macros, consumes in-band configuration frames, scrambles
each 64-bit lane block and queues it in one of eight 128x64 rate-match FIFO macros for the PCS transmit units.
It is built in ASAP7 at a 1.125 GHz core clock.

![compact top, placed and routed, cells coloured by unit](runs/pisgah_bow-release-1.3-small.png)

**Status: release 1.3 is signed off.** Release 1.3 keeps release 1.2's partition (its functional ECO) and places
and routes release 1.2's top netlist again on a compact outline sized by its content (specification, Compact
outline): a 3.24 um west strip, configuration and status moved from the south strip into slice 0's band under
FIFO 0, and a 10.8 um encoder segment. The die shrinks from 106.596 x 431.460 um (45,992 um2) to 92.556 x
420.660 um (38,935 um2), 15.3% less, against the release's own goal of at most 41,390 um2. `make signoff` in a
clean clone beside the working checkout, whose build folder started empty, gives SIGNOFF PASS for the release's
configurations at both levels in both modes (`signoff/bow_slice_eco1.toml`, 29 checks passed;
`signoff/pisgah_bow_compact.toml`, 29 passed, `lock` among them), and `make own-checks FUNC_ECO=eco1
TOP_OUTLINE=compact` passes at both levels and in every simulation (layout and clock figures, the top's floorplan
check, scan shift through all 20 chains, four-state reset, flat timing across the hierarchy). The clone ran
`make signoff` from da05b3e, was stopped once to take the clock trim's fix and ran it through at b20589a, and
was brought to 656aef3 before its sign-off step (recorded rows, records, documents, the CI script and the default
of `RELEASE`, no input of any stage) (runs bow_slice-release-1.3 and
pisgah_bow-release-1.3, record `runs/release-1.3-run.rst`). `signoff run --release` on the same databases passes
at both levels. `signoff/pending` is empty.

Three outlines were tried (`runs/compact-outline-trials.rst`). The narrowest encoder segment (8.64 um, 38,026
um2) routed and met timing but missed clock slew at TT on a leaf 142 um tall, and was not taken further. The
compact top's development runs (`runs/compact-dev-run.rst`) found that the clock trim skipped every leaf that
also drives one of the tree builder's dummy loads, which left the top's `clk_core` skew at 83.9 ps; the compact
top trims those leaves (53.1 ps), and releases 1.1 and 1.2 keep the trim as released. The hand-off SDCs are now
plain SDC written from each level's database and read back in OpenSTA.

Against release 1.2, the top gives 6.0 ps of setup (+8.8 ps at SS) on the longest wire of the die and gains 5.0
ps of hold at FF (+6.4 ps), its wire length falls by 10% and its IR drop rises to 1.094% where the encoder
segment's clock trim buffers stand (at most 2%). Two own figures are thin: the latest `clk_core` sink arrives at
349.2 ps (at most 350) and the `deskew_read` offset is +12.5 ps at SS (within 15).

Release 1.2 (commit 5176b66, record `runs/release-1.2-run.rst`: the partition's functional ECO in `eco/eco1.patch`,
mending two counting faults, with the top kept around it) and release 1.1 (commit ec637f2, record
`runs/release-1.1-run.rst`) stay buildable: `make signoff RELEASE=1.2` and `RELEASE=1.1` rebuild and sign them off.

## Targets and results

Sign-off figures are from `signoff run`, and the others from the flow's own reports and the project's own
checks (`make own-checks`), at SS (0.63 V, 100 C) for setup and SS and FF for hold, with extracted parasitics,
5% derates and the SDC's uncertainty. The macros have typical-only Liberty (derated 10%), and the top is timed
on the partition's views, so every top timing figure is an estimate. Run names refer to `runs/runs.csv` and
the records beside it. Every figure below is of release 1.3: the `make signoff` of a clean clone, built at
b20589a and signed off at 656aef3 (runs bow_slice-release-1.3 and pisgah_bow-release-1.3), with its `signoff run`
on the release's configurations and `make own-checks FUNC_ECO=eco1 TOP_OUTLINE=compact`, unless the row names
another run. The partition's databases are release 1.2's, byte-equal, so its figures are release 1.2's as well.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS in both modes | SIGNOFF PASS, 29 checks passed (ECO configuration); `--release` passes | bow_slice-release-1.3 |
| sign-off, top | SIGNOFF PASS in both modes | SIGNOFF PASS, 29 checks passed (compact configuration); `--release` passes | pisgah_bow-release-1.3 |
| core clock, setup at SS | 0.888 ns, slack >= 0 | partition +1.2 ps; top +8.8 ps register to register (+14.8 in release 1.2), +86.4 ps at the scan outputs | release 1.3 |
| hold at SS and FF, both modes | slack >= 0 with 8 ps uncertainty | partition +8.8 ps; top +6.4 ps (+1.4 in release 1.2) | release 1.3 |
| throughput | >= 575.4 Gb/s | 575.51 Gb/s | `pisgah_bow_tb +test=workload` in sign-off's bench check, release 1.3 |
| latency, slice pins to deskew write | <= 11 core cycles | 8 in the partition (9 at worst phase), one more from the top's pins | `bow_slice_tb +test=basic`, release 1.3 |
| partition outline | 1:2, 62% utilization | 48.816 x 97.632 um, 63.4% at placement, 69.9% routed | bow_slice-release-1.3 (placement: bow_slice-release-1.1) |
| partition cells | about 20,000 | 17,405 synthesized (patched copy), 19,809 routed | bow_slice-release-1.3 |
| top's own cells | about 15,000 | 13,429 synthesized, 18,001 routed | pisgah_bow-release-1.3 |
| top die | about 110 x 460 um; release 1.3's goal at most 41,390 um2 | 92.556 x 420.660 um, 38,935 um2 (106.596 x 431.460 um, 45,992 um2 in release 1.2) | pisgah_bow-release-1.3 |
| channels between partitions | <= 10 um | 6.05 um | pisgah_bow-release-1.3 |
| SLVT share | <= 32% of cells | 0% at both levels | release 1.3 |
| hold-buffer area | < 8% partition, < 10% top | partition 151.4 um2, 4.87%; top 150.5 um2, 5.58% | release 1.3 |
| insertion and skew | 350/600 ps, 80 ps (clk_core 40/60/100 ps) | partition clk_core 114.8/10.9 ps, clk_slc 237.1/18.7 ps; top clk_core 349.2/53.1 ps (48.9 ps at FF), clk_ser 228.8/35.5 ps, clk_slcN 291.1/41.2 ps at worst; through the hierarchy clk_core 354.7/57.6 ps, clk_slcN 337.8/50.7 ps at worst; flat clk_core 343.7 ps at partition registers, 52.1 ps of skew | release 1.3 (`make own-checks`) |
| clock slew at TT | <= 60 ps | partition 26.6 ps; top 28.0 ps | release 1.3 |
| skew schedule offset | within 15 ps of its target | deskew_read +12.5 ps at SS, +0.7 ps at FF (target 0, derived again from the compact top's routed slack) | pisgah_bow-release-1.3 |
| static IR drop | 1% partition, 2% top, 3% per rail in total | partition 0.329% VDD, 0.326% VSS; top 1.094% VDD, 0.805% VSS | release 1.3 |
| DRC, LVS, routing | no violation beyond a stock block's | 0 DRC violations beyond the stock markers, LVS by tracing clean, 0 routing violations at both levels (register files and partitions taken as their LEF pins inside) | release 1.3 |
| flat timing across the hierarchy | slack >= 0 | setup +1.2 ps at SS, hold +4.1 ps at FF in both modes | `make own-checks` in release 1.3 |
| scan shift, four-state reset | every chain flushes; outputs known after reset | 20 of 20 chains; four-state pass at both levels | `make own-checks` in release 1.3 |
| floorplan and scan check of the top | outline, strips, taps, keep-outs, pins, orientation, chains, channels, register groups to the plan | every item passes | `make own-checks` in release 1.3 |
| coverage | 90% of lines and branches | partition 100%, 100%; top 98.53%, 97.56% | release 1.3 |
| ECO size (the partition ECO's own goals) | set from the patch before the run | 90 cells added, 33 removed, 0 moved, 0 resized, 413 nets rerouted | bow_slice-release-1.3 |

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
| `doc/` | specification, interface, design review, verification, integration notes |
| `runs/` | run table, run records, layout pictures |
| `tests/` | test inputs written by the project, own checks |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3.11 with pytest, and rumur for the protocol models. The ASAP7 kit
comes from the OpenROAD flow scripts' platform folder, and nothing of it is copied into the repository.

## Test command

    make ci

This runs the lock comparison, the model's self-checks, the elastic-buffer depth test, the counter saturation
test, `signoff run --only lock,design,bench,coverage,mutants` on both levels and on both of the ECO's
configurations (on the patched copy), the check that each ECO configuration says what its release's does apart
from its `[frozen]` table and goals (`tests/eco_config`, with its bad copies), the hand-off SDC check on its bad
inputs (`tests/handoff_sdc`), the partition's flow through global placement with the flow's own checks, the
floorplan and scan check with its bad inputs, the compact top's floorplan held to its plan around the placed
partition's abstract, the own layout and simulation scripts on their bad inputs, and `signoff run --early` on
both levels. `make model` runs the Murphi models and
`make test-bench-cases` the benches' bad inputs, both outside CI.

`make signoff` rebuilds both levels of release 1.1 from a clean checkout to GDS (the partition first), then the
release that `RELEASE` names (default 1.3: the patched copy `eco1`, the partition's ECO stage on its released
database and the compact top around it; 1.2 keeps release 1.1's top around the ECO'd partition instead), runs
`signoff run` on the release's configurations of both levels side by side (logs under `build/signoff`;
`SIGNOFF_FLAGS=--record` or `--release` passes flags to both, and sign-off refuses the two together) and the
project's own checks on the release's databases (`make own-checks FUNC_ECO=eco1 TOP_OUTLINE=compact`: layout and
clock figures, the top's floorplan check, scan shift, four-state reset, flat timing). `RELEASE=1.1` signs off
release 1.1 alone. `make test-eco-cases` checks, outside CI, that the ECO's bench cases fail on the released RTL
in the runs that `eco/eco1.release-fails` lists. In release 1.2's clean clone the release 1.1 builds took 24
minutes for the partition on 8 threads and 51 for the top on 4, the ECO 16 minutes for the partition and under 2
for the top, and sign-off and the own checks 48 more; the compact top takes about 80 minutes on 4 threads
(run pisgah_bow-compact-dev1). `make handoff` then gathers each level's GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and the SDC of each mode in plain SDC (written from the database and read back in OpenSTA) under
`build/bow_slice_eco1/handoff` and `build/pisgah_bow_compact/handoff` (`RELEASE=1.2` gives release 1.2's top under
`build/pisgah_bow_eco1/handoff`, `RELEASE=1.1` release 1.1's under `build/<level>/handoff`; doc/integration.rst
lists them).

## RTL freeze

The RTL of both levels was frozen at commit f211383 and the partition's changed at 90d9aec for two failing
bench cases (doc/verification.rst). Release 1.1's RTL stays as it is, and the partition's later change is the
ECO patch `eco/eco1.patch`, for the failing cases that doc/verification.rst lists. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit.
