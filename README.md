# Pisgah-BoW

Pisgah-BoW relays four Bunch of Wires slices from a compute chiplet to eight scrambled 64b/66b-style serial
lanes. Each slice partition (`bow_slice`, four hardened copies) trains and remaps the slice's wires, aligns them,
undoes DBI, checks the frames and crosses into the core clock through an elastic buffer. The top (`pisgah_bow`)
deskews the four slices in eight 64x64 register-file macros, consumes in-band configuration frames, scrambles
each 64-bit lane block and queues it in one of eight 128x64 rate-match FIFO macros for the PCS transmit units.
It is built in ASAP7 at a 1.125 GHz core clock.

![placed partition](runs/bow_slice-place.png)

**Status: not signed off.** The design is in its trial-netlist phase: RTL, benches, constraints and the flow
through placement. The figures below are from placement, not from a routed database.

## Targets and results

Figures from placement use ideal clocks and placement parasitics at the slow corner (SS, 0.63 V, 100 C) with
5% derates and 25 ps of setup uncertainty. The macros have typical-only Liberty, so every top timing figure is an
estimate. The run names refer to `runs/runs.csv` and the records beside it.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS, partition | 0.888 ns, slack >= 0 | +20.2 ps after placement | bow_slice-depth-14, 7ec7913 |
| core clock, setup at SS, top | 0.888 ns, slack >= 0 | -1.2 ps after placement (one scan output in functional mode) | pisgah_bow-sent-binary, 0908670 |
| hold at SS and FF | slack >= 0 with 8 ps uncertainty | not measured: no clock tree yet | |
| throughput | >= 575.4 Gb/s | 575.51 Gb/s | `pisgah_bow_tb +test=workload`, 19432f6 |
| latency, slice pins to deskew write | <= 11 core cycles | 8 (9 at worst phase) | `bow_slice_tb +test=basic`, f4b7b94 |
| partition outline | 1:2, 62% utilization | 47.952 x 95.904 um, 62.2% | bow_slice-depth-14, 7ec7913 |
| partition cells | about 20,000 | 16,651 at EB_DEPTH 14 (the largest accepted depth) | bow_slice-depth-14, 7ec7913 |
| top's own cells | about 15,000 | 12,031 | pisgah_bow-depth-14, 7ec7913 |
| channels between partitions | <= 10 um | 5.62 um | pisgah_bow-depth-14, 7ec7913 |
| SLVT share | <= 32% of cells | 0% (synthesis and placement use RVT and LVT) | both levels, 7ec7913 |
| skew, insertion delay, schedule offsets | 80 ps, 100 ps flat, 350 and 600 ps, offsets within 15 ps | not measured: no clock tree yet | |
| hold-buffer area | < 8% partition, < 10% top | not measured: no hold repair yet | |
| static IR drop | 1% partition, 2% top, 3% per rail in total | not measured: no power analysis yet | |
| sign-off | SIGNOFF PASS at every level in both modes | not run: the flow ends at placement | |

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

This runs the lock comparison, the model's self-checks, the elastic-buffer depth test, `signoff run --only
lock,design,bench,mutants` on both levels, the partition's flow through global placement with the flow's own checks, the
floorplan and scan check, and `signoff run --early` on both levels. `make model` runs the Murphi models (outside
CI).
