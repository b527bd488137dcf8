# arlberg-mtd

`mtd` is the moving-target detector of a surface-radar processor: a windowed 16-point
Doppler FFT on two frequency-diversity channels, non-coherent channel sum, 16-bit log
power, and a clutter-map CFAR with notch. The clutter map is averaged scan to scan and
held in eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros. The block is one flat level in
sky130hd at 80 MHz, with an AHB-Lite register slave on a 50 MHz fabric clock.

![routed layout](runs/layout_run_e.png)

The picture is run E's clean detailed route, of the current netlist and of the flow of
9f17422, before its antenna repair and without fill (runs/run_e.rst): the west region with
input stage, windows, FFTs, map links and AHB slave, the two SRAM strips with the macro
registers in the gaps, and the middle band with power, log, detect and map control. The
last clean route of an older flow is in `runs/layout.png` (e787183).

## Status

RTL freeze is declared at commit 94751ae. One change has followed, with its reason from the
global-route census of the 35% route: one chained read bus per SRAM set and a write register
on the map update path (commit 423ac07, merged in 87be004; plan, sections Clutter map and
RTL freeze). The outline fixed at the freeze from 48% utilization did not route on met1 to
met4, nor did four further floorplans at 48% with unit bounds and the map bus change
(runs/floorplan_48.rst). The outline stays at 35%. For the current netlist the floorplan stage
derives core 2178.10 x 1700.00 um and die 2189.14 x 1710.88 um (3,745,400 um², 12.0% larger
than the frozen outline); the layouts below, of the netlist of 893fbf6, had core 2167.52 x
1700.00 um and die 2178.56 x 1710.88 um (plan, sections Floorplan, Floorplans at 48% and
Die). **The requirements' 48% utilization is not met.** The design is **not signed off**
and is **not a hand-off**.

Two layouts have had a whole sign-off run, both of the netlist of commit 893fbf6 and of
flows before the current one:

- **The last clean route**, of the flow of commit e787183: routed without violations, DRC,
  LVS, antenna and the router's check pass; setup misses by 0.710 ns at ss on 13 endpoints,
  port skew is 0.844 ns at ss against 0.5, and 246 pins are over the slew limit at ss. Its
  whole sign-off run after the pending rows were renewed read **SIGNOFF OPEN** (27 checks
  pass); `runs/signoff.csv` is its record, and `runs/layout.png` and `runs/sram_pins.rst` are of
  it.
- **Run A** (flow of be50e47; `runs/eco_round.rst`), made with `PNR_THREADS=4
  ROUTE_THREADS=14 ROUTE_ITERATIONS=20`: CUGR global route with overflow 0, and an ECO round
  whose router left 54 markers at the south-west corner of `u_sram_s0_b0`, so it repaired no
  antennas and ran no second round. One whole sign-off run, in both modes, read **SIGNOFF
  FAIL** (23 checks pass; failed: routing and lvs, one short at that corner; antenna, 129
  nets; record; open: slack -0.999 ns, clocks 0.963 ns port skew, electrical 200 slew pins at
  ss). With the pending rows renewed, a second run on the same databases read **SIGNOFF
  OPEN**.

The flow of commit 9f17422 has been run once from synthesis to a clean detailed route (**run E**, `make signoff` with the committed defaults `PNR_THREADS=4
ROUTE_THREADS=14 ROUTE_ITERATIONS=64 ECO_ROUNDS=2`; runs/run_e.rst). Since run A it reads
the fitted layer RC in every stage, builds the clock tree by plan (delay-buffer chains
removed, branches brought to the register mean, macro clock pins on register-tree leaves,
port-register groups on), keeps the macro corners free in placement, brings `clk_core` in
under the middle of the south edge, and repeats ECO rounds with wire estimates for the nets
they change and antenna repair in every round (plan, section Clock tree;
runs/clock_tree_plan.rst). Run E ended global route with setup +0.015 ns and 136 tracks of
overflow (`make check-grt` fails), 73 of them along bank 2's data-pin edge, which lies 0.1 um
past a gcell boundary. Its router reached zero violations after 30 passes in 2 h 47 min, most
of it in passes held on one thread by one region. Extracted without an ECO round, that clean
route gave setup -0.072 ns at ss on one endpoint and hold +0.013 ns at ff. The route stage's
antenna repair then put 266 diodes on 148 nets and reopened 11,409 router violations, and
the run was stopped in the router's fourth pass after it (at 1,219), so run E has no ECO
round, hand-off views or sign-off run. On a copy of its clean route, the same repair with one
iteration in place of five reopened 4,166 violations instead of 11,409, and 336 after four
passes instead of 1,219, so the route stage and the ECO rounds repair antennas with one
iteration from commit 4f3f449. The stages up to global route are unchanged since run E, so
its figures up to there stand for the current flow; the changed route stage and the ECO
rounds have not run.

Figures by layout: the last clean route (flow of e787183) and run A (flow of be50e47), both
from the netlist of commit 893fbf6, and run E's clean route (flow and netlist of 9f17422,
before its antenna repair and without an ECO round), timed and checked with the project's
own scripts, since no sign-off run has been made on it. Bench, mutants, coverage, gate simulation,
equivalence, crossings and structure passed in both sign-off runs.

| Target | Limit | e787183 | Run E, 9f17422, clean route | Run A, be50e47 | Source |
| --- | --- | --- | --- | --- | --- |
| Throughput | 16 cycles per range cell | 16.000 | 16 (CI of 9f17422) | 16 | signoff bench, workload run |
| Latency, last sample to last report | 36 cycles | 32 | 32 (CI of 9f17422) | 32 | same |
| Cells | about 37,000 (planned) | 54,089 at FFT_WIDTH 16 | 54,635 at FFT_WIDTH 16 | same netlist | `make synth` |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | pass (CI of 9f17422) | pass | signoff mutants |
| Coverage (in CI from RTL freeze) | 90% of lines and branches | 99.3%, 98.5% | pass (CI of 9f17422) | pass | signoff coverage |
| Final netlist against the RTL | proved | PASS (214 of 29,720 points on random runs) | not run | PASS (219 of 29,720 on random runs) | signoff rtl |
| Control outputs known after reset (Icarus, four-state) | no x or z | PASS | PASS (CI of 9f17422) | PASS | `make fourstate` |
| Scan shift through all eight chains | every bit | PASS (9,536 flops) | not run | PASS | `make scan-sim` on the routed database |
| Cells on the approved lists | only those | PASS | not run | PASS | `make check-cells` on the routed database |
| Utilization (cells over core less macros) | 48% | **34.6%, not met** | **35.0%, not met** | 34.6% | `make check-floorplan` (plan target 35%) |
| Region density before the clock tree | 72% west and band, 60% elsewhere | 50.7% west, 46.2% band | not run | same | same |
| Placed setup WNS (ss, scan, OCV, uncertainty) | +1.05 ns (written margins) | +1.119 ns | +0.437 ns | +1.119 ns | `make stage-margins` |
| Clock-tree setup WNS | +0.55 ns | +1.001 ns | +0.063 ns | +0.980 ns | same |
| Global-route setup WNS | +0.25 ns | -0.524 ns | +0.015 ns | +0.182 ns | same |
| Global-route overflow | 0 | 785 | **136** | **0** | `make check-grt` |
| Detailed route | no violation | 0 | 0; **11,409** reopened by the antenna repair | **1 short** (54 router markers) | signoff routing |
| Setup and hold, extracted, every mode and corner | not negative | setup -0.710 ns (13 endpoints); hold met | setup **-0.072 ns** (1 endpoint), hold +0.013 ns, func only, OpenROAD, before any ECO | setup **-0.999 ns** (2 endpoints); hold -0.004 ns | signoff slack |
| Clock-pin slew at tt, port skew | 150 ps, 0.5 ns | met; 0.844 ns at ss, 0.505 at tt | not run | met; **0.963 ns** at ss, 0.565 at tt | signoff clocks |
| Slew and capacitance | Liberty and 1.2 ns | 246 and 4 pins over at ss | 595 and 12 over both corners (OpenSTA count) | 200 and 3 pins over at ss | signoff electrical |
| Antennas | none | none | **148 nets** | **129 nets** | signoff antenna |
| Static IR drop, 6 mW per macro | 3% per rail | 0.85% (146.7 mW) | not run | pass (147.5 mW) | signoff power, ir |
| Correlation, 1,000 worst paths | 5% mean error, 250 ps on WNS | 4.97%, 0.156 ns | 3.81%, **0.309 ns** | **6.22%, 1.045 ns** | `make correlation` |
| Stage margins | 0.50, 0.30, 0.25 ns | 0.118, 1.525, 0.156 ns | 0.374, 0.048, 0.087 ns | 0.139, **0.798, 1.181** ns | `make stage-margins` |
| DRC | clean | clean | not run | clean | signoff drc |
| LVS | clean | clean | not run | **1 short** | signoff lvs |

## Open

- An ECO round, hand-off views and a sign-off run of the current flow. Run E reached a clean
  route, and the route stage's antenna repair (266 diodes on 148 nets) reopened 11,409 router
  violations, so the next run needs an antenna repair that does not reopen the route, or its
  repair left to the ECO rounds (runs/run_e.rst).
- Router run time: run E's router spent 2 h of its 2 h 47 min in passes held on one thread
  by a box of 50 x 100 um inside the first channel's FFT at the band's west end (171 of the
  179 violations left after pass 13, met1 and met2). The cause is not found.
- Global-route overflow: run E ended global route with 136 tracks in 124 gcells, so `make
  check-grt` fails. 73 of them are met3 gcells along bank 2's data-pin edge, which lies 0.1
  um past a gcell boundary, so the pin band falls in gcells that the macro fills. Moving the
  banks to put their pin edges mid-gcell removed those, but the placement moved with them
  and the overflow rose to 178 elsewhere, so that change is not in the flow (runs/run_e.rst).
- The ECO stage on a route. Run A's router could not finish at the south-west corner of
  `u_sram_s0_b0` (54 markers, one real short; runs/eco_round.rst). Each macro corner now gets
  a 10 um placement keep-out while the cells are spread, and a round goes on while the
  router leaves violations (commits f32eb24 and b5c27f2). A larger met1 and met2 reserve at
  the corners in global route was tried and removed, since CUGR does not read it (commit
  c7fd1a3). Not yet run on a route.
- Antennas: 129 nets on run A, since its ECO stage repaired antennas only on a clean route.
  Every round now repairs them. Run E's clean route had 148 nets over the ratio after the
  global-route repair.
- Setup: -0.999 ns on run A, through a `buf_1` that the round's slew repair placed without
  seeing its wire; with placement estimates for the changed nets, the same repair chose a
  `buf_4` on run A's database. -0.710 ns on e787183. Run E's clean route, extracted before any
  ECO round, read -0.072 ns on one counter bit and hold +0.013 ns; sign-off has not judged it.
- The AHB read path from `ahb_haddr` to `ahb_hrdata`: 2.97 ns of logic after its 10 ns
  input delay, but about 4.2 ns of wire on the 48% strips placement, most of it in the
  address fan-out into the register file. The tree stage of that trial ended at -0.060 ns
  on it (design review R3-10, runs/ahb_read_path.rst). The AHB slave's placement near its
  pins is the fix to try; zero wait states leave no room in the RTL. On run E's clean route at
  35%, extracted, the path has +0.744 ns.
- Port skew: 0.963 ns at ss on run A, from the input stage's and map stream's port registers
  on a late subtree of the west region. The tree stage's port-register groups
  (`flow/pnr/port_groups.tcl`, `PORT_GROUPS=1`) brought that spread to 0.48 ns on their own
  route by the project's own timing (run B); that route then gave setup -0.819 ns before any
  ECO round and kept 6 router violations near the same corner, so it has not been signed off.
  The groups are now part of the planned tree and on by default.
- Slew and capacitance: 200 pins at ss on run A, 246 on e787183. Run A's ECO round repaired
  slew on extracted parasitics alone, so its new buffers had no wire until the next
  extraction; a round now estimates the nets it changes.
- Stage margins and correlation on run A: the clock tree to global route loses 0.798 ns
  (margin 0.30) and global route to extracted 1.181 ns (margin 0.25); the mean path-delay
  error is 6.22% (limit 5%).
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
  in extraction (runs/layer_rc.rst). Its met1 and met2 resistance of 1.67 ohm/um is the kit's
  maximum rule, not absorbed via resistance. On run A's global route the mean path error
  fell from 6.23% to 5.06%. No full run has used it yet, and the fit from the final layout
  is still to be made.
- The locked limits hold the frozen outline as a goal (die area at most 3,345,000 um2). The
  35% outline misses it (row `mtd:goals:die_area_um2`).
- The clock tree's own targets (`make check-clock-tree`, plan section Clock tree). On run E's
  clean route the check misses at ss the latest `clk_core` arrival (5.046 ns against 4.5),
  the register skew (1.308 ns against 1.0), the clock gates (0.918 ns against 0.5) and the
  burst, scan and AHB port groups (0.519, 0.794 and 0.654 ns), and meets the macro pins, the
  map and report groups and every target at ff (row `clock_tree`, runs/run_e.rst). Run A
  missed by more (5.734 ns, 1.670 ns).
- From the review of the changed plan (doc/design_review.rst): the map-out port registers'
  arrival against their output budget (R3-5), the tree targets that the stage does not
  enforce (R3-6), the port-skew reference (R3-7) and the macro clock taps on the half-cycle
  read path (R3-9) wait for the next routed layout.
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
                 # cross, UTILIZATION, UNIT_BOUNDS=1 and CHANNEL_OPEN set the floorplan trials)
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
