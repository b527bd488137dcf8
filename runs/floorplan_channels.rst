Floorplan for routability
=========================

The first global route (``cts_grt_first.rst``) overflowed by 116,695. We changed one thing
at a time on the placement stage and judged each variant by a global route of its repaired
placement, without repair, at the slow corner (4 threads each, run side by side). Unless a row
says otherwise, the router kept 0.45, 0.35, 0.1 and 0.1 of met1 to met4 in reserve and ran
ten congestion passes. Slack is the repaired placement's setup WNS with ideal clocks.

Cause
-----

The congestion map of the first run showed the overflow over the macros, not in the gaps.
Nets were routed across the strips because their cells sat on both sides of a strip. The
placer had spread the map control, the map streams and spill from the band into the gaps
and edge channels, at 60% density. In that placement 116 nets joined cells in the second
and third north gaps and 102 in the second and third south gaps, each around a macro. Three
further causes showed once those were cured:

- The map-link registers sat in the north edge channel above the write gaps, so 189 nets of
  the map streams crossed the north strip to the band.
- A 181 um band overflowed along its length. A cut across it met up to 470 nets.
- Logic that the placer put in the edge channels and the east channel still crossed the
  strips, and the read gap carried 80 nets in 30 um.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - Band (um)
     - Aspect
     - Setup WNS (ns)
     - Overflow
   * - First run: 60 um gaps open to placement
     - 127
     - 1.39
     - +0.263
     - 116,695 (after repair)
   * - Interface registers beside their pins, 60 um gaps closed
     - 127
     - 1.39
     - -0.115
     - 51,052
   * - Same, 40 um gaps
     - 158
     - 1.34
     - +0.218
     - 31,853
   * - Same, 30 um gaps
     - 181
     - 1.30
     - +1.324
     - router stopped (GRT-0229 in pass 4); 31,688 after three passes
   * - 30 um gaps, map links over the west region
     - 181
     - 1.30
     - +1.188
     - 21,773
   * - Same, 40 um gaps
     - 158
     - 1.34
     - +0.047
     - 31,428
   * - 30 um gaps, routability-driven placement
     - 181
     - 1.30
     -
     - 28,136
   * - 30 um gaps, band of 212 um
     - 212
     - 1.25
     - +0.628
     - 21,108
   * - 30 um gaps, band of 235 um
     - 235
     - 1.22
     - -0.036
     - 21,113
   * - Channels closed, read gap and east channel 40 um, band 181 um
     - 181
     - 1.30
     - +1.167
     - 13,375
   * - Channels closed, read gap and east channel 40 um, band 212 um (chosen)
     - 212
     - 1.25
     - +1.414
     - 6,701

The chosen floorplan left 6,701 tracks of overflow, in the band at the gap mouths and
beside the west region. Reserves of 0.3, 0.3, 0.1, 0.1 left 1,930, and 0.2, 0.2, 0.1, 0.1
left 424 after ten passes and 148 after forty. The global-route stage now keeps 0.2 on met1
and met2, as the platform does on every layer, and runs fifty passes.

Cost
----

With the gaps and channels closed the cells take 68% of the sites left open, so the west
region holds 70.0% and the band 66.5% before the tree, against 60% in the plan. The plan
and the floorplan check now allow 72% in those two regions (design review F-2). The die
is 2046.08 x 1634.72 um, 1.25:1 against the planned 1.4:1, because the band needs 212 um.
The utilization is unchanged at 48%.

Not checked
-----------

Each variant was placed once, so the slack differences between variants of similar
geometry are within the placer's noise. No variant was detail-routed.
