Runs
====

Each row is one run that decided something. Slack is at ss_100C_1v60 with ideal clocks and
placement parasitics from the platform's layer RC, and hold at ff_n40C_1v95, unless the
row says otherwise. The record of each run is in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um²)
     - Record
   * - Width sweep
     - 9cff4e1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 432,107 (width 16)
     - ``synth_width.rst``
   * - First placement, real netlist
     - ede59db
     - repaired placement
     - +0.861
     - 0
     - +0.034
     - not routed
     - not routed
     - 490,822
     - ``trial_place.rst``
   * - Placement with free test inputs
     - b8fe2a3
     - repaired placement
     - +0.263 (func SDC)
     - 0
     - -0.055
     - not routed
     - not routed
     - 491,106
     - ``trial_place.rst``
   * - First clock tree and global route
     - 142275a
     - global route (failed, overflow)
     - -0.238 (flow SDC)
     - -1.033
     - -0.150
     - 116,695
     - not routed
     - 
     - ``cts_grt_first.rst``
   * - Floorplan variants, ten placements judged at global route
     - 0700d7b to 66bc802
     - global route, no repair
     - -0.115 to +1.414
     - 0
     - +0.027 to +0.053
     - 51,052 to 6,701
     - not routed
     -
     - ``floorplan_channels.rst``
   * - Channels closed, band 212 um, placement
     - 66bc802
     - repaired placement
     - +1.414
     - 0
     - +0.040
     - not routed
     - not routed
     - 488,154 netlist cells
     - ``full_pass.rst``
   * - Same, clock tree
     - 66bc802
     - clock tree, repaired
     - +0.910 (flow SDC)
     - 0
     - +0.046
     - not routed
     - not routed
     -
     - ``full_pass.rst``
   * - Same, global route
     - 47c6faa
     - global route, repaired
     - -0.822 (flow SDC)
     - -8.243
     - +0.011
     - 3,654
     - not routed
     -
     - ``full_pass.rst``
   * - Detailed route, two passes, sign-off groups
     - 131f50b
     - routed with violations, GDS
     - -3.272 (extracted, func SDC)
     - -106.4
     - -1.418 (removal, shift)
     - 3,654
     - 87,647 router, 17,846 signoff items
     - 579,203 (signoff placement)
     - ``full_pass.rst``
   * - 48% placement, global route with larger reserves
     - 131f50b
     - global route, no repair
     -
     -
     -
     - 14,578 to 57,974
     - not routed
     -
     - ``route_capacity.rst``
   * - 42%, clocks on met3 and met4, macro keep-out
     - 19963f8 (variant)
     - detailed route, three passes
     - -0.498 (global route)
     - -1.176
     - +0.005
     - 17,375
     - 49,084 router
     -
     - ``route_capacity.rst``
   * - 35%, band for 680 nets, wider gaps
     - 1bdbcbb
     - routed with violations, GDS, whole sign-off run
     - -1.188 (extracted, func SDC)
     - -11.34
     - -0.020 (tt)
     - 583
     - 799 router, 393 signoff DRC
     - 588,678 (signoff placement)
     - ``route_capacity.rst``
   * - 35%, SRAM pin band, far clock sinks, ECO rounds
     - e787183
     - routed clean, three ECO rounds, GDS, whole sign-off runs
     - -0.710 (extracted, func SDC)
     - -3.757
     - +0.017
     - 785
     - 0 router, 0 signoff DRC
     - 591,072 (signoff placement)
     - ``sram_pins.rst``
   * - 35%, CUGR global route, far clock groups nearer the mean
     - d9af175, 2055c89 and after
     - detailed route (7 violations, 0 after the ECO stage's further passes); ECO rounds not
       finished
     - -0.460 (extracted, flow SDC, before the ECO rounds); +0.182 at global route
     - -2.432
     - -0.077
     - 0
     - 7 router
     -
     - ``cugr.rst``
   * - 35%, CUGR, ECO round without the cell lock (run A)
     - be50e47
     - routed, one ECO round, GDS, whole sign-off run (SIGNOFF FAIL: routing, antenna, lvs,
       record)
     - -0.999 (extracted, func SDC)
     - -1.938
     - -0.004
     - 0
     - 54 router, 1 signoff short
     - 593,520 (signoff placement)
     - ``eco_round.rst``
   * - 35%, CUGR, port-register clock groups (run B, ``PORT_GROUPS=1``)
     - be50e47 with the trial tree stage
     - detailed route (6 violations), no ECO round
     - -0.819 (extracted, flow SDC); +0.047 at global route
     - -2.845
     - -0.057
     - 0
     - 6 router
     -
     - ``eco_round.rst``
   * - 48% cross placement, clock tree planned (tree stage only)
     - e3b788b
     - clock tree
     - +0.049 (fitted layer RC)
     - 0
     - +0.046
     - not routed
     - not routed
     - 600,917
     - ``clock_tree_plan.rst``
   * - 48% cross, unit bounds (fitted layer RC)
     - b5c27f2, tree stage of e3b788b
     - global route
     - -28.309 (-2.329 before repair)
     - -298.312
     - -3.653
     - 45,307
     - not routed
     -
     - ``floorplan_48.rst``
   * - 48% strips, unit bounds, map bus change
     - b80ffdf
     - global route, stopped in repair
     - -86.637 before repair (tree stage -10.877)
     -
     -
     - 153,976 after the first pass
     - not routed
     -
     - ``floorplan_48.rst``
   * - 48% cross, unit bounds, map bus change
     - b80ffdf
     - global route
     - -32.783 (-3.999 before repair)
     - -201.898
     - -1.126
     - 41,479
     - not routed
     -
     - ``floorplan_48.rst``
   * - 48% cross, unit bounds, map bus change, channels 40% open
     - 2d9262d
     - global route
     - -7.833 before repair
     - -93.189 before repair
     - -0.167 before repair
     - 131,833 after the first pass
     - not routed
     -
     - ``floorplan_48.rst``
   * - AHB read path, logic alone and on the strips placement
     - 3807a95
     - synthesis; repaired placement of the strips trial
     - +6.139 (no wire, func SDC); +0.651 (placement estimate, flow SDC)
     -
     -
     - not routed
     - not routed
     - 436,697.6
     - ``ahb_read_path.rst``
   * - 35%, current RTL and flow (run C, fitted layer RC)
     - 2692b13
     - global route
     - -0.933 (-6.784 before repair); +0.232 after the tree
     - -1.599
     - -0.004
     - 237
     - not routed
     -
     - ``grt_35.rst``
   * - 35%, clk_core pin under the tree's root (run D)
     - a3bf103
     - global route
     - -0.369 (-5.135 before repair); +0.063 after the tree
     - -0.386
     - -0.028
     - 145
     - not routed
     -
     - ``grt_35.rst``
   * - 35%, full run of the current flow with committed defaults (run E)
     - 9f17422
     - detailed route (clean after 30 passes); stopped in the router's passes after the
       antenna repair
     - -0.072 extracted on the clean route before any ECO round; +0.015 at global route
     - -0.072 extracted
     - +0.013 extracted
     - 136
     - 0 on the clean route; 1,219 when stopped
     -
     - ``run_e.rst``
   * - Data-pin edges of the banks moved to mid-gcell (trial on run E's flow)
     - 9f17422 and a floorplan change not taken
     - global route
     - +0.112 (-0.464 before repair); +0.044 after the tree
     - 0
     - +0.029
     - 178
     - not routed
     -
     - ``run_e.rst``
   * - Antenna repair with one iteration on run E's clean route (trial)
     - 9f17422, taken in 4f3f449
     - four router passes after the repair
     -
     -
     -
     -
     - 4,166 after the first pass, 336 after the fourth
     -
     - ``run_e.rst``
   * - Pins three tracks apart and clear of the strips' corners, pair shift of the edge trial
       (overflow run 1)
     - 02fa380
     - global route
     - +0.276 (-3.386 before repair); +0.041 after the tree
     - 0
     - +0.032
     - 51
     - not routed
     -
     - ``grt_overflow.rst``
   * - Write gaps of seven gcells from the east channel, partial blockage at the AHB end
       (overflow run 2)
     - 845d4a9
     - global route
     - +0.292 (-1.173 before repair); +0.187 after the tree
     - 0
     - -0.010
     - 31
     - not routed
     -
     - ``grt_overflow.rst``
   * - Clock tree targets, late gates fed from higher in the tree (run E's placement)
     - fb9d494
     - global route
     - +0.148 (-5.462 before repair); +0.051 after the tree
     - 0
     - +0.022
     - 153
     - not routed
     -
     - ``clock_targets.rst``
   * - Clock tree targets, early port registers from 0.15 ns (run E's placement)
     - 00b32eb
     - global route
     - -0.549 (one path, -4.131 before repair); +0.051 after the tree
     - -0.549
     - +0.036
     - 131
     - not routed
     -
     - ``clock_targets.rst``
   * - Run F, ``make signoff`` with the committed defaults
     - 80ab256
     - route stage, stopped in the router's first pass after the antenna repair
     - as run E up to global route
     -
     -
     - 136
     - 0 after 30 passes; 11,351 after the repair
     -
     - ``run_f.rst``
   * - ECO round on the rehearsal's route, incremental global route without and with
       ``-allow_congestion``
     - c3d1f9b, 653335c
     - first router passes of the round
     -
     -
     -
     -
     - 8,838, 3,987, 3,630; with the flag 5,152, 814, 615
     -
     - ``run_f.rst``
   * - Rehearsal: route and ECO stages of ecc2257 on run E's clean route, hand-off, sign-off
     - ecc2257, 92190c6
     - sign-off run: SIGNOFF FAIL on stale rows, then SIGNOFF OPEN
     - +0.185 (extracted, ss)
     - 0
     - +0.005 (ff)
     - 136 (run E's)
     - 0; DRC and LVS clean
     - 624,490
     - ``run_f.rst``
   * - Slew census of the rehearsal's databases: data nets by origin of their length, clock
       leaves at tt (no new run)
     - 92190c6
     - analysis of the rehearsal's global route, route and ECO databases
     -
     -
     -
     - 149 nets over twice their half-perimeter (run E's global route)
     -
     -
     - ``electrical.rst``
   * - Rehearsal's global-route estimate in a new session, without and with the pins'
       routed gcells restored
     - 45ecde0, 62873bf
     - global route (run E's database), estimate only
     - +0.237, then +0.015 (stage: +0.015)
     - 0
     - +0.030 (with the gcells)
     - 136 (run E's)
     -
     -
     - ``grt_estimate.rst``
   * - Clock leaves, leaf nets cut at 0.120 pF or 0.21 ns at ss (run 1, run E's placement)
     - b34cfe7
     - global route
     - +0.034 (-1.567 before repair); +0.346 after the tree
     - 0
     - +0.013
     - 133
     - not routed
     -
     - ``clock_leaves.rst``
   * - Clock leaves, with leaf buffers moved to their sinks and a last cut after the repairs
       (run 2, run E's placement)
     - a3530e3
     - global route
     - +0.044 (-3.340 before repair); +0.293 after the tree
     - 0
     - -0.010 (one scan path)
     - 44
     - not routed
     -
     - ``clock_leaves.rst``
   * - Edge margin of 13.8 um beyond the rows (edge detours run 1)
     - 051371b
     - global route
     - +0.042 (-4.911 before repair); +0.336 after the tree
     - 0
     - +0.026
     - 111
     - not routed
     -
     - ``edge_detours.rst``
   * - Edge margin of three rows (edge detours run 2)
     - 6624f63
     - global route
     - -0.440 (-5.342 before repair); -0.025 after the tree
     - -1.931
     - -0.001
     - 137
     - not routed
     -
     - ``edge_detours.rst``
   * - Run G, ``make signoff`` of 45ecde0 from a clean checkout
     - 45ecde0
     - route stage: first detailed route clean, stopped in the antenna session
     - -0.435 at global route (+0.441 placed, +0.227 after the tree)
     - -0.561
     - -0.104
     - 121
     - 0 after 47 passes (5 h 3 min); 142 antenna nets
     -
     - ``run_g.rst``
   * - Flow after run G at global route on run G's placement, and with ``EDGE_MARGIN=13.6``
       from the floorplan
     - next flow (merged after 78365af)
     - global route
     - +0.021; -0.008 with the margin
     - 0; -0.008
     - +0.005; -0.026
     - 58; 49
     - not routed
     -
     - ``next_flow.rst``
   * - Tree targets run 1: far gate groups at the gate pins, late leaves (run G's placement)
     - 947475e (not in the flow)
     - global route
     - +0.057 (-4.826 before repair); +0.350 after the tree
     - 0
     - -0.006 (one scan path)
     - 48
     - not routed
     -
     - ``tree_targets.rst``
   * - Tree targets run 2: late leaves shared out by load, gate roots, leaves at 85 and 90% of
       the bounds (run G's placement)
     - 99baaf9 (not in the flow)
     - global route
     - -0.092 (-2.938 before repair); +0.350 after the tree
     - -0.092
     - +0.031
     - 61
     - not routed
     -
     - ``tree_targets.rst``
   * - Tree targets run 3: run 2 without the gate roots and the tighter merge bounds (run G's
       placement)
     - 007d35a (not in the flow)
     - tree stage, aborted in the late leaves (failed assertion), where run 2 went on
     -
     -
     -
     -
     - not routed
     -
     - ``tree_targets.rst``
   * - Band mouth without the first two straps, current flow from the floorplan
     - e1cbca1 with 954058d (not in the flow)
     - first detailed route, stopped after pass 12
     - +0.126
     - 0
     - +0.018
     - 63
     - 1,363 after pass 12 (run H: 688)
     -
     - ``band_mouth.rst``
   * - Global-route reserves of 0.6, 0.45, 0.1, 0.1 (A1) and 0.6, 0.45, 0.2, 0.15 (A2) on met1 to
       met4, on the tree stage's database of the current flow
     - 491e8fd with the reserves changed (not in the flow)
     - global route
     - -0.342; -0.100
     - -0.474; -0.100
     - -0.031; -0.064
     - 142; 421
     - not routed
     -
     - ``grt_adjustments.rst``
   * - Run H, ``make signoff`` of 491e8fd from a clean checkout
     - 491e8fd
     - first detailed route, stopped after 21 passes
     - +0.021 at global route (+0.394 placed, +0.341 after the tree)
     - 0
     - +0.005
     - 58
     - 119 after 21 passes (3 h 29 min), stopped
     -
     - ``run_h.rst``
   * - Mouth corner keep-outs, stages 5 to 9 from run H's ``4_scan.odb``
     - 99eaa55
     - route stage: iteration limit (62 passes, 2 h 33 min) with 12 violations on four nets across macros
     - +0.358 at global route (+0.205 placed, +0.453 after the tree)
     - 0
     - +0.022
     - 70
     - 935 after pass 10 (run H: 1,890), 12 at the end; 145 antenna nets, not repaired
     -
     - ``mouth_corners.rst``
   * - Run I, ``make signoff`` of e0c0071 (the keep-outs) from a clean checkout
     - e0c0071
     - global route, then stopped (its route would have repeated the trial's)
     - +0.358 (the trial's databases, byte for byte)
     - 0
     - +0.022
     - 70
     - not routed
     -
     - ``mouth_corners.rst``
   * - Keep-outs and macro crossings guided before the router, route stage on the keep-out
       trial's ``8_grt.odb``
     - 7acc6d8
     - route stage: first detailed route clean, antenna session stopped on DRT-1231
     - +0.358 at global route (the trial's)
     - 0
     - +0.022
     - 70
     - 0 after 33 passes (1 h 12 min); 143 antenna nets, 247 diodes
     -
     - ``mouth_corners.rst``
   * - Antenna session of 262002e on that clean route (repair, then the router on the 163
       repaired nets)
     - 262002e
     - antenna session: stalled at 3,004 violations from pass 19 to 64
     - +0.358 at global route (the trial's)
     - 0
     - +0.022
     - 70
     - 3,004 after 64 passes; 7 antenna nets
     -
     - ``antenna_session.rst``
   * - The same with the repaired nets' old guides kept
     - 262002e with the guides kept (not in the flow)
     - antenna session: stopped after 23 passes
     - as above
     - 0
     - +0.022
     - 70
     - 2,693 after 23 passes
     -
     - ``antenna_session.rst``
   * - Repair, then the whole design routed again from its guides
     - 3715775
     - antenna session to its end
     - as above
     - 0
     - +0.022
     - 70
     - 0 after 43 passes; 95 antenna nets, 4 of them among the 143
     -
     - ``antenna_session.rst``
   * - On the stalled route, the 1,390 nets named by its violations rerouted
     - trial script (the clear step of the current flow does the same)
     - one router run
     - as above
     - 0
     - +0.022
     - 70
     - 0 after 24 passes (21,019 after the first); 31 antenna nets
     -
     - ``antenna_session.rst``
   * - Run J, ``make signoff`` of 0c5129f from a clean checkout
     - 0c5129f
     - first detailed route, stopped in pass 16
     - +0.358 at global route (+0.205 placed, +0.453 after the tree); run I's databases
     - 0
     - +0.022
     - 70
     - 76 after pass 15, the keep-out trial's counts pass for pass
     -
     - ``antenna_session.rst``
   * - Run K, ``make signoff`` of 3715775 in run J's folder (stages up to global route kept by
       their stamps)
     - 3715775
     - antenna session's full reroute, stopped after 8 passes
     - +0.358 at global route (run J's databases)
     - 0
     - +0.022
     - 70
     - first route 0 after 33 passes (the trial's database byte for byte); 143 antenna nets
     -
     - ``antenna_session.rst``
   * - Antenna session of 80cc8b1 on the keep-out trial's clean route: the clearing round in the
       session that had stalled
     - 80cc8b1
     - antenna session, stopped in the clearing round
     - as above
     - 0
     - +0.022
     - 70
     - 3,524 after 8 passes of the clearing round (24,085 after the first)
     -
     - ``antenna_session.rst``
   * - The current flow's antenna steps from the clear step on, on the stalled route from disk
     - 0c33790
     - route stage's clear and finish steps
     - as above
     - 0
     - +0.022
     - 70
     - 0 after 24 passes of the clear step; 31 antenna nets
     -
     - ``antenna_session.rst``
   * - Run L, ``make signoff`` of 74ea500 from a clean checkout
     - 74ea500
     - sign-off (finished, 4 h 53 min)
     - **-1.377** extracted (global route +0.358)
     - -2.739
     - +0.010 (ff, extracted)
     - 70
     - 0 router violations, DRC and LVS clean, no antenna net
     - 627,747
     - ``run_l.rst``
   * - Run M, ``make signoff`` of 144d4c1 (map-in change) from a clean checkout
     - 144d4c1
     - first detailed route, stopped after 43 passes
     - -0.188 at global route (one endpoint)
     - -0.188
     - +0.014
     - 68
     - first route 12 after 43 passes (stopped)
     - 
     - ``run_m.rst``
   * - Unit bounds on run M's netlist, to global route
     - 144d4c1 with ``UNIT_BOUNDS=1``
     - global route
     - +0.353 at global route
     - 0
     - -0.035
     - 62
     - 
     - 
     - ``run_m.rst``
   * - Run N, layout of e5e0e29 (second map-in change, route stage in two stages)
     - e5e0e29
     - sign-off (finished, 4 h 52 min)
     - **-0.487** extracted (global route -0.462)
     - -0.487
     - +0.022 (ff, extracted)
     - 76
     - 0 router violations, DRC and LVS clean, no antenna net
     - 630,800
     - ``run_n.rst``
   * - Run O, layout of 575167e (setup margins, diode-only antenna repair at global route, clock-leaf cut in the ECO stage)
     - 575167e
     - sign-off (finished, make signoff 16:08 to 20:47)
     - +0.154 extracted (tree +0.565, global route +0.329)
     - 0
     - **-0.006** (ff, extracted)
     - 102
     - 0 router violations, DRC and LVS clean, 1 antenna net
     - 631,970
     - ``run_o.rst``
