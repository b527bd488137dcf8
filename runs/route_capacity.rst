Routing capacity of the floorplan
=================================

The first full pass (``full_pass.rst``) ended with a detailed route that did not converge.
These runs looked for the cause and tried the fixes that the data allowed, judged at global
route and in the router's first passes. Stages ran on 4 threads (judging runs) or 8 (the
main run) and the router on 5 or 12. Slack is at ss_100C_1v60 with the flow SDC.

Where the first route failed
----------------------------

The router's markers on the database of commit 131f50b (``9_route_drc.rpt``, 20,425 listed)
fall in the west region along its whole height and in the west half of the band, and hardly
anywhere else. ``scripts/check_floorplan.tcl`` on the global-route database of the same run
(``CHECK_DB=build/pnr/8_grt.odb``) measured the density that the later stages left:

::

   FAIL density west: 77.5% over 228.62 x 1623.84 um, limit 72%
   FAIL density band: 74.5% over 1766.16 x 211.62 um, limit 72%
   PASS density east: 15.5% over 40.26 x 1623.84 um, limit 60%
   PASS density north_write_gap1: 26.9% over 30.00 x 683.10 um, limit 60%

In 100 um bins the west region held 79% to 94% of its sites and the band 60% to 90%. The
taps, the tree, 967 hold cells, 1,047 repair buffers and 2,619 antenna diodes came on top of
the 70% that global placement left.

Global route on the same database with larger reserves (one run each, 50 congestion
iterations, no repair):

.. list-table::
   :header-rows: 1

   * - Reserve met1 / met2 / met3 / met4
     - Overflow
     - Usage met1 / met2 / met3 / met4
   * - 0.2 / 0.2 / 0.1 / 0.1 (the stage's, after repair)
     - 3,654
     -
   * - 0.35 / 0.3 / 0.05 / 0.05
     - 14,578
     - 71% / 82% / 58% / 47%
   * - 0.45 / 0.35 / 0.1 / 0.1
     - 24,662
     - 79% / 88% / 64% / 55%
   * - 0.6 / 0.45 / 0.2 / 0.15
     - 57,974
     - 102% / 99% / 78% / 73%

On the routed database, met1 and met2 held 1.00 and 1.13 million um of wire and met3 and
met4 0.66 and 0.35. The plan made with a fifth of met1 and met2 in reserve used tracks that
the pins and rails of a 75% to 90% dense region do not leave free.

Fixes in the flow
-----------------

Commits 19963f8 and 24931bd:

- clock nets on met3 and met4 only. On met1 and met2 the leaf nets to the registers in the
  edge channels had 1.37 ns of slew at tt (signoff clocks), since the tree was built for
  met3's resistance;
- met1 and met2 obstructed over each macro and 0.14 um beyond, for the 1,482 LVS faults where
  wires in the LEF's open 0.62 um margin touched the SRAMs' inner met1;
- a global-route reserve of 0.45 on met1 and 0.35 on met2;
- the core reset timed for hold in the flow, so that hold repair mends its removal in shift;
- the macro clock pins hung on the register tree after it is built. The tree builder put
  them on one tree with the 186 clock gates, and on the 48% floorplan three came out
  1.06 ns after the registers' mean (5.603 against 4.544 ns), which stopped the stage. Hung
  on the nearest ungated leaf they lie at 4.338 ns against 4.249 ns.

Floorplan variants
------------------

Three copies of the flow with those fixes (before the macro clock change) and the netlist of
commit b1a9aa9 ran to global route side by side:

.. list-table::
   :header-rows: 1

   * - Variant
     - West region
     - Placed WNS
     - Tree WNS
     - Global route
   * - 48%, edge and east channels open to the placer
     - 228.62 um
     - +0.945 ns
     - stopped: macro clock pin 0.755 ns late
     - not run
   * - 42%, channels closed
     - 318.78 um
     - +1.136 ns
     - +1.045 ns
     - -0.498 ns, overflow 17,375
   * - 40%, channels closed
     - 355.12 um
     - +1.422 ns
     - stopped: macro clock pin 0.760 ns late
     - not run

At 42% the die is 2136.24 x 1634.72 um. Of the 16,391 overflow units in its first global
route, 14,746 lie in gcells of no capacity over the macros, in the rows next to the band and
beside the gaps: the band and the gaps are full and the router spills across the macros.
Nets counted from the guides of that route, at 100 um steps:

::

   cut                                          nets     tracks at the reserve
   across the band (211.6 um), x = 100..1900    436 to 676   622
   across the west region (318.8 um)            408 to 667   752
   the same cut at 48% (228.6 um)                            540

The reserve gives 2.94 tracks per um across the band (met1 and met3) and 2.36 per um across
the west region (met2 and met4, less the straps).

Detailed route trials
---------------------

The 42% database was routed for three passes on 5 threads, once on its own guides and once
after a global route with 0.25 on met1 and met2 (overflow 3,466):

::

   route                            pass 1     pass 2     pass 3
   48%, reserve 0.2 (full pass)     108,314     87,647     84,436
   42%, reserve 0.45 / 0.35          74,795     52,793     49,084
   42%, reserve 0.25 / 0.25          72,894     53,871    (stopped)

The third pass of the 42% route still had 6,001 met1, 2,039 met2, 1,164 met3 and 796 met4
shorts among its listed markers, in the west region, the band and the north gaps.

Diagnosis
---------

Every cut across the band and across the west region carries 450 to 680 nets, close to or
over what the router can place there, and the macros leave no other path. Lowering the
utilization widens only the west region, so the band stays as full as before, and the 42%
route still stalls above 49,000 violations. A floorplan that routes on met1 to met4 needs a
band for about 680 nets (about 290 um at this reserve) and a west region for about 670 (about
285 um), with the gaps widened for their buses. With these macros that is a core near 35%
utilization, against the requirements' 48%.

The 35% floorplan
-----------------

The floorplan stage was given 35% utilization, a band for 680 nets, 40 um write gaps and
50 um for the read gap and east channel (commit 1bdbcbb), with the netlist of commit 893fbf6:
core 2167.52 x 1700.00 um, die 2178.56 x 1710.88 um, band 289.26 um, west region 321.08 um.
It ran to the end with ``make final ROUTE_THREADS=14 ROUTE_ITERATIONS=20`` and the other
stages on 4 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Note
   * - Repaired placement, ideal clocks
     - +1.119
     - 0
     - -0.143 (ideal)
     - west region 50.7%, band 46.2% (floorplan check)
   * - Clock tree, repaired
     - +1.001
     - 0
     - +0.036
     - 1,193 delay cells; macros at 4.863 ns against 4.611 ns at ss
   * - Global route, repaired
     - -0.759
     - -3.938
     - -0.017
     - overflow 583, against 17,375 at 42%
   * - Detailed route, extracted
     - -1.182
     - -11.095
     - -0.063
     - 799 router violations, 120 nets over the antenna ratio

::

   router pass   1       2       3      4      5      6      7     8    9    10
   violations  37,828  18,688  18,004  4,863  1,624  1,153  1,039  935  886  868
   router pass  11     12     13     14     15     16     17     18     19     20     21
   violations  810    798    792    789    789    786    783    967    868    809    799

All 799 markers that remain lie on the edges of the macros, where the router reaches the
SRAMs' met4 signal pins (``dout0`` and ``dout1`` above all): 533 met4 spacing, 142 met4
minimum-area (``NS Metal``) and 80 met4 shorts, and 44 on met1 to met3 at one net beside
``u_sram_s0_b0``. Rotated by 90 degrees, the macros present these 0.38 um pins on their
west and east edges, between met4 obstructions 0.62 um inside the edge, so the router must
enter them on met4 across its preferred direction. From the fifth pass on the count stayed
near 800 while the rest of the design was clean. A met4 strap of the grid also ran 1.84 um
from the east edges of ``u_sram_s0_b1`` and ``u_sram_s1_b1``. A copy of the flow with the
met4 strap offset chosen for the largest clearance to the macro edges (7.52 um) was placed and
globally routed (overflow 705, WNS -0.449 ns) but was stopped before detailed route, since the
markers lie on every macro edge with pins and not only beside that strap. A second copy with
a 5 um macro halo in place of 2 um (global route overflow 463, first router passes
36,410, 18,267 and 17,112) still had 602 met4 spacing and 139 met4 minimum-area markers in
its third pass, against 597 and 135 in the third pass above, so room beside the pins is not
the cure either; it was stopped there.

The worst setup path after extraction runs from ``u_map_stream/land_high_q[2]`` to
``u_counters/count[245]``. The ECO stage made no round, since it waits for a route without
violations.

Sign-off of the 35% route
-------------------------

One whole ``signoff run signoff/mtd.toml --record`` ran on this database and its GDS: 20
checks pass, among them bench, equiv, rtl (220 of 29,720 points rest on random runs),
gatesim, crossings, mutants (90%, 85%), coverage (99.3%, 98.5%), placement, macros, grid,
power (144.4 mW), IR (0.85% on each rail), sdc, constrained and exceptions. Open:

::

   routing     799 items, all at the macro edges, and 22 shorts
   drc         m4.1 280, m4.2 105, m1.2 2, m2.2 2, m3.2 4
   lvs         21 shorts, 180 wires touching the macros' inner met1 and met2
   antenna     120 nets
   slack       setup -1.188 ns (func, ss, 36 endpoints), hold -0.020 ns (tt, u_sram_s0_b0/wr_csb_q)
   clocks      clock-pin slew 900 ps at tt on 88 pins, port skew 0.631 ns at ss
   electrical  1,139 slew and 13 capacitance pins over at ss

The removal miss of the first pass (-1.418 ns in shift) is gone, and so are the 1,482 wires
on the macros' inner met1 in the open LEF margin. The 180 that remain belong to one net
(``net4451``) that the router took across ``u_sram_s0_b0`` at y = 1546 um on met1 to met3.
The registers at the macros' control pins in the edge channels still hang on leaf buffers in
the band, which gives the clock-pin slew and the port skew.

The project's own checks on the same database: scan shift (all eight chains) PASS, approved
cells PASS, floorplan PASS (18 of 18), IR feed points PASS, four-state reset PASS, congestion
FAIL (583), correlation FAIL (mean error 4.69% within 5%, WNS 0.423 ns apart against 0.25),
stage margins FAIL (0.118, 1.760, 0.423 ns against 0.50, 0.30, 0.25).

