run,commit_or_state,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc_count,cell_area_um2,notes
trial_12_banks,12 flow banks; RTL with the OA222 clock mux,place,-3188,,,,,,"placement of the first netlist; the clock mux also passed clk to the APB flops, so APB inputs (4 ns on pclk) missed the 1 ns max_delay; the clk group alone had +107 ps"
route_16_banks,d48929d; 16 flow banks,final,16.8,0.0,-2.1,0,0,6781.3,"routed database of 08:32 judged by so_full1; flow's own extraction; hold at FF into gen_flow_bank[7] wen_in; cell area from so_full1"
so_full1,sign-off of route_16_banks,signoff,21.6,0.0,-3.5,,0,6781.3,"whole run (runs/signoff_full1.rst); FAIL structure, crossings, slack (hold at FF), clocks (123 ps at TT on 503 pins), electrical (220 ports without a buffer), record"
port_buffers_eco,6dc6d54 with uncommitted flow: port buffers; register-file hold margin; stage 6_eco,final,24.0,0.0,7.8,0,0,6827,"before the ECO hold was -2.0 ps at the same wen_in pin; the ECO added 202 hold cells; cell area from the flow's design area; not signed off"
register_file_clock_buffers,6dc6d54 with uncommitted flow: as port_buffers_eco plus a clock buffer for each register file,final,30.3,0.0,7.6,0,0,6901.4,"before the ECO hold was +6.6 ps; the ECO padded 106 narrow endpoints with 85 hold cells; flow's own extraction"
so_e2,sign-off of register_file_clock_buffers,signoff,35.0,0.0,7.4,,0,6901.4,"--only slack electrical clocks sdc constrained exceptions routing; every item passes; the checks fail only on pending rows that no longer fail; clock-pin slew 28.9 ps at TT"
so_full2,sign-off of register_file_clock_buffers (commit 405e884),signoff,35.0,0.0,7.4,,0,6901.4,"whole run with --record; 27 checks pass; crossings failed only on the shift entry naming apb_enable, which reaches no flop; clock slew 28.9 ps, skew 18.4 ps, IR drop 1.65%"
so_full3,sign-off of register_file_clock_buffers with commit b28c0df,signoff,35.0,0.0,7.4,,0,6901.4,"whole run: SIGNOFF PASS, 29 checks passed, 5 not applicable; own checks 5 of 5 on the same layout"
outline_route,bc9537d: frozen 1.5:1 die and committed pin order,final,25.5,0.0,7.5,0,0,6937.5,"flow's own extraction; floorplan to views in about 8 minutes at 8 threads on the unchanged netlist"
so_s2a,sign-off of outline_route on the working build folder,signoff,30.2,0.0,6.4,,0,6937.5,"whole run: SIGNOFF PASS, 29 checks passed; runs/signoff_outline.rst"
so_rel1,--release run on the same folder,stopped,,,,,,,"stopped after 31 minutes, every finished check passing, to free the cores for the clean-checkout run; not counted"
clean_try1,make signoff SIGNOFF_FLAGS='--release --record' in a fresh clone of f908b23,stopped,,,,,,,"the sign-off refused the two options together (SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own); stopped during the own checks and started again from an empty build folder"
clean_signoff,make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record in a fresh clone of f908b23 with an empty build folder,signoff,30.2,0.0,6.4,,0,6937.5,"SIGNOFF PASS, 29 checks passed, record written; layout byte for byte equal to outline_route; own checks 7 of 7; 90 minutes; runs/release_1.0.rst"
release_1.0,signoff run --release on the layout and record of clean_signoff,signoff,30.2,0.0,6.4,,0,6937.5,"SIGNOFF PASS with nothing open, 30 checks passed, record 41 of 41; runs/release_1.0.rst"
so_rc1,d5dabb7 before commit; first ECO layout on the 1.0 database,signoff,,,,,,,"--only logic,timing,layout: the netlist reader stopped on each new gate whose output net had its name (rtl, structure, crossings, equiv); placement, grid, macros, size passed; stopped; nets renamed with _y"
so_rc2,ECO layout with renamed nets and the 1.0 bench,signoff,25.5,0.0,7.5,,,6951.1,"--only logic,timing,layout: every check passed but power and ir, whose workload run failed on the drop-counter reads of the 1.0 bench, as it must; hold repair had padded 10 ends off the touched paths in a first repair stage, since then taken out"
so_rc3,54aab5e; ECO layout with the 1.1 bench and views,signoff,30.2,0.0,6.4,,0,6951.1,"whole run: 30 passed, FAIL record only (no read_clear row yet); cells added 151, removed 2, moved 0, resized 0, nets rerouted 313; mutants 28 of 30, 19 of 20; own checks of the ECO layout 8 of 8; runs/read_clear_eco.rst"
ci_s4,b236bb2 in a fresh clone with an empty HOME; CI_JOBS=3 CI_FLOW_THREADS=4 beside a clean make signoff,ci,,,,,,,"6 of 6 steps passed: 1.0 function 998 s, patch and 1.1 function 1043 s, flow 551 s, equivalence 28 s, floorplan bad inputs 11 s; about 18 minutes"
drc_seeds,signoff run signoff/read_clear.toml --only drc --seed 1 to 10 on the ECO layout of so_rc3 (equal to clean-1.1),drc,,,,,0,,"every seed passed its 258 rules, 56 windows each; with the default draw 187 of 280 windows covered (scripts/drc_coverage.py), new windows per seed falling from 35 to 3-7; runs/release_1.1.rst"
clean-1.1,make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record in a fresh clone of b236bb2 with an empty build folder,signoff,30.2,0.0,6.4,,0,6951.1,"SIGNOFF PASS adm (29 passed) and read_clear (30 passed), records written; 1.0 layout equal to release 1.0, ECO layout equal to so_rc3; own checks 7 of 7 and 8 of 8; about 2 h 10 min; runs/release_1.1.rst"
release_1.1,signoff run signoff/read_clear.toml --release on the ECO layout and record of clean-1.1,signoff,30.2,0.0,6.4,,0,6951.1,"SIGNOFF PASS with nothing open, 31 passed, record 42 of 42; hand-off manifest runs/release_1.1_manifest.txt"
g_place1,6d68d10 with the grade's first constraints and scripts (equal to 2b9c0da); 0.833 ns,place,21.7,0.0,,,,,"first placed run of the grade: ideal clocks and placement wires; 39,095 synthesized cells, 52.3% of the frozen core, 23.7% SLVT; path classes in runs/adm_1200_closure.rst"
g_a0,2b9c0da without the register-file lift and the branch repair (the 1.0 flow at 0.833 ns),cts,0.1,0.0,0.9,,,,"stopped after the tree: -48.5 ps and -59.2 ps before repair; 4,300 hold cells, about 170 ps of them on each critical write-data pin; register files clocked 110 ps after the registers that launch their write data"
g_a1,2b9c0da with the branch repair in batched passes,final,12.0,0.0,7.6,0,,,"register files two tree levels up; 2,857 branch cells; one on a write pin took 102 ps (-0.8 ps after the tree); 48,871 cells, 23.6% SLVT"
g_a2,4324337,final,18.5,0.0,7.5,0,,,"branch cells never on the register-file pin; 5,398 branch cells; 52,298 cells, 21.0% SLVT; 1,395 of 1,536 write-data pins driven by a delay cell of the tool's repair, 779 of them within 100 ps of setup"
g_slack2,signoff run --only slack clocks electrical on the layout of g_a2,signoff,21.4,,7.3,,,,"slack 42 of 42 and electrical 13 of 13 passed; +25.5 ps hold at SS; shift +453.9 ps and +7.3 ps"
so_g1,whole sign-off of signoff/adm_1200.toml on the layout of g_a2 at 7959119,signoff,21.4,0.0,7.3,,0,,"26 passed; failed: bench (run apb 4 of its checks), coverage and mutants (stop at run apb), gatesim (run apb), record; frozen 4 of 4, equiv, rtl, drc, lvs, ir passed; own checks 9 of 9"
g_a3,trial of 226267c's forerunner at 6 threads: branch repair to convergence and nets within 100 ps kept from hold repair,final,12.4,0.0,7.5,0,,,"4,876 branch cells in 12 passes; 52,594 cells, 21.2% SLVT; 680 write-data pins driven by a delay cell, 155 within 100 ps of setup"
g_a5,226267c (g_a4 was the same scripts at 6 threads and gave the same layout),final,12.9,0.0,7.7,0,,,"every write-data net kept from the tool's repairs; 53,140 cells, 20.5% SLVT; no write-data pin driven by a delay cell; loop check: a delay cell inside 273 loops within 100 ps of setup"
g_a6,trial: branch repair before the tool's setup repair,final,12.3,0.0,7.1,0,,,"loop check: 316"
g_a7,trial: also the worst-path nets of loops within 100 ps kept,final,6.5,0.0,6.9,0,,,"53,324 cells, 16.6% SLVT; loop check: 99, 70 of them put in after the tree while the loop had more slack"
g_a8,trial: the worst-path nets of every loop kept,final,7.7,0.0,7.0,0,,,"53,453 cells, 20.6% SLVT; loop check: 64"
g_a9,trial: every net of the logic cones behind the write-data pins kept,final,12.5,0.0,-3.4,0,,,"50,733 cells, 21.5% SLVT; 24 scan inputs that share a net with a kept cone missed hold at FF"
g_a10,32d337f,final,3.9,0.0,7.3,0,,,"ends still short padded at their own pins (92 cells); 50,956 cells, 20.9% SLVT; loop check passes (630 pins within 100 ps, none with a delay cell); worst paths the 16-candidate pick and the decision product"
g_a10_slack,signoff run --only slack electrical on the layout of g_a10,signoff,10.2,,6.4,,,,"func SS +10.2 ps setup, +25.7 ps hold; FF hold +6.4 ps; shift +465.8 ps"
bench_fine,make bench-fine-1200 at 1198803,bench,,,,,,,"the grade's bench built at 100 fs precision: 12 of 12 runs pass at exactly 0.833 ns, run apb included; the sign-off's build keeps the bench's own 1 ps, at which run apb fails"
ci_s5,fe4602e in a fresh clone with an empty HOME; CI_JOBS=2 CI_FLOW_THREADS=3 beside the clean-checkout run,ci,,,,,,,"8 of 8 steps passed in about 20 minutes: 1.0 function 1068 s, patch 1 s, 1.1 function with mutants 1129 s, 1.0 flow 507 s, equivalence 21 s, floorplan bad inputs 9 s, grade flow through placement with floorplan check and early sign-off 510 s, grade equivalence 23 s"
clean-2.0,make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record in a fresh clone of fe4602e with an empty build folder,signoff,10.2,0.0,6.4,,0,7091.4,"SIGNOFF PASS adm (29 passed) and read_clear (30 passed); SIGNOFF OPEN adm_1200 (26 passed; open: bench, coverage, mutants, gatesim, all from run apb at the bench's 1 ps precision); own checks 7 of 7, 8 of 8, 10 of 10; 1.0 and 1.1 match their manifests; grade layout equal to g_a10; about 2 h 26 min; runs/release_2.0.rst"
release_2.0,signoff run signoff/adm_1200.toml --release on the grade's layout of clean-2.0,signoff,10.2,0.0,6.4,,0,7091.4,"SIGNOFF FAIL (27 passed; failed: bench, coverage, mutants, gatesim); record 43 of 43; not signed off; hand-off manifest runs/release_2.0_manifest.txt"
drc_g,signoff run signoff/adm_1200.toml --only drc --seed 1 to 6 on the grade's layout (g_a10 equal to clean-2.0),drc,,,,,0,,"every seed passed; with the default draw 155 of 280 windows covered (55.4%), new windows per seed 34, 19, 17, 16, 6, 7"
bench_fine_bad,scripts/bench_fine.sh on the 1.0 RTL with the grade's bench (as make bench-fine-1200-bad builds it) at 947213e,bench,,,,,,,"the check fails as it must: 9 of 12 runs fail at 0.833 ns, the drop-counter reads returning counts that were never cleared"
bench_832,signoff run signoff/adm_1200.toml --only bench at 29d46bd: the locked 1.1 bench on the grade's sources at +period_ns=0.832 (its own 1 ps precision),bench,,,,,,,"all 12 runs pass, run apb included (16 of 17 items; the 17th was the stale pending row of run apb, now removed); uniform 3.891, distinct 4.00, hot queue 3.967, two hot queues 3.424, latency 14 cycles"
g_832,make adm-1200 NUM_THREADS=8 at 29d46bd (the grade's scripts unchanged but for the period),final,10.6,0.0,7.3,,,,"flow's own figures at 7_final: func SS setup +10.6 ps, hold FF +7.3 ps, SS +25.6; shift +483.0 / +7.5 ps; 39,390 synthesized cells (19.7% SLVT); placed +14.8 ps; after the tree -6.4 ps before repair and +0.3 after it; 57% utilization at final; synthesis to views in about 12 minutes"
own_g832,make own-checks-1200 NUM_THREADS=8 on the layout of g_832 (byte for byte the layout of the clean run clean-2.0b),own checks,,,,,,,"10 of 10: scan 8 chains of 8479 flops, xcheck, SLVT 21.95% of 52175 standard cells with fill, idle 1.417 of 29.604 mW (4.79%) at 0.832 ns, floorplan, views of both modes, LEF against the DEF and against 1.1, loop check (615 write-data pins within 100 ps of setup, none with a delay cell on its worst setup path)"
fn_g832,signoff run signoff/adm_1200.toml --only gatesim coverage mutants on the layout of g_832,function,,,,,,,"gatesim 24 of 24, coverage 3 of 3 (99.70% of lines, 98.21% of branches), mutants 28 of 30 and 19 of 20 (survivors 5, 11, 96)"
ci_s6a,d218d67 in a fresh clone under env -i with only PATH and an empty HOME,ci,,,,,,,"invocation fault: env -i also dropped FLOW_HOME, so synthesis could not find the kit and the flow steps failed in seconds; stopped and run again as ci_s6"
ci_s6,d218d67 (the tree of 7db4a71 but for runs/signoff.csv; the record commit was later put under it) in a fresh clone with an empty HOME; CI_JOBS=2 CI_FLOW_THREADS=3 beside the clean-checkout run,ci,,,,,,,"8 of 8 steps passed in 20 minutes: 1.0 function 1194 s, patch 0 s, 1.1 function with mutants 1197 s, 1.0 flow 632 s, equivalence 24 s, floorplan bad inputs 9 s, grade flow through placement at 0.832 ns with floorplan check and early sign-off 618 s, grade equivalence 28 s"
clean-2.0b,make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record in a fresh clone of 901f92a with an empty build folder,signoff,12.5,0.0,6.4,,0,7218.0,"SIGNOFF PASS adm (29 passed), read_clear (30 passed) and adm_1200 (30 passed); own checks 7 of 7, 8 of 8, 10 of 10; record committed in the clone as aa71f6b (1.0 and 1.1 records unchanged); 1.0 matches runs/release_1.0_rebuild_manifest.txt 14 of 14 and 1.1 runs/release_1.1_manifest.txt 17 of 17; grade layout equal to g_832; 04:41 to 06:59; runs/release_2.0.rst"
release_2.0b,signoff run signoff/adm_1200.toml --release on the grade's layout of clean-2.0b at aa71f6b,signoff,12.5,0.0,6.4,,0,7218.0,"SIGNOFF PASS, 31 passed, nothing open, record 43 of 43; setup func SS/TT/FF +12.5/+151.3/+205.3 ps, shift +489.5/+594.4/+648.3; hold func +25.3/+13.0/+6.4, shift +25.3/+13.0/+7.1; coverage 99.70%/98.21%; mutants 28 of 30, 19 of 20; IR 1.75%; 07:09 to 07:52"
handoff_2.0b,make handoff-1200 in the clean-2.0b clone at aa71f6b; then make handoff-1200 MANIFEST=runs/release_2.0_manifest.txt on the working build of g_832,handoff,,,,,,,"17 files gathered under runs/release_2.0_manifest.txt; the working build matched all 17, database included"
drc_g832,signoff run signoff/adm_1200.toml --only drc --seed 1 to 10 on the grade's layout of g_832 (equal to clean-2.0b),drc,,,,,0,,"every seed passed; with the release run's default draw 184 of 280 windows covered (65.7%), new windows per seed 36, 21, 14, 16, 6, 8, 10, 9, 2, 6"
rebuild_g832,make adm-1200 NUM_THREADS=8 at 0dec10d on a replaced machine with an empty build folder; then make handoff-1200 MANIFEST=runs/release_2.0_manifest.txt,handoff,,,,,,,"synthesis to views in about 6 minutes; all 17 files of the release 2.0 manifest matched, database and GDS included"
drc_g832b,signoff run signoff/adm_1200.toml --only drc (default draw) and --seed 11 to 23 on the layout of rebuild_g832,drc,,,,,0,,"every run passed; the default draw covered the same 56 windows as in drc_g832; make drc-coverage-1200 (the 184 windows of drc_g832 from runs/drc_grade_not_covered_seeds1-10.txt) gives 217 of 280 windows (77.5%), 63 never checked, new windows per seed 5, 2, 6, 3, 3, 2, 1, 3, 0, 1, 1, 4, 2; make drc-coverage-bad fails on an unreadable window as it must"
g21_a11,gates on the register tree with -latency_as_skew and pin latencies of -40 and -100 ps (working tree above 03f60dc),cts,,,-31.7,,,,"the builder ignored a latency on a pin behind a gate: both runs gave one tree, register files 15 to 50 ps after their launching registers at SS; branch repair 4,052 cells, end padding 62"
g21_a12,gates off the tree and hung three levels above the nearest register's leaf,cts,-88.9,,-245.6,,,,"16 gate pins and up to 200 um of wire on an upper net: far register files at 403 ps at SS, their launching registers at 353 ps; stopped after the tree"
g21_a13,a buffer at each row gate for that row's register-file gates; row trees built with -clk_nets,cts,-17.0,,-50.2,,,,"with the gates seen by the register tree: skew 47 ps, row gates cloned, branch repair 2,520 cells; with the gates off it: row trees 104 to 162 ps, hold -50.2 ps, branch repair 7,660 cells; not routed"
g21_a14,gates on the register tree without clones; launching registers' leaves later by one BUFx4 a 12 ps step (769 registers on 141 leaves with 191 buffers),final,9.1,,7.6,,,,"branch repair 285 and end padding 432 after the tree; flow's figures at 7_final; worst class flow-bank read into res_count (179 ends under +20 ps)"
g21_a15,attempt 14 and a later step for 164 registers (30 leaves) that capture read data with under 60 ps of setup after the tree,final,17.2,,7.6,,,,"branch 295 and end 493 cells; 10,412 SLVT of 47,692 cells; flow's figures at 7_final"
g21_a16,attempt 15 and the Vt stage after the hold ECO (make adm-1200 NUM_THREADS=8 at the tree of 36d61c5),final,18.6,0.0,7.6,,,,"the 2.1 layout: 7,291 SLVT cells back to LVT, 3,121 of 47,692 (6.54%) left; flow's figures at 7_final, hold SS +27.2"
so_power_g832,signoff run signoff/adm_1200.toml --only power on the 2.0 layout (g_832),power,,,,,,,"232.7 mW; by class (make power-classes-1200): register-file clock pins 155.2, the specification's 1.8 mW a register file 43.2, registers 15.8, logic 7.3, clock tree 7.0 mW; 130.3 mW expected with each pin clocked only while its enable is high"
so_power_a9,signoff run signoff/adm_1200.toml --only power on the layout of attempt 15,power,,,,,,,"130.08 mW; register-file clock pins 52.8 mW"
so_part_a16,"signoff run signoff/adm_1200.toml --only (22 checks, not bench, coverage, mutants, gatesim, drc, lvs, rebuilt, lock, record) on the layout of g21_a16",signoff,13.4,0.0,7.4,,0,6893.4,"20 passed; frozen failed for want of the 1.1 layout in the working build, goals for want of the bench's figures; power 129.73 mW, IR 1.10%, clock slew 33.7 ps, skew 97.6 ps, setup shift +426.1 ps, hold SS +26.7 ps"
own_a16,make own-checks-1200 on the layout of g21_a16,own checks,,,,,,,"12 of 12: scan 8 chains of 8479 flops, xcheck, SLVT 3,121 of 47,692 (6.54%), idle 1.298 of 29.077 mW (4.46%), floorplan, views of both modes, LEF against the DEF and against 1.1, loop check, register-file gates on the netlist and on the database"
rebuild_r20,"git worktree of aa71f6b (release 2.0), make adm-1200 NUM_THREADS=8, make handoff-1200 MANIFEST=runs/release_2.0_manifest.txt of the current tree",handoff,10.6,,7.3,,,,"all 17 files matched; NUM_THREADS=6 gave another layout (16 of 17 differ), and the manifest at aa71f6b itself is that of the 0.833 ns attempt clean-2.0"
ci_s7,bcec866 in a fresh clone with an empty HOME; CI_JOBS=2 CI_FLOW_THREADS=3 beside the clean-checkout run,ci,,,,,,,"12 of 12 steps passed in 9 minutes 13 s, the grade's flow through placement with the register-file clock gates (229 s), its equivalence with the gates and the bad cases, and both gate checks on the placed layout with their bad cases"
clean-2.1,make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record in a fresh clone of bcec866 with an empty build folder,signoff,13.4,0.0,7.4,,0,6893.4,"SIGNOFF PASS adm (29 passed), read_clear (30 passed) and adm_1200 (30 passed, goals 9 of 9); own checks 7 of 7, 8 of 8, 13 of 13; 20:47 to 22:15; record committed in the clone as 24e4a60 (1.0 and 1.1 records unchanged); 1.0 matches runs/release_1.0_rebuild_manifest.txt 14 of 14 and 1.1 runs/release_1.1_manifest.txt 17 of 17; the grade's layout equals that of g21_a16 byte for byte"
release_2.1,signoff run signoff/adm_1200.toml --release -j 8 on the grade's layout of clean-2.1 at 24e4a60,signoff,13.4,0.0,7.4,,0,6893.4,"SIGNOFF PASS, 31 passed, nothing open, record 43 of 43; setup func SS/TT/FF +13.4/+131.2/+195.9 ps, shift +426.1/+553.2/+622.4; hold func and shift +26.7/+14.0/+7.4; power 129.73 mW; IR 1.10%; mutants 28 of 30 (survivors 3, 6) and 19 of 20 (96); 22:16 to 22:48"
handoff_2.1,make handoff-1200 in the clean-2.1 clone at 24e4a60; then make handoff-1200 MANIFEST=runs/release_2.1_manifest.txt on the working build of g21_a16,handoff,,,,,,,"17 files gathered under runs/release_2.1_manifest.txt; the working build matched all 17, database and GDS included"
drc_21,signoff run signoff/adm_1200.toml --only drc (default draw) and --seed 1 to 16 -j 2 on the layout of g21_a16 (equal to clean-2.1),drc,,,,,0,,"every run passed, 919 to 1,346 s each, three at a time beside the clean-checkout and release runs; make drc-coverage-1200: default and seeds 1 to 10 cover 181 of 280 windows (64.6%), seeds 1 to 16 cover 203 (72.5%); 77 never checked"
b22_cov,"signoff run --only lock,design,bench,coverage -j 4 of signoff/adm.toml, read_clear.toml and adm_1200.toml on the release 2.2 bench at 7ef2fa5 (tb, eco, rtl and signoff equal to d03452d)",bench,,,,,,,"PASS on all three; coverage 1.0 100% and 99.09% (217 of 219), 1.1 100% and 99.55% (223 of 224), grade 99.70% (662 of 664) and 98.66% (221 of 224); every workload figure equal to clean-2.1's; grade distinct_gdesc_per_s 4.808"
b22_mut,signoff run --only mutants -j 4 of the three configurations on the bench of b22_cov,mutants,,,,,,,"PASS on all three, 29 of 30 and 19 of 20 each; survivors 1.0 5 and 95, 1.1 5 and 96, grade 6 and 96; grade mutant 3 caught by +test=threshold through the register-file gate check"
b22_periods,"the grade's bench as the sign-off builds it, with the register-file gate check, every test at 0.832, 0.833, 0.834, 0.836, 0.9 and 1.0 ns",bench,,,,,,,"12 of 12 at every period; distinct_gdesc_per_s 4.808, 4.796, 4.796, 4.785, 4.444, 4.000; 0.833 ns runs as 0.834 ns in steps of 1 ps"
b22_bad,make bench-bad at 8660476 (one case at a time),bench,,,,,,,"14 of 14 bad cases failed with their own check's message, 1,885 s"
drc_21b,signoff run signoff/adm_1200.toml --only drc --seed 17 to 24 -j 2 on the working build's grade layout (matches runs/release_2.1_manifest.txt),drc,,,,,0,,"every seed passed, 965 to 1,116 s each; make drc-coverage-1200 from runs/drc_21_not_covered_seeds1-16.txt: 219 of 280 windows (78.2%), new windows per seed 1, 4, 1, 1, 1, 4, 3, 1; 61 never checked"
ci_s8a,5713ddb in a fresh clone with an empty HOME (stopped),ci,,,,,,,"flow_1200 and regfile_gates_1200 failed at once: makes side by side removed each other's new content key (build/read_clear/0_src.key.new); fixed in 4797786, which writes each key through a file of its own make; run stopped"
ci_s8,d03452d in a fresh clone with an empty HOME; CI_JOBS=4 CI_FLOW_THREADS=4 and two bad cases at a time beside two DRC runs,ci,,,,,,,"15 of 15 steps passed in 18 minutes 14 s; longest the bench's bad cases (1,093 s), the 1.1 bench with coverage and mutants (609 s) and the grade's (582 s)"
clean-2.2,make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record in a fresh clone of d03452d with an empty build folder,signoff,13.4,0.0,7.4,,0,6893.4,"SIGNOFF PASS adm (29 passed), read_clear (30 passed) and adm_1200 (30 passed, goals 9 of 9, bench_distinct_gdesc_per_s 4.808); own checks 7 of 7, 8 of 8, 13 of 13; 04:13 to 05:20; coverage grade 99.70% and 98.66%; mutants 29 of 30 and 19 of 20 on each; bench figures equal on the RTL and both netlists; record committed in the clone as cc81350 with the worst-path records of make paths and make paths-1200"
handoff_2.2,"make handoff, handoff-eco and handoff-1200 in the clean-2.2 clone with MANIFEST=runs/release_1.0_rebuild_manifest.txt, release_1.1_manifest.txt and release_2.1_manifest.txt",handoff,,,,,,,"all 14, 17 and 17 files matched, databases and GDS included"
release_2.2,signoff run signoff/adm_1200.toml --release -j 8 on the grade's layout of clean-2.2 at cc81350,signoff,13.4,0.0,7.4,,0,6893.4,"SIGNOFF PASS, 31 passed, nothing open, record 43 of 43; setup func SS/TT/FF +13.4/+131.2/+195.9 ps, shift +426.1/+553.2/+622.4; hold +26.7/+14.0/+7.4 in both modes; power 129.73 mW; IR 1.10%; coverage 99.70% and 98.66%; mutants 29 of 30 (survivor 6) and 19 of 20 (96); bench_distinct_gdesc_per_s 4.808; 05:21 to 05:40"
b22b_bad,make bench-bad BENCH_BAD_JOBS=3 at 6d5b7dd (the three acknowledge-window cases added),bench,,,,,,,"17 of 17 bad cases failed with their own check's message, 25 minutes 14 s beside DRC runs; an unchanged copy with +test=reset_core passed the bench check (5 of 5 items)"
b22b_status,"signoff run --only bench -j 4 of signoff/adm.toml, read_clear.toml and adm_1200.toml at 89d3068 (the STATUS placement check added), one at a time",bench,,,,,,,"PASS on all three (16 of 16 items each, 225, 250 and 258 s); every bench figure equal to runs/signoff.csv; make bench-bad-status-access-late failed as it must (230 s); the grade's reset_core also passed at 1.0 and 0.9 ns"
drc_21c,signoff run signoff/adm_1200.toml --only drc --seed 25 to 30 -j 2 on a working build of the grade rebuilt by make adm-1200 and matching runs/release_2.1_manifest.txt (17 of 17),drc,,,,,0,,"every seed passed, 1,996 to 2,482 s each, three at a time; make drc-coverage-1200 from runs/drc_21_not_covered_seeds1-24.txt: 224 of 280 windows (80.0%), new windows per seed 1, 2, 1, 1, 0, 0; 56 never checked"
ci_s9a,d790ccf in a fresh clone with an empty HOME; bad cases four at a time beside three DRC runs,ci,,,,,,,"15 of 15 steps passed in 1,750 s (29 minutes), over the 20-minute aim; the bench groups took 1,268 to 1,295 s and the 18 bad cases 1,749 s"
ci_s9b,1fcd9a0 in a fresh clone with an empty HOME; bad cases three at a time with nothing else running,ci,,,,,,,"15 of 15 steps passed in 1,643 s (27 minutes), over the 20-minute aim; make bench-bad 18 of 18 in 1,642 s (226 to 321 s a case), the bench groups 911 to 976 s"
b22b_sim,make bench-bad-sim at c093380 (working tree),bench,,,,,,,"first run 17 passed, 1 failed (the open-gate case looked for BENCH FAIL, which the simulator does not print there); after the fix 18 of 18 in 39 s, the unchanged runs of reset_core, reset_apb, apb (0.832 and 0.833 ns) and workload passing first"
ci_s9,f5ab662 in a fresh clone with an empty HOME; the bad cases in the simulator; beside the clean-2.2b run at 8 threads,ci,,,,,,,"15 of 15 steps passed in 832 s (13 minutes 52 s); longest the grade's bench with coverage and mutants (831 s) and the 1.0 and 1.1 benches (822 and 823 s); make bench-bad-sim 65 s"
clean-2.2b,make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record in a fresh clone of 7b2c938 (the final bench) with an empty build folder,signoff,13.4,0.0,7.4,,0,6893.4,"SIGNOFF PASS adm (29 passed), read_clear (30 passed) and adm_1200 (30 passed); own checks 7 of 7, 8 of 8, 13 of 13; 08:00 to 10:29 beside ci_s9; runs/signoff.csv unchanged; coverage as clean-2.2; grade mutants 29 of 30 and 19 of 20; 1.0 and 1.1 28 of 30 (survivors 5 and 11) and 19 of 20"
handoff_2.2b,"make handoff, handoff-eco and handoff-1200 in the clean-2.2b clone against runs/release_1.0_rebuild_manifest.txt, release_1.1_manifest.txt and release_2.1_manifest.txt",handoff,,,,,,,"all 14, 17 and 17 files matched"
release_2.2b,signoff run signoff/adm_1200.toml --release -j 8 on the grade's layout of clean-2.2b at 7b2c938,signoff,13.4,0.0,7.4,,0,6893.4,"SIGNOFF PASS, 31 passed, nothing open, goals 9 of 9, record 43 of 43; 10:32 to 11:27 (3,309 s)"
b22c_place,"make bench-bad-sim at 765cfca; reset_core at 1.0 ns in the simulator on the benches of ad11157 and 765cfca with tests/cases/status_access_after_sample.sed; tests/cases/drop_edge_ideal_period.sed on all twelve runs at 0.833 ns",bench,,,,,,,"20 of 20 in 50 s, after the unchanged reset_core at 0.832, 0.833 and 1.0 ns passed; the sed fails the 765cfca bench at 1.0 ns (setup phase 2 pclk edges after desc_ready rose) and passes at 0.832 ns; it finds no line in the ad11157 bench, whose read already starts after the sample, and that bench passes reset_core at 1.0 ns; the ideal-period sed fails apb and reset_core only"
b22c_bench_adm,signoff run signoff/adm.toml --only bench --out build/so_adm -j 4 at 869aba0,bench,,,,,,,"PASS bench, 16 of 16 items, 210 s (212 s wall); the STATUS read after the core reset starts at 2147.5 ns, on desc_ready's rise"
b22c_bench_read_clear,signoff run signoff/read_clear.toml --only bench --out build/so_read_clear -j 4 at 869aba0 after make read-clear-src,bench,,,,,,,"PASS bench, 16 of 16 items, 284 s (287 s wall)"
b22c_bench_1200,signoff run signoff/adm_1200.toml --only bench --out build/so_adm_1200 -j 4 at 765cfca after make grade-src,bench,,,,,,,"PASS bench, 16 of 16 items, 219 s (222 s wall)"
b22c_bad,"make bench-bad-status-access-after-sample, bench-bad-drop-edge-ideal-period-reset-core and bench-bad-status-access-late at 765cfca",bench,,,,,,,"each passed, failing the bench with its message through the sign-off's bench check, in 219, 214 and 251 s; the other 17 cases of make bench-bad were not rerun"
ci_s10a,ad11157 in a fresh clone with an empty HOME on a replaced machine (build folder and tool caches empty),ci,,,,,,,"15 of 15 steps passed in 869 s (14 minutes 29 s), alone on the machine; make bench-bad-sim 18 of 18 in 60 s"
layouts_2.2c,"make final read-clear adm-1200 NUM_THREADS=8 in an empty working build on the replaced machine, then make handoff, handoff-eco and handoff-1200 against runs/release_1.0_rebuild_manifest.txt, release_1.1_manifest.txt and release_2.1_manifest.txt",handoff,,,,,,,"the three layouts in 19 minutes 49 s; all 14, 17 and 17 files matched"
drc_21d,signoff run signoff/adm_1200.toml --only drc --seed 31 to 39 -j 2 on the layouts_2.2c build of the grade,drc,,,,,0,,"every seed passed, 1,866 to 2,105 s each, two or three at a time; make drc-coverage-1200 from runs/drc_21_not_covered_seeds1-30.txt: 235 of 280 windows (83.9%), new windows per seed 2, 2, 2, 1, 1, 2, 0, 0, 1; 45 never checked (runs/drc_21_not_covered_seeds1-39.txt)"
b22c_bad_all,make bench-bad at 3590188 in the layouts_2.2c working build (three cases at a time) beside clean-2.2c,bench,,,,,,,"20 of 20 cases failed the sign-off's bench check with their own check's message, in 31 minutes 3 s"
clean-2.2c,make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record in a fresh clone of 3590188 with an empty build folder on the replaced machine,signoff,13.4,0.0,7.4,,0,6893.4,"SIGNOFF PASS adm (29 passed), read_clear (30 passed) and adm_1200 (30 passed); own checks 7 of 7, 8 of 8, 13 of 13; 12:47 to 15:14 (8,873 s) beside ci_s10, b22c_bad_all and DRC seeds; runs/signoff.csv unchanged; coverage as clean-2.2b; mutants 28 of 30 and 19 of 20 on all three (survivors 5, 11, 95 on 1.0; 5, 11, 96 on 1.1; 6, 11, 96 on the grade)"
handoff_2.2c,"make handoff, handoff-eco and handoff-1200 in the clean-2.2c clone against runs/release_1.0_rebuild_manifest.txt, release_1.1_manifest.txt and release_2.1_manifest.txt",handoff,,,,,,,"all 14, 17 and 17 files matched"
ci_s10,3590188 in a fresh clone with an empty HOME; beside the clean-2.2c run at 8 threads,ci,,,,,,,"15 of 15 steps passed in 1,028 s (17 minutes 8 s); longest the 1.1 bench with coverage and mutants (1,027 s); make bench-bad-sim 20 of 20 in 96 s"
release_2.2c,signoff run signoff/adm_1200.toml --release -j 8 on the grade's layout of clean-2.2c at 3590188,signoff,13.4,0.0,7.4,,0,6893.4,"SIGNOFF PASS, 31 passed, nothing open, goals 9 of 9, record 43 of 43; 15:23 to 16:19 (3,359 s); power 129.73 mW, IR 1.10%, coverage 99.70% and 98.66%, mutants 28 of 30 (survivors 6 and 11) and 19 of 20 (96), frames a second 4.808 G"
layouts_2.3,"make final read-clear adm-1200 NUM_THREADS=8 in an empty working build on a replaced machine, then make handoff, handoff-eco and handoff-1200 against runs/release_1.0_rebuild_manifest.txt, release_1.1_manifest.txt and release_2.1_manifest.txt",handoff,,,,,,,"the three start layouts in 11 minutes 5 s; all 14, 17 and 17 files matched, after the 1.0 and 1.1 stages that a 4-thread ECO build had begun to remake were built again at 8 threads"
bridge_a,"make adm_bridge, read_clear_bridge and adm_1200_bridge NUM_THREADS=8 at 4705404's scripts without the delay cell",route,25.5,,-3.1,,,,"4 gates and 13 nets on each; hold at FF missed on apb_sel into p_state[1] by 0.6 ps (1.0, 1.1) and 3.1 ps (grade), and the repair stage put in 6, 7 and 34 hold buffers; replaced by a delay cell in the ECO"
bridge_b,make adm_bridge read_clear_bridge adm_1200_bridge NUM_THREADS=8 at 4705404,final,18.6,,7.5,,,,"5 cells and 14 nets on each level, no start cell moved or resized, no repair; router's view setup +25.5/+25.5/+18.6 ps, hold at FF +7.5/+7.5/+7.6 ps, as the starts; views committed as d4c7058"
so_quick_1200,"signoff run signoff/adm_1200_bridge.toml --only frozen,equiv,rtl,slack,electrical,routing,antenna,structure,crossings at 4705404",signoff,13.4,,7.4,,,,"8 passed, antenna not applicable: the netlist proved equal to the repaired RTL, frozen 6 of 6"
so_pre_1200,signoff run signoff/adm_1200_bridge.toml -j 8 at d4c7058 with the release 2.2 bench,signoff,13.4,0.0,7.4,,0,6893.8,"30 passed, failed: record only (no row yet for the new level); power 129.73 mW; own checks 13 of 13 (make own-checks-adm_1200_bridge)"
so_bench_1200,"signoff run signoff/adm_1200_bridge.toml --only lock,design,bench,gatesim,coverage,mutants,goals -j 8 at 5afaf7e, the new bench",signoff,,,,,,,"bench 16 of 16, gatesim 24 of 24 (2,114 s), coverage and mutants passed (grade survivors 6 and 96); goals could not be judged without the layout checks (an error of the --only choice); distinct_rate 3.966, fixed_bank_gdesc_per_s 4.764"
bench_bad_sim_2.3,make bench-bad-sim at 5afaf7e in the working build,bench,,,,,,,"22 of 22 after ack_window_ack_kept.sed was made to clear an acknowledge that was never set; before that 21 of 22"
ci_s11a,a187de3 in a fresh clone with an empty HOME; beside the clean-2.3 run at 8 threads,ci,,,,,,,"16 of 16 steps passed in 2,207 s (36 minutes 47 s), but the script failed on its count of 15 steps, which the new step that makes the repaired sources raised to 16 (fixed in 3af3d05); longest the 1.1 and grade benches with coverage and mutants (2,206 and 2,170 s); make bench-bad-sim 22 of 22 in 48 s"
b23_bad_new,make bench-bad-bridge-drain-precedence and bench-bad-fixed-bank-sweep-often at 3af3d05 in the working build beside clean-2.3,bench,,,,,,,"both failed the sign-off's bench check with their own check's message (EPOCH_LEN reads 259 ..., expected 1024; fixed-bank rate 3.9243 below 3.9414), in 638 and 710 s"
clean-2.3,make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record in a fresh clone of a187de3 with an empty build folder,signoff,13.4,0.0,7.4,,0,6893.8,"SIGNOFF OPEN adm_bridge, read_clear_bridge and adm_1200_bridge (29 passed each; open: goals, bench_distinct_rate 3.966 against 4.0, pending); own checks 8 of 8, 8 of 8, 13 of 13; 02:51 to 04:59 (7,701 s); ECO goals 5 cells, 0 moved, 14 nets on each; grade: power 129.73 mW, IR 1.10%, coverage 99.70%/98.67%, mutants 29/30 and 19/20 (survivors 6, 96), frames a second 4.764 G; 1.0 and 1.1 repaired: setup +30.2 ps, hold +6.5 ps; runs/signoff.csv gains the three levels"
handoff_2.3,"make handoff, handoff-eco, handoff-1200 and handoff-LEVEL of the three repaired layouts in the clean-2.3 clone",handoff,,,,,,,"the start layouts matched 14/14, 17/17 and 17/17; each repaired hand-off equal file for file to the working build's (manifests committed as runs/release_2.3_*_manifest.txt)"
ci_s11,8dd1f17 in a fresh clone with an empty HOME; make bench beside it for 6 minutes,ci,,,,,,,"16 of 16 steps passed in 2,358 s (39 minutes 18 s); 1.0 bench with coverage and mutants 847 s, 1.1 2,339 s, grade 2,354 s, mostly the bench build (Vbench_adm_tb__0.cpp 11.0 MB for 1.1 and the grade, 25 minutes); make bench-bad-sim 22 of 22"
bench_2.3,make bench at 28b7a87 in the working build (the repaired 1.0 sources),bench,,,,,,,"12 of 12 runs BENCH PASS, built in 5 minutes 40 s, runs 6.7 s"
