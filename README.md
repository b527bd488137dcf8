# arlberg-mtd

`mtd` is the moving-target detector of a surface-radar processor: a windowed 16-point
Doppler FFT on two frequency-diversity channels, non-coherent channel sum, 16-bit log
power, and a clutter-map CFAR with notch. The clutter map is averaged scan to scan and
held in eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros. The block is one flat level in
sky130hd at 80 MHz, with an AHB-Lite register slave on a 50 MHz fabric clock.

![placed layout](runs/place.png)

The picture is the repaired placement of commit 66bc802: the west region with input stage,
windows, FFTs, map links and AHB slave, the two SRAM strips with the macro registers in the
gaps, and the middle band with power, log, detect and map control.

## Status

RTL freeze is declared: the RTL is that of commit 94751ae, and the outline that 48%
utilization gives from the frozen netlist is core 2035.04 x 1623.84 um, die 2046.08 x
1634.72 um (plan, sections Die and RTL freeze). The design is **not signed off** and is
**not a hand-off**. Floorplan, placement, clock tree and global route are complete, but
detailed routing of the 48% floorplan does not converge: the router keeps tens of thousands
of met1 and met2 shorts in the west region and the band. The routed database, GDS and
sign-off figures below come from a route cut short at two router passes, so that every
sign-off check and the project's own checks could run on a full-size layout.

Function figures come from the signoff run of commit 131f50b (RTL unchanged since 94751ae),
placement and clock tree from commit 66bc802's flow, global route from commit 47c6faa's,
and the routed figures from `make final ROUTE_ITERATIONS=1` and the sign-off run, both on
commit 131f50b. The sign-off checks ran in seven groups side by side (`signoff run --only`),
not as one whole run.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 16 cycles per range cell | 16.000 | signoff bench, workload run |
| Latency, last sample to last report | 36 cycles | 32 | same |
| Cells | about 37,000 (planned) | 53,935 at FFT_WIDTH 16 | `make synth`, runs/synth_width.rst |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | signoff mutants |
| Coverage (in CI from RTL freeze) | 90% of lines and branches | 99.3%, 98.5% | signoff coverage |
| Gate simulation, equivalence, crossings, structure | pass | PASS | signoff gatesim, equiv, crossings, structure |
| Final netlist against the RTL | proved | FAIL, registers merged by synthesis | signoff rtl |
| Control outputs known after reset (Icarus, four-state) | no x or z | PASS | `make fourstate` |
| Scan shift through all eight chains | every bit | PASS (9,541 flops) | `make scan-sim` on the routed database |
| Cells on the approved lists | only those | PASS | `make check-cells` on the routed database |
| Utilization (cells over core less macros) | 48% | 47.5% placed | `make check-floorplan` |
| Region density before the clock tree | 72% west and band, 60% elsewhere | 70.0% west, 66.5% band | same |
| Placed setup WNS (ss, scan, OCV, uncertainty) | +1.05 ns (written margins) | +1.414 ns | runs/full_pass.rst |
| Clock-tree setup WNS | +0.55 ns | +0.910 ns | same |
| Global-route setup WNS | +0.25 ns | -0.822 ns | same |
| Global-route overflow | 0 | 3,654 | `make check-grt` |
| Detailed route | no violation | 87,647 router violations, 17,846 rule items | signoff routing |
| Setup and hold, extracted, every mode and corner | not negative | setup -3.272 ns (func, ss), removal -1.418 ns (shift, ss) | signoff slack |
| Clock-pin slew at tt, port skew | 150 ps, 0.5 ns | 1.37 ns, 0.81 ns | signoff clocks |
| Slew and capacitance | Liberty and 1.2 ns | 1,980 and 42 pins over | signoff electrical |
| Antennas | none | 108 nets | signoff antenna |
| Static IR drop, 6 mW per macro | 3% per rail | 0.85% (145.6 mW) | signoff power, ir |
| Correlation, 1,000 worst paths | 5% mean error, 250 ps on WNS | 7.90%, 2.417 ns | `make correlation` |
| Stage margins | 0.50, 0.30, 0.25 ns | 0.504, 1.732, 2.417 ns | `make stage-margins` |
| Macro area | at least 2,276,000 um² | 2,276,308 um² | signoff placement |
| DRC | clean | 15,425 markers in 12 rules | signoff drc |
| LVS | clean | 1,887 shorts, 1,482 wires on the SRAMs' inner met1 | signoff lvs |

## Open

- Detailed routing of the 48% floorplan (design review F-3). With 0.2 of met1 and met2 kept
  in reserve the global route plans more met1 and met2 wiring than the router can place, and
  the west region (70%) and band (67%) are dense. A trial at 44% utilization still left
  62,095 violations after three passes (runs/full_pass.rst). The next step is a global-route
  plan that matches the router (a larger met1 and met2 reserve with the overflow solved by
  placement), and cell padding in the two dense regions.
- Everything that rests on the unfinished route: slack, slew, antennas, clock-pin slew, DRC,
  LVS and the correlation and stage-margin figures. The ECO stage is written but made no round,
  since it waits for a route without violations.
- The fitted layer RC (`flow/tech/layer_rc.tcl`, from `make layer-rc` on that route) is
  committed but not yet used by the stages, which still read the platform's values.
- The rtl check fails because synthesis merges and renames equal registers. Equivalence to
  the synthesized netlist and gate simulation of both netlists pass.
- DRC and LVS fail on the unfinished route. LVS also finds wires touching the SRAMs' inner
  met1 at their edges, which the macro keep-out of the macro stage must prevent. No whole
  `signoff run` has completed, so there is no runs/signoff.csv yet.
- `make handoff` built every view (GDS, LEF, Liberty at three corners, netlists, SPEF at
  three corners, SDC by mode) from the unfinished route in three minutes. `make signoff`
  has not run end to end.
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
