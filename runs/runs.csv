run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,2026-12-23,910d9b6,synthesis,-30,,,,,18377,first full synthesis; clocks ideal then +15
002,2026-12-23,efef3b9,place,+47.8,0,,0,,7960,placed at SS with ideal clocks
003,2026-12-23,79a9a2e,route,-40.8,-169.9,+9.7,0,10,8224,first routed layout; abutting bank rows
004,2026-12-23,before 73ee926,final,-0.6,-0.6,-190.1,0,0,8356,bank gaps; chains end at their pins; port buffers; root delays; scan-mode hold left at -190 (SS) on smp and encoder inputs
005,2026-12-23,73ee926,final,+1.7,0,-133.8,0,0,8445,HB1xp67 alone for hold; func met at SS and FF; scan-mode hold -134 (SS) -88 (FF) on 229 to 231 input port registers
006,2026-12-23,before c709c7e,final,+1.5,0,-109.4,0,0,8479,BUFx24 root and 64-register clusters: clk 318.9 ps at SS (345.7); HB1xp67 on the port nets behind the port buffers; scan-mode hold -109 (SS) -81 (FF)
007,2026-12-23,before c709c7e,final,-0.9,-1.9,-135.4,0,0,8605,SLVT BUFx2 as port delay: qp and bits data ports meet scan-mode hold; bits_valid -135 (SS) and smp -67 (SS) -51 (FF) left
008,2026-12-23,c709c7e,final,-11.3,-19.3,-124.8,0,0,8624,macro taps off the trunk: clk 307.9 ps at SS; smp -56 (SS) -37 (FF); setup misses on scan_in paths after routing
009,2026-12-23,7dade9c,final,+12.4,0,-241.1,0,0,8453,final layout of the current RTL; closed-window ports kept out of hold repair; func met at SS and FF
010,2026-12-23,f2586bf,place,+38.9,0,,0,,,CI run of make ci in a clean checkout with an empty HOME: bench 17 of 17; mutants 26 of 30 and 17 of 20; coverage 98.4% lines; early pass in all modes; placed netlist equivalent; floorplan and four-state checks pass
011,2026-12-23,before b07f6d6,final,+2.1,0,-10.8,0,0,8556,registered report port; SLVT clock tree (mean 226 ps at SS against 306); sample ports and bits_valid back in port delay; scan-mode hold -10.8 at FF on 177 sample port registers
012,2026-12-23,b07f6d6,final,-3.3,-6.3,+4.8,0,0,8622,port delay ahead of every hold repair and SLVT port buffers; every hold check met; four sample port paths miss func setup at SS after an RVT hold cell at global route
013,2026-12-23,before 9955b25,final,+2.4,0,+10.6,0,0,8694,copies of every clock gate for 24 registers (322 gates); clk mean 208 ps at SS; every mode met in the flow; whole sign-off: slack met everywhere; electrical fails on 27 scan_en pins (0.4465 ns slew at SS)
014,2026-12-23,9058d4b,final,+1.9,0,+10.9,0,0,8695,scan_en tree repaired with its case value released; whole sign-off: SIGNOFF PASS (28 checks; setup +8.6 and hold +11.0 ps there) and the own checks pass; RTL frozen at 9bd5f37
015,2026-12-23,0027ae5,place,+32.9,0,,0,,8126,CI run of make ci in a clean checkout with an empty HOME in 5 min 42 s: bench 17 of 17; mutants 26 of 30 and 17 of 20; coverage passes; early pass in all modes; placed netlist equivalent; floorplan and four-state checks pass
016,2026-12-23,5fd7e92,views,,,,,,,hand-off views of the run 014 layout by make handoff; integration constraints by mode and corner timed against the source ones and equal in every mode and corner; scan description traced on the database matches the stitching
017,2026-12-23,18c5e1f,report,+6.5,,+11.0,,,,worst paths of run 014 by class with sign-off's parasitics; setup limited by the sample ports' delay cells; 3118 hold and 4516 port delay cells counted by what they protect; trunk taps for the macros rejected at the tree stage (scan hold +1.0)
018,2026-12-23,93dd086,final,-2.6,-9.7,+10.6,0,0,8606,RTL without 66 register bits that served no function (46583 cells); die kept at the freeze; sign-off timing: setup -14.7 ps on 87 sample ports that kept 22 to 26 ps of scan hold
019,2026-12-23,0dc5dde,final,+12.8,0,+10.6,0,0,8600,port trim stage on the routed layout (117 ports; 117 cells to SLVT; 81 removed); sign-off timing: setup +0.6 and hold +9.5 ps
020,2026-12-23,2d24162,final,+12.8,0,+10.6,0,0,8600,whole sign-off (--record) in a clean checkout of 2d24162: SIGNOFF PASS (28 checks) and the own checks pass; sign-off figures setup +0.6 and hold +9.5 ps; DRC seeds 1 to 6 pass and the union of draws covers 197 of 378 windows
021,2026-12-23,29a62c3,final,+12.8,0,+10.6,0,0,8600,release 1.0: make signoff with --release in a clean checkout of the tag; SIGNOFF PASS (29 checks; record check: all 21 figures equal run 020's) and the own checks pass; make handoff passes in the same checkout
022,2026-12-23,12361f4,place,,,,0,,,CI run of .ci/run in a clean checkout with a cleared environment and an empty HOME in 6 min 32 s: bench 17 of 17; mutants 28 of 30 and 17 of 20; coverage passes; early pass in all modes; placed netlist equivalent; floorplan and four-state checks pass
023,2026-12-23,de4efb7,final,+30.4,0,+9.2,0,0,8294,functional ports from the mean arrival in the scan modes; RVT port buffers and delay cells; 52962 placed cells and 708 port delay cells; whole sign-off in the working tree: 28 checks pass and record fails on release 1.0 figures; sign-off setup +35.9 and hold +8.0 ps (smp_mark[5]) against the flow's +11.4
024,2026-12-23,e63cf87,final,+30.4,0,+11.0,0,0,8296,whole sign-off (--record) in a clean checkout of e63cf87: SIGNOFF PASS (28 checks) and the own checks pass; trim stage tops up 27 port inputs; sign-off setup +35.9 (fitter) and hold +9.8 ps; 52989 placed cells; SLVT 2.22%; power 62.29 mW
025,2026-12-23,5caf69d,final,+30.4,0,+11.0,0,0,8296,release 1.1: make signoff with --release in a clean checkout of the tag; SIGNOFF PASS (29 checks; record check: all 21 figures within run 024's); final DEF identical to run 024's; the own checks pass; make handoff passes in the same checkout
026,2026-12-23,5caf69d,place,,,,0,,,CI run of .ci/run in a clean checkout of the tag with a cleared environment and an empty HOME in 434 s: bench 17 of 17; mutants 28 of 30 and 17 of 20; coverage passes; early pass in all modes; placed netlist equivalent; floorplan and four-state checks pass
027,2026-12-24,5caf69d,final,,,,,0,8296,DRC draws with seeds 1 to 62 on the release 1.1 layout: all pass; the union with the whole run covers 310 of 378 windows; seeds 54 to 56 first added no window three times in a row (union 302); 68 windows unchecked (41 mostly SRAM; 20 with fewer than 20 cells; 5 keep-out; 2 with 57 cells)
028,2026-12-24,da6f955,eco,+26.3,0,+10.8,0,0,8339,release 1.2 ECO on the release 1.1 database in the working tree: 87 changed registers (53 new); 322 gates copied and 98 reused; 133 dead cells removed; 119 scan links changed; two repair rounds on the changed nets (round 1 routed -12.7 ps); whole ECO sign-off: 29 checks pass and record fails (no row yet); setup +36.0 and hold +10.0 ps
029,2026-12-24,fbb184c,eco,+26.3,0,+10.8,0,0,8339,make signoff in a clean checkout: release 1.1 SIGNOFF PASS (29; record 21 of 21) and ECO SIGNOFF PASS (29; --record); own checks pass on both; held_request run fails (listed); cells added 437 removed 135 resized 0 moved 0; nets rerouted 1131; power 62.37 mW
030,2026-12-24,6b084c1,place,,,,0,,,CI run of .ci/run in a clean checkout with a cleared environment and an empty HOME in 566 s: release 1.1 bench mutants and coverage; early pass in all modes; placed netlist equivalent; floorplan and four-state checks; ECO configuration's lock design bench (17 of 17) mutants (28 of 30 and 19 of 20) and coverage on the patched copy
031,2026-12-24,143524a,eco,+26.3,0,+10.8,0,0,8339,release 1.2: make signoff with --release on both configurations in a clean checkout of the tag; SIGNOFF PASS for release 1.1 (29) and the ECO (30; record passes); final DEF files identical to run 029's; own checks pass; held_request fails (listed)
032,2026-12-24,7a791c5,eco,,,,,0,8339,DRC draws with seeds 1 to 4 on the ECO layout: all pass; with run 029's draw 181 of 378 windows and 24 of the 26 windows that the ECO changed are checked; (2 7) and (10 10) with 3 new cells between them are not
033,2026-12-24,b2b9dba,eco,+26.3,0,+10.8,0,0,8340,release 1.3 ECO on the release 1.2 database in the working tree: 4 changed registers (2 joined gates kept; 2 new cones of 10 copied gates); 10 cells removed; 2 hold cells (one on reg_req); 0 router violations; release 1.2 DEF unchanged; sign-off without function checks: frozen equiv rtl slack drc pass; goals fail on bench figures only; cells added 12 removed 10 nets rerouted 62
034,2026-12-24,5c8ea0a,eco,+26.3,0,+10.8,0,0,8340,release 1.3 whole sign-off with --record in the working tree: SIGNOFF PASS (29); own checks and corrector bench pass; mutants 29 of 30 and 19 of 20; coverage 98.4% and 97.6%; 267 compare points on random simulation; first attempt at 9e235ef failed gatesim on a bench race (resets from random start 2 on the final netlist)
037,2026-12-24,3dd2c32,eco,,,,,0,8340,DRC draws on the release 1.3 layout: run 034 whole draw and 16 seeds all pass; 257 of 378 windows; 76 of the 77 windows with a cell or rerouted wire of either ECO checked; (10,13) with 6 rerouted wires and 5 cells unchecked
035,2026-12-24,3dd2c32,eco,+26.3,0,+10.8,0,0,8340,release 1.3: make signoff with --release in a clean checkout of the tag; SIGNOFF PASS for release 1.1 (29) and release 1.3 (30; record passes); release 1.2 eco-signoff with --release in the same checkout passes (30); final DEFs identical to runs 024 029 and 034; own checks and corrector bench pass; eco13-handoff checks pass
036,2026-12-24,3dd2c32,place,,,,0,,,CI run of .ci/run in a clean checkout of the tag with a cleared environment and an empty HOME in 509 s: release 1.1 bench mutants and coverage; early pass; placed netlist equivalent; floorplan and four-state checks; release 1.3 lock design bench mutants (29 of 30 and 19 of 20) coverage and the corrector bench
038,2026-12-24,8ad0585,final,+24.0,0,+10.0,0,0,8454,release 2.0: new layout from rtl/ with 45 spare groups (675 cells) and 12 revision cells; pins from the release 1.3 table; whole sign-off with --record in the working tree: SIGNOFF PASS (28); own checks pass (spares pin check corrector); setup +30.9 hold +10.3 ps; 62.40 mW; drop 0.77%; skew 27.5 ps; SLVT 2.27%; mutants 28 of 30 and 17 of 20; clock means within 5 ps of release 1.3; encoder tester rule -5.2 ps
040,2026-12-24,42edfd2,final,+24.0,0,+10.0,0,0,8454,release 2.0: make signoff with --release in a clean checkout of the tag; SIGNOFF PASS (29; record 21 of 21 against run 038); final DEF identical to run 038; own checks pass; make handoff passes (abstract access 382 of 382; SDCs; scan description; pin check)
041,2026-12-24,42edfd2,place,,,,0,,,CI run of .ci/run in a clean checkout of the tag with a cleared environment and an empty HOME in 581 s: bench 17 of 17; mutants and coverage; early pass; placed netlist equivalent; floorplan and four-state checks; corrector bench
039,2026-12-24,42edfd2,final,,,,,0,8454,DRC draws on the release 2.0 layout: run 038's draw and seeds 1 to 8 all pass with 0 violations; 208 of 378 windows; 57 unchecked windows hold 2354 cells (23 with 20 or more cells hold 1800); 13 spare groups and the 4 TAP revision bits lie in unchecked windows
042,2026-12-24,3024e98,final,,,,,,,record of release 2.0 (run 038 layout and sign-off) before release 2.0.1: power outside the macros 21.67 mW as sequential 11.73 clock 5.82 combinational 4.13; 7506 of 11665 flip-flops have an enable (101 enables; 16.8% active in the workload window); hold class 3269 by endpoint class scan 634 ports 1352 macro 1200 crossings 28 functional 55; hold aim 1800; minimum gated width 8 bits
043,2026-12-24,c051e5a,final,+28.8,0,+12.0,0,0,,release 2.0.1 trials: synthesis gates merged onto unit gate clocks; copies of 32 within 40 um on ICGx5 bring the clk mean from 217.5 to 213.3 ps at the clock tree stage; first sign-off failed on AND cells named as their nets (setup +15.5 hold +9.0 ps); HB1xp67 alone for hold; chains ordered by clock arrival; global-route hold repair replaced by a routed top-up; hold class 4382 then 3375 then 2595 then 1525 (flow figures)
044,2026-12-24,4b8b7f6,final,+29.2,0,+10.5,0,0,7203,release 2.0.1: synthesis clock gating merged onto unit gate clocks; chains ordered by clock arrival; hold topped up on the routed extraction; whole sign-off with --record in the working tree: SIGNOFF PASS (28) with the power and cell goals; own checks pass; power 53.22 mW (outside the macros 12.49 against 21.67); 39667 placed cells; hold class 1539 (aim 1800); skew 41.1 ps; SLVT 2.78%; drop 0.74%; clk and tck means within 5 ps of release 1.3; reg_clk FF -5.3 ps and encoder tester rule +10.3 ps published
045,2026-12-25,65caed0,final,,,,,0,7203,DRC draws on the release 2.0.1 layout: run 044's draw and seeds 1 to 6 pass with 0 violations; 187 of 378 windows; 69 unchecked windows hold 2437 cells; seeds 7 to 9 stopped unfinished
046,2026-12-25,65caed0,final,+29.2,0,+10.5,0,0,7203,release 2.0.1: make signoff with --release in a clean checkout of the tag; SIGNOFF PASS (29; record 22 of 22 against run 044); final DEF identical to run 044; own checks pass; make handoff passes with release.txt naming layout revision 2.0.1
047,2026-12-25,65caed0,place,,,,0,,,CI run of .ci/run in a clean checkout of the tag release-2.0.1 with a cleared environment and an empty HOME in 434 s: bench; mutants and coverage; early pass; placed netlist equivalent in two steps; floorplan and four-state checks; corrector bench
048,2026-12-25,0c85203,final,-76.5,-7017,,,,7203,release 2.0.1 layout (run 044) timed at 800 ps with the 1.25 GHz grade's constraints and run 044's SS parasitics before any change: 249 endpoints miss in func and bist (project timer 260: lanes 147 worst -76.6 ps; accumulator and the rest 83 worst -74.7 ps; fitter 30 worst -57.3 ps; no macro port enable or scan endpoint misses); worst lane path LVT already with 41 ps between two gate copies; means: synthesis at 800 ps; LVT before SLVT in setup repair; clock gating margin 110 ps
049,2026-12-25,0c37738,final,+41.5,0,+9.4,0,0,7350,1.25 GHz grade trials: synthesis at 800 ps first read no constraints (sourced file outside the read folders); 37002 cells with 945 gates and 17% LVT; trial 1 trim stopped on a dont_touch port cell; trial 2 sign-off setup +1.2 ps on a sample input behind two HB4xp67; trial 3 repair margin 20 ps and HB1xp67 port top-up gives flow +34.8 ps; its whole sign-off setup +41.5 ps hold +9.4 ps on CTU bank write data (flow read up to 3.9 ps more on SRAM inputs) and four bench runs fail at 0.795 ns on a STATUS read race of the locked bench
050,2026-12-25,705a226,final,+41.5,0,+10.4,0,0,7350,1.25 GHz grade sign-off with --record: SIGNOFF OPEN (24 passed; bench coverage mutants gatesim open on the locked bench's STATUS read race and release-write phase cover at 0.795 ns); own checks pass; power 60.05 mW (outside the macros 14.65 against the goal 16.3); 40937 placed cells; hold class 1863 (bound 1900); skew 38.6 ps; SLVT 1.29%; drop 0.84%; means within 3.6 ps of run 044; sample and encoder tester rules +7.7 and -9.9 ps
051,2026-12-25,9ee2f2a,final,,,,,0,7350,DRC draws on the 1.25 GHz layout (run 050): its draw and seeds 1 to 6 pass with 0 violations; 191 of 378 windows; 62 unchecked windows hold 2022 cells
053,2026-12-25,9ee2f2a,place,,,,0,,,CI run of .ci/run in a clean checkout of the tag release-2.0.1-1250 with a cleared environment and an empty HOME in 758 s beside the release run and 770 s alone: 1.1 GHz bench mutants coverage place early equivalence floorplan four-state corrector; 1.25 GHz bench (four runs open on the pending list) place early equivalence floorplan
052,2026-12-25,9ee2f2a,final,+41.5,0,+10.4,0,0,7350,release run on the tag release-2.0.1-1250: make signoff --release and make handoff in a clean checkout; 1.1 GHz SIGNOFF PASS (29; record 22 of 22 against run 044) with a final DEF identical to run 044; 1.25 GHz SIGNOFF FAIL (25 passed; bench coverage mutants gatesim open items fail the release bars; record 22 of 22 against run 050) with a final DEF identical to run 050; own checks and hand-off pass for both
054,2026-12-25,ae9ecff,bench,,,,,,,bench revision: every read of a changing register compared with the model's word at one of its two serving edges; STATUS reads at commit offsets -8 to +8 in regs (old flag up to the commit edge and new after it at 0.909 and 0.795 ns); dr8 aims each release write and meets the four phases in four writes at 0.795 to 1.2 ns; the twelve runs' note lines identical in both simulators at both clocks; the new check caught an RTL refused flag one edge late (regs at offset +1) that the release 2.0.1 bench passes
055,2026-12-25,ae9ecff,bench,,,,,,,period sweep (make bench-sweep) of the twelve runs on the RTL at 0.795 to 1.0 ns: 63 of 72 pass on the release 2.0.1-1250 bench (STATUS read race at 0.795 ns in regs dr3 dr8 geometry and dr8's phase cover at every period) and 72 of 72 on the revised bench in 33 s
056,2026-12-25,ae9ecff,final,+41.5,0,+10.4,0,0,7350,release 2.0.2 sign-off of both grades with the revised bench: 1.1 GHz SIGNOFF PASS (29; record 22 of 22 against run 044; setup +29.2 hold +10.5) and 1.25 GHz SIGNOFF PASS (29; record 22 of 22 against run 050; setup +41.5 hold +10.4); gate-level 24 of 24, coverage 98.4% lines 97.6% branches and mutants 28 of 30 and 17 of 20 at both bench clocks with the five release 2.0 survivors; final DEFs of runs 044 and 050; own checks pass; pending empty
057,2026-12-25,80b2ee6,final,+41.5,0,+10.4,0,0,7350,release run on the tag release-2.0.2: make signoff --release and make handoff in a clean checkout; 1.1 GHz SIGNOFF PASS (29; record 22 of 22 against run 044) and 1.25 GHz SIGNOFF PASS (29; record 22 of 22 against run 050) with final DEFs identical to runs 044 and 050; own checks and hand-off pass for both; hand-off views of both grades the same as release 2.0.1-1250 but for GDS header dates and release.txt
058,2026-12-25,80b2ee6,place,,,,0,,,CI run of .ci/run in a clean checkout of the tag release-2.0.2 with a cleared environment and an empty HOME in 660 s beside the release run: 1.1 GHz bench mutants coverage place early equivalence floorplan four-state corrector; 1.25 GHz bench (17 of 17 with no open run) place early equivalence floorplan
059,2026-12-25,a15c1d5,bench,,,,,,,release 2.1 change set in eco/: corrector bench and wrap run (65537 frames; 38012123 cycles at 0.909 ns and 38012377 at 0.795 ns; 236 and 225 s) pass on the patched copy and fail on the release 2.0.2 RTL; twelve runs 72 of 72 in the period sweep on each grade's copy; frames of one block fitted on a zero CTU word (drain ends on the accumulator alone) so the wrap run sends two blocks a frame and make wrap-one-block is a listed miss
060,2026-12-25,fc5f8a7,final,,,,0,0,7203,metal-only ECO of both grades on the bases of runs 044 and 050: bit 0 of the PLAN_END count from NOR2 of the incrementer's inverted carry and bit 15 QN into AO22 with the reset (unit_corrector at 1.1 GHz; grid_07 at 1.25 GHz); two revision bits moved to TIEHI; 12 changed nets routed in 6 s with 41459 and 42667 other nets held; 0 router violations; no cell added removed moved or resized; stage stops at a 2 um reach
061,2026-12-25,e1a06cc,final,+29.2,0,+10.5,0,0,7203,ECO sign-off trials: 1.1 GHz SIGNOFF PASS (30; frozen 11 of 11; nets rerouted 10; record 22 of 22 against the base; setup +29.2 hold +10.5 as the base) and 1.25 GHz under --release all checks but the rerouted-net goal (10 against 9; goal corrected to 10; setup +41.5 hold +10.4); masks M1 to M6 and V1 to V5; clock arrivals and tester rules as the bases; DRC windows of the changed nets 7 of 7 after a second draw at 1.1 GHz
062,2026-12-25,cfe3b37,final,+41.5,0,+10.4,0,0,7350,release run on the tag release-2.1: both base layouts (final DEFs as runs 044 and 050) and both ECO layouts (as run 060); 1.1 GHz and 1.25 GHz SIGNOFF PASS (30 under --release; frozen 11 of 11; 0 cells added removed resized or moved; 10 nets rerouted; record 22 of 22 against the base; setup +29.2 and +41.5 hold +10.5 and +10.4); equivalence with the patched RTL; DRC windows of the changed nets 7 of 7 each; own checks, corrector bench and wrap run pass; hand-offs pass with masks M1 to M6 and V1 to V5; a first release run at 39a3d65 left one 1.25 GHz window with a change undrawn
063,2026-12-25,cfe3b37,place,,,,0,,,CI run of .ci/run in a clean checkout of the tag release-2.1 with a cleared environment and an empty HOME in 810 s beside the release run: both grades bench place early equivalence floorplan plus the patched copy's bench under each ECO configuration; 1.1 GHz mutants coverage four-state and both corrector benches
064,2026-12-25,983ad78,bench,,,,,,,release 2.2 sources: release 2.1 change set folded into rtl model tb and the SVF generator; locked port interface and corrector bench patched on a copy; drain waits for the current frame's frame-end result; +test=drain (45 frames; also in the geometry run) fails on the old accumulator (37 of 45 totals wrong; one-block wrap run fails) and passes on the mended one at 0.909 and 0.795 ns with two lanes and one; twelve sign-off runs 12 of 12; wrap 38012123 cycles; corrector bench as locked fails on the count to 1 (pending corrector_locked)
065,2026-12-25,68862bd,final,+26.9,0,+11.0,0,0,7288,release 2.2 layouts and sign-off trials: 1.25 GHz SIGNOFF PASS (28; setup +36.4 hold +10.9; own checks pass; 1759 hold class cells); 1.1 GHz first layout failed gate-level runs from the third random start (BIST started by the bench's TMS reset after rst_n; bench mended) and signed off hold at +8.7 ps on u_accum.stage_sums[2][40]; trim register guard 3 ps left that path; 4 ps gives SIGNOFF PASS (28; setup +26.9 hold +11.0) with 1826 hold class cells against the aim of 1800 (check_targets fails; pending); synthesized cells +1084 and +1077 against release 2.1; DRC deck on 76 of 378 windows each
067,2026-12-26,68862bd,place,,,,0,,,CI run of .ci/run in a clean checkout of the tag release-2.2 with a cleared environment and an empty HOME in 753 s beside the release run: both grades bench place early equivalence floorplan; 1.1 GHz mutants coverage four-state and the corrector bench on the patched copy
066,2026-12-26,68862bd,final,+26.9,0,+11.0,0,0,7288,release run on the tag release-2.2: both final DEFs as run 065; 1.1 GHz and 1.25 GHz SIGNOFF PASS (29 under --release; record 22 of 22; setup +26.9 and +36.4 hold +11.0 and +10.9); own checks corrector bench and both wrap runs pass but the 1.1 GHz target check (1826 hold class cells against 1800; pending); hand-offs 0 faults; period sweep 72 of 72
068,2026-12-26,91b6fcc,bench,,,,,,,port interface and corrector bench taken from the lock byte for byte (equal to the patched copy); bench copy and its patches and make corrector-locked removed; lock check failed before (2 of 11 files changed) and passes after; lock design bench 3 of 3 at 0.909 and 0.795 ns; corrector bench 65556 plan ends pass at both; wrap 38012154 and 38012181 cycles and one-block 33180 and 33243 as run 066; gatesim 24 of 24 at both grades on the release 2.2 netlists
069,2026-12-26,dc88836,place,,,,0,,,CI run of .ci/run in a clean clone with a cleared environment and an empty HOME in 618 s: both grades bench place early equivalence floorplan; 1.1 GHz mutants coverage four-state and the corrector bench on tb/ as it stands
070,2026-12-26,a156378,bench,,,,,,,release 2.3 sources: a frame whose frame-end block is taken during the restart or the clear after it goes to the drain with the stream closed and its gap counted from that frame end; the accumulator holds run flushes in the restart and the clear; +test=drain gains four frames of one block after a cut-off first pass inside and outside a 4 x 4 geometry (49 frames) and fails on the release 2.2 RTL at 0.795 and 0.909 ns with two lanes and one (smp_ready rises 513 edges after the frame end with no plan) and with the sequencer mended alone (PLAN_TOTAL 16 for 140); passes after the mend; marks 0x4E520203 and 0x74E52001; bench 17 of 17 at both clocks; gap 42024
071,2026-12-26,4eafae5,final,+48.7,0,+10.4,0,0,7275,release 2.3 layouts and sign-off trials: first layouts SIGNOFF PASS at both grades but the spare check failed (unit_tap 37.8 and 40.6 um from the TAP; the trial placement put the TAP elsewhere) and 1.1 GHz hold +9.96 ps with 2063 hold class cells; the placement stage now moves a unit group its unit has left; second 1.1 GHz layout hold +9.9 ps on u_ctu_ram_1 wd_in[16] with 1589 hold class cells; SRAM input trim guard 2 to 5 ps gives +10.4 ps and 1606 cells with every own check passed (setup +48.7); 1.25 GHz SIGNOFF PASS (setup +57.2 hold +10.7) with 2056 hold class cells against 1900 (827 on macro inputs; pending); DRC deck on 76 of 378 windows each
072,2026-12-26,efcb814,final,+48.7,0,+10.4,0,0,7275,release run on the tag release-2.3 in clean clones: both final DEFs as run 071; 1.1 GHz and 1.25 GHz SIGNOFF PASS (29 under --release; record 22 of 22; setup +48.7 and +57.2 hold +10.4 and +10.7); every own check of the 1.1 GHz grade passes; at 1.25 GHz the target check fails on 2056 hold class cells against 1900 (pending); corrector bench make drain and both wrap runs pass at both grades; hand-offs 0 faults
073,2026-12-26,09f0541,place,,,,0,,,CI run of .ci/run in a clean clone with a cleared environment and an empty HOME in 647 s: both grades bench place early equivalence floorplan; 1.1 GHz mutants coverage four-state the corrector bench and make drain with two lanes and one
074,2026-12-26,bf697ee,place,,,,0,,,CI run of .ci/run in a clean clone of the commit with the release 2.3 records and notes with a cleared environment and an empty HOME in 596 s: both grades bench place early equivalence floorplan; 1.1 GHz mutants coverage four-state the corrector bench and make drain with two lanes and one
