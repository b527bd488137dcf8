Mouth corners: keep-outs where the band turns round the first macros
=====================================================================

Run H's route stage (``run_h.rst``) wrote the router's violations after every pass. From
pass 5 on, the largest group lay in the box x 300-400, y 950-1001.3 um: the band's north-west
corner, where its top rows meet the west region under the south-west corner of
``u_sram_s0_b0`` (x 337.18, y 1001.30). After pass 8 it held 854 of the 2,541 violations,
after pass 12 367 of 688. They were met1 and met2 shorts and spacing between nets of the map
stream and map control and the repair's buffers. From pass 11 on each pass took 13 to 17
minutes with one thread busy: the router's last workers there decide the pass time.

What is in the corner
---------------------

Read from run H's ``8_grt.odb`` (OpenROAD Python session on the database; the gcell usage and
capacity as stored, which count the full tracks without the layer adjustments):

- Cells fill 58 to 79% of the 25 um boxes in x 300-450, y 925-1001 um, against 53% over the
  band's west half (x 250-1000, y 700-1010), with the map stream's cells, map control's and
  27 to 47 repair buffers a box. The pins per um2 there (0.17 to 0.25) are not above the
  band's FFT boxes (up to 0.36), so pin density alone does not explain the corner.
- met3 in the band's top rows (y 931-1001) is used 7 to 11 of 10 tracks per gcell, and met1
  17 to 21 of 20 to 21, while met3 above the band line in the west region (x 303-338,
  y 1007-1028) is used 1 to 8 of 10. The corner is where the west region's horizontal
  wiring enters the band's full top rows and turns round the macro.
- The placement stage's corner keep-outs (10 um squares beyond each macro's halo) are open
  again after global placement, and the later stages' buffers fill them: the box x 325-350,
  y 975-1000 um held 28 repair buffers.

Change
------

``5_place.tcl`` keeps two boxes free of cells in every placement from global placement on: at
the first macro of each strip, 35 um west and 55 um east of its west edge, and 45 um deep
into the band beyond the halo. Each box is laid as one placement blockage a row, cut at the
taps, so that no tap lies under a blockage (138 segments). The blockages stay in the
database, so the detailed placement of the repair, tree, global-route and ECO stages keeps
new buffers out too. The boxes take 2 x 90 x 47 um of sites, 0.3% of the open sites.

Trial
-----

Stages 5 to 9 of the flow of commit 491e8fd with the change, from run H's ``4_scan.odb``, on
4 threads to global route and 12 threads in the route stage, beside run H's route stage. A
``make signoff`` of the merged commit e0c0071 from a clean checkout (run I, stopped once
its global route was written, since its route stage would have repeated this one) gave the
same ``5_place.odb``, ``6_repair.odb``, ``7_cts.odb`` and ``8_grt.odb`` byte for byte (md5
2e4d5790, d5dc7d85, e1b374f4, 70c1bbd2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run H
     - Keep-outs
   * - Setup WNS placed, after the tree, at global route (ns)
     - +0.394, +0.341, +0.021
     - +0.205, +0.453, +0.358
   * - Hold WNS at global route (ns)
     - +0.005
     - +0.022
   * - Overflow (``make check-grt``), at the band's west mouth
     - 58, 3
     - 70, 2
   * - Clock pins over 0.21 ns at ss at global route
     - 15
     - 46
   * - Router violations after passes 4, 8, 10, 12
     - 11,366, 2,541, 1,890, 688
     - 8,823, 1,499, 935, 499
   * - CPU time of passes 10, 12 (one thread busy at the end of each)
     - 16 min 11 s, 21 min 14 s
     - 6 min 10 s, 5 min 18 s
   * - Violations in x 300-400, y 950-1001.3 um after passes 4, 8, 10, 12
     - 1,048, 854, 686, 367
     - 269, 69, 19, 22

The corner emptied: after pass 10 the box held 19 violations against 686. From pass 7 on
each pass took 1 to 7 minutes of CPU time (one, pass 24, took 11), where run H's passes 10 to
21 took 11 to 21 minutes. Up to pass 21 the most violations lay just north-west of the box
(x 250-300, y 1000-1050 um), met1 shorts between map control's nets at two places, and they
were cleared there.

The last violations: nets across the macros
-------------------------------------------

From pass 18 on most of the trial's violations were on four nets, ``sram_wr_data[8]``,
``[16]``, ``[21]`` and ``[41]``, shorts on met1 and met2 to the obstructions of
``u_sram_s0_b0`` and ``u_sram_s1_b0``. Global route had left each of them with met3 guides
across a macro (``macro_crossing_nets`` on the stage's ``8_grt.odb``; run H's had two other
such nets). Counts from the router's reports:

.. list-table::
   :header-rows: 1

   * - After pass
     - Violations
     - On the four nets
   * - 14
     - 388
     - 212
   * - 18
     - 512
     - 409
   * - 22
     - 185
     - 170
   * - 26
     - 356
     - 345
   * - 30
     - 176
     - 172
   * - 34
     - 159
     - 156

The router keeps to a net's guides, so it could not take these nets off the macros: the count
went up and down between 107 and 356 from pass 22 to pass 35, and fell from 103 to 12 over
the last 27 passes. The ECO stage already gives such
nets guides around the macros (a breadth-first path of gcells whose centres lie off every
macro) when the router's report names them. The route stage now does the same before the
router's first pass, with the procedure moved to ``macro_crossings.tcl``, and stops if a net
still crosses a macro afterwards. On this trial's ``8_grt.odb`` it laid the four nets over
168 to 190 gcells each and left no crossing; with the reroute skipped the stage's check
failed, as intended.

The trial's route ran until the router's iteration limit (62 passes in its log, 2 h 33 min
from 17:16 to 19:49) and ended with 12 violations, every one of them a short between one of the four nets and a
macro (``9_route_drc.rpt``). The route stage's antenna session then found 145 nets over the
ratio and, with router violations left, repaired none; it wrote ``9_route.odb`` all the same.

The trial's route was started again from the same global-route database with that step
(commit 7acc6d8); its progress is in the section below.

Route with the macro crossings guided first
-------------------------------------------

The route stage of commit 7acc6d8 on the trial's ``8_grt.odb``, 12 threads, beside the
trial's last passes and a CI run. It laid the four nets around the macros over 168 to 190
gcells each, then:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run H
     - Keep-outs
     - Keep-outs and crossings guided first
   * - Violations after passes 4, 8, 12, 16
     - 11,366, 2,541, 688, 248
     - 8,823, 1,499, 499, 313
     - 8,376, 1,211, 156, 66
   * - End of the first detailed route
     - stopped after 21 passes (3 h 29 min), 119 left
     - iteration limit, 62 passes (2 h 33 min), 12 left
     - clean after 33 passes, 1 h 12 min (5 h 34 min of CPU)

The route stage's antenna session then found 143 nets over the ratio, inserted 247 diodes,
and its router run stopped with DRT-1231 on a pin without access point
(``u_ahb_regs/g_table[15].noise_thr_entry_q[10]$_DFF_PN1_/SET_B``), a net that the repair had
not touched. The ECO stage already handles that stop: the named pins' nets lose their wires
and the router runs again, up to three times. The antenna session now uses the same
procedure (``router_runs.tcl``). Its rerun on this route's ``9_route_wires.odb`` is the last
figure of this record.

That rerun, with the antenna session of the current commit, met the same stop, took the
wires off that pin's net (``net7014``) and went on: the router's first three passes left
7,218, 3,825 and 3,779 violations. It was stopped there, so whether this antenna session
ends clean is not known.
