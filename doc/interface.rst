Interface and function of mtd
=============================

``mtd`` is the moving-target detector of the surface-radar processor. It takes two
corner-turned frequency-diversity channels, windows each 16-pulse burst of a range cell,
transforms it with a 16-point Doppler FFT per channel, sums the bin powers of both
channels, converts the sum to 16-bit log power and compares each bin with a clutter map
and with noise thresholds. Detections leave as report words. The clutter map is
averaged scan to scan and is held in eight SRAM macros, two sets of four. One set holds
the current azimuth column while the other set streams the previous column out to DRAM
and loads the next one.

This document states what is seen at the ports and registers. It is complete enough to
write a testbench and a reference model from, and the reference model in ``model/``
follows it bit for bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_core``
     - in
     - 80 MHz core clock. Datapath, clutter map, map links, reports, counters.
   * - ``hclk``
     - in
     - 50 MHz fabric clock, asynchronous to ``clk_core``. AHB slave and register file.
   * - ``rst_core_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a reset
       synchronizer on ``clk_core``.
   * - ``hresetn``
     - in
     - Fabric reset, active low, released synchronously to ``hclk`` by the fabric.
   * - ``scan_en``
     - in
     - Scan shift enable. 0 in functional mode.
   * - ``scan_mode``
     - in
     - Test mode. Makes the internal resets follow the reset pins and opens the clock
       gates' test input. 0 in functional mode.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Scan chains. Chains 0 to 6 are on ``clk_core`` and chain 7 is on ``hclk``. In the
       RTL ``scan_out`` is driven low. The chains are stitched after placement.

Every output leaves a flip-flop and every input enters a flip-flop. ``rpt_ready`` and
``mapout_ready`` may also enable the output register in the same cycle, so that the report
stream can move one word every cycle. Map-out needs two SRAM reads for each word and sends
at most one word every four cycles on average.

Burst input (west edge, ``clk_core``)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``in_valid``
     - in
     - A sample is offered.
   * - ``in_ready``
     - out
     - The sample is taken in a cycle where ``in_valid`` and ``in_ready`` are both high.
   * - ``in_data[63:0]``
     - in
     - {ch1 Q, ch1 I, ch0 Q, ch0 I}, each 16-bit two's complement (ch0 I in bits 15:0).
   * - ``in_cell[12:0]``
     - in
     - Range cell number, held for all 16 samples of the range cell and read only with
       ``in_valid`` high.
   * - ``in_burst[15:0]``
     - in
     - Burst tag, held for all samples of a burst and read only with ``in_valid`` high.
       It names the azimuth column.

A range cell is 16 samples, pulses 0 to 15 in order, with one ``in_cell`` and one
``in_burst``. The block processes range cells in frames of 16 pipeline cycles. A range
cell's first sample is taken only at a frame boundary. Between range cells the pipeline
runs on empty frames, so the last range cell of a stream drains without further input.
A sample offered in the middle of an empty frame waits for the next boundary (at most 15
cycles). The input stage can take up to two samples ahead of a frame boundary into its
skid buffer, so the handshake of a range cell's first sample can come before the boundary
at which its processing starts. Its last sample is taken exactly 15 cycles after that
boundary when there is no gap.

Rules for the corner-turn buffer:

- Once a range cell's first sample is taken, the buffer presents the other 15 samples on
  consecutive cycles. A gap (``in_valid`` low inside a range cell) is tolerated: the
  whole pipeline stops until the sample arrives, the range cell is processed correctly,
  and the gap is counted. A gap, or a range cell cut short, delays every range cell in
  the pipeline by as long, so the latency limit holds for a stream without gaps.
- Within a burst, ``in_cell`` increases from range cell to range cell. A range cell
  whose ``in_cell`` is not greater than that of the last range cell accepted in the same
  burst is dropped and counted (``CNT_DROPPED``).
- A change of ``in_cell`` or ``in_burst`` inside a range cell ends that frame as an
  error. The partial range cell is discarded (no report, no map update) and counts as
  never accepted (``in_cell`` order, the 32L count, visits). The rest of the frame runs
  empty. The offered sample is taken, held, and becomes the first sample of a new range
  cell at the next frame boundary. The event is counted (``CNT_FRAME_ERR``). A 15-sample
  range cell followed by the next range cell is such a case.

Map links (north edge, ``clk_core``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``mapout_valid``, ``mapout_ready``
     - out, in
     - Map-out word handshake.
   * - ``mapout_data[63:0]``
     - out
     - Header or data word.
   * - ``mapout_last``
     - out
     - Marks the last word of a map-out column.
   * - ``mapin_valid``, ``mapin_ready``
     - in, out
     - Map-in word handshake.
   * - ``mapin_data[63:0]``
     - in
     - Header or data word.
   * - ``mapin_last``
     - in
     - Marks the last word of a map-in column.

Each map-out column is a request to the DRAM controller. It begins with a header word and
either ends with the header (a header-only column, ``mapout_last`` on the header) or is
followed by the 4L data words of a processed column, with ``mapout_last`` on the last one.
L is the column length in map cells.

.. list-table:: Map-out header word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Next tag: the burst tag of the column the block asks to load.
   * - 31:16
     - Stored tag: the burst tag of the column that follows (0 in a header-only column).
   * - 32
     - Data flag: 1 when the column's data words follow.
   * - 39:33
     - 0
   * - 47:40
     - L - 1
   * - 63:48
     - 0

The controller answers every header, in order, with one map-in column: a header word that
carries the tag in bits 15:0 (other bits are ignored), then the 4L data words, with
``mapin_last`` on the last data word. It stores a data column under its stored tag.

Data word j (0 to 4L-1) of either link belongs to map cell m = j / 4 and holds bins
4k to 4k+3 of that map cell, where k = j mod 4: bin 4k in bits 15:0, 4k+1 in 31:16, 4k+2
in 47:32 and 4k+3 in 63:48. Each bin is a 16-bit log level as defined below.

Rules for the DRAM controller:

- It accepts map-out words without waiting for map-in words to be taken.
- Its link state is reset with ``rst_core_n``.
- It sends a map-in column only as the answer to a header, and answers headers in order.

Block behaviour on the links:

- ``mapin_ready`` is low while no request is outstanding.
- A map-in data word j is written only after map-out has read data word j of the same set
  (read before write). Map-out may lead map-in by any amount. A map-in header can be
  taken at any time after its request, so map-in may start ahead of map-out, and its data
  words then wait.
- An answer ends at its ``mapin_last`` or, where that is missing, after data word 4L-1,
  whichever comes first. This holds for answers that are written and for answers that
  are discarded.
- A map-in column whose header tag differs from the requested tag is discarded and
  counted (``CNT_MAPIN_TAG``). The block requests the tag again with a header-only
  column.
- A ``mapin_last`` on any word but data word 4L-1 (the header included) is a framing
  error, counted in ``CNT_MAPIN_FRAME``. The column is incomplete, so the block requests
  the tag again.
- A missing ``mapin_last`` on data word 4L-1 is also a framing error. The block keeps the
  4L words it has written and takes the next word as follows.

  - A word without ``mapin_last`` is the header of the next answer.
  - A word with ``mapin_last`` whose bits 15:0 equal the requested tag is the header of
    the next answer, carrying a last. That is a framing error as above, and the tag is
    requested again.
  - A word with ``mapin_last`` and any other value in bits 15:0 is the faulty column's
    last. It is discarded without a further count.

  A controller that drops one ``mapin_last`` and goes on with its next answer therefore
  loses no column, whether that answer is a whole column or a header with a last.
- Three inputs after a missing ``mapin_last`` are not realigned. Two or more extra words
  after the faulty column, or one extra last word whose bits 15:0 equal the requested tag,
  are taken as a header, and the block then stays one answer behind the controller, so
  each later column is discarded once as a wrong tag and requested again. A next answer
  whose header carries both ``mapin_last`` and a wrong tag is taken as the faulty column's
  last, and the block then waits for an answer that the controller has already sent. Only
  ``rst_core_n`` ends that wait.

Reports (east edge, ``clk_core``)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``rpt_valid``, ``rpt_ready``
     - out, in
     - Report handshake. ``rpt_ready`` may be low for any number of cycles. No report is
       lost: the pipeline stops when the 4-entry report buffer cannot take the reports
       already in flight.
   * - ``rpt_data[63:0]``
     - out
     - Report word.

.. list-table:: Report word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Log power P of the bin (both channels summed).
   * - 19:16
     - Doppler bin k, 0 to 15.
   * - 20
     - Notch flag: the map level of the bin exceeded the clutter threshold.
   * - 23:21
     - 0
   * - 36:24
     - Range cell (``in_cell``).
   * - 47:37
     - 0
   * - 63:48
     - Burst tag (``in_burst``).

Reports of one range cell leave in the FFT's bit-reversed bin order 0, 8, 4, 12, 2, 10,
6, 14, 1, 9, 5, 13, 3, 11, 7, 15, and only detected bins produce a report. Range cells
report in arrival order.

AHB-Lite slave (south edge, ``hclk``)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - AHB-Lite slave inputs. An address phase is taken when ``ahb_hsel``,
       ``ahb_htrans[1]`` and ``ahb_hready`` are high.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - Slave outputs.

Accesses are 32-bit (``ahb_hsize`` = 2) at word-aligned addresses. Any other size, and a
word access at an unaligned address, gets a two-cycle ERROR response and has no effect. A
read right behind a write of the same register returns the new value, and a ``STATUS``
read right behind a ``COMMIT`` or ``SNAPSHOT`` write shows the bit that it sets.
Addresses that are not in the register table read as 0 and ignore writes, with an OKAY
response. Writes to RO registers are ignored with an OKAY response. Transfers complete
with zero wait states, except the first transfer after ``hresetn`` as stated under
resets.

Registers
---------

The register file is in ``hclk``. Software writes a working copy and then writes
``COMMIT``. In that cycle the whole working copy is copied into a committed copy, and
only the committed copy is sent to the core, word by word over a four-phase handshake.
Writes to the working copy during a transfer are allowed and do not reach the core until
the next ``COMMIT``. Reads of a configuration register return the working copy.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D544401
     - Block identifier and version.
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ENABLE: the core takes samples and moves map data. [1] PRESET: a map restart
       fills the first column with ``PRESET_LEVEL`` in place of loading it.
   * - 0x008
     - ``COMMIT``
     - WO
     - 
     - [0] COMMIT: copy the working registers and send them to the core. [1] RESTART:
       with COMMIT, the core performs a map restart once the new configuration is
       applied. A write with bit 0 low has no effect. Reads return 0.
   * - 0x00C
     - ``STATUS``
     - RO
     - 
     - [0] COMMIT_BUSY: a configuration transfer is in progress. [1] SNAPSHOT_BUSY: set
       from an accepted ``SNAPSHOT`` until the counter registers hold the copy.
       [2] CORE_ACTIVE: the core is out of reset. [3] CORE_CONFIGURED: the core holds a
       complete configuration.
   * - 0x010
     - ``COL_LEN``
     - RW
     - 0
     - [7:0] L - 1, column length in map cells (1 to 256). Applied at the next map restart.
   * - 0x014
     - ``WEIGHT``
     - RW
     - 0
     - [7:0] map averaging weight w, in units of 1/256.
   * - 0x018
     - ``CLUTTER_THR``
     - RW
     - 0xFFFF
     - [15:0] clutter threshold, log units.
   * - 0x01C
     - ``NOTCH_OFFSET``
     - RW
     - 0
     - [15:0] detection offset above the map level in a notched bin, log units.
   * - 0x020
     - ``PRESET_LEVEL``
     - RW
     - 0
     - [15:0] map level written by a preset start.
   * - 0x040 + 4b
     - ``NOISE_THR[b]``
     - RW
     - 0xFFFF
     - [15:0] noise threshold of bin b (b = 0 to 15), log units.
   * - 0x080 + 4n
     - ``WIN0[n]``
     - RW
     - 0xFFF
     - [11:0] window coefficient of pulse n for channel 0, unsigned, in units of 1/4096.
   * - 0x0C0 + 4n
     - ``WIN1[n]``
     - RW
     - 0xFFF
     - [11:0] window coefficient of pulse n for channel 1.
   * - 0x100
     - ``SNAPSHOT``
     - WO
     - 
     - [0] copy all counters, at one ``clk_core`` edge, into the counter registers.
   * - 0x104 + 4i
     - ``CNT[i]``
     - RO
     - 0
     - Counter i as of the last snapshot (table below).

Unused bits read as 0. Reads of a write-only register return 0.

.. list-table:: Counters (32 bits, saturating, reset by ``rst_core_n``)
   :header-rows: 1

   * - i
     - Name
     - Counts
   * - 0
     - ``CNT_CELLS``
     - Range cells processed in full (cut and dropped range cells are not counted).
   * - 1
     - ``CNT_REPORTS``
     - Reports sent.
   * - 2
     - ``CNT_GAPS``
     - Range cells in which the pipeline stopped for their next sample, dropped and cut
       range cells included. ``in_valid`` low while the input stage already holds that
       sample is no gap.
   * - 3
     - ``CNT_FRAME_ERR``
     - Frames ended by a change of ``in_cell`` or ``in_burst``.
   * - 4
     - ``CNT_DROPPED``
     - Range cells dropped: ``in_cell`` at or beyond 32L, or not increasing. A dropped
       range cell that is cut short is counted in ``CNT_FRAME_ERR`` instead.
   * - 5
     - ``CNT_MAPIN_TAG``
     - Map-in columns with a wrong tag.
   * - 6
     - ``CNT_MAPIN_FRAME``
     - Map-in framing errors.
   * - 7
     - ``CNT_BURSTS``
     - Columns started: set swaps and the first column after a map restart.
   * - 8
     - ``CNT_TAG_JUMP``
     - Bursts whose tag was not the tag loaded in advance.
   * - 9
     - ``CNT_RPT_STALL``
     - Cycles in which the pipeline stopped because of report backpressure.

Writes to ``COMMIT`` while ``COMMIT_BUSY`` is set get an ERROR response and have no
effect. ``COMMIT_BUSY`` is set from an accepted ``COMMIT`` until the core has taken the
last word. It is also set while the core is in reset and a committed copy waits to be
resent. The counter registers are reset to 0 by ``hresetn``. A ``SNAPSHOT`` write while ``SNAPSHOT_BUSY`` is set is ignored. A snapshot
requested while the core is in reset (``CORE_ACTIVE`` low) completes at once and leaves
the counter registers unchanged. Counter registers can always be read without waiting.

Processing
----------

All arithmetic is on integers. ``>>>`` is an arithmetic shift right (rounding toward
minus infinity). W is the FFT word width, the parameter ``FFT_WIDTH`` (16 unless stated).

Window. For channel c, pulse n (0 to 15), sample x (I or Q, 16-bit signed) and coefficient
C = ``WINc[n]`` (12-bit unsigned)::

    w = (x * C) >>> (28 - W)                 # W-bit signed

FFT. Each channel's 16 windowed complex samples v[0..15] pass four butterfly stages and
one twiddle stage, in this order, on positions p = 0 to 15. Each butterfly adds and
subtracts in W + 1 bits and shifts the result right by one, so the output is the DFT
divided by 16 up to rounding.

1. Stage 1, span 8: for p = 0 to 7, with a = v[p], b = v[p+8]:
   v[p] = (a + b) >>> 1, v[p+8] = (a - b) >>> 1.
2. Stage 2, span 4, trivial rotation: for each half h (0, 1) and p = 8h + 0 to 8h + 3,
   with a = v[p] and b = v[p+4]. For h = 0: v[p] = (a + b) >>> 1, v[p+4] = (a - b) >>> 1.
   For h = 1 the second input is multiplied by -j:
   v[p] = ((a.re + b.im) >>> 1, (a.im - b.re) >>> 1),
   v[p+4] = ((a.re - b.im) >>> 1, (a.im + b.re) >>> 1).
3. Twiddle: position p = 8·k1 + 4·k2 + q (q = 0 to 3) is multiplied by W16^e with
   e = q · (k1 + 2·k2), so e is 0 on positions 0 to 3, 0, 2, 4, 6 on 4 to 7, 0, 1, 2, 3 on
   8 to 11 and 0, 3, 6, 9 on 12 to 15. With cs = round(16384 · cos(2πe/16)) and
   sn = round(16384 · sin(2πe/16))::

       re = (x.re * cs + x.im * sn) >>> 14
       im = (x.im * cs - x.re * sn) >>> 14

   Each result saturates to the W-bit range. The table of (cs, sn) is: e = 0 (16384, 0),
   1 (15137, 6270), 2 (11585, 11585), 3 (6270, 15137), 4 (0, 16384), 6 (-11585, 11585),
   9 (-15137, -6270).
4. Stage 3, span 2: in each group of four positions 4g to 4g + 3, with a = v[4g + r] and
   b = v[4g + r + 2] for r = 0, 1: v[4g + r] = (a + b) >>> 1,
   v[4g + r + 2] = (a - b) >>> 1.
5. Stage 4, span 1, trivial rotation: in each group, the pair (4g, 4g + 1) is an ordinary
   butterfly, and in the pair (4g + 2, 4g + 3) the second input is multiplied by -j as
   in stage 2.

Position p then holds bin k = bitreverse4(p). The FFT emits positions 0 to 15 in order,
which is the bit-reversed bin order of the reports.

Power and log. For each bin, with X0 and X1 the two channels' FFT outputs::

    S = X0.re² + X0.im² + X1.re² + X1.im²     # unsigned, at most 2W + 1 bits
    P = 0                                      if S = 0
    P = 1024·e + (floor(S · 2^10 / 2^e) - 1024)  otherwise, e = floor(log2 S)

P is a 16-bit log level in units of 1/1024 of a factor of two (a piecewise-linear log2 of S
with ten fraction bits).

Detection. Each range cell belongs to map cell m = ``in_cell`` / 32. Let M be the map
level of bin k of that map cell as stored before the current visit (below), and ``CT``,
``OFS`` and ``NT[k]`` the registers of the configuration bank that the range cell uses::

    notch = M > CT
    detect = P > M + OFS        if notch (17-bit sum)
    detect = P > NT[k]          otherwise

A report is sent for every detected bin.

Map update. A visit is a run of consecutive accepted range cells of one burst with the
same map cell. A visit ends when an accepted range cell of another map cell arrives, or
when the column ends. Every range cell of a visit is compared with the same stored level
M. At the end of a visit with c range cells (1 to 32) and, per bin, the sum Sk of their
log powers P::

    R    = ceil(2^21 / c)
    mean = (Sk * R) >> 21
    new  = M + (((mean - M) * w) >>> 8)        # w = WEIGHT of the visit's last range cell

and new replaces M in the map. Map cells that no range cell visited keep their levels.

Columns, sets and map restarts
------------------------------

A column is the clutter map of one burst, L map cells of 16 bins, covering range cells
0 to 32L - 1. Range cells at or beyond 32L are dropped and counted. A column ends at the
first of two events: the number of range cells accepted in the burst reaches 32L, or a
first sample with another ``in_burst`` is offered.

The two sets alternate. The active set holds the column of the current burst. Its port
1 reads the levels at the start of each visit, and its port 0 writes each visit's update.
The idle set first sends its processed column out on map-out and then loads the column of
the next burst from map-in.

A new burst starts when a first sample with an ``in_burst`` other than the active
column's tag is offered at a frame boundary. The sample waits, outside any frame, until
the idle set has finished both streams, its last SRAM write included. Then the sets swap.
The new burst's range cells use the new active set, while range cells of the old burst
still in the pipeline finish on the old set. The old set writes its last update on its
own port 0 before its map-out starts. Its map-out column carries stored tag T (the old
burst) and next tag T' + 1 (T' the new burst). The swap itself costs no cycle when the
idle set is ready, so a sustained stream keeps one range cell every 16 cycles across
burst boundaries. With a column of L map cells and a DRAM controller that answers at once,
the idle set is ready when the burst holds at least L + 3 range cells. A shorter burst, or a
slower controller, makes the swap wait.

If the idle set holds a column whose tag is not the new burst's tag T', the block sends a
header-only column with next tag T', loads the answer, and then swaps. This is counted in
``CNT_TAG_JUMP``. It happens after a burst was lost upstream.

A map restart happens when ENABLE is applied after having been low, and when a ``COMMIT``
with RESTART is applied. ENABLE is low in the core after a core reset until a
configuration arrives. A restart command first lets the range cells in the pipeline
finish (input is held), and takes in and discards the answers to outstanding requests.
These answers are not checked, and their errors are not counted. One range cell can still
start, on the new bank and in the old column, in the cycle after the bank switch. The
active column is discarded.

A map-out column that has started is always sent complete. One that has not started when
the restart (or ENABLE low) is applied is dropped together with its header, so the request
that the header carries is never made and the DRAM keeps what it stored under that tag.
This decides the fate of the processed column of the last swap, whose map-out starts only
once the old burst's last range cell has written its update. While a range cell of the
old burst is stopped before detect, for example by report backpressure, that column is
always dropped.

Then both sets are empty and the committed column length is applied. The block waits for
the first sample offered, takes its tag T, and either loads column T into set 0 (a
header-only column with next tag T) or, with PRESET, writes ``PRESET_LEVEL`` into every
bin of set 0. Then it requests column T + 1 for set 1 with a header-only column and
accepts the sample, in either order. Map-out sends no data column until a processed
column exists.

Configuration banks
-------------------

The core holds two banks of ``WIN0``, ``WIN1``, ``NOISE_THR``, ``CLUTTER_THR``,
``NOTCH_OFFSET`` and ``WEIGHT``. Each range cell takes the bank that new range cells use
at its first sample and carries it down the pipeline, together with its set select, so a
new configuration takes effect from one range cell to the next without emptying the
pipeline. A configuration transfer writes the other bank. It may write that bank only when
no range cell in the pipeline still uses it, and it waits (holding the handshake) until
then. The map update takes ``WEIGHT`` with each range cell as its bins are summed, so an
open visit holds no bank and a transfer never waits for a later range cell. When the transfer's last word has been written, new
range cells use the new bank. ENABLE, PRESET, ``COL_LEN`` and ``PRESET_LEVEL`` are held
once in the core. ``COL_LEN`` and ``PRESET_LEVEL`` take effect at the next map restart,
and ENABLE at the next frame boundary. With ENABLE low, no new range cell and no new map
request starts. Range cells and streams in progress finish, and the answers to
outstanding requests are taken and discarded.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n`` alone
     - 8 ``clk_core`` cycles and 3 ``hclk`` cycles
     - Clears the pipeline, the report buffer, the counters, the map control and the
       link state. The contents of both sets are lost. The register file is not
       affected. On release the core asks for the last committed configuration, which is
       sent again, then performs a map restart if ENABLE is set.
   * - ``hresetn`` alone
     - 4 ``hclk`` cycles
     - Returns the register file to its reset values and forgets the committed copy. A
       transfer in progress is abandoned, unless the core takes its last word before it
       sees the reset, in which case it takes effect. The core keeps running with the
       configuration it holds. A partly written bank is never selected.
   * - Both
     - The longer of the two
     - The core holds no configuration. It takes no sample and sends no map word until a
       ``COMMIT`` with ENABLE set has been applied.

During ``rst_core_n`` and until the core holds a configuration with ENABLE set,
``in_ready`` and ``mapin_ready`` are low and ``rpt_valid`` and ``mapout_valid`` are
low. During ``hresetn``, ``ahb_hreadyout`` is high and ``ahb_hresp`` low, and the slave
ignores the bus.

An AHB transfer presented in the first cycle after ``hresetn`` rises takes effect. The
address-phase register is reset by ``hresetn`` directly, released synchronously to
``hclk`` by the fabric. The rest of the slave leaves reset some cycles later through
``mtd_reset_sync``, and until then the data phase of such a transfer is held with
``ahb_hreadyout`` low.

After either reset, each side of a crossing waits until it sees the other side's
handshake idle before it starts a new one. Held data and snapshot registers have no
reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB write to a configuration register while a transfer is in progress
     - Taken into the working copy. The core receives it only with the next ``COMMIT``.
   * - ``COMMIT`` while ``COMMIT_BUSY``
     - ERROR response, no effect.
   * - Counter read while the core is in reset
     - Returns the last snapshot without waiting. A ``SNAPSHOT`` then leaves the values
       unchanged.
   * - Core reset during a snapshot or a configuration transfer
     - The hclk side abandons the handshake. A configuration transfer is sent again,
       complete, once the core is out of reset.
   * - Port 0 of a macro at the set swap
     - The old set's last update is written before its map-out starts, and map-in writes
       follow map-out reads, so the two never meet on one port.
   * - Port 1 read and port 0 write of one address in one cycle
     - Never issued. A new burst waits for the idle set's last write, so the first level
       read of a set follows its last map-in write (column length 1 included).
   * - Report buffer full
     - The pipeline stops. Map streams continue.
   * - Map-in ahead of map-out
     - The header is taken, data words wait for the map-out read of the same word.
   * - Pipeline stop during a level read
     - An issued SRAM read always completes into its capture register. No word is lost
       or taken twice.
   * - Restart or ENABLE low and the map-out of the last swap's processed column
     - The column is sent complete if its map-out had started when the restart was
       applied, and dropped with its header otherwise (Columns, sets and map restarts).
