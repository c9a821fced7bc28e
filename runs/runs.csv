run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth-1,synth,1,,,,,84195,"229,477 cells, 61,494 registers; estimate of the layout"
pdn-1,pdn,,,,,,,"grid cut off from the M9 pins: no M5 to M6 vias on narrow M6 straps"
place-1,place,-1.7,-2.2,-6.4,,,90437,"scan_en buffered by the placer before the own tree was built"
place-2,place,14.3,0.0,-6.4,,,90582,"own scan_en tree, 4,368 buffers"
place-3,place,13.6,0.0,-6.4,,,90379,"scan_en tree in groups of 24, 2,675 buffers; SLVT 5.7 %"
route-trial-3,global route,-517.9,-46871,,574,,90379,"global route of place-3 without repair"
place-4,place,22.4,0.0,-6.6,,,91385,"estimates from the extraction rules, no xp cells in repair; SLVT 4.5 %"
route-trial-4,global route,-541.5,-32542,,682,,91385,"global route of place-4 without repair"
early-1,early sign-off,,,,,,91385,"place-4 DEF: sdc, constrained and exceptions failed on port constraints"
synth-2,synth,0,,,,,81554,"213,965 cells, 55,890 registers; estimate of the layout"
place-5,place,30.2,0.0,-6.6,,,88236,"netlist of synth-2; SLVT 4.8 %"
place-6,place,17.8,0.0,-6.6,,,88199,"netlist of synth-2, scan and shift port bounds in the constraints; SLVT 4.9 %"
early-2,early sign-off,,,,,,88199,"place-6 DEF: placement, sdc, constrained and exceptions pass; SIGNOFF PARTIAL in 24.6 min"
synth-3,synth,1,,,,,80992,"209,104 cells, 55,763 registers; estimate of the layout"
place-7,place,17.5,0.0,-6.6,,,87620,"netlist of synth-3, the whole flow from a changed RTL in 5 min 55 s; SLVT 4.9 %"
place-8,place,19.4,0.0,-6.6,,,87619,"netlist of synth-3; synchronizer search passes over repair buffers, 7 of 8 first stages followed by their second stage; SLVT 5.2 %"
bench-2,bench,,,,,,,"seven runs pass on the RTL in 132 s of simulation"
signoff-quick-1,sign-off,,,,,,,"lock, design and bench pass; 2.0 pixels a cycle, latency 33,888 cycles"
ci-1,landing checks,,,,,,,"8 of 8 steps pass from a clean clone in about 31 minutes"
ci-2,landing checks,,,,,,,"8 of 8 steps pass from a clean clone in about 28 minutes; mutants open"
store-1,synth (store alone),-91.5,,,,,,"detail store trial synthesis: 34,961 / 24,590 / 21,753 cells at levels 1-3; single-word fetch not built, needs a new memory map"
synth-4,synth,,,,,,80329,"201,970 cells, 53,736 registers; shrinkage pipeline shortened and narrowed"
cts-1,clock tree,17.3,0.0,10.0,,,89575,"place-8 netlist; gate copies per tap: skew 40.8 ps SS, 36.6 ps FF; SRAM lead 12.5 ps at FF under the 15 ps floor"
route-1a,global route,-215.0,,3.2,141,,87715,"fields flush with the core edge: overflow under the east south group; stage stopped"
route-1,detailed route,9.9,0.0,9.8,0,0,,"fields one row step off the core edge: no overflow, 0 router violations; audit 3/0/0"
whole-1,sign-off,5.6,0.0,9.7,0,0,,"whole run of the a3a2e59 layout, stopped after 2 h 16 min: 13 checks pass, crossings 3 entries missing (added after), drc/routing/power/ir not concluded; audit 3/0/0; skew 48.8/38.8 ps"
ci-3,landing checks,,,,,,,"clean clone of e13d590: 8 steps passed (flow 819 s, early 920 s, signoff-quick 1055 s); routed sign-off still in shift timing after 38 min"
ci-4,landing checks,5.6,0.0,9.7,0,0,,"clean clone of 16bfb9e, three lanes: 11 of 11 steps passed in 3,097 s; routed slack per mode at SS and FF (2,065 s); routed netlist proved through the placed one"
whole-3,sign-off,5.6,0.0,9.7,0,0,,"whole run of the a3a2e59 layout, both modes at SS/TT/FF: slack, power, ir (1.20%/1.26%), lvs, crossings and constraint checks pass; electrical fails (12 ports without buffer); drc open (V7.M7.EN.1, 110 markers); routing passes; SIGNOFF FAIL after 4 h 34 min"
route-2,detailed route,9.8,0.0,9.2,0,0,88166,"port buffers (238), untrimmed grid with M8 one window lower, clk pin into the die, no M4 route reserve; audit 0/0/0; SRAM lead at FF 11.4 ps"
ci-5,landing checks,,,,,,,"clean clone of a4b0f7b beside whole-4 and a testbench study: 10 of 11 steps passed in 70 min; early sign-off stopped at its 40-minute limit, then passed alone in 1,785 s"
bench-3,bench,,,,,,,"three runs pass in 68 s of simulation, 229,209 core cycles; coverage 1,987 of 1,989 lines and 745 of 749 branches; mutants 28 of 30 and 16 of 20"
ci-6,landing checks,,,,,,,"clean clone of 8babde5 beside whole-4: 11 of 11 steps passed in 59 min; signoff-quick 1,050 s with the three-run testbench; routed sign-off 2,486 s"
whole-4,sign-off,15.4,0.0,8.8,0,0,37168,"whole run of the bad50ad layout (route-2), both modes at SS/TT/FF, --record: SIGNOFF PASS, 28 checks; electrical and drc now pass; power 345 mW, IR 1.18%/1.24%; own clock report still fails on the SRAM lead at FF"
gatesim-3,gate-level simulation,,,,,,,"three-run testbench on the synthesized and routed netlists of the whole-4 layout: 6 of 6 items pass"
record-2,sign-off record,,,,,,,"bench and power with --record on the whole-4 layout and the three-run testbench: bench_cycles 107,651, power 343.5 mW"
route-3,detailed route,17.9,0.0,9.6,0,0,88026,"SRAM feeds chosen at both corners in the repair stage; M5 route reserve 0.05; SRAM lead 19.7-44.2 ps SS, 18.2-26.2 ps FF extracted; skew 40.4/38.3 ps; own timing reports, not sign-off"
bench-4,bench,,,,,,,"three runs pass in 98 s of simulation (shared machine), 280,010 core cycles: the workload's frame after the block empties (1024 x 32) and all of traffic frame 0 compared again; coverage 1,987 of 1,989 lines and 745 of 749 branches"
mutants-1,mutants,,,,,,,"sign-off's draw before the unit cases: 28 of 30 and 16 of 20; six survivors, each then failed by a unit case on a hand-made copy of the RTL"
mutants-2,mutants,,,,,,,"same draw after the unit cases: 28 of 30 and 16 of 20, the same six survivors (sign-off runs the top-level testbench only)"
mutants-3,mutants,,,,,,,"same draw with the testbench of bench-4: 28 of 30 and 16 of 20, the same six survivors"
ci-7,landing checks,17.9,0.0,9.6,0,0,,"clean clone of 0523028, alone: 12 of 12 steps passed in 34 min; own timing reports in place of sign-off's routed timing; final DEF identical to route-3"
parts-1,sign-off,22.1,0.0,9.4,0,0,,"--only runs on the route-3 layout: slack 36 of 36, electrical 13 of 13, routing 6 of 6 (1.878 m), drc 3 of 3 (143,840 unjudged markers), gatesim 6 of 6 with the bench-4 testbench, power 342.6 mW, IR 1.13%/1.20%; SIGNOFF PARTIAL, no sign-off"
ci-8,landing checks,17.9,0.0,9.6,0,0,,"clean clone of 78a297c (after the style pass), alone: 12 of 12 steps passed in 29 min (early sign-off 1,052 s, macros and supplies 750 s); final DEF identical to route-3"
whole-5,sign-off,22.1,0.0,9.4,0,0,37277,"whole run of the route-3 layout rebuilt from an emptied build at 7ed2737, both modes at SS/TT/FF, --record: SIGNOFF PASS, 28 checks; own checks all pass (clock report SS/FF, reports, handoff, audit 0/0/0, scan 16/16, four-state, equivalence); shift hold SS +15.7 ps; power 342.6 mW, IR 1.13%/1.20%; 5 h 5 min on 12 jobs"
release-1,sign-off,22.1,0.0,9.4,0,0,37277,"release run of 2b66663 (--release) on the whole-5 build, whose sources are those of 7ed2737: SIGNOFF PASS, 29 checks, record 18 of 18 figures within 2% (all equal to whole-5); nothing open; 6 h 15 min on 12 jobs"
route-4,detailed route,10.6,0.0,9.6,0,0,37145,"layout of the ERROR_FLAGS mend rebuilt from synthesis; router markers 0 after detailed routing and 0 after the ECO reroute (441 cells added, 1,062 nets); strict rule audit 0/0/0; SLVT 5.23%; skew 37.3/27.0 ps; SRAM lead 27.8-44.4 ps SS, 17.6-27.1 ps FF; own timing reports, not sign-off"
parts-2,sign-off,16.8,0.0,9.0,0,0,37145,"--only runs on the route-4 layout in eight parts: every check run passes (slack 36 of 36, electrical, routing 1.902 m, lvs, drc 3 of 3 (146,829 unjudged markers), gatesim 8 of 8 with the flags run, power 343.0 mW, IR 1.11%/1.21%, logic, constraints, crossings); goals error only for want of layout figures in its part; SIGNOFF PARTIAL, no sign-off"
ci-9,landing checks,10.6,0.0,9.6,0,0,,"clean clone of 123bc5f beside a sign-off DRC run: 13 of 13 steps passed in 28 min (early sign-off 1,139 s, macros and supplies 624 s); final DEF identical to route-4"
route-5,detailed route,12.3,0.0,10.0,0,0,37142,"SRAM clock feeds chosen again near the window's edges (clock report after the repair 17.4 ps at FF, route-4 14.0 ps) and the clock trunk routed first without timing (rule audit 0/0/0, 11 before); ECO setup margin 10 ps; router markers 0 and 0; SLVT 5.22%; skew 34.2/26.4 ps; SRAM lead 26.7-41.8 ps SS, 17.8-25.6 ps FF; model comparison pin by pin within 1.55 ps; own timing reports, not sign-off"
whole-6,sign-off,16.8,0.0,9.0,0,0,37145,"whole sign-off of the route-4 layout (261de88) from an emptied build, make signoff SIGNOFF_ARGS=--record on 12 jobs: SIGNOFF PASS, 27 checks, lock run alone (pass); every figure as parts-2 but bench 93.7 s; own checks all pass but the clock report after the repair (SRAM lead 14.0 ps at FF, floor 15); runs/signoff.csv renewed; 5 h 23 min"
whole-7,sign-off,18.0,0.0,9.8,0,0,37142,"whole sign-off of the route-5 layout (b4f8798) from an emptied build, make signoff SIGNOFF_ARGS=--record on 12 jobs: SIGNOFF PASS, 28 checks, lock included; every own check passes (clock report after the repair 17.4 ps SRAM lead at FF, router markers 0 and 0, audit 0/0/0, SLVT 5.22%); output setup 144.9 ps; IR 1.08/1.26%; wire 1.875 m; bench 81.0 s; runs/signoff.csv renewed; 3 h 58 min"
