# Pisgah-BoW

Pisgah-BoW relays four Bunch of Wires slices from a compute chiplet to eight scrambled 64b/66b-style serial
lanes. Each slice partition (`bow_slice`, four hardened copies) trains and remaps the slice's wires, aligns them,
undoes DBI, checks the frames and crosses into the core clock through an elastic buffer. The top (`pisgah_bow`)
deskews the four slices in eight 64x64 register-file macros, consumes in-band configuration frames, scrambles
each 64-bit lane block and queues it in one of eight 128x64 rate-match FIFO macros for the PCS transmit units.
It is built in ASAP7 at a 1.125 GHz core clock.

![routed top](runs/pisgah_bow-route.png)

**Status: not signed off.** Both levels have been taken through the clock tree, routing, fill and the ECO
stage to GDS, and through a whole `signoff run` in both modes (the records are in `runs/first-full-pass.rst`
and `runs/signoff.csv`); every miss stands in `signoff/pending` with its figure. The own flat-timing script
could not read slack yet (missing parasitics on 444 top drivers). The RTL is frozen at commit f211383.

## Targets and results

Timing figures are the flow's own, at SS (0.63 V, 100 C) for setup and SS and FF for hold, with extracted
parasitics, 5% derates and the SDC's uncertainty. The macros have typical-only Liberty (derated 10%), and the
top is timed on the partition's views, so every top timing figure is an estimate. The run names refer to
`runs/runs.csv` and the records beside it, and the sign-off figures to `runs/signoff.csv`.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS, partition | 0.888 ns, slack >= 0 | +93.6 ps after routing (flow); sign-off -1.056 ns on one shift-mode scan output | bow_slice-full-pass, f211383 |
| core clock, setup at SS, top | 0.888 ns, slack >= 0 | +121.2 ps after routing (flow); sign-off -60.3 ps on scan_out[12] | pisgah_bow-full-pass, f211383 |
| hold at SS and FF, functional mode | slack >= 0 with 8 ps uncertainty | partition +8.0 ps, top +8.1 ps after the ECO | both full-pass runs, f211383 |
| hold at SS and FF, shift mode | slack >= 0 | partition -6.8 ps, top -16.8 ps at FF (shift ECO rounds stopped; pending) | both full-pass runs, f211383 |
| throughput | >= 575.4 Gb/s | 575.51 Gb/s | `pisgah_bow_tb +test=workload`, 9ce357c |
| latency, slice pins to deskew write | <= 11 core cycles | 8 in the partition (9 at worst phase), one more from the top's pins | `bow_slice_tb +test=basic`, f211383 |
| partition outline | 1:2, 62% utilization | 48.816 x 97.632 um, 60.9% after placement | bow_slice-full-pass, f211383 |
| partition cells | about 20,000 | 16,479 placed, 19,188 after the tree and repair | bow_slice-full-pass, f211383 |
| top's own cells | about 15,000 | 15,112 placed, 17,860 after the tree and repair | pisgah_bow-full-pass, f211383 |
| top die | about 110 x 460 um | 106.596 x 431.460 um | pisgah_bow-full-pass, f211383 |
| channels between partitions | <= 10 um | 6.05 um | pisgah_bow-full-pass, f211383 |
| SLVT share | <= 32% of cells | 0% at both levels | both full-pass runs, f211383 |
| hold-buffer area | < 8% partition, < 10% top | partition 5.20%, top 9.42% | both full-pass runs, f211383 |
| insertion, skew, schedule offsets | 350/600 ps, 80 ps (clk_core 40/60/100 ps), offsets within 15 ps | partition insertion 129.4/247.0 ps, skew 13.5/16.6 ps (clk_core/clk_slc, SS); top clk_core 379.7 ps and 95.9 ps skew, clk_ser skew 111.7 ps, flat clk_core 368.1 ps and 95.9 ps; deskew_read offset 47.3 ps against 0 (misses pending) | both full-pass runs, f211383 |
| static IR drop | 1% partition, 2% top, 3% per rail in total | top 2.46% on VSS (miss, pending); partition within its limit | sign-off runs, f211383 |
| DRC | no violation beyond a stock block's | partition 12,658 and top 13,249 markers, mostly V1.M2.EN.2 and corner spacing (pending) | sign-off runs, f211383 |
| sign-off | SIGNOFF PASS at every level in both modes | SIGNOFF FAIL at both levels: partition 18 checks passed, 9 failed; top 16 passed, 12 failed (signoff/pending) | sign-off runs, f211383 |
| coverage | 90% of lines and branches | partition 100%, 100%; top 98.2%, 97.9% | `signoff run --only coverage`, f211383 and 9ce357c |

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
lock,design,bench,coverage,mutants` on both levels, the partition's flow through global placement with the
flow's own checks, the floorplan and scan check, the own layout and simulation scripts on their bad inputs, and
`signoff run --early` on both levels. `make model` runs the Murphi models and `make test-bench-cases` the
benches' bad inputs, both outside CI.

`make signoff` rebuilds both levels from a clean checkout to GDS (the partition first), runs `signoff run` on
each and the project's own checks (`make own-checks`: layout and clock figures, scan shift, four-state reset,
flat timing). It takes about three hours on 8 threads.

## RTL freeze

The RTL of both levels is frozen at commit f211383. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit.
