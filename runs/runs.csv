level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
pmem_bank,1,synth,-27.1,-750.6,,,,1447.6,8756,first synthesis: 3048 registers and 4 SRAMs; slack by ideal clocks and fan-out wires (the layout estimate gives +4 ps)
pmem_bank,1,place,89.7,0.0,-7.2,0.0999,,1820.9,9931,floorplan 76.896 x 112.05 um at 53.7%; no setup repair at placement
pmem_bank,2,place,51.2,0.0,-11.3,0.0999,,1810.8,9682,setup repair after legal placement trades slack for area and threshold; SLVT 2.9%
pmem,1,synth,-109.4,-889.1,,,,3025.0,18621,first synthesis: 18613 cells beside 8 bank instances; 5819 registers; the bank read through its placed view
pmem,1,place,-389.9,-1282.5,-7.4,,,4430.5,28137,17 failing ends: port registers in the band; drain control at the west end; scan chain ends far from their ports
pmem,2,place,-125.0,-6303.4,-4.5,,,4967.1,30549,strip regions kept the port buffers out of the strips; repair ran without the cell bars
pmem,3,place,74.0,0.0,-5.4,0.0875,,4533.5,28578,port buffers with registers and gates in lane regions; core reset in the middle of the band; SLVT 3.1%
pmem,4,place,44.5,0.0,-5.1,0.0820,,4527.7,28511,new RTL (5848 registers); the SRAM view is read at the top so that the SRAM derate names a cell; SLVT 2.6%
pmem_bank,2,groute,40.5,0.0,,0,,1810.8,9682,trial global route of the placed database outside the flow (no clock tree); M3 27% and M4 24% used
pmem,4,groute,45.0,0.0,,40,,4527.7,28511,trial global route of the placed database outside the flow (no clock tree); 40 tracks over on 40 edges at most 1 each; M4 13% and M7 14% used
pmem_bank,3,synth,-18.8,-33.4,,,,1691.3,10355,PAIR_DEPTH 26: 3249 registers and 78 clock gates; the partition is resized from this netlist
pmem_bank,3,place,75.3,0.0,-9.9,,,2083.1,11743,92.016 x 99.36 um at 53.6% (scan flops estimated short by 57 um2); hold strips drawn after the taps; SLVT 6.5%
pmem_bank,4,place,65.0,0.0,-11.1,0.0996,,2092.2,11740,92.88 x 99.36 um at 53.1%; SLVT 4.5%; 78 clock gates placed
pmem_bank,4,groute,50.5,0.0,,0,,2092.2,11740,trial global route of the placed database outside the flow (no clock tree); M4 30% and M6 20% used
pmem,5,place,69.8,0.0,-4.0,0.0860,,4723.8,29677,outline 408.672 x 273.24 um; new APB RTL (18404 cells at synthesis); the bank grid rounded the west end down one step (10.368 um); SLVT 1.5%
pmem,6,place,93.0,0.0,-5.2,0.0913,,4744.8,29780,west end 10.8 um as drawn; SLVT 2.2%
pmem,7,synth,-67.9,-547.2,,,,3015.3,18492,synthesis against the 92.88 x 99.36 um bank view; 15 clock gates
pmem,7,place,71.2,0.0,-4.5,0.0929,,4726.2,29914,outline 412.128 x 273.24 um (3:2) with the 53.1% bank; channels 8.208 um; SLVT 3.3%
pmem,7,groute,85.9,0.0,,61,,4726.2,29914,trial global route of the placed database outside the flow (no clock tree); 61 tracks over on 61 edges (at most 3) in the middle of the band; M4 24% and M7 16% used
pmem_bank,5,cts,8.1,0.0,28.1,,,2312.5,14042,"skew bound 25 ps, SRAM clock pins on the register tree, repair at slow and fast; fast-corner hold +8.6 ps"
pmem_bank,5,route,23.5,0.0,8.8,0,0,2352.5,14357,"extracted, both corners (hold is the fast corner's); router violations 1374 to 0 by iteration 5; antenna 0"
pmem_bank,5,signoff,27.9,0.0,9.3,0,0,2352.5,14357,"sign-off run: every layout, timing and deck check passes; coverage 85.7% of branches, mutants 14 of 30 and 11 of 20 (one bench run only)"
pmem,8,place,60.6,0.0,-4.6,,,4756.6,29992,placed again after the M8 and M9 straps got 1.0 um of spacing; SLVT 2.4%
pmem,8,cts,-105.4,-372.9,6.3,,,4977.1,35754,routed bank views; skew bound 25 ps; banks on the tree by their insertion delay; repair at slow and fast (hold is the fast corner's); 14 failing ends
pmem,8,route,-45.5,-74.6,7.1,0,0,5493.6,41600,extracted at both corners; no neighbour cures over the banks; reserve 10% on M2 M4 M6; scan pass-through into banks 3 and 7 (-45.5 and -28 ps) and three bf_wb_data lane registers (-0.9 ps at most) fail setup
pmem_bank,5,signoff-record,27.9,0.0,9.3,0,0,2352.5,14357,"sign-off with the twelve-run bench and --record: 26 checks pass (coverage 100%); mutants 20 of 30 caught, open"
pmem,8,signoff,-45.8,-74.2,4.8,0,0,5493.6,41600,"sign-off FAIL: slack (scan_in[5] to u_bank3 and scan_in[9] to u_bank7), ir (3.39% fed over all M9 straps), coverage 86.5%, mutants 12 of 30, levels (bank run FAIL), record (no row); drc on 236 windows, routing, lvs, grid, power and clocks pass; 246.6 mW"
pmem,9,place,71.5,0.0,-7.1,,,4772.6,29951,scan pass-through pins in the middle of each bank column; M7 every 5.4 um and M8/M9 every 10.8 um; SLVT 1.3%
pmem,9,cts,-12.5,-46.2,6.4,,,4930.9,35000,hold repair at FF puts buffers on fd_drain_ready and bf_wb_data port paths
pmem,9,route,-15.2,-69.6,10.2,0,0,5355.3,39511,extracted at both corners; nine port ends fail setup behind hold buffers
pmem,9,eco,0.9,0.0,12.1,0,0,5352.5,39864,"timing ECO on the routed database: setup in functional mode at a 10 ps margin, hold with the test controls free; router violations 0"
pmem,9,signoff,2.7,0.0,11.9,0,0,5352.5,39864,sign-off without bench coverage mutants gatesim: slack met; drop 2.60% VDD 2.28% VSS from the bumps at the band's south edge; drc (236 windows) lvs routing clocks pass
pmem,9,flat,5.1,0.0,3.8,,,5352.5,39864,flat timing with bank run 5 meets setup and hold; 14 placement budgets missed (bank outputs up to 108 ps over)
pmem,10,place,75.9,0.0,-6.1,,,4708.9,29849,M5 every 5.4 um at the top; SLVT 2.5%
pmem,10,cts,-28.1,-63.5,-20.4,,,4949.9,35456,hold is the fast corner's
pmem,10,route,-3.3,-29.5,0.9,0,0,5625.6,43372,extracted at both corners; global route ends without overflow
pmem,10,eco,2.5,0.0,12.5,0,0,5747.8,44839,"ECO repairs hold first, then setup, within the dont-use list; router violations 0"
pmem,10,signoff,13.5,0.0,12.4,0,0,5747.8,44839,sign-off without bench coverage mutants gatesim: every check passes; drop 1.36% VDD 1.23% VSS from the bumps; drc (236 windows) lvs routing clocks pass; 22.5 mW in the top's cells
pmem,10,flat,-13.9,-307.9,-11.1,,,5747.8,44839,flat timing with bank run 5: the port reference moves into bank 1; 13 placement budgets missed; SLVT channels utilization and drop sum pass
pmem_bank,5,signoff,27.9,0.0,9.3,0,0,2352.5,14357,sign-off with the current bench: 26 checks pass; mutants 20 of 30 (control 19 of 20) open; verdict OPEN
pmem,10,signoff-record,13.5,0.0,12.4,0,0,5747.8,44839,whole sign-off with --record: 28 checks pass; drop 1.72% VDD 1.80% VSS with the banks' 28 mW each; mutants 25 of 30 and levels open; record failed on a stale pending row; 246.8 mW
pmem,10,signoff,13.5,0.0,12.4,0,0,5747.8,44839,second whole sign-off: record passes against runs/signoff.csv; verdict OPEN (mutants and levels)
pmem_bank,6,cts,27.9,0.0,10.0,,,2238.2,13102,SLVT clock buffers behind ICGx4 gates; insertion 134 to 146 ps at SS (254 to 263 in run 5)
pmem_bank,6,route,19.5,0.0,8.7,0,0,2249.5,13286,"extracted, both corners; router violations 0"
pmem,11,cts,-55.8,-173.2,10.0,,,4745.3,31902,own H-tree to four column taps and column delay lines; per-column modulus and reset copies; timed against the bank budget views from here on
pmem,11,route,1.7,0.0,10.1,0,0,4866.5,33134,"extracted, both corners, against the budget views; router violations 0"
pmem,11,eco,6.4,0.0,12.2,0,0,4997.0,34766,"against the budget views; sign-off --only slack: setup +23.8 ps SS, hold +12.4 ps FF on the real views"
pmem,11,flat,14.8,0.0,10.5,,,4997.0,34766,"flat with bank run 6: every placement within its budgets; clock balance -7.0 ps SS, -2.5 ps FF at worst"
pmem_bank,6,signoff,24.4,0.0,8.2,0,0,2249.5,13286,"whole sign-off with --record: SIGNOFF PASS, 28 checks; bench of the partition's own ports, mutants 30 of 30, 28.8 mW"
pmem,11,signoff-clean,20.5,0.0,12.4,0,0,4997.0,34766,"clean make signoff of f59d741 with --record: SIGNOFF OPEN, 28 checks pass, mutants 25 of 30 open; drop 1.77% VDD 1.85% VSS; 253.3 mW; flat +14.8/+10.5 ps, every budget met"
pmem_bank,6,signoff-clean,24.4,0.0,8.2,0,0,2249.5,13286,"clean make signoff of f59d741 with --record: SIGNOFF PASS, 27 checks (lock not applicable outside the project folder); the release run passes too"
pmem_bank,7,signoff-clean,46.6,0.0,10.4,0,0,2227.4,13243,clean make signoff of 7c69beb (release candidate) with --record: SIGNOFF PASS 28 checks; release run PASS 29; 771 hold buffers; timing ECO on sign-off's extraction; own clock_slew check failed at its SRAM clock buffers (93.6 ps against 90)
pmem,12,signoff-clean,61.0,0.0,5.4,0,0,4715.9,31205,"clean make signoff of 7c69beb (release candidate) with --record: SIGNOFF OPEN 29 checks pass, mutants 25 of 30 open; release run FAIL on mutants alone (30 pass); 2356 hold buffers; flat +46.4/+5.5 ps"
pmem_bank,8,signoff-clean,46.6,0.0,10.3,0,0,2228.2,13251,release 1.1: clean make signoff of 7863b31 with --record: SIGNOFF PASS 28 checks; release run PASS 29; 779 hold buffers; clock-path slew 75.0 ps at worst
pmem,13,signoff-clean,57.6,0.0,5.0,0,0,4725.0,31143,"release 1.1: clean make signoff of 7863b31 with --record: SIGNOFF OPEN 29 checks pass, mutants 25 of 30 open; 2432 hold buffers; drop 1.76% VDD 1.84% VSS; 251.1 mW; flat +46.5/+5.0 ps; model comparison fails (early outputs up to 1.85 ps)"
pmem_bank,9,signoff,25.7,0.0,8.4,0,0,2221.9,12865,SRAMs behind their own clock gates and macro port registers loaded only when used (e83910c): SIGNOFF FAIL on record alone (figures of 1.1); 23.683 mW against 28.766; 997 hold buffers
pmem,14,signoff,65.4,0.0,4.7,0,0,4808.3,31928,top RTL of 1.1 with bank run 9: SIGNOFF open on mutants (25 of 30) with levels and record failing on the bank's record; 210.64 mW against 251.10; own clock_balance failed (-11.9 ps at FF; column 3)
pmem,15,place-power,,,,,,4832.1,32501,try 15a: input data held at zero and a root fine stage kept wherever the banks are late; power and slack checks only: top cells 20.82 mW; column 2 at -12.9 ps (SS) at the clock tree
pmem_bank,10,signoff-clean,25.7,0.0,8.4,0,0,2221.9,12865,clean make signoff of cbb37bf with --record: SIGNOFF PASS 28 checks; the same layout as bank run 9
pmem,16,signoff-clean,55.4,0.0,5.3,0,0,4788.3,31459,clean make signoff of cbb37bf with --record: SIGNOFF OPEN on mutants (29 pass); 210.53 mW; own clock_slew failed (109.1 ps at the read crossbar's lane gate in column 1)
pmem_bank,11,signoff-clean,25.7,0.0,8.4,0,0,2221.9,12865,clean make signoff of 106fb7c with --record: SIGNOFF PASS 28 checks
pmem,17,signoff-clean,55.8,0.0,4.6,0,0,4788.6,31459,clean make signoff of 106fb7c with --record: SIGNOFF FAIL on clocks (port skew 50.2 ps against 50 at u_regs.response_data[4]) with mutants open; 210.53 mW; own checks pass but the model comparison
pmem_bank,12,signoff-clean,25.7,0.0,8.4,0,0,2221.9,12865,clean make signoff of f6596f6 with --record: SIGNOFF PASS 28 checks; 23.683 mW; 997 hold buffers
pmem,18,signoff-clean,51.8,0.0,4.5,0,0,4725.1,31320,clean make signoff of f6596f6 with --record: SIGNOFF OPEN on mutants alone (29 pass); 210.53 mW; 2477 hold buffers; flat +24.6/+4.0 ps; own clock_balance failed (+11.1 ps at SS; column 1); model comparison fails (up to 2.09 ps)
pmem,19,final,15.5,0.0,5.3,0,,4729.0,31358,"run 18's layouts to routing, then the column trim in the timing ECO with the bank figures 126.8/68.8 ps for the trim alone: own clock_balance passes at -5.2 ps (func SS early, column 2)"
pmem,20,final,12.5,0.0,4.8,0,,4765.8,31568,"bank figures 126.8/68.8 ps at the clock tree and the trim: own clock_balance passes at -5.1 ps (func SS early, column 1); 2524 hold buffers"
pmem_bank,13,final,23.3,0.0,9.4,0,,2237.6,13192,"tree root moved beside the clock pin after the tree: skew of a column's bank registers 36.1 -> 46.9 ps at SS; insertion 136.8 ps; 1168 hold buffers; not kept"
pmem,21,final,7.8,0.0,5.0,0,,4724.2,31241,"top on bank run 13 with the figures of run 20: partition view's worst early output 1.46/1.34/1.17 ps at SS/TT/FF; top view scan_in[6] hold 2.56 ps"
pmem_bank,14,final,57.5,0.0,8.5,0,,2247.1,13214,"BUFx12f beside the clock pin and the tree built behind it: skew 25.7 ps at SS; insertion 151.2 ps at SS, 99.3 ps at FF; 1049 hold buffers"
pmem,22,final,-3.9,-3.9,6.2,0,,4736.2,31591,"top on bank run 14 with the figures of run 20: column balance off by up to +23.6 ps, which gave the figures 147.8/82.8 ps"
pmem,23,final,18.0,0.0,3.5,0,,4775.6,31780,"figures 147.8/82.8 ps: own clock_balance fails at +10.3 ps (func FF late, column 0); partition view 1.52/1.35/1.14 ps; top view scan_in[6] hold 1.83 ps"
pmem,24,final,19.0,0.0,2.0,0,,4675.7,30746,"wire-length buffers of the scan inputs at their pins and the trim counting the check's late-early spreads: own clock_balance passes at +7.2 ps (func FF late, column 1); partition view 1.85/1.60/1.57 ps; top view within 1 ps; 1841 hold buffers"
pmem_bank,14,signoff-clean,57.7,0.0,8.5,0,0,2247.1,13214,"release 1.2: clean make signoff of 60fe004 with --record: SIGNOFF PASS 28 checks; release run PASS 29; 23.752 mW; 1049 hold buffers; the same layout as bank run 14"
pmem,24,signoff-clean,76.0,0.0,2.3,0,0,4675.7,30746,"release 1.2: clean make signoff of 60fe004 with --record: SIGNOFF OPEN on mutants alone (29 pass); 210.66 mW; 1841 hold buffers; flat +57.5/+3.1 ps; own checks pass but the model comparison (partition 1.85/1.60/1.57 ps)"
pmem_eco1,1,route,,,,,,,,ECO 1 patch and routing script stopped at the start: the route reserve hook needs the flow's own procedures
pmem_eco1,2,route,15.7,0.0,-49.3,0,0,4702.4,30917,"171 cells patched and routed (three decode cells built anew by a lookup fault); sign-off's extraction: 151 nets without complete parasitics, new flops named with bare bit brackets"
pmem_eco1,3,route,15.7,0.0,-49.7,0,0,4702.2,30914,"168 cells; sign-off's extraction: 64 nets without complete parasitics, new nets named like the cells that drive them"
pmem_eco1,4,timing,15.7,0.0,-6.1,0,0,4707.1,30978,"64 hold buffers on the new paths; threshold swaps ordered SLVT, RVT, LVT (528), but LVT is faster than RVT"
pmem_eco1,5,timing,15.7,0.0,0.3,0,0,4707.1,30978,"swaps ordered SLVT, LVT, RVT along the buffers in front of each pin: 0 swaps, the ends looked up by a name form that the database does not hold"
pmem_eco1,6,timing,15.7,0.0,0.3,0,0,4707.1,30978,"ends looked up by cell and pin: 0 swaps, the buffers in front of those pins RVT already"
pmem_eco1,7,timing,15.7,0.0,3.3,0,0,4707.1,30978,"swaps along each end's worst path: 388 swaps, 6 of 261 ends short"
pmem_eco1,8,timing,15.7,0.0,9.3,0,0,4866.0,33073,"hold repair with the start nets free for the 6 short ends: 2095 hold buffers, not kept"
pmem_eco1,9,final,19.0,0.0,4.9,0,0,4707.5,30984,"a delay buffer at each short end; sign-off: equivalence fails on the 32 response_data bits (new read term not held in reset), electrical on 33 pins (374.7 ps at the reset gates)"
pmem_eco1,10,final,18.8,0.0,4.8,0,0,4707.9,30987,"read select with the reset (NAND3) and two reset inverters: 169 patch cells, 72 from timing (66 hold, 6 delay buffers, 399 swaps); sign-off's layout checks all pass (setup +75.7 ps, hold +4.6 ps, 210.68 mW); the layout of release 1.3"
pmem_bank,14,signoff-clean,57.7,0.0,8.5,0,0,2247.1,13214,"release 1.3: clean make signoff of ea87ef7 with --record: SIGNOFF PASS 28 checks; release run PASS 29; 23.752 mW; the database of release 1.2 (same checksum); mutants 30 of 30, control 19 of 20 with the new pairing case"
pmem_eco1,10,signoff-clean,75.7,0.0,4.6,0,0,4707.9,30987,"release 1.3: clean make signoff of ea87ef7 with --record: SIGNOFF OPEN on mutants alone (31 pass, frozen and equivalence among them); 210.68 mW; 1907 hold buffers; flat +57.5/+2.2 ps; own checks pass but the model comparison (partition 1.85/1.60/1.57 ps)"
pmem_bank,15,place,63.4,0.0,-11.7,,,2150.2,12249,"63 spare clusters (441 cells, 47.8 um2) fixed before global placement on a 10.15 um grid in 2 regions; worst row-site reach 11.4 um"
pmem_bank,15,final,18.3,0.0,6.9,0,0,2271.4,13384,"sign-off of the layout: setup +18.4 ps at SS (+57.7 in bank run 14), hold +6.9 ps at FF; 1046 hold buffers; spare share 2.103%, worst reach 10.88 um, no spare changed since placement"
pmem,25,place,114.2,0.0,-5.0,,,4896.9,31191,"132 spare clusters (924 cells, 100.1 um2) fixed before global placement on a 17.5 um grid in 5 regions; worst row-site reach 17.4 um"
pmem,25,final,-3.6,-4.4,4.4,0,0,4997.8,33928,"on bank run 15; sign-off: setup +31.8 ps, hold +4.48 ps, port skew 47.6 ps; flat hold -1.2 ps with the hand-off reference picked at SS alone (+4.4 ps with both corners); budgets 31 of 32 (u_bank1 output hold -5.9 ps at SS)"
pmem,26,final,-7.1,-7.1,2.6,0,0,4931.4,33072,"bank hold views in the timing ECO (161 hold ends, 130 buffers); sign-off: setup +51.4 ps, hold +4.86 ps, port skew 45.3 ps; flat +18.3/+4.8 ps; budgets 32 of 32, least +5.3 ps; clock balance -5.8/+4.7 ps; 2813 hold buffers"
pmem_bank,15,signoff-clean,18.4,0.0,6.9,0,0,2271.4,13384,"release 2.0: clean make signoff of af41303 with --record: SIGNOFF PASS 28 checks; 23.714 mW; 63 spare clusters, share 2.103%, worst reach 10.88 um; mutants 30 of 30, control 19 of 20"
pmem,26,signoff-clean,51.4,0.0,4.9,0,0,4931.4,33072,"release 2.0: clean make signoff of af41303 with --record: SIGNOFF OPEN on mutants alone (30 pass, the eight ERROR_CMD faults among them); 211.14 mW; 132 spare clusters, share 2.029%, worst reach 17.47 um; flat +18.3/+4.8 ps, budgets 32 of 32 (least +5.3 ps); own checks pass but the model comparison (1.47/1.31/1.03 ps)"
pmem_eco2,1,connect,,,,,,,,"first gate list (seven spares of clusters 30 33 54 56 57): stopped at the driver check, which compared names without the escapes of bus brackets"
pmem_eco2,2,connect,,,,,,,,"names compared without escapes: stopped at ODB-0370, the spare gates are dont_touch"
pmem_eco2,3,connect,,,,,,,,"each spare released for its edit: stopped at ODB-0372, the tie nets are dont_touch too"
pmem_eco2,4,final,,,39.5,0,0,4931.4,33072,"seven spares of five clusters, 21 nets touched and routed with the rest held; through the ECO +335.0 ps setup (SS) and +39.5 ps hold (FF); spare check fails reach: 11 logic cells over 30 um from a complete cluster (31.46 um)"
pmem_eco2,5,route,,,,,,4931.4,33072,"guides held to M2-M4 by set_routing_layers: stopped at DRT-0073, the layers stay set and the banks' pins lie above M4"
pmem_eco2,6,route,,,,0,0,4931.4,33072,"layers set back after global routing: routed, wires on M5 to M7 all the same"
pmem_eco2,7,route,,,,0,0,4931.4,33072,"wires kept on nets that only gained pins: routed, the router rerouted them all the same"
pmem_eco2,8,route,,,,,,4931.4,33072,detailed_route -top_routing_layer M4: stopped at DRT-0073
pmem_eco2,9,route,,,,0,0,4931.4,33072,"as try 4; frozen check with every layer held: M1 to M7 and V1 to V6 change, V7 M8 V8 M9 do not"
pmem_eco2,10,signoff,51.4,0.0,4.5,0,0,4931.4,33072,"nine spares of clusters 54 and 57, register on leaf 18; 20 nets touched; through the ECO +232.5/+51.3 ps; spare check 1.999% and 25.52 um; sign-off (stale bank folder): frozen 9 of 9, equiv, rtl, faults 8 of 8 pass, mutants 25 of 30; hold +4.52 ps at seq_valid into u_cmd.peek_valid, whose leaf the register made 2.2 ps later at FF"
pmem_eco2,11,signoff,51.4,0.0,4.8,0,0,4931.4,33072,"register on leaf 17 (ERROR bits 2 and 3): slack check on the routed ECO, hold +4.83 ps at fd_fill_data[239] as in release 2.0"
pmem_eco2,11,signoff-clean,51.4,0.0,4.8,0,0,4931.4,33072,"release 2.1: clean make signoff of 3e1ef3c with --record: SIGNOFF OPEN on mutants alone (31 pass: frozen 9 of 9 with 0 cells added/removed/moved/resized and 21 nets rerouted, equivalence with the ECO 2 RTL, 8 of 8 ECO 2 faults); 211.15 mW; spares used 9 in clusters 54 and 57, share 1.999% in 130 complete clusters, worst reach 25.52 um; flat +18.3/+4.7 ps, budgets 32 of 32 (least +5.3 ps); own checks pass but the model comparison (1.47/1.31/1.03 ps)"
pmem_bank,15,signoff-clean,18.4,0.0,6.9,0,0,2271.4,13384,"release 2.1: clean make signoff of 3e1ef3c with --record, the same bank as release 2.0 (same DEF and checksum): SIGNOFF PASS 28 checks; 23.714 mW"
pmem,27,place,81.9,0.0,-5.5,,,4884.0,31170,"release 2.2 RTL: ERROR.access_error in the RTL, fill ready counting the beat at the pins, request served only once it rises after the core reset, plain two-flop reset synchronizers; 8 synchronizer flops off the chains (5982 swapped)"
pmem,27,final,11.2,0.0,5.0,0,0,4975.8,33400,"on bank run 15; route -25.2 ps (132 ends, south write-back inputs behind hold buffers), timing ECO to 0.0/+3.0 ps; sign-off: setup +28.9 ps (fd_drain_ready into u_drain.stored[3]), hold +5.60 ps, port skew 38.4 ps; flat +18.3/+5.0 ps; budgets 32 of 32, least +7.6 ps; clock balance -6.9/+6.1 ps; 2887 hold buffers"
pmem_bank,15,signoff-clean,18.4,0.0,6.9,0,0,2271.4,13384,"release 2.2: clean make signoff of ade1402 with --record, the same bank as releases 2.0 and 2.1 (same DEF and checksum 0c849443): SIGNOFF PASS 28 checks; 23.714 mW"
pmem,27,signoff-clean,28.9,0.0,5.6,0,0,4975.8,33400,"release 2.2: clean make signoff of ade1402 with --record (same top database as the development run, sha256 dbb311ba): SIGNOFF OPEN on mutants alone (30 pass, 19 of 19 planted faults); 211.24 mW; port skew 38.4 ps; 132 spare clusters, share 2.011%, worst reach 17.47 um; flat +18.3/+5.0 ps, budgets 32 of 32 (least +7.6 ps); own checks pass but the model comparison (1.25/1.16 ps, top scan_out[8] 1.62 ps)"
pmem,28,place,95.0,0.0,-5.7,,,4897.7,31262,"release 2.3 RTL: the core's APB request synchronizer takes the request ANDed with the presetn pin; a BUFx2 (RVT) beside each bank's scan output pin, fixed, stub kept from repair"
pmem,28,final,-23.7,-41.7,-3.1,0,0,4985.3,33158,"on bank run 15; clock tree -80.4 ps (62 ends), route -29.3 ps (76); the timing ECO could not mend scan_out[2] and [6] behind the BUFx2 and the BUFx12f that repair strung after it (-23.7 ps against the scan outputs' budget); hold -3.1 ps at scan_in[4]/[5] into banks 2 and 3 (budget views); replaced by run 29"
pmem,29,place,95.0,0.0,-5.7,,,4897.0,31254,"as run 28 with BUFx6f (SLVT) beside each bank's scan output pin"
pmem,29,final,22.1,0.0,-0.5,0,0,4836.9,32474,"on bank run 15; clock tree -16.2 ps (2 ends), route +23.1/-1.2 ps, timing ECO +24.7/-0.2 ps; flow's hold view -0.5 ps at scan_in[4] into u_bank2 (budget view's 84.5 ps hold at the pin); sign-off: setup +61.6 ps (fd_fill_valid into u_fill.ready_q), hold +5.75 ps (fd_fill_data[21]); top view within 0.39 ps at every port"
pmem_bank,15,signoff-clean,18.4,0.0,6.9,0,0,2271.4,13384,"release 2.3: clean make signoff of c159e2d with --record, the same bank as releases 2.0 to 2.2 (same DEF and checksum 0c849443): SIGNOFF PASS 28 checks; 23.714 mW"
pmem,29,signoff-clean,61.6,0.0,5.75,0,0,4836.9,32474,"release 2.3: clean make signoff of c159e2d with --record (same top database as the development run, sha256 5f301071): SIGNOFF OPEN on mutants alone (30 pass, 20 of 20 planted faults); 210.49 mW; port skew 34.1 ps; 132 spare clusters, share 2.069%, worst reach 17.44 um; flat +18.3/+4.8 ps, budgets 32 of 32 (least +7.0 ps); own checks pass but the model comparison (partition 1.17/1.18 ps; top ports within 0.39 ps)"
