run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
synth-0,synthesis failed,,,,not run,not run,,,check -assert stopped on u_linker scan_en left undriven by the top
synth-1,synthesis,,,,not run,not run,710092,,LANES 4; 37110 logic cells; area with ABC buffers and without macros
place-0,detailed placement,-3.652,-253.0,-0.418,not run,not run,859093,54.1,trial copy of the RTL with the linker's scan_en connected; routability-driven global placement (741 s)
place-0b,global placement,-3.513,-210.3,-0.414,not run,not run,854940,54.0,as place-0 with timing-driven global placement only (231 s)
place-1,detailed placement,-4.496,-195.9,-0.411,not run,not run,855000,53.9,RTL at the top-level scan_en fix; make ci-flow in 15 min 24 s; early sign-off PARTIAL with sdc constrained exceptions passed; floorplan check passed
place-2,detailed placement,-4.496,-195.9,-0.411,not run,not run,855232,53.9,as place-1 with buffers on the scan ports added by the stitching; make ci-flow in 12 min 48 s
place-3,detailed placement,0.243,0.0,-0.402,not run,not run,865198,53.0,RTL 5a47689 (linker and front-end timing fixes); no failing setup path; worst path mask memory read to the linker's capture register; make place in 12 min 4 s
cts-0,clock tree,,,,not run,not run,,,trial of the stock tree on place-2's placement: latency 1.55 to 3.98 ns and skew 2.43 ns over both corners; no repair
cts-1a,clock tree and repair,0.083,0.0,0.043,not run,not run,960870,55.7,own trunk and taps with the tree builder's balancing: slow 2.372 to 2.988 ns and skew 0.616 ns; 45 registers left unclocked by an open gate
cts-1,clock tree and repair,0.009,0.0,0.046,not run,not run,976782,56.2,rtl f1fe414 with working-tree timing changes (sha256 00923578); gate copies and own balancing: slow 2.142 to 2.558 ns (skew 0.416) and fast 0.902 to 1.150 ns (skew 0.248); 299 delay cells for hold
grt-0a,global route failed,,,,5914,not run,1064643,58.7,tree of commit 0dc7a66; adjustments 0.65 0.5 0.15 and 50 rounds (35 min); reporting stopped on a number format error
grt-0b,global route failed,,,,5080,not run,1064643,58.7,as grt-0a with 0.3 on every layer (33 min)
grt-1,global route failed,-10.846,-691.6,-0.371,7314,not run,976782,56.2,tree of cts-1; 0.3 on every layer and 20 rounds (8 min); 3755 of 3838 overflowing gcells on the bank array; F0/F1 and south channels clear
grt-2a,global route (no clock tree),0.243,0.0,-0.402,5366,not run,865198,53.0,placement of place-3 (rebuilt the same) routed without the clock and nets over 200 pins; scratch script; reference for grt-2
grt-2,global route (no clock tree),-0.035,0.0,-0.334,94,not run,874543,53.3,channels fenced during global placement (flow/channels.tcl); back-gap rows cut instead of blockages; max_phi_coef 1.03; 80 um channels; WNS and hold from detailed placement
grt-3,global route failed,-16.035,-1154.2,-0.595,7118,not run,997846,56.8,96 um channels fenced in the timing-driven placement only; spares; placed WNS +0.287; after tree and repair +0.194 and hold +0.036; side runs: 4891 without the tree and 5609 with the clock on Metal2-5
place-5,global placement failed,,,,not run,not run,,,first placement with the channels blocked and fences over the full 96 um in the second; GPL-0307 divergence
place-6,detailed placement,-0.482,-0.9,-0.320,0,not run,894575,53.8,first placement with the channels blocked; second with each channel's middle 80 um fenced; overflow from a side global route without the tree
cts-2,clock tree and repair,0.025,0.0,0.049,not run,not run,1004564,57.0,designed trunk on place-6; 877 branches from 2.181 to 2.580 ns at the slow corner (placement estimates)
grt-4,global route failed,-14.307,-612.7,-0.461,78,not run,1004564,57.0,tree of cts-2 with clock nets on Metal4-5; 43 of the 78 at the mouths of the pair at y 1104; the stage stops before repair
grt-4b,global route failed,-7.812,-353.1,-0.545,14,not run,1004564,57.0,as grt-4 with clock nets on Metal2-5 (scratch run of the stage script); 14 at the east mouths of two channels
grt-5,global route failed,-0.321,-53.1,,14,not run,1004564,57.0,clock on Metal2-5; 14 of overflow taken on to repair (setup -7.812 to -0.321 on the global routes) and hold repair; antenna repair's incremental route stopped with GRT-0232 after 40 minutes
grt-6,global route and repair,-9.749,-21.6,-0.231,52,not run,1004564,57.0,commit 3704cbe; area before repair; 14 before repair; repair to -0.321 on the first routes; after the incremental route 52 at the channels' east mouths and two point-data paths detoured (o21ai_1 driving 0.68 pF); no antenna repair; stage stopped on the overflow
grt-7,global route and repair,-4.825,-50.8,-0.058,89,not run,1004564,57.0,commit 0cd064f flow (grt-6 plus a fresh global route of the repaired netlist); area before repair; 32 of the 89 at the east mouths near y 600; stage completed since overflow after repair is now printed rather than failed
grt-7b,global route and repair (scratch),-0.629,-1.9,0.050,99,not run,,,scratch session on grt-7's database: fresh route and a second repair on its parasitics; 74 of the 99 at the east mouths; led to the second repair in the stage
place-7,detailed placement,0.024,0.0,-0.362,10,not run,896110,53.9,commit 42bc94f in a clean clone: channels' east 48 um without rows; chain 7 borrows a reset flop (u_mbist.fail_q[0]) 870 um from its scan_out pin; overflow from the first global route of grt-8
cts-3,clock tree and repair,0.011,0.0,0.046,not run,not run,999537,56.9,designed trunk on place-7; 815 branches from 2.160 to 2.560 ns at the slow corner (placement estimates); 61 trunk nets on a double-width rule
grt-8a,global route failed,-7.260,-357.4,-0.532,10,not run,999537,56.9,commit 42bc94f/e9c4099: 10 gcells before repair (9 at the mouths' through-routes); the first repair's incremental route stopped with GRT-0229 (edge usage 65535) after repair_timing removed 29 buffers
grt-8b,global route and repair (scratch),-1.757,-15.0,-0.092,11,not run,,,scratch sessions on grt-8a's first route: with buffer removal skipped the incremental route completed (11 gcells); with the trunk rule taken off instead it completed too but at 71 gcells and -3.517 ns (hold -2.112)
grt-8,global route and repair,-1.464,-4.2,0.033,20,not run,1021168,57.5,commit 427eff7 in the clean clone (stages before global route from 42bc94f with unchanged inputs); fresh route -2.376 before the second repair; two paths into u_bank0.u_macro/A_MEN at -1.464 and -1.147; every other path -0.177 or better
route-1,detailed route stopped,,,,20,106,,,grt-8's database; 36861 to 106 violations in nine iterations then a few an iteration; 126 of 132 at the fifth were shorts to VDD or VSS; stopped in the tenth iteration
route-2,detailed route and antenna repair,,,,20,16,1021168,57.5,"ten iterations (30 left) then the antenna stage: 437 stray diodes removed, 602 inserted, rerouted to 16 shorts to the supplies; 12 antenna nets left"
signoff-1,sign-off (partial),-2.706,-199.8,-1.309,20,16,1021168,57.5,commit 0da0aa4 clean clone; func slow setup -2.706 (299 endpoints); bist -49.9 and shift -44.6 setup on unbuffered BIST nets; shift hold -1.309; 12 antenna nets; 6 nets partly unextracted; whole run not finished at the stop
own-scripts-3,own checks on the final layout,,,,,,,,"clock slow 1.912-2.452 skew 0.540 and fast 0.841-1.164 skew 0.323 (partial parasitics on five trunk nets); spares fail (18 cells beyond 150 um; 2 groups over 50 um); decap, outline, scan shift and reset check pass"
place-8,detailed placement,-0.717,-4.2,-0.356,not run,not run,904099,54.0,fresh clean clone (0b2a572 to b6652f5): 1102 cells moved out of the channels and 213 buffers to their mouths; nets between channels 311 to 123; repair with the BIST select free and 20% margins
cts-4,clock tree and repair,0.017,0.0,0.045,not run,not run,1011249,57.0,tree of place-8; 7 slot copies and 4 fanout copies of tree drivers; four delay cells ahead of the BIST start synchronizer
grt-9,global route failed,-24.464,-4442.7,-6.684,23700,not run,1011249,57.0,first route of cts-4: 16740 over the bank array from repair buffer trees of the banks' shared nets crossing the banks; stage stopped
place-9,detailed placement,-1.702,-21.3,-0.314,not run,not run,899220,53.8,as place-8 with the electrical repair as in place-7 (scan controls free; commit dfc14c1)
cts-5,clock tree and repair,0.077,0.0,0.044,not run,not run,1006869,56.9,tree of place-9
grt-10,global route failed,-14.916,-1293.3,-3.326,20011,not run,1006869,56.9,first route of cts-5: 15164 over the bank array; cells of the point multiplexer sent back west of the array by the channel clean-up; stage stopped
place-10,detailed placement,-0.632,-4.7,-0.314,not run,not run,898103,53.8,commit cac8f13: 1315 non-members moved out by the channels' mouths; spare group at the clock pin
cts-6,clock tree and repair,0.076,0.0,0.041,not run,not run,1003614,56.8,tree of place-10
grt-11,global route failed,-29.506,-4481.3,-4.554,79991,not run,1003614,56.8,first route of cts-6: each channel's read data left by its mouth bit by bit; 35966 over the bank array; stage stopped
place-10x,detailed placement (side run),-0.058,-0.1,-0.351,not run,not run,901125,53.9,copy of cac8f13 with uncommitted flow/fanout.tcl (354 channel buffers) and the BIST select freed with 20% margins; 4 threads; stopped in its first route
cts-6x,clock tree and repair (side run),0.010,0.0,0.035,not run,not run,1015761,57.2,tree of place-10x
signoff-2,sign-off (whole run),-49.919,,-1.309,20,16,1024440,57.5,clean clone at cf5018c (layout of route-2): SIGNOFF FAIL; 19 passed; rtl routing drc lvs clocks failed; antenna parasitics slack electrical open; drc: 27 min-area stubs on trunk nets and metal density under 35%; 86 min
place-11,detailed placement,0.234,0.0,-0.314,not run,not run,895399,53.7,commit 82ec6cb in the clean clone of grt-9: placement as in place-7; 131 spare groups (one at the clock pin)
cts-7,clock tree and repair,0.077,0.0,0.044,not run,not run,1000636,56.7,tree of place-11: 10 slot copies and 4 fanout copies; four delay cells ahead of the BIST start synchronizer
grt-12,global route and repair,-0.147,-0.1,-0.136,0,not run,1013074,57.1,first route -3.409 with no overflow; fresh route -2.257; after the second repair -0.147 (mask read into the linker) and no overflow; four-cut via stacks
route-3,detailed route antenna and gds,,,,0,0,1013074,57.1,commit d142fc9: 26785 to 0 violations in five iterations (2553 s); three antenna rounds 300 to 18 to 3 to 2 nets (943 diodes; 3484 s); fill Metal2 22.0% Metal3 20.3% Metal4 36.2% of the die
signoff-3,sign-off (whole run stopped),-50.843,,-0.125,0,0,1013074,57.1,layout of route-3: stopped at the session's end; antenna 2 nets; parasitics whole; func setup -2.706 (152 endpoints) and func hold -0.124 (4 endpoints at F2 A_DIN); BIST -50.8; clock slew 199.5 ps on 10 pins; routing pass; lvs matches (fails only on a stale pending row); rtl fails (2152 registers); drc goals record not finished
own-scripts-4,own checks on the new flow's final layout,,,,,,,,clock slow 2.107-2.705 skew 0.598 and fast 0.908-1.264 skew 0.356; spares fail (10 cells beyond 150 um in the clock corner); decap floorplan scan shift and reset check pass
rtl-1,rtl check along the flow,,,,,,,,databases of signoff-3's layout: rtl fails identically from the synthesized netlist on (2152 registers; 41 RTL registers without a partner from 106 merged flops); with every flop kept in synthesis every rtl item passes on the synthesized netlist
grt-13,global route and repair,-0.017,-0.0,0.050,0,not run,1037389,57.9,commit 6bb46d7 clean clone (closure freeze fc28640): placed -0.435; tree +0.108/+0.046; fresh route -0.059; after the second repair only the mask read into the linker misses
grt-14,global route and repair (trial),-0.582,-3.5,0.012,0,not run,1040943,58.0,as grt-13 with M0 beside P0 and the output pins under the array's east end (uncommitted floorplan): worse at every route; not taken
closing-1,closing run from an empty build folder,-0.207,,0.023,0,0,,,commit 14af4cc to route-antenna (same figures as grt-13) and e6223fc for eco finish gds: detailed route 0 violations; antenna 259 to 1 net; eco one round: func -1.930 to -0.207 and BIST -1.694 to -0.207 at slow; hold met; antenna 0; clock slow 2.266-2.851 skew 0.585; spares one group spread 86.2 um
handoff-1,hand-off views,,,,,,,,closing-1 final database: make handoff 13 of 13 views read back; make handoff-selftest 13 of 13 damaged views caught
bist-final-1,memory BIST with the PDK's macro models,,,,,,,,closing-1 final netlist: test=mbist 15 of 15 flags clear; test=mbist_fault flags exactly the planted u_bank6 u_flag1 u_flag2 u_mask u_parent; Icarus 835 s
signoff-5,sign-off (whole run),-0.207,-1.028,0.023,0,,,,closing-1 layout at e6223fc: SIGNOFF FAIL 21 passed; slack -0.207 func and BIST slow; electrical 8 slew 24 cap; rtl antenna clocks failed only on stale pending rows; structure on a stale allowance; drc 3.1 Offgrid fill only; lvs routing gatesim ir mutants goals pass
drc-6,drc on the refilled GDS,,,,,0,,,closing-1 final database with fill rounded to 5 nm (7766a4b): drc items pass; only the stale pending row failed and is removed (fd52cfd and after); structure 6/6 rtl 7/7 antenna 1/1 in the same configuration
closing-2,closing run from an empty build folder (new machine),-1.967,,0.052,0,0,1038390,58.0,flow inputs of 09d29e7: spares kept whole; eco two rounds (func -1.764 to -1.967 on 3 endpoints at slow; estimate to extraction gap); hold met; antenna 0; clock slow 2.270-2.811 skew 0.541; spares pass (worst spread 35.3 um); TopMetal2 unfilled
handoff-2,hand-off views,,,,,,,,closing-2 final database: make handoff 14 of 14 views read back (scan chain description new; each corner's model in its own session; arcs within 1.0%); make handoff-selftest 16 of 16 damaged views caught
signoff-6,sign-off (whole run),-1.967,-2.205,0.052,0,,,,closing-2 layout at 28b97bd configuration: SIGNOFF OPEN 26 passed; open slack (-1.967 func and BIST slow on 3 endpoints) electrical (23 slew 32 cap at slow) drc TM2.c only; lvs routing antenna gatesim ir equiv rtl mutants goals pass
electrical-1,electrical ECO stage by hand on a copy of closing-2,0.108,,0.052,,0,,,43 drivers: 24 resized 19 buffered; routed 0 violations 0 antenna; flow's own timing: setup +0.108 at slow every mode; slew 0; cap 3; not judged by sign-off; no GDS
closing-3,electrical ECO stage chained on closing-2's ECO database,0.114,,0.052,0,0,1044875,58.2,make final at 8434a4b: stages to eco kept by content hash; electrical stage 90 drivers (55 resized 35 buffered) at 0.9 of each limit; router 0; antenna 12 then 0; 87 min; own checks pass (clock slow 2.265-2.805 skew 0.539)
signoff-7,sign-off (whole run),0.114,0,0.052,0,1,,,closing-3 layout at 8434a4b configuration: SIGNOFF FAIL 26 passed; slack failed on two stale pending rows only (setup met); open electrical (1 memory input slew 1 memory output cap at slow) drc TM2.c; ir VDD 0.345%
release-1,release run from an empty build folder (clean clone of 8434a4b),,,,,,,,stopped at the start of the ECO stage (session time); synthesis to antenna done and kept by content hash; route-detail 3732 s and antenna 4131 s beside closing-3 and signoff-7
handoff-3,hand-off views,,,,,,,,closing-3 final database: make handoff 14 of 14 views read back; clk to m_axis_pt_tvalid arc within 1.0% of the full path at each corner; make handoff-selftest 16 of 16 damaged views caught
bist-final-2,memory BIST with the PDK's macro models on the final netlist,,,,,,,,closing-3 netlist: test=mbist all 15 flags clear (3 readouts); test=mbist_fault faults in u_bank6 u_flag1 u_flag2 u_mask u_parent flagged by their own macros alone; 893 s
electrical-2,electrical stage of b3d8e34 by hand on closing-2's ECO database,0.116,,0.052,0,0,,,two rounds: 98 drivers (57 resized 41 buffered) then 10 (4 resized 6 buffered); third search lists none; router 0; antenna 14 then 0; flow's own timing slew 0 cap 0 in every mode; 115 min; finish and filled GDS by hand
handoff-4,hand-off views,,,,,,,,electrical-2 final database (worktree of b3d8e34): make handoff 14 of 14 views read back; clk to m_axis_pt_tvalid arc within 1.0% at each corner; make handoff-selftest 16 of 16 damaged views caught
bist-final-3,memory BIST with the PDK's macro models on the final netlist,,,,,,,,electrical-2 netlist: test=mbist all 15 flags clear; test=mbist_fault faults in u_bank6 u_flag1 u_flag2 u_mask u_parent flagged by their own macros alone; 859 s
cts-probe-1,tree repair stage run twice by hand on closing-2's tree database,,,,,,,,both runs: 23098 instances mirrored and the database byte-identical to release-1's; closing-2's run of the stage mirrored 23099
signoff-8,sign-off (whole run),0.116,0,0.052,0,1,1045084,58.2,electrical-2 layout at e4ea7a2 configuration: SIGNOFF OPEN 28 passed; open drc TM2.c alone (pending: limit misstates requirements); electrical 28/28 slack 60/60 lvs routing antenna gatesim ir (VDD 0.346%) pass
release-1,make signoff in a clean clone of c8c28e9 (stages to antenna kept by content hash from the empty-folder start at 8434a4b),-0.047,-0.114,0.051,0,1,1045060,,SIGNOFF FAIL 27 passed: slack fails (u_mask B_DOUT[16] into linker and BIST at slow on 3 endpoints) and drc TM2.c open; ECO 91 min left -0.309; electrical 70 min (106 then 11 then 0 drivers); own checks pass (slow skew 0.507 ns; insertion 2.786 ns); IR VDD 0.407%
release-signoff-1,signoff run --release on release-1's layout,-0.047,-0.114,0.051,0,1,,,SIGNOFF FAIL: drc (TM2.c cannot stay open under --release) slack and record (compared with signoff-8's record of another layout)
handoff-5,hand-off views,,,,,,,,release-1 final database: 14 of 14 views read back; clk to m_axis_pt_tvalid arc +1.0% at slow and fast; selftest 16 of 16 damaged views caught
bist-final-4,memory BIST with the PDK's macro models on the final netlist,,,,,,,,release-1 netlist: all 15 flags clear; faults in u_bank6 u_flag1 u_flag2 u_mask u_parent flagged by their own macros alone; 1309 s
fix-1,electrical stage of 62e74a9 by hand with one round on release-1's electrical database,0.061,0,0.051,0,,,,2 buf_4 on the mask read wire resized to buf_8; 17 nets rerouted 0 violations; signoff --only slack electrical both pass (setup +0.061 ns); other checks not run
release-2,make signoff in a clean clone of 9cec1e1 (stages to the ECO stage kept by content hash from release-1's folder),0.061,0,0.051,0,1,1045170,,SIGNOFF OPEN 28 passed: drc open on TM2.c alone (pending); electrical stage of 62e74a9 84 min (113 then 16 then 0 drivers); setup +0.061 ns at slow; own checks pass (slow skew 0.512 ns; insertion 2.789 ns); IR VDD 0.406%; record committed as 02c96f2
release-signoff-2,signoff run --release on release-2's layout at 02c96f2,0.061,0,0.051,0,1,,,SIGNOFF FAIL 29 passed: drc fails on TM2.c alone (cannot stay open under --release); record 17 of 17 passed; 42 min
handoff-6,hand-off views,,,,,,,,release-2 final database: 14 of 14 views read back; clk to m_axis_pt_tvalid arc +1.0% at slow typical and fast; selftest 16 of 16 damaged views caught
bist-final-5,memory BIST with the PDK's macro models on the final netlist,,,,,,,,release-2 netlist: all 15 flags clear; faults in u_bank6 u_flag1 u_flag2 u_mask u_parent flagged by their own macros alone; 966 s
empty-1,make route-detail in a clean clone of v1.0 with build/ linked to an empty folder; stopped by hand at the first global route,,,,,,1031173,57.8,synthesis to the tree build equal to release-2's chain to the byte; tree repair stage mirrored 23099 instances against the release chain's 23098 so 4_1_cts.odb differs
repeat-1,scripts/probe_mirroring.sh on the release chain's 4_0_clock.odb,,,,,,,,database before the mirroring pass equal in every run; the pass gives 23098 or 23099 at 8 threads in one invocation; 23098 at 1 thread; 23099 alone in fresh sessions (3 of 3); cause inside the tool not traced
empty-2,make cts and make route-global in empty-1's folder with the tree repair stage on one thread (commit after v1.0),-0.521,-0.6,0.050,0,,1038474,58.0,tree repair mirrored 23098; 4_1_cts.odb and the global and detailed route databases (to 5_2_route.odb; 0 violations; 264 antenna nets before the antenna stage) equal the release chain's to the byte; later stages not run
idle-1,make signoff of bd6b5cd from an empty folder on an idle machine of this kind (reported with the release 1.1 work order; not run here),0.061,,0.051,0,,,,3 h 17 min (flow to the filled GDS 2 h 27 min); figures equal release-2's record in runs/signoff.csv; stage digests in runs/repeat-2.rst
empty-3,make route-antenna from an empty folder (started at bd6b5cd; release 1.1 commits landed while it ran without changing any stage's result),,,,0,0,1038474,58.0,every stage digest from synthesis to 5_3_antenna.odb equals idle-1's; tree repair mirrored 23098; stage times no longer than idle-1's
capture-1,capture mode measured on empty-3's antenna database with the ECO stage's session script (no repair in it before),4.503,0,-0.012,,,,,hold under margin: 34 endpoints at fast (BIST select copies into their macros) 1 at typical; TAP start into its synchronizer +0.115 ns at fast; repair on the estimate leaves hold +0.050 ns at fast with 124 cells
release-3,make signoff from an empty folder in a clean clone of 7f053f3 (brought to 5297649 during the ECO stage: one crossing entry in the sign-off configuration),0.122,0,0.049,0,0,1041418,58.1,SIGNOFF PASS 29 passed; tree repair mirrored 23099 (environment); ECO 80 min left -1.742 ns; electrical 72 min (96 then 15 then 1 then 0 drivers) to +0.122 ns; own checks pass (slow skew 0.548 ns; insertion 2.812 ns); IR VDD 0.349% at the new taps; TopMetal2 46.32%; 4 h 15 min from empty
handoff-7,hand-off views,,,,,,,,release-3 final database: 15 of 15 views read back (capture SDC among them); clk to m_axis_pt_tvalid arc +1.0% at slow typical and fast; selftest 20 of 20 damaged views caught (TopMetal2 filler in the corridor and at the edge; a drawn TopMetal2 square; a TopMetal2 obstruction in the LEF)
bist-final-6,memory BIST with the PDK's macro models on the final netlist,,,,,,,,release-3 netlist: all 15 flags clear; faults in u_bank6 u_flag1 u_flag2 u_mask u_parent flagged by their own macros alone; 976 s
release-signoff-3,signoff run --release on release-3's layout at a5a1c93,0.122,0,0.049,0,0,,,SIGNOFF PASS 30 passed; record 17 of 17 within bounds; 26 min
repeat-3,each stage run in two environments on release-3's databases (make repeat-check),,,,,,,,b7b926f flow: synth to route-global equal but cts (23099 and 23098 mirrored); fe2cb56 flow (no mirroring pass; GDS without clock times): place cts finish gds equal; route-detail antenna eco electrical not run; without the pass HPWL +1.37% at placement and +1.57% after the tree and setup after the tree +0.071 against +0.114 ns
release-4,make signoff from an empty folder in a clean clone of fe2cb56 (run A of release 1.2; no mirroring pass),0.021,0,0.052,0,0,1045800,,SIGNOFF PASS 29 passed but own check clock report at slow FAILED (skew 0.681 ns over 0.6); ECO left -2.322 ns; electrical 110 then 22 then 2 then 0 drivers to +0.021 ns; 3 h 47 min from empty; run B and --release not run
skew-1,clock skew traced on release-4 flow and the slot taps of 14757cf (trace through detailed routing),,,,0,0,,,base (fe2cb56 flow) extracted skew at slow after detailed routing 0.639 ns (estimate at the tree 0.297; bank 8 clock pin +0.379 ns over estimate); slot taps 0.387 ns at slow and 0.252 at fast; setup after the second global route repair -0.265 against -0.560 ns; later stages not run
repeat-4,route-detail and route-antenna repeated in a second environment (make repeat-check AGAINST_SOURCE=1) on the slot-tap chain of skew-1,,,,,,,,14757cf flow: 5_2_route 149d5bf99208 and 5_3_antenna e3f54213c6f3 equal in both environments; eco and electrical not checked
repair-1,testbench runs for three faults of the frozen RTL (make bench),,,,,,,,bist_reset_status bist_busy frame_4096 fail on the RTL of 96c3dc5 and pass on 116e186; 19 of 19 runs pass on 116e186
release-5,make signoff from an empty folder in a clean clone of 92260b9 (RTL of 116e186; flow of 493870a),0.048,0,0.044,0,0,1051980,,SIGNOFF PASS 29 passed and every own check passes (skew 0.515 ns slow 0.321 fast); ECO left -1.236 ns and took the GRT-0183 fallback in round 1; electrical 111 then 9 then 0 drivers to +0.048 ns; 3 h 44 min from empty to the GDS; an earlier try at 116e186 stopped on GRT-0183 and was lost with its machine in the electrical stage
bist-final-7,memory BIST with the PDK's macro models on the final netlist,,,,,,,,release-5 netlist with the script and bench of 04de576: all 15 flags clear; faults in u_bank6 u_flag1 u_flag2 u_mask u_parent flagged by their own macros alone; 1233 s; before 04de576 it stopped on its own guard (18 lines rewritten for Icarus where 16 expected) and then on compiling
handoff-8,hand-off views,,,,,,,,release-5 final database: 12 of 15 views read back; the three Liberty models FAIL (no arc from clk to scan_out[5]: chain 5 ends on u_bist_pair0.select_q which the functional constraints hold at 0 by case analysis; the check counts only ports under case analysis as held); handoff-selftest not run
handoff-9,hand-off views,,,,,,,,release-5 final database with the hand-off scripts of 942222c (held ports listed by the model's session): 15 of 15 views read back (scan_out[5] held at 0 so no arc; 189 budgeted ports with their arc; clk to m_axis_pt_tvalid arc +1.0% at slow typical and fast); selftest 21 of 21 damaged views caught (the held list moved aside among them)
