Global route without detours, far clock groups nearer the mean
================================================================

The route of commit e787183 (``sram_pins.rst``) missed setup by 0.710 ns at ss, port skew by
0.344 ns and the slew limit on 246 pins. All three came from two causes that these runs
addressed: nets laid far around the congested places by global route, and clock groups in the
edge channels that arrived late behind their trunk repeaters.

Detours of global route
-----------------------

Read on the routed database of e787183, with the extracted capacitance of each net (signoff
corner ss) against the half-perimeter of its pins (a scratch script, not part of the flow):
the median of nets over 300 um was 0.25 fF/um, and 78 nets over 100 um carried more than
0.5 fF/um, up to 1.2 fF/um, four to five times their length. Most ran along the band's north
edge and through its west mouth: ``u_map_ctrl/net4171`` (672 um between pins, 0.71 pF) on the
worst path, ``sram_rd_data[175]`` (565 um, 0.68 pF), ``u_map_stream/net4364`` (715 um, 0.62
pF). Global route itself had made them: before its repair the stage read -7.085 ns, and its
overflow was spread over the north-west corner of the edge channel (131), the band's west
mouth (about 100), the north gap 2 mouth (137) and single gcells across the macros.

Trials of the global route stage, each on the clock-tree database named, with the stage's own
repair and reports (slow corner, global-route parasitics, flow SDC):

.. list-table::
   :header-rows: 1

   * - Global route
     - Tree
     - WNS before repair (ns)
     - WNS after repair (ns)
     - Hold (ns)
     - Overflow
   * - FastRoute (the stage of e787183)
     - e787183
     - -7.085
     - -0.524
     - +0.012
     - 785
   * - FastRoute, the tenth of nets with the least slack first
     - e787183
     - -1.095
     - +0.009
     - +0.045
     - 708
   * - CUGR
     - e787183
     - -4.838
     - +0.104
     - +0.019
     - 10
   * - FastRoute, the tenth with the least slack first
     - far groups moved
     - -1.719
     - -0.006
     - +0.024
     - 709
   * - CUGR, the tenth with the least slack first (kept)
     - far groups moved
     - -2.094
     - +0.182
     - +0.026
     - 0

A third of the nets first under FastRoute was stopped to free threads. The detailed router on
the CUGR route of the third row (8 threads) went from 57,884 violations to 28,665 and 27,378
in its first three passes and was stopped for the main run.

Far clock groups
----------------

The port registers that missed the skew limit at ss were the report buffer's control
registers and the write-enable registers of ``u_sram_s1_b3`` and ``u_sram_s0_b1``: far groups
of the tree, whose repeater drives a trunk of 0.17 to 0.21 pF from beside the leaf's driver, so
that they arrived 0.2 to 0.3 ns later than the leaves at the same depth (extracted, ss;
``u_sram_s1_b3/wr_csb_q`` at 5.78 ns against a port-register mean of 4.94 ns).

The tree stage now measures each far group's mean latency at the slow corner (placement
parasitics) and feeds a group more than 0.30 ns after the register mean from the net one level
up, beside that level's driver, for up to three passes, keeping a move only where it brings
the group nearer the mean (``flow/pnr/7_cts.tcl``, report ``7_cts_far_groups.rpt``). One level
up gained only 0.1 to 0.3 ns, since the trunk grows; a second pass brought every group to
within 0.29 ns of the mean (4.54 to 4.87 ns against 4.59). Tree stage: setup WNS +0.980 ns
(+1.001 before), hold +0.037 ns, 1,198 delay cells (1,155 before); register latency at ss
3.990 / 4.582 / 5.318 ns (min, mean, max; 5.410 before).

The main run
------------

Flow of commit d9af175 and after (netlist of commit 893fbf6), ``make final PNR_THREADS=4
ROUTE_THREADS=14 ROUTE_ITERATIONS=20`` from the clock tree on.

- Clock tree as in the trial above: setup WNS +0.980 ns, hold +0.037 ns, 1,198 delay cells.
- Global route (CUGR, the least-slack tenth first): overflow 0 in every gcell, so ``make
  check-grt`` passes; the band's west mouth carries 1,169 of 1,309 tracks and the north gap 1
  158 of 158. Setup WNS -2.094 ns before the stage's repair and +0.182 ns after, hold +0.026
  ns; 640 slew and capacitance violations by OpenSTA's count over both corners at the end of
  the stage.
- Detailed route, violations after each pass: 59,430, 30,275, 26,901, 10,718, 5,033, 2,880,
  2,156, 1,752, 1,234, 752, 450, 252, 150, 124, 124, 63, 34, 34, 19, 10 and 7 at the end, in
  1 h 45 min against about 40 min for the FastRoute route of e787183: from the tenth pass on,
  a pass took 5 to 8 minutes on 1.4 cores' worth of work, held up by a few regions. The
  antenna round was left out, since the route was not clean (129 nets over the ratio).
- Extracted before the ECO (flow SDC): setup WNS -0.460 ns (-1.341 on the route of e787183),
  TNS -2.432 ns, hold -0.077 ns; 322 pins over the slew limit at ss, macro pins and antenna
  diodes aside.
- ECO: the router's passes again on the route as it stood took the 7 violations to 0 in five
  passes. The first round then resized 89 cells and put 16 buffers on 114 nets for slew, one
  cell for setup and 47 delay cells for hold; legalization moved enough neighbours that 826
  nets were rerouted, and the router went from 14,961 violations to 848 in eight passes of
  about 4.5 minutes each. That run was stopped. The ECO stage now locks the cells that the
  repairs left as they were while it legalizes, so that only new and resized cells move.
