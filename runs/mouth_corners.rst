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
4 threads to global route and 12 threads in the route stage, beside run H's route stage.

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
