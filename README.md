# Pisgah-BoW

Pisgah-BoW relays four Bunch of Wires slices from a compute chiplet to eight scrambled 64b/66b-style serial
lanes. Each slice partition (`bow_slice`, four hardened copies) trains and remaps the slice's wires, aligns them,
undoes DBI, checks the frames and crosses into the core clock through an elastic buffer. The top (`pisgah_bow`)
deskews the four slices in eight 64x64 register-file macros, consumes in-band configuration frames, scrambles
each 64-bit lane block and queues it in one of eight 128x64 rate-match FIFO macros for the PCS transmit units.
It is built in ASAP7 at a 1.125 GHz core clock.

![placed and routed top, cells coloured by unit](runs/pisgah_bow-closing-small.png)

**Status: not signed off; release 1.0 not declared.** The partition `bow_slice` gives SIGNOFF PASS in both
modes on its rebuild with the RTL of 90d9aec (run bow_slice-closing, flow 8422833). The top `pisgah_bow` gives
SIGNOFF OPEN (run pisgah_bow-closing, flow e69a6ff): 26 checks pass, its two open sign-off items stand in
`signoff/pending`, and two of the project's own checks (clock figures, flat timing) miss. Open, each with its best
figure:

- setup on partition 3's `clk_slc` scan-chain ends to the south pins, -31.4 ps on `scan_out[15]` (functional
  mode; the partition's chains 1 to 3 end inside it);
- clock slew at TT, 76.3 ps on 17 `clk_core` register pins (at most 60), from tree-builder leaves that span up to
  150 um of the narrow lane and FIFO column;
- `clk_slcN` skew from the top's 152 slice input registers to the partition's registers, 185.2 ps at SS (at
  most 80), the own clock check's miss: the top's slice input registers are clocked at 157 ps, the partition's
  at 341 ps, because the tree stage's latency balancing found no timing path to those registers (CTS-0179)
  once the builder was given the clock muxes' nets;
- flat hold across the hierarchy in shift mode at FF, -6.2 ps on 4 endpoints inside partitions 2 and 3
  (`u_config.u_receive.clear_command` and `prbs_restart`), where the partition alone reads +8.1 ps.

The cross-band setup miss of the second pass, the VSS drop, the signal slew and the skew schedule offset now
pass. The records are `runs/closing-run.rst` (this build, with both top attempts) and `runs/closure-flow.rst`
(the flow changes before it). The closing figures come from the builds of both levels and the sign-off runs
on them, not from one `make signoff` from a clean checkout: the partition was built with the flow of 8422833,
and the ECO's timing fix that came later (e69a6ff) would change the partition's ECO in a rebuild. A
`make signoff` at the current commit rebuilds the partition and then the top, and has not run.

## Targets and results

Sign-off figures are from `signoff run`, and the others from the flow's own reports and the project's own
checks (`make own-checks`), at SS (0.63 V, 100 C) for setup and SS and FF for hold, with extracted parasitics,
5% derates and the SDC's uncertainty. The macros have typical-only Liberty (derated 10%), and the top is timed
on the partition's views, so every top timing figure is an estimate. Run names refer to `runs/runs.csv` and
the records beside it; the partition's figures are of run bow_slice-closing (flow 8422833), the top's of run
pisgah_bow-closing (flow e69a6ff), both on the RTL of 90d9aec.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS in both modes | SIGNOFF PASS, 27 checks passed | bow_slice-closing |
| sign-off, top | SIGNOFF PASS in both modes | SIGNOFF OPEN: 26 checks pass; open: output setup on `scan_out[13..15]`, clock slew at TT (signoff/pending) | pisgah_bow-closing |
| core clock, setup at SS | 0.888 ns, slack >= 0 | partition +29.7 ps; top +17.0 ps register to register, -31.4 ps on `scan_out[15]` (miss) | both closing runs |
| hold at SS and FF, both modes | slack >= 0 with 8 ps uncertainty | partition +8.1 ps; top +7.5 ps | both closing runs |
| throughput | >= 575.4 Gb/s | 575.51 Gb/s | `pisgah_bow_tb +test=workload` in sign-off's bench check |
| latency, slice pins to deskew write | <= 11 core cycles | 8 in the partition (9 at worst phase), one more from the top's pins | `bow_slice_tb +test=basic` |
| partition outline | 1:2, 62% utilization | 48.816 x 97.632 um, 63.4% at placement, 69.7% routed | bow_slice-closing |
| partition cells | about 20,000 | 17,402 synthesized, 19,686 routed | bow_slice-closing |
| top's own cells | about 15,000 | 13,429 synthesized, 18,136 routed | pisgah_bow-closing |
| top die | about 110 x 460 um | 106.596 x 431.460 um | pisgah_bow-closing |
| channels between partitions | <= 10 um | 6.05 um | pisgah_bow-closing |
| SLVT share | <= 32% of cells | 0% at both levels | both closing runs |
| hold-buffer area | < 8% partition, < 10% top | partition 146.2 um2, 4.72%; top 197.9 um2, 7.30% | both closing runs |
| insertion and skew | 350/600 ps, 80 ps (clk_core 40/60/100 ps) | partition clk_core 116.0/11.0 ps, clk_slc 237.2/34.4 ps; top clk_core 325.3/54.7 ps, clk_ser 237.2/49.2 ps; flat clk_core 334.5 ps at partition registers, 59.5 ps through the hierarchy; flat clk_slcN 342.1 ps at partition registers, skew 185.2 ps (miss) | both closing runs, `make own-checks` |
| clock slew at TT | <= 60 ps | partition 26.1 ps; top 76.3 ps on 17 pins (miss) | both closing runs |
| skew schedule offset | within 15 ps of its target | deskew_read 5.1 ps at SS, 4.0 ps at FF (target 0) | pisgah_bow-closing |
| static IR drop | 1% partition, 2% top, 3% per rail in total | partition 0.365% VDD, 0.524% VSS; top 0.826% VDD, 0.618% VSS | both closing runs |
| DRC, LVS, routing | no violation beyond a stock block's | 0 DRC violations beyond the stock markers, LVS by tracing clean, 0 routing violations at both levels (register files and partitions taken as their LEF pins inside) | both closing runs |
| flat timing across the hierarchy | slack >= 0 | setup +17.0 ps at SS (functional), hold +1.2 ps at FF functional, -6.2 ps at FF in shift mode on 4 endpoints (miss); clk_core skew 67.2 ps through the hierarchy | `make own-checks` on the closing databases |
| scan shift, four-state reset | every chain flushes; outputs known after reset | 20 of 20 chains; four-state pass at both levels | `make own-checks` on the closing databases |
| coverage | 90% of lines and branches | partition 100%, 100%; top 98.26%, 97.21% | both closing runs |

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
test, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition's flow through
global placement with the flow's own checks, the floorplan and scan check, the own layout and simulation
scripts on their bad inputs, and `signoff run --early` on both levels. `make model` runs the Murphi models and
`make test-bench-cases` the benches' bad inputs, both outside CI.

`make signoff` rebuilds both levels from a clean checkout to GDS (the partition first), runs `signoff run` on
both side by side (logs under `build/signoff`; `SIGNOFF_FLAGS=--record` or `--release` passes flags to both) and
the project's own checks (`make own-checks`: layout and clock figures, scan shift, four-state reset, flat
timing). The builds take about 1.2 hours for the partition on 8 threads and 1.5 hours for the top on 4, and the
sign-off runs about 20 minutes. `make handoff` then
gathers each level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDCs under `build/<level>/handoff`
(doc/integration.rst lists them).

## RTL freeze

The RTL of both levels was frozen at commit f211383 and the partition's changed at 90d9aec for two failing
bench cases (doc/verification.rst). A later RTL change needs a reason from a report, a review
or a failing test, named in its commit.
