run,level,rtl_commit,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
chan-place-1,ptc_chan,9dfc17a,3_4_report (placed),-2.350,,,,,,first placement; FIR multiply and mixer product in one cycle
chan-place-2,ptc_chan,6d9d7bc,3_4_report (placed),-0.307,-1.230,-0.291 (ideal clock),0 (trial global route),,944922,FIR and mixer pipelined; die 1626.24 x 1078.00 um
top-place-1,ptc_top,5f9e36d,3_4_report (placed),+0.513,0,,,,,stand-in correction unit; estimated partition views
chan-place-3,ptc_chan,dac4e43,3_4_report (placed),+0.039,0.000,-0.216 (ideal clock),0 (trial global route; -0.433 ns there),,917766,LO_W 12; 12 scan chains stitched; 1376.16 x 1239.84 um
top-place-2,ptc_top,dac4e43,3_4_report (placed),+0.278,0.000,,1 (trial global route; Metal5),,353950 (own cells at synthesis),real ptc_corr; partition views from chan-place-3; die 6427.68 x 1277.64 um; scan not stitched
top-place-3,ptc_top,dac4e43,3_4_report (placed),+0.246,0.000,,273 (trial global route; north strip),,353950 (own cells at synthesis),scan stitched: 14 chains (longest 1642 flops); flush PASS
chan-route-1,ptc_chan,dac4e43,5_2_detail_route (routed; extracted),+0.110,0.000,-0.091 (slow; u_fir_hist A_DIN),0,0 (router),1012561,clock tree 1741 buf_16; skew 0.51 ns slow; 10 antenna nets over the limit after routing
chan-route-2,ptc_chan,dac4e43,5_2_detail_route (routed; extracted),+0.157,0.000,+0.021 (fast),0,0 (router),1017462,antenna round after routing: 0 nets; SRAM hold margin in repair; skew 0.508 ns slow; 2 antenna nets over fanout 8 (diodes)
chan-route-3,ptc_chan,dac4e43,5_2_detail_route (routed; extracted),-0.423 (sign-off),-5.967,+0.016 (fast; sign-off),0,0 (router; sign-off routing PASS),1017462,spares 90 groups; repair at sign-off's corner RC with 0.3 ns margin; signoff --only slack: 41 setup misses at clock-gate enables; one clock pin 150.65 ps at typ
top-route-1,ptc_top,dac4e43,3_4_report (placed),+0.292,0.000,,0 (trial global route),,448708 (own cells placed),north strip 37.80 um (was 18.90; overflow 273); die 6427.68 x 1296.54 um; top utilisation 49.6%
top-route-2,ptc_top,dac4e43,3_4_report (placed),+0.451,0.000,,0 (trial global route; 22 s),,447906 (own cells placed),Metal1-Metal5 tracks at 0.48 x 0.42 um as in the partition
top-route-3,ptc_top,dac4e43,4_1_cts,-0.463 (u_chan0/scan_in; placed views),-0.918,+0.047,,,516280 (own cells),own trunk along the south strip; gated trees and lockups balanced; skew 0.323 ns slow 0.162 ns fast
top-route-4,ptc_top,dac4e43,5_2_detail_route (stopped at iteration 6),-0.010 (global route),-0.010,+0.005 (global route),0,2619 (router; Metal4 and TopMetal1 over the logs),523389 (own cells),trunk hops over the logs; Metal4 and TopMetal1 without adjustment; 861 partition diodes; 0 antenna nets at global route
top-route-5,ptc_top,dac4e43,5_2_detail_route (stopped at iteration 4),-0.010 (global route),-0.010,+0.005 (global route),0,2230 (router; 1610 on TopMetal1 over the logs),523389 (own cells),Metal2 and Metal4 blocked over the logs; TopMetal1 overfilled at no adjustment (spacing 1.64 um on a 2.28 um pitch)
chan-route-4,ptc_chan,dac4e43,5_2_detail_route (stopped in detailed routing),,,,0,,,decap first in every gap (41014 decap cells); stopped for the TopMetal1 strap offset (M3.b at the east pins)
chan-route-5,ptc_chan,dac4e43,5_2_detail_route (routed; extracted),+0.129 (sign-off scaling),0.000,+0.035 (fast),0,0 (router),,straps at offset 17 um; 90 spare groups; final stages take this database
chan-route-5-eco,ptc_chan,dac4e43,5_3_eco (full reroute),-0.970,-30.794,+0.045,0,,,ECO repair then every wire rerouted; timing lost; not used
top-route-6,ptc_top,dac4e43,5_1_global_route (overflow),-1.407 (after the tree; u_bridge.a_resp_rdata),-21.086,+0.049,474 (over u_log1),,,routed partition views (2.142 ns slow latency); TopMetal1 at 0.3 and Metal4 blocked over the logs; skew 0.308 ns slow
top-route-7,ptc_top,dac4e43,5_2_detail_route (stopped at iteration 10),-0.135 (global route),-1.795,-0.123 (global route; u_log0 A_DIN),0,1106 (router; 788 on TopMetal1 over u_log1),,60 um routing lane east of the logs; die 6487.68 x 1296.54 um; top utilisation 47.1%; 0 antenna nets at global route
top-route-8,ptc_top,dac4e43,5_1_global_route (stopped in repair),-3.403 (global route before repair),-56.479,-1.354 (before repair),0,,,no Metal2 Metal4 TopMetal1 capacity over the logs; clock branches to the log band detour; skew 1.786 ns slow
chan-signoff,ptc_chan,dac4e43,signoff run (whole; commit 0644d20),+0.216 (func slow),0.000,+0.037 (shift fast),0,0 (router; drc and lvs clean),807758 (cell area with spares),SIGNOFF PASS; 29 checks passed; power 48.2 mW; IR 0.509%
top-route-9,ptc_top,dac4e43,5_1_global_route (overflow),,,,2064 (over u_log1; beam nets),,,u_log1 at the north edge; spares 132 groups; decap first; beam pins above the top region
top-route-10,ptc_top,dac4e43,5_1_global_route (overflow),,,,2554 (over u_log1; Metal4),,,beam pins over the 60 um lane
top-route-11,ptc_top,dac4e43,5_1_global_route (overflow),-0.765 (before repair),-21.620,-0.191 (before repair),71 (66 on Metal4),,,lane 150 um; die 6577.92 x 1296.54 um
top-route-12,ptc_top,dac4e43,5_1_global_route (stopped; GRT-0232 in the incremental route),,,,71,,,global route allowed to keep its overflows
top-route-13,ptc_top,dac4e43,5_1_global_route (stopped; GRT-0232 in antenna repair),,,,,,,full global route after repair
top-route-14,ptc_top,dac4e43,5_2_detail_route (stopped in the antenna round; ODB-0373),,,,71 (global route),0 (router),,diode on a dont_touch spare tie net
top-route-15,ptc_top,dac4e43,5_2_detail_route (routed; extracted),+0.045 (flow extraction),,-0.087 (flow extraction),71 (global route; left to detailed routing),0 (router; 0 antenna nets),,44611 decap cells; final stages and top-signoff on this database
top-signoff,ptc_top,dac4e43,signoff run (whole; commit c4ef2fd),-0.441 (output setup; func slow),,-0.492 (removal; shift slow),71 (global route),5 (drc M3Fil.c; router 0),541270 (cell area without partitions),SIGNOFF FAIL; 21 passed; failed equiv rtl structure routing drc lvs slack electrical constrained; power 231.1 mW; IR 0.773%; levels PASS
top-route-16,ptc_top,dac4e43,5_2_detail_route (routed; extracted; whole sign-off as a trial),+0.087 (global route),,-0.154 (flow extraction),0,0 (router; 1 antenna net),,sign-off trial build/signoff/top16: failed antenna electrical slack; equiv rtl structure constrained routing lvs drc clean
top-route-17,ptc_top,dac4e43,5_2_detail_route (routed; extracted),+0.226 (flow extraction),,+0.063 (flow extraction),0,0 (router; 0 antenna nets),,44814 decap cells; final stages and top-signoff-2 on this database
top-signoff-2,ptc_top,dac4e43,signoff run (whole; commit d50c899),+0.113 (func slow),,+0.028 (fast),0,0 (drc),543043 (cell area),SIGNOFF PASS; 30 passed; power 230.4 mW; IR 0.741%; flat timing PASS with sign-off's port delays
chan-route-6,ptc_chan,dac4e43,5_2_detail_route (routed; extracted),-0.049 (flow extraction),-0.049,+0.018 (fast),0,0 (router),,tree to a plan: 40066 um2 of tree cells against 89082; a buffer at every input pin
chan-route-6-eco,ptc_chan,dac4e43,5_5_eco (three ECO rounds),+0.275 (sign-off scaling),0.000,+0.051,0,0 (router),,545 then 64 then 4 nets routed again; scan-out gating; 193 clock leaf buffers; 2 splits
chan-signoff-2,ptc_chan,dac4e43,signoff run (whole; after two ECO rounds),-0.090 (func slow),-0.146,+0.057,0,0 (drc),764312 (cell area),SIGNOFF FAIL: slack only (4 paths from e_up_valid); power 42.0 mW; IR 0.443%
top-fp1,ptc_top,dac4e43,3_4_report (placed; trial route),-0.013 (placed),,,2288 (trial global route),,,logs upright; pins seen 297 um from where they are
top-fp2,ptc_top,dac4e43,5_1_global_route,+0.297,0.000,-0.014,1869 (over u_log1),,,die 6515.04 x 1277.64 um; beam column open to the placer
top-fp3,ptc_top,dac4e43,5_1b_repair,-0.218,-0.433,+0.074,0,,,ten-row beam pocket; antenna repair at global route: 130 nets to 0
top-route-18,ptc_top,dac4e43,5_2_detail_route (stopped in the first antenna round),-0.194 (global route),,+0.081 (global route),0,238 to 827 (router; not converging),,six-row pocket; taps as stubs; partition of chan-route-6
chan-signoff-3,ptc_chan,dac4e43,signoff run (whole; after three ECO rounds; commit daf4694),+0.168 (func slow),0.000,+0.057,0,0 (drc),764305 (cell area),SIGNOFF PASS: 29 checks; power 42.0 mW; clock network 12.56 mW; IR 0.443%
top-route-19,ptc_top,dac4e43,5_2_detail_route (stopped in the fourth antenna round),-0.425 (global route),,+0.079 (global route),0,0 after routing; antenna nets 24 then 7 5 10 (not converging),,ten-row pocket; beam port buffers (sg13g2_buf_1) under their pins; partition of chan-route-6
top-route-20,ptc_top,dac4e43,5_4_eco (two ECO rounds),+0.207 (flow extraction; sign-off scaling),0.000,+0.062,0,0 (antenna 8 then 0 after two rounds),542172 (cell area),beam port buffers (sg13g2_buf_4) beside their drivers; clock groups 0.220 to 0.143 ns by the ECO; partition of chan-route-6; sign-off layout and timing in top20_check: IR 1.03% (VSS) over 0.8%
chan-route-7,ptc_chan,dac4e43,5_6_clock_balance (after the three ECO rounds of chan-route-6),+0.301 (flow extraction; sign-off scaling),0.000,+0.017,0,0,,clock balance round: 38 clock pins moved; skew at slow 0.554 to 0.463 ns; 77 nets routed again
signoff-clean-1,ptc_chan,dac4e43,final (make signoff from an empty build folder; chan-signoff-4),+0.186 (sign-off),0.000,+0.016,0,0 (drc),764681 (cell area),same databases as chan-route-6 and chan-route-7; SIGNOFF PASS 30 checks; power 42.0 mW; IR 0.443%; own checks pass (clock skew 0.463 ns)
signoff-clean-1,ptc_top,dac4e43,final (make signoff from an empty build folder; top-signoff-3),+0.126 (sign-off),0.000,+0.094,0,0 (drc),543797 (cell area),region straps doubled and 20 um VSS stubs; gate and group chains trimmed in two ECO rounds; SIGNOFF PASS 31 checks; IR 0.687%; clock groups 0.116 ns; flat setup +0.040 ns
chan-trunk-base,ptc_chan,dac4e43,5_1_global_route (3 threads; today's tree stage),-0.041 (global route),-0.207,+0.050,0,,,baseline of chan-trunk-trial; clock insertion 2.306 to 2.880 ns and skew 0.574 ns at slow (global route); tree cells 40066 um2
chan-trunk-trial,ptc_chan,dac4e43,5_2_detail_route (3 threads; flow/ptc_chan/trial/4_1_cts_trunk.tcl),+0.210 (flow extraction; sign-off scaling),,+0.044,0,0 (antenna 10 then 0 after one round),,tree built by levels; clock insertion 1.321 to 1.636 ns and skew 0.315 ns at slow once routed (0.242 ns at global route); tree cells 19338 um2; not in the build
signoff-clean-2,ptc_chan,dac4e43,final (one make signoff from an empty build folder at 5fbda69; chan-signoff-5),+0.186 (sign-off),0.000,+0.016,0,0 (drc),764681 (cell area),databases equal signoff-clean-1's byte for byte; SIGNOFF PASS 30 checks; release-chan-2 passes
signoff-clean-2,ptc_top,dac4e43,final (one make signoff from an empty build folder at 5fbda69; top-signoff-4),+0.126 (sign-off),0.000,+0.094,0,0 (drc),543797 (cell area),databases equal signoff-clean-1's byte for byte; SIGNOFF PASS 31 checks; make signoff: PASS in one invocation
chan-trunk-balance,ptc_chan,dac4e43,5_6_trunk_balance (2 threads; on chan-trunk-trial's routed database),+0.210 (flow extraction; sign-off scaling),,+0.038,0,0,,four tree buffers resized; clock insertion 1.390 to 1.599 ns and skew 0.209 ns at slow; 9 nets routed again; not in the build
chan-trunk-eco,ptc_chan,dac4e43,5_7_trunk_eco (8 threads; the build's first ECO round on chan-trunk-balance),+0.210 (flow extraction; sign-off scaling),0.000,+0.051,0,0 (antenna 0 after one round),,12 scan outputs gated; 1 slew and 1 fanout violation repaired; 44 nets routed again; clock skew 0.209 ns at slow unchanged; not in the build
chan-trunk-smoke,ptc_chan,dac4e43,5_6_clock_balance (3 threads; the build's new clock balance round on chan-trunk-trial's routed database),+0.210 (flow extraction; sign-off scaling),,+0.054,0,0 (antenna 0 after 0 rounds),,the build's round repeats chan-trunk-balance: the same four tree buffers resized; clock insertion 1.390 to 1.599 ns and skew 0.209 ns at slow; 9 nets routed again
chan-trunk-probe,ptc_chan,dac4e43,5_6_clock_balance up to its routing (4 threads; a copy that prints whether four resized tree nets have wires after each step),,,,,,,the wires of the resized buffers' nets go during repair_timing -hold with the incremental global route open; explains the log's "0 of them had wires"
signoff-clean-3,ptc_chan,dac4e43,final (one make signoff from an empty build folder at afd53dd; chan-signoff-6),+0.210 (sign-off),0.000,+0.064,0,0 (drc),732295 (cell area),tree built by levels: 1.390 to 1.599 ns and skew 0.209 ns at slow over flops and SRAMs (sign-off's clock_skew_ns 0.377 ns with the lockup latches); tree cells 19327 um2; power 35.1 mW; chan-signoff-6 FAIL on record only (previous tree's figures); chan-signoff-7 (--record) and release-chan-3 SIGNOFF PASS on the same databases
signoff-clean-3,ptc_top,dac4e43,final (one make signoff from an empty build folder at afd53dd; top-signoff-5),+0.304 (sign-off),0.000,+0.068,0,0 (drc),541812 (cell area),clock groups within 0.081 ns; power 178.7 mW; top-signoff-5 FAIL on record and levels only; top-signoff-6 (--record) SIGNOFF PASS on the same databases; make signoff: FAIL
chan-latch-probe,ptc_chan,dac4e43,final (signoff-clean-3; a copy of flow/checks/clock_tree.tcl that prints the lockup latches' rise and fall arrivals on chan-signoff-6's slow parasitics),,,,,,,chain 1's lockup latch alone on its leaf: 1.326 ns rising and 1.204 ns falling (less half a period) against 1.390 to 1.599 ns for the flops; the other 11 latches 1.466 to 1.539 ns rising
chan-latch-trial,ptc_chan,dac4e43,4_1_cts and 5_6_clock_balance (2 threads; trial copy of clock_trunk.tcl that counts the lockup latches with the flops; on signoff-clean-3's databases),,,,,,,the tree stage's join left chain 1's latch alone on its leaf; the balance round stopped at 0.273 ns with the latch as the early end: resizing cannot bring it in; not adopted
chan-latch-join,ptc_chan,dac4e43,5_6_clock_balance (2 threads; trial copy that joins leaves serving only lockup latches to the nearest flop leaf; on signoff-clean-3's 5_5_eco),,,,,,,6 latches moved and 5 tree buffers removed; sizes as in the build; hold repair stopped on EST-0104 and the session aborted in the detailed router; latch arrivals not measured; not adopted
signoff-clean-4,ptc_chan,dac4e43,final (one make signoff from an empty build folder at 3c917af; chan-signoff-8),+0.210 (sign-off),0.000,+0.064,0,0 (drc),732295 (cell area),databases equal signoff-clean-3's byte for byte; SIGNOFF PASS 30 checks with the renewed record
signoff-clean-4,ptc_top,dac4e43,final (one make signoff from an empty build folder at 3c917af; top-signoff-7),+0.304 (sign-off),0.000,+0.068,0,0 (drc),541812 (cell area),databases equal signoff-clean-3's byte for byte; SIGNOFF PASS 31 checks; make signoff: PASS in one invocation (3 h 9 min)
signoff-clean-5,ptc_chan,e83864f,final (make signoff from an empty build folder at e83864f; stopped twice in the first ECO round and run again from the tree stage at 5c5e71d; chan-signoff-9),+0.076 (sign-off),0.000,+0.043,0,64 (drc: NW.b1),734493 (cell area),SIGNOFF FAIL on drc (NW.b1 above u_fir_hist; the taller outline flips the row over it) electrical (one net 2.80 ns against 2.51 ns) goals (die area under the window) and record; clock tree 0.334 ns skew and 1.828 ns insertion at slow (project check fails)
tm2-layer-0407d17,ptc_top,dac4e43,2_3_pdn and fill of both levels (clone at 0407d17 with the top's estimated views at 12-bit scan ports; fill of that commit on each level's 2_3_pdn.odb; tests/flow/tm2_layer.sh),,,,,874 (TM2Fil.c 436; TM2Fil.b 438),,the merged TopMetal2 layer of the previous layout by flow/checks/merged_drc.sh; the same for signoff-clean-5 reads none
trunk-balance-tail,ptc_chan,e83864f,5_6_clock_balance (trial on signoff-clean-5's 5_5_eco with its SPEF; sizes chosen and not routed),,,,,,,tail-cost balance over 1.56 to 1.78 ns: 6 resizes took flops and SRAMs from 1.495-1.828 (0.334) to 1.590-1.794 (0.204); with the lockup latches at their opening edge 15 resizes and 1.522-1.793 over every counted pin (was 1.389-1.828); adopted
nwell-tables-clean-5,ptc_chan,e83864f,kit nwell table on signoff-clean-5's ptc_chan final.gds (deep and flat mode; copies with the kit SRAMs reduced to NWell and outline),,,,,0 NW.b1 in every copy,,sign-off's own copy of that GDS gives 322 NW.b1 items (64 counted); its SRAMs lack Activ Cont GatPoly and half their NWell; not adopted as a merged check
signoff-clean-6,ptc_chan,e83864f,5_2_detail_route (make signoff from an empty build folder at 6125e8e; stopped in detailed route),,,,0 (global route),,,old outlines under the die-area windows; stopped to size both outlines into their windows; not used
signoff-clean-7,ptc_chan,e83864f,final (make signoff from an empty build folder at d3912d0; stopped five times and run again from the stage that changed; chan-signoff-10),+0.150 (sign-off),0.000,+0.086,0,0 (drc),738922 (cell area),1430.40 x 1285.20 um (1838350 um2 in the window); SIGNOFF FAIL on record alone (core and die area moved with the outline); clock tree 1.568-1.790 ns and 0.222 ns at slow (project check passes); clock_skew_ns 0.211 ns
signoff-clean-7,ptc_top,e83864f,final (same make signoff; top flow from the tree stage in the sixth invocation at c2443a4; top-signoff-9),+0.215 (sign-off),0.000,+0.074,8 at global route along the west pins (0 after the repair stage),0 (drc),542551 (cell area),6734.88 x 1323.00 um (8910246 um2 in the window); SIGNOFF FAIL on levels and record alone; merged DRC no marker in 608 rules; flat timing setup +0.025 ns; IR 0.65/0.78%
signoff-clean-7-record,ptc_chan,e83864f,final (chan-signoff-11: signoff run --record on signoff-clean-7's databases),+0.150 (sign-off),0.000,+0.086,,0 (drc),738922 (cell area),SIGNOFF PASS 29 checks; record written
signoff-clean-7-record,ptc_top,e83864f,final (top-signoff-10: signoff run --record on signoff-clean-7's databases with the partition's passing run),+0.215 (sign-off),0.000,+0.074,,0 (drc),542551 (cell area),SIGNOFF PASS 30 checks; record written; make handoff wrote and read back every view
signoff-clean-8,ptc_chan,e83864f,final (make signoff from an empty build folder at 3592ce9; one invocation; chan-signoff-12),+0.150 (sign-off),0.000,+0.086,0,0 (drc),738922 (cell area),1430.40 x 1285.20 um (1838350 um2 in the window); SIGNOFF PASS 30 checks with record; databases equal to signoff-clean-7's byte for byte; clock tree 1.568-1.790 ns and 0.222 ns at slow; clock_skew_ns 0.211 ns
signoff-clean-8,ptc_top,e83864f,final (same make signoff; top-signoff-11),+0.215 (sign-off),0.000,+0.074,8 at global route along the west pins (0 after the repair stage),0 (drc),542551 (cell area),6734.88 x 1323.00 um (8910246 um2 in the window); SIGNOFF PASS 31 checks with levels and record; make signoff PASS in 3 h 50 min with the merged DRC (no marker in 608 rules); flat timing setup +0.025 ns; IR 0.65/0.78%; make handoff wrote and read back every view
