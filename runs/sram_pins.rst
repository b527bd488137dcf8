SRAM pin access, far clock sinks and macro crossings
====================================================

The first route of the 35% floorplan (flow of commit 1bdbcbb, ``route_capacity.rst``) ended
with 799 router violations after 21 passes: 533 met4 spacing, 142 met4 minimum-area ("NS
Metal") and 80 met4 shorts where the router entered the SRAMs' met4 signal pins on the west
and east edges, and one net (``net4451``) across ``u_sram_s0_b0`` on met1 to met3. These runs
looked for the cause and tried the fixes that the data allowed, judged in the router's first
passes. Marker counts by edge come from the router's reports, sorted by the nearest macro
edge within 3 um (a scratch script, not part of the flow).

What the router did at a pin
----------------------------

The router's wires on the routed database, read for ``u_sram_s1_b2`` (west edge at x =
1249.68 um): ``dout1[8]``, a pin 1.06 um long and 0.38 um wide, was reached on met3 at
x = 1248.90 um, lifted by a via to met4, and then run upright on met4 at x = 1249.82 um for
1.6 um along the macro's edge to the pin. That upright wire lies 0.33 um from the LEF's met4
obstruction, which starts 0.62 um inside the edge and is wider than 3 um where its pieces
join, so that 0.4 um applies. The markers sat on every pin of those edges.

The cause lies in the macro's abstract. Rotated by 90 degrees, each met4 pin must be left
across met4's preferred direction or by a via down to met3. The LEF obstructs met3 from
0.62 to 0.76 um inside the edge, so a via's met3 pad on the pin had 0.29 um to it, and
obstructs met4 between the pins from 0.62 um. The kit's GDS, read with KLayout within 5 um
of the two pin edges, has no met3, met4, via2 or via3 closer than 1.36 um to the edge other
than the met4 pins themselves, which run on inward past their LEF shapes; met3 starts with a
bar from 1.36 to 3.10 um, which the LEF's met3 obstruction does not cover.

Trials
------

All on the global-route database of the 35% run, with the router on 14 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Routing obstructions of the block on met4 over the pin band between the pins, and
       on met3 over each macro's inside
     - After the third pass 1,037 met4 spacing markers at the west and east edges, no
       fewer than the 597 met4 spacing markers in all at the third pass of the unchanged
       flow: the router's pin access reads only the macro's own abstract. Stopped.
   * - Obstructions added to the macro's abstract on met4 in the 0.62 um margin between
       the pins, 0.3 um clear of each pin
     - 474 met4 spacing markers and 184 shorts at those edges after the third pass: the
       router now came in by a via from met3, whose pad met the LEF's met3 obstruction at
       0.62 um. Stopped.
   * - The run-time LEF cut back to the layout: met3 and met4 obstructions start 1.36 um
       inside the pin edges, each met4 pin's continuation is obstructed up to that line,
       and met3 is obstructed over the whole macro inside it (``flow/tech/make_setup.py``)
     - On a placement of the same floorplan, 6 met4 markers at those edges after the first
       pass. Kept.

The main run
------------

Flow of commit 1a379a6 (netlist of commit 893fbf6), ``make final PNR_THREADS=4
ROUTE_THREADS=14 ROUTE_ITERATIONS=20``, all stages from the floorplan since the LEF changed.

- Placement as before (setup WNS +1.119 ns). Clock tree: setup WNS +1.001 ns, hold +0.037
  ns, 1,155 hold cells (1,193 before).
- Global route: overflow 785 (583 before), setup WNS -0.524 ns after repair (-0.759 before),
  hold +0.012 ns.
- Detailed route, violations after each pass: 37,509, 18,149, 17,291, 4,439, 1,233, 593, 406,
  358, 323, 285, 160, 129, 129, 129, 119, 111, 105, 256, 103, 58, and 34 at the end. No marker
  lies at a macro pin. All 34 are on one net, ``u_map_ctrl/net4483``, from a repair buffer
  on the west region's side of ``u_sram_s0_b0`` to the first write gap: global route had
  laid it straight across the macro on met1, where the macro leaves no track and the global
  router counts each gcell as an overflow of 1 (``8_grt_congestion_initial.rpt``), since the
  edge channel around it was full.

Macro crossings
---------------

The ECO stage (``flow/pnr/10_eco.tcl``) now finds every net that the router's report names
and whose guides reach more than 7 um inside a macro, gives it new guides on met1 to met4
along a path of gcells that avoids the macros (a breadth-first search from its driver to each
sink), removes its wires and routes again. On the routed database of the main run
``u_map_ctrl/net4483`` got a path of 108 gcells, and the router went from 33 violations to 10,
6 and 0 in three passes (scratch run of the same procedures). 34 nets have guides across a
macro; the other 33 routed clean, and only nets with violations are rerouted.

Far clock sinks
---------------

The 900 ps clock-pin slew at tt of the first 35% route came from leaf nets: the tree builder
had moved the leaf buffers of the edge channels' registers into the gaps, 500 to 930 um from
their sinks, and the global router keeps leaf nets on the signal layers. The worst,
``clknet_7_95__leaf_clk_core_regs``, ran 1,061 um of met2, 595 of met1 and 549 of met3
(0.426 pF on a clkbuf_16). Trials after the tree, each judged by the tree stage's report
(slow corner, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Sinks moved to a buffer of their own
     - Setup WNS (ns)
     - Register latency mean / max / spread (ns)
     - Hold cells
   * - none (first 35% run)
     - +1.001
     - 4.611 / 5.221 / 1.161
     - 1,193
   * - beyond 200 um, buffer on the leaf buffer's input net (1 thread)
     - +1.001
     - 4.696 / 5.499 / 1.458
     - not read
   * - beyond 200 um, buffer one level up, also on clock gates' outputs
     - +0.036
     - 4.830 / 7.168 / 3.202 (a gate's output carried the wires)
     - 1,750
   * - the same, never on a clock gate's output
     - +0.886
     - 4.780 / 5.648 / 1.715
     - 1,532
   * - beyond 350 um, one level up
     - +0.955
     - 4.805 / 5.649 / 1.808 (a level-4 buffer carried 0.560 pF)
     - 1,480
   * - beyond 350 um, one level up through a repeater beside the old driver (kept)
     - +1.001
     - 4.560 / 5.410 / 1.420
     - 1,155

With the kept version, 79 sinks were beyond 350 um: 6 leaf buffers moved to their sinks,
41 copies and 47 repeaters were added.

ECO rounds
----------

The ECO stage reads the routed database, extracts both corners with the kit's OpenRCX rules
and repeats a round while something fails: slew and capacitance repair, setup repair, hold
repair with delay cells, the macro crossings, reroute of the touched nets, antenna rounds,
fill, extraction. Slack is with the flow SDC; the violation count is OpenSTA's over both
corners.

.. list-table::
   :header-rows: 1

   * - State
     - Setup WNS / TNS (ns, ss)
     - Hold WNS (ns, ff)
     - Slew and capacitance
     - What the round did
   * - Routed (34 violations on the crossing net)
     - -1.341 / -20.223
     - +0.008
     - 1,194
     -
   * - After round 1
     - -2.731 / -14.697
     - -0.001
     - 422
     - 121 cells resized and 14 buffers in 160 nets for slew, 4 resized for setup, the
       crossing net guided around ``u_sram_s0_b0``; 520 nets rerouted, router 7,317 to 0
       in five passes; antenna rounds 68, 7, 1, 0 nets. The new WNS came from a buf_1
       repeater of the slew repair on 0.268 pF (4.9 ns of slew), seen only once extracted.
   * - After round 2
     - -1.868
     - +0.021
     - 272
     - 128 nets rerouted
   * - After round 3
     - -0.680
     - +0.021
     - 243
     - 15 nets rerouted

Two more rounds of the same kind, as a second ECO stage on that database, changed 2 nets and
then none (-0.620 and -0.638 ns): the repairs found nothing to do on the worst path, where
``u_map_ctrl/net4171``, 667 um between its pins, had been routed over 4.1 mm (1,585 um of
met1, 2,003 of met2) around the band's full west mouth, 0.70 pF and 2.8 ns. One round with
``repair_design -max_wire_length 800`` put 226 buffers on 247 nets, after which the
incremental global route of the 666 touched nets ran for more than 20 minutes on one thread;
it was stopped for lack of time, and that second stage is not in the flow. The figures of
this record are those of the database after round 3 of the first stage.

A whole ``signoff run`` on the database after round 3 (not recorded) passed routing, antenna,
DRC and LVS, whose pending rows then failed for having nothing to excuse. ``macros`` failed
because the layout's LEF differs from the kit's in the met3 and met4 obstructions; the
configuration now names the run-time LEF under ``[[macro]]``. Setup missed by 0.710 ns at ss
(13 endpoints), the clock-pin slew passed, port skew was 0.844 ns at ss and 0.505 ns at tt,
and 246 pins were over the slew limit at ss.

Recorded runs
-------------

On the database after round 3 (flow of commit e787183; the ECO script took its stage name,
input, slew-repair options and round count as settings after this database was made, with the
run's own behaviour as the default, and its stamp was renewed without a rerun), ``make gds``
and ``make handoff``,
then one whole ``signoff run signoff/mtd.toml --record`` (it wrote ``runs/signoff.csv``) and,
after the pending rows were renewed, one whole ``signoff run signoff/mtd.toml``:

::

   SIGNOFF OPEN mtd (not signed off): 27 passed; open: slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults

- routing: 0 violations, 0 opens of 59,344 signal nets, 0 shorts; antenna: 0 nets; DRC: 236
  KLayout rules, no marker; LVS: clean, 0 faults at the macros' edges.
- slack: setup -0.710 ns in func at ss (``u_map_stream/answers_q[2]`` to
  ``u_counters/count[253]``, 13 of 19,682 endpoints, -3.757 ns in all); hold met (+0.017 ns).
- clocks: port skew 0.844 ns at ss and 0.505 ns at tt against 0.5 ns (11 and 1 of 430 port
  registers, ``u_sram_s1_b3/wr_csb_q``); the clock-pin slew passes.
- electrical: 246 pins over the 1.2 ns slew limit at ss and 43 at tt, 4 and 1 over their
  capacitance limit.
- IR drop 0.85% on each rail at 146.7 mW; mutants 90% and 85%; coverage 99.3% of lines and
  98.5% of branches; rtl: 9,557 of 9,771 registers proved, the rest on random runs.

The worst setup path, lines of signoff's ``timing/func/ss_100C_1v60/setup.rpt`` (fanout,
capacitance in fF, slew, delay, arrival in ns):

::

   Startpoint: u_map_stream/answers_q[2]$_DFF_PN0_
   Endpoint: u_counters/count[253]$_DFFE_PN0P_
        6   21.0037    0.1559    0.8814    6.4851 v u_map_stream/answers_q[2]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_2)
        2  701.8105    0.1514    0.3863   10.3564 v u_map_ctrl/place4171/X (sky130_fd_sc_hd__buf_12)
        1    2.7751    0.4104    2.8100   13.1664 ^ u_map_ctrl/_13597_/Y (sky130_fd_sc_hd__a21oi_4)
        3  100.5981    0.1931    0.3910   14.6710 ^ place3898/X (sky130_fd_sc_hd__buf_12)
                       0.0889    0.0001   17.5152 v u_counters/count[253]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_2)
                                          16.8053   data required time
                                          -0.7099   slack (VIOLATED)

The 2.81 ns of ``_13597_`` is mostly the wire of ``u_map_ctrl/net4171`` (0.70 pF) before its
input.

Own checks on the same databases: ``make check-floorplan`` PASS (34.6%), ``make scan-sim``
PASS, ``make check-cells`` PASS, ``make check-sources`` PASS, ``make fourstate`` PASS,
``make correlation`` PASS (mean data-path delay error 4.97% against 5%, global-route WNS
-0.524 ns against extracted -0.680 ns), ``make check-grt`` FAIL (overflow 785), ``make
stage-margins`` FAIL (the clock tree to global route loses 1.525 ns against 0.30).

``make layer-rc`` then fitted the layer RC again from this route's extraction
(``flow/tech/layer_rc.tcl``; layer capacitance R2 0.990 and layer and via resistance R2 1.000
at ss over 59,327 nets; met1 and met2 1.67 ohm/um at ss against the platform's 0.89). The
stages do not read it yet.
