# arlberg-mtd

`mtd` is the moving-target detector of a surface-radar processor: a windowed 16-point
Doppler FFT on two frequency-diversity channels, non-coherent channel sum, 16-bit log
power, and a clutter-map CFAR with notch. The clutter map is averaged scan to scan and
held in eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros. The block is one flat level in
sky130hd at 80 MHz, with an AHB-Lite register slave on a 50 MHz fabric clock.

![routed layout](runs/layout.png)

The picture is the routed GDS of the 35% floorplan from the flow of e787183 (`make
layout-picture`; run A of the current flow is `runs/layout_eco_round.png`): the west region
with input stage, windows, FFTs, map links and AHB slave, the two SRAM strips with the macro
registers in the gaps, and the middle band with power, log, detect and map control.

## Status

RTL freeze is declared: the RTL is that of commit 94751ae. The outline fixed at the freeze
from 48% utilization did not route on met1 to met4, and it was derived again, with the RTL
unchanged, at 35%: core 2167.52 x 1700.00 um, die 2178.56 x 1710.88 um, 11.4% larger (plan,
sections Floorplan, Die and RTL freeze; design review F-3; runs/route_capacity.rst). **The
requirements' 48% utilization is not met.** The design is **not signed off** and is **not a
hand-off**.

Two layouts stand:

- **The last clean route**, of the flow of commit e787183 (netlist of commit 893fbf6): routed
  without violations, DRC, LVS, antenna and the router's check pass; setup misses by 0.710 ns
  at ss on 13 endpoints, port skew is 0.844 ns at ss against 0.5, and 246 pins are over the
  slew limit at ss. Its whole sign-off run after the pending rows were renewed read **SIGNOFF
  OPEN** (27 checks pass); `runs/signoff.csv` is its record, and the layout picture above and
  `runs/sram_pins.rst` are of it.
- **Run A of the current flow** (commit be50e47, same netlist; `runs/eco_round.rst`): CUGR
  global route with overflow 0, far clock groups fed from higher in the tree, and an ECO
  stage that legalizes without the cell lock. Its ECO round's router left 54 markers at the
  south-west corner of `u_sram_s0_b0` that further passes did not clear, so the stage repaired
  no antennas and ran no second round. One whole sign-off run of it, in both modes, read
  **SIGNOFF FAIL** (23 checks pass; failed: routing and lvs, one short at that corner;
  antenna, 129 nets; record, setup 0.29 ns worse than recorded; open: slack -0.999 ns, clocks
  0.963 ns port skew, electrical 200 slew pins at ss). With the pending rows renewed for those
  misses, a second whole run on the same databases read **SIGNOFF OPEN** (23 checks pass;
  open: routing, antenna, lvs, slack, clocks, electrical, record). It is not recorded, since
  it is worse than e787183 on every count but slew.

`make signoff` at this commit (9c7549c and the records after it) rebuilds run A's flow:
`make final PNR_THREADS=4 ROUTE_THREADS=14 ROUTE_ITERATIONS=20` gave the run, and the defaults
are 4, 8 and 64. The stamps of the stages were carried over from run A's commit where only
comments, a refactoring or a switch left off changed, after a scratch run showed the same
stage reports. The tree stage's port-register groups (`PORT_GROUPS=1`, then off) narrowed the port
registers' spread on their route from 0.90 to 0.48 ns by the project's own timing
(run B), but that route did not reach sign-off.

Figures by layout: the last clean route (flow of e787183) and run A of the current flow
(be50e47); both from the netlist of commit 893fbf6. Bench, mutants, coverage, gate simulation,
equivalence, crossings and structure passed in both sign-off runs.

| Target | Limit | e787183 | Run A, be50e47 | Source |
| --- | --- | --- | --- | --- |
| Throughput | 16 cycles per range cell | 16.000 | 16 | signoff bench, workload run |
| Latency, last sample to last report | 36 cycles | 32 | 32 | same |
| Cells | about 37,000 (planned) | 54,089 at FFT_WIDTH 16 | same netlist | `make synth` |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | pass | signoff mutants |
| Coverage (in CI from RTL freeze) | 90% of lines and branches | 99.3%, 98.5% | pass | signoff coverage |
| Final netlist against the RTL | proved | PASS (214 of 29,720 points on random runs) | PASS (219 of 29,720 on random runs) | signoff rtl |
| Control outputs known after reset (Icarus, four-state) | no x or z | PASS | PASS | `make fourstate` |
| Scan shift through all eight chains | every bit | PASS (9,536 flops) | PASS | `make scan-sim` on the routed database |
| Cells on the approved lists | only those | PASS | PASS | `make check-cells` on the routed database |
| Utilization (cells over core less macros) | 48% | **34.6%, not met** | 34.6% | `make check-floorplan` (plan target 35%) |
| Region density before the clock tree | 72% west and band, 60% elsewhere | 50.7% west, 46.2% band | same | same |
| Placed setup WNS (ss, scan, OCV, uncertainty) | +1.05 ns (written margins) | +1.119 ns | +1.119 ns | `make stage-margins` |
| Clock-tree setup WNS | +0.55 ns | +1.001 ns | +0.980 ns | same |
| Global-route setup WNS | +0.25 ns | -0.524 ns | +0.182 ns | same |
| Global-route overflow | 0 | 785 | **0** | `make check-grt` |
| Detailed route | no violation | 0 | **1 short** (54 router markers) | signoff routing |
| Setup and hold, extracted, every mode and corner | not negative | setup -0.710 ns (13 endpoints); hold met | setup **-0.999 ns** (2 endpoints); hold -0.004 ns | signoff slack |
| Clock-pin slew at tt, port skew | 150 ps, 0.5 ns | met; 0.844 ns at ss, 0.505 at tt | met; **0.963 ns** at ss, 0.565 at tt | signoff clocks |
| Slew and capacitance | Liberty and 1.2 ns | 246 and 4 pins over at ss | 200 and 3 pins over at ss | signoff electrical |
| Antennas | none | none | **129 nets** | signoff antenna |
| Static IR drop, 6 mW per macro | 3% per rail | 0.85% (146.7 mW) | pass (147.5 mW) | signoff power, ir |
| Correlation, 1,000 worst paths | 5% mean error, 250 ps on WNS | 4.97%, 0.156 ns | **6.22%, 1.045 ns** | `make correlation` |
| Stage margins | 0.50, 0.30, 0.25 ns | 0.118, 1.525, 0.156 ns | 0.139, **0.798, 1.181** ns | `make stage-margins` |
| DRC | clean | clean | clean | signoff drc |
| LVS | clean | clean | **1 short** | signoff lvs |

## Open

- The ECO round on the current flow's route. Its router cannot finish at the south-west corner
  of `u_sram_s0_b0`, where the nets entering the middle band along the macro's south edge meet
  those running north along its west edge (run A: 54 markers left, one real short; the route
  stage's own last violations lay there too). Rerouting the named nets, or every net near the
  markers, or guiding them away from the macro edges, each made it worse in a trial
  (runs/eco_round.rst). Next: relief at that corner before detailed routing (a keep-out for
  cells or a track budget on met1 and met2), and fewer nets touched by a round, judged at
  global route and in the router's first passes.
- Antennas: 129 nets on run A, since the ECO stage repairs antennas only on a clean route.
- Setup: -0.999 ns on run A, through a `buf_1` that the round's slew repair placed without
  seeing its wire (no second round ran); -0.710 ns on e787183.
- Port skew: 0.963 ns at ss on run A, from the input stage's and map stream's port registers
  on a late subtree of the west region. The tree stage's port-register groups
  (`flow/pnr/port_groups.tcl`, `PORT_GROUPS=1`) brought that spread to 0.48 ns on their own
  route by the project's own timing (run B); that route then gave setup -0.819 ns before any
  ECO round and kept 6 router violations near the same corner, so it has not been signed off.
- Slew and capacitance: 200 pins at ss on run A, 246 on e787183. The ECO stage's slew repair
  reads extracted parasitics, so the buffers it adds get no wire until the next extraction.
- Stage margins and correlation on run A: the clock tree to global route loses 0.798 ns
  (margin 0.30) and global route to extracted 1.181 ns (margin 0.25); the mean path-delay
  error is 6.22% (limit 5%).
- The requirements' 48% utilization. The 48% and 42% floorplans left every cut across the band
  and the west region with more nets than met1 to met4 can carry there (runs/route_capacity.rst),
  so the outline is at 35%, 11.4% larger. Meeting 48% needs a change outside this block's
  layout: signals on met5, less wiring in the netlist, or a larger die accepted.
- The fitted layer RC (`flow/tech/layer_rc.tcl`, `make layer-rc`) is read by placement,
  repair, the clock tree, global route and the ECO stage from commit f32eb24. It is fitted
  to run A's global-route guides, weighted by net, with the kit's via resistances restored
  in extraction (runs/layer_rc.rst). Its met1 and met2 resistance of 1.67 ohm/um is the kit's
  maximum rule, not absorbed via resistance. On run A's global route the mean path error
  fell from 6.23% to 5.06%. No full run has used it yet, and the fit from the final layout
  is still to be made.
- The locked limits hold the frozen outline as a goal (die area at most 3,345,000 um2). The
  35% outline misses it (row `mtd:goals:die_area_um2`).
- The clock tree's own targets (`make check-clock-tree`, plan section Clock tree): run A
  misses them at ss (latest register 5.734 ns against 4.5, register skew 1.670 ns against
  1.0, clock gates 1.203 ns against 0.5); the fast corner meets them (row `clock_tree`).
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
