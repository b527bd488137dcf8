# arlberg-mtd

`mtd` is the moving-target detector of a surface-radar processor: a windowed 16-point
Doppler FFT on two frequency-diversity channels, non-coherent channel sum, 16-bit log
power, and a clutter-map CFAR with notch. The clutter map is averaged scan to scan and
held in eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros. The block is one flat level in
sky130hd at 80 MHz, with an AHB-Lite register slave on a 50 MHz fabric clock.

![routed layout](runs/layout.png)

The picture is the routed GDS of the 35% floorplan (`make layout-picture`): the west region
with input stage, windows, FFTs, map links and AHB slave, the two SRAM strips with the macro
registers in the gaps, and the middle band with power, log, detect and map control.

## Status

RTL freeze is declared: the RTL is that of commit 94751ae. The outline fixed at the freeze
from 48% utilization did not route on met1 to met4, and it was derived again, with the RTL
unchanged, at 35%: core 2167.52 x 1700.00 um, die 2178.56 x 1710.88 um, 11.4% larger (plan,
sections Floorplan, Die and RTL freeze; design review F-3; runs/route_capacity.rst). **The
requirements' 48% utilization is not met.** The design is **not signed off** and is **not a
hand-off**: the layout is routed without violations and passes DRC, LVS, antenna and the
router's check, but setup misses by 0.710 ns at ss on 13 endpoints, the clock port skew is
0.844 ns at ss against 0.5, and 246 pins are over the slew limit at ss.

Figures come from the flow of commit e787183 (netlist of commit 893fbf6), run as `make final
PNR_THREADS=4 ROUTE_THREADS=14 ROUTE_ITERATIONS=20`, `make gds`, `make handoff`, one whole
`signoff run signoff/mtd.toml --record` (it wrote `runs/signoff.csv`), and one whole `signoff
run signoff/mtd.toml` after the pending rows were renewed: **SIGNOFF OPEN** (27 checks pass;
slack, clocks and electrical are open in `signoff/pending`; frozen, rebuilt, levels and faults
have nothing to judge).
The own checks ran on the same databases; congestion and stage margins fail as listed. The
record of these runs is `runs/sram_pins.rst`.

**The flow has changed since, and its new run has not reached the end** (`runs/cugr.rst`).
Commits d9af175, 2055c89 and 5e5f517 route globally with CUGR, the tenth
of the nets with the least slack first (FastRoute had laid 500 to 700 um nets four to five
times their length around the band's west mouth); feed late far clock groups from higher in
the tree; and let the ECO stage run the router again on an unclean route, lock unchanged
cells while it legalizes, and reroute a net whose macro pin lost its access point. That run
(`make final PNR_THREADS=4 ROUTE_THREADS=14 ROUTE_ITERATIONS=20`) gave: clock tree setup WNS
+0.980 ns; global route overflow 0 (`make check-grt` PASS) and setup WNS +0.182 ns after
the stage's repair (-0.524 ns before the change); detailed route 7 violations after 20
passes, 0 after the ECO stage's further passes; extracted setup WNS -0.460 ns and hold -0.077
ns before the ECO rounds (-1.341 and +0.008 on the route of e787183). The ECO stage's first
round on that route did not finish: the first attempt rerouted 826 nets and was stopped with
848 router violations left after eight passes; the second stopped on a pin without an access
point (DRT-1231), which the stage now handles; the third, with `ECO_ROUNDS=1`, was still in
the router's passes, no longer converging (4,045 violations after ten), when it was stopped. The layout, the hand-off views and the sign-off figures in the table are therefore
still those of e787183; `make signoff` at the current commit rebuilds everything with the new
flow, which has not yet been run to the end.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 16 cycles per range cell | 16.000 | signoff bench, workload run |
| Latency, last sample to last report | 36 cycles | 32 | same |
| Cells | about 37,000 (planned) | 54,089 at FFT_WIDTH 16 | `make synth` |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | signoff mutants |
| Coverage (in CI from RTL freeze) | 90% of lines and branches | 99.3%, 98.5% | signoff coverage |
| Gate simulation, equivalence, crossings, structure | pass | PASS | signoff gatesim, equiv, crossings, structure |
| Final netlist against the RTL | proved | PASS (214 of 29,720 points on random runs) | signoff rtl |
| Control outputs known after reset (Icarus, four-state) | no x or z | PASS | `make fourstate` |
| Scan shift through all eight chains | every bit | PASS (9,536 flops) | `make scan-sim` on the routed database |
| Cells on the approved lists | only those | PASS | `make check-cells` on the routed database |
| Utilization (cells over core less macros) | 48% | **34.6%, not met** | `make check-floorplan` (plan target 35%) |
| Region density before the clock tree | 72% west and band, 60% elsewhere | 50.7% west, 46.2% band | same |
| Placed setup WNS (ss, scan, OCV, uncertainty) | +1.05 ns (written margins) | +1.119 ns | `make stage-margins` |
| Clock-tree setup WNS | +0.55 ns | +1.001 ns; +0.980 ns with the current flow | same; the tree stage's summary for the current flow |
| Global-route setup WNS | +0.25 ns | -0.524 ns; +0.182 ns with the current flow | same; the global route stage's summary for the current flow |
| Global-route overflow | 0 | 785; **0 with the current flow** | `make check-grt` (PASS on the current flow's global route) |
| Detailed route | no violation | 0 router violations | signoff routing |
| Setup and hold, extracted, every mode and corner | not negative | setup -0.710 ns (func, ss, 13 endpoints); hold met | signoff slack |
| Clock-pin slew at tt, port skew | 150 ps, 0.5 ns | met; 0.844 ns at ss, 0.505 ns at tt | signoff clocks |
| Slew and capacitance | Liberty and 1.2 ns | 246 and 4 pins over at ss | signoff electrical |
| Antennas | none | none | signoff antenna |
| Static IR drop, 6 mW per macro | 3% per rail | 0.85% (146.7 mW) | signoff power, ir |
| Correlation, 1,000 worst paths | 5% mean error, 250 ps on WNS | 4.97%, 0.156 ns | `make correlation` |
| Stage margins | 0.50, 0.30, 0.25 ns | 0.118, 1.525, 0.156 ns | `make stage-margins` |
| DRC | clean | clean | signoff drc |
| LVS | clean | clean | signoff lvs |

## Open

- The current flow's run to the end: ECO rounds, GDS, hand-off views, a whole sign-off run
  and the own checks on it. Its first ECO round does not converge on the CUGR route: with
  unchanged cells locked, 379 nets were rerouted and the router stalled near 4,000 violations;
  a scratch run without the lock (826 nets) was still falling, 609 after ten passes of about
  4.5 minutes, when it was stopped (runs/cugr.rst, with the ideas for the next run). Until that is mended the current flow's
  final database would keep the router's violations, so `make signoff` at this commit is not
  expected to give a clean layout.
- Setup: -0.710 ns at ss on 13 endpoints in the last sign-off (e787183; `u_map_stream/answers_q[2]`
  to `u_counters/count[253]`), where `u_map_ctrl/net4171`, 667 um between its pins, was
  routed over 4.1 mm around the band's west mouth (0.70 pF, 2.8 ns). On the current flow's
  route, extracted before the ECO rounds, setup is -0.460 ns and hold -0.077 ns, for the
  rounds to repair.
- Port skew: 0.844 ns at ss in the last sign-off, from far clock groups arriving late behind
  their trunk repeaters. The current flow's tree brings every far group to within 0.29 ns of
  the register mean (placement parasitics), but a probe of sign-off's clocks check on its
  route database (not a sign-off run) reads 0.943 ns at ss and 0.552 at tt: the moved groups
  pulled the port registers' mean 0.33 ns earlier, and the input stage's and map stream's
  port registers are now late against it (runs/cugr.rst). The tree change did not cure it.
- Slew and capacitance: 246 pins at ss in the last sign-off. On the current flow's route,
  extracted before the ECO rounds, 322 pins at ss by OpenSTA (macro pins and antenna diodes
  aside; 1,022 by sign-off's probe, diodes included), on
  long nets between the gaps' registers and to placement buffers; the ECO stage's slew repair
  reads extracted parasitics, so the buffers it adds get no wire until the next extraction.
- Stage margin from the clock tree to global route: 1.525 ns against 0.30 in the last
  complete run; 0.798 ns on the current flow by the stages' own summaries (+0.980 to +0.182),
  where `make stage-margins` has not run.
- The requirements' 48% utilization. The 48% and 42% floorplans left every cut across the band
  and the west region with more nets than met1 to met4 can carry there (runs/route_capacity.rst),
  so the outline is at 35%, 11.4% larger. Meeting 48% needs a change outside this block's
  layout: signals on met5, less wiring in the netlist, or a larger die accepted.
- The fitted layer RC (`flow/tech/layer_rc.tcl`, `make layer-rc`) now comes from this clean
  35% route (layer capacitance R2 0.990 at ss; met1 and met2 1.67 ohm/um against the platform's
  0.89), but the stages still read the platform's values; using it would change every stage's
  estimates and needs a run of its own.
- Every miss stands in `signoff/pending` with its figure. The locked `cells` limit also
  misstates the requirements' size (row `cells_limit`).
- Mutants that survive the testbench: the guard that stops the configuration sender while
  the core is in reset (`mtd_cfg_cdc`), the snapshot capture moment, the first stage reset of
  the core reset synchronizer, the skid flag's reset, the preset fill level's source, and
  the AHB address-phase term on `hreadyout`. The first is a real hazard that zero-delay
  simulation at 80 and 50 MHz cannot reach. The others were judged invisible at the ports or
  equivalent under the specification's minimum reset lengths.
- The reference model streams a processed column out at once, so it differs from the RTL
  when a restart lands before that column's map-out has started. The cases leave time
  before a restart, so no case shows the difference.
- The SDC sets no clock-path slew limit of its own, so no clock-path slew script is needed.

## Closed in the last runs

- Global-route overflow and detours: global route runs CUGR with the least-slack tenth of the
  nets first; overflow 0 against 785, and `make check-grt` passes on the current flow's
  global route (design review F-7, runs/cugr.rst). Its detailed route needs 1 h 45 min
  against about 40 minutes and leaves a few violations for the ECO stage's further passes.

- SRAM pin access: the kit's LEF obstructs met3 and met4 from 0.62 um inside the pin edges,
  where the macro's GDS holds nothing but the pins up to 1.36 um. The flow's run-time LEF cuts
  those obstructions back to 1.36 um and obstructs met3 over the macro inside it; the 799 router
  violations at the pins and the net across `u_sram_s0_b0` are gone (design review F-4).
- Clock-pin slew: far sinks of the clock tree get a buffer among them, fed by a repeater from
  one level up (F-5).
- Nets that global route lays across a macro are guided around it in the ECO stage (F-6), and
  the ECO stage repeats its round while setup, hold, slew, antennas or a crossing fail.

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
                 # router's passes, ECO_ROUNDS the ECO rounds, 3 unless given)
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
