Integration notes
=================

``mtd`` is one flat hard block with eight SRAM macros inside. It is placed in the
radar processor next to the corner-turn buffer (west), the DRAM controller (north), the
plot extractor (east) and the AHB fabric (south). The interface document specifies the
ports and registers. These notes give what the chip and the neighbours must provide at the
block's boundary.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Setup, hold uncertainty
     - Domain
   * - ``clk_core``
     - 12.5 ns (80 MHz)
     - 50 ns (20 MHz)
     - 0.375 ns, 0.05 ns
     - Data path, clutter map with the 16 macro clock pins, map links, reports,
       counters, scan chains 0 to 6
   * - ``hclk``
     - 20 ns (50 MHz)
     - 50 ns
     - 0.6 ns, 0.05 ns
     - AHB slave, register file, scan chain 7

The two clocks are asynchronous. Every crossing between them lies inside the block, through
two-flop synchronizers and held words that a synchronized handshake qualifies, so the chip
needs no phase or frequency relation between them. ``hclk`` may stop between AHB
transfers, and the core runs on. Both enter on the
south edge, ``clk_core`` near the middle under the root of its tree and ``hclk`` near the
west end under the AHB slave (Pins). Like every input, each clock pin is timed as driven by
a ``sky130_fd_sc_hd__buf_4``.

Insertion delay
~~~~~~~~~~~~~~~

The port budgets count from the clock edge at the block's registers, not at its clock pins
(Port timing). The chip's tree must therefore treat each clock pin of the block as a sink
whose insertion delay is the mean arrival of that clock at the block's registers, and
balance it with the neighbours' registers.

The figures are given by ``make check-clock-tree`` on the final layout, with extracted
parasitics and the functional constraints. Each arrival is taken from the clock pin,
midway between early and late, so the derates cancel. For each clock the ``registers`` row
of the report gives the earliest, mean and latest arrival.

The table gives the figures of run L's final layout (``make signoff`` of commit 74ea500,
``runs/run_l.rst``), the layout of release 1.0. At the typical corner no arrival is measured.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
   * - ``clk_core``
     - ss_100C_1v60, max RC
     - 3.578
     - 4.062
     - 4.770
   * - ``clk_core``
     - ff_n40C_1v95, min RC
     - 1.332
     - 1.503
     - 1.741
   * - ``hclk``
     - ss_100C_1v60, max RC
     - 2.396
     - 2.732
     - 2.988
   * - ``hclk``
     - ff_n40C_1v95, min RC
     - 0.892
     - 1.004
     - 1.091

The plan holds the latest ``clk_core`` arrival to 4.5 ns at ss, which this layout misses.

Resets
------

Both resets are active low and asserted asynchronously. Each clears its own domain while
the other runs on. The minimum lengths count edges of the named clocks, so those clocks
must run while a reset is held.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Release
     - Timing in functional mode
     - Alone, it
   * - ``rst_core_n``
     - 8 ``clk_core`` and 3 ``hclk`` cycles
     - At any time. A two-flop synchronizer (``mtd_reset_sync``) on ``clk_core``
       releases the core.
     - Asynchronous. The pin must reach the synchronizer within one ``clk_core`` period
       (12.5 ns, ``set_max_delay``), and has no hold check.
     - Clears the pipeline, the report buffer, the counters, the map control and the link
       state, and loses the map in both sets. The register file keeps its contents, and on
       release the core fetches the last committed configuration and restarts the map if
       ENABLE is set.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - On an ``hclk`` edge, by the fabric. The AHB address-phase register takes the pin
       directly, and the rest of the slave follows through ``mtd_reset_sync``.
     - A synchronous AHB input with 10 ns maximum and 0 minimum delay, so recovery and
       removal are checked.
     - Returns the register file to its reset values and abandons a configuration
       transfer whose last word the core has not taken. The core runs on with the
       configuration it holds.
   * - Both
     - The longer of the two
     -
     -
     - The core holds no configuration. It takes no sample and sends no map word until a
       ``COMMIT`` with ENABLE set has been applied.

- ``hresetn`` is the fabric's reset, and the fabric must present no transfer while it is
  low, because the slave ignores the bus then with ``ahb_hreadyout`` high. A transfer in
  the first cycle after the release takes effect, and its data phase is held with
  ``ahb_hreadyout`` low until the rest of the slave is out of reset.
- While ``rst_core_n`` is low, and until the core holds a configuration with ENABLE set,
  ``in_ready``, ``mapin_ready``, ``rpt_valid`` and ``mapout_valid`` are low.
- In scan shift, ``scan_mode`` makes the internal resets follow the pins, and both pins are
  timed as inputs of their clocks with the shift budget (Port timing).
- The block has no other reset.

Port timing
-----------

Every output leaves a flip-flop and every input enters one. The budgets below are the
specification's. An input delay is the time after the clock edge by which the neighbour's
signal must reach the block's pin, with its clock-to-output, logic and the chip's wire. An
output delay is the time that the neighbour needs from the block's pin to its capture flop,
setup included, before the next edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Neighbour
     - Clock
     - Inputs
     - Outputs
     - Input delay (ns)
     - Output delay (ns)
   * - Burst input
     - Corner-turn buffer
     - ``clk_core``
     - ``in_valid``, ``in_data``, ``in_cell``, ``in_burst``
     - ``in_ready``
     - 5.6
     - 5.6
   * - Map links
     - DRAM controller
     - ``clk_core``
     - ``mapin_valid``, ``mapin_data``, ``mapin_last``, ``mapout_ready``
     - ``mapout_valid``, ``mapout_data``, ``mapout_last``, ``mapin_ready``
     - 6.8
     - 6.8
   * - Reports
     - Plot extractor
     - ``clk_core``
     - ``rpt_ready``
     - ``rpt_valid``, ``rpt_data``
     - 5.0
     - 5.0
   * - AHB-Lite
     - Fabric
     - ``hclk``
     - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_hwdata``, ``ahb_hready``, ``hresetn``
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - 10.0
     - 10.0
   * - Scan chains 0 to 6
     - Test access
     - ``clk_core``
     - ``scan_in[6:0]``
     - ``scan_out[6:0]``
     - 5.0
     - 5.0
   * - Scan chain 7
     - Test access
     - ``hclk``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 8.0
     - 8.0

- Minimum delays are 0 on every port. The block is checked for hold as if an input changed
  right at the clock edge and as if a neighbour needed no hold time after it.
- Inputs are timed as driven by ``sky130_fd_sc_hd__buf_4`` and outputs as loading 20 fF. A
  longer wire or a larger load must be buffered near the pin to keep within the budget.
- The scan ports get 40% of their clock's period in functional mode. In scan shift every
  port gets 20 ns, 40% of the 50 ns period, as input and output delay on its own clock
  (``hclk`` for the AHB ports, ``hresetn`` and chain 7, ``clk_core`` for the rest,
  ``rst_core_n`` included).
- ``scan_en`` and ``scan_mode`` are held low in functional mode and high in scan shift, and
  sign-off times them as constants. The flow gives a change of either 30 ns from the pin to
  the registers, so in scan shift the tester must settle it within 20 ns of the clock edge.

Some inputs reach logic before their flop in the same cycle, within the rest of the period
after their input delay:

- ``rpt_ready`` and ``mapout_ready`` also enable their interface's output register, so that
  a stream can move one word every cycle.
- The AHB inputs pass the register file's read multiplexer into the data-phase register
  that drives ``ahb_hrdata``, so that reads need no wait state. ``ahb_haddr`` has the
  longest of these paths.

No output depends on an input of the same cycle, so no combinational path crosses the
block.

Each budget counts from the clock edge at the clock pin of one of the block's registers,
the one nearest the mean arrival of its clock's registers at both the slow and the fast
corner (``at_mean_arrival`` in the SDC). The neighbours' registers must therefore be
clocked at that mean (Insertion delay), and any skew between them and the mean comes out
of the neighbour's side of the budget. Sign-off holds every port register of the block
within the specification's port-skew limit of that mean at every corner, 0.5 ns on
``clk_core`` and 0.6 ns on ``hclk`` (Open items), and the block's timing of its port paths
includes the offset.

Corner-turn buffer
------------------

- Once a range cell's first sample is taken, the other 15 samples come on consecutive
  cycles. Gaps are tolerated and counted, but the latency limit holds only for a stream
  without them.
- ``in_cell`` increases within a burst and ``in_burst`` changes only between range
  cells. One burst is one azimuth column.
- A sustained stream of one range cell every 16 cycles is taken without a stop,
  across burst boundaries too.

DRAM controller
---------------

- Reset the link state of both map links with ``rst_core_n``.
- Accept map-out words without waiting for map-in words to be taken.
- Answer every map-out header, in order, with one map-in column for its next tag. Store
  a data column under its stored tag.
- Send a map-in column only as the answer to a header.
- When a header's next tag equals its stored tag, answer with the column that follows
  the header. Map-out never waits for map-in, so waiting for those data words cannot
  deadlock.
- ``mapin_last`` marks the last data word of each column.

Plot extractor
--------------

- Reports of a range cell leave within 36 ``clk_core`` cycles of its last sample when
  ``rpt_ready`` is high and the input comes one sample per cycle. A gap, or a range cell
  cut short, stops the whole pipeline and delays every range cell in it by as long, so
  the limit holds for a stream without gaps. Azimuth can then be stamped at a fixed
  offset.
- ``rpt_ready`` may be low for any time. The block stops taking samples rather than lose
  a report.

Software
--------

- Write the working registers, then ``COMMIT`` (with ENABLE set to start). Poll
  ``STATUS.COMMIT_BUSY`` before the next ``COMMIT``, which otherwise gets ERROR.
- A new column length needs ``COMMIT`` with RESTART, which discards the clutter map.
- Take counter values with ``SNAPSHOT`` and read ``CNT[i]`` once ``SNAPSHOT_BUSY`` clears.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``, and the macros' ``vccd1`` and
``vssd1`` are joined to them inside. The grid has met1 rails along the cell rows, met4
straps 1.6 um wide at a 54.4 um pitch over the standard cells, and met5 straps 5 um wide
across the whole die, one of each net every 54.02 um. Each macro's met4 ring lies under
met5 straps of its own nets. Signals route on met1 to met4 only.

Every met5 strap runs to the west and the east die edge, and each end is a pin of its net
(the supply rows under Pins). The chip must connect every strap end on both edges to its
supply, for example with a ring along each of those edges. The block's IR analysis takes
each strap end as an ideal source. ``signoff/mtd.sources.toml`` lists them, 31 straps of
each net at the current netlist's die, and is generated from the flow's grid by
``scripts/power_sources.tcl`` (``make power-sources``). ``make check-sources`` compares it
with the grid of a run.

The last sign-off run that measured power, on the last clean route (e787183), read
146.7 mW at the typical corner in the workload, with 6 mW for each macro, which is about
82 mA on each rail.

IR drop budget
~~~~~~~~~~~~~~

The specification limits static IR drop to 3% of the supply on each rail, at the typical
corner (54 mV of 1.80 V), with 6 mW for each macro (an estimate). In a hierarchy the limit
is shared out between the levels, because the chip's drop to the strap ends and the
block's drop from them add. We take half of it. Sign-off judges the block against the
whole 3%, since the specification's limits file sets that bar and a configuration cannot
restate it, so the block's share is read from sign-off's drop figure for each rail.

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Share of the supply
     - Drop (mV)
   * - ``mtd``
     - From the strap ends to any cell or macro supply pin
     - 1.5%
     - 27
   * - Chip
     - From the chip's supply to the worst strap end of ``mtd``
     - 1.5%
     - 27

The block measured 0.85% (15 mV) on each rail on the last clean route (e787183), and run
A (be50e47) passed at 147.5 mW.

Pins
----

The table gives each group of pins with its edge, layer and span. A span runs between the
centres of the outermost shapes, along x on the north and south edges and along y on the
west and east edges, from the lower left corner of the die. The supply rows are the met5
strap ends where the parent's ring connects.

The table is generated by ``make pin-table`` (``flow/handoff/pin_table.tcl``) from a
database given as ``PIN_TABLE_DB``. The one below comes from the global-route database of
run D (commit a3bf103, runs/grt_35.rst). The ports are placed again after global placement,
so the table is generated again from the final database for the hand-off.

.. Generated by flow/handoff/pin_table.tcl (make pin-table) from 8_grt.odb.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Direction
     - Layer
     - Shapes
     - From (um)
     - To (um)
   * - west
     - ``VGND``
     - ground
     - met5
     - 62
     - 31.17
     - 1651.77
   * - west
     - ``in_data[63:0]``
     - input
     - met3
     - 64
     - 32.98
     - 851.02
   * - west
     - ``VPWR``
     - power
     - met5
     - 62
     - 58.17
     - 1678.77
   * - west
     - ``in_cell[12:0]``
     - input
     - met3
     - 13
     - 839.46
     - 921.06
   * - west
     - ``in_ready``
     - output
     - met3
     - 1
     - 908.14
     - 908.14
   * - west
     - ``in_valid``
     - input
     - met3
     - 1
     - 920.38
     - 920.38
   * - west
     - ``in_burst[15:0]``
     - input
     - met3
     - 16
     - 927.86
     - 987.02
   * - north
     - ``mapin_data[63:0]``
     - input
     - met2
     - 64
     - 275.77
     - 336.49
   * - north
     - ``mapout_data[63:0]``
     - output
     - met2
     - 64
     - 277.15
     - 336.95
   * - north
     - ``mapout_valid``
     - output
     - met2
     - 1
     - 281.75
     - 281.75
   * - north
     - ``mapout_last``
     - output
     - met2
     - 1
     - 287.73
     - 287.73
   * - north
     - ``mapin_ready``
     - output
     - met2
     - 1
     - 290.03
     - 290.03
   * - north
     - ``mapin_valid``
     - input
     - met2
     - 1
     - 300.61
     - 300.61
   * - north
     - ``mapout_ready``
     - input
     - met2
     - 1
     - 301.99
     - 301.99
   * - north
     - ``mapin_last``
     - input
     - met2
     - 1
     - 310.73
     - 310.73
   * - east
     - ``VGND``
     - ground
     - met5
     - 62
     - 31.17
     - 1651.77
   * - east
     - ``VPWR``
     - power
     - met5
     - 62
     - 58.17
     - 1678.77
   * - east
     - ``rpt_data[63:0]``
     - output
     - met3
     - 64
     - 717.06
     - 846.94
   * - east
     - ``rpt_ready``
     - input
     - met3
     - 1
     - 837.42
     - 837.42
   * - east
     - ``rpt_valid``
     - output
     - met3
     - 1
     - 838.10
     - 838.10
   * - south
     - ``scan_in[7:0]``
     - input
     - met2
     - 8
     - 10.35
     - 2176.49
   * - south
     - ``scan_en``
     - input
     - met2
     - 1
     - 10.81
     - 10.81
   * - south
     - ``ahb_htrans[1:0]``
     - input
     - met2
     - 2
     - 11.27
     - 307.97
   * - south
     - ``ahb_hwdata[31:0]``
     - input
     - met2
     - 32
     - 11.73
     - 292.33
   * - south
     - ``hclk``
     - input
     - met2
     - 1
     - 112.47
     - 112.47
   * - south
     - ``scan_out[7:0]``
     - output
     - met2
     - 8
     - 140.99
     - 2139.69
   * - south
     - ``scan_mode``
     - input
     - met2
     - 1
     - 201.71
     - 201.71
   * - south
     - ``ahb_hrdata[31:0]``
     - output
     - met2
     - 32
     - 248.63
     - 320.85
   * - south
     - ``ahb_haddr[11:0]``
     - input
     - met2
     - 12
     - 286.35
     - 328.21
   * - south
     - ``ahb_hwrite``
     - input
     - met2
     - 1
     - 298.77
     - 298.77
   * - south
     - ``ahb_hreadyout``
     - output
     - met2
     - 1
     - 305.67
     - 305.67
   * - south
     - ``hresetn``
     - input
     - met2
     - 1
     - 306.13
     - 306.13
   * - south
     - ``ahb_hsize[2:0]``
     - input
     - met2
     - 3
     - 308.43
     - 310.73
   * - south
     - ``ahb_hsel``
     - input
     - met2
     - 1
     - 308.89
     - 308.89
   * - south
     - ``ahb_hready``
     - input
     - met2
     - 1
     - 310.27
     - 310.27
   * - south
     - ``ahb_hresp``
     - output
     - met2
     - 1
     - 314.87
     - 314.87
   * - south
     - ``clk_core``
     - input
     - met2
     - 1
     - 1044.89
     - 1044.89
   * - south
     - ``rst_core_n``
     - input
     - met2
     - 1
     - 1999.39
     - 1999.39

Views
-----

``make handoff`` writes the views into ``build/handoff`` and then reads each one back in
the tool that uses it. It fails on a read error or warning, on a pin that the LEF, the
three Liberty models and the netlists do not agree on, and on a net with loads that a
corner's SPEF leaves unannotated. The stamps and logs are in ``build/handoff/checks`` and
``build/handoff/logs``.

- ``mtd.v`` is the netlist for timing and simulation. It leaves out the well taps and
  fillers, which have no function and no Liberty cell. ``mtd_pg.v`` keeps every instance
  and the supply ports for LVS.
- The Liberty models ``mtd_slow``, ``mtd_fast`` and ``mtd_typical`` are of the functional
  mode, each with its own RC corner (max, min and nominal SPEF). ``VPWR`` and ``VGND`` are
  pg_pins, so a netlist without supplies links to them.
- A driver may be missing from a SPEF only if it has no load, such as an unused input
  port, the idle output of a tie cell or the read data of a macro's port 0, which only
  writes.

SRAM views
----------

The eight macros are the kit's ``sky130_sram_2kbyte_1rw1r_32x512_8``, placed from the kit's
GDS unchanged. The flow reads run-time copies of two of their views, written by the
technology set-up from the installed kit at build time and never committed. Each copy is
kept for a reason that the kit's view cannot serve.

.. list-table::
   :header-rows: 1

   * - View
     - Change
     - Reason
   * - Liberty (typical only)
     - The bus-level ``max_transition`` of 0.04 ns on ``addr0``, ``wmask0`` and ``addr1``
       is removed. The SDC sets the block's 1.2 ns limit instead.
     - No cell of the library drives a pin within 0.04 ns, so the resizer stops on those
       pins at the slow corner. Sign-off lists the pins as macro pins and judges them
       against the SDC's limit.
   * - LEF
     - Every input pin gets ``ANTENNAGATEAREA 0.06``.
     - The kit's LEF has no antenna data, so nets into the macro could break the antenna
       rule in the GDS while the router's own check passed.
   * - LEF
     - On met3 and met4 the obstructions along the two pin edges are cut back to 1.36 um
       from the edge, each met4 pin's continuation up to that line is obstructed, and met3
       is obstructed over the rest of the macro.
     - The macro's layout has nothing but the pins within 1.36 um of those edges. With the
       kit's obstructions from 0.62 um the router found no clean access to the pins.

The integrator receives only the block's own views (GDS, LEF abstract, Liberty at each
corner, netlists, SPEF and the SDC of each mode), in which the macros are internal. The
block's Liberty carries the macros' timing from their typical view with a 10% derate, so
figures on paths through the macros are estimates.

Open items
----------

Release 1.0 (doc/release.rst) is run L's layout (``make signoff`` of commit 74ea500,
``runs/run_l.rst``), and every figure below is run L's. The block is not signed off and is
not yet a hand-off. Each item names its row in ``signoff/pending`` in brackets. Routing,
antennas, DRC, LVS, IR drop (0.85%), hold (+0.010 ns at ff), port skew (0.425 ns
``clk_core``, 0.326 ns ``hclk`` at ss) and clock-pin slew (141.3 ps at tt) pass sign-off.

The RTL after the release ends every map-in answer at its ``mapin_last`` or after data word
4L-1, and after a missing ``mapin_last`` it takes a last-carrying word with the requested tag
as the next answer's header (interface document, Map links). The views of release 1.0 hold
the earlier map-in behaviour, in which a controller that drops a ``mapin_last`` and goes on
with its next answer stops the block until ``rst_core_n``. Run O (``make signoff`` of commit
575167e, ``runs/run_o.rst``) lays out the later RTL with the same outline. It is not signed
off either, and it differs from run L at the boundary as follows:

- Setup is met at every corner in both modes (+0.154 ns at ss in func), the boundary paths
  from ``ahb_haddr`` to the AHB read-data registers included.
- Hold misses by 0.006 ns at ff on one path inside the block, and one clock leaf inside it
  breaks the antenna rule on met1.
- Port skew at ss is 0.448 ns (``clk_core``) and 0.389 ns (``hclk``), and clock-pin slew at
  tt 135.9 ps. 207 pins are over the slew limit at ss and 1 over its capacitance limit.
- The latest ``clk_core`` register arrives at 5.117 ns at ss (run L 4.770 ns): global route
  laid the trunk net from the ``clk_core`` port buffer longer, and every ``clk_core``
  register follows it.
- Its views are built by ``make handoff`` and read back like run L's; the insertion delays in
  the table above are run L's.

The items below give run L's figures.

- Outline (``mtd:goals:die_area_um2``, ``utilization``). The die is derived at 35%
  utilization, 2189.14 x 1710.88 um (3,745,400 um²), against the specification's 48% and
  its frozen outline of at most 3,345,000 um². No floorplan at 48% routed on met1 to met4
  (``runs/route_capacity.rst``, ``runs/floorplan_48.rst``). The chip's floorplan must hold
  the larger outline.
- Die aspect (``aspect``). The die is 1.280:1 wide, not the specification's rectangle of
  about 1.4:1, so the block's slot is taller and narrower than planned. The two SRAM strips,
  with the macros standing, and the band set the least die height of 1710.88 um, and 1.4:1
  would need a die 2395 um wide, 9.4% more area.
- Setup (``mtd:slack``). -1.377 ns at ss in func on two write-data registers of set 0,
  through a buffer that the ECO stage's last slew repair added. Every other corner and mode
  meets setup. No boundary path is among the misses.
- Slew and capacitance (``mtd:electrical``). 133 pins over the 1.2 ns slew limit at ss and 3
  over their capacitance limit, on nets inside the block. No boundary pin is among them.
- Clock tree targets (``clock_tree``). ``make check-clock-tree`` misses at ss the latest
  ``clk_core`` register arrival (4.770 ns against 4.5), the register skew (1.192 ns against
  1.0), and the clock gates, report port registers and scan port registers (0.928, 0.613
  and 0.569 ns against 0.5). The fast corner meets every target. The insertion delays of
  these notes come from the same check.
- Global-route overflow, correlation and stage margins (``grt_overflow``, ``correlation``,
  ``stage_margins``). They concern the flow's estimates, not the block's boundary.
- AHB read path. The path from ``ahb_haddr`` to ``ahb_hrdata`` has 2.97 ns of logic after
  its 10 ns input delay, and meets timing on run L.
- Hand-off views. ``make handoff`` built every view from run L's final database and read
  each back with extracted SPEF at every corner. The pin table above comes from run D's
  global-route database and has not been generated again from run L's final database.
