run,commit,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,cells,note
2026-12-21 bank sizing WB_DEPTH 3,uncommitted,prf_bank,synth,,,,,,2269,14344,WB_DEPTH 3 kept: 25% under the 19000-cell estimate; 3560 flops
2026-12-21 bank sizing WB_DEPTH 2,uncommitted,prf_bank,synth,,,,,,1861,11532,one write-buffer entry is 634 flops and 410 um2
2026-12-21 rename synthesis,uncommitted,prf_rename,synth,,,,,,3002,26747,34% over the 20000-cell estimate; 2649 of the cells are buffers
2026-12-21 bank first placement,uncommitted,prf_bank,place,116.9,0,-11.8,0.0998,,2593,15343,core 184.03 x 96.12 um; SLVT 21.8%; worst path rr_ready to u_ram0 address
2026-12-21 rename first placement,uncommitted,prf_rename,place,181.8,0,0.0,0.0985,,3135,25557,rerun after the first attempt stopped in repair; worst internal path is the rename loop into free_count; SLVT 9.8%
2026-12-21 global-placement checks on the bank's place.odb,uncommitted,prf_bank,place,,,,,,,,3444 supply pins of placement buffers unconnected; global_connect added after global placement and repair
2026-12-21 faults for the global-placement checks,uncommitted,prf_bank,global,,,,,,,,8 sessions: clean database passes in func and shift; turned and overlapping macros and a cut cell supply and VSS grid and an unmatched port and missing output delays each fail
2026-12-21 clean build prf_bank,uncommitted,prf_bank,place,241.5,0,0.3,0.0989,,2570,15225,make partitions in an export of the working tree; current bank RTL (3700 flops); core 183.55 x 96.12 um; SLVT 19.8%; utilization 54.4%
2026-12-21 clean build prf_rename,uncommitted,prf_rename,place,181.8,0,0.0,0.0985,,3135,25557,same run as the bank's; identical to the first placement; utilization 51.3%; second make did nothing and a comment edit in pins.tcl reran only that stage
2026-12-21 make ci-bank-gpl,uncommitted,prf_bank,global,239.7,0,,0.0989,,,,synthesis to global placement and the checks in 5 min 54 s at 4 threads; 0 failures in func and shift; 3700 open SI pins left out
2026-12-21 build in the working tree with newer rename RTL,uncommitted,prf_rename,place,211.9,0,0.3,0.0978,,3073,25142,rename RTL of 07:34; core 175.28 x 52.65 um; utilization 51.0%; worst internal path rename_same_warp to u_warp_table.quota with 14 gates; bank identical to the clean build
2026-12-21 image rebuild under make -j2,uncommitted,prf_rename,synth (failed),,,,,,,,do-yosys started before do-yosys-canonicalize had written its output; the ORFS steps now run with -j1
2026-12-21 build in the working tree with the latest rename RTL,uncommitted,prf_rename,place,207.5,0,-0.1,0.0999,,3052,24965,rename RTL of 07:47; core 174.20 x 52.65 um; SLVT 7.8%; utilization 51.1%; worst internal path recent_valid to previous_hold with 11 gates (236.9 ps); the image in doc/images is of this run
2026-12-21 bank reshaped for one row of banks,uncommitted,prf_bank,place,172.2,0,0.8,0.0980,,2618,15898,core 105.68 x 167.13 um (was 183.55 x 96.12); die 110.00 x 171.45 um; macros R0 MY R0 MY R0 along the south edge; utilization 54.6%; SLVT 18.9%; worst path rr_ready to u_read_pipeline.spare[1] through 8 gates
2026-12-21 rename reshaped into the south stripe,uncommitted,prf_rename,place,181.9,0,-2.4,0.0998,,3097,25182,core 235.66 x 39.15 um (was 174.20 x 52.65); die 239.98 x 43.47 um; rename RTL of 08:03; utilization 51.3%; SLVT 6.3%; worst internal path rename_same_warp to g_free[0].u_free_bank.queue_row[0][7]
2026-12-21 congestion of the reshaped partitions,uncommitted,prf_bank,place,,,,218,,,,make prf_bank-congestion: global route of place.odb at 0.25 adjustment; overflow 187 on M5 and 31 on M3 over the upper half of the macros; rename 6 (M3 3 and M4 3)
2026-12-21 views of the reshaped partitions,uncommitted,prf_bank,place,,,,,,,,make partition-views: abstracts and timing views at slow typical and fast from place.odb in 1 min 5 s for both; ideal clock; a second make ran nothing
2026-12-21 global-placement checks of the reshaped bank,uncommitted,prf_bank,global,,,,,,,,make prf_bank-check-global on the main build: 0 failures in func and shift; 3700 open SI pins left out
2026-12-21 bank scan chains,uncommitted,prf_bank,scan,169.4,0,1.0,,,,,make prf_bank-scan: 3700 flops in 8 chains of 462 or 463 stitched by location; scan ports buffered; 25 repair buffers
2026-12-21 bank clock tree and repair,uncommitted,prf_bank,cts,42.8,0,7.2,,,,,BUFx12 tree with SRAM clocks hung on free leaf nets; 6370 hold buffers (first attempt stopped at RSZ-0060 after 3971); fast hold 7.2 ps and slow 21.2 ps
2026-12-21 bank global route,uncommitted,prf_bank,groute,28.6,0,-1.2,0,,,25329,adjustment 0.15; no overflow; 2228 more hold buffers in incremental repair
2026-12-21 bank detailed route and GDS,uncommitted,prf_bank,final,64.3,0,-49.8,0,0,3384,25329,extracted: fast setup 337.9 and hold -33.5 ps; six scan_in ports miss hold into the first flop of their chain and every other endpoint has 3.6 ps or more; 0 router markers after 4 optimization iterations in 65 min; 0 antenna violations; 237253 um of wire; GDS streamed with fakeram empty
2026-12-21 rename scan chains,uncommitted,prf_rename,scan,157.5,0,0.4,,,,,make prf_rename-scan: 2731 flops in 8 chains of 341 or 342; 7 repair buffers
2026-12-21 rename clock tree and repair,uncommitted,prf_rename,cts,103.8,0,3.9,,,,26026,219 clock buffers; map macros' wclk and rclk on free leaf nets; 447 hold buffers; fast hold 3.9 ps and slow 19.6 ps
2026-12-21 rename global route,uncommitted,prf_rename,groute,-37.3,-38,2.0,0,,,26217,adjustment 0.25; no overflow; one path lookup_source[12] to rename_entry[30] misses setup; 31 hold buffers
2026-12-21 top one-row placement,uncommitted,prf_top,place,-177.5,-4591,10.7,0,,6686,36973,partition views of 09:16 and RTL snapshot of 07:52; SS with scan_en low; hold at FF through the slow partition views; all 47 failing endpoints start at iss_rsp_ready (pin 260 um north of its logic); 172 slew violators (worst -311.8 ps)
2026-12-21 top response next state for both ready values,uncommitted,prf_top,place,-132.3,-3158,7.2,,,6751,37574,credit count from a registered pop closed iss_ready; head registers still placed beside the store; third repair moved its 29 buffers out of the banks again; congestion not run
2026-12-21 top response FIFO split at the north edge,uncommitted,prf_top,place,-3.3,-3.3,11.8,3,,6717,37184,head and skid at the pins and 6-entry store beside rename; worst path rst_q reset tree to u_response.north_ready; iss_rsp_ready worst +66.0 ps; repeaters moved to long sides only: 144 slew violators (worst -35.5 ps); 3 nets cross u_bank2 east to west (576 overflow inside it); top-check pass
2026-12-21 rename detailed route and GDS,uncommitted,prf_rename,final,-88.1,-137,-36.1,0,0,3214,26217,extracted: fast setup 323.9 and hold -30.0 ps; setup misses on three paths into rename_entry (lookup_source[12] to rename_entry[30] worst); hold misses on scan_in[0] [1] and [7] into the first flop of their chain; 0 router markers after 86 min; 0 antenna violations; 223904 um of wire; GDS streamed with fakeregfile empty
2026-12-21 bank sign-off (partial),uncommitted,prf_bank,final,,,-44.8,,,,,signoff run -j 4 into build/flow/so_bank_full still running at the time box; so far fail parasitics (32 nets) and slack (hold on 4 or 5 scan_in paths) and clocks (2 clock pins at 60.7 ps at TT) and error power and ir (bracketed buffer names in the SPEF); pass lock placement grid size structure design equiv lvs crossings macros routing electrical corners bench coverage constrained sdc exceptions rtl gatesim; drc still running
2026-12-21 top place on routed views by corner,uncommitted,prf_top,place,-69.9,-194,,1,,6727,37219,views of 10:32 (bank) and 10:55 (rename) with each corner its own; SS with scan_en low and ideal clock; chains inside a partition moved to one side and nets across a bank led round its end: congestion estimate 1 net across u_bank2 (was 3)
2026-12-21 top clock tree,uncommitted,prf_top,cts,4.7,0,-10.6,,,8035,52264,trunk up the centre channel and partition branches by script; insertion 570.0 ps SS and 346.7 ps FF; skew 104.4 ps SS and 92.6 ps FF; bank pins with latency -20.9 ps SS and +9.8 ps FF from the registers' mean; 14 clock gates hung earlier; 13120 hold buffers; hold is FF
2026-12-21 top global route,uncommitted,prf_top,groute,1.2,,-66.7,0,,,,overflow 0 before repair; before repair SS -123.6 ps and FF hold -87.9 ps on 3546 endpoints; hold repair re-routes the grid at every buffer and is capped at 400 iterations; still running at the time of the record; route not started
2026-12-21 bank second pass to routing,bd51573,prf_bank,route,48.9,0,-1.8,0,0,,,SRAM clocks on own buffers and scan_in hold against 50 ps early arrival; CTS +43.4 and 5141 hold buffers; global route +0.4 and 2404 hold buffers; extracted slow hold +21.3
2026-12-21 bank repair stage,bd51573,prf_bank,final,45.4,0,10.3,0,0,3343,24754,424 hold buffers at 12 ps margin then every signal net routed again from its guides (stage about 85 min at 4 threads); first version kept unchanged wires and crashed (checkConnectivity break)
2026-12-21 rename one-hot row select,uncommitted,prf_rename,place,,,,10762,,,24145,trial RTL with 256 registered one-hot selects; placer gathered selects and AND-OR at x 160 to 178 um and pulled all 736 row bits there; global route stalled in extra iterations; reverted
2026-12-21 rename macro-local select,uncommitted,prf_rename,groute,,,,,,,25661,trial RTL with binary low bits per macro and a one-hot macro select; placed +140.9 ps; global route stalled in extra iterations; reverted
2026-12-21 rename second pass to routing,bd51573,prf_rename,route,-7.5,-7,2.9,0,0,,,CTS +130.5 (first pass +103.8) with SRAM clocks on own buffers; global route repaired to a 60 ps margin reached +25.4; detailed route 39 min at 8 threads
2026-12-21 rename repair stage,bd51573,prf_rename,final,12.4,0,6.7,0,0,3234,26452,3 threshold swaps and 192 hold buffers then routed again from guides; 21 pins over the slew limit at SS left
2026-12-21 bank sign-off,bd51573,prf_bank,final,98.2,0,11.0,0,0,3343,24754,signoff run -j 4 --record: SIGNOFF PASS with 27 checks passed; IR 0.36% VDD and 0.48% VSS; mutants 26 of 30 and 19 of 20
2026-12-21 rename sign-off,bd51573,prf_rename,final,12.4,0,10.3,0,0,3234,26452,signoff run -j 4 --record: SIGNOFF OPEN with 24 passed; open grid (VDD cut off in one macro gap) and ir (VSS 1.74%) and electrical (21 slew pins at SS)
2026-12-21 rename straps on macro pitch,922b1d2,prf_rename,final,3.9,0,5.0,0,0,3242,26517,M5 straps at 3.682 um; met as routed so the repair stage wrote the database after extraction and lost the router's patches (13984 corner-spacing markers in sign-off); 71 pins over the 280 ps flow target
2026-12-21 rename repaired for slew,fb13dd7,prf_rename,final,12.8,0,10.8,0,0,3251,26637,repair stage on slew and routed again; sign-off grid and ir pass (IR 0.60% on both rails); 5 pins over 320 ps at SS left (worst 342.0 ps)
2026-12-21 top stitched by clock branch,922b1d2,prf_top,groute,-185.9,-2070,-58.0,0,,,46147,tree: 6944 hold buffers and hold -6.6 FF; global route before repair hold -58.0 FF; stopped to probe the clock nets
2026-12-21 top gate clones and balance twice,fb13dd7,prf_top,groute,-48.3,-149,-8.6,0,,,46219,98 gate clones; tree skew 78.1 ps SS and 4325 hold buffers; global route repaired with 1112 hold buffers; detailed route stopped in pin access (DRT-0073 on side pins half a track off)
2026-12-21 bank scrub-on-read ECO,uncommitted,prf_bank,final,28.4,0,2.8,,0,3423,,every signal net routed again after repair with changed nets on the placement estimate; SIGNOFF FAIL with 28 passed: electrical (4 pins at SS on the head_valid QN net to eco_93; worst 385.9 ps) and record; unmoved share 0.99685; sign-off setup +97.4 ps
2026-12-21 ECO sign-off,1d54b2a,prf_bank_eco,final,97.4,0,2.8,0,0,,,signoff run -j 6 --record: SIGNOFF OPEN with 28 passed; open electrical (4 pins over 320 ps at SS, worst 385.9 ps); unmoved share 0.997
2026-12-22 top clock estimate and long nets,2ae8ba2,prf_top,groute,-20.3,-53,-14.4,0,,,,tree on the router's clock estimate (M5 at 1.3 R and 1.1 C); skew 199.0 ps SS after the tree; 1653 repeaters and 2473 hold buffers at global route; detailed route started at eight threads (28104 violations after its first pass)
2026-12-22 ECO repeaters on changed nets,2ae8ba2,prf_bank_eco,final,109.6,0,-6.3,0,0,3425,,SIGNOFF FAIL with 27 passed: slack (hold -6.3 ps FF at macro data pins) and electrical (19 pins at 327.9 ps on a scan enable leaf); head_valid net fixed; change taken back
2026-12-22 ECO rebuilt without the repeaters,add4638,prf_bank_eco,final,97.4,0,2.8,0,0,3423,,signoff run -j 4 --record: SIGNOFF OPEN with 28 passed; open electrical (4 pins over 320 ps at SS, worst 385.9 ps); figures as before
2026-12-22 bank rebuilt on a new machine,255fa31,prf_bank,final,63.0,0,11.2,0,0,3359,,signoff run -j 4 --record: SIGNOFF PASS with 27 passed; repair stage of 255fa31 gave identical files
2026-12-22 rename repeaters on extracted slew nets,255fa31,prf_rename,final,26.7,0,11.1,0,0,3252,26648,26 nets and 11 repeaters; SIGNOFF OPEN with 27 passed: electrical (4 pins at SS on net5665; worst 471.0 ps)
2026-12-22 top from placement on rebuilt views,255fa31,prf_top,groute,-12.8,-44,-37.1,0,,,53848,skew 196.9 ps SS after the tree; 3138 hold buffers at global route; 148 slew pins at SS in the flow report (clock pins of gen_queue[1] at 600 ps); detailed route started
2026-12-22 ECO rebuilt on the rebuilt bank,255fa31,prf_bank_eco,final,,,-7.7,0,0,3440,,signoff run -j 6 --record: SIGNOFF FAIL with 26 passed: slack (hold -7.7 ps FF at u_ram2 wd_in; 44 endpoints) and clocks (port skew 63.4 ps SS against 62.5) fail; electrical open (4 pins at SS; worst 438 ps at eco_93/A2)
2026-12-22 rename slew repair by pin,5d88bce,prf_rename,final,14.3,0,10.8,0,0,3256,26682,SIGNOFF OPEN with 27 passed: electrical (2 pins at SS on net _22700_; worst 321.7 ps); the 471.0 ps net of 255fa31 repaired; 34 nets and 46 cells in the repeater pass
2026-12-22 bank rebuilt again,5d88bce,prf_bank,final,63.0,0,11.2,0,0,3359,24978,SIGNOFF PASS with 28 passed; figures as recorded on 255fa31; route read -2.9 ps hold at FF before the repair stage this time
2026-12-22 ECO with the repair stage and the tree's wires kept,3416636,prf_bank_eco,final,66.8,0,10.8,0,0,3440,25581,route stage keeps 457 unchanged clock nets' wires; repair stage found timing met as routed; signoff run -j 4: 29 passed; only fail the pending row to remove; port skew 45.8 ps; 679 cells added 76 removed 99.7% unmoved
2026-12-22 top with wide clock nets cut,3416636,prf_top,groute,-45.1,-316,-5.4,0,,,51107,18 clock nets cut by 47 buffers in the tree stage; skew 241.1 ps SS after the tree; no clock pin over the slew limit at global route (146 data pins; worst 378.8 ps); non-default rules off after GRT-0228; detailed route started at 12 threads
2026-12-22 top detailed route,3416636,prf_top,route,-10.2,-36,-4.9,0,0,,,12 threads 40 min (peak 36 GB); 0 router and 0 antenna violations; as extracted in the ECO stage: setup -10.2 ps SS with scan_en low; hold -4.9 ps FF; 486 pins over 320 ps (worst 448.3 ps; no clock pin)
2026-12-22 top trial with gates cloned by span,09c0014,prf_top,groute,2.9,0,-1.6,0,,,50284,trial folder from the global placement at 3 threads; skew 128.6 ps SS after the tree; no clock pin over the slew limit (156 data pins; worst 399.0 ps); design repair buffers routed in their own incremental session (GRT-0229 without it)
2026-12-22 top rebuilt from the global placement,bc83fc2,prf_top,groute,4.2,0,-6.9,0,,,,12 threads; gates cloned by span; skew 128.6 ps SS after the tree; 132 data pins over 320 ps at global route and no clock pin; detailed route started at landing
2026-12-23 rename with drivers swapped to faster flavors,bb6898a,prf_rename,final,14.3,0,10.8,0,0,3256,26682,final stage swaps 6 drivers (40 pins over the 280 ps target as extracted; worst 294.2 ps after); signoff run -j 3 --record: SIGNOFF PASS 27 passed; worst slew 291.1 ps at SS; drop 0.60%
2026-12-23 top detailed route,bc83fc2,prf_top,route,0.9,0,-2.8,0,0,,,12 threads 45 min (peak 25.6 GB); 0 router and 0 antenna violations; as extracted with the SDC read after the SPEF: setup +0.9 ps SS scan_en low; hold -2.8 ps FF; 460 pins over 320 ps (worst 464.1 ps)
2026-12-23 top ECO stage with clock wires kept,79b191f,prf_top,eco (stopped),5.5,0,5.1,,182780,,,repair on the estimate: 149 slew nets (331 cells added) and 48 cells resized; 1920 clock nets kept their wires; router's first pass 182780 violations (18874 in the route stage) then DRT-0206 on clock_leaf_second_pad_61_net
2026-12-23 top ECO stage with every wire destroyed,8fffc9f,prf_top,eco (killed),5.5,0,5.1,0,33,,,same repair; 53069 nets lose their wires; global route no overflow; router's first pass as in the route stage (1743 violations at 20%); 33 violations after the sixth pass; killed in the seventh at 46.7 GB with the timer's parasitics still loaded in the session
2026-12-23 top final,c9c6457,prf_top,gds,-15.5,-28,-8.3,0,0,8652,50842,ECO in two sessions (route 36.5 min at 12 threads; peak 27.3 GB; 0 router and 0 antenna violations); 54 slew swaps; signoff run -j 6 --record: SIGNOFF FAIL 22 passed; routing 162 edge-pin shorts; lvs; drc V6.S.1-2-3 60302 and M5.AUX.3 302; ir 7.92%; 23 slew pins; levels (bank GDS); flat timing FAIL -15.5/-8.3
2026-12-23 bank sign-off for its GDS streamed again,e428aa3,prf_bank,final,63.0,0,11.2,0,0,,24978,final database byte for byte as recorded; signoff run -j 4 --record: SIGNOFF PASS 27 passed; figures equal to the record
2026-12-23 top final with setup and hold swaps,4235661,prf_top,gds,3.1,0,-0.6,0,,8652,50842,95 cells swapped (54 slew; 22 setup; 20 hold; none taken back); signoff --only slack electrical levels equiv: setup +3.1 ps; hold -0.56 ps on 1 endpoint; 23 slew pins; levels and equiv pass; flat timing FAIL setup -7.9 ps (input port wb1_valid) and hold -6.3 ps (top to u_bank1 boundary)
2026-12-23 top rebuilt from the floorplan with the new grid and edge rows,4e55a7c,prf_top,groute,2.1,0,-11.2,0,,,,12 threads; rows 1.08 um from the north and south edges; mesh 2.0 um every 6 um; straps over u_rename M6 0.576 um every 2.88 um and M7 every 5.4 um; skew 107.5 ps SS after the tree; scratch drop estimate 1.38% VDD on the grid stage without top cells
2026-12-23 top detailed route with the new grid,4e55a7c,prf_top,route (killed),,,,0,53,,,12 threads; markers 24218 5101 4142 312 101 59 53 in iterations 0 to 6; killed by the kernel at 44.9 GB in the seventh (guides tiles) iteration twice at 12 threads and once at 8 threads (same marker counts); 45 of 46 markers on M3 against VDD or VSS shapes in the north strip and east of u_rename
2026-12-23 top rebuilt with cells kept from under the M7 straps (tree built among the blockages),e8ab1b3 (uncommitted then),prf_top,groute (stopped),,,,,,,,12 threads; 849 placement blockages under 140 M7 straps from global placement; registers north of the banks 882 ps mean insertion at SS before the balance (580 before); skew 261.4 ps SS after it; stopped in global route
2026-12-23 top rebuilt with strap blockages,e8ab1b3,prf_top,gds,16.9,0,0.3,0,0,8740,51989,12 threads; tree built without the blockages: skew 154.3 ps SS after the tree; global route 0 overflow; last incremental route overflow 2; groute -50.8 ps setup and -11.3 ps hold after repair; route stage markers 22789 3521 2390 56 11 11 0 (32 min; peak 27.9 GB); ECO route markers 23361 3488 2779 105 7 2 2 0 (36.7 min; peak 29.4 GB); 57 Vt swaps in the final stage
2026-12-23 top sign-off,e8ab1b3,prf_top,gds,16.9,0,0.3,0,0,8740,51989,signoff run -j 6 --record: SIGNOFF FAIL 23 passed; slack routing lvs ir drc failed only on pending rows that name nothing failing (rows removed); electrical open on 1 slew pin (333.7 ps); ir 1.35% VDD 1.12% VSS at 282.7 mW; flat timing FAIL hold -6.9 ps func FF and -3.0 ps shift FF; setup +9.1 ps
2026-12-23 top sign-off with the stale rows removed,e8ab1b3,prf_top,gds,16.9,0,0.3,0,0,8740,51989,signoff run -j 6 (no --record): SIGNOFF OPEN 29 passed; electrical open on 1 slew pin (333.7 ps at _38944_/A)
2026-12-23 top final stage with the patch on the routed top,7242b1c,prf_top,gds,16.9,0,0.3,0,0,8746,52059,12 threads; from the ECO-stage database of e8ab1b3; 57 Vt swaps then the patch: 3 cells on the last slew net and 67 hold buffers (15 ps more hold margin into the partitions and from input ports); 138 nets changed; route markers 126 17 16 0 (24.5 min; peak 27.9 GB); second swap pass: nothing to swap; no slew pin
2026-12-23 top sign-off,7242b1c,prf_top,gds,16.9,0,0.3,0,0,8746,52059,signoff run -j 6 --record: SIGNOFF PASS 29 passed; ir 1.35% at 282.7 mW; drc no judged marker; flat timing PASS (setup +9.1 ps; hold +0.3 ps func FF; +9.1 ps shift FF); flat-eco FAIL setup -19.0 ps func SS (scan_in[13] into u_bank1)
2026-12-23 top final stage with partition-input slew repair,11c273f,prf_top,gds,16.9,0,0.3,0,0,8747,52069,12 threads; from the ECO-stage database of e8ab1b3; patch: 13 cells on 6 slew nets (5 partition inputs over 280 ps) and 67 hold buffers; 158 nets changed; route markers 247 25 21 0 (22.1 min; peak 28.1 GB); no partition input over 280 ps
2026-12-23 top sign-off,11c273f,prf_top,gds,16.9,0,0.3,0,0,8747,52069,signoff run -j 6 --record: SIGNOFF PASS 29 passed; flat timing PASS (setup +9.1 ps; hold +0.3 ps); flat-eco FAIL setup -19.0 ps func SS (scan_in[13] into u_bank1)
2026-12-24 release run partitions from an empty build area,9085359,prf_bank,gds,66.6,0,10.9,0,0,3358,24969,make signoff (bank at 4 threads); repair stage added 30 hold buffers and routed again; signoff run -j 4 inside make signoff at e682fe2 (inputs unchanged): SIGNOFF PASS 28 passed; mutants 30 of 30 and 20 of 20; drop 0.49%
2026-12-24 release run partitions from an empty build area,9085359,prf_rename,gds,19.2,0,11.6,0,0,3255,26670,make signoff (rename at 8 threads); signoff run -j 4 inside make signoff at e682fe2 (inputs unchanged): SIGNOFF PASS 28 passed; drop 0.60%
2026-12-24 release run top placement,9085359,prf_top,place (failed),,,,,,,,DPL-0036 on wire7836 (BUFx16f on the scan enable tree) moved to the west side of u_bank0 where the strip beside the die's edge holds no buffer between taps and strap blockages; fixed by e682fe2
2026-12-24 release run ECO on the release bank,e682fe2,prf_bank_eco,gds,49.1,0,9.2,0,0,,25568,route stage 50 min at 4 threads beside the top; repair stage found timing met as routed; signoff run -j 4 inside make signoff: SIGNOFF PASS 29 passed; 675 cells added 76 removed 9 resized 2 moved; 99.7% unmoved; port skew 46.1 ps
2026-12-24 release run top to global route,e682fe2,prf_top,groute,-10.8,-38,8.6,0,,,,12 threads; scan_en low at SS after repair (318 hold buffers); detailed route started 05:55
2026-12-24 release run top to GDS,e682fe2,prf_top,gds,11.4,0,0.3,0,0,8771,52065,12 threads; route 47 min (10 markers left for the ECO stage); ECO stage 730 slew pins 58 resized then routed to 0 markers (43 min); 78 Vt swaps; patch 4 partition inputs repeated and 327 hold buffers then routed (23 min; markers 729 108 107 5 2 2 0); 16 more swaps; skew 109.6 ps SS; flow figures; sign-off running
2026-12-24 top final stage with the sign-off margins,ae69c20,prf_top,gds,19.2,0,3.7,0,0,8777,52129,12 threads on the release build area from the ECO stage's database; 24 clock cells of u_response's late gated branches to SLVT; 4 far clock leaves copied; 204 hold buffers at 141 input endpoints and 49 output ports; 785 nets rerouted (27.6 min) to 0 markers; 95 swaps with floors in ps; skew 79.9 ps SS 69.2 ps FF; flow figures
2026-12-24 flat timing of the mended top,ae69c20,prf_top,flat,8.4,0,3.7,,,,,make flat with the release partitions: FLAT TIMING PASS in func and shift at SS and FF; 38 partition budgets reported broken
2026-12-24 flat timing of the mended top with the ECO bank,ae69c20,prf_top,flat-eco,6.6,0,0.6,,,,,make flat-eco with the release ECO bank: FLAT TIMING PASS; 40 partition budgets reported broken
2026-12-25 bank rebuilt from an empty build area,3e904f3,prf_bank,sign-off,100.1,0,10.7,0,0,,24793,4 threads; same inputs by content as 2026-12-24; SIGNOFF PASS (28) with --record; IR 0.47%; port skew 46.4 ps
2026-12-25 rename partition rebuilt from an empty build area,3e904f3,prf_rename,sign-off,12.3,0,10.8,0,0,,26671,8 threads; same inputs by content as 2026-12-24 (setup then +19.2); SIGNOFF PASS (28) with --record; IR 0.60%; port skew 27.0 ps
2026-12-25 top with the writeback delay line to global route,3e904f3,prf_top,groute (failed),-502.8,-46024,-66.8,0,,,62046,12 threads; 36527 cells at synthesis; 10137 hold buffers at the tree (2947 on the writeback path); figures before repair; setup repair's incremental reroute stopped on GRT-0229
2026-12-25 top global route with setup repair by sizing and swaps,768dcc8,prf_top,groute (failed),-502.8,-46024,-66.8,0,,,,12 threads; setup repair's first incremental reroute stopped on GRT-0228 (horizontal edge usage 65535); timing repair then moved out of global route (ad2bd44)
2026-12-25 top global route with design repair only,ad2bd44,prf_top,groute,-373.2,-25560,-82.0,0,,,,12 threads; worst path u_issue.in_src_valid[1] to u_issue.iss_ready; 83 slew or capacitance lines over the limit (clock leaves of clock_tap_south_net_regs up to 651 ps against 320); timing left to the routed ECO stage; detailed route started 11:48
2026-12-25 top tree with a tap for each gap between the banks,e5f64a7,prf_top,cts,-25.7,-118,6.3,,,,,12 threads; placement estimate; skew 140.0 ps SS (was 261.3); south tail 743.7 ps (was 835.6); 9801 hold buffers
2026-12-25 top global route by resistance with the design repair's incremental reroute,e5f64a7,prf_top,route (stopped),-345.6,-27927,-65.8,0,,,,12 threads; before repair -89.2 ps setup SS scan_en low and -8.8 ps hold FF; after the incremental design repair 471 slew pins; detailed route stopped in its second pass (first pass 34396 violations)
2026-12-25 ECO repair stage with its extraction apart,040b5d3,prf_bank_eco,sign-off,75.7,0,8.6,0,0,3430,,4 threads; 36 hold buffers and 2 repeaters; full global route; router 4710 then 0 violations; SIGNOFF PASS (29) with --record; IR 0.46%; port skew 45.5 ps; unmoved share 99.685%
2026-12-25 top global route with repairs on its written estimate,480f65d,prf_top,groute,-55.5,-600,-15.2,0,,,,12 threads; estimate before repair -82.5 ps SS scan_en low; repaired to +10.0 and +10.0 on it (311 repeaters; 591 hold buffers); 194 slew pins on the second route by resistance; detailed route started 16:36
2026-12-25 top detailed route after the repairs on the written estimate,480f65d,prf_top,route,,,,,20,,,12 threads; 16:36 to 18:46; markers 35857 7785 7160 166 23 20 20 in iterations 0 to 6; 0 antenna violations
2026-12-25 top ECO stage with its extraction apart and incremental reroute,879ff30,prf_top,eco (stopped in its detailed route),-25.5,-71,10.0,0,,,,12 threads; stopped at 70% of the first pass of its detailed route (12495 violations) when the session ended; superseded by the writeback lanes; as extracted -171.5 ps setup SS scan_en low and -8.4 ps hold FF with 905 pins over 280 ps; repair on the estimate of 2164 changed nets (702 slew cells; 402 hold buffers; 76 resized); incremental global route without overflow; detailed route started 18:58
2026-12-25 top synthesis with the writeback lanes,2ab946c,prf_top,synth,,,,,,5880,36526,13240 flops; 36527 with the delay line
2026-12-25 top with the writeback lanes to its clock tree,2ab946c,prf_top,cts,3.4,0,4.1,,,,,12 threads; 21:15 to 22:00 from synthesis; 8697 hold buffers at the tree (2663 ending on the lanes and port registers); skew 357.6 ps SS over all registers (99th percentile 746.4 ps against a mean of 648.2); figures with scan_en low
2026-12-25 top with the writeback lanes to global route,2ab946c,prf_top,groute,-151.2,-1106,-7.3,0,,,,12 threads; 22:00 to 22:49; before repair -37.2 ps SS scan_en low on the first route by resistance; 592 hold buffers; worst path u_rename req_bank[2] to a request queue entry gate through a BUFx6f of 179.5 ps
2026-12-25 top with the writeback lanes to detailed route,2ab946c,prf_top,route,,,,,9,,,12 threads; 22:49 to 00:19; markers 28013 3732 2577 89 18 9 9 in iterations 0 to 6
2026-12-25 top ECO stage on the lanes with an incremental global route,2ab946c,prf_top,eco (failed),-55.9,-1369,,,,,,12 threads; as extracted -55.9 ps setup SS scan_en low at the setup repair's first pass after a slew pass of 1402 cells on 580 nets; stopped on GRT-0703 (no segment at a pin) in the incremental global route
2026-12-25 top ECO stage on the lanes with a global route of the changed nets,23ba0e2,prf_top,eco (failed),-18.0,-18,10.0,0,968,,,12 threads; as extracted -148.0 ps setup SS scan_en low and -17.5 ps hold FF with 1851 pins over 280 ps; repair on the placement estimate of 2969 changed nets (1718 new cells: repeaters and 78 hold buffers; 242 resized); their global route 1 min 15 s without overflow; detailed route 16709 then 988 violations after two passes, then DRT-1231 at a scan enable pin in the third; started again after clearing that net's wires: 17680 1968 1661 988 968 and 968 in every later pass to the 64th (543 shorts, most between a new net and a kept one, in the rows over the banks' north edges); eco.odb written with 968 markers at 03:22
2026-12-26 top ECO stage with every wire taken off after the repair,25e6558,prf_top,eco,-267.0,-36644,-27.2,72,0,,,12 threads; repair as on 23ba0e2 (same figures); 64239 nets lose their wires; global route of all 65958 nets by resistance in 21 min 19 s with an overflow of 72 (M6 35; M4 25; M2 9); detailed route 1 h 32 min: 29157 3764 2439 67 7 6 6 0 (peak 30.5 GB); as extracted setup -267.0 ps SS scan_en low with 652 endpoints (worst behind u_rename/req_bank[4] at 85 fF) and hold -27.2 ps FF; 146 pins over the slew limit
2026-12-26 top final stage with the patch's setup repair,2af655f,prf_top,gds,9.7,0,-0.7,,0,10493,63908,12 threads; from the ECO stage of 25e6558; swap pass 379 cells faster (no hold swaps; 6.4 min); patch (9.5 min): -231.2 ps SS scan_en low before it; 58 repeaters on 27 slew nets; setup repair to +11.0 ps on its estimate; 95 hold buffers at 35 input endpoints and 32 output ports and hold repair at 66 endpoints; one clock buffer left without a sink taken out; 434 nets changed and globally routed in 28 s; route 1294 97 48 4 4 0 (71.6 min); second swap 23 cells; flow figures: hold -0.7 ps FF from u_response.store_count[0] to u_response.skid[2] (147 ps of clock skew); 4 clock pins over the 320 ps slew limit (worst clock_tap_gap3_pad_0/A 367.1 ps); register skew 316.5 ps SS
2026-12-26 top sign-off,2af655f,prf_top,gds,6.1,0,-0.66,,0,10493,63908,signoff run -j 8 --record: SIGNOFF FAIL 26 passed (drc and levels among them); slack FAIL hold -0.66 ps FF on 1 endpoint (u_response.store_count[0] to u_response.skid[2]); electrical FAIL 4 clock pins over 320 ps slew at SS (clock_tap_gap3_pad_0/A 367.1 ps); clocks FAIL port skew 71.4 ps (43 of 3336); ir 1.35% VDD 1.12% VSS; lvs routing bench mutants coverage equiv pass; make flat +9.1/-2.8 ps, make flat-eco +10.1/-2.8 ps (u_response.skid); scan 56 chains and physical checks pass
