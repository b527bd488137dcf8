Run E: the full run of the current flow at 35%
==============================================

Run E is ``make signoff`` on commit 9f17422 with the committed defaults (``PNR_THREADS=4
ROUTE_THREADS=14 ROUTE_ITERATIONS=64 ECO_ROUNDS=2``). Its stages up to the clock tree gave
the same figures as run D, whose flow differs only in the global-route reserve at the macro
corners that was removed in c7fd1a3 (``runs/grt_35.rst``). The detailed router reached a
clean route after 30 passes and 2 h 47 min, most of it in passes that ran on one thread. The
route stage then repaired antennas on 148 nets, which reopened 11,409 violations, and the
run was stopped in the fourth pass of that second router call, where the log had been read
as a stall of the first. No ECO round, hand-off view or sign-off run was made. The clean
route was kept in the stage's ``9_route_wires.odb``, and the figures of the section Timing
of the clean route come from it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at ss (ns)
     - Setup TNS (ns)
     - Hold WNS at ff (ns)
   * - Repaired placement
     - +0.437
     - 0
     - -0.086 (ideal clocks)
   * - Clock tree
     - +0.063
     - 0
     - +0.042
   * - Global route, before repair
     - -5.135
     - -11.789
     - -0.227
   * - Global route, end of stage
     - +0.015
     - 0
     - +0.030

The netlist has 54,635 cells. The floorplan stage derived a core of 2178.10 x 1700.00 um and
a die of 2189.14 x 1710.88 um at 35.0% utilization. After the tree stage the latest
``clk_core`` register arrived at 4.693 ns at ss (plan target 4.5), the registers spread over
1.086 ns (1.0) and the macro clock pins over 0.353 ns (0.5). At the end of global route,
with placement estimates, the figures were 4.908, 1.139 and 0.504 ns.

Global-route overflow
---------------------

The stage ended with 136 tracks of overflow in 124 gcells, so ``make check-grt`` fails::

   north gap 2        met2,met4      50.0      162      118      180       183         5
   south gap 1        met2,met4      40.0      129       93      158       142         1
   total overflow     136 in 124 gcells

We listed every gcell over capacity from the database's gcell grid. 73 of the 124 are on
met3 in one column of gcells, x from 1669.8 to 1676.7 um, along the east edge of bank 2 in
both sets. The router reports them as capacity 0, usage 1 or 2, and the nets are the hold
buffers' nets into ``din0``, ``wmask0`` and ``addr0`` of ``u_sram_s0_b2`` and
``u_sram_s1_b2``::

   violation type: Horizontal congestion
           srcs: net:u_sram_s0_b2/net8978 net:u_sram_s0_b2/net8985
           comment: capacity:0 usage:2 overflow:2
           bbox = (1669.8000, 1483.5000) - (1676.7000, 1490.4000) on Layer -

Bank 2's east edge lies at 1676.8 um, 0.1 um past the gcell boundary at 1676.7 um. Its pins
lie in the 1.36 um band inside that edge, so the whole band falls in a gcell whose met3 the
macro's obstruction fills, and each pin's wire counts as overflow. Bank 0's east edge, with
the same pins, lies 1.62 um past a boundary: its edge gcell takes part of the gap and shows
5 of 10 tracks used. The overflow at bank 2 is therefore a matter of where the macro edge
falls on the 6.9 um gcell grid, not of the nets' number. The other 51 gcells are on met4
over the macros and in the gaps (28), on met3 and met2 in the gaps (11), and over bank 0 on
met1 to met3 (6).

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - 0
     - 56,799
     - 6.5
   * - 1
     - 29,100
     - 6.0
   * - 2
     - 27,443
     - 5.8
   * - 3
     - 9,437
     - 8.7
   * - 4
     - 4,215
     - 5.4
   * - 5
     - 2,642
     - 4.2
   * - 6
     - 1,805
     - 3.5
   * - 7
     - 1,384
     - 3.0
   * - 8
     - 875
     - 4.9
   * - 9
     - 739
     - 8.4
   * - 10
     - 465
     - 7.5
   * - 11
     - 242
     - 6.8
   * - 12
     - 215
     - 5.6
   * - 13
     - 179
     - 4.2
   * - 14
     - 177
     - 8.1
   * - 15
     - 177
     - 6.9
   * - 16
     - 174
     - 9.0
   * - 17
     - 771
     - 4.7
   * - 18
     - 203
     - 19.2
   * - 19
     - 148
     - 8.7
   * - 20
     - 119
     - 13.3
   * - 21
     - 107
     - 4.2
   * - 22
     - 31
     - 3.7
   * - 23
     - 31
     - 0.4
   * - 24
     - 8
     - 0.1
   * - 25
     - 8
     - 1.3
   * - 26
     - 7
     - 0.0
   * - 27
     - 7
     - 0.0
   * - 28
     - 2
     - 4.8
   * - 29
     - 0
     - 0.0

The first four passes used the 14 threads (about 75 minutes of processor time each). From
pass 9 to pass 27, processor time and elapsed time were about equal: one region held each
pass on a single thread while the rest of the design was done, and those passes took 2 h
of the 2 h 47 min. The route ended with 3,203,379 um of wire and 512,054 vias.

The route stage's antenna check then found 148 nets over the ratio (193 pins). Its repair
(``repair_antennas -iterations 5 -ratio_margin 10``) placed 266 diodes and 7 jumpers in three
iterations, with a warning that on a detailed route it should make one (GRT-0121), and
legalized the placement again. The router's second call started from 11,409 violations and
was at 1,219 after four passes (9 minutes) when the run was stopped.

A second copy of the router on the same global route, at 13 threads and bounded at passes 0
to 13 (``ROUTE_ITERATIONS=13``), reproduced the first call's counts pass for pass, from
56,799 to 179, so the route repeats exactly at 14 and 13 threads.

Where the late passes worked
----------------------------

The second copy of the router wrote its 179 remaining violations.
171 of them lie in one box of 50 x 100 um, x from 350 to 400 um and y from 800 to 900 um,
inside the placement of the first channel's FFT at the west end of the band. All 179 are on
met1 and met2 (100 shorts, 79 spacing), between nets of ``g_channel[0].u_fft`` and a few of
``u_map_ctrl``::

   violation type: Metal Spacing
           srcs: net:g_channel\[0\].u_fft/_00774_ net:g_channel\[0\].u_fft/net6716
           bbox = (358.8600, 844.3200) - (358.9300, 844.5050) on Layer met1

The cells fill 44.7% of that box in the clean route, against 42.8% and 44.1% in the boxes to
either side and 51.8% further east, so the box is not denser than its neighbours, and global
route listed no overflow there. The markers gather in 5 um bins along the band's first two
met4 supply straps, VGND at x 358.3 um and VPWR at x 385.5 um, which run only across the
band and drop a met1-to-met4 via stack onto every rail of their net. West of them the
straps at x 303.9 and 331.1 um run the full height of the west region. The box is the band's
west mouth, where the west region's nets enter the band, and the FFT's logic spreads into it
there. The via stacks, the nets crossing the mouth and the FFT's pins together are the
likely cause; it has not been shown by a run.

Timing of the clean route
-------------------------

The clean route before the antenna repair was extracted with the ECO stage's own extraction
(``flow/handoff/extract.tcl``, the kit's max rules for ss and min rules for ff) and timed in
OpenROAD with the flow's SDC, without an ECO round.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean route, extracted
     - Run A, extracted before its ECO round (``eco_round.rst``)
   * - Setup WNS at ss
     - -0.072 ns (1 endpoint)
     - -0.460 ns
   * - Setup TNS at ss
     - -0.072 ns
     - -2.432 ns
   * - Hold WNS at ff
     - +0.013 ns
     - -0.077 ns
   * - Slew and capacitance violations, both corners
     - 595 and 12
     - 1,034 together

The only failing endpoint is a counter bit, ``u_counters/count[251]``, from
``u_map_stream/land_low_q[0]`` through the map control's select logic (11.4 ns of data path,
launch clock 4.508 ns, capture 4.050 ns)::

   4.508   clock network delay (propagated)
   9.030 ^ u_map_ctrl/place5853/X (sky130_fd_sc_hd__buf_4)       fanout 14, 0.196 pF
  15.924   data arrival time
  15.852   data required time
  -0.072   slack (VIOLATED)

The AHB read path from ``ahb_haddr[2]`` to ``u_ahb_regs/ahb_hrdata[2]`` has +0.744 ns
(design review R3-10).

Clock tree on the clean route
-----------------------------

``make check-clock-tree`` ran on the clean route with its own extraction
(``PNR_DIR`` set to a copy of the clean route, functional SDC). At ff every target is met. At
ss:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Figure
     - Target (ns)
     - Run E, clean route (ns)
     - Run A, after its ECO round (ns)
   * - ``clk_core`` registers and macros
     - latest arrival
     - 4.5
     - **5.046**
     - 5.734
   * - ``clk_core`` registers and macros
     - skew
     - 1.0
     - **1.308**
     - 1.670
   * - ``clk_core`` macro clock pins
     - skew
     - 0.5
     - 0.454
     - 0.813
   * - ``clk_core`` clock gates
     - skew
     - 0.5
     - **0.918**
     - 1.203
   * - ``clk_core`` burst port registers
     - skew
     - 0.5
     - **0.519**
     - 
   * - ``clk_core`` map port registers
     - skew
     - 0.5
     - 0.361
     - 
   * - ``clk_core`` report port registers
     - skew
     - 0.5
     - 0.447
     - 1.167
   * - ``clk_core`` scan port registers
     - skew
     - 0.5
     - **0.794**
     - 
   * - ``hclk`` registers
     - latest arrival
     - 4.5
     - 3.035
     - 
   * - ``hclk`` AHB port registers
     - skew
     - 0.6
     - **0.654**
     - 

The largest distance of a port register group from the mean of its clock's registers
(4.241 ns) is 0.417 ns for the map stream, 0.343 ns for the burst input and 0.292 ns for the
reports. The latest register is 0.81 ns after that mean, and the clock gates arrive from
2.64 to 3.56 ns, up to 1.60 ns before it.

Estimates against extraction on the clean route
-----------------------------------------------

``make correlation`` and ``make stage-margins`` ran on the same copy of the clean route, with
run E's own stage databases and summaries. The extracted figures are those of the clean route
before any ECO round, not of a final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run E, clean route
     - Run A
   * - Mean data-path delay error, 1,000 worst paths
     - 5%
     - 3.81%
     - 6.22%
   * - Global-route WNS (the check's estimate) against extracted
     - 0.25 ns
     - **0.309 ns** (+0.237 against -0.072)
     - 1.045 ns
   * - Placement to clock tree, setup WNS lost
     - 0.50 ns
     - 0.374 ns
     - 0.139 ns
   * - Clock tree to global route
     - 0.30 ns
     - 0.048 ns
     - 0.798 ns
   * - Global route to extracted
     - 0.25 ns
     - 0.087 ns
     - 1.181 ns

The stage-margin check takes the global-route WNS from the stage's summary (+0.015 ns), and
the correlation check its own estimate from the global-route database with the fitted layer
RC (+0.237 ns), which is why the two differ.

Antenna repair on the clean route (trial)
-----------------------------------------

The same repair with one iteration in place of five ran on a copy of the clean route,
followed by four router passes at 10 threads. It found the same 164 violations (148 nets),
put 251 diodes on them, moved no other cell and inserted no jumper.

.. list-table::
   :header-rows: 1

   * - After pass
     - Run E, five iterations
     - One iteration
   * - 0
     - 11,409
     - 4,166
   * - 1
     - 3,919
     - 843
   * - 2
     - 3,458
     - 688
   * - 3
     - 1,219
     - 336

After the fourth pass, with 336 router violations still open, 8 nets were over the antenna
ratio. The trial did not route to the end. The route stage and the ECO rounds now repair
antennas with one iteration (the tool also warns that a repair on a detailed route should
make one, GRT-0121).

The trial differed from run E in a second way: it read the clean route from disk in a new
session, where run E repaired in the router's own session. Run F repaired with one iteration
in the router's session and reopened 11,351, so the new session, not the iteration count,
made most of the difference (``run_f.rst``).

The layout picture ``layout_run_e.png`` is of run E's clean route, streamed by the flow's
``flow/handoff/gds.tcl`` and drawn by ``flow/handoff/layout_picture.py``, without fill and
before the antenna repair.

Data-pin edges on the gcell grid (trial)
----------------------------------------

A trial on a branch moved each pair of banks across a write gap by less than half a gcell,
so that the even bank's east edge lay 3.45 um and the odd bank's west edge 2.05 um past a
gcell boundary (bank 0 by +1.83 um, bank 2 by +3.35 um). It ran from the floorplan to the
end of global route with the flow of run E otherwise unchanged, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run E
     - Edge trial
   * - Repaired placement, setup WNS at ss (ns)
     - +0.437
     - -0.010
   * - Clock tree, setup WNS at ss (ns)
     - +0.063
     - +0.044
   * - Global route before repair, setup WNS (ns)
     - -5.135
     - -0.464
   * - Global route, end of stage, setup WNS (ns)
     - +0.015
     - +0.112
   * - Overflow at the end of global route
     - 136 in 124 gcells
     - 178 in 166 gcells
   * - Overflow gcells on met3 along bank 2's data-pin edge
     - 73
     - 2

The overflow at bank 2's pin edge went, as expected. The placement changed with the macros,
though, and new overflow appeared at the north-west corner of bank 0 of set 0 and next to
it in the west region under the die's north edge (on met1 and met2, 70 gcells), and in
north gap 1 (17 tracks over its capacity). The total did not fall, so the change was not
taken into the flow. Whether the router's single-thread passes lie at those places was not
established by this run.
