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
utilization, against the requirements' 48%. The record of that trial follows.
