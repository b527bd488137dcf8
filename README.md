# arlberg-mtd

`mtd` is the moving-target detector of a surface-radar processor: a windowed 16-point
Doppler FFT on two frequency-diversity channels, non-coherent channel sum, 16-bit log
power, and a clutter-map CFAR with notch. The clutter map is averaged scan to scan and
held in eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros. The block is one flat level in
sky130hd at 80 MHz, with an AHB-Lite register slave on a 50 MHz fabric clock.

![routed layout](runs/layout_rehearsal.png)

The picture is the rehearsal's final layout after the ECO stage, with fill (runs/run_f.rst):
the west region with input stage, windows, FFTs, map links and AHB slave, the two SRAM strips
with the macro registers in the gaps, and the middle band with power, log, detect and map
control. Run E's clean route is in `runs/layout_run_e.png` and the last clean route of an
older flow in `runs/layout.png` (e787183).

## Status

The design is **not signed off**, and **release 1.0 is not declared**: no `make signoff` run
has yet finished, so no run has shown that a clean checkout rebuilds the figures below.

**Runs G to K** were `make signoff` from clean checkouts: a new clone, an empty build folder
and the committed defaults. None has finished.

- Run G (commit 45ecde0, runs/run_g.rst) reached global route with setup -0.435 ns, and its
  first detailed route ended clean after 47 passes and 5 h 3 min; stopped in the antenna
  session.
- Run H (commit 491e8fd, runs/run_h.rst) repeated the flow's databases up to global route byte
  for byte from another folder (setup +0.021 ns, hold +0.005 ns, overflow 58); its router took
  13 to 21 minutes a pass at the band's north-west corner and was stopped after 21 passes with
  119 violations.
- Runs I and J (commits e0c0071 and 0c5129f, with the mouth corner keep-outs) repeated the
  keep-out trial's databases up to global route byte for byte: setup +0.358 ns, hold +0.022 ns,
  overflow 70. Run J also repeated the trial's first detailed route, pass for pass, at 14
  threads against the trial's 12, and was stopped in it once the antenna session after that
  route was found to stall (below).
- Run K (commit 3715775) continued in run J's folder, where the content stamps kept synthesis
  and the stages up to global route, since their inputs had not changed. Its first detailed
  route was clean after 33 passes, its database byte for byte the trial's. It was stopped in
  the antenna session's second route, after the trial of that session below.

**Antenna session** (runs/antenna_session.rst). After the clean first route 143 nets are over
the antenna ratio. The session of commit 262002e gave them diodes and let the router route the
163 repaired nets between the other nets' wires: it stalled at 3,004 violations from pass 19 to
64, nearly all on the repaired nets, and with the nets' old guides kept it stalled at 2,693.
Commit 3715775 routed the whole design again after the repair instead. On the trial's route
that ended clean after 43 passes, but with 95 other nets over the ratio, 4 of them among the
143: a full reroute does not converge on antennas either. On the stalled route, the 1,390 nets
that the violations named were rerouted too, and the route was clean after 24 passes with 31
nets over the ratio. The current commit's antenna session clears a stall so, each round in a
session of its own: run on that stalled route from disk, its clear and finish steps ended clean
with 31 nets over the ratio for the ECO stage, whose antenna rounds have not been run on it.

The routed figures below therefore remain those of the **rehearsal** (runs/run_f.rst): run
E's clean route taken through the route stage's antenna repair and the ECO stage of commit
ecc2257, then the hand-off views, the signoff command and the own checks. The rehearsal's
sign-off run read **SIGNOFF OPEN** (26 checks passed; open: clocks, electrical, goals,
record).

RTL freeze is declared at commit 94751ae. One change has followed, with its reason from the
global-route census of the 35% route: one chained read bus per SRAM set and a write register
on the map update path (commit 423ac07, merged in 87be004; plan, sections Clutter map and
RTL freeze). The outline fixed at the freeze from 48% utilization did not route on met1 to
met4, nor did four further floorplans at 48% (runs/floorplan_48.rst), so the outline stays at
35%: core 2178.10 x 1700.00 um and die 2189.14 x 1710.88 um (3,745,400 um², 12.0% more than
the frozen outline). **The requirements' 48% utilization is not met.**

## Targets and results

Misses are in bold. The rehearsal's figures come from its sign-off run and from the own
checks on its final database; its stages up to global route are run E's (commit 9f17422).
Run K's come from its stage reports, which up to global route are run J's (the same databases
as run I's and the keep-out trial's), and from its router log; runs G and H are in their records.

| Target | Limit | Rehearsal (route and ECO of ecc2257 on run E's route) | Run K (`make signoff` of 3715775, stopped in the antenna session's second route) | Source |
| --- | --- | --- | --- | --- |
| Throughput | 16 cycles per range cell | 16 (signoff bench) | not reached | signoff bench, workload run |
| Latency, last sample to last report | 36 cycles | 32 (signoff bench) | not reached | same |
| Cells | about 37,000 (planned) | **54,635** at FFT_WIDTH 16 | the same netlist | `make synth` |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | not reached | signoff mutants |
| Coverage (in CI from RTL freeze) | 90% of lines and branches | 99.3%, 98.5% | not reached | signoff coverage |
| Final netlist against the RTL | proved | PASS (182 of 30,230 points on random runs) | not reached | signoff rtl |
| Control outputs known after reset (Icarus, four-state) | no x or z | PASS | not reached | `make fourstate` |
| Scan shift through all eight chains | every bit | PASS | not reached | `make scan-sim` on the routed database |
| Cells on the approved lists | only those | PASS | not reached | `make check-cells` on the routed database |
| Utilization (cells over core less macros) | 48% | **34.8%, not met** | **the 35% floorplan, not met** (not measured in run K) | `make check-floorplan` (plan target 35%) |
| Die area (goal of the frozen outline) | 3,345,000 um² | **3,745,400 um²** | **the same** | signoff goals |
| Region density before the clock tree | 72% west and band, 60% elsewhere | 50.8% west, 47.3% band | not read | `make check-floorplan` |
| Placed setup WNS (ss, scan, OCV, uncertainty) | +1.05 ns (written margins) | **+0.437 ns** (run E's stage) | **+0.205 ns** (stage report) | `make stage-margins` |
| Clock-tree setup WNS | +0.55 ns | **+0.063 ns** (run E's stage) | **+0.453 ns** (stage report) | same |
| Global-route setup WNS | +0.25 ns | **+0.015 ns** (run E's stage) | +0.358 ns (stage report; hold +0.022 ns) | same |
| Stage margins (placement, tree, global route) | 0.50, 0.30, 0.25 ns | **0.374, 0.048, -0.170 ns** | not reached | same |
| Global-route overflow | 0 | **136** (run E's stage) | **70** | `make check-grt` |
| Correlation, 1,000 worst paths | 5% mean error, 250 ps on WNS | 3.59%, 0.169 ns | not reached | `make correlation` |
| Detailed route | no violation | 0 | 0 after the first route's 33 passes; the antenna session's second route stopped | signoff routing |
| Antennas | none | none | **143 nets over the ratio after the first route**; repair not finished | signoff antenna |
| Setup and hold, extracted, both modes, every corner | not negative | met (setup +0.185 ns at ss, hold +0.005 ns at ff) | not reached | signoff slack |
| Port skew at ss | 0.5 ns clk_core, 0.6 ns hclk | 0.436 ns, 0.367 ns | not reached | signoff clocks |
| Clock-pin slew at tt | 150 ps | **250.4 ps, 119 of 9,704 pins over** | not reached (at global route 46 clock pins over the tree stage's 0.21 ns bound at ss, by estimate) | signoff clocks |
| Slew and capacitance | Liberty and 1.2 ns | **303 and 3 pins over at ss** (170 and 1 at tt, 48 and 1 at ff) | not reached | signoff electrical |
| Static IR drop, 6 mW per macro | 3% per rail | 0.86% (146.5 mW) | not reached | signoff power, ir |
| Clock tree, own targets (plan, section Clock tree) | 4.5 ns latest, 1.0 ns skew, groups 0.5 or 0.6 ns | **5.045 ns, 1.311 ns; gates 0.978, burst 0.543, scan 0.782, AHB 0.657 ns at ss**; all met at ff | not reached | `make check-clock-tree` |
| DRC | clean | clean | not reached | signoff drc |
| LVS | clean | clean | not reached | signoff lvs |

## Flow after runs G to K

Two changes were made after run G and judged at global route on its placement
(runs/next_flow.rst), and are in the flow of the current commit:

- The repair and tree stages leave out `optimize_mirroring`. From two folders the repair,
  tree and global-route stages then gave the same databases.
- The tree stage holds each leaf net to 0.120 pF or 0.21 ns at ss, where a clkbuf_16 still
  reaches 150 ps at tt, by cutting heavy leaves into sibling leaves fed from the same net
  and by moving far leaf buffers to their sinks (runs/clock_leaves.rst). At global route 15
  clock pins remain over 0.21 ns at ss, against about 200 on run E's route.

With both, global route on run G's placement ends at setup +0.021 ns, hold +0.005 ns and 58
tracks of overflow, with 142 nets over twice their half-perimeter (run G: -0.435 ns,
-0.104 ns, 121 and 134). The floorplan stage also has an `EDGE_MARGIN` setting, off by
default, that widens the die beyond the rows at the north and south edges for wiring
(runs/edge_detours.rst). With 13.6 um it cut the edge-channel detours but made the tree and
both slacks worse, so it stays off. The correlation check and the layer RC fit now read the
global-route estimate as the stage made it (runs/grt_estimate.rst).

After run H, the placement stage keeps two boxes free of cells in every placement: at the
first macro of each strip, 35 um west and 55 um east of its west edge and 45 um into the
band beyond the halo, laid as blockages a row and cut at the taps (runs/mouth_corners.rst).
Run H's router had spent its longest passes at the north one, where the west region's
wiring turns round `u_sram_s0_b0` into the band's full top rows, and where cells and repair
buffers had filled the placement stage's smaller corner keep-outs again. The route stage
writes the router's violations after every pass (`9_route_drc.rpt-N.rpt`), so that such a
place can be read while it runs. With the keep-outs, the route's last violations were on four
nets that global route had left with guides across two macros; the route stage now lays such
nets' guides around the macros before the router's first pass, with the ECO stage's
procedure (`flow/pnr/macro_crossings.tcl`), and stops if one still crosses.
The antenna session's router run after the diodes retries on DRT-1231 (a pin without access
point) as the ECO stage's runs do (`flow/pnr/router_runs.tcl`).

After runs J and K, the route stage's antenna session runs as steps, each a session of its own
from the database on disk (runs/antenna_session.rst): the repair step gives the nets over the
ratio diodes and routes them again; while the router leaves violations, up to three clear steps
take the wires off the nets that the violations name and route again; the finish step adds the
fill. On the keep-out trial's clean route the repair step's route of the 163 repaired nets had
stalled at 3,004 violations, and one clearing round from the database on disk took it from
21,019 after its first pass to none after its 24th, with 31 nets over the ratio left for the ECO
stage. The current flow's clear and finish steps, run on that stalled route from disk, gave
the same counts and wrote the stage clean with 31 antenna nets (commit 0c33790).

## Open

- Release 1.0 is not declared. The design is not signed off, and no `make signoff` run has
  finished, so none has shown that a clean checkout reproduces the figures above, which the
  release note is to name.
- A `make signoff` that finishes. Runs G to K were stopped in their route stages. Run H's
  router took 13 to 21 minutes a pass at the band's north-west corner; with the mouth corner
  keep-outs and the macro crossings guided first, the first detailed route is clean after 33
  passes (runs J and K, about 1 h 30 min at 14 threads). The antenna session after it stalled
  (3,004 violations) when it routed the 163 repaired nets alone, and a full reroute ended clean
  with 95 new antenna nets (runs/antenna_session.rst). The current commit clears stalls by
  rerouting the nets that the violations name, from the database on disk; on
  the stalled route its steps ended clean with 31 antenna nets for the ECO stage, whose antenna
  rounds route only the repaired nets in its own session and have not been run on this route.
  Stages up to global route take about 20 minutes, the first detailed route about 1 h 30 min,
  the antenna session about an hour (its repair step's route about 25 minutes, a clear step
  about 35), the ECO stage about an hour and the sign-off run about 30 minutes. A `make signoff` of the current commit from a clean
  checkout is the next run.
- Reproducibility: the current flow's stage databases from placement to global route were
  the same from two folders (runs I and J against the keep-out trial), and so was the first
  detailed route (run K against the trial, at 14 and 12 threads). The antenna session and the
  ECO stage have not been tried from two folders.
- Slew and capacitance (row `mtd:electrical`): 303 pins over 1.2 ns at ss on the rehearsal,
  on 30 nets. Eighteen of them, with 231 of the pins, were laid by global route at 2 to 5
  times their half-perimeter, from the north strip's gaps and edge channel down a gap, along
  the band and back; nine more were lengthened or made by the ECO rounds' incremental routes
  (runs/electrical.rst). The slew repair finds such a net but sizes its fix on its own
  Steiner estimate, so the fix belongs to the floorplan and the placement repair's buffer
  trees, not to the ECO stage. A wiring margin at the north and south edges cut the edge
  channel's detours at global route but not the gap-to-gap ones (runs/edge_detours.rst).
- Clock-pin slew at tt (row `mtd:clocks`): 119 of 9,704 clock pins over 150 ps on the
  rehearsal, worst 250.4 ps, all on 15 leaf nets of clkbuf_16. The leaf load step leaves 15
  clock pins over the ss bound at global route on run H and none over 150 ps at tt by
  estimate (runs/clock_leaves.rst); with the mouth corner keep-outs 46 pins on four leaf
  nets were over the ss bound at global route, the worst a 0.167 pF leaf at 0.276 ns
  (runs/mouth_corners.rst). The leaf nets are held to their bound on the placement
  estimate, and global route lengthens some. Port skew passes on the rehearsal (0.436 ns at
  ss).
- The clock tree's own targets (row `clock_tree`): the rehearsal misses at ss the latest
  `clk_core` arrival (5.045 ns against 4.5), the register skew (1.311 ns against 1.0), the
  gates (0.978 ns) and the burst, scan and AHB port groups (0.543, 0.782 and 0.657 ns). A
  tree change on run E's placement (commits fb9d494 and 00b32eb, runs/clock_targets.rst)
  brought the latest arrival to about 4.37 ns and the skew to 0.83 ns at global route, with
  the gates worse (1.27 ns); it is not in the flow and has not been routed. On the current
  flow, three further tree stages (far gate groups judged at the gate pins, late leaves moved
  up a level) reached at best 4.683 ns latest and 1.051 ns spread at global route, against
  4.724 and 1.092 ns, with more clock pins over the leaf bound and a hold miss, and one
  stopped on an assertion in the tool (runs/tree_targets.rst). None is in the flow.
- Global-route overflow: 136 tracks on run E and the rehearsal, 121 on run G, 58 on run H
  and 70 with the mouth corner keep-outs, so `make check-grt` fails.
  Pin edges off the macro-filled gcells, pins three tracks apart, write gaps of seven gcells
  and a partial blockage at the AHB end (commits 02fa380 and 845d4a9, runs/grt_overflow.rst)
  left 31 tracks at global route, 4 of them over north gap 3's budget. Not in the flow.
- The AHB read path from `ahb_haddr` to `ahb_hrdata`: 2.97 ns of logic after its 10 ns
  input delay, but about 4.2 ns of wire on the 48% strips placement, most of it in the
  address fan-out into the register file. The tree stage of that trial ended at -0.060 ns
  on it (design review R3-10, runs/ahb_read_path.rst). The AHB slave's placement near its
  pins is the fix to try; zero wait states leave no room in the RTL. On run E's clean route at
  35%, extracted, the path has +0.744 ns.
- The requirements' 48% utilization. The first 48% and 42% floorplans did not route
  (runs/route_capacity.rst). Four more at 48%, the strips and a cross with a central column,
  with unit bounds, with and without the map bus change and one with open channels, all
  ended global route with 41,479 tracks of overflow or more (runs/floorplan_48.rst). Their
  cuts stayed under their tracks; the overflow lies inside logic regions near 70% full,
  since the macros and their channels take about 78% of the core at 48%. With the map bus
  change, 48% also gives a die of 3,356,800 um2, above the frozen outline's 3,345,000.
  Meeting 48% needs less wiring inside the AHB register file, the FFTs and the windows, or
  signals on met5.
- The fitted layer RC (`flow/tech/layer_rc.tcl`, `make layer-rc`) is read by placement,
  repair, the clock tree, global route and the ECO stage from commit f32eb24. It is fitted
  to run A's global-route guides, weighted by net, with the kit's via resistances restored
  in extraction (runs/layer_rc.rst). Run E's stages read it, and on the rehearsal the
  stage margins are met. The fit from the rehearsal's layout moves the values by up to 12%
  and matches the extraction about as well (runs/grt_estimate.rst). It is kept in runs/ and
  is not read by the flow, since every stage from placement on would have to run again.
  The fit from run A's guides was made before the missing routes below were found, and may
  have met them too.
- Correlation: `make correlation` and `make layer-rc` now estimate from a copy of
  `8_grt.odb` whose pins sit in the gcells where the router reached them. In a new session
  OpenROAD placed 2,757 pins that cross a gcell edge off their route (EST-0026). The copy is
  kept only when its estimate gives the stage's own summary figures, and a pin or net
  without a route fails the checks. On the rehearsal the check passes with 3.59% and
  0.169 ns, on the stage's own WNS of +0.015 ns (runs/grt_estimate.rst). Run E's
  clean-route figures were made before the fix.
- The locked limits hold the frozen outline as a goal (die area at most 3,345,000 um2). The
  35% outline misses it (row `mtd:goals:die_area_um2`).
- From the review of the changed plan (doc/design_review.rst): the tree targets that the
  stage does not enforce (R3-6) are still missed. The map-out port paths (R3-5), the
  port-skew reference (R3-7) and the macro clock taps on the half-cycle read path (R3-9)
  passed sign-off on the rehearsal.
- Mutants that survive the testbench: the guard that stops the configuration sender while
  the core is in reset (`mtd_cfg_cdc`), the snapshot capture moment, the first stage reset of
  the core reset synchronizer, the skid flag's reset, the preset fill level's source, and
  the AHB address-phase term on `hreadyout`. The bench's `reset_sweep` run asserts the core
  reset at each of 19 hclk cycles of a configuration word's handshake, at the minimum reset
  length, and the first mutant still survives at the specification's clocks; a scratch run
  caught it only with an hclk period of 21.6 ns or more. doc/verification.rst, section
  Mutants that no run can show, gives the reason for each survivor.
- The SDC sets no clock-path slew limit of its own, so no clock-path slew script is needed.

## Closed in the last runs

- On the rehearsal (runs/run_f.rst) sign-off passes routing, DRC, LVS and antennas, setup
  and hold in both modes at every corner (setup +0.185 ns at ss, hold +0.005 ns at ff) and
  port skew (0.436 ns at ss), and the own checks pass stage margins, scan shift, approved
  cells, four-state reset and the IR feed points. The rows `mtd:slack`, `mtd:routing`,
  `mtd:lvs`, `mtd:antenna` and `stage_margins` are removed. The hand-off views were built from its final database and each read back
  (pins and timing with extracted SPEF at every corner).

- The bench judges each counter snapshot by the core's state at the `SNAPSHOT` write, as the
  interface document's Registers section states; its old bound failed `core_reset` from seed
  3 on the changed RTL. New checks in `maplink`, `short` and `core_reset` cover the plan
  review's cases R3-2 and R3-14 to R3-17, and each fails on a mutant. The interface document
  states map-out's rate and the shortest burst that keeps 16 cycles per range cell (L + 3
  range cells, measured). Bench 16 of 16, mutants and coverage pass (commit 2692b13).

- A restart, or ENABLE low, before a processed column's map-out has started drops that
  column with its header. The interface document (section Columns, sets and map restarts)
  states it, the reference model follows the RTL, and the case `restart_held` lands a
  restart there (commit 1f636ce; bench 16 of 16).

- Global-route overflow and detours: global route runs CUGR with the least-slack tenth of the
  nets first; overflow 0 against 785, and `make check-grt` passes (design review F-7,
  runs/cugr.rst, run A of runs/eco_round.rst). Its detailed route needs 1 h 45 min against
  about 40 minutes and leaves a few violations for the ECO stage's further passes.

- SRAM pin access: the kit's LEF obstructs met3 and met4 from 0.62 um inside the pin edges,
  where the macro's GDS holds nothing but the pins up to 1.36 um. The flow's run-time LEF cuts
  those obstructions back to 1.36 um and obstructs met3 over the macro inside it; the 799 router
  violations at the pins and the net across `u_sram_s0_b0` are gone (design review F-4).
- Clock-pin slew: far sinks of the clock tree get a buffer among them, fed by a repeater from
  one level up (F-5).
- Nets that global route lays across a macro are guided around it in the ECO stage (F-6), and
  the ECO stage repeats its round while setup, hold, slew, antennas or a crossing fail.

## SRAM views

The flow reads run-time copies of the SRAM macro's Liberty and LEF, generated by
`flow/tech/make_setup.py` from the installed kit. The Liberty copy drops the 0.04 ns
transition limit on the address and mask buses, which no cell meets (the SDC's 1.2 ns
applies instead). The LEF copy adds an antenna gate area to each input pin, so that the flow
repairs antennas on nets into the macros, and describes the pin edges as the macro's GDS has
them, so that the router reaches the pins. The integrator receives the block's own views,
in which the macros are internal; doc/integration.rst, section SRAM views, gives each change
and its reason.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `mtd` |
| `tb/` | top-level testbench, twelve runs |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated cases (stimulus and expected output) |
| `tests/fourstate/`, `tests/scan/` | four-state reset simulation, scan shift simulation |
| `flow/` | technology set-up, synthesis, SDC by mode, floorplan to route and ECO, hand-off views |
| `scripts/` | own checks: floorplan, approved cells, layer RC fit, correlation, stage margins, IR feed points |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | plan, interface, integration notes, verification plan, review table |
| `runs/` | run table and records |

## Use

```
make ci          # the CI test: model check, signoff lock/design/bench/mutants/coverage,
                 # four-state reset simulation, SDC check, placement,
                 # floorplan check, signoff --early
make synth       # ORFS synthesis into build/synth/mtd.v
make place       # own stages from floorplan to repaired placement in build/pnr
make final       # clock tree, global route, detailed route, ECO (ROUTE_ITERATIONS bounds the
                 # router's passes, ECO_ROUNDS the ECO rounds, 2 unless given; PORT_GROUPS=0
                 # leaves the port registers on the tree stage's balanced tree)
make grt census  # global route and its census of the nets at each cut (FLOORPLAN=strips or
                 # cross, UTILIZATION, UNIT_BOUNDS=1, CHANNEL_OPEN and EDGE_MARGIN set the
                 # floorplan trials)
make detours     # global-route guides against their pins' half-perimeter, by place
make check-grt   # the global route's overflow and track budgets
make layout-picture  # build/pnr/layout.png from the GDS
make gds         # build/pnr/mtd.gds
make handoff     # GDS, LEF, Liberty by corner, netlists, SPEF, SDC in build/handoff
make signoff     # all of the above, the signoff command and the project's own checks
```

`build/` may be a link to a cache folder. Every result is rebuilt from committed files.

## Tools

The project uses the machine's installed tools: `signoff` (the sign-off command),
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3.11 and GNU make. The only kit
is sky130A in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).
