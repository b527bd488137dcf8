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
hand-off**: the route is complete except for 799 violations where the router reaches the
SRAMs' met4 pins on their rotated edges, and timing, antennas and clock slew wait for that.

Figures come from the flow of commit 1bdbcbb (netlist of commit 893fbf6), run as `make final
ROUTE_THREADS=14 ROUTE_ITERATIONS=20` with the other stages on 4 threads, then `make gds`,
`make handoff`, the own checks, and one whole `signoff run signoff/mtd.toml --record`
(20 checks pass; routing, antenna, DRC, LVS, slack, clocks and electrical are open in
`signoff/pending`; rtl, goals and record failed only because their pending rows had nothing
left to excuse, and those rows are removed). The run wrote `runs/signoff.csv`. `make signoff PNR_THREADS=4 ROUTE_THREADS=14 ROUTE_ITERATIONS=20`
then ran end to end on commit 5961e69 without redoing a stage: SIGNOFF OPEN (23 checks pass,
rtl, goals and record among them; every failure is a pending row), and of the own checks
congestion, correlation and stage margins fail as listed below.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 16 cycles per range cell | 16.000 | signoff bench, workload run |
| Latency, last sample to last report | 36 cycles | 32 | same |
| Cells | about 37,000 (planned) | 54,089 at FFT_WIDTH 16 | `make synth` |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | signoff mutants |
| Coverage (in CI from RTL freeze) | 90% of lines and branches | 99.3%, 98.5% | signoff coverage |
| Gate simulation, equivalence, crossings, structure | pass | PASS | signoff gatesim, equiv, crossings, structure |
| Final netlist against the RTL | proved | PASS (220 of 29,720 points on random runs) | signoff rtl |
| Control outputs known after reset (Icarus, four-state) | no x or z | PASS | `make fourstate` |
| Scan shift through all eight chains | every bit | PASS (9,536 flops) | `make scan-sim` on the routed database |
| Cells on the approved lists | only those | PASS | `make check-cells` on the routed database |
| Utilization (cells over core less macros) | 48% | **34.6%, not met** | `make check-floorplan` (plan target 35%) |
| Region density before the clock tree | 72% west and band, 60% elsewhere | 50.7% west, 46.2% band | same |
| Placed setup WNS (ss, scan, OCV, uncertainty) | +1.05 ns (written margins) | +1.119 ns | runs/route_capacity.rst |
| Clock-tree setup WNS | +0.55 ns | +1.001 ns | same |
| Global-route setup WNS | +0.25 ns | -0.759 ns | same |
| Global-route overflow | 0 | 583 | `make check-grt` |
| Detailed route | no violation | 799 router violations at the SRAM pins | signoff routing |
| Setup and hold, extracted, every mode and corner | not negative | setup -1.188 ns (func, ss), hold -0.020 ns (tt) | signoff slack |
| Clock-pin slew at tt, port skew | 150 ps, 0.5 ns | 900 ps (88 pins), 0.631 ns | signoff clocks |
| Slew and capacitance | Liberty and 1.2 ns | 1,139 and 13 pins over at ss | signoff electrical |
| Antennas | none | 120 nets | signoff antenna |
| Static IR drop, 6 mW per macro | 3% per rail | 0.85% (144.4 mW) | signoff power, ir |
| Correlation, 1,000 worst paths | 5% mean error, 250 ps on WNS | 4.69%, 0.423 ns | `make correlation` |
| Stage margins | 0.50, 0.30, 0.25 ns | 0.118, 1.760, 0.423 ns | `make stage-margins` |
| DRC | clean | 393 markers at the SRAMs' edges (m4.1 280, m4.2 105) | signoff drc |
| LVS | clean | 21 shorts, 180 wires on the SRAMs' inner met1 and met2 (one net across u_sram_s0_b0) | signoff lvs |

## Open

- Detailed route: 799 violations remain where the router enters the SRAMs' met4 signal pins
  (`dout0`, `dout1` above all), which the 90-degree rotation puts on the macros' west and east
  edges, so that they must be entered on met4 across its preferred direction; from the fifth
  pass on the count stayed near 800. One net (`net4451`) also crossed `u_sram_s0_b0` on met1
  to met3 through an opening in the LEF's met3 obstruction, which gives 21 LVS shorts and 180
  touches of the macro's inner metal. The next steps are pin access for those edges (room
  beside the pins, or access settings of the router) and a met3 obstruction over each macro's
  inside. Neither a 5 um macro halo nor a met4 strap offset with 7.5 um clearance to the
  macro edges is the cure: with the halo the third router pass still had 602 met4 spacing
  and 139 minimum-area markers, against 597 and 135 without it.
- The requirements' 48% utilization. The 48% and 42% floorplans left every cut across the band
  and the west region with more nets than met1 to met4 can carry there (runs/route_capacity.rst),
  so the outline is at 35%, 11.4% larger. Meeting 48% needs a change outside this block's
  layout: signals on met5, less wiring in the netlist, or a larger die accepted.
- Everything that waits for a clean route: the ECO round for setup (-1.188 ns, 36 endpoints,
  `u_map_stream/land_high_q` to `u_counters/count`) and hold (-0.020 ns at
  `u_sram_s0_b0/wr_csb_q`), the antenna round (120 nets), slew (1,139 pins at ss), and the
  stage margins (the clock tree to global route loses 1.760 ns against 0.30).
- Clock-pin slew (900 ps at tt on 88 pins) and port skew (0.631 ns at ss): the registers at the
  macros' control pins in the edge channels hang on leaf buffers far away in the band.
- Global route still overflows by 583 in the gap mouths (`make check-grt`), and its WNS is
  0.423 ns from the extracted one (`make correlation`; the mean path error, 4.69%, passes).
- The fitted layer RC (`flow/tech/layer_rc.tcl`) comes from the 48% route and is not used by
  the stages, which read the platform's values.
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
make final       # clock tree, global route, detailed route, ECO (ROUTE_ITERATIONS bounds the router)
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
