# arlberg-mtd

`mtd` is the moving-target detector of a surface-radar processor: a windowed 16-point
Doppler FFT on two frequency-diversity channels, non-coherent channel sum, 16-bit log
power, and a clutter-map CFAR with notch. The clutter map is averaged scan to scan and
held in eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros. The block is one flat level in
sky130hd at 80 MHz, with an AHB-Lite register slave on a 50 MHz fabric clock.

![final layout of run O](runs/layout_run_o.png)

Run O's final layout with fill (runs/run_o.rst): the west region with input stage, windows,
FFTs, map links and AHB slave, the two SRAM strips with the macro registers in the gaps, and
the middle band with power, log, detect and map control.

## Status

**The head of main is laid out by run O and is not signed off.** Run O is `make signoff` of
commit 575167e in a new clone with an empty build folder and the committed defaults
(runs/run_o.rst), 15:10 to 20:47. Synthesis and the stages up to the clock tree were made
first in the clone's working copy from files with the content of 575167e, and `make signoff`
of the commit kept them by their content stamps. Its RTL is the head's (both map-in changes
after release 1.0) and its flow is the head's: run N's flow with setup margins in the tree and
global-route repairs, a global-route antenna repair with diodes alone, and a clock-leaf cut
in the ECO stage (commit 575167e), which mend the causes of run N's regressions against
release 1.0. The commits after 575167e change records, documents and `signoff/pending`
only. The signoff command inside run O's `make signoff`, with run N's pending rows, printed:

```
SIGNOFF FAIL mtd (not signed off): 24 passed; failed: antenna, clocks, record; open: slack, electrical, goals; not applicable: frozen, rebuilt, levels, faults
```

`clocks` failed only because its row `mtd:clocks` covered nothing: clock-pin slew at tt
and port skew pass, and the row is removed. `record` failed because `runs/signoff.csv` held
run N's figures. A whole run of the signoff command with `--record` on the same databases
and this commit's pending rows (20:53 to 21:12) renewed the file and printed:

```
SIGNOFF OPEN mtd (not signed off): 25 passed; open: antenna, slack, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record
```

with `clocks` passing and `record` not applicable while recording.

Setup is met at every corner and mode (+0.154 ns at ss in func). Hold misses by 0.006 ns on
one endpoint at ff (row `mtd:slack`), one clock leaf breaks the antenna rule (row
`mtd:antenna`), 207 pins are over the slew limit at ss (row `mtd:electrical`), and the die
area is the frozen outline's miss. Routing, DRC, LVS, IR, port skew, clock-pin slew, bench,
mutants, coverage and the netlist against the RTL pass. Of the own checks, stage margins and
correlation pass; global-route overflow and the clock tree's own targets at ss fail (section
Open). The release bars (`--release`) have not been run on run O.

Against release 1.0, run O meets again the clock-pin slew at tt, the global-route setup WNS
and the margin from the tree to global route, and it is better on setup, stage margins,
correlation, the tree-stage WNS, capacitance pins and the clock-gate, map and report port
groups. It is worse on hold (-0.006 against +0.010 ns), antennas (one net), slew pins (207,
117 and 85 at ss, tt and ff against 133, 84 and 76), global-route overflow (102 against 70),
the `clk_core` insertion (5.117 against 4.770 ns) and the burst, scan and `hclk` AHB port
groups. So no new release is cut: release 1.0 (tag `release-1.0`, doc/release.rst) is still
run L's layout of the RTL before the map-in changes, and its views hang on a DRAM controller
that drops one `mapin_last`.

RTL freeze is declared at commit 94751ae. Three changes have followed. One, with its reason
from the global-route census of the 35% route, gives each SRAM set one chained read bus and
puts a write register on the map update path (commit 423ac07, merged in 87be004; plan,
sections Clutter map and RTL freeze). Another ends every map-in answer at its `mapin_last`
or after data word 4L-1 (commit d78d206, for the failing case `droplast`), and a third
takes a last-carrying word with the requested tag after a missing last as a header (commit
3220fb3, for the failing kind 5 fault of the same case). The outline fixed at the freeze from 48% utilization did not route on met1 to
met4, nor did four further floorplans at 48% (runs/floorplan_48.rst), so the outline stays at
35%: core 2178.10 x 1700.00 um and die 2189.14 x 1710.88 um (3,745,400 um², 12.0% more than
the frozen outline). **The requirements' 48% utilization is not met.**

## Targets and results

Every figure is run O's (`make signoff` of 575167e), from the source named in the last
column: the signoff command's run inside `make signoff`, the own checks that ran beside it,
or the stage reports. Misses are in bold.

| Target | Limit | Run O | Source |
| --- | --- | --- | --- |
| Throughput | 16 cycles per range cell | 16 | signoff bench |
| Latency, last sample to last report | 36 cycles | 32 | signoff bench |
| Cells | about 37,000 (planned) | **54,766** at FFT_WIDTH 16 | `make synth`, signoff size |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | signoff mutants |
| Coverage (in CI from RTL freeze) | 90% of lines and branches | 99.1%, 98.3% | signoff coverage |
| Final netlist against the RTL | proved | PASS (210 of 30,230 points on random runs) | signoff rtl |
| Control outputs known after reset (Icarus, four-state) | no x or z | PASS | `make fourstate` |
| Scan shift through all eight chains | every bit | PASS | `make scan-sim` on the final database |
| Cells on the approved lists | only those | PASS | `make check-cells` on the final database |
| IR feed points | as committed | PASS | `make check-sources` |
| Utilization (cells over core less macros) | 48% | **34.8%** (plan target 35%) | `make check-floorplan` |
| Die area (goal of the frozen outline) | 3,345,000 um² | **3,745,400 um²** | signoff goals |
| Die aspect | about 1.4:1 | **1.280:1** (2189.14 x 1710.88 um) | floorplan stage report, `make check-floorplan` (open) |
| Region density before the clock tree | 72% west and band, 60% elsewhere | 50.8% west, 47.3% band, 13.2% at most in the gaps | `make check-floorplan` |
| Placed setup WNS (ss, scan, OCV, uncertainty) | +1.05 ns (written margins) | **+0.374 ns** | stage report, `make stage-margins` |
| Clock-tree setup WNS | +0.55 ns | +0.565 ns | same |
| Global-route setup WNS | +0.25 ns | +0.329 ns (hold +0.024 ns) | same |
| Stage margins (placement, tree, global route) | 0.50, 0.30, 0.25 ns lost | -0.191, 0.236, 0.175 ns | `make stage-margins` |
| Global-route overflow | 0 | **102** (first south gap 143 of 93 tracks) | `make check-grt` |
| Correlation, 1,000 worst paths | 5% mean error, 250 ps on WNS | 4.88%, 0.174 ns | `make correlation` |
| Detailed route | no violation | 0 | signoff routing |
| Antennas | none | **1 net** (a clock leaf, ratio 677 on met1 against 400) | signoff antenna |
| Setup, extracted, both modes, every corner | not negative | met (+0.154 ns at ss in func) | signoff slack |
| Hold, extracted, both modes, every corner | not negative | **-0.006 ns at ff** (1 endpoint, both modes); tt and ss met | signoff slack |
| Port skew at ss | 0.5 ns clk_core, 0.6 ns hclk | 0.448 ns, 0.389 ns | signoff clocks |
| Clock-pin slew at tt | 150 ps | 135.9 ps (no pin of 9,704 over) | signoff clocks |
| Slew and capacitance | Liberty and 1.2 ns | **207 and 1 pins over at ss** (117 and 0 at tt, 85 and 0 at ff) | signoff electrical |
| Static IR drop, 6 mW per macro | 3% per rail | 0.85% (15.4 mV, 148.1 mW) | signoff power, ir |
| Clock tree, own targets (plan, section Clock tree) | 4.5 ns latest, 1.0 ns skew, groups 0.5 or 0.6 ns | **clk_core at ss: latest 5.117 ns, skew 1.194 ns, gates 0.553, burst 0.588, scan 0.658 ns; hclk AHB group 0.609 ns**; macros, map, reports and every other hclk group met; all met at ff | `make check-clock-tree` |
| DRC | clean | clean | signoff drc |
| LVS | clean | clean | signoff lvs |

## Flow of run L

Run O used this flow with the later changes below. Commit 575167e: the tree stage repairs
setup to +0.6 ns and the global-route stage to +0.35 ns; the global-route stage repairs
antennas with diodes alone and prints its slack after each step (`8_grt_steps.rpt`); the
ECO stage cuts slow clock leaves on its extraction, with the leaf procedures that the tree
stage uses (`flow/pnr/clock_leaves.tcl`). Run N used the flow with three earlier changes: the die aspect nearest 1.4 in the
floorplan stage (f890e6d), wire loads on the ECO rounds' new nets (144d4c1), and the route
stage split into the first detailed route (`9_first_route`) and the antenna and clear steps
(`9_route`, e5e0e29), so that a stopped run restarts from the first route's database.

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

Run L ran this flow (commit 0c33790, defaults of `flow/pnr/pnr.mk`). Its ECO stage repairs slew, capacitance, setup and hold
on extracted parasitics for at most two rounds (`ECO_ROUNDS`), reroutes only the nets that the
repairs touched and repairs antennas in every round (runs/run_l.rst).

## Open

- **Not signed off.** Run O's sign-off run fails antennas and is open on hold, electrical
  and goals; the own checks fail global-route overflow and the clock tree's own targets at
  ss. Each is below, with its row in `signoff/pending`.
- Hold at ff (row `mtd:slack`): -0.006 ns on 1 of 19,705 endpoints in both modes, from
  `g_channel[0].u_power/out_power[16]` to the scan input of `u_log/power_sum[15]`. The ECO
  stage's second and last round (`ECO_ROUNDS=2`) ended at -0.048 ns by its own extraction.
  Its first round had cut one slow clock leaf and, by a rerouted net of 0.193 pF on a
  `nand4_1`, left a setup miss of -4.174 ns that the second round repaired; setup is met at
  sign-off (+0.154 ns at ss in func), the AHB read path of design review R3-10 included.
- Antennas (row `mtd:antenna`): the clock leaf `clknet_2_1__leaf_u_sram_s1_b3/write_clk`
  breaks the rule on met1 (ratio 677 against 400). The ECO stage's second round ended its
  four antenna repairs with one net over the ratio. Release 1.0 had none.
- Slew and capacitance (row `mtd:electrical`): 207 pins over 1.2 ns at ss, 117 at tt, 85 at
  ff; 1 over its capacitance limit at ss. The worst are two antenna diodes on one net
  (3.745 ns at ss). Release 1.0 had 133, 84 and 76, and 3. The ECO stage's own extraction
  counted 721 misses before its first round and 185 after its second; the rest are mostly
  nets that global route laid long through the band (runs/electrical.rst), which its slew
  repair does not fix.
- The clock tree's own targets (row `clock_tree`), at ss on run O: latest `clk_core`
  register arrival 5.117 ns against 4.5, register skew 1.194 ns against 1.0, gates 0.553,
  burst 0.588 and scan port registers 0.658 ns against 0.5, and the `hclk` AHB group
  0.609 ns against 0.6. Macros (0.403 ns), map and report groups and the other `hclk` groups
  are met, and every target at ff. The insertion rose because global route laid the
  `clk_core` trunk net from its port buffer at 0.457 pF against run N's 0.249 pF, and every
  `clk_core` register follows it; release 1.0 had 4.770 ns, and met the burst (0.427 ns)
  and AHB groups. Earlier tree changes judged at global route (runs/clock_targets.rst,
  runs/tree_targets.rst) are not in the flow.
- Global-route overflow (row `grt_overflow`): 102 tracks (release 1.0: 70), 1 of them at the
  first south gap (143 tracks used against a budget of 93), so `make check-grt` fails. The
  band's west mouth used 976 tracks against 849 with none over capacity. The global-route
  antenna repair now inserts diodes alone (8,165). The detailed router still reached a clean
  route. Pin and gap changes that left 31 tracks (runs/grt_overflow.rst) are not in the flow.
- First detailed route: run O's was clean after 35 passes in 2 h 13 min, run N's after 45 in
  2 h 14 min, run L's after 33 in 83 minutes, and run M's had 12 left after 43 passes in 4 h
  50 min. Its slow passes lie at the band's west end, where the placement puts about 30% of
  the FFTs' cells, and the time varies from run to run with the placement.
- Die aspect (row `aspect`): 1.280:1 against the requirements' rectangle of about 1.4:1.
  The two SRAM strips, with the macros standing, and the band (289.3 um, the least height
  on the strap pattern that carries its 680 nets) set the least die height of 1710.88 um,
  and the cells at 35% fill 2189.14 um of width. 1.4:1 would need a die 2395 um wide, 9.4%
  more area on a die-area goal that is already missed, so the floorplan stage takes the
  aspect nearest 1.4 that the band allows and `make check-floorplan` reports the miss as
  open.
- Stage setup targets (row `stage_wns`): the plan's placed WNS of +1.05 ns is missed
  (+0.374 ns); the tree WNS (+0.565 ns) and the global-route WNS (+0.329 ns) now meet
  theirs.
- Cell count (row `cell_count`): 54,766 cells on run O against the requirements' estimate of
  about 37,000 (plan, section Size); the specification's limit of 74,000 is met.
- The requirements' 48% utilization (row `utilization`) and the frozen outline's die area
  (row `mtd:goals:die_area_um2`): the first 48% and 42% floorplans did not route
  (runs/route_capacity.rst), nor did four more at 48% (runs/floorplan_48.rst), whose
  overflow lay inside logic regions near 70% full. Meeting 48% needs less wiring inside the
  AHB register file, the FFTs and the windows, or signals on met5.
- The fitted layer RC (`flow/tech/layer_rc.tcl`) is read by placement, repair, the clock
  tree, global route and the ECO stage. It is fitted to run A's global-route guides
  (runs/layer_rc.rst) and has not been fitted again from run L's layout; a new fit changes
  every stage from placement on, so it is the input of the next full run, not of this
  release.
- Reproducibility: the netlist and the placement and repair databases were made byte for
  byte the same by runs M, N and O and the CI run's clones (runs/run_m.rst, runs/run_n.rst);
  run O's tree database was made the same in two folders, and with the tree stage's setup
  margin left out the tree stage of commit 575167e gave run N's tree database byte for byte
  (runs/run_o.rst). From floorplan to the first detailed route run L's databases were byte
  for byte those of runs I to K and the keep-out trial. Run O's route stages, ECO stage and
  hand-off views have been made once; a second `make signoff` of one commit from another
  folder has not been run.
- The AHB read path from `ahb_haddr` to `ahb_hrdata`: 2.97 ns of logic after its 10 ns input
  delay; about 4.2 ns of wire on the 48% strips placement (design review R3-10,
  runs/ahb_read_path.rst). It meets timing on run O (and run L), and missed by 0.487 ns on
  run N; run O's first ECO round made it miss by 4.174 ns on its own extraction until the
  second round repaired it (above).
- From the review of the changed plan (doc/design_review.rst): the tree targets that the
  stage does not enforce (R3-6) are still missed (above). The map-out port paths (R3-5), the
  port-skew reference (R3-7) and the macro clock taps on the half-cycle read path (R3-9)
  pass sign-off on run O.
- Mutants that survive the testbench: the guard that stops the configuration sender while
  the core is in reset (`mtd_cfg_cdc`), the snapshot capture moment, the first stage reset of
  the core reset synchronizer, the skid flag's reset, the preset fill level's source, and
  the AHB address-phase term on `hreadyout` (run L's mutant run, 90% and 85% caught). The
  bench's `reset_sweep` run asserts the core reset at each of 19 hclk cycles of a
  configuration word's handshake, at the minimum reset length, and the first mutant still
  survives at the specification's clocks; a scratch run caught it only with an hclk period
  of 21.6 ns or more. doc/verification.rst, section Mutants that no run can show, gives the
  reason for each survivor.
- The SDC sets no clock-path slew limit of its own, so no clock-path slew script is needed.
- Map-in inputs that are not realigned (interface document, Map links): two or more extra
  words after a missing `mapin_last`, or one extra last word whose bits 15:0 equal the
  requested tag, leave the block one answer behind the controller; a wrong-tag header with
  a last right after a missing last leaves it waiting until `rst_core_n`. The model's
  self-test covers the second; no bench case covers the first or the third.

## Closed after release 1.0

- Run N's regressions against release 1.0 at their causes (commit 575167e, runs/run_o.rst):
  the global-route stage's antenna repair with jumpers, which took its setup from +0.108 to
  -0.462 ns on run N's tree, now inserts diodes alone; the tree and global-route setup
  repairs aim at +0.6 and +0.35 ns instead of zero; and the ECO stage cuts a clock leaf whose
  register or gate pin reads over 0.225 ns at ss on its extraction. On run O the clock-pin
  slew at tt passes again (135.9 ps, no pin over 150 ps; row `mtd:clocks` removed), the
  global-route WNS is +0.329 ns against +0.25, the tree-stage WNS +0.565 ns against +0.55,
  stage margins pass (row `stage_margins` removed), and setup at every corner passes
  sign-off. The antenna net, hold, slew pins, overflow, insertion and three port groups that
  run O leaves worse than release 1.0 are open (section Open).
- A DRAM controller that drops one `mapin_last` and goes on with its next answer no longer
  stops the block: every map-in answer, written or discarded, ends at its `mapin_last` or
  after data word 4L-1 (commit d78d206). The bench case `droplast` failed on the earlier RTL
  and passes now; the interface document's map-link rules state the behaviour, including
  what two or more extra words do. Run N lays out this RTL (with the change below).
- A controller that drops one `mapin_last` and answers the next header with that header
  alone, carrying `mapin_last`, no longer stops the block: after a missing last, a
  last-carrying word with the requested tag is taken as the next answer's header, counted
  as a framing error, and its tag is requested again (commit 3220fb3). The bench case
  `droplast` gained this fault (kind 5); it failed on the earlier RTL with `mapin_ready high
  while no map-in request is outstanding` and passes now. The map-link rules list the three
  inputs after a missing last that are still not realigned, one of which (a wrong-tag header
  with a last) still waits until `rst_core_n`.
- The route stage is two make stages, the first detailed route (`9_first_route`) and the
  antenna and clear steps (`9_route`), so a run stopped after the first route restarts
  from its database (commit e5e0e29). Run N ran both; its first route was clean, so no
  clear step ran.
- The die aspect is reported by the floorplan stage against its target of 1.4 and held by
  `make check-floorplan`, which fails on a miss unless it is listed; it is listed (row
  `aspect`). With the row taken out the check failed with `FAIL die aspect: 1.280:1`.
- Every miss that this README marks has a row in `signoff/pending`.
- The interface document and integration notes: the 36-cycle latency holds for a stream
  without gaps, `FFT_WIDTH` is 16 unless stated, and the counters, busy bits, snapshot,
  restart, ENABLE low, `hresetn` and DRAM-controller rules that they left open are stated.

## Closed by run L

- A `make signoff` from a clean checkout finished (run L, 4 h 53 min), and its route and ECO
  stages converged: the antenna session's stall (3,004 violations) was cleared by its clear
  step from the database on disk, and every router run of the ECO stage ended clean.
- Detailed route, antennas, DRC and LVS pass sign-off on run L's final database.
- Clock-pin slew at tt: 141.3 ps at worst, no pin of 9,704 over 150 ps; port skew 0.425 ns
  (`clk_core`) and 0.326 ns (`hclk`) at ss. Run N missed the clock-pin slew, and run O meets
  it again (above).
- Hold at every corner in both modes (+0.010 ns at ff), and setup at tt and ff and in shift.
- The record (`runs/signoff.csv`) is renewed by `signoff run signoff/mtd.toml --record`,
  now from run O's databases; the row `mtd:record` is removed.
- Scan shift through all eight chains, approved cells, four-state reset, the IR feed points
  and the floorplan checks pass on run L.

## Closed before run L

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
make first-route  # up to the first detailed route (build/pnr/9_first_route.odb)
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
