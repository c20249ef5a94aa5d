run,date,commit,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,cells,area um2,note
001-L4,2026-12-20,12b2590+work tree,synth,-287.5,-56618.6,,,,89096,30660.0,first synthesis at LOOKUPS=4; layout estimate misses by 46 ps on the reset pin
001-L3,2026-12-20,12b2590+work tree,synth,-289.2,-56451.0,,,,81546,28269.3,LOOKUPS=3 by parameter override; same RTL as 001-L4
001-L2,2026-12-20,12b2590+work tree,synth,-121.4,-23366.4,,,,77833,26149.9,LOOKUPS=2 by parameter override; same RTL as 001-L4
002,2026-12-20,5291605+work tree,place,-59.1,-3140.5,7.8,0.0998,,,33351,first placement of the full RTL; no setup repair; misses -47 ps target in u_addr a1 to a2
003,2026-12-20,5291605+work tree,place,24.5,0.0,18.5,,,,33384,setup repair with raised area price on the database of 002
004,2026-12-20,12b2590+work tree,place,34.0,0.0,18.5,,,110243,33375,setup repair in the stage; later tag and miss RTL
005,2026-12-20,12b2590+work tree,place,1.5,0.0,18.6,0.0988,,110610,33400,netlist of 001-L4; FF hold -8.5 ps on FIFO wdata_in with ideal clocks
006,2026-12-20,12b2590+work tree,place,-149.5,-5470.8,17.3,0.0984,,,33323,make ci from a clean build; named crossing bounds lost in the scan swap
007,2026-12-20,4f6d923+work tree,place,31.8,0.0,18.5,0.0992,,106462,33151,constraints read after the scan swap; scan-control bound in flow.sdc
008-gr1,2026-12-20,1fb918a+work tree,global route,,,,61611,,,,floorplan of 007 with clock trees; adjustment 0.5; stopped before detailed routing on overflow
008-gr2,2026-12-20,1fb918a+work tree,global route,,,,2190,,,,crossbar channel 34.56 um and tag channel 21.60 um; adjustment 0.3 from here on
008-gr3,2026-12-20,1fb918a+work tree,global route,,,,2435,,,,routability-driven second placement; kept
008-gr4,2026-12-20,1fb918a+work tree,global route,,,,1598,,,,placement density 0.50
008-gr5,2026-12-20,1fb918a+work tree,global route,,,,1496,,,,tag row gap 19.44 um and bank pair channel 12.96 um; floorplan of 008
008,2026-12-20,505dd04+work tree,signoff,19.7,0.0,4.0,1678,0,114020,34785,first full pass; flow's extracted timing; sign-off in build/signoff-base
009,2026-12-20,505dd04+work tree,final,19.7,0.0,11.3,1678,0,114540,34827,hold repair on extracted routes and fill inside the pin strips; not signed off
010,2026-12-20,2bcd434,sign-off (partial),26.0,0.0,1.4,,,114020,34785,remaining checks of 008's sign-off; structure passes with the unread inputs listed; lvs wells and rst_reg_n buffer open; rtl routing drc ir clocks sdc constrained exceptions not judged in time
011,2026-12-20,4428d10+work tree,final,34.6,0.0,9.7,1486,0,87812,34707,tag unit rewritten so that the mutant check's Yosys read is fast and its written RTL passes the testbench; flow's extracted timing; not signed off
012,2026-12-20,9eb52c7+work tree,final,46.4,0.0,9.4,1380,0,87812,34699,first narrow revision; 15.12 um strip; pin comparison 0 moved; flow's extracted timing
013,2026-12-20,61d63be,final,39.2,0.0,9.4,1159,0,87812,34704,base and narrow from one netlist; reset port buffers kept; narrow results equal run 012; whole sign-off of the base in build/signoff/kloof_tl1-base
015,2026-12-20,61d63be,sign-off (stopped),,,,,72,113576,34704,whole sign-off of run 013 base; ir 4.28% VDD and 4.00% VSS at the FIFO macros; drc M6.W.2 58 and V7.M7.EN.1 14 in the macro via stacks; audits and clocks not finished
017,2026-12-20,cfb8cd9,final,40.0,0.0,9.1,1744,0,87812,34852,mesh pitch 10.8 um and single-cut macro via stacks; narrow revision of the same commit +35.5 ps setup and +6.4 ps hold; pins 0 moved
018,2026-12-20,cfb8cd9,sign-off,48.1,0.0,10.5,,0,115728,34852,whole sign-off of run 017 base; 27 checks pass; clocks fail on port skew (74.6 ps at SS; limit 47.15) and record has no row; SIGNOFF FAIL
019,2026-12-20,cfb8cd9,sign-off (partial),,,,,,,34579,layout checks of run 017 narrow at two cores; 14 checks pass (drop 2.42% and 2.89%); gatesim unfinished at landing; no whole run
020,2026-12-20,3d7cef4,final,17.9,0.0,10.6,1238,0,87812,34826,SRAM clock feed buffers and port-register step; port registers -17.5 to +25.6 ps from the mean at SS (run 017: +76.1); narrow revision of the same commit +25.7 ps setup, +7.3 ps hold, 1374 crowded gcells, port registers within 13.4 ps
021,2026-12-20,3d7cef4,sign-off,22.0,0.0,10.5,,0,114094,34826,whole sign-off of run 020 base with --record; every item passes; clocks and record fail only on stale pending rows; port skew 22.6 ps at SS (limit 47.15); SIGNOFF FAIL
022,2026-12-20,3d7cef4,sign-off,22.0,0.0,10.5,,0,114094,34826,whole sign-off of run 020 base with the pending list empty; 29 checks pass; SIGNOFF PASS
023,2026-12-20,3d7cef4,sign-off,26.1,0.0,4.5,,0,111735,34497,whole sign-off of run 020 narrow; 28 checks pass; record has no row for kloof_tl1-narrow yet; SIGNOFF FAIL
024,2026-12-20,3d7cef4,sign-off,26.1,0.0,4.5,,0,111735,34497,whole sign-off of run 020 narrow with --record; 28 checks pass; record written and not compared; SIGNOFF PASS
025,2026-12-20,c52e03e,sign-off,22.0,0.0,10.5,1238,0,114094,34826,make signoff from a clean clone; final DEF identical to run 020 base; 29 checks pass with record compared; project checks pass; SIGNOFF PASS
026,2026-12-20,c52e03e,sign-off,26.1,0.0,4.5,1374,0,111735,34497,make signoff REV=narrow from the same clone; final DEF identical to run 020 narrow; 29 checks pass with record compared; pins 0 moved; SIGNOFF PASS
027,2026-12-20,c52e03e,testbench,,,,,,,,hand-made copies of the two control survivors of the mutant check through the twelve testbench runs; last queue entry and placement after the last slot pass; every queue entry fails all 12
028,2026-12-20,9fe12cf+work tree,analysis,,,,,,114094,34826,cells that layout adds to the base layout of run 020 (3d7cef4) sorted by cause from the place and tree and final DEF files; hold buffers 12268 (1025.6 um2) and sizing of synthesized cells +1271.1 um2 lead; placement repair 8592 (712.9 um2) with 822 on scan_en; setup repair 6519 (626.3 um2); no flow change
029,2026-12-20,9941b6e,sign-off,22.0,0.0,10.5,1238,0,114094,34826,base: release 1.0; one make signoff from a clean clone built both revisions; final DEF identical to run 020; signoff run --release 29 checks pass with record and outline goal; project checks; views of both modes and SS/TT/FF; SIGNOFF PASS
029,2026-12-20,9941b6e,sign-off,26.1,0.0,4.5,1374,0,111735,34497,narrow: release 1.0 in the same make signoff; final DEF identical to run 020; signoff run --release 29 checks pass with record and outline goal; pins 0 moved; SIGNOFF PASS
030,2026-12-21,1acf4ff,ECO,17.9,0.0,10.6,,0,114131,34829,base: ID register ECO on the routed 1.0 design; 37 cells in freed fill sites; 0 router violations; slack on the flow's extraction equal to the 1.0 final stage; frozen 6/6 with 83 nets rerouted; two-step equivalence passes
030,2026-12-21,1acf4ff,ECO,25.7,0.0,7.3,,0,111772,34500,narrow: ID register ECO as base; 0 router violations; frozen 6/6 with 84 nets rerouted
031,2026-12-21,053a055,sign-off,22.0,0.0,10.4,,0,114131,34829,base: ECO configuration run with --record; SIGNOFF PASS 29 checks; every worst path of each mode and corner as in run 029 within 0.05 ps
031,2026-12-21,053a055,sign-off,26.1,0.0,4.5,,0,111772,34500,narrow: ECO configuration run with --record; SIGNOFF PASS 29 checks; worst paths as in run 029 within 0.1 ps
031,2026-12-21,c20e226,sign-off,22.0,0.0,10.4,,0,114131,34829,base: ECO configuration run with the release bars in the working checkout; SIGNOFF PASS 30 checks with record 17/17 and goals 8/8; narrow release-bar run and the clean-clone release not yet run
032,2026-12-21,2c2e25e,sign-off,22.0,0.0,10.4,,0,114131,34829,base: release 1.1; one make signoff from a clean clone rebuilt the 1.0 final DEF to its hash and the ECO DEF to run 030's; signoff run --release of the ECO configuration 30 checks pass with record 17/17 and goals 8/8; two-step equivalence; project checks 6/6; views; SIGNOFF PASS
032,2026-12-21,2c2e25e,sign-off,26.1,0.0,4.5,,0,111772,34500,narrow: release 1.1 in the same make signoff; 1.0 and ECO DEF as recorded; signoff run --release 30 checks pass with record and goals; equivalence; checks 6/6; pins 0 moved; SIGNOFF PASS
033,2026-12-21,0cf5e31+work tree,sign-off partial,+55.3,0.0,12.1,,0,104635,15265.7,base trial 3: chains again by leaf after the tree, hold cells with 30 ps setup margin, eight tree settings tried; 3946 hold buffers; power 198.26 mW; clock within 3.9 ps of 1.0
033,2026-12-21,0cf5e31+work tree,sign-off partial,+61.2,0.0,11.2,,0,103603,15176.1,base trial 5: root buffer trimmed at the tree stage and by flavour on extraction; 3151 hold buffers; power 198.16 mW; clock within 2.9 ps of 1.0
033,2026-12-21,0cf5e31+work tree,route,+28.7,0.0,11.4,,0,105283,15308.2,narrow trial 6 (flow figures): 4656 hold buffers, over the 4000 aimed
034,2026-12-21,bc3e065,sign-off,+60.6,0.0,11.2,,0,103581,15174.9,base: whole run with --record; FAIL clocks (78 ps clock slew at spare_21_flop); goals open on power; 3129 hold buffers
034,2026-12-21,d3bccc2,sign-off partial,+25.2,0.0,11.8,,0,104414,15208.8,base after the spare clock fix: placement parasitics slack power routing with --record pass; 3943 hold buffers; worst setup path on an input buffer resized to HB1xp67; project checks 8 of 8
034,2026-12-21,d3bccc2,sign-off,+35.7,0.0,11.1,,0,105804,15348.4,narrow: whole run with --record; SIGNOFF OPEN, 28 passed, goals open on power (199.33 mW) and cell area; clock slew 27.4 ps; 4430 hold buffers
035,2026-12-22,d7efc9a+work tree,route,+48.7,0.0,12.3,,0,,,base first build of the mended RTL (flow figures): clk_core 7.7 ps off 1.0 at SS after the flavour trim; 3529 hold buffers
035,2026-12-22,d7efc9a+work tree,route,+46.3,0.0,10.1,,0,,,narrow first build (flow figures): clk_reg 9.8 ps off 1.0; two register-port flops 60 um from the rest; 3556 hold buffers
035,2026-12-22,457121a,sign-off partial,,,,,,106121,15375.0,base: placement routing power size with --record; wire length 3.7% under run 034
035,2026-12-22,457121a,sign-off partial,,,,,,105255,15203.6,narrow: placement routing power size with --record; 3159 hold buffers
035,2026-12-22,457121a+work tree,sign-off,+37.7,0.0,9.4,,0,106121,15375.0,base: whole run with --release; FAIL on record alone (excepted endpoints 204 against 192); 29 passed; clock within 4.83 ps of 1.0
035,2026-12-22,8f5a662,sign-off,+33.4,0.0,11.7,,0,105255,15203.6,narrow: whole run with --release; FAIL on record alone (excepted endpoints 204 against 192); 29 passed; clock within 2.73 ps of 1.0
035,2026-12-22,986be9d,sign-off partial,,,,,,106121,15375.0,base: constrained and exceptions with --record; excepted endpoints 204 timed endpoints 71970
035,2026-12-22,986be9d,sign-off partial,,,,,,105255,15203.6,narrow: constrained and exceptions with --record; excepted endpoints 204 timed endpoints 71970
036,2026-12-22,f5e9440,sign-off,+37.7,0.0,9.4,,0,106121,15375.0,base: make signoff in a clean checkout; SIGNOFF PASS with the release bars; 30 passed
036,2026-12-22,f5e9440,sign-off,+33.4,0.0,11.7,,0,105255,15203.6,narrow: make signoff in a clean checkout; SIGNOFF PASS with the release bars; 30 passed; 0 pins moved
