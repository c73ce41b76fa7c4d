# Pisgah-BoW

Pisgah-BoW relays four Bunch of Wires slices from a compute chiplet to eight scrambled 64b/66b-style serial
lanes. Each slice partition (`bow_slice`, four hardened copies) trains and remaps the slice's wires, aligns them,
undoes DBI, checks the frames and crosses into the core clock through an elastic buffer. The top (`pisgah_bow`)
deskews the four slices in eight 64x64 register-file macros, consumes in-band configuration frames, scrambles
each 64-bit lane block and queues it in one of eight 128x64 rate-match FIFO macros for the PCS transmit units.
It is built in ASAP7 at a 1.125 GHz core clock.

![placed and routed top, cells coloured by unit](runs/pisgah_bow-trim-closing-small.png)

**Status: release 1.2 is signed off.** Release 1.2 is release 1.1 with a functional ECO of the partition.
`make signoff` in a clean clone, whose build folder started empty, gives SIGNOFF PASS for the ECO's
configurations at both levels in both modes (`signoff/bow_slice_eco1.toml`, 28 checks passed;
`signoff/pisgah_bow_eco1.toml`, 29 passed), and `make own-checks FUNC_ECO=eco1` passes at both levels and in
every simulation (layout and clock figures, scan shift through all 20 chains, four-state reset, flat timing
across the hierarchy). The clone built every stage at commit 4bd1ae7; `make signoff` stopped twice, on a recipe
error and on a partition ECO configuration that had lost its modes, and passed at commit 5176b66 with no stage
out of date (runs bow_slice-release-1.2 and pisgah_bow-release-1.2, record `runs/release-1.2-run.rst`).
`signoff run --release` on the same databases passes at both levels. `signoff/pending` is empty.

The ECO (`eco/eco1.patch`, `make eco-source`) mends two counting faults that four new partition bench cases
show on the released RTL (doc/verification.rst, Cases of the partition's functional ECO): markers spread over
three words counted more than one `LOCK_LOSSES` per failed alignment, and a header that reached the pins
before a core reset ended could still count in `CRC_ERRORS` or `SEQUENCE_ERRORS`. It is a scripted stage on
release 1.1's partition `6_final.odb` (run bow_slice-release-1.1): the next-state logic of four registers is
rebuilt, 90 cells added and 33 removed in free sites, no released cell moved or resized, 413 nets rerouted
incrementally. Ports, pins, outline, abstract and clock tree cells stay as released. The top keeps release 1.1's
database (run pisgah_bow-release-1.1) around the ECO'd partition's views and GDS, and its figures did not move.
The ECO costs the partition setup margin: +1.2 ps at SS, from +18.0.

Release 1.1 (commit ec637f2, record `runs/release-1.1-run.rst`) stays buildable: `make flow` rebuilds its
databases, and `make signoff RELEASE=1.1` signs it off alone.

**Release 1.3, in progress: the top on a compact outline.** Release 1.3 keeps release 1.2's partition and places
and routes release 1.2's top netlist again on an outline sized by its content (specification, Compact outline):
a 3.24 um west strip, configuration and status moved from the south strip into slice 0's band, and a 10.8 um
encoder segment. The die shrinks from 106.596 x 431.460 um (45,992 um2) to 92.556 x 420.660 um (38,935 um2),
15.3% less, against the release's own goal of at most 41,390 um2. Three outlines were tried
(`runs/compact-outline-trials.rst`); the narrowest encoder segment (8.64 um) missed clock slew at TT. In its
working build (run pisgah_bow-compact-dev2, commit b20589a, record `runs/compact-dev-run.rst`) the compact top
gives SIGNOFF PASS in both modes (`signoff/pisgah_bow_compact.toml`, 28 checks passed) and every own check
passes: setup +8.8 ps at SS, hold +6.4 ps at FF, `clk_core` skew 53.1 ps and insertion 349.2 ps at SS, IR drop
1.094% VDD. Its clean-clone `make signoff` is not yet recorded, so the table below is still release 1.2's.
`make signoff` now builds release 1.3 (`RELEASE=1.2` builds release 1.2).

![compact top, cells coloured by unit](runs/pisgah_bow-compact-dev2-small.png)

## Targets and results

Sign-off figures are from `signoff run`, and the others from the flow's own reports and the project's own
checks (`make own-checks`), at SS (0.63 V, 100 C) for setup and SS and FF for hold, with extracted parasitics,
5% derates and the SDC's uncertainty. The macros have typical-only Liberty (derated 10%), and the top is timed
on the partition's views, so every top timing figure is an estimate. Run names refer to `runs/runs.csv` and
the records beside it. Every figure below is of release 1.2: the closing `make signoff` at commit 5176b66 in a
clean clone whose every stage was built at 4bd1ae7 (runs bow_slice-release-1.2 and pisgah_bow-release-1.2),
with its `signoff run` on the ECO's configurations and `make own-checks FUNC_ECO=eco1`, unless the row names
another run. Figures that the ECO did not change are those of release 1.1 as well.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS in both modes | SIGNOFF PASS, 28 checks passed (ECO configuration); `--release` passes | bow_slice-release-1.2 |
| sign-off, top | SIGNOFF PASS in both modes | SIGNOFF PASS, 29 checks passed (ECO configuration); `--release` passes | pisgah_bow-release-1.2 |
| core clock, setup at SS | 0.888 ns, slack >= 0 | partition +1.2 ps (+18.0 in release 1.1); top +14.8 ps register to register, +79.2 ps at the scan outputs | release 1.2 |
| hold at SS and FF, both modes | slack >= 0 with 8 ps uncertainty | partition +8.8 ps; top +1.4 ps | release 1.2 |
| throughput | >= 575.4 Gb/s | 575.51 Gb/s | `pisgah_bow_tb +test=workload` in sign-off's bench check, release 1.2 |
| latency, slice pins to deskew write | <= 11 core cycles | 8 in the partition (9 at worst phase), one more from the top's pins | `bow_slice_tb +test=basic`, release 1.2 |
| partition outline | 1:2, 62% utilization | 48.816 x 97.632 um, 63.4% at placement, 69.9% routed | bow_slice-release-1.2 (placement: bow_slice-release-1.1) |
| partition cells | about 20,000 | 17,405 synthesized (patched copy), 19,809 routed | bow_slice-release-1.2 |
| top's own cells | about 15,000 | 13,429 synthesized, 17,808 routed | pisgah_bow-release-1.2 |
| top die | about 110 x 460 um | 106.596 x 431.460 um | pisgah_bow-release-1.2 |
| channels between partitions | <= 10 um | 6.05 um | pisgah_bow-release-1.2 |
| SLVT share | <= 32% of cells | 0% at both levels | release 1.2 |
| hold-buffer area | < 8% partition, < 10% top | partition 151.4 um2, 4.87%; top 143.6 um2, 5.34% | release 1.2 |
| insertion and skew | 350/600 ps, 80 ps (clk_core 40/60/100 ps) | partition clk_core 114.8/10.9 ps, clk_slc 237.1/18.7 ps; top clk_core 342.8/53.6 ps (44.7 ps at FF), clk_ser 243.4/51.1 ps, clk_slcN 295.4/41.4 ps at worst; through the hierarchy clk_core 364.3/58.1 ps, clk_slcN 341.1/50.9 ps at worst; flat clk_core 353.3 ps at partition registers, 54.7 ps of skew | release 1.2 (`make own-checks`) |
| clock slew at TT | <= 60 ps | partition 26.6 ps; top 33.7 ps | release 1.2 |
| skew schedule offset | within 15 ps of its target | deskew_read -0.9 ps at SS, -0.6 ps at FF (target 0) | pisgah_bow-release-1.2 |
| static IR drop | 1% partition, 2% top, 3% per rail in total | partition 0.329% VDD, 0.326% VSS; top 0.740% VDD, 0.618% VSS | release 1.2 |
| DRC, LVS, routing | no violation beyond a stock block's | 0 DRC violations beyond the stock markers, LVS by tracing clean, 0 routing violations at both levels (register files and partitions taken as their LEF pins inside) | release 1.2 |
| flat timing across the hierarchy | slack >= 0 | setup +1.2 ps at SS, hold +1.0 ps at FF in both modes | `make own-checks` in release 1.2 |
| scan shift, four-state reset | every chain flushes; outputs known after reset | 20 of 20 chains; four-state pass at both levels | `make own-checks` in release 1.2 |
| coverage | 90% of lines and branches | partition 100%, 100%; top 98.53%, 97.56% | release 1.2 |
| ECO size (the ECO's own goals) | set from the patch before the run | 90 cells added, 33 removed, 0 moved, 0 resized, 413 nets rerouted | bow_slice-release-1.2 |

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
