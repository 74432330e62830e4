run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
r00-synth,bf8d69d,synth,,,,,,543777,first synthesis with LANES 4; 26382 cells of which 1944 buffers; 7603 flops
r01-block-place,bf8d69d,place,1.588,0.000,,,,553998,block floor plan at 2610 x 3390 um; slow corner func with ideal clocks; 27516 cells; utilization 53.5% of the free area
r01-block-groute,bf8d69d,global_route,,,,15900,,553998,global route probe on the r01 placement; 23.2% usage; overflow concentrated east of x 1400 between y 600 and 1200
r02-columns-floorplan,bf8d69d,pdn,,,,,,,columns floor plan does not fit as planned at the 53% outline; fitted variant stops in grid channel repair (PDN-0179)
r03-spine-groute,29df5e3,global_route,,,,33136,,,spine 100 um; ties split; adjustments 0.65/0.5/0.15/0.15; ring memory and nozzle table higher in the strip; die 2650 x 3450
r04-rings-link-band-groute,29df5e3,global_route,-6.252,-429.456,,17418,,,small-row ring memories face the link band; tracks 0.48 x 0.42
r05-gcell-edges-groute,29df5e3,global_route,-5.204,-66.180,,24268,,,SRAM pin edges 0.48 um inside 7.2 um router cells; 12337 with 0.3 on Metal2 and Metal3
r06-ring-in-link-band-place,29df5e3,place,0.870,0.000,,,,568863,third ring memory in the link band; 29340 cells; 53.7% of 1058800 um2 free
r06-ring-in-link-band-groute,29df5e3,global_route,-2.714,-15.069,,4360,,,strip open from link band to nozzle table; left over west halo; spine mouth; ring channel mouth
r07-scan-groute,29df5e3,global_route,-3.586,-17.219,,14312,,,scan flops swapped and stitched (7313 flops; nine chains); die 2710 x 3520; west routing corridor 50 um
r08-spine160-groute,29df5e3,global_route,-4.335,-45.897,,7268,,,spine 160 um; adjustments 0.5 Metal2 0.4 Metal3 0.15 above; overflow in the east column's channels
r10-channels120-groute,29df5e3,global_route,1.138,0.000,,0,,,channels between SRAM rows 120 um; utilization 51.0% (misses the window)
r11-scan-place,7db221a,place,0.397,0.000,,,,678480,halo area 308000 in the outline; die 2740 x 3560; 29542 cells; 54.4% of 1247333 um2 free; chains 753 x 8 and 1290
r11-scan-groute,7db221a,global_route,-1.242,-3.563,,195,,,195 left at the east column's lower channel mouth and the ring channel
r12-cts-100um,7db221a,cts,-2.445,-19.075,-9.018,,,,tree before repair; buffers every 100 um down to buf_2; bank wrappers at 11.6 ns
r13-cts-250um,7db221a,cts,-1.931,-4.095,-9.148,,,,buffers every 250 um; balanced levels; head clock pad taken off the tree after a crash
r14-cts-gate-drivers,466aa64,cts,-1.246,-10.648,-3.413,,,846751,buffer after every clock gate; after repair; fast hold -5.599; 36940 cells; skew 5.78 ns
r15-cts-branch-delay,,cts,-2.248,-4.353,-5.640,,,,delay cells ahead of trunk branches; fast hold -8.354; dropped
r16-cts-branch-buffers,,cts,-2.034,-4.523,-5.169,,,,buffers ahead of trunk branches; fast hold -7.883; dropped
r17-cts-gate-drivers-first,,cts,-2.441,-14.073,-2.832,,,,gate drivers before the tree; SRAM taps by arrival with a 0.35 ns buffer estimate; after repair; fast hold -5.549; skew 3.84 ns; banks 0 to 2 and 4 clocked after their wrappers
r18-cts-sram-taps,2798c72,cts,-1.930,-10.628,-2.832,,,870939,as r17 with each SRAM tap picked again with its measured buffer delay; after repair; fast hold -5.549; skew 3.94 ns; 5662 hold buffers
r19-cts-sram-taps-mean-register,240f01d,cts,-1.476,-7.905,-2.832,,,849382,as r18 with each SRAM's tap path taken from the wrapper register nearest the mean arrival; after repair; fast hold -5.549; skew 3.78 ns; SRAM leads 0.65 to 0.99 ns; 4348 hold buffers
r20-freeze-synth,6ec0d51,synth,,,,,,542935,synthesis of the frozen RTL; 26395 cells; link payload count without a shared subtractor
r21-outline-place,9f7721e,place,1.556,0.000,,,,674111,outline at freeze 2745 x 3570; 53.3% of 1265789 um2 free (54.1% at 2740 x 3560; 50.7% at 2750 x 3580)
r22-first-route,52c2faa,global_route,,,,11930,,,route stage on the r19 tree; stopped by GRT-0116; most overflow in zero-capacity cells over pads and macros on detours
r23-scan-groups-cts,780f839,cts,-0.490,-1.295,-2.881,,,,chains keep the runs of one clock net together; 2681 hold buffers (4348 in r19); fast hold -5.619
r24-route,780f839,global_route,,,,17205,,,stopped by GRT-0116; scan_enable unbuffered with 7556 pins; ring channel and link band east
r25-fanout-trees-cts,8787c19,cts,-0.144,-0.514,-2.880,,,,fanout limit 8 in the SDC and fanout trees for constant nets (scan enable 1081 buffers); 2679 hold buffers; placed 54.5%
r27-route,ddafc3c,route,-1.144,-10.217,-2.619,4271,3794,,global route 10 rounds with the overflow left; detailed route capped at 8 rounds; 333 antenna nets; no ECO; timing at global route estimates
r27-signoff,ddafc3c,signoff,-1.514,,-1.134,,3794,,first full sign-off: FAIL; gatesim and equiv caught bank 5 and the nozzle table clocked off their own gates (tree stage fixed at 4fa19fe)
r28-probe,e08ce01,global_route,,,,480,,,probe of 30 rounds on the tree stage: link FIFO array in the link band and blockages lifted for the tree builder (6053 on the r25 placement with the same tree stage); timing with ideal clocks not read
r28-route,e08ce01,route,-3.001,-30.012,-2.743,352,13,,global route 10 rounds; detailed route 28052 to 13 markers in 8 rounds; 312 antenna nets; timing at global route estimates
r28-eco-repair,3430526,eco,-1.545,-2.357,-2.355,,,,repair on the route's extracted parasitics with parasitics of new nets unestimated: tree for the inverted tck; 833 clock buffers (300 um); 138 head output delay cells; the last hold pass found 33 slow and 82 fast endpoints and added nothing; an earlier incremental reroute was stopped at 24077 markers after round 3
r28-signoff,3430526,signoff,-7.382,,-3.260,,1,831160,FINAL_STAGE=route: FAIL (lvs 2 shorts); gatesim equiv power and ir pass (ir 0.55%); drc 1; routing 15 violations; antenna 312; port skew 1.32 ns
r28-power,3430526,power,,,,,,,own power check on r28's routed netlist with its SPEF at typical: idle 10.6% (4.517 of 42.790 mW) passes; two_ink 45.0% (19.276 mW) over the 45% limit; the two_ink gate-level run took 92 minutes
r29a-route,be2fad1,route,-1.035,-5.040,-2.959,1758,2406,,tree with clock wires buffered every 300 um (overflow 1002 before repair); slew cap and setup repair on the global route; 1805 markers in the channel between the mask memory and bank 3; timing at global-route estimates after repair; not signed off
r29b-route,be2fad1,route,-7.24,-103.65,-0.42,1002,631,,as r29a without repair on the global route (route script with the repair switched off by hand); timing from an STA session a corner on the route's extraction (hold fast -0.33); not signed off
r30-route,a4e2714,route,-5.13,-52.12,-0.71,345,18,,r28's tree stage with the tap rule (no SRAM tap on a clock gate's output) and the inverted tck in groups; route 27390 to 18 markers in 9 rounds; 277 antenna nets; timing from an STA session a corner on the route's extraction (hold fast -0.69; slow hold TNS -28.1 against -136.0 on r28's route); not signed off
r30-eco-repair,a4e2714,eco,-1.997,-12.040,-1.010,,,,ECO repair alone on r30's route and extraction (reroute not run; both corners in one session): 578 antenna diodes; 836 clock buffers (300 um); 116 head output delay cells; last hold pass found 27 slow and 74 fast endpoints and added nothing
r31-eco-route,cd5a548,eco,,,,1136,210,,ECO stage's full reroute of r30's ECO repair: global overflow 1136 (r30's route 345); 30725 markers after the first round and 210 after the 13th of 20 when stopped; the lower bank channel where it meets the spine 2 to 5 tracks over in every global-route row
r32-route,e7fa959,route,-1.79,-41.97,-0.48,18,0,,lower bank channel 157 um (was 121) with the top bank row on the core edge and the link band 20 um lower; route 25445 to 0 markers in 8 rounds on 4 threads; 266 antenna nets; timing from an STA session a corner on the route's extraction (hold fast -0.41; slow hold TNS -4.5); grid legs round the notch from x 0 (found in r35)
r33-route,c4536fa,route,-1.74,-28.60,-1.03,92,0,,r32's floor plan with the clock-wire buffering at the tree stage (699 buffers); route 0 markers in 9 rounds on 4 threads; 269 antenna nets; STA a corner a session on the route's extraction (hold fast -0.55)
r34-eco,e7fa959,eco,-4.98,-138.66,-2.54,142,0,,ECO stage on r32 with the clock-wire buffering in the ECO stage (824 buffers) and full reroute (8 threads): 0 markers in 8 rounds; 149 antenna nets; STA on the extraction: fast setup 0.73 and hold -0.99; buffers in a balanced tree after routing shift its skews
r35-eco,c4536fa,eco,-7.02,-42.94,0.10,152,0,,ECO stage on r33 (7 threads): 617 diodes; 125 head output delay cells; 59 hold delay cells; reroute 0 markers in 16 rounds; 184 antenna nets; STA on the extraction: fast setup -0.12 and hold -0.04; the -7.02 is the chain heads' scan inputs (-0.38 in core_clk)
r35-signoff,c4536fa,signoff,-7.410,-50.26,-2.538,,2,861655,make signoff on r35: SIGNOFF OPEN; func hold +0.08 slow and -0.015 fast; scan_shift hold -0.40; bscan hold -2.54; the setup miss is the chain heads' scan inputs (-0.53 elsewhere); router violations 0; antenna 184; LVS 1 short and DRC 2 Pad.fR_TM2 from the grid's notch legs across the west pad ring; IR 0.47%; 54.0 mW
r35-power,c4536fa,power,,,,,,,own power check on r35's routed netlist with its SPEF at typical: idle 13.2% (6.105 of 46.281 mW) passes; two_ink 46.7% (21.628 mW) over the 45% limit; the 943 long-wire buffers (most of them the tree stage's clock-wire buffers) take 2.3 mW at idle
r36-eco,8aa2a33,eco,-1.76,,-0.04,184,0,,flow of 8aa2a33 (grid notch fix and the scan-input bound) from synthesis on 8 threads: route stage 90 overflow and 1 marker; ECO reroute 0 markers; 173 antenna nets; sign-off --only timing constraint routing antenna lvs: func setup -1.76 slow (seam store write_byte) hold -0.04 slow and -0.10 fast; scan_shift hold -1.09; bscan hold -3.25; routing no short (70 pad nets on TopMetal2); own TM2 spacing check passes on its GDS; LVS not finished; not fully signed off
r36a-eco-pass,39fb29e,eco,0.02,,0.05,0,,,trial of the incremental ECO pass on r36's route (8 threads): repair and 604 touched cells; route of 1093 cleared nets 7779 to 1 marker in 9 rounds; diodes placed after that route (465) took the router to 18344 markers and 142 after 9 more rounds with 29 antenna nets; stopped by a script edit during the run; nothing saved
r36b-eco-pass,e478494,eco,-0.14,,0.05,0,,,trial of the pass with the diodes placed before its route (6 threads): 461 diodes and 663 touched cells in one incremental route; 14936 to 0 markers in 8 rounds; 44 antenna nets left
r37-route,4db56d6,route,-2.03,-25.09,-3.32,18,0,,full build from synthesis of the RTL without constant row registers (8 threads); link reset synchroniser beside the FIFO array; route stage 0 markers in 7 rounds; 258 antenna nets; global-route parasitics
r37-eco,4db56d6,eco,-0.43,-1.65,0.06,0,0,,three ECO passes on extracted parasitics with incremental routes: 639+57+9 diodes; 593+60+30 cells touched; markers 0 after each route; antenna nets 39 then 7 then 2; flow STA both corners with one extraction
r37-signoff,4db56d6,signoff,-2.143,-128.6,0.0059,,0,849985,make signoff on r37 then sign-off again after the stale drc and lvs rows came out of pending: SIGNOFF OPEN; DRC and LVS clean; hold met in every mode; recovery -2.14 on 98 reset pins; setup -0.40; link_credit -0.60; mbist setup -1.44; link_clk port skew 1.34; 68 slew 44 cap 8 fanout pins; 2 antenna nets; IR 0.55%; 53.0 mW with pads
r37-power,4db56d6,power,,,,,,,own power check on r37's routed netlist with its SPEF at typical: idle 11.3% (5.099 of 45.176 mW) passes; two_ink 45.7% (20.656 mW) over the 45% limit; sign-off's power and ir with -D workload: whole-run averages idle 8.10 two_ink 39.97 full_load 53.00 mW with pads; IR VDD 0.14 0.44 0.55%
r38a-cts,b7d46fd,cts,0.41,0.000,0.055,,,,trial on r37's power-grid database (6 threads): own link port tree from the pad through the register groups (leaves 1.72 to 1.89 ns against a link_clk mean of 2.07 ns; credit register 2.18); credit group placed at the credit pad's channel; unit gates raised to the core_clk mean; repair exceptions for the two-corner head_clk phantom; 2483 hold buffers; raising every unit to the crossbar instead read -0.58 ns after repair and was dropped
r38a-eco,e0d67ef,eco,-0.49,-1.62,0.05,0,0,,trial ECO passes on r38a's route; placement estimates under the extraction stopped on EST-0104 and were taken out; a fourth trial pass buffering nets over the limits at their drivers took non-pad slew pins 25 to 4 and capacitance 22 to 13 on our own STA
r38-eco,e0d67ef,eco,0.18,0.000,0.083,4,0,,make signoff from synthesis started at 5faa0a1 (8 threads; ECO stage at e0d67ef) with the RTL enables and STATUS fix; tree stage setup +0.14 hold +0.05; three ECO passes: antenna nets 272 then 42 then 6 then 3; repaired setup +0.007 +0.137 +0.183 (flow STA)
r38-signoff,d926e4f,signoff,-1.093,-4.665,-0.727,,0,,SIGNOFF FAIL only for a stale clocks row and the ready crossing that synthesis renamed (listed since); clocks pass (port skew and typical clock slew within limits); recovery met; setup -1.09 lane 3 into the crossbar (18 endpoints); hold -0.73 at the head gate's enable (repair cut too broad); 36 slew 26 cap pins; 3 antenna nets; DRC and LVS clean; own checks stopped at the power runs for r39's sign-off
r39-eco,db98704,eco,0.066,0.000,0.088,1,0,,build/r39 from synthesis (8 threads): narrower repair exception; nets near the slew limit buffered at their drivers; four ECO passes: antenna nets 263 then 40 then 12 then 1 then 0; fourth pass started with setup met; own STA of the final extraction setup +0.060 hold +0.051 fast
r39-signoff,cbc7a68,signoff,-0.726,-6.448,-0.012,,0,853510,"signoff run --record on build/r39 as build/phdp: SIGNOFF OPEN with 26 checks passed; open slack (func setup -0.56 on 25 endpoints in the dot ring; mbist -0.73 into the nozzle table's A_MEN; hold -0.012 fast on 2 A_DIN pins), electrical (11 slew 14 cap pins at slow), routing (bond pads only); clocks crossings antenna DRC LVS pass; recovery +1.64; link_credit +0.38; IR 0.50%; 52.5 mW with pads"
r39-power,cbc7a68,power,,,,,,,own power check (make check-power) on r39's routed netlist with its SPEF at typical over the bench's windows: idle 11.8% (5.306 of 44.799 mW) and two_ink 41.7% (18.691 mW) both pass (r37 11.3% and 45.7%); sign-off's power and ir with -D workload: whole-run idle 8.30 two_ink 37.99 full_load 52.53 mW with pads; IR VDD 0.08 0.39 0.50%
r40-eco,50cef64,eco,-1.247,,0.050,,0,,build/r40 from r39's route (8 threads): slow and fast SPEFs at sign-off's 1.12 and 0.88 capacitance unit; four full ECO passes; sign-off --only timing: setup -1.247 (six crossbar endpoints behind the last pass's buf_1 and buf_2 on 0.3 to 0.55 pF routes) equal to our own STA of the final SPEF; hold met at fast +0.050; 23 slew and 8 capacitance pins
r41-eco,50cef64,eco,0.174,0.000,0.050,,0,,build/r41 from r40's third pass (8 threads): fourth and fifth passes only resize and mend hold; sign-off --only timing: setup +0.174 (mbist) +0.202 (func); hold +0.050; electrical only SRAM pins (9 slew 5 capacitance); clocks pass
r42-eco,ac3f99a,eco,0.111,0.000,0.050,,0,,build/r42 from r39's route (8 threads): bus pins found by the nets-over-the-limits step; five passes (three full two finishing); antenna 263 44 11 5 2 then 0; sign-off --only timing: setup +0.111 hold +0.050; electrical 1 slew pin (mask memory A_DIN[22] 0.5987 against 0.5952); core_clk port skew in scan_shift 1.535 against 1.5
r43-eco,ac3f99a,eco,0.028,0.000,0.105,8,0,,"release run: make build/phdp/final.gds views in a fresh clone (8 threads, 66 min from synthesis); five ECO passes: start -1.844, then -0.330, -0.984, -0.566 (first finishing pass), +0.028; antenna 244 48 7 4 0 0"
r43-signoff,8453581,signoff,0.028,0.000,0.052,8,0,855999,"make signoff in the same clone (build up to date): SIGNOFF OPEN with 26 checks passed; open electrical (pad_test_mode/p2c 1.243 ns against 1.2), clocks (core_clk port skew in scan_shift 1.592 against 1.5), routing (bond pads, tool: row); DRC 0, LVS clean, antenna 0; IR 0.50%; 52.59 mW with pads; own checks 7 of 8 (power: two_ink run stopped at its 7,200 s limit)"
r43-release,8453581,signoff,0.028,0.000,0.052,8,0,855999,"signoff run --release on r43 (own --out, 8 threads): SIGNOFF FAIL with 27 checks passed; failed routing (bond pads), clocks (core_clk port skew in scan_shift), electrical (test_mode pad pin), the three pending items"
r43-padfix,ac3f99a,eco,0.028,0.000,0.105,,0,,"trial: one full ECO pass on r43's final database (4 threads, own folder) that skips only the pads' outside pins: the test_mode net buffered, pad_test_mode/p2c within its limit on our own STA of the extraction, one new buffer (fanout13644) 30 fF over its 300 fF limit and no finishing pass after it; the change waits for a run with all five passes"
r43-power,8453581,checks,,,,,,,"make check-power alone on r43's files after the release run, with the two_ink limit at 12,000 s on the command line: two_ink took 8,178 s beside the r44 builds; idle 11.9% (5.322 of 44.869 mW) and two-ink 41.7% (18.726 of 44.869 mW), both pass"
r44-cts,61a3903,cts,0.136,0.000,0.050,,,,"trial: the tree stage alone on r43's placement with the scan port balance (own folder, 4 threads): 14 buffers, the two chain ends of chain 6 at -0.843 ns from the core_clk mean on estimated parasitics; timing equal to r43's tree stage"
r44-eco,61a3903,eco,0.007,0.000,0.064,3,0,,"fresh clone, make build/phdp/final.gds views NUM_CORES=8 in 67 minutes: the first ECO pass buffered the test_mode net behind its pad; no scan port buffer was needed on the route (worst chain end -0.820 ns); the five passes left 5 nets over the antenna ratio"
r44-timing1,61a3903,signoff,-0.089,-0.335,0.051,3,,,"signoff run --only timing on the fifth pass's route (own --out): electrical and the scan port skew pass, under stale pending rows; setup -0.089 ns at slow in func, mbist and bscan on 5 endpoints, through the crossbar write flag that the fifth pass routed again"
r44-antenna-trial,7e58c68,antenna,,,,,0,,"trial: the antenna stage on r44's fifth-pass database (own folder, 4 threads): a first version without the buffer upsizing went from 5 to 2 nets in its first round and was stopped; the committed version went 5, 1, 0"
r44-timing2,7e58c68,signoff,0.072,0.000,0.051,3,,,"signoff run --only timing on the final route, after the antenna stage (5, 1, 0 nets) and a closing pass that changed nothing: setup +0.072 ns at slow, hold +0.051 at fast, core_clk scan port skew 0.801 ns, no pin over its slew, capacitance or fanout limit; only the two stale pending rows failed"
r44-signoff,da9e503,signoff,0.072,0.000,0.051,3,0,855813,"make signoff in the release clone (build up to date, made at 61a3903 and 7e58c68): SIGNOFF OPEN with 28 checks passed, open only routing (the 70 bond pads, tool: row); DRC 0, LVS clean, antenna 0; IR 0.49%; 52.61 mW with pads; own checks 8 of 8 and the floor plan check pass (idle 12.1%, two-ink 41.9%)"
r44-release,da9e503,signoff,0.072,0.000,0.051,3,0,855813,"signoff run --release on r44 (own --out, 8 threads): SIGNOFF FAIL with 29 checks passed; failed routing (the bond-pad item), the one pending item"
r44-groute-probe,e92ab52,global_route,,,,0,,,"probe: r44's tree database globally routed again with 30 congestion rounds instead of 10 (4 threads, own folder): overflow 0 after the twelfth round, 4.95 m of guides as before; 10 rounds had left 3 Metal5 cells one track over"
r44-routing-retry,da9e503,signoff,,,,,,,"signoff 1.6d run --only routing on r44 again (own --out): the same 70 bond-pad items on TopMetal2, 5 of 6 items passed; the tool: row stays"
r45-route,805d111,route,-1.392,-5.416,-2.453,0,0,,"fresh clone, make build/phdp/final.gds views NUM_CORES=8: global route with 30 congestion rounds ended with no overflow after 13 (figures at global route, before any repair); detailed route 0 markers; tree stage equal to r44's"
r45-eco,805d111,closing,0.045,0.000,0.051,0,0,,"five ECO passes that count diodes as changed cells: nets over the antenna ratio after each route 52, 12, 1, 0, 0; the antenna stage found none and the closing pass changed nothing; 71 minutes from synthesis to views"
r45-signoff,dc12f4b,signoff,0.045,0.000,0.051,0,0,855863,"make signoff in the release clone (build up to date, made at 805d111): SIGNOFF OPEN with 28 checks passed, open only routing (the 70 bond pads, tool: row); worst setup now in the dot ring; DRC 0, LVS clean, antenna 0; IR 0.51%; 52.50 mW with pads; own checks 7 of 7 and the floor plan check pass, power check passed (idle 11.8%, two-ink 41.7%; two_ink's bench run 9,967 s)"
r45-release,dc12f4b,signoff,0.045,0.000,0.051,0,0,855863,"signoff run --release on r45 (own --out, 6 threads): SIGNOFF FAIL with 29 checks passed; failed routing (the bond-pad item), the one pending item"
r45-power-workloads,dc12f4b,signoff,,,,,,,"make power-workloads NUM_CORES=2 in the release clone: sign-off's power and ir checks with each workload pass; whole-run power with pads idle 8.29 mW, two_ink 37.97, full_load 52.50; IR on VDD 0.083%, 0.391%, 0.505% (runs/r45_power_ir.txt)"
r45-rebuild,c2b9bc9,route,-1.430,-5.417,-2.469,,,,"clean rebuild at 8 threads on an idle machine, stopped in the route stage's detailed route; floor plan equal to r45's, placement one flop mirrored the other way (11,671 mirrored against 11,670), tree figures equal; figures at the route stage's global route (runs/r45_rebuild_mirroring.rst)"
r45-groute-repeat,805d111,route,-1.392,-5.416,-2.453,,,,"the route stage's global route on r45's tree database at 8 (twice), 4 and 15 threads: all equal to r45's, 4,949,596 um of wire"
r45-mirror-probe,c2b9bc9,place,,,,,,,"optimize_mirroring alone on the placement stage's legalised database: 11,671 cells at 8 threads three times, 11,670 at 1 thread three times and at 4 threads once; the 1-thread DEF equals r45's placement"
r45-mirror-one-thread,2fd911c,route,-0.869,-3.184,-2.466,,,,"build with mirroring on one thread in the placement stage (and the tree stage from 0288b1a): placement equal to r45's, tree mirrored 15,260 cells with six link FIFO flops the other way round; stopped in the ECO passes, scripts reverted in 4fc305a"
r45-fill-signoff,621ada9,signoff,0.045,0.000,0.051,0,0,855863,"release 1.2's base: make signoff NUM_CORES=4 on r45's database (copied, given new dates, fill outputs removed) with the fill that leaves the northeast square out: SIGNOFF OPEN with 28 checks passed in 66 minutes, open only routing (the bond-pad tool: row); DRC with density clean (Activ 37.13%, Metal2 29.2% at worst in the northeast window); own checks 9 of 9 (check-square among them) and the floor plan check pass; power check 87 minutes (two-ink bench 4,425 s)"
r46-eco1-route,492ffc5,route,,,,3,0,,"ECO 1 on r45's final database: cone copy of the 144 registers that read the stale flag (301 new cells, 79 gates reused, 363 removed), 39 fanout buffers, new cells placed with every start cell locked, incremental global route with -allow_congestion (3 cells over, 509,738 um of guides for 91,018 um of half-perimeter), detailed route 0 markers; 46 nets over the antenna ratio; nets rerouted 1,187"
r46-eco1-repair,492ffc5,eco,0.039,0.000,0.060,,0,,"the base's full ECO pass on the ECO's extraction: slow setup -6.691 to +0.039 ns, 127 cells resized, 87 long nets buffered, diodes on 46 nets, detailed route 17 rounds to 0 markers; frozen placement fails (13 resized start cells moved), cells added 440, nets rerouted 1,916"
r46-eco1-closing,492ffc5,closing,-0.133,-0.133,0.124,,0,,"the base's finishing pass: slow setup -2.645 to -0.133 ns in the flow's session, 22 drivers resized, 2 nets over the antenna ratio after its route"
r46-adj0-probe,492ffc5,route,,,,0,2,,"probe: the ECO's incremental global route with every layer adjustment at 0: no overflow and 260,733 um of guides (509,738 at the route stage's adjustments); detailed route 2 markers after 20 rounds, 1,242 nets rerouted, no start cell moved"
r46-signoff,492ffc5,signoff,-0.034,-0.034,-0.017,,0,859289,"make signoff-eco1 NUM_CORES=8: SIGNOFF FAIL with 24 checks passed, failed frozen (34 start cells moved), antenna (2 nets), slack (setup -0.034 ns, hold -0.017, removal -0.004, all on base paths), electrical (9 slew and 2 capacitance pins on base nets) and goals (cells moved 34, nets rerouted 2,026); DRC 0, LVS clean, IR 0.51%, 52.68 mW; bench, coverage, mutants, gatesim, equiv, rtl and crossings pass; own checks 9 of 9 (power: idle 12.0%, two-ink 41.8%) and the floor plan check pass"
r45-toplayer-retry,492ffc5,signoff,,,,,,,"signoff 1.6d run --only routing on release 1.2's base database (r45 with the new fill): the same 70 bond pads under top_layer, every other routing item passes; the tool: row stays"
r47-eco1-route,061f156,route,0.045,0.000,0.059,0,0,,"ECO 1 by net substitution on r45's final database: patch point the stale flag (_17054_), 4 of its buffer pins moved to a copy of the new logic, 5 new cells, 0 removed; incremental global route of 10 nets (900 um, no overflow), detailed route 33, 28, 15, 0 markers, 0 antenna nets; timing in the flow's two-corner session on the route's extraction"
r47-eco1-repair,061f156,eco,0.045,0.000,0.059,,0,,"eco/eco1_repair.tcl on the route's extraction: no ECO net over the antenna ratio, slew or capacitance limit, no path through a new cell short at either corner, so nothing changed"
r47-repair-branch-probe,061f156,eco,0.045,0.000,-0.260,,0,,"probe: the repair stage with the slew limit at 0.3 ns and 0.5 ns of hold uncertainty on tck, to take every branch: one NAND sized up, one buffer on a start cell's net for the ECO's load, two delay cells, start cells locked in legalisation, route to 0 markers; hold figure is the probe's own"
r47-signoff,061f156,signoff,0.045,0.000,0.051,,0,855985,"make signoff-eco1 NUM_CORES=8 in a fresh clone with r45's base copied in: SIGNOFF FAIL with 24 passed, failing only on r46's six pending rows with nothing under them (frozen placement, antenna, electrical, slack, two goals); cells added 5, moved 0, rerouted 17, removed 0, resized 0; DRC 0, LVS clean, IR 0.505%, 52.50 mW; own checks and floor plan pass; power check idle 11.8%, two-ink 41.7% (about 90 minutes beside the release run)"
r47-release,4d5bef2,signoff,0.045,0.000,0.051,,0,855985,"signoff run signoff/phdp_eco1.toml --release on r47 (own --out, 6 threads): SIGNOFF FAIL with 30 passed, failed only routing (the bond-pad item, which --release does not take as open), as the base's release run; goals, frozen and record pass"
r48-signoff,8daf27f,signoff,0.045,0.000,0.051,,0,855985,"make signoff-eco1 NUM_CORES=6 in a fresh clone with r45's base copied in, the new registers' clock pins left to the ECO stage: SIGNOFF OPEN with 29 passed, open only routing (the bond-pad item); cells added 5, moved 0, rerouted 16, removed 0, resized 0; DRC 0, LVS clean, IR 0.505%, 52.50 mW; own checks and floor plan pass, power check idle 11.8%, two-ink 41.7% (112 minutes beside other runs); make exit 0"
r49-clock-baseline,e067bcc,cts and final (r45),0.045,0.000,0.051,,,,"make clock-report on r45 tree (placement parasitics) and final (views SPEF) databases, one corner a session: 3,779 and 3,787 buffers and inverters on clock nets besides 242 gates (2,236 tree buffers of which 1,436 buf_16, 404 dummy loads, 696 long-wire buffers); hold cells 2,379 and 2,669; behind-gate capacitance 58.0+48.9 pF estimated, 85.2+48.9 pF extracted; about 240 hold cells before the head registers serve a two-corner latency mix-up; final slack equals sign-off"
r50-t0,e067bcc,cts,0.332,0.000,-0.184,,,,"new base placement with 1.2 tree stage, 4 threads: 36,655 placed, 2,359 hold cells, 3,729 clock cells; mbist setup -2.210 at slow (MBIST run flag fanout tree); bank 3 SRAM lead -0.18 ns"
r50-e1a,e067bcc,cts,0.233,0.000,-0.184,,,,"T0 with buf_8 tree root, no dummy loads, no buf_16 in wire repair: pins behind gates 48.2 to 35.5 pF, 404 dummy loads gone, but 2,661 hold cells (+302) and mbist setup -2.657; not kept"
r50-e1b,e067bcc,cts,0.233,0.000,-0.184,,,,"E1a with sink cluster diameter 100 and buf_2: 28 tree buffers fewer, else as E1a; not kept"
r50-e2b,e067bcc,cts,0.309,0.000,-0.183,,,,"T0 with hold into head_clk repaired in a fast-corner-only session: 2,184 hold cells (-175), other figures within 0.04 ns; kept as e80783f"
r50-e3,e067bcc,cts,-0.598,-3.404,-0.184,,,,"T0 with the crossbar gate copied at each bank wrapper: insertion +0.85 ns, 173 unit delay buffers, 2,667 hold cells, func setup -0.598; not kept"
r50-e5,e80783f,cts,0.209,0.000,-0.183,,,,"E2b with buf_8 tree root and no buf_16 in wire repair, dummy loads kept: pins behind gates 48.2 to 36.6 pF, hold cells 2,496 (+312, 179 on bank inputs), mbist setup -2.684; not kept alone"
r50-e6,e80783f,cts,0.207,0.000,-0.183,,,,"E2b with a copy of each lower gate per 300 um square of its registers (212 copies): wire behind gates 59.2 to 49.9 pF, latest arrival 10.11 to 8.15 ns, crossbar hold cells 140 to 9, but clock cells +262 and bank-input hold cells +193; not kept yet"
r50-e7,e80783f,cts,0.309,0.000,-0.183,,,,E2b with -balance_levels: identical to E2b; not kept
r50-e8,e80783f,cts,0.207,0.000,-0.183,,,,"E6 with SRAM lead 1.1 ns: 2,159 hold cells, 285 on bank inputs; not kept"
r50-e9,e80783f,cts,0.309,0.000,-0.183,,,,"E2b with SRAM lead aim 1.1 ns: 1,967 hold cells (-217), bank inputs 51 for 274, mbist -1.942; kept as b7d0efb"
r50-e10,e80783f,cts,0.209,0.000,-0.183,,,,"E9 with buf_8 root and no buf_16 wire repair: pins behind gates 36.7 pF, 2,091 hold cells, mbist -2.688"
r50-e11,e80783f,cts,0.209,0.000,-0.183,,,,"E10 with the MBIST run flag free in the tree repair: mbist setup +0.209, else as E10; kept as b7d0efb and routed as r51"
r50-e12,b7d0efb,cts,0.110,0.000,-0.183,,,,"E11 with lower-gate copies by 300 um square except gates of SRAM wrapper registers (178 copies): wire behind gates 59.3 to 50.8 pF, 1,946 hold cells (-150), clock cells 3,961 (+211), placed 36,670 (+254); not kept yet"
r50-e13,b7d0efb,place and cts,0.209,0.000,-0.183,,,,"E11 with scan runs kept inside one clock net: cross-gate chain links 786 to 222, their hold cells 379 to 57, but data-input hold cells +211 (same functional paths), 19 fewer in all; not kept"
r50-e14,b7d0efb,cts,0.209,0.000,-0.183,,,,"E11 with lower gates balanced to their unit mean within 0.25 ns: 71 buffers, hold cells 2,079 (-17); not kept"
r50-e16,b7d0efb,cts,0.209,0.000,-0.183,,,,"E11 with clock pins over 250 um from their driver hung on own buffers before the last wire repair: 277 pins on 145 buffers, hold cells +56; not kept"
r50-e19,b7d0efb,cts,0.209,0.000,-0.183,,,,"E11 with clock pins over 350 um from their driver hung on own buffers after repair_design: 8 pins on 6 buffers, else as E11 (E17 and E18 at 350 um earlier in the stage found none); kept as 0ab8cf8"
r51-final,b7d0efb,final,0.115,0.000,0.052,0,0,816369,"make final NUM_CORES=8, tree stage of E11: 54 min from the tree to final; hold cells 2,344, placed 38,034, clock cells 3,763, pins behind gates 36.7 pF"
r51-signoff,b7d0efb,signoff,0.115,0.000,0.052,,0,816369,"make signoff NUM_CORES=6: SIGNOFF FAIL with 27 passed, failed clocks (3 clock pins at 217.84 ps, limit 150, typical), routing open on the bond-pad item; power 49.80 mW with pads (clock 14.97), IR 0.433%; own checks 8/8 and floor plan pass; power check full load 41.76 mW, idle 12.5%, two-ink 41.8% (about 100 min)"
r52-final,3e70d24,final,0.144,0.000,0.052,,,,"make final NUM_CORES=8 in the development folder, 2.0 base with far-pin buffers, RTL before the mends; signoff --only clocks,slack: clock slew items pass (121 ps at worst at typical by own reading), setup +0.144, hold +0.052; fire strobe check FAIL at slow 12.987 ns (6.10 cycles) on five dlygate4sd3_1 before each strobe pad"
r52-head,fc95f54,head,,,,,0,,"head output stage on r52's closing database in its own folder: dlygate4sd3_1 to 0.3 ns gave 12.0 ns at slow (6.02 cycles, fail); dlygate4sd1_1 to 0.2 ns, 109 cells out and 107 in, gave 11.124 ns (5.95 cycles, pass)"
r53-signoff,fc95f54,signoff,-0.122,,,,,,"make signoff NUM_CORES=8 in a clean clone: SIGNOFF FAIL so far on electrical (42 pins over slew on long_net_net13124 into the mask memory's BIST mask pins), slack (setup -0.122 ns at slow, 2 endpoints) and clocks (port skew in scan_shift and bscan); LVS, gatesim, mutants, bench, equiv, crossings, IR pass; DRC and routing unfinished at the record; own checks 9/9 and floor plan pass, fire strobe 10.485 ns at slow (5.89 cycles); power check unfinished"
r54-signoff,e79ccc4,signoff,0.188,,0.052,,,,"make signoff NUM_CORES=8 in the clone of r53 from acc3528 (mend and fast hold stages on r53's head stage route; the chain list's braced header lines corrected by hand, as e79ccc4 writes them): SIGNOFF FAIL on electrical (place8402/A 3.008 ns against 2.507 at slow on a 1316 um long-wire net; mask memory A_DIN[30] 0.6046 against 0.5952); slack, clocks, lvs, gatesim, mutants, bench, equiv, crossings pass; DRC and record not finished; own checks pass, fire strobe 10.492 ns at slow (5.89 cycles)"
r55-signoff,f39b48d,signoff,0.228,,0.005,,0,,"slew stage on r54's route (2 nets buffered); second sign-off run alone (the first stopped by the memory limit): SIGNOFF FAIL on electrical, mask memory A_DIN[22] 0.6053 ns against 0.5952 at slow, in every mode; every other check passes but routing (bond-pad item); own checks 9/9, floor plan, scan and power (idle 12.1%, two-ink 41.8%) pass; fire strobe 10.478 ns at slow (5.89 cycles, 5.55 typical, 5.37 fast)"
r56-signoff,e83d2fe,signoff,,,-0.048,,,,"slew stage holding SRAM pins 10% under 0.5952 ns (24 nets buffered, antenna rounds): electrical passes (37/37); SIGNOFF FAIL on slack, hold -0.048 ns at slow (-0.030 typical, -0.035 fast) at the mask memory A_DIN[22] and -0.0015 ns at a ring memory pin, where the new buffers drive the wires that hold delay cells had driven; run stopped after clocks to make r57"
r57-signoff,e440285,signoff,0.228,,0.048,,0,826290,"slow hold stage on r56's slew route (3 delay cells at SRAM pins), make signoff NUM_CORES=8: SIGNOFF OPEN, 28 checks passed, routing open on the bond-pad tool item alone; setup +0.228 ns at slow, hold +0.048 ns at fast, electrical 37/37, clocks 38/38, DRC 0, LVS clean; 38283 placed cells, 50.9 mW at full load; own checks 9/9, floor plan and power (idle 12.1%, two-ink 41.8%) pass; fire strobe 10.479 ns at slow (5.89 cycles, 5.55 typical, 5.37 fast)"
r58-electrical,6a723f0,signoff,,,,,,,"clean build of 6a723f0 from synthesis at 8 threads on the machine used before, sign-off electrical alone: 37/37; at slow place6774/X 268.8 fF and mask memory A_DOUT[10] 62.8 fF (two other machines' builds of the same commit: 303.8 and 65.08 fF, over), ring memory 2 A_DOUT[4] 64.0 fF at its limit"
r58b-slew,750637f,final,,,,,,,"slew stage with the capacitance part on r58's fast hold route: 77 nets buffered (24 slew, 53 load, 10 SRAM outputs); on the final database 7 cell outputs over their limits (wire13689/X 364 fF, wire13040/X 339, wire13695/X 333) and mask A_DOUT[33] 64.3 fF: the buffers left the antenna diodes on the drivers' nets; sign-off not run"
r59b-final,7f66253,final,,,,,,,"second clean build of 7f66253 beside r59, 8 threads, to the final database: netlist and placement DEFs equal to r59's; the tree stage's cts_tree.odb differed by 4 link FIFO flops' orientation (mirroring 15,585 against 15,587); cts.odb, the stage logs from the route on and the final DEF equal to r59's"
r59-signoff,7f66253,signoff,0.318,,0.008,,0,827524,"clean build of 7f66253 from synthesis, make signoff NUM_CORES=8: SIGNOFF OPEN, 28 checks passed, routing open on the bond-pad tool item alone; electrical 37/37, slack 81/81 (setup +0.318 ns at slow, hold +0.008 ns at fast), clocks 38/38, DRC 0, LVS 27/27; slew stage 79 nets buffered (53 for load, A_DOUT[10] read 65.1 fF); at slow no core pin over its load limit, 14 over 90%, highest mask A_DOUT[7] 95.6%; 50.9 mW at full load; own checks 9/9 and floor plan pass; fire strobe 10.270 ns at slow (5.87 cycles, 5.54 typical, 5.36 fast); power check not finished at landing (two-ink run over 90 min)"
r60-electrical,cb8b5c4,electrical,0.229,,0.089,,0,,"clean clone of 4c6cecf built from synthesis to the fast hold stage's extraction, fast-forwarded to becde62 and cb8b5c4 before the fast hold and slew stages; electrical stage on the slow hold route: round 1 read 9 nets over a slew or load limit (wire13689/X 365.1 fF, bank 3 A_BIST_ADDR[1] 0.597 ns), 0 endpoints short of hold, buffered 9 nets, route 196 violations to 0; round 2 read nothing; slack figures the stage's own at slow; check-electrical on the slow hold database failed on the same two pins (slow and typical, func)"
r60-signoff,cb8b5c4,signoff,0.229,,0.049,,,,"make signoff NUM_CORES=8 on r60: not finished at landing; 26 checks passed, routing open on the bond-pad tool item, DRC still running; electrical 37/37, slack 81/81 (setup +0.229 ns at slow, hold +0.049 ns at fast and typical), clocks 38/38, LVS 27/27; own checks 10/10 and floor plan pass, check-electrical at every corner and mode; fire strobe 10.469 ns at slow (5.89 cycles); power check two-ink run unfinished"
