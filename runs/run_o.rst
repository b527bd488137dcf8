Run O: make signoff after the mends of run N's regressions
==========================================================

Run O is the layout of commit 575167e in a new clone of the repository, with an empty build
folder and the committed defaults (``PNR_THREADS=4 ROUTE_THREADS=14 ROUTE_ITERATIONS=64
ECO_ROUNDS=2``). Its RTL is run N's (the head's, with both map-in changes) and its flow is
that of commit 575167e: setup margins in the tree (+0.6 ns) and global-route (+0.35 ns)
repairs, a global-route antenna repair with diodes alone, and a clock-leaf cut in the ECO
stage. Synthesis and the stages up to the tree ran first in the clone's working copy, whose
files for those stages already had the content of 575167e (15:10 to 15:41); ``make
signoff`` of the commit from 16:08 found their stamps current and went on from global route.
Times are those of the stage logs.

Why the flow changed
--------------------

Between run L (release 1.0) and run N the flow of the stages up to global route did not
change; run N's netlist had 131 cells more, and the placement moved. Three steps of the
flow had no margin, and on run N's placement each gave way:

- Global route. Run N's stage was repeated step by step on its own tree database, with the
  slack printed after each step: setup on the global-route estimate was +0.108 ns after the
  setup and hold repairs and -0.462 ns after the antenna repair. The hold repair took no
  setup. The antenna repair with jumpers (554 jumpers and 6,855 diodes) rerouted its nets,
  and left an ``inv_1`` driving 0.118 pF at 1.43 ns on the worst path. On the tree of
  commit 575167e the same repair took setup from +0.373 to -0.002 ns, and the repair with
  diodes alone to +0.329 ns. In this OpenROAD neither ``repair_timing`` nor
  ``repair_design`` can run after the antenna repair (EST-0104, inconsistent parasitics
  state), so the stage now repairs antennas with diodes alone and repairs nothing after it.
- Tree and global-route setup. Both repairs stopped at zero slack, so the tree stage ended
  at +0.220 ns in run N against the plan's +0.55. They now repair to +0.6 and +0.35 ns.
- Clock leaves. The ECO stage repaired no clock net. After run N's route four ``hclk``
  leaves of 5 to 9 sinks read 0.28 to 0.33 ns at ss and 170 to 207 ps at tt in sign-off
  (limit 150 ps); sign-off's tt slews on the leaves were 1.58 to 1.63 times smaller than its
  ss ones, and every other leaf read at most 0.217 ns at ss. The ECO stage now cuts a leaf
  whose register or gate clock pin is over 0.225 ns at ss on its own extraction, in a round
  that another round follows. On run N's routed database it found exactly those four
  leaves, and the cut legalized and passed ``repair_design`` and ``repair_timing``.

A cut of slow leaves in the global-route stage was tried as well and left out: after the cut
the stage's repairs stopped with EST-0104 whether the cut was routed incrementally, and a
second full global route stopped with GRT-0076 (a net without guides).

Stages up to global route
-------------------------

Synthesis gave run N's netlist (54,766 standard cells, md5 d97ec8f3), and the floorplan to
repair stages gave run N's ``6_repair.odb`` byte for byte (md5 506cf9c4). With the leaf
procedures moved to ``clock_leaves.tcl`` and no setup margin, the tree stage gave run N's
``7_cts.odb`` byte for byte (md5 46005c48); with the margin it gave ``7_cts.odb`` md5
94052153 in two folders.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ss (ns)
     - Hold WNS, ff (ns)
     - Run N, setup and hold (ns)
   * - Repair (before, after)
     - -0.574, +0.374
     - -0.058 (ideal clocks)
     - the same
   * - Clock tree (before, after)
     - +0.236, **+0.565**
     - -0.290, +0.027
     - +0.220, +0.027
   * - Global route (before, after)
     - -1.633, **+0.329**
     - -0.138, +0.024
     - -0.462, +0.020

The tree stage's margin cost 11 resized cells and 2 buffers (86 um² of area). The global-route
stage's steps (``8_grt_steps.rpt``): +0.272 ns after the slew repair, +0.373 ns after the setup
and hold repairs, +0.329 ns after the antenna repair, hold +0.024 ns. It inserted 8,165
diodes (run N 6,855 and 554 jumpers) and 153 hold buffers (run N 408), and 21 clock pins were
over the tree stage's 0.21 ns bound at ss by estimate (run N 30).

Global route left 102 tracks of overflow in 94 gcells (run N 76, run L 70). The band's west
mouth used 976 tracks against its budget of 849 with none over its capacity (run N 3); the
first south gap had 1 over. So ``make check-grt`` fails.

The tree stage's register latencies at ss were those of run N on the placement estimate
(latest 4.861 ns), but on the global-route estimate every ``clk_core`` register arrived about
0.37 ns later than in run N (mean 4.446 against 4.077 ns, latest 5.103 against 4.744 ns):
the trunk net from the ``clk_core`` port buffer read 0.457 pF against run N's 0.249 pF, a
longer global route of the same net. That is also why the stage began at -1.633 ns.

Route stages
------------

The first detailed route (stage ``9_first_route``, 14 threads) ran from 16:15 to 18:28,
2 h 13 min, and was clean after 35 passes. Its violations after each pass:

::

  16,421  16,038  10,316  5,291  3,230  2,520  1,807  1,474  1,310  821  507  424  304  214
  199  134  184  81  46  38  38  12  12  12  12  12  5  2  2  2  2  2  2  2  0

As in runs M and N, the middle passes' violations lay at the band's west end, shorts on met1
among nets of ``g_channel[0].u_fft`` near x 500 um, y 912 um.

Stage ``9_route`` ran from 18:28 to 18:54. The antenna repair found 139 nets over the ratio
and inserted 222 diodes; its router passes went from 3,721 violations to none in 14 passes,
so no clear step ran. The finish step reports 0 router violations and 5 nets over the
antenna ratio by OpenROAD's check.

ECO stage
---------

The ECO stage ran from 18:54 to 20:19, two rounds, each on the extracted database of the one
before. Its own extraction before the first round read setup +0.139 ns, hold +0.003 ns and 721
slew and capacitance misses, and one clock leaf over 0.225 ns at ss
(``clknet_3_3_0_u_log/pipe_clk``, 14 sinks, 0.236 ns), which the first round cut in two.

.. list-table::
   :header-rows: 1

   * - Point, extracted by the stage
     - Setup WNS, ss (ns)
     - Hold WNS, ff (ns)
     - Slew and capacitance misses
     - Leaves over 0.225 ns
   * - Before round 1
     - +0.139
     - +0.003
     - 721
     - 1
   * - After round 1
     - -4.174
     - -0.030
     - 269
     - 0
   * - After round 2
     - +0.154
     - **-0.048**
     - 185
     - 0

Round 1 added 22 buffers and resized 40 cells in its slew repair, with wire loads on 24 new
nets over two passes, and rerouted 347 nets; its antenna rounds ended with one net over the
ratio. Its extraction found one new setup miss of -4.174 ns on the AHB read path to
``u_ahb_regs/ahb_hrdata[1]``: a ``nand4_1`` that the round had left on a rerouted net of
0.193 pF, at 5.65 ns of slew. Round 2 repaired it (setup +0.154 ns), inserted 10 hold
buffers and rerouted 133 nets, and ended with hold at -0.048 ns on one endpoint by its own
extraction. The rounds are spent (``ECO_ROUNDS=2``), so that miss goes to sign-off.

Hand-off views, sign-off and own checks
---------------------------------------

The GDS and hand-off views were made from 20:19, and the signoff command with the own
checks beside it ran until 20:47. The make target ended with status 2, since the signoff
command and two own checks failed. The signoff command printed, with the pending rows of
commit 575167e (run N's):

::

  FAIL  antenna      0 of 1 items passed
  OPEN  electrical   11 of 19 items passed
  OPEN  slack        46 of 48 items passed
  FAIL  clocks       16 of 17 items passed
  OPEN  goals        3 of 4 items passed
  FAIL  record       16 of 17 items passed
  SIGNOFF FAIL mtd (not signed off): 24 passed; failed: antenna, clocks, record; open: slack,
  electrical, goals; not applicable: frozen, rebuilt, levels, faults

``clocks`` failed only on its pending row: every clock-pin slew and port-skew item passed, and
the command asked for the row ``mtd:clocks`` to be removed. ``record`` failed on setup slack
(+0.154 ns against run N's recorded -0.487 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run O
     - Run N
     - Run L (release 1.0)
   * - Setup WNS at ss in func (ns)
     - +0.154 (met)
     - -0.487
     - -1.377
   * - Hold WNS at ff (ns)
     - **-0.006**, 1 endpoint, ``g_channel[0].u_power/out_power[16]`` to the scan input of
       ``u_log/power_sum[15]``
     - +0.022
     - +0.010
   * - Slew and capacitance pins over at ss
     - 207 and 1
     - 224 and 3
     - 133 and 3
   * - Slew pins over at tt and ff
     - 117 and 85
     - 136 and 134
     - 84 and 76
   * - Clock-pin slew at tt
     - 135.9 ps, none over
     - 207 ps, 23 pins over
     - 141.3 ps, none over
   * - Antennas
     - **1 net**, the clock leaf ``clknet_2_1__leaf_u_sram_s1_b3/write_clk`` (ratio 677 on met1,
       limit 400)
     - none
     - none
   * - Port skew at ss, clk_core and hclk (ns)
     - 0.448, 0.389
     - 0.387, 0.415
     - 0.425, 0.326
   * - IR drop, power
     - 0.85%, 148.1 mW
     - 0.85%, 148.2 mW
     - 0.85%, 146.2 mW
   * - Routing, DRC, LVS
     - clean
     - clean
     - clean

The own checks passed stage margins (placement to tree -0.191 ns, tree to global route 0.236
ns against 0.30, global route to extraction 0.175 ns against 0.25), correlation (4.88% mean
error, 0.174 ns on WNS), the floorplan checks, scan shift, approved cells, four-state reset and
the IR feed points. They failed ``check-grt`` (102 tracks of overflow, above) and
``check-clock-tree`` at ss:

.. list-table::
   :header-rows: 1

   * - Target at ss
     - Limit (ns)
     - Run O (ns)
     - Run N (ns)
     - Run L (ns)
   * - ``clk_core`` latest register arrival
     - 4.5
     - **5.117**
     - 4.822
     - 4.770
   * - ``clk_core`` register skew
     - 1.0
     - **1.194**
     - 1.236
     - 1.192
   * - Clock gates, burst, map, reports, scan port registers
     - 0.5
     - **0.553**, **0.588**, 0.278, 0.487, **0.658**
     - 0.556, 0.536, 0.543, 0.600, 0.613
     - 0.928, 0.427, 0.185, 0.613, 0.569
   * - ``hclk`` AHB port registers
     - 0.6
     - **0.609**
     - 0.659
     - met

Every target at ff is met. The latest ``clk_core`` arrival follows the trunk net's longer
global route (above): every ``clk_core`` register is about 0.3 ns later than in run N, which
costs no internal path but misses the insertion target by more than before.

Outcome against release 1.0
---------------------------

Met again, as the mends aimed: clock-pin slew at tt, the global-route setup WNS (+0.329 ns
against +0.25) and the margin from the tree to global route (0.236 ns against 0.30). The
tree-stage WNS now meets its target as well (+0.565 ns against +0.55), stage margins and
correlation pass, setup at ss in func is met at sign-off, and the map and report port groups
meet 0.5 ns. Capacitance pins fell from 3 to 1 and the clock-gate group from 0.928 to 0.553
ns. Worse than release 1.0: hold at ff (-0.006 ns on one endpoint), one antenna net, slew pins
at ss, tt and ff (207, 117 and 85 against 133, 84 and 76), global-route overflow (102 against
70), the ``clk_core`` insertion (5.117 against 4.770 ns), the register skew by 2 ps, and the
burst, scan and ``hclk`` AHB port groups (0.588, 0.658 and 0.609 ns against 0.427, 0.569 and
a met group). The burst group misses by 0.088 ns and the AHB group by 0.009 ns.

Each of these is listed in ``signoff/pending`` with run O's figure. The ECO stage's last round
made the hold miss and left the antenna net, and the global route of the trunk set the
insertion; none of them has been mended, since a further ECO round or layout run did not fit
before this record was written.

A whole run of the signoff command with ``--record`` on the same databases (20:53 to 21:12),
with the pending rows of the commit that adds this record (``mtd:clocks`` and
``stage_margins`` removed, ``mtd:antenna`` added, the others with run O's figures), renewed
``runs/signoff.csv`` and printed ``SIGNOFF OPEN mtd (not signed off): 25 passed; open:
antenna, slack, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record``.
``clocks`` passed.

Not run on run O: the signoff command with the release bars, and a second ``make signoff``
of the same commit from another folder.
