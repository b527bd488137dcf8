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

Figures below come from commit `FIGCOMMIT` unless a row says otherwise.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 16 cycles per range cell | 16.000 | `signoff --only bench`, workload run |
| Latency, last sample to last report | 36 cycles | 32 | same |
| Cells | about 37,000 (planned) | 53,935 at FFT_WIDTH 16 | `make synth`, runs/synth_width.rst |
| Utilization (cells over core less macros) | 48% | 47.7% placed | `make check-floorplan` |
| Region density before clock tree | 60% | REGIONMAX | same |
| Placed setup WNS at ss_100C_1v60, scan, OCV, uncertainty | -0.625 ns (trial goal) | PLACEDWNS | runs/trial_place.rst |
| Macro area | at least 2,276,000 um² | 2,276,308 um² | floorplan report |
| Mutants caught | 85% of 30, 70% of 20 in control | MUTALL, MUTCTRL | `signoff --only mutants` |
| Constraints, exceptions, taps | every mode and corner | PASS | `signoff --early` on the placed database |
| Setup and hold with extracted parasitics | no negative slack | not run | needs the routed database |
| Static IR drop | 3% per rail | not run | needs the routed database |
| Correlation and stage margins | 5%, 250 ps, written margins | not run | needs the routed database |
| DRC, LVS, antennas | clean | not run | needs GDS |

## Open

- Routing, clock trees, GDS and the whole `signoff run signoff/mtd.toml` in both modes.
- Coverage, gate simulation, equivalence and crossings have not been run.
- The scan shift simulation, four-state simulation, approved-cell, correlation,
  stage-margin and fitted layer RC scripts are not written yet.
- The locked `cells` limit misstates the requirements' size (signoff/pending).
- Surviving mutants and other known weaknesses are listed in runs/trial_place.rst.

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
               # SDC check, placement, floorplan check, signoff --early
make synth     # ORFS synthesis into build/synth/mtd.v
make place     # own stages from floorplan to repaired placement in build/pnr
```

`build/` may be a link to a cache folder. Every result is rebuilt from committed files.

## Tools

The project uses the machine's installed tools: `signoff` (the sign-off command),
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3.11 and GNU make. The only kit
is sky130A in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).
