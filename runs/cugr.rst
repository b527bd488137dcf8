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
0.5 fF/um, up to 1.2 fF/um, four to five times their length. Many ran along the band's north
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
  1 h 45 min against about 40 min for the FastRoute route of e787183: from the ninth pass on,
  a pass took 4.5 to 8 minutes with 1.4 to 2.3 of the 14 threads busy on average, which
  points to a few slow regions. The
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
- Second attempt (commit 2055c89): 379 nets rerouted; the router went from 10,312 violations
  to 3,903 in two passes and then stopped in the third with ``[ERROR DRT-1231] Pin
  u_sram_s1_b1/u_macro/dout1[26] does not have access point``, on a net that the round had
  not touched. The stage's retry, which looked for the pin in its log file, found nothing,
  since the log was not yet written, and the stage ended.
- Third attempt (commit 5e5f517, ``ECO_ROUNDS=1`` so that one round could reach sign-off in
  the time left): the same round, the same stop, and this time the retry took the pin from the
  router's messages (kept by ``tee``) and removed the wires of ``u_sram_s1_b1/dout1[26]``.
  The router's passes then started again from the first: 14,053, 7,453, 7,137, 5,587, 4,989,
  4,517, 4,155, 4,102, 4,047 and 4,045 violations after ten passes, about 2 to 5 minutes
  each, no longer falling. It was stopped there, before the round's extraction.

Sign-off probe on the route
---------------------------

To see what sign-off makes of the new clock tree before any ECO round, ``signoff run`` was
run with ``--only clocks,electrical`` on a scratch copy of the configuration that names the
route stage's database (``build/pnr/9_route.odb``, 7 router violations) in place of the final
one; this is no sign-off run and is not recorded.

::

   FAIL  clocks       14 of 16 items passed, 243 s
           fail port_skew/func/ss_100C_1v60/clk_core: 0.943 ns (at most 0.5), report_sent_q$_DFF_PN0_/CLK at 5.679, mean 4.736; 31 of 430 port registers over
           fail port_skew/func/tt_025C_1v80/clk_core: 0.55182 ns (at most 0.5), report_sent_q$_DFF_PN0_/CLK at 3.205, mean 2.653; 1 of 430 port registers over
   FAIL  electrical   9 of 19 items passed, 125 s
           fail slew/func/ss_100C_1v60: 1022 pins over; worst place5428/A 3.842 ns (at most 1.2), ANTENNA_359/DIODE 3.842 ns (at most 1.2)

The clock-pin slew passes. Port skew is worse than on e787183 (0.844 ns at ss, 11 registers).
A scratch timing session with the stage's extraction (func SDC, ss, registers on paths from
inputs or to outputs, midway latency) shows why: the port registers' mean fell from 5.097 to
4.772 ns, since the far groups that were moved up, many of them port registers (the report
buffer's data and control, the edge channels' write registers), now arrive earlier. The
report buffer's control registers came in (5.71 to 5.16 ns), but the input stage's and the map
stream's port registers, which hang on the ordinary tree and changed little (none over 5.45 ns
before, 5.38 to 5.52 ns now; ``report_sent_q`` 5.48 to 5.68 ns), now lie after the lower mean
by more than 0.5 ns. The tree stage balanced the far groups
against the mean of all registers; the check balances port registers against their own mean.
The next tree change should measure the port registers and bring the late ones in, not the far
groups alone. The slew count at ss is that of the route before any repair round.

What the ECO rounds need next
-----------------------------

On this route an ECO round costs far more than on the FastRoute route of e787183, where 520
rerouted nets went from 7,317 violations to 0 in five passes. A likely cause, not checked: the
incremental global route of the ECO stage is FastRoute, which may lay the rerouted nets
through places that CUGR had filled, so that the router rips up their neighbours. An incremental global route by CUGR was tried in a
scratch session on the routed database (one buffer inserted on ``u_map_stream/net5630``):
``global_route -start_incremental -use_cugr`` was accepted, and ``global_route
-end_incremental -use_cugr`` crashed with a segmentation fault in
``grt::CUGR::updateDbCongestion``. Which of the two changes to the round made the third attempt stall is not known: the first
attempt, without the lock, was still converging when it was stopped, and the third restarted
the router after it had stopped with an error in the middle of a pass. A scratch run of the
current stage without the lock (one round, the stage's own extraction files reused, 12
threads) repeated the first attempt's passes exactly and went on: 14,961, 5,764, 4,654,
2,727, 1,956, 1,299, 1,153, 985, 848 and 609 violations after ten passes, about 4.5 minutes
each, with no stop on a pin; it was stopped there for lack of time. Ideas for the next run, not tried yet: the round without the lock, with the pin's net
freed before the router starts if the stop comes back; more reserve on met1
and met2 in global route; fewer touched nets by repairing slew before routing, with the
fitted layer RC (met1 and met2 at 1.67 ohm/um against the platform's 0.89, which makes the
stages' slew estimates optimistic) and a slew margin in the repairs.
