run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
bow_slice-first-synthesis,938bb0b,bow_slice,synth,,,,,,2290.3,16175 cells (14936 logic) at EB_DEPTH 12; 2549.0 um2 after scan; EB_DEPTH 8: 15213; 14: 16562
bow_slice-synthesis-hierarchy,938bb0b+,bow_slice,place,0.0787,0.0,0.0203,0.099,,2505.3,units kept through mapping (kept): 16083 cells
bow_slice-synthesis-hierarchy,938bb0b+,bow_slice,place,0.0681,0.0,0.0203,0.099,,2454.4,flat synthesis: 15116 cells; not kept
bow_slice-first-placement,938bb0b,bow_slice,place,0.0406,0.0,0.0203,0.099,,2516.5,worst map -> u_dbi.data; ideal clocks
bow_slice-first-placement,938bb0b,bow_slice,place,-0.0237,-0.5712,0.0203,0.099,,2633.1,SDC with cfg_ at 470 ps: 45 cfg_ endpoints fail
pisgah_bow-first-floorplan,9a94923+,pisgah_bow,place,-0.0981,-0.1040,0.0566,0.098,,1924.8,partition views 47.088x94.176; die 104.868x414.990; netlist parameters stripped by hand
bow_slice-depth-14,7ec7913,bow_slice,place,0.0202,0.0,0.0203,0.099,,2637.1,EB_DEPTH 14 and registered cfg_ inputs: 16651 cells; die 47.952x95.904
pisgah_bow-depth-14,7ec7913,pisgah_bow,place,-0.0048,-0.0048,0.0582,0.099,,1914.6,packet CRC over two cycles; worst scan_out[12] from partition 3 in func mode; die 105.732x423.360
pisgah_bow-sent-binary,0908670,pisgah_bow,place,-0.0012,-0.0012,0.0587,0.099,,1914.6,sent position decoded a cycle early; worst scan_out[12] from partition 3 in func mode (-26.2 ps before on u_fifo_ctrl.dropped)
bow_slice-first-tree,bbaa9a8+,bow_slice,cts,0.0261,0.0,0.0129,,,2941.7,2394 hold buffers at a 15 ps margin (1420 of 1586 close endpoints on SI); shift session 613 more on eb_data and -0.2274 on the test-mode reset; see first-full-pass.rst
bow_slice-first-tree,bbaa9a8+,bow_slice,cts,0.0261,0.0,0.0057,,,2897.8,hold margin 10 ps: 1791 hold buffers (4.5%); shift session clean with clk_test_core and the 2.5 ns reset bound
bow_slice-first-route,bbaa9a8+,bow_slice,route,0.0936,0.0,-0.0129,0.0,0,2991.9,extracted at SS and FF before the ECO; global route +0.0157/+0.0117 with 0 overflow; hold miss scan_in[3] timed against clk_core into a clk_slc chain
bow_slice-eco-trial,bbaa9a8+,bow_slice,eco,,,,,434472,,ECO routing only the touched nets over the routed database: 434472 violations at 90% of the first iteration (192085 with every old cell locked); stopped
pisgah_bow-tree-placed-views,bbaa9a8+,pisgah_bow,cts,,,,,,,views of the placed partition: 42 delay buffers in each branch; hold repair stopped at RSZ-0060 after 4441 buffers; 608 misses on the slice data ports
pisgah_bow-tree-routed-views,505e82d+,pisgah_bow,cts,0.0111,0.0,0.0062,,,2700.8,views of the routed partition (RTL bbaa9a8): 2324 + 984 hold buffers = 12.5% of standard-cell area; shift misses on ln*_data and slc*_data against one test clock
bow_slice-full-pass,f211383,bow_slice,eco,0.0936,0.0,0.0080,0.0,0,2990.9,functional mode after one ECO round (1 hold buffer; every wire routed again); shift mode -0.0068 on scan_in[3]; the shift ECO round was stopped after 45 min in detailed routing with 11 violations left
pisgah_bow-full-pass,f211383,pisgah_bow,eco,0.1212,0.0,0.0081,0.0,0,2608.3,own cells; before the ECO -0.1143 hold on scan_in[5] timed against clk_core into the slice-1 lead-in; ECO added 13 hold buffers; shift mode -0.0168 on six FIFO raddr_in pins that repair left alone
pisgah_bow-region-fences,31eb40f+,pisgah_bow,global,,,,,,,placer region fences for the pointer copies and control registers: GPL-0304 (every region counted all macros as its own fixed area); registers placed by script instead
pisgah_bow-macro-leaf-x12,961b576,pisgah_bow,final,-0.1253,,,0.0,0,2591.5,BUFx12f leaf buffers on the register-file clock pins; skew schedule BUFx2 took the deskew macros 60 ps late; hold cells in the read-pointer path; netlist rejected (instance and net of one name)
pisgah_bow-shift-eco-first,fc44ed4,pisgah_bow,final,-0.0342,,0.0010,0.0,0,2614.6,leaf buffers copy the register's leaf cell; shift ECO session put a 140 ps delay cell on u_deskew0.write_count[5] for a D-input hold
pisgah_bow-macro-m6,be851bf,pisgah_bow,pdn,,,,,,,M6 straps in the register files' macro grids cut the deskew macros off VDD (PSM-0069); taken out
bow_slice-second-pass,6a63289,bow_slice,final,0.0271,0.0,0.0090,0.0,0,3045.5,SIGNOFF PASS (28 checks); ECO 2 shift + 9 functional cells and one reroute; final database written before extraction
pisgah_bow-second-pass,6a63289,pisgah_bow,final,-0.0371,0.0,0.0032,0.0,0,2615.7,sign-off with the SDC of 8043b06; misses: one cross-band setup path; VSS drop 2.09%; clk_ser leaf slew; cfg_wdata slew
pisgah_bow-closure-trial-1,504d3f6,pisgah_bow,cts,-0.0170,-0.0297,0.0086,,,,trial of the closure flow at an earlier state of its scripts (repeater plan on partition-pin nets only; load hold estimating after every cell); setup misses on scan_out[15] and scan_out[14]; runs/closure-flow.rst
pisgah_bow-closure-trial-2,504d3f6,pisgah_bow,groute,0.0020,0.0,0.0108,0.0,,,new grid at the register-file columns; 281 planned repeaters on 145 nets; 43 clk_ser leaves; load hold estimating after every cell; chain ends scan_out[14] -36.0 ps after the tree; repaired at global route; runs/closure-flow.rst
bow_slice-closing,8422833,bow_slice,final,0.0297,0.0,0.0081,0.0,0,3097.0,RTL of 90d9aec; outline held at 48.816 x 97.632 um (63.4% at placement); chains towards their pins; SIGNOFF PASS; runs/closing-run.rst
pisgah_bow-closing-attempt-1,618498b,pisgah_bow,final,-0.0911,,0.0021,0.0,0,2696.4,sign-off FAIL: loops through scan_out[4..7] from the repeater plan; ECO timed without parasitics; scan_out[15] -91.1 ps; runs/closing-run.rst
pisgah_bow-closing-incremental-trial,e69a6ff,pisgah_bow,eco,,,,,,,ECO_REROUTE=incremental on attempt 2's routed database: detailed route stopped after 564 s with DRT-0206; full reroute kept; runs/closing-run.rst
pisgah_bow-closing,e69a6ff,pisgah_bow,final,-0.0314,-0.0597,0.0075,0.0,0,2709.2,SIGNOFF OPEN (26 passed; open: scan_out[13..15] output setup -31.4 ps; clock slew TT 76.3 ps); own checks: clk_slcN skew 185.2 ps; flat shift hold -6.2 ps; runs/closing-run.rst
bow_slice-eco-patches,719776b,bow_slice,final,0.0180,0.0,0.0089,0.0,,3100.6,sign-off FAIL in routing (7653 Min_Area markers on M2) and lvs (5 wires missing from the GDS): the ECO round changed no cell and the stage took the database written after extraction; fixed in 52a11e1; runs/release-run.rst
pisgah_bow-release-preview,f99056a,pisgah_bow,final,0.0221,0.0,0.0073,0.0,0,2670.7,working build folder; same netlists and sign-off figures as the release run; two pending rows no longer failed; runs/release-run.rst
bow_slice-release,3eb78b5,bow_slice,final,0.0180,0.0,0.0089,0.0,0,3100.6,make signoff from a clean checkout (built at f99056a); SIGNOFF PASS (27 passed; --release 28 passed); chains end at the south edge; runs/release-run.rst
pisgah_bow-release,3eb78b5,pisgah_bow,final,0.0221,0.0,0.0073,0.0,0,2670.7,make signoff from a clean checkout (built at f99056a); SIGNOFF PASS (28 passed; --release 29 passed); own clock check misses clk_core skew 80.6 ps and insertion 357.4 ps and deskew_read offset 15.8 ps; runs/release-run.rst
pisgah_bow-clock-trim,cd1bf06,pisgah_bow,final,0.0054,0.0,0.0047,0.0,0,2686.0,make signoff in the working build (partition stages up to date); clock trim on the release route; SIGNOFF PASS (29 passed); own clock figures pass (clk_core skew 35.9/35.9 ps at SS/FF; insertion 342.4 ps); flat timing misses setup by 2.1 ps (u_slice3 sts_busy to u_status.st_data[9]); runs/clock-trim-run.rst
pisgah_bow-trim-closing,9949b60,pisgah_bow,final,0.0148,0.0,0.0014,0.0,0,2686.7,top from its tree stage in a working build on the release partition (not a clean checkout); partition clk_core pins buffered and clock trim; SIGNOFF PASS (29 passed); make own-checks pass (clk_core skew 53.5/44.7 ps; insertion 342.8 ps; flat setup +14.8 ps and hold +1.0 ps); runs/clock-trim-run.rst
bow_slice-release-1.1,ec637f2,bow_slice,final,0.0180,0.0,0.0089,0.0,0,3100.6,make signoff from a clean checkout; 6_final.odb byte-equal to bow_slice-release; signoff run --release SIGNOFF PASS (28 passed); make signoff SIGNOFF PASS (28 passed); runs/release-1.1-run.rst
pisgah_bow-release-1.1,ec637f2,pisgah_bow,final,0.0148,0.0,0.0014,0.0,0,2686.7,make signoff from a clean checkout; databases byte-equal to pisgah_bow-trim-closing; signoff run --release and make signoff SIGNOFF PASS (29 passed each); make own-checks pass; runs/release-1.1-run.rst
bow_slice-eco1-dev,d8ddf61,bow_slice,final,0.0012,0.0,0.0088,0.0,0,3106.5,functional ECO stage on the release 1.1 partition database in a working build (not a release run); 4 registers changed; 90 cells added; 33 removed; 0 moved or resized; router DRC 0; signoff frozen equiv slack routing lvs pass; its bench read an outdated patched copy and failed in resets; runs/eco1-dev-run.rst
pisgah_bow-eco1-dev,d8ddf61,pisgah_bow,final,0.0148,0.0,0.0014,0.0,0,2686.7,released top database kept around the ECO'd partition (byte-equal); SIGNOFF PASS (29 passed) with --record; make own-checks FUNC_ECO=eco1 pass (flat setup +1.2 ps; hold +1.0 ps); runs/eco1-dev-run.rst
bow_slice-release-1.2,5176b66,bow_slice,final,0.0012,0.0,0.0088,0.0,0,3106.5,make signoff in a clean clone (every stage built at 4bd1ae7; closing run at 5176b66 with no stage out of date); functional ECO eco1 on the 6_final.odb of bow_slice-release-1.1 (byte-equal to eco1-dev's result); 90 cells added; 33 removed; 0 moved or resized; 413 nets rerouted; SIGNOFF PASS (28 passed); signoff run --release SIGNOFF PASS; make own-checks pass; runs/release-1.2-run.rst
pisgah_bow-release-1.2,5176b66,pisgah_bow,final,0.0148,0.0,0.0014,0.0,0,2686.7,make signoff in the same clone; database of pisgah_bow-release-1.1 kept around the ECO'd partition's views and GDS; SIGNOFF PASS (29 passed); signoff run --release SIGNOFF PASS; make own-checks FUNC_ECO=eco1 pass (flat setup +1.2 ps; hold +1.0 ps); partition pin slack moves at most 1.6 ps; runs/release-1.2-run.rst
pisgah_bow-compact-trial1,a6f2992+,pisgah_bow,groute,0.0079,0.0,0.0121,0.0,,2653.5,compact outline trial 1: west strip 3.24 um; south strip 2.16 um; encoder segment 14.04 um; die 95.796 x 420.660 um (40298 um2); placement -52.1 ps (13 ends); 9 extra global-route iterations; runs/compact-outline-trials.rst
pisgah_bow-compact-trial2,a6f2992+,pisgah_bow,groute,0.0050,0.0,0.0120,0.0,,2648.6,compact outline trial 2: trial 1 with the encoder segment at 10.8 um; die 92.556 x 420.660 um (38935 um2); placement +5.5 ps; the outline of release 1.3; runs/compact-outline-trials.rst
pisgah_bow-compact-trial3,3946e23+,pisgah_bow,final,0.0227,0.0,0.0081,0.0,0,2711.4,compact outline trial 3: encoder segment 8.64 um; die 90.396 x 420.660 um (38026 um2); global route +11.0 ps; SIGNOFF FAIL clocks (slew 65.4 ps at TT on a leaf 141.7 um tall) and record; runs/compact-outline-trials.rst
pisgah_bow-compact-dev1,3946e23,pisgah_bow,final,0.0249,0.0,0.0076,0.0,0,2697.7,compact top to GDS in a working build; ECO in 2 rounds; signoff 28 passed and record failed (no rows yet); own clock check misses clk_core skew 83.9 ps at SS (a leaf with a dummy load left out of the trim); runs/compact-dev-run.rst
pisgah_bow-compact-dev2,b20589a,pisgah_bow,final,0.0088,0.0,0.0064,0.0,0,2697.4,compact top with the dummy-load leaves trimmed; working build; SIGNOFF PASS (28 passed) with --record; make own-checks pass (clk_core skew 53.1 ps; insertion 349.2 ps; flat setup +1.2 ps and hold +4.1 ps); die 38935 um2; runs/compact-dev-run.rst
bow_slice-release-1.3,b20589a,bow_slice,final,0.0012,0.0,0.0088,0.0,0,3106.5,make signoff RELEASE=1.3 in a clean clone beside the working checkout (built at b20589a; signed off at 656aef3); partition's ECO byte-equal to bow_slice-release-1.2; SIGNOFF PASS (29 passed; lock passes); signoff run --release SIGNOFF PASS; make own-checks pass; runs/release-1.3-run.rst
pisgah_bow-release-1.3,b20589a,pisgah_bow,final,0.0088,0.0,0.0064,0.0,0,2697.4,make signoff RELEASE=1.3 in the same clone; compact top 92.556 x 420.660 um (38935 um2; 45992 in release 1.2); databases byte-equal to pisgah_bow-compact-dev2; SIGNOFF PASS (29 passed; record and goals pass); signoff run --release SIGNOFF PASS; make own-checks FUNC_ECO=eco1 TOP_OUTLINE=compact pass (clk_core skew 53.1 ps; flat setup +1.2 ps; hold +4.1 ps); runs/release-1.3-run.rst
bow_slice-base-trial,4303ee3+,bow_slice,groute,0.0054,0.0,0.0120,0.0,,3092.0,partition of release 1.4 from the patched synthesis without the spare stage; placement +38.4 ps; after the tree +17.8 ps; global route +5.4 ps at SS (release 1.1: +43.5; +21.5; +7.5); not routed; runs/spares-dev-run.rst
bow_slice-spares-dev1,dfb773b,bow_slice,final,0.0354,0.0,0.0087,0.0,0,3149.0,partition of release 1.4 with 18 spare groups and 2 synchronizer spares (436 cells; 54.6 um2) in a working build; placement +38.4 ps; global route +15.5 ps; ECO round 1 changed nothing; signoff 27 passed and record failed (no rows yet); goals pass (setup +35.4 ps SS); rebuilt byte-equal at 8 threads; own layout checks and floorplan check pass; runs/spares-dev-run.rst
pisgah_bow-spares-dev1,e0b344a,pisgah_bow,final,-0.0019,-0.0019,0.0031,0.0,0,2801.6,top of release 1.4 on the compact outline with 39 spare groups and 2 synchronizer spares (940 cells; 117.4 um2) in a working build; placement -15.3 ps (status box crowded by its spares); global route +5.4 ps; ECO in 2 rounds left setup -1.9 ps at SS; signoff 27 passed and failed slack and record; own clock check misses clk_core skew 72.8 ps SS; runs/spares-dev-run.rst
pisgah_bow-eco-trials,e89d3c8,pisgah_bow,eco,0.0274,0.0,0.0046,0.0,,,first ECO round from the routed database of pisgah_bow-spares-dev1 under four setting sets; trim wire on the sinks' side with design repair at a 30% slew margin and without delay cells: setup +27.4 ps SS and hold +4.6 ps FF with 1 slew miss (155 um scan input moved from M7 to M5); a 100 um wire cap gave -114.8 ps; runs/spares-dev-run.rst
pisgah_bow-spares-dev2,2022fa0,pisgah_bow,final,0.0294,0.0,-0.0003,0.0,0,2800.9,ECO stage again from the routed database of pisgah_bow-spares-dev1 with the trim's wire on the sinks' side and design repair at a 30% slew margin without delay cells; round 1 met timing with 1 slew miss; round 2 left hold -0.29 ps at FF (u_slice2/eb_data[123] to u_deskew2 ram_hi wdata_in[59]); signoff 27 passed and failed slack and record; own layout and clock checks pass (clk_core 321.9/51.6 ps; deskew_read -1.6 ps); runs/spares-dev-run.rst
pisgah_bow-spares-dev3,cfbbd71,pisgah_bow,final,0.0121,0.0,0.0065,0.0,0,2824.6,ECO stage again from the routed database of pisgah_bow-spares-dev1 with 20 ps of hold margin on the register-file inputs that the partitions drive; round 1 met timing with 1 slew miss; round 2 passed both modes; SIGNOFF PASS (28 passed) with --record; own layout and clock checks pass (clk_core 326.0/40.9 ps SS; deskew_read +2.1 ps SS; -4.2 ps FF); runs/spares-dev-run.rst
pisgah_bow-release-1.4-run1,1a790c2,pisgah_bow,final,0.0126,0.0,0.0035,0.0,0,2793.2,first make signoff RELEASE=1.4 in a clean clone beside the working checkout; ECO in 1 round; SIGNOFF PASS at both levels (28 and 29 passed); own flat timing failed: hold -1.5 ps at FF from u_slice2/eb_data[10] into u_deskew2 ram_lo wdata_in[10] (+3.5 ps at the top) after the clock trim's repair dropped the register-file hold margin; runs/release-1.4-run.rst
pisgah_bow-release-1.4-run2,45d303a,pisgah_bow,final,0.0073,0.0,0.0049,0.0,0,2797.9,second make signoff RELEASE=1.4 in the same clone (trim keeps the 20 ps register-file hold margin; stamps count the partition views); ECO in 1 round; SIGNOFF PASS at both levels; own clock check failed: clk_core skew 67.6 ps at SS (at most 60) after the round's reroute moved trimmed sinks; stopped before flat timing; runs/release-1.4-run.rst
bow_slice-release-1.4,1a790c2,bow_slice,final,0.0354,0.0,0.0087,0.0,0,3149.0,make signoff RELEASE=1.4 in a clean clone beside the working checkout (partition built in run 1 at 1a790c2 and unchanged in runs 2 and 3); byte-equal to bow_slice-spares-dev1 (GDS and SPEF apart from their dates); SIGNOFF PASS (28 passed; lock and goals pass; setup +35.4 ps SS); signoff run --release SIGNOFF PASS; make own-checks SPARES=1 pass; runs/release-1.4-run.rst
pisgah_bow-release-1.4,8930ea1,pisgah_bow,final,0.0195,0.0,0.0051,0.0,0,2806.6,third make signoff RELEASE=1.4 in the same clone (each ECO round checked by the clock figures); ECO in 2 rounds; SIGNOFF PASS (29 passed; lock; record within tolerance of pisgah_bow-spares-dev3); signoff run --release SIGNOFF PASS; make own-checks SPARES=1 pass (clk_core 334.9/46.5 ps SS; deskew_read -1.9 ps SS and -11.3 ps FF; flat setup +19.5 ps; hold +5.1 ps); runs/release-1.4-run.rst
bow_slice-eco2-dev,07c878d,bow_slice,final,0.0354,0.0,0.0086,0.0,0,3149.0,release 1.5's metal fix (eco2) on release 1.4's rebuilt final partition at 31e50c7 with 18be3a8's wiring step: one spare TIEHIx1 (c2r0) on the launch input of training_failed's reset AND; first incremental detailed route stopped on DRT-1231 (an untouched net's pin), the second attempt with that net cleared routed clean; 60 nets rerouted (68 by sign-off), no cell moved; SIGNOFF PASS (28 passed) with --record; own checks pass; runs/release-1.5-dev-run.rst
pisgah_bow-eco2-dev,07c878d,pisgah_bow,final,0.0195,0.0,0.0051,0.0,0,2806.6,release 1.5's top: release 1.4's rebuilt top database kept around the fixed partition's views and GDS; synthesis byte-equal to release 1.4's; SIGNOFF PASS (29 passed; frozen finds no change) with --record; own checks pass (flat setup +19.5 ps, hold +5.1 ps); runs/release-1.5-dev-run.rst
bow_slice-release-1.5,4edb31a,bow_slice,final,0.0354,0.0,0.0086,0.0,0,3149.0,make signoff RELEASE=1.5 in a clean clone (64bcd94 for release 1.4's layout; 2f0f5db from the metal fix's stage on; 4edb31a for the eco2 copy's synthesis and sign-off); same spare and 60 rerouted nets as bow_slice-eco2-dev (second route attempt after DRT-1231); signoff run --release SIGNOFF PASS (29 passed; lock; record); --record rows unchanged; own checks pass; runs/release-1.5-run.rst
pisgah_bow-release-1.5,4edb31a,pisgah_bow,final,0.0195,0.0,0.0051,0.0,0,2806.6,release 1.5's top in the same clone: release 1.4's rebuilt top kept around the fixed partition's views and GDS (ECO stage of release 1.4 again in two rounds); signoff run --release SIGNOFF PASS (30 passed; lock; record; frozen finds no change); own checks pass (flat setup +19.5 ps at SS; hold +5.1 ps at FF); runs/release-1.5-run.rst
pisgah_bow-offset-trial,64bcd94+,pisgah_bow,eco,0.0113,0.0,0.0067,0.0,0,2832.1,trial of the clock trim's step for the scheduled pins (ECO_CLOCK_OFFSET_CORNERS = SS FF; aim 5 ps) on a copy of release 1.4's routed top from a clean clone with the step uncommitted: two ECO rounds of trim and full reroute without the repair sessions; deskew_read pins -1.9 to +7.3 ps at SS and -9.2 to -1.8 ps at FF (release 1.4: -12.2 to +5.1 and -24.3 to -5.2); every clock figure passes at SS and FF; not filled or signed off; runs/offset-trial-run.rst
bow_slice-eco3-dev,974137a,bow_slice,final,0.0296,0.0,0.0077,0.0,0,3169.2,release 1.6's partition laid out again from synthesis of the eco3 copy (17609 cells) with the base revision's settings and spares; every stage once; ECO check in round 1 (+36.4 ps setup SS; +7.7 ps hold FF); abstract byte-equal to release 1.4's; SIGNOFF PASS (28 passed) with --record; own checks pass; runs/release-1.6-dev-run.rst
pisgah_bow-eco3-dev,8a9162f,pisgah_bow,final,0.0159,0.0,0.0070,0.0,0,2837.7,release 1.6's top: release 1.4's routed top kept (synthesis byte-equal) and repaired on the eco3 partition's views; clock trim judging the deskew_read pins at SS and FF; ECO in 3 rounds (skew 64.6 ps then u_deskew0.u_ram_hi -16.6 ps at FF; then all pass); pins +0.5 to +3.1 ps SS and -13.0 to -1.5 ps FF; clk_core 342.8/48.5 ps; SIGNOFF PASS (29 passed) with --record; own checks pass (flat setup +15.9 ps; hold +7.0 ps); runs/release-1.6-dev-run.rst
bow_slice-release-1.6,ebfdc71,bow_slice,final,0.0296,0.0,0.0077,0.0,0,3169.2,make signoff RELEASE=1.6 in a clean clone with an empty build folder (974137a; release 1.4 and 1.5 rebuilt byte-equal to release 1.5's run); the partition's make flow REVISION=eco3 started by hand beside release 1.4's top; final database byte-equal to bow_slice-eco3-dev; signoff run --release by hand SIGNOFF PASS (29 passed; lock; frozen; record); own checks pass; runs/release-1.6-run.rst
pisgah_bow-release-1.6,ebfdc71,pisgah_bow,final,0.0159,0.0,0.0070,0.0,0,2837.7,same clone; the top's make flow REVISION=eco3 started by hand at ebfdc71 once release 1.4's routed top existed; ECO in the same 3 rounds; final database byte-equal to pisgah_bow-eco3-dev; signoff run --release by hand SIGNOFF PASS (30 passed; lock; frozen; record); own checks pass; runs/release-1.6-run.rst
bow_slice-eco4-draft,18e9be7,bow_slice,final,0.0290,0.0,0.0079,0.0,0,,release 1.7's first draft of the map hold (eco4 without the unmapped wire's marker cycle; 17604 cells); every stage once; ECO check in round 1 (+29.0 ps setup SS; +7.9 ps hold FF); abstract's obstructions 36 nm short of release 1.4's at the bottom; dropped when the bench found the form B hole; runs/release-1.7-dev-run.rst
pisgah_bow-eco4-draft,d9682fd,pisgah_bow,eco,,,,,,,kept top around the draft partition: first attempt stopped at the byte comparison of the abstracts (obstructions only) which gave way to compare_lef.py kept; then ECO check passed in round 1; stopped with the draft; runs/release-1.7-dev-run.rst
bow_slice-eco4-dev,58cb499,bow_slice,final,0.0160,0.0,0.0087,0.0,0,3176.4,release 1.7's partition laid out again from synthesis of the eco4 copy (17603 cells) with the base revision's settings and spares; every stage once; ECO check in round 1 (+18.6 ps setup SS; +8.7 ps hold FF); SIGNOFF PASS (28 passed) with --record; setup +16.0 ps at sts_lock (+29.0 register to register); own checks pass; runs/release-1.7-dev-run.rst
pisgah_bow-eco4-dev,c479d06,pisgah_bow,final,0.0162,0.0,0.0078,0.0,0,2812.9,release 1.7's top: release 1.4's routed top kept (synthesis byte-equal; abstract check kept) and repaired on the eco4 partition's views; ECO in 1 round (115 clock changes; 54 cells added and 61 resized against release 1.4); deskew_read pins -0.1 to +7.2 ps SS and -9.9 to -2.3 ps FF; clk_core 336.6/51.0 ps; SIGNOFF PASS (29 passed) with --record; runs/release-1.7-dev-run.rst
bow_slice-release-1.7-first,c479d06,bow_slice,final,0.0160,0.0,0.0087,0.0,0,3176.4,make signoff RELEASE=1.7 in a clean clone with an empty build folder; one run to its end with no step by hand; release 1.4 rebuilt and release 1.7's partition beside its top; final database byte-equal to bow_slice-eco4-dev; sign-off FAIL on record alone (no row at c479d06); 28 other checks passed; runs/release-1.7-run.rst (The earlier run)
pisgah_bow-release-1.7-first,c479d06,pisgah_bow,final,0.0162,0.0,0.0078,0.0,0,2812.9,same run; kept top with one ECO round; final database byte-equal to pisgah_bow-eco4-dev; sign-off FAIL on record alone (no row at c479d06); 29 other checks passed; runs/release-1.7-run.rst (The earlier run)
bow_slice-release-1.7,b3cb998,bow_slice,final,0.0160,0.0,0.0087,0.0,0,3176.4,make signoff RELEASE=1.7 in a clean clone with an empty build folder; one run to its end with no step by hand (03:46 to 06:56); release 1.4 rebuilt and release 1.7's partition beside its top; final database byte-equal to bow_slice-eco4-dev; SIGNOFF PASS (29 passed; record passed); own checks 79 pass; runs/release-1.7-run.rst
pisgah_bow-release-1.7,b3cb998,pisgah_bow,final,0.0162,0.0,0.0078,0.0,0,2812.9,same run; kept top with one ECO round; final database byte-equal to pisgah_bow-eco4-dev; SIGNOFF PASS (30 passed; record passed); release 1.7 signed off; runs/release-1.7-run.rst
