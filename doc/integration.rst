Integration notes
=================

``mtd`` is one flat hard block with eight SRAM macros inside. It is placed in the
radar processor next to the corner-turn buffer (west), the DRAM controller (north), the
plot extractor (east) and the AHB fabric (south). Ports and registers are specified in
the interface document. This note lists what the neighbours must do.

Clocks and resets
-----------------

- ``clk_core`` is 80 MHz and ``hclk`` 50 MHz. They are asynchronous, and the block
  synchronizes every signal between them.
- ``rst_core_n`` and ``hresetn`` are active low and may be asserted at any time. Hold
  each for at least its minimum length (interface document, Resets).
- ``hresetn`` must be released synchronously to ``hclk``. The AHB slave's address-phase
  register uses it directly, and its recovery and removal are timed against ``hclk``.
- ``rst_core_n`` must also reset the DRAM controller's link state for both map links.
- In functional mode ``scan_en`` and ``scan_mode`` are tied low.

Corner-turn buffer
------------------

- Once a range cell's first sample is taken, the other 15 samples come on consecutive
  cycles. Gaps are tolerated and counted, but the latency limit holds only without them.
- ``in_cell`` increases within a burst and ``in_burst`` changes only between range
  cells. One burst is one azimuth column.
- A sustained stream of one range cell every 16 cycles is taken without a stop,
  across burst boundaries too.

DRAM controller
---------------

- Accept map-out words without waiting for map-in words to be taken.
- Answer every map-out header, in order, with one map-in column for its next tag. Store
  a data column under its stored tag.
- Send a map-in column only as the answer to a header.
- ``mapin_last`` marks the last data word of each column.

Plot extractor
--------------

- Reports of a range cell leave within 36 ``clk_core`` cycles of its last sample when
  ``rpt_ready`` is high and the cell had no gap. Azimuth can therefore be stamped at a
  fixed offset.
- ``rpt_ready`` may be low for any time. The block stops taking samples rather than lose
  a report.

Software
--------

- Write the working registers, then ``COMMIT`` (with ENABLE set to start). Poll
  ``STATUS.COMMIT_BUSY`` before the next ``COMMIT``, which otherwise gets ERROR.
- A new column length needs ``COMMIT`` with RESTART, which discards the clutter map.
- After a core reset the block reloads the last committed configuration without help.
- Take counter values with ``SNAPSHOT`` and read ``CNT[i]`` once ``SNAPSHOT_BUSY`` clears.

Power and physical
------------------

- The block is fed at the ends of its met5 straps on the west and east edges, where the
  parent's ring meets it. It routes signals on met1 to met4 only.
- Pins: burst input on the west edge, map links on the north edge, reports on the east
  edge, and AHB, clocks, resets and scan on the south edge.
- Each SRAM macro is counted at 6 mW in the static IR analysis (an estimate). Timing
  through the macros rests on their typical-only views with a 10% derate, so figures on
  map paths are estimates.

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
