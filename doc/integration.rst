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
