Run L: make signoff of the current flow from a clean checkout
=============================================================

Run L is ``make signoff`` of commit 74ea500 in a new clone of the repository, with an empty
build folder and the committed defaults (``PNR_THREADS=4 ROUTE_THREADS=14
ROUTE_ITERATIONS=64 ECO_ROUNDS=2``). It started at 03:10 and is the first ``make signoff``
that finished. Its flow is that of commit 0c33790 (the route stage's antenna session in
steps, ``antenna_session.rst``); the commits after it change records only. Times are those
of the stage logs.

Stages up to global route
-------------------------

Synthesis and the stages up to global route took 27 minutes (03:10 to 03:37). Synthesis gave
the netlist of runs I to K (md5 914a1617), and each stage's database from floorplan to global
route is byte for byte run J's (``1_floorplan.odb`` 422a8c2b, ``5_place.odb`` 2e4d5790,
``6_repair.odb`` d5dc7d85, ``7_cts.odb`` e1b374f4, ``8_grt.odb`` 70c1bbd2), which were also
run I's and the keep-out trial's. The stage reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ss (ns)
     - Hold WNS, ff (ns)
   * - Repair (before, after)
     - -0.133, +0.205
     - -0.081, -0.072 (ideal clocks)
   * - Clock tree (before, after)
     - -0.225, +0.453
     - -0.375, +0.050
   * - Global route (before, after)
     - -1.079, +0.358
     - -0.019, +0.022

Global route left 70 tracks of overflow (2 of them at the band's west mouth, whose 928 used
tracks exceed its budget of 849), so ``make check-grt`` fails, and 46 clock pins on four
leaf nets over the tree stage's 0.21 ns bound at ss by estimate (``8_grt_clock_slew.rpt``,
worst ``clknet_4_3__leaf_clk_core``, 0.167 pF, 0.276 ns).

Route stage
-----------

The first detailed route (14 threads) ran from 03:37 to 05:00 and was clean after 33 passes.
Its counts after each pass were those of the keep-out trial and of run K (63,048, 26,890,
24,452, 8,376, 3,902 ... 6, then 0), and ``9_route_wires.odb`` is byte for byte theirs (md5
b9bce5c8): the first detailed route repeats from a third folder.

The antenna session then ran its steps (``flow/pnr/9_antennas.tcl``), each an OpenROAD
session of its own:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - What it did
   * - Repair
     - 05:00 to 05:28
     - 143 nets over the ratio, 247 diodes; the router stopped once on DRT-1231 (the
       ``SET_B`` pin of ``u_ahb_regs/g_table[15].noise_thr_entry_q[10]$_DFF_PN1_``), took that
       net's wires off and ran again; 7,218, 3,825, 3,779 ... 3,005, then 3,004 from the 19th
       pass to the 64th, the counts of the stall in ``antenna_session.rst`` pass for pass
   * - Clear 1
     - 05:28 to 06:14
     - The 1,390 nets that the 3,004 violations name lost their wires; 21,081, 6,087, 4,846,
       2,213, 1,370, 972, 760, 520, 420, 306, 170, 122, 85, 81, 79, 67, 36, 137, 17, 17, 4, 4,
       then 1 for seven passes and 0 after the 30th
   * - Finish
     - 06:14
     - 121,609 fill cells; router violations 0, 26 nets over the antenna ratio
       (``9_route.rpt``)

The clear step's counts differ from the trial of the same step in ``antenna_session.rst``
(21,019 after its first pass, 0 after 24, 31 antenna nets). That trial cleared the stalled
route as written with its fill, and the flow's clear step reads the repair step's database,
which has none.

ECO stage
---------

The ECO stage (``flow/pnr/10_eco.tcl``, 14 threads) ran from 06:14 to 07:30. It extracts each
corner in a session of its own, repairs on the extracted parasitics, legalizes, takes the
wires off the nets whose pins were added, resized or moved, and lets the router route them in
its own session, then repairs antennas while nets remain over the ratio.

.. list-table::
   :header-rows: 1

   * - Step
     - Round 1
     - Round 2
   * - Setup WNS at ss before the round (ns)
     - +0.380
     - -6.030 (TNS -12.050)
   * - Hold WNS at ff before the round (ns)
     - +0.016
     - +0.013
   * - Slew and capacitance pins over, both corners (OpenSTA)
     - 575
     - 210
   * - Slew repair
     - 62 slew and 4 capacitance nets, 43 cells resized, 28 buffers
     - 24 slew nets, 12 resized, 7 buffers
   * - Setup repair
     - not run (no violation before the round)
     - no violation found after the slew repair (RSZ-0098)
   * - Largest legalization move (um)
     - 160.3
     - 140.3
   * - Nets rerouted
     - 414
     - 69
   * - Router, violations after each pass
     - 4,931 860 766 242 125 69 55 55 0
     - 2,078 237 167 23 2 0
   * - Antenna rounds (nets over, diodes, router passes)
     - 45, 123 diodes: 5,041 ... 26 26 0 (14 passes); 9, 18 diodes: 451 122 73 62 62 0;
       1, 1 diode: 7 1 1 0; none left
     - 5, 12 diodes: 542 90 57 46 40 40 0; none left
   * - After the round: setup, hold, slew and capacitance pins
     - -6.030 ns, +0.013 ns, 210
     - **-1.377 ns**, +0.010 ns, 136

The router converged in every round, and no round stalled. The setup miss that each round
leaves is made by its own slew repair, as in run A and the rehearsal (``run_f.rst``): the
repair sees the extracted parasitics only, so a buffer that it adds drives a net without a
wire until the round's own extraction. After round 2 the worst path (``run_l_paths.txt``)
runs from ``u_map_ctrl/sram_wr_data[22]$_DFF_P_`` to ``u_sram_s0_b3/wr_data_q[22]$_DFF_P_``
through ``wire11257``, a ``buf_1`` that round 2 added, which drives 0.498 pF at 9.1 ns of slew
and takes 6.6 ns. Round 1 had left a larger miss (-6.030 ns, its path not read), which was gone after
round 2's slew repair, since its setup repair found no violation. With ``ECO_ROUNDS=2`` no round follows the last repair.

A trial of the same ECO stage on the route of the clear-step trial (``antenna_session.rst``,
8 threads, at low priority beside run L) went the same way: -5.386 ns after round 1 through a
``buf_1`` (``wire11244``, 0.462 pF, 8.5 ns of slew) on ``u_map_ctrl/sram_wr_data[21]``, and
+0.370 ns after round 2, where round 2's buffers happened to sit off the critical paths (the
weakest, ``wire11255``, drove 4.2 ns of slew). In a further trial session on that layout,
``repair_design`` ran on placement estimates (``estimate_parasitics -placement``) on the
routed database without EST-0104: it saw 271 pins over by estimate, among them the nets of
the last round's buffers, and against 157 by extraction, of which only 15 pins were the same
(the extraction sees global-route detours that the estimate does not). A repair on both
views, extracted first and then estimated in a new session, is the change to try next.

Hand-off views, sign-off and own checks
---------------------------------------

``make gds handoff`` built every view from the final database (07:30 to 07:37) and read each
back. The sign-off run and the own checks then ran side by side and ended at 07:59, so
``make signoff`` took 4 h 53 min from 03:10. It exited with an error, since checks failed.

The signoff command inside ``make signoff`` (``build/signoff/mtd/report.json``):

::

  SIGNOFF FAIL mtd (not signed off): 25 passed; failed: slack, clocks; open: electrical, goals, record; not applicable: frozen, rebuilt, levels, faults

``clocks`` failed only on its pending row, under which nothing failed any more: clock-pin
slew at tt 141.3 ps at worst (0 of 9,704 pins over 150 ps), port skew at ss 0.425 ns for
``clk_core`` and 0.326 ns for ``hclk``. ``slack`` fails setup at ss in func (-1.377 ns, 2
endpoints, above); hold is +0.010 ns at ff, and setup is +3.116 ns at tt, +4.003 ns at ff
and +10.344 ns in shift at ss. Routing (0 violations), antennas (0 nets), DRC (236 KLayout
rules), LVS, IR (0.85%, 15.4 mV, 146.2 mW), bench (16 cycles per range cell, latency 32),
mutants (90% and 85%), coverage (99.3% lines, 98.5% branches) and the netlist against the
RTL pass. Electrical: 133, 84 and 76 pins over the slew limit at ss, tt and ff, 3, 3 and 1
over capacitance. Goals: die area 3,745,400 um² against 3,345,000. Record: the old record
of e787183.

After the pending rows ``mtd:clocks`` and ``mtd:record`` were removed and ``mtd:slack`` added,
``signoff run signoff/mtd.toml --record`` on the same databases wrote ``runs/signoff.csv``
(SIGNOFF FAIL, 26 passed; failed: slack; open: electrical, goals), and the run with the
release bars gave the verdict in the README.

Own checks (``build/signoff/own_checks.log``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-sources``, ``check-floorplan``
     - pass: utilization 34.8% (target 35%), west 50.9%, band 47.2%
   * - ``check-grt``
     - **fail**: 70 tracks of overflow, band west mouth 928 of 849 tracks
   * - ``scan-sim``, ``check-cells``, ``fourstate``
     - pass
   * - ``correlation``
     - **fail**: mean data-path error 4.98% (target 5%), global-route WNS +0.358 ns against
       extracted -1.377 ns (1.734 ns, target 0.25)
   * - ``stage-margins``
     - **fail**: placement to tree -0.248 ns, tree to global route 0.095 ns, global route to
       extracted 1.735 ns (margins 0.50, 0.30, 0.25)
   * - ``check-clock-tree``
     - **fail** at ss: ``clk_core`` latest register arrival 4.770 ns (4.5), skew 1.192 ns
       (1.0), gates 0.928, reports 0.613, scan 0.569 ns (0.5); macros 0.375, burst 0.427, map
       0.185 ns and every ``hclk`` group met; all met at ff (skew 0.409 ns)

The correlation and stage-margin misses come from the ECO stage's path above: its buffer
is not in the global-route estimate, and the worst-correlated paths are the same
``sram_wr_data`` nets (-80.6% and -68.2% error).

The layout picture is ``layout_run_l.png`` and the worst paths are in ``run_l_paths.txt``.
