run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
sram_grid_halo,2026-12-25,de201af-dirty,floorplan,,,,,,,,rails beside the bank macros had no via up with the sram grid halo at 1.08 um; halo 0.5 um
floorplan_sizing,2026-12-25,de201af-dirty,floorplan,,,,,,12224,45610,die 219.240 x 109.620 um from the synthesized netlist; 52.40% at the floorplan
place_first,2026-12-25,de201af-dirty,place,-100.8,-1376.7,-9.4,0,,12629,51209,south pins spread from the west corner; flt_* west of the clocks
place_south_pins,2026-12-25,de201af-dirty,place,15.9,0.0,-9.4,0,,12640,51230,south pins packed from the clocks outwards; flt_* with ahb_* east
place_current,2026-12-25,de201af-dirty,place,27.6,0.0,-9.4,0,,12687,51365,later netlist (12590 registers); die 219.780 x 109.890 um at 52.37%; no flow change
synth_utlb4,2026-12-25,de201af-dirty,synthesis,-2,,,,,10562,39307,trial at UTLB_ENTRIES 4; 11643 registers; slack is synthesis's layout estimate; SLVT 2.5% of cells
synth_utlb8,2026-12-25,de201af-dirty,synthesis,-4,,,,,11172,43140,trial at UTLB_ENTRIES 8 (the RTL default); 12783 registers; SLVT 3.0% of cells
synth_utlb16,2026-12-25,de201af-dirty,synthesis,-8,,,,,12420,51328,trial at UTLB_ENTRIES 16; 15059 registers; SLVT 3.4% of cells; about 52200 cells after scan insertion
synth_utlb14,2026-12-25,8cd6329-dirty,synthesis,-4,,,,,12241,50333,RTL default of 14 entries; 14200 registers; SLVT 3.0% of cells; about 51200 cells after scan insertion
scan_groups,2026-12-25,3e9af10-dirty,place,32.2,0.0,-10.2,,,14105,,groups 3611/3503/3488/3598 (25.43/24.67/24.56/25.34%); 24 chains of 581 to 602 (1.036); 244 clock gates copied; 13 clusters moved; 12x6 tiles
cts_bus_hold,2026-12-25,3e9af10-dirty,cts,4.6,0.0,-75.9,,,14619,,repair cells joined the pass-through fence and bus-input hold was left; fences opened to repair cells; hold then +15.1 at SS and +5.2 at FF
route_delay_cells_lost,2026-12-25,3e9af10-dirty,route,16.2,0.0,3.7,0,0,14893,62979,first routed layout; stagger 119.1/110.4/72.9 ps at SS: timing-driven placement had removed the delay cells; skew 65.9 ps at SS
route_cells_kept,2026-12-25,3e9af10-dirty,route,27.5,0.0,5.7,0,0,14884,63380,delay cells kept; stagger 270.6/289.8/244.5 ps at SS; skew 102.4 ps at SS from two sram pins on one flop leaf
route_final,2026-12-25,4ab262e,route,28.7,0.0,7.8,0,0,15044,65330,extracted; global route -40.9/-272.4 ps before repair; skew 31.9/20.5 ps SS/FF; stagger SS 244.9/267.1/263.6 FF 262.7/268.2/263.7; 2.6% SLVT
electrical_fix,2026-12-25,a072928-dirty,final,18.1,0.0,6.2,0,,15134,,port buffers kept from repair; scan_en repaired at 25% slew margin after the tree and on global routes; stagger and skew pass at SS and FF
signoff_func_route_final,2026-12-25,53c964b,signoff,,,,0,0,15044,65330,whole sign-off of route_final (func workload): slack 36/36; fails electrical (SE slew 260 pins; 261 ports unbuffered), ir (4.72% against 2.4), gatesim shift (bench polarity), structure and crossings (configuration); timing audit unfinished after 65 min
signoff_struct,2026-12-25,551240c,signoff,,,,,,,,structure and crossings pass after the allowed ports and the base-write flag were listed
grid_drop_layers,2026-12-25,cdd992e,route,,,,,,,,router's static drop analysis of route_final with the sign-off's instance power (57 mW): VSS 3.48% VDD 3.26%; layer groups and grid variants in power_grid.rst
route_grid,2026-12-25,a6746c8,final,17.0,0.0,9.6,0,0,15137,,M5-M7 straps every 5.4 um and 2.0 um M8/M9 straps every 6.25 um; drop analysis 1.29% VSS 1.23% VDD; skew 55.0 ps at SS from the bank 3 way 0 sram clock
route_sram_clock,2026-12-25,7c9fcbe,final,23.8,0.0,10.2,0,0,,,sram clock buffers BUFx12f; skew 33.7/23.7 ps SS/FF; stagger SS 271.1/256.6/287.2 (third step missed)
route_delay_line,2026-12-25,fce63c2,final,18.6,0.0,8.6,0,0,15081,65340,delay lines a cell shorter; stagger SS 241.7/256.5/253.3 FF 256.4/266.3/258.1; skew 28.6/19.1 ps; 24 chains 584-608 (1.041); groups 24.71-25.68%; SLVT 2.1%
mutant_tests,2026-12-25,4c4e3e7-dirty,signoff,,,,,,,,mutants with the two new invalidate phases: all 30/30 caught; control 17/20 (92 96 106 equivalent at the ports); see mutant_tests.rst
signoff_func_final,2026-12-25,4c4e3e7,signoff,25.9,,8.8,0,0,10447,,whole sign-off of route_delay_line (func): 27 checks pass; sdc fails on the shift port budgets judged against the mean clock arrival; IR 1.39% VDD 1.21% VSS at 61.5 mW
route_shift_ports,2026-12-25,bd37a32,final,21.6,0.0,8.2,0,0,15062,65238,shift ports timed against their groups; shift hold +14.1/+10.0 ps SS/FF; stagger SS 240.8/258.3/251.8 FF 255.1/267.6/257.0; skew 27.4/21.4 ps; chains 584-608 (1.041); groups 24.71-25.68%; SLVT 2.4%; views and view check pass
route_eco,2026-12-25,df88ea8,final,21.6,0.0,8.2,0,0,,,slew ECO on the extracted routes: 4 cells resized and 8 nets routed again; no slew or capacitance over its limit at SS or FF in either mode; clocks and scan as route_shift_ports; views and view check pass
signoff_func_ir,2026-12-25,df88ea8,signoff,,,,,,,,power and ir of route_eco in the func workload: 61.5 mW; 1.39% VDD 1.21% VSS against 2.4%
signoff_shift_final,2026-12-25,df88ea8,signoff,,,,0,0,,,whole shift sign-off of route_eco: 26 checks pass (slack 36/36 electrical 13/13 DRC LVS IR 0.38%/0.33% at 22.8 mW gatesim 24/24 mutants); stopped in the timing audit of the shift ports after 100 min (sdc constrained exceptions clocks record not judged)
signoff_shift_ports,2026-12-25,23c610c,signoff,,,,0,0,,,whole shift sign-off of route_shift_ports stopped after 26 min: electrical failed on one slew (output9563/A 329.5 ps against 320 at SS; an 83 um net into an output buffer whose dont_touch kept it from repair); fixed by the ECO stage (route_eco)
audit_rate,2026-12-25,a10209e-dirty,signoff,,,,,,,,sign-off --only sdc in shift on route_eco to time the audit: 35 shift ports a minute with one group clock per port against 17 with one per group reached and 58 with the pin-referenced SDC; variant not committed
route_shift_mean,2026-12-25,557b969,final,13.4,0.0,8.9,0,0,,,layout with the shift SDC of 557b969 (means taken at the slow corner in the shift stage): hold repair moved cells and the layout was routed again; shift hold +14.4/+10.0 ps; skew 28.3/19.3 ps; stagger SS 241.2/257.1/252.7 FF 255.4/265.7/257.2; slew ECO found nothing; replaced by the 75236b5 build (route_eco again)
signoff_shift_numeric,2026-12-25,557b969,signoff,,,,0,0,,,whole shift sign-off with the shift ports as scan_clk delays moved by the group mean arrival (layout route_shift_mean: func setup +13.4 ps SS hold +8.9 ps FF); stopped after slack: output_hold/shift failed at TT (-13.3 ps; 23 endpoints) and FF (-27.7 ps tp1_req_ready; 189 of 925) with no common-path credit; electrical 13/13; form replaced by reference pins (75236b5)
signoff_shift_whole,2026-12-25,75236b5,signoff,27.1,,8.2,0,0,26708,,whole shift sign-off of route_eco (layout of 75236b5) in 7094 s: every check passed its items (slack 36/36 sdc 22 constrained 19 exceptions 3 clocks 22 electrical 13 DRC LVS IR power gatesim 24/24 coverage mutants equiv); verdict FAIL only on the five pending rows that no longer failed (removed) and on the die-area goal written as a formula over an existing figure (goals: error; fixed); figures in runs/signoff.csv
signoff_func_whole,2026-12-25,6365c54,signoff,27.1,,8.2,0,0,26708,,whole functional sign-off of route_eco in 7767 s: 24 checks pass (slack 36/36 electrical 13/13 DRC LVS IR 1.39%/1.21% at 61.5 mW against 2.4% power gatesim 24/24 coverage mutants equiv goals 8/8); sdc constrained exceptions clocks not judged: the shift-mode audit session ran past its 120-minute time-out (patience 2; it took 110 minutes in signoff_shift_whole); patience now 3; rows in signoff/pending
model_check_eco,2026-12-25,49cbf62,views,,,,,,,,Liberty models of route_eco against the netlist with its SPEF (make model-check; 35 s): input setup and hold agree within 0.01 ps but axi_arready in shift (5.9 ps at FF); every output's clock-to-output is narrower in the model than in the netlist by up to 32.7 ps func SS and 67.7 ps shift SS; rst_n hresetn scan_in setup in func 171 to 299 ps looser (max delay ignoring latency); 14906 items failed
mutant_status,2026-12-25,49cbf62-dirty,signoff,,,,,,,,sign-off --only mutants (2 jobs, 645 s) with the FAULT_STATUS phase of +test=faults: 30/30 in all modules and 18/20 in control logic; 92 caught; 96 and 106 survive as equivalent at the ports
signoff_release,2026-12-25,b6b8403,signoff,27.1,,8.2,0,0,26708,,make signoff from a clean checkout with an empty build folder (153 min on 15 cores): layout identical to route_eco; func and shift SIGNOFF PASS side by side (28 passed each; sdc 22 constrained 19 exceptions 3 clocks 22 slack 36 electrical 13 DRC LVS IR 1.39%/1.21% func 0.38%/0.33% shift; audit about 125 min per workload); own checks passed (four-state, clocks, final-check, views-check)
signoff_release_oom,2026-12-25,49cbf62,signoff,,,,,,,,make signoff --release started beside signoff_release's audits: both workloads killed by the kernel's out-of-memory killer after 414 s (python sign-off processes of 7 and 9 GB); own checks ran: model check failed as in model_check_eco
model_check_derate,2026-12-25,d1806c1,views,,,,,,,,model check with the SDC's global 5% derate carried to the model side (the models' clock-to-output arcs are nominal and their constraint arcs derated): outputs within 0.77 ps func and 1.65 ps shift; inputs within 0.01 ps except axi_arready fall at FF 5.85 ps (tolerance 5.00) in both modes; 26 max-delay-bounded inputs listed and their setup not compared; 2 items failed
signoff_release_bars,2026-12-26,d1806c1,signoff,27.1,,8.2,0,0,26708,,make signoff SIGNOFF_FLAGS=--release from a clean checkout (145 min on 15 cores): func and shift SIGNOFF PASS under the release bars (30 passed each; rebuilt 11/11; record 24/24); own checks failed only on the model check (axi_arready fall at FF 5.85 ps against 5.00 in both modes)
model_check_o2o,2026-12-26,28081d9,views,,,,,,,,make views and make model-check on route_eco's layout with the model correction: axi_arready setup raised (SS fall +3.52 ps; FF rise +3.36 and fall +5.85 ps; both modes); model check 0 failed: outputs within 0.77 ps func and 1.65 ps shift, input setup within 0.12 ps, hold within 0.01 ps; model-check-test and views-check pass
model_r3,2026-12-26,ac70757-dirty,model,,,,,,,,make model (2 threads a run, 9.5 min) with both Murphi models brought to the RTL as built (slot reservation, resumed-request register, drain rule at E2 and E3, late micro-TLB fill and clear, ready drop after a failed load): 6 current-rule runs no error (messages 1375090 states; messages_two_slots 4873116; pipeline 875676; pipeline_two_slots 3353492); 8 earlier-rule runs fail as required, 3 of them new (input register counted busy, fill keeps same page, unreserved slots for the drain deadlock)
signoff_release_1_0,2026-12-26,9cacd0f,signoff,27.1,,8.2,0,0,26708,,make signoff SIGNOFF_FLAGS=--release from a clean checkout with an empty build folder (133 min on 15 cores): layout identical to route_eco; func and shift SIGNOFF PASS under the release bars (29 passed each; rebuilt 11/11; record 24/24; lock not applicable without a reference copy beside the checkout); own checks passed, the model check with 0 failures (20 of 20 class lines)
signoff_lock_1_0,2026-12-26,9cacd0f,signoff,,,,,,,,signoff run --only lock in both workloads in a checkout of 9cacd0f with the reference copy of the locked limits beside it: lock 2 of 2 passed in each
ci_1_0,2026-12-26,6baabd3,ci,,,,,,,,clean clone of v1.0 (6baabd3): .ci/run with an empty HOME passed in 588 s (bench checks, synthesis, placement and its checks, equivalence, early sign-off, every bad-input case including the model correction's)
model_o2o_slew,2026-12-26,31ee4cf,views,,,,,,,,one-off netlist session (func FF, the model check's boundary) with set_input_transition 0 to 160 ps on axi_arready: the raised setup tables within 0.03 ps of the netlist at every input slew (clock slew 0); clock-slew axis and SS not compared
model_o2o_cause,2026-12-26,2f7802e,views,,,,,,,,one-off netlist sessions (func and shift at SS and FF; the model check's boundary) with the FAx1 CON to SN arcs disabled: axi_arready's setup slack became exactly the model's (FF 915.28/917.75 ps against 911.92/911.90 with the arcs); no other input changed; the router's model writer unchanged by sta_dynamic_loop_breaking or a second scene
model_sta_standin,2026-12-26,2f7802e,views,,,,,,,,failed: OpenSTA's write_timing_model (func FF, 3 min) wrote scalar constraints; the model check failed every port (input setup up to 23.6 ps, hold 25.5 ps, outputs up to 28.8 ps); not looked into further, not used
ci_review,2026-12-26,29c59e6,ci,,,,,,,,clean clone of 29c59e6 (after the shared model-text edits): .ci/run with an empty HOME passed in 595 s
model_abort_ctx,2026-12-26,f5483e3,model,,,,,,,,make model with ABORT_CTX in the message model (teardown runs): 8 current-rule runs no error (messages_abort_ctx 2.37M states and messages_abort_ctx_two_slots 4.39M states among them); messages_late_park stops at the E1 case; 10 earlier-rule runs fail as required (new: messages_single_abort_ctx and messages_inv_ctx_first); 15.5 min on 2 threads a run
eco_abort_ctx,2026-12-26,b3cee3d,eco,21.6,0.0,8.2,0,0,,65239,ECO of release 1.1 on route_eco's database (flow extraction; worst paths are 1.0's): 24 cells added and 12 removed; first placement at the centre of all net pins gave -134.8 ps at SS routed and +4.3 ps after sizing the added cells; drivers-and-loads placement gave -73.4 ps and +21.6 ps; ECO paths 31.7 ps setup at SS and 58.9 ps hold at FF; equivalence with the patched synthesis proved
eco_trial_abort_ctx,2026-12-26,3f0d58a,eco,21.6,0.0,8.2,0,0,,65239,trial round on a clean clone with an empty build folder (508 s): 1.0 rebuilt with route_eco's stamps; ECO DEF and netlist equal to eco_abort_ctx's byte for byte; frozen passed with cells added 24 removed 12 resized 0 moved 0 nets rerouted 98; goals set from it
model_check_1_1,2026-12-26,b3cee3d,views,,,,,,,,make views-check model-check on the release 1.1 views: view check 0 failed; model check 0 failed (20 of 20 class lines; outputs within 0.77 ps func and 1.65 ps shift; input setup within 0.12 ps; hold within 0.01 ps); LEF pin order and scan map equal to 1.0's
clock_checks_1_1,2026-12-26,2ef89ad,checks,,,,,,,,make clock-checks on the ECO database: insertion means SS 360.4/361.3/358.9/362.2 ps (1.0 360.3/361.2/358.9/362.2), skew 27.4 ps SS and 21.1 ps FF (1.0 27.4 and 21.4), hclk 223.7/127.7 ps as 1.0, stagger steps within 0.1 ps of 1.0's; every figure within 1 ps of 1.0's
ci_1_1_pre,2026-12-26,2ef89ad,ci,,,,,,,,clean clone of 2ef89ad: .ci/run with an empty HOME passed in 1047 s beside a sign-off run in its audit phase (bench checks of 1.0 and of the patched copy, flow through placement, equivalence, early sign-off, bad-input cases)
config_1_0_check,2026-12-26,2ef89ad,signoff,,,,,,,,signoff run signoff/sandpiper_tlb.toml --only lock,design,rebuilt,size,placement,frozen after the design part moved to signoff/design.toml: lock 3/3, rebuilt 11/11 against views/, design, size, placement pass
signoff_record_1_1,2026-12-26,92a87b4,signoff,26.9,0.0,8.2,0,0,10429.5,65239,make signoff (--record) of the ECO configuration on the ECO database: SIGNOFF PASS in both workloads (30 passed each incl. lock frozen goals; record not applicable as it wrote the rows); 7754 s; own checks pass; power 61.51/22.84 mW; drop func 1.39/1.21% shift 0.38/0.33%
ci_1_1,2026-12-26,7ade5b8,ci,,,,,,,,clean clone of 7ade5b8 (the release 1.1 commit): .ci/run with an empty HOME passed in 1241 s beside the release run's timing audit (bench checks of 1.0 and of the patched copy, flow through placement, equivalence, early sign-off, bad-input cases)
signoff_release_1_1,2026-12-26,7ade5b8,signoff,26.9,0.0,8.2,0,0,10429.5,65239,make signoff SIGNOFF_FLAGS=--release from a clean checkout of 7ade5b8 (tag v1.1) beside the locked files: 1.0 and the ECO rebuilt byte for byte; SIGNOFF PASS in both workloads (31 passed each incl. lock frozen goals record); own checks pass; 9929 s; checkout left clean
mtlb_replacement,2026-12-26,3f08482-dirty,model,,,,,,,,make replacement replacement-test replacement-cost: the main-TLB victim as built against invalid-first with one LRU bit a set; replay of 4 random-test traces against the RTL with no disagreement; 8 to 19% fewer walks with (b) on BVH-like streams; no difference beyond seed spread on the random test; (b) costs 512 flops and about 529 um2
gds_date,2026-12-26,c23299b,final,,,,,,,,GDS library and cell records written with the release commit's date: the rebuilt 1.0 and 1.1 GDS differ from the earlier builds only in the 266 date records; DEF/database/netlist unchanged; two writes and a clean rebuild give the same SHA-256 (1.0 a8ebe474..., 1.1 2364ec9b...)
seeds_30,2026-12-26,ce06d49,bench,,,,,,,,make seeds: 12 runs x seeds 1-30 x 2 benches = 720 runs in 108 s on 8 jobs; 4 failures all listed (1.0 collide 17 and invalidate 6 7 9); each traced to a fill replacing the other page of its set (bench fault)
seeds_200,2026-12-26,ce06d49,bench,,,,,,,,make seeds SEEDS=200 SEEDS_BENCHES=1.1: 2400 runs in 440 s on 8 jobs; none fails
invalidate_mutants,2026-12-26,ce06d49,bench,,,,,,,,make invalidate-mutants seeds 1-10: unmutated copy passes; context-blind INV_PAGE and sweep clearing both ways each fail every seed (20 of 20)
invalidate_mutants_old,2026-12-26,3f08482-dirty,bench,,,,,,,,make invalidate-mutants on the patched copy without bench_regression.patch seeds 1-5: 0 of 10 mutant runs fail (the old phase never requested the twin)
bench_eco_regression,2026-12-26,ce06d49,bench,,,,,,,,make signoff-bench-eco with bench_regression.patch: lock design bench coverage mutants pass; lines 99.16% branches 97.65% (before 99.16/97.44); mutants 100%/90%
ci_regression,2026-12-26,dbf2f81,ci,,,,,,,,clean clone of dbf2f81: .ci/run with an empty HOME passed in 1434 s (make -j 2) beside the 1.0 sign-off's timing audit
signoff_record_1_0,2026-12-26,b96950f,signoff,27.1,0.0,8.2,0,0,10428.2,65227,make signoff-1.0 (--record) from a clean checkout of b96950f beside the locked files with an empty build folder: first whole run of the 1.0 configuration since design.toml; SIGNOFF PASS in both workloads (29 passed each; lock 3/3; rebuilt 11/11); figures equal the recorded rows; own checks pass; 10228 s; GDS a8ebe474...
ci_regression_2,2026-12-26,70cdfe4,ci,,,,,,,,clean clone of 70cdfe4: .ci/run (nproc/4 = 3 targets at once) with an empty HOME passed in 943 s beside the timing audit of run signoff_regression_1_1; seed sweep 720 runs matched the list; invalidate mutants 10 of 10 fail
signoff_regression_1_1,2026-12-26,70cdfe4,signoff,26.9,0.0,8.2,0,0,10429.5,65239,make signoff (--record) of the ECO configuration from a clean checkout of 70cdfe4 (build filled by make in that checkout at dbf2f81; no stage input changed): SIGNOFF PASS in both workloads (30 passed each incl. lock rebuilt frozen goals); own checks pass; 7576 s; DEF netlist SPEF and text views byte for byte as signoff_release_1_1; GDS 2364ec9b... (dated); lines 99.16% branches 97.65%
bump_alignment,2026-12-27,00f52a6,floorplan,,,,,,,,make bump-alignment RELEASE=1.0 on the rebuilt 1.0 layout: router estimate of 132 alignments of one 50 um array with alternating nets; worst x 40 y 49.9 VSS first (VDD 13.38 mV); sign-off power and ir there: func 2.4567% VDD at u_replay (fail against 2.4) at 61.5 mW; shift pass; layer study: rails and every strap level share the drop; placed trials M5 every 2.7 um and M7 0.816 um: VSS 8.55 -> 5.31 mV VDD 6.08 -> 4.82 mV
walker_slots,2026-12-27,-,bench,,,,,,,,workload window (workload_end_ns - workload_start_ns) with the release 1.1 bench: 1.1 4471 ns; port change 4191; walker changes 4471; both at 4 requests a walker 5102; at 8 4700; at 16 4420; 8 taken
layout_1_2_trial4,2026-12-27,ac11617-dirty,final,19.7,0.0,6.3,0,0,,,"release 1.2 RTL with 4 requests a walker, flow at HEAD: 54176 cells 15742 registers in synthesis; extracted setup +19.7 ps SS hold +6.3 ps FF; no router violation; views built; superseded by the 8-request RTL"
route_1_2_large,2026-12-27,c62d2ab,final,10.3,0.0,5.1,0,0,15482,,release 1.2 with the die sized for 52% (241.38 x 120.69 um): extracted setup +10.3 ps SS hold +5.1 ps FF (flow); no router violation; abandoned because the die area at RTL freeze is a limit of the sign-off configuration
checks_1_2_large,2026-12-27,20c1fb3,checks,,,,,,,,own checks on route_1_2_large: skew 34.7/20.3 ps; stagger SS 252.3/247.9/248.3; chains 678-701; model check 0 failed; four-state pass
precheck_1_2_large,2026-12-27,2b5ed91,signoff,23.9,,3.2,,,,,"signoff --only slack,electrical (func) on route_1_2_large: 36/36 setup +23.9 hold +3.2 ps; 13/13; --only power,ir: x 40 y 49.9: func 2.253% shift 0.698%; x 41.5 y 49.9: func 2.289% (14.42 mV) shift 0.712% at 62.76/24.52 mW"
bench_1_2,2026-12-27,02981b5,bench,,,,,,,,"twelve runs (Verilator): release 1.2 bench on release 1.1 RTL: utlb_hit_latency 14 errors, faults 24, collide 9, others pass; on release 1.2 RTL all twelve pass; strict shift check passes the 1.0 final netlist and fails it with scan_out[5] tied to 0"
seeds_1_2,2026-12-27,02981b5,bench,,,,,,,,"make seeds: 720 runs (1.0 and 1.2 benches, seeds 1-30): matches the known failures (4 listed 1.0 failures, none of 1.2)"
model_r4,2026-12-27,36e24cc,model,,,,,,,,"make model on the release 1.2 models: all 20 runs give their required result (messages_two_slots 5,014,596 states; pipeline 901,350); FULL_WALKER_STARTS_WALK fails as required"
ci_1_2,2026-12-27,732651c,ci,,,,,,,,"clean clone of 732651c: .ci/run with an empty HOME passed in 867 s (3 targets at once); mutants on release 1.2 pass with control survivors 97, 99 (new: open_count) and 107"
layout_1_2_trials,2026-12-27,c62d2ab-dirty,route,,,,,,,,frozen outline 231.12 x 115.56 (56.96%): first GR overflow / repaired GR setup at SS: as first laid out 6337/-138.3; routability-driven placement same; M5 5.4 um 3342/-26.2; 4 requests a walker 4836/-50.8; M5 5.4+routability 5090/-56.5; 4 requests+M5 5.4+routability 3927/+0.7 (clean); walk-cache channel 16 um 1568/+1.1 (clean; extracted hold -5.4 ps at FF)
route_1_2,2026-12-27,ca98057,final,12.1,0.0,12.0,0,0,,,"release 1.2 in the frozen outline 231.12 x 115.56 um (56.96% at the floorplan), walk-cache channel 16 um: placed setup -49.0, after CTS +27.5, repaired GR +1.1 ps; ECO on extracted routes (slew and hold): 1416 cells added or resized, 2806 nets rerouted; extracted setup +12.1 ps SS hold +12.0 ps FF; no router violation"
checks_1_2,2026-12-27,ca98057,checks,,,,,,,,make clock-checks final-check views-check model-check sim-x on route_1_2: skew 33.9 ps SS 20.6 FF; insertion means SS 352.1-357.4 FF 211.6-215.3; hclk 220.2/125.1; stagger SS 239.3/245.4/244.2 FF 259.5/252.8/254.8; outline frozen; 24 chains 677-702 (1.037); groups 24.58-25.45%; model check 0 failed; four-state pass
precheck_1_2,2026-12-27,ca98057,signoff,12.3,,9.4,,,,,"signoff --only slack,electrical (func) on route_1_2: slack 36/36 setup +12.3 ps hold +9.4 ps; electrical 13/13; --only power,ir (func, 63.63 mW): x 49.9 y 49.9 VSS 2.208% (13.91 mV); x 41.5 y 49.9 VSS 2.339% (14.74 mV)"
bench_m99,2026-12-27,2323931,bench,,,,,,,,collide phase of 64 late-miss rounds: release 1.2 passes all twelve runs; control mutant 99 (open_count decrement inverted) fails collide with 8 errors (companion rounds at offsets -3 to 0)
scan_dead_1_2,2026-12-27,6dc4241,bench,,,,,,,,"make scan-dead-test on route_1_2: the shift run on a copy of the final netlist with scan_out[5] tied to 0 ends BENCH FAIL (cycle 440: scan_out[5] stays 0 through the shift; the map gives chain 5 701 registers)"
seeds_1_2b,2026-12-27,6dc4241,bench,,,,,,,,"make seeds with the final release 1.2 bench: 720 runs match the known failures; all 360 runs of the 1.2 bench pass"
ci_1_2b,2026-12-27,59641f1,ci,,,,,,,,"clean clone of 59641f1: .ci/run with an empty HOME passed in 942 s (3 targets at once) beside the whole sign-off signoff_release_1_2; mutants on release 1.2 pass with control survivors 97, 99 and 107 (99 on walker 7, which the late-miss phase did not reach)"
bench_eco_1_2,2026-12-27,4aaa389,bench,,,,,,,,"make signoff-bench-eco with the late-miss rounds on every walker: lock design bench coverage mutants pass; lines 99.02% branches 97.47%; mutants 100% control 90% (survivors 97 and 107, release 1.0s 96 and 106); mutant 99 caught by test=collide"
seeds_1_2c,2026-12-27,4aaa389,bench,,,,,,,,"make seeds with the release 1.2 bench of 4aaa389: 720 runs match the known failures; all 360 runs of the 1.2 bench pass"
ci_1_2c,2026-12-27,4aaa389,ci,,,,,,,,"clean clone of 4aaa389: .ci/run with an empty HOME passed in 783 s (3 targets at once) beside the whole sign-off signoff_release_1_2"
route_1_2b,2026-12-27,133e011,final,18.0,0.0,12.0,0,0,,,"route_1_2 with M7 straps 0.544 um every 2.7 um (the deck allows M7 no wider than 0.64 um): placed setup -11.1; repaired GR +13.8 ps; ECO 1387 cells, 2764 nets; extracted setup +18.0 SS hold +12.0 FF; no router violation; 72,488 placed cells, SLVT 3.06%"
checks_1_2b,2026-12-27,133e011,checks,,,,,,,,own checks on route_1_2b: skew 38.3/27.8 ps; insertion SS 374.1-381.2 FF 223.5-230.4; hclk 202.3/112.8; stagger SS 244.4/250.6/256.5 FF 255.9/263.6/262.1; 24 chains 681-708 (1.040); groups 24.72-25.66%; model check 0 failed; view check 0 failed; four-state pass
signoff_release_1_2,2026-12-27,6dc4241,signoff,12.3,,9.4,0,,26708.2,73203,"make signoff from a clean checkout of 6dc4241 (M7 straps 0.816 um): func workload killed by the kernel out of memory at 3 min (CI, seeds and a gate-level build beside it); shift SIGNOFF FAIL: 28 passed, drc failed (rule M7.W.2, 84 markers, M7 wider than 0.64 um); shift power 24.91 mW ir 0.732%; func rerun alone stopped after 21 checks passed"
signoff_checks_1_2b,2026-12-27,133e011,signoff,29.1,,6.6,0,0,,72488,"signoff --only drc,lvs,routing,slack,electrical,power,ir (func) and power,ir (shift) on route_1_2b: all pass; drc 3/3 (M7.W.2 gone); setup +29.1 hold +6.6 ps; func 62.75 mW 2.16% VDD 1.86% VSS; shift 24.49 mW 0.67%/0.58%; the shift activity run passes the exact chain check with the new map (failed with the old map)"
ci_1_2d,2026-12-27,7335626,ci,,,,,,,,"clean clone of 7335626: .ci/run with an empty HOME passed in 892 s (3 targets at once); mutants of release 1.2 with control survivors 97 and 107 only"
signoff_release_1_2b,2026-12-27,29bcc08,signoff,29.1,,6.6,0,0,26708.2,72488,"make signoff from a clean checkout of 29bcc08 (layout of 133e011, M7 straps 0.544 um), empty build folder, nothing else running: func SIGNOFF PASS 29 passed, shift SIGNOFF PASS 29 passed, own checks pass, exit 0 after 2 h 53 min; final DEF as route_1_2b; func 62.75 mW ir 2.16% VDD 1.86% VSS; shift 24.49 mW 0.67%/0.58%; lines 99.02% branches 97.47%; mutants 100% control 90% (survivors 97 107); skew 38.3/27.8 ps; chains 681-708"
ci_1_2e,2026-12-27,7f5f0cb,ci,,,,,,,,"clean clone of 7f5f0cb: .ci/run with an empty HOME passed in 740 s (3 targets at once); mutants of release 1.2 with control survivors 97 and 107 only"
