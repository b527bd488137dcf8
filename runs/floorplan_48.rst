Floorplans at 48%
=================

The 35% outline (die 3,727,300 um²) is 11.4% larger than the specification's frozen outline
(at most 3,345,000 um²). These runs judged floorplans at 48% again, after a census of the 35%
route, with the map bus change and with each unit's cells held together. Every run used 4
threads, the fitted layer RC, ``UTILIZATION=0.48 BAND_NETS=300 ASPECT_MIN=1.3 ASPECT_MAX=1.5
UNIT_BOUNDS=1`` and went from the netlist to the end of the global-route stage. None of them
routes.

Census of the 35% route
-----------------------

``scripts/census.tcl`` counts the nets whose global-route guides cross each cut, by the
units they join, followed through buffers. On run A (flow of be50e47, netlist of 893fbf6,
the 35% strips) it gave:

.. list-table::
   :header-rows: 1

   * - Cuts
     - Nets per cut
     - Within one unit
     - Between units
     - Tracks after the reserve
   * - Band, every 100 um
     - 200 to 557
     - 70 to 411
     - 119 to 212
     - 714 (289 um band)
   * - West region, every 100 um
     - 187 to 475
     - 
     - 43 to 150
     - 
   * - Gap mouths
     - 37 to 104
     - 
     - 
     - 114 to 147

Most nets at each cut joined cells of one unit (map control up to 218 at one band cut, FFT
0 173, power 1 118, detect 101), because the placer spread each unit over its whole region.
Between units, each set's SRAM read data took about 32 nets at every band cut (63 to 76 for
both sets, 4 x 32 bits per set entering the band for a map read 8 words per map cell), the
map control's writes to the banks 28 to 34 per set, map control to detect up to 45, detect
to the report buffer 32, the map stream to the map-link ports 67 down the west region, and
configuration to its users 16. Those figures are from that run's report, whose database is
no longer kept.

Two fixes followed. The map bus change (commit 423ac07) gives each set one chained 32-bit
read bus and puts a register between the map control and the banks' write registers, and
unit bounds (``flow/pnr/unit_bounds.tcl``) move each unit's cells into a slice of its region
after the first global placement.

Runs
----

- **Cross**, netlist of 893fbf6: the read gap widened into a 229.5 um column (plan, section
  Floorplans at 48%). Flow of b5c27f2, whose tree stage stopped at its own check (the
  builder's long-wire repair put ``buf_16`` repeaters on the ``clk_core`` root net), so the
  tree came from the stage of e3b788b, which swaps them for clock buffers.
- **Strips**, netlist with the map bus change (54,635 cells): flow of b80ffdf. The west
  region held 70.0% and the band 66.2% of their area before taps.
- **Cross with the map bus change**: flow of b80ffdf, column 237.8 um, column 63.3% and band
  arms 74.2% before taps.
- **Cross with the map bus change and open channels**: flow of 2d9262d with
  ``CHANNEL_OPEN=0.4``, four rows in ten of each gap, edge channel and the east channel
  open to the placer.

``floorplan_48_strips.png`` and ``floorplan_48_cross.png`` show the repaired placements of
the two runs with the map bus change, drawn by ``make place-picture`` (FFTs dark
blue, windows cyan, AHB slave brown, power orange, map control purple, detect pink, macro
interface registers green, repair buffers yellow).

Run A's own global route, the 35% reference, had 47,026 tracks of overflow after CUGR's
first pass and none at the end of the stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cross
     - Strips, bus change
     - Cross, bus change
     - Cross, bus change, open channels
   * - Die (um)
     - 2087.02 x 1602.08
     - 2095.30 x 1602.08
     - 2095.30 x 1602.08
     - 2095.30 x 1602.08
   * - Placed setup WNS (ns)
     - +0.039
     - +0.694
     - -1.608
     - +0.027
   * - Tree stage setup WNS (ns)
     - +0.049
     - -10.877
     - -0.378
     - -0.123
   * - Overflow after CUGR's first pass
     - 81,471
     - 153,976
     - 87,928
     - 131,833
   * - Global-route WNS before repair (ns)
     - -2.329
     - -86.637
     - -3.999
     - -7.833
   * - Overflow at the end of the stage
     - 45,307
     - stopped
     - 41,479
     - stopped
   * - Global-route WNS at the end (ns)
     - -28.309
     - stopped
     - -32.783
     - stopped

The run with open channels was stopped after an hour in the stage's repair, once its first
pass had shown half as much overflow again as without them. The strips run was stopped in
the stage's repair: its first pass left twice the cross's
overflow, and the tree stage had already lost 11 ns on the AHB read path, where an
``o21ai_0`` drove 84 fF at 4.46 ns of slew. The placed database had met timing, so cells
of the west region's full south end moved apart in the tree stage, which we did not
examine further.

Where it fails
--------------

The cuts are not the limit. On the cross with the bus change every band cut carried 215 to
451 nets against 567 tracks, every column cut 288 to 533 against 594, and the gap mouths 58
to 452 against 114 and 594. Only the west channel was over (168 against 147). The overflow
lies inside the logic regions, which hold 63 to 74% of their area before taps, and more with
taps, the tree and the repair buffers. Of the 8,210 gcells that CUGR's first pass listed as
overflowing, 7,480 had no capacity at all on the layer used, which means nets laid over the
macros, and nets of the AHB slave were named in 4,248 of them. The cross's column
holds the AHB slave's register file in a 230 um wide strip, where one cut crossed 162 of its
own nets, and the FFTs, where one cut crossed 256 nets of FFT 0. At 48% the macros and
their channels take about 78% of the core, so the logic sits near 70% wherever it is placed, and
its own wiring does not fit on met1 to met4 with the router's reserve. At 35% it sits near
50% and routes.

The map bus change cut the SRAM read data at the band cut at x 856 (beside the column)
from 64 nets to 42 and the overflow at the end of the stage by 8% (45,307 to 41,479). The chained bus
still crosses every cut of the band with 32 nets a set, so it helps only at cuts that
several banks' buses used to cross together. Opening the channels let logic into them and raised the first pass's overflow from
87,928 to 131,833, since its nets must leave the channels through the gap mouths.

Figures from the reports
------------------------

Cross, end of the global-route stage (``reports/8_grt_congestion.rpt``)::

   place              layers       cut um   tracks   budget  grt cap  grt used  overflow
   band west mouth    met1,met3     181.2      799      532      852       736        40
   south gap 1        met2,met4      40.0      129       93      157       163       465
   south gap 2        met2,met4     229.5      748      548      765       610      3975
   total overflow     45307 in 36666 gcells

Cross with the bus change, the same report and the census (``census.rpt``)::

   south gap 1        met2,met4      40.0      129       93      157       157       613
   south gap 2        met2,met4     237.8      775      568      810       660      2901
   total overflow     41479 in 36269 gcells
   band x 856: 451 nets        222  u_fft1 > u_fft1
   column y 407: 321 nets      162  u_ahb_regs > u_ahb_regs
   column y 1408: 533 nets     256  u_fft0 > u_fft0

Outcome
-------

All four runs miss. With the map bus change the netlist is 1.2% larger, so 48% now gives a
die of 3,356,800 um², 0.4% above the frozen outline's limit even before routing. Closure
goes on in the 35% outline, and the 48% utilization and the die area goal stay open in
``signoff/pending`` and the README. A floorplan that reaches 48% needs less wiring inside
the AHB slave's register file, the FFTs and the windows, or signals on met5.

Not done: a third topology beyond strips and cross, the strips run's end of stage, and
the router's first passes on any of them, since none reached a global route without
overflow. The trial databases are not kept.
