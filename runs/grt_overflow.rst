Global-route overflow at the pin edges, the north-west corner and the gaps
==========================================================================

Run E ended global route with 136 tracks of overflow in 124 gcells, and the data-pin edge
trial on the same flow with 178 in 166 (both in ``run_e.rst``). We read both global-route
databases before changing anything, then made two runs from the floorplan to the end of
global route (``make grt``, 4 threads), each with every change that the reading supported.

Where the overflow was
----------------------

Each gcell over its capacity was listed from the database's gcell grid, with the nets whose
guides pass through it, the cells placed around it and the cell density in 34.5 um bins. The
grid keeps the blocked tracks in the usage, so a gcell over a macro shows a capacity of 20 and
a usage of 20 on met1, and every wire laid there counts as overflow.

.. list-table::
   :header-rows: 1

   * - Place
     - Run E
     - Edge trial
   * - Bank 2's data-pin edge, x 1669.8 to 1683.6 um, both sets
     - 90 in 80 gcells (71 on met3, 9 on met4)
     - 3 in 3
   * - North-west corner, x 262 to 410 um, y above 1635 um
     - 4 in 3
     - 99 in 89 (mostly met1 and met2)
   * - AHB end of the west region, y below 320 um
     - 12 in 12
     - 29 in 27
   * - North gap 1 and bank 1's corner at its mouth
     - 0
     - 17 in 17
   * - North gap 2
     - 5 in 5
     - 0
   * - South gap 1
     - 1
     - 2
   * - Total
     - 136 in 124
     - 178 in 166

Bank 2's pin edge is explained in ``run_e.rst``: the edge lay 0.1 um past a gcell boundary,
so the 1.36 um pin band fell in a gcell that the macro fills. The trial's pair shift removed
it, and it is kept.

The north-west corner
~~~~~~~~~~~~~~~~~~~~~

The pin placer packed all 134 map-link pins between x 274 and 336 um, at one pin on every met2
track, against the north-west corner of ``u_sram_s0_b0``. Their span in the pin constraint
runs from the west edge to the strip, and the pins went to its east end, where the map stream
and the banks are. Beside them the placer put the map stream: in a box of 145 x 66 um at the
corner, 804 um² of its cells in run E and 1,431 um² in the trial, where the density of the box
rose from 26.6% to 37.4% and its signal pins from 554 to 857. In run E the west region's top
60 um had at most 7 free met2 tracks a gcell, so the corner was already full. In the trial
those rows had none or one, and global route laid wires over the macro's corner on met1 and
met2 (x 338 to 407 um, y 1642 to 1683 um), where each counts as overflow. The nets through the 89
overflowing gcells were the map stream's nets to the top-level buffers (88), the link ports'
nets (76), buffer-to-buffer nets (45) and the map stream's own (16).

The trial's macro shift did not crowd the corner by itself. Bank 0 moved by 1.83 um, the
placement moved with it, and a corner without spare tracks then overflowed. The fix is to
give the pins room, not to move the macro back.

The gaps
~~~~~~~~

We counted, at each gap's mouth on the band, the met2 and met4 tracks left free and the nets
whose guides cross the mouth:

.. list-table::
   :header-rows: 1

   * - Gap
     - Width (um)
     - Free tracks at the mouth, run E
     - Free tracks, edge trial
     - Nets crossing, run E
     - Of which not the gap's own banks
   * - North 1 (write)
     - 40
     - 2
     - -2
     - 87
     - 23
   * - North 2 (read)
     - 50 (51.5 in the trial)
     - -3
     - 20
     - 131
     - 42
   * - North 3 (write)
     - 40
     - 16
     - 20
     - 69
     - 11
   * - South 1 (write)
     - 40
     - 16
     - 20
     - 96
     - 31
   * - South 2 (read)
     - 50 (51.5)
     - 25
     - 31
     - 131
     - 44
   * - South 3 (write)
     - 40
     - 44
     - 47
     - 63
     - 14

Clock nets are counted with the gap's own. Along the first north write gap every met2 gcell
from the band to 35 um up the gap had no free track in run E, and the same held in the first
south write gap. The gaps are at their capacity by design, and a sixth to a third of the nets
that cross a mouth are not the gap's own bus: buffer chains of the band, nets of other
banks (13 of bank 3's cross the north read gap) and a few of the west region's units. A few
nets more or less, or an edge that moves on the gcell grid, decides whether a gap ends at
+17 or at 0. In the trial north gap 2, 1.5 um wider and crossed by 16 fewer nets, went from
-3 to +20 free tracks, while north gap 1, with six more nets crossing, went from +2 to -2 and
overflowed along its first columns.

The AHB end of the west region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After global placement the south end of the west region was at 55 to 65% in 34.5 um bins,
close to the placer's target of 0.57. After the tree, hold repair and the antenna diodes it
was at 90 to 104% in run E. In a box of 210 x 220 um there, 23,779 um² belong to
``u_ahb_regs``, and 2,600 um² are hold buffers, 2,325 um² the clock tree's balance buffers
and 822 um² diodes. The met3 and met4 overflow of the west region sits there in every run.

Run 1: pins spread, pair shift kept
-----------------------------------

Hypothesis: the pair shift removes bank 2's edge overflow as in the trial, and pins spaced
three tracks apart leave two of every three met2 tracks free at the north-west corner, so
that the corner no longer overflows whatever the placer does there. The gaps and the AHB end
stay as they were.

Changes (commit 02fa380):

- the pair shift of the edge trial (``2_macros.tcl``);
- ``place_pins -min_distance 3`` in tracks, in place of 1, for every pin;
- the map-link and AHB pin span ends 20 um before the strips' west corners.

The link pins then lay between x 133 and 317 um, and the map stream spread along them. The
corner box had no overflow. What was left::

   north gap 1        met2,met4      40.0      129       93      158       157         6
   south gap 1        met2,met4      40.0      129       93      158       136         2
   total overflow     51 in 49 gcells

Of the 51 tracks, 21 lay in the AHB end of the west region (met3 and met4, 80 to 102% after
global route), 12 in north gap 1 and over bank 1's corner at its mouth (met2 from y 1000 to
1028 um at x 814 um, 18 um inside the macro), 6 on met2 along the north edge channel and the
rest single gcells. North gap 1 had 84 nets crossing its mouth and one free track.

Run 2: write gaps of seven gcells, AHB end kept below the target
----------------------------------------------------------------

Hypothesis: a write gap of 48.3 um (seven gcells) gives about 18 met2 and 9 met4 tracks more,
which covers north gap 1's demand with margin, and, being a whole number of gcells, places
both pin edges of a write gap half a gcell past a boundary. The east channel can give up the
width, since run 1 left over half of its met2 and met4 tracks free at its mouths. A partial
blockage that leaves 80% of the sites open at the AHB end keeps the placer there near 46%, so
that the tree and hold buffers end near 75% rather than 100%.

Changes (commit 845d4a9):

- write gaps of ``7 * 15`` met2 pitches (48.3 um), east channel target 34 um
  (``1_floorplan.tcl``), with the west region nearly unchanged (330.7 um against 331.7);
- the pair shift, now with both write-side edges 3.45 um past a gcell boundary and both
  read-side edges 0.91 um past one;
- a soft blockage with a maximum density of 80 over the south 300 um of the west region
  during global placement (``5_place.tcl``).

The AHB end then placed at 40 to 55% in 34.5 um bins. The stage ended with 31 tracks of
overflow, and ``make check-grt`` still fails::

   north gap 1        met2,met4      48.3      157      114      180       177         0
   north gap 3        met2,met4      48.3      157      114      180       142         4
   south gap 1        met2,met4      48.3      157      114      180       146         0
   total overflow     31 in 30 gcells

   CONGESTION FAIL: north gap 3: overflow 4, 142 of 180 tracks used against a budget of 114;
   global route left an overflow of 31 tracks

The first write gaps have no overflow, though 95 nets now cross the north one's mouth and
leave 3 tracks free. What is left:

- 4 at bank 2's write-side edge in set 0 (met3 in the column x 1683.6 to 1690.5 um, where the
  edge lies 3.45 um past the boundary, and one met4 beside it). Run 1 had 5 of the same kind
  at bank 0's edge. This is what fails north gap 3.
- 9 in the AHB end, against 21. The bins around the blockage's north edge (y 305 um) now
  reach 86 to 98% after global route, and 4 of the 9 tracks lie just above that edge.
- 5 on met1 and met2 over the north-east corner of ``u_sram_s1_b0`` at the mouth of south
  gap 1 (x 731 to 752 um, y 697 to 710 um), new in this run.
- 9 in the band, 2 along the north edge channel and 2 at the west region's edge beside
  bank 0 of set 1, in single gcells.

A macro is 416.54 um wide, 2.54 um over a whole number of gcells, so the free parts of the
gcells that hold its two pin bands add up to 4.36 um wherever it is placed. Keeping 0.91 um
free on the read side leaves at most 3.45 um on the write side, which is what run 2 has, and
moving the macros cannot take off the last few met3 tracks along the write edges.

The stage's hold repair inserted 208 buffers, and the antenna repair after it 336 diodes.
Hold ended at -0.010 ns on ``u_sram_s1_b3/u_macro/addr0[6]`` from ``wr_addr_q[6]``, with
-0.011 ns in all, where run E ended at +0.030 ns.

Figures
-------

Setup at ss with the flow SDC, each stage's own summary. Run E's stage figures are those of
its stage reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run E
     - Edge trial
     - Run 1
     - Run 2
   * - Repaired placement, setup WNS (ns)
     - +0.437
     - -0.010
     - -0.165
     - +0.539
   * - Clock tree, setup WNS (ns)
     - +0.063
     - +0.044
     - +0.041
     - +0.187
   * - Global route before repair, setup WNS (ns)
     - -5.135
     - -0.464
     - -3.386
     - -1.173
   * - Global route, end of stage, setup WNS (ns)
     - +0.015
     - +0.112
     - +0.276
     - +0.292
   * - Global route, end of stage, hold WNS at ff (ns)
     - +0.030
     - +0.029
     - +0.032
     - -0.010
   * - CUGR's first pass, total wire overflow
     - 50,295
     - 49,955
     - 48,834
     - 57,184
   * - Overflow at the end of the stage
     - 136 in 124 gcells
     - 178 in 166
     - 51 in 49
     - 31 in 30
   * - Bank 2's pin edge
     - 90
     - 3
     - 0
     - 0
   * - North-west corner
     - 4
     - 99
     - 0
     - 0
   * - AHB end of the west region
     - 12
     - 29
     - 21
     - 9
   * - North gap 1 (check)
     - 0
     - 17
     - 6
     - 0
   * - North gap 2 (check)
     - 5
     - 0
     - 0
     - 0
   * - South gap 1 (check)
     - 1
     - 2
     - 2
     - 0
   * - ``make check-grt``
     - fail
     - fail
     - fail
     - fail (north gap 3, 4)

The worst path at the repaired placement of run E and of run 1 runs from ``scan_en`` through a
chain of about 50 ``load_slew`` buffers to bank 3's read capture registers in set 0, and it
was still the worst after run 1's tree. Its slack moves with each placement (run 1 had 0.6 ns
less than run E). In run 2 the worst placed path is the AHB read path from ``ahb_haddr[2]``
to ``u_ahb_regs/ahb_hrdata[2]`` (+0.539 ns), and at the end of global route the map stream's
``land_low_q[0]`` to ``u_counters/count[251]`` (+0.292 ns), the endpoint that failed run E's
extracted clean route.

Not checked
-----------

- Neither run went past global route, so the router's time and its single-thread passes at
  the band's west mouth (x 350 to 400 um, y 800 to 900 um) were not judged. Neither change
  touches that box.
- The CI flow and ``signoff --early`` were not run on the new floorplan. ``make
  check-floorplan`` passed on run 2 (west region 50.0%, band 48.1%, east channel 11.3%,
  write gaps 9.7 to 11.2%).
- The hold miss of -0.010 ns at the end of run 2's global route was not followed into the
  route stage.
- The cross topology was not run with these changes. Its open column in ``5_place.tcl`` is
  now taken as the middle gap, since the pair shift moves its width off the floorplan's
  figure.
- Each run was made once, so how much of the difference in the scattered single gcells is
  the placer's variation was not measured.
- Not tried: a lower met3 adjustment, a different gcell size, keep-outs at the mouth of south
  gap 1 and at the AHB blockage's north edge, and a blockage with another density.
