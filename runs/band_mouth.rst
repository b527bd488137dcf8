Band mouth: router violations along the band's first straps
===========================================================

The middle band meets the west region at the west end of the macro strips, x = 337.18 um in
run E. The band's met4 straps run only across the band (y 712 to 1001 um) and continue the
core pattern (1.6 um wide, 54.4 um pitch), so the first two lie 21 and 48 um inside the
mouth: VGND at x 358.3 um and VPWR at x 385.5 um. In run E's first detailed route, 171 of the
179 violations left after pass 13 lay in the box x 350-400, y 800-900 um, on met1 and met2,
between nets of ``g_channel[0].u_fft`` (``run_e.rst``). We measured that box against others
in the band and the west region to find out why.

All figures come from an OpenROAD session on a copy of run E's global-route database
(``8_grt.odb``) unless a line says otherwise. No detailed route was run.

Via stacks
----------

Each met4 strap drops a stack onto every met1 rail of its own net, so once every 5.44 um.
The stack is the same in the west region and in the band.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape at each rail (um)
     - Track pitch (um)
     - Tracks lost at the strap
   * - met1
     - via1, 1 x 5 cuts, inside the 0.48 um rail
     - 0.34
     - none beyond the rail
   * - met2
     - 1.54 x 0.37 pad (via1 and via2 enclosures)
     - 0.46
     - 4, whose centres lie within 0.98 um of the strap centre, cut every 5.44 um
   * - met3
     - 1.58 x 0.33 pad (via2 and via3 enclosures)
     - 0.68
     - 1 or 2 of the 8 tracks in each 5.44 um, over the strap's width
   * - met4
     - the 1.6 um strap
     - 0.92
     - 2 or 3

The 4 met2 tracks are cut on every rail of the net, so no wire can run on them across a
row boundary, and a pin under the strap has to leave the column on met1 or met3. A fresh
CUGR run with the stage's layer adjustments saw the loss in the gcell columns that hold a
strap, by an amount that depends on where the strap falls on the 6.9 um gcell grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity per gcell, strap column
     - Capacity per gcell, other columns
   * - met2
     - 8.5 to 9.5
     - 9.75
   * - met3
     - 6.75 to 8.4
     - 9.11
   * - met4
     - 3.6 to 5.4
     - 6.3 to 7.2

Note that the gcell grid stored in run E's ``8_grt.odb`` reads the full track count in every
gcell (20.3, 15.0, 10.1 and 7.5 on met1 to met4), so the stage's congestion table cannot
show the straps.

Boxes compared
--------------

Each box is 50 x 100 um. Density is the area of every placed cell, taps included, over the
box less the macros and their halos, so it reads higher than the clean-route figures of
``run_e.rst``. A pin counts as under a stack when its centre lies within 0.98 um of a strap
centre. Nets crossing are those with pins on both sides of the box's west edge and a pin
span that overlaps the box in y. Usage is the stored global route's, per gcell, out of
20.3 met1 and 10.1 met3 tracks.

.. list-table::
   :header-rows: 1

   * - Box (um)
     - Cells
     - Density
     - Pins per 100 um²
     - Pins under a stack
     - Nets crossing
     - met1 use
     - met3 use
     - Main unit (cells)
   * - mouth, x 350-400, y 800-900
     - 465
     - 51.0%
     - **29.6**
     - **128**
     - 188
     - **18.7**
     - 8.1
     - ``u_fft0`` (452)
   * - west, x 300-350, y 800-900
     - 373
     - 56.4%
     - 21.5
     - 64
     - 124
     - 17.6
     - 7.1
     - ``u_fft0`` (326)
   * - band, x 400-450, y 800-900
     - 419
     - 51.4%
     - 25.6
     - 87
     - 225
     - 17.7
     - 8.0
     - ``u_fft0`` (399)
   * - band, x 450-500, y 800-900
     - 411
     - 56.1%
     - 25.7
     - 114
     - 155
     - 17.5
     - 8.1
     - ``u_fft0`` (390)
   * - band, x 600-650, y 800-900
     - 401
     - 62.1%
     - 24.6
     - 104
     - 174
     - 16.8
     - 7.2
     - ``u_fft0`` (368)
   * - band, x 1000-1050, y 800-900
     - 263
     - 65.4%
     - 19.1
     - 76
     - 209
     - 18.5
     - 7.1
     - ``u_window1`` (178)
   * - west, x 50-100, y 1300-1400
     - 459
     - 53.6%
     - 28.5
     - 92
     - 126
     - 16.3
     - 1.7
     - ``u_fft1`` (449)
   * - band, x 500-550, y 900-1000
     - 532
     - 60.3%
     - 26.7
     - 96
     - 351
     - 18.5
     - 7.4
     - ``u_in_stage`` (145)

The first FFT's logic fills the band from the mouth to about x 750 um, where ``u_power0``
takes over, so the mouth box holds the same unit as the west box beside it. It is not
denser by area. It holds more and smaller cells than its neighbours, and its pins are the densest of the band's
row. The other dense FFT box (``u_fft1`` in the west region) has almost no met3 traffic and
less met1.

At 5 um resolution the pins gather at the VGND strap. The column x 355-360 holds 38.8 pins
per 100 um², as many as any 5 um column from x 0 to 520 in those rows. The column at the
VPWR strap holds 26.0. The columns at the west region's twelve straps in the same rows hold
11.4 to 29.4, 19.8 on average, and in the ``u_fft1`` rows 23 on average.

The met1 use per gcell column, averaged over y 800-900, peaks at the mouth:

.. list-table::
   :header-rows: 1

   * - Columns
     - met1 use of 20.3
     - met3 use of 10.1
   * - west region, x 276-345
     - 17.1 to 18.3
     - 5.4 to 8.0
   * - mouth, x 352-400
     - 18.4 to **19.3**
     - 7.6 to 9.0
   * - band, x 400-524
     - 16.7 to 18.6
     - 7.5 to 9.0

Nets at the violations
----------------------

Run E's violations in the box (pass 13) name 64 nets, of which 58 have a pin between x 250
and 520 um in the band. Of those 58, 20 have a pin under a stack and 33 a pin within 2.5 um
of a strap centre. Of all 559 nets with a pin in the box, 100 and
196 do. A net at a violation is therefore about twice as likely to have a pin under a stack.
Six of the 58 have no pin in the box. Two lines from that report::

   violation type: Metal Spacing
           srcs: net:g_channel\[0\].u_fft/_01617_ net:g_channel\[0\].u_fft/net7704
           bbox = (387.9400, 860.7800) - (388.5400, 860.8900) on Layer met1
   violation type: Metal Spacing
           srcs: net:g_channel\[0\].u_fft/net7705 net:net5689
           bbox = (385.0900, 883.0800) - (385.1800, 883.2700) on Layer met2

The ECO trial's 23 violations in the same box are a different case. 22 are met3 shorts and
spacing at y 835.5 to 837.4 um between buffer nets of the repair (``net5872``, ``net10630``),
and none of its six named nets with a known pin has a pin under a stack.

Cause
-----

The via stacks are the same everywhere, so they do not explain the mouth alone. At the mouth
they meet the band's densest pins and its fullest met1, where the west region's nets enter
the band. A pin under a stack has no met2 track out of its row and has to leave on met1,
which there has about one track per gcell to spare. The first FFT's cells are spread into
the band up to the strap columns, and the violations follow the nets that have pins there.
The numbers support this reading, but no run has shown that changing one of the three
factors clears the box.

Proposed fix
------------

We propose to leave the band's first strap of each net out of the grid, with its via stacks.
``3_pdn.tcl`` removes every grid shape between the strips' west edge and one met4 pitch
east of it, inside the band, after ``pdngen``. The met1 rails are continuous across the core,
so they stay fed from the west region's full-height straps (x 304.7 and 331.9 um) and the
band's next pair (x 413.5 and 440.7 um). That doubles the rail span between straps of one
net at the mouth from 54.4 to 108.8 um.

We ran the changed stage on a copy of the current ``2_macros.odb``. It removed 537 shapes,
left the straps at x 412.7 and 439.9 um (lower edges) in place, and ``check_power_grid``
found every shape of both nets connected. With the window set to zero width the stage
stops with "no grid shapes found in the band's west mouth", as intended.

For a cheap check we removed the same shapes from a copy of run E's global-route database
and compared it with an unchanged copy. Both ran the stage's first global route (CUGR,
the stage's layer adjustments, the tenth of the nets with the least slack first) on the
repaired placement, and OpenROAD's PSM on both supply nets at the slow corner, with the
tool's default activity (130 mW in all). The overflow is CUGR's own count before the
stage's incremental route, which read 50,295 on runs D and E before their repair, and the
capacities are per gcell after the layer adjustments.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run E grid
     - Mouth straps removed
   * - met4 straps inside x 337-392, y 712-1001 um
     - 2
     - 0
   * - met2 capacity, gcells at x 351.9-365.7 and 379.5-393.3
     - 9.00 to 9.50
     - 9.75
   * - met3 capacity, the two gcells that held a strap
     - 6.75 and 6.86
     - 9.11
   * - met4 capacity, the four gcells
     - 4.5 to 6.3
     - 6.3 to 7.2
   * - Capacity over the mouth, x 337-392, y 712-1001 (met2, met3, met4)
     - 3,536, 3,266, 2,262
     - 3,618, 3,455, 2,446
   * - Overflow over the mouth, same box
     - 3,396
     - 3,139
   * - Overflow in the box x 350-400, y 800-900
     - 1,189 (met3 1,169)
     - 1,094 (met3 1,077)
   * - Overflow, whole design
     - 57,427
     - 56,829
   * - Pins under a stack in the box x 350-400, y 800-900
     - 128
     - 0
   * - Worst IR drop at cell pins in x 337-413, y 712-1001 (VPWR, VGND)
     - 6.98, 6.88 mV
     - 7.41, 7.25 mV
   * - Worst IR drop at cell pins, whole design (VPWR, VGND)
     - 10.49, 10.70 mV
     - 10.49, 10.71 mV

The change gives back 6% of the met3 and 2% of the met2 capacity over the mouth and takes 8%
off its overflow. CUGR plans little met1 (a use of 368 against a capacity of 1,065, summed over the box's
gcells, in both runs),
so the global route cannot show the met1 crowding that the detailed router met there. The
longer rail span costs about 0.4 mV at the mouth and nothing at the worst point.

A second way, not tried, is to keep cells out from under the band's first straps with a
placement blockage about 4.6 um wide along each. It would leave the grid alone, but it
raises the density of the rest of the mouth box from 51% to about 62%.

Not checked
-----------

- No detailed route was run with the change, so we do not know that the mouth routes clean
  or that the router's single-thread passes go away.
- ``signoff`` grid and ir, and current density at the vias next to the mouth, with the
  longer rail span. The PSM figures above use default activity and the tool's own sources.
- The full flow from the power grid onwards. Placement and global route will change with
  the grid.
- The ECO trial's violations at x 500-600 / y 900-1000 and elsewhere.

At global route on the current flow
-----------------------------------

We ran the change (the band's first strap of each net and its via stacks left out of the west
mouth, 537 grid shapes) on the current flow from the floorplan to global route, at four
threads beside run G's route stage, and set it against the current flow on run G's placement
(``next_flow.rst``):

.. list-table::
   :header-rows: 1

   * - At global route (ss, stage estimate)
     - Current flow
     - Current flow without the two straps
   * - Setup / hold WNS (ns)
     - +0.021 / +0.005
     - +0.126 / +0.018
   * - Overflow (``make check-grt``)
     - 58, 3 of them at the band's west mouth
     - 63, 6 of them at the band's west mouth
   * - Tracks used at the west mouth (budget 849, capacity 1,309)
     - 985
     - 991
   * - Clock pins over 0.21 ns at ss
     - 15
     - 22
   * - Nets over twice / three times their half-perimeter
     - 142 / 9
     - 149 / 13

As in the trial above, global route cannot show the met1 crowding that the change is meant
to relieve, and the router's time at the mouth is what it is for. No detailed route of it was
run at first. Sign-off's IR check was not run on the longer rail span, and the committed feed
points (``signoff/mtd.sources.toml``) would have to be generated again.

Detailed route of the change
----------------------------

We then ran the route stage of commit 491e8fd (the router writes its violations after every
pass) on that global-route database, on 7 threads at a lower priority beside run H
(``run_h.rst``), whose route stage started from the current flow's database on run G's
placement. The two placements differ, so the comparison is of the router's progress, not of
one net. Passes are counted from 1; times are CPU time.

.. list-table::
   :header-rows: 1

   * - After pass
     - Run H, violations (box x 300-400, y 950-1001.3 um)
     - Without the two straps, violations (same box)
   * - 4
     - 11,366 (1,048)
     - 13,324 (1,806)
   * - 8
     - 2,541 (854)
     - 4,493 (1,384)
   * - 10
     - 1,890 (686)
     - 3,174 (988)
   * - 12
     - 688 (367)
     - 1,363 (617)
   * - CPU time of pass 12
     - 21 min 14 s
     - 34 min 23 s

Without the straps the router had about twice the violations at every pass, and they lay in
the same place as run H's: not at the straps (x 358 and 385 um, y 712-1001 um) but at the
band's north-west corner, under the south-west corner of ``u_sram_s0_b0``. The run was stopped
after pass 12. The straps are not what holds the router at the mouth, and the change stays
out of the flow (``mouth_corners.rst`` follows the corner).
