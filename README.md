# arlberg-mtd

`mtd` is the moving-target detector of a surface-radar processor: a windowed 16-point
Doppler FFT on two frequency-diversity channels, non-coherent channel sum, 16-bit log
power, and a clutter-map CFAR with notch. The clutter map is averaged scan to scan and
held in eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros. The block is one flat level in
sky130hd at 80 MHz, with an AHB-Lite register slave on a 50 MHz fabric clock.

![placed layout](runs/place.png)

The picture is the placed database of the trial netlist (west region with input, windows
and FFTs; two SRAM strips; middle band with power, log, detect and map control).

## Status

The trial netlist stage is done: full-size RTL, reference model, testbench, constraints
and the flow through placement. The design is **not signed off**: no routed database or
GDS exists yet, and only the checks listed below have been run. RTL freeze has not been
declared.

The function figures come from commit a0bde7c and the flow figures from the run of
`.ci/run` on a clean checkout of commit b8fe2a3 (the testbench change between them
touches no flow input).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 16 cycles per range cell | 16.000 | `signoff --only bench`, workload run (a0bde7c) |
| Latency, last sample to last report | 36 cycles | 32 | same |
| Cells | about 37,000 (planned) | 53,935 at FFT_WIDTH 16 | `make synth`, runs/synth_width.rst |
| Utilization (cells over core less macros) | 48% | 47.7% placed | `make check-floorplan` |
| Region density before clock tree | 60% | 59.6% (band), every region at or below 60% | same |
| Placed setup WNS at ss_100C_1v60, scan, OCV, uncertainty | -0.625 ns (trial goal) | +0.263 ns (hclk), +0.551 ns (clk_core), ideal clocks, platform RC | runs/trial_place.rst |
| Placed setup WNS for the final run | +1.05 ns (written stage margins) | +0.263 ns, not met yet | same |
| Macro area | at least 2,276,000 um² | 2,276,308 um² | floorplan report |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | `signoff --only mutants` (a0bde7c) |
| Coverage (not yet in CI) | 90% of lines and branches | 99.3%, 98.5% | `signoff --only coverage` (a0bde7c) |
| Constraints, exceptions, taps | every mode and corner | PASS | `signoff --early` on the placed database |
| Control outputs known after reset (Icarus, four-state) | no x or z | PASS | `make fourstate` (84f0cae) |
| Setup and hold with extracted parasitics | no negative slack | not run | needs the routed database |
| Static IR drop | 3% per rail | not run | needs the routed database |
| Correlation and stage margins | 5%, 250 ps, written margins | not run | needs the routed database |
| DRC, LVS, antennas | clean | not run | needs GDS |

## Open

- Routing, GDS and the whole `signoff run signoff/mtd.toml` in both modes. The clock-tree
  stage runs (setup WNS -0.214 ns, hold +0.022 ns), but global route overflows by
  116,695 over the gaps, the band's west mouth and the macros, so the floorplan and
  placement must change before detailed routing (runs/cts_grt_first.rst).
- Coverage, gate simulation, equivalence and crossings have not been run.
- The scan shift simulation, approved-cell, correlation, stage-margin and fitted layer
  RC scripts are not written yet.
- The locked `cells` limit misstates the requirements' size (signoff/pending).
- Hold is not repaired (clock tree not built), and 51 pins are up to 0.04 ns over the
  1.2 ns slew limit after legalization (runs/trial_place.rst).
- Mutants that survive the testbench: the guard that stops the configuration sender
  while the core is in reset (`mtd_cfg_cdc`), the snapshot capture moment, the first
  stage reset of the core reset synchronizer, the skid flag's reset, the preset fill
  level's source, and the AHB address-phase term on `hreadyout`. The first is a real
  hazard that zero-delay simulation at 80 and 50 MHz cannot reach. The others were
  judged invisible at the ports or equivalent under the specification's minimum reset
  lengths.
- The reference model streams a processed column out at once, so it differs from the RTL
  when a restart lands before that column's map-out has started. The cases leave time
  before a restart, so no case shows the difference.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `mtd` |
| `tb/` | top-level testbench, twelve runs |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated cases (stimulus and expected output) |
| `flow/` | technology set-up, synthesis, SDC by mode, floorplan to placement |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | plan, interface, integration notes, verification plan, review table |
| `runs/` | run table and records |

## Use

```
make ci        # the CI test: model check, signoff lock/design/bench/mutants,
               # four-state reset simulation, SDC check, placement,
               # floorplan check, signoff --early
make synth     # ORFS synthesis into build/synth/mtd.v
make place     # own stages from floorplan to repaired placement in build/pnr
```

`build/` may be a link to a cache folder. Every result is rebuilt from committed files.

## Tools

The project uses the machine's installed tools: `signoff` (the sign-off command),
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3.11 and GNU make. The only kit
is sky130A in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).
