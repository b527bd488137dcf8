Plan of mtd
===========

``mtd`` windows each 16-pulse burst of a range cell on two channels, runs a 16-point
Doppler FFT per channel, sums the bin powers of both channels, converts the sum to
16-bit log power and compares each bin with a clutter map and per-bin noise thresholds.
The clutter map is held in eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, in two
sets of four. The block is one flat level in sky130hd, timed at 80 MHz at
ss_100C_1v60. What is seen at the ports and registers is specified in the interface
document, and this plan covers how the block is built.

Data path
---------

One range cell enters every 16 cycles, one sample per channel per cycle. The pipeline
advances on one registered enable. It stops when a range cell is partly received and no
sample is offered, or when the report buffer could not take the reports in flight.
Between range cells it runs on empty frames, so the last cell drains.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``mtd_in_stage``
     - Skid buffer (its main register is the input boundary register), frame position,
       range cell and burst checks, drops, swap wait
   * - ``mtd_window`` (2)
     - 16 x 12-bit coefficient multiply of I and Q, two banks, 2 stages
   * - ``mtd_fft16`` (2)
     - Radix-2² single-path delay feedback FFT at ``FFT_WIDTH`` bits, one complex twiddle
       multiplier of three real multiplies in three stages
   * - ``mtd_power`` (2)
     - I² + Q², 2 stages
   * - ``mtd_log``
     - Channel sum, leading-one detect, 16-bit log, 3 stages
   * - ``mtd_detect``
     - Notch decision, threshold compare, report word, two banks of thresholds
   * - ``mtd_map_ctrl``
     - Level read per visit, per-bin sums, weighted update, write-back, set swap and map
       restart
   * - ``mtd_map_stream``
     - Map-out and map-in of the idle set, headers, tags and framing
   * - ``mtd_sram_512x32`` (8)
     - Address, data and capture registers at each macro, and its link of the set's read
       bus
   * - ``mtd_rpt_out``
     - Four-entry report buffer, bypassed when empty, and the port register
   * - ``mtd_ahb_regs``
     - AHB-Lite slave, working and committed register copies (``hclk``)
   * - ``mtd_cfg_cdc``
     - Configuration stream to the core, counter snapshot to ``hclk``, status
   * - ``mtd_counters``
     - Event counters
   * - ``mtd_clock_gate``, ``mtd_sync``, ``mtd_reset_sync``
     - Wrappers of the clock gate cell and the synchronizers

Latency
-------

The limit is 36 ``clk_core`` cycles from the handshake of a range cell's last sample to
the handshake of its last report, without backpressure and gaps. The plot extractor
stamps azimuth at a fixed offset, so the FFT and log stages cannot be deepened to ease
timing. Long paths are cut inside the multipliers and adders.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Input register
     - 1
   * - Window multiply
     - 2
   * - FFT, last bin (15 inherent, 4 butterfly registers, 3 twiddle)
     - 22
   * - Power
     - 2
   * - Channel sum and log
     - 3
   * - Detect compare
     - 1
   * - Report and port register
     - 1
   * - Total
     - 32, leaving 4 for timing fixes

The map reads and writes are not on this path. A visit's levels are in their buffer before
detect needs them, and the update writes back behind detect, so the read bus register and
the write register of the clutter map leave the total at 32.

Clutter map
-----------

Bank k of a set holds bins 4k to 4k + 3 of every map cell, two bins a word at address
{map cell, half}. The active set reads a map cell's levels at the start of each visit
on port 1 and writes the update on port 0. The idle set reads its processed column for
map-out on port 1 and writes map-in on port 0, a word only after map-out has read it.
Timing through the macros rests on their typical-only Liberty with a 10% derate, and every
figure on a map path is an estimate.

Read path
~~~~~~~~~

The macros give read data after the falling edge. Every read lands in a capture register
in the SRAM wrapper, placed within 100 um of the macro's pins because ``dout`` may drive
only 27.6 fF. The capture register runs on the free clock with a valid bit that follows
the read, so a pipeline stop never loses or repeats a word.

The four banks of a set share one 32-bit read bus, chained along the strip from bank 0 to
bank 3 and on to the map control. In the cycle after a word lands, a registered landing
flag in the wrapper gates the capture register onto the bus (an AND-OR per bit at each
bank), and in every other cycle the bank adds nothing. The map logic issues at most one
read per set and cycle, so only one bank drives a bus at a time. A bus register per set in
the map control takes the bus, and the level buffers and map-out take their words from it.
A read issued in cycle c is in the capture register from c + 3 and in the bus register
from c + 4.

A visit reads its map cell as eight words, one bank per cycle, as soon as its first range
cell is complete. Word i is read from bank i mod 4 at half i / 4, and each word has its own
gated 32-bit register in the visit's level buffer. Positions below are those of the
detect counter, which runs three ahead of the input position, without stalls. A stall
only gives the free-running reads more time.

.. list-table::
   :header-rows: 1

   * - Event
     - Detect position
   * - First range cell of a visit complete
     - 2
   * - Reads of words 0 to 7 issued
     - 3 to 10
   * - Words 0 to 7 written into the level buffer, at the end of
     - 7 to 14
   * - First level of the visit fetched for detect
     - 15

The read ends 12 cycles after it starts, and the next visit's read starts at least 16
cycles later, so the reads of two visits never overlap.

Map-out reads one bank per cycle as well, two reads for each 64-bit link word, and its
stage register takes each half from the bus register four cycles after the read.

Write path
~~~~~~~~~~

The update and map-in share port 0 of a set. The map control selects between them and
registers the result per set (``sram_wr_en_q``, ``sram_wr_addr_q``, ``sram_wr_mask_q``,
``sram_wr_data_q``). These registers drive the write registers in the four wrappers of the
set directly, so the wire along the strip runs from flop to flop with no logic, and every
address, mask and data bit has a fan-out of four (each enable one). A write issued by the
update or by map-in in cycle c is in the map control's register from c + 1, in the
wrapper from c + 2, and written by the macro at the end of c + 2.

The register adds one cycle to every write, and the hazards are resolved as follows:

- A visit reads its map cell once and keeps the stored level in its level buffer for all
  of its range cells. Range cells of a column increase, so no visit reads a map cell that
  the column has already written, and no write is forwarded to a read.
- The next read of an updated map cell is its map-out. A set stays busy while an update
  to it is anywhere in the update stages or in the write register. Map-out sends its
  header before its first read, so the macro reads the set at least three cycles after it
  wrote the last update.
- Map-in writes a word at least one cycle after map-out has issued the second read of
  that word, and the write register only delays the write further.
- A new burst waits for the idle set's last map-in write. Its first level read follows at
  least 16 cycles later, well after that write has reached the macro.
- A map restart waits until the write registers are empty.

Map buses
~~~~~~~~~

The buses below run between the map control in the band and each strip. The read data
and write buses have a register at each end and no logic but the read bus's AND-OR
chain. The read request passes the multiplexer between level reads and map-out.

.. list-table::
   :header-rows: 1

   * - Bus, per set
     - Nets
     - Register in the map control
     - Registers at the macros
   * - Read data
     - 32
     - ``rd_bus_q``
     - ``rd_data_q`` and ``rd_land_q`` in each wrapper
   * - Write enables
     - 4
     - ``sram_wr_en_q``
     - ``wr_csb_q`` and the write clock gate of each wrapper
   * - Write address, mask and data
     - 45
     - ``sram_wr_addr_q``, ``sram_wr_mask_q``, ``sram_wr_data_q``
     - ``wr_addr_q``, ``wr_mask_q``, ``wr_data_q`` in each wrapper
   * - Read enables and address
     - 13
     - level read sequence and map-out read counter (through a multiplexer)
     - ``rd_csb_q`` and ``rd_addr_q`` in each wrapper

A set thus brings 32 nets of read data to the band, not one 32-bit word per bank (128).
In the RTL this costs 64 bus register bits and 98 write register bits in the map control
and one landing flag per wrapper, and the level buffers have 16 clock gates instead of 4.

Clocks and crossings
--------------------

- ``clk_core`` (12.5 ns) clocks the data path, the map logic, the 16 macro clock pins
  and the counters. ``hclk`` (20 ns) clocks the AHB slave and the register file.
- The configuration crosses to ``clk_core`` as a stream of {index, data} words with a
  four-phase handshake, so that only that bus crosses the die and the core's copies sit
  beside their users. Counters cross the other way by a snapshot handshake. Status bits
  use two-flop synchronizers.
- Scan has eight chains: seven on ``clk_core`` and one on ``hclk``, so no chain crosses
  a domain. ``scan_mode`` makes the internal resets follow the reset pins and opens the
  clock gates' test input. ``scan_en`` selects shift.
- The tree builder moves branch points that fall on a macro into the gaps, so that some
  leaf buffers sat 500 um and more from their registers in the edge channels. The global
  router keeps leaf nets on the signal layers, and such a net ran a millimetre of met1 and
  met2 (900 ps of clock-pin slew at tt in the first 35% route). After the tree is built,
  sinks more than 350 um from their leaf buffer get a buffer among them, fed by a repeater
  from the net one level up, so that the long wire is a trunk net on met3 and met4 and the
  sinks keep their depth in the tree.

Clock tree
----------

Both clock pins sit on the south edge. Each clock is built as a trunk, two H-trees hung on
it, and a tree behind each clock gate, all from ``clkbuf_1`` to ``clkbuf_16`` cells with
``clkbuf_16`` at the roots and the leaves. The OpenROAD tree builder builds the H-trees and
the gate trees, and the tree stage then reworks them as follows:

- Trunk. A ``clkbuf_16`` beside each clock pin drives the wire to the roots, which sit among
  the sinks. Where that wire is long, the builder's long-wire repair adds repeaters. They
  are plain buffers (``buf_16``), so the stage swaps each for the clock buffer of the same
  drive.
- Gate tree. An H-tree over the clock-gate pins (``clk_core``: 170 gates in four levels,
  ``hclk``: 50), and behind each gate a tree of two or three levels.
- Register tree. An H-tree over the ungated registers (``clk_core``: 1,002 registers in
  seven levels, ``hclk``: 153) from its own root buffer (``clkbuf_regs``) on the trunk.
- Macro taps. Each of the 16 macro clock pins is moved from the gate tree, where the
  builder puts it, to a leaf net of the ``clk_core`` register tree. Of the leaf nets whose
  driver lies within 150 um of the pin, it takes the one whose registers arrive nearest the
  registers' mean at ss.
- Far sinks. Sinks more than 350 um from their leaf buffer get a buffer among them, fed by
  a repeater from one level up (see Clocks and crossings). A group that then arrives more
  than 0.30 ns after the registers' mean at ss is fed from a level higher still.
- Leaf load. A ``clkbuf_16`` reaches the 150 ps clock-pin limit at tt at 0.133 pF, so a leaf net
  is held to 0.120 pF at the placement estimate and to 0.21 ns at its pins at ss, the slew of
  that load at ss. A leaf buffer more than 150 um from the centre of its sinks moves to that
  centre. A leaf over either bound is cut by place into sibling leaves, each with a copy of its
  buffer fed from the same net, so that no sink changes depth. The cut runs after the far
  sinks, again after the macro taps, and once more after the repairs. Routing lengthens some
  leaves past these bounds, so the ECO stage cuts a leaf with a register or gate clock pin
  over 0.225 ns at ss on its extraction (about 141 ps at tt) in a round that another round
  follows.
- Balancing. The builder's delay buffers are removed. Each branch below the two H-trees,
  that is the register tree and the registers behind each gate, is then brought to the
  mean of its clock's registers at ss with whole ``clkbuf_16`` cells: in front of the
  register tree's root, and behind each gate so that the gates' own pins stay balanced. A
  branch more than 0.15 ns before the mean gets one buffer a pass, for at most four passes,
  and keeps it only where it ends nearer the mean. Later branches are left as they are.
- Port registers. ``clk_core`` port registers more than 0.10 ns after the mean of all its
  port registers get leaf buffers of their own, fed from higher in the tree, and those more
  than 0.25 ns before it a leaf one level deeper (``PORT_GROUPS`` = 1, the default).
- Checks. The stage fails when a tree holds any cell other than clock buffers, clock
  inverters and gates, or when a macro clock pin lies more than 0.75 ns from the registers'
  mean at either corner.

The builder balances the gate tree and the register tree with chains of delay buffers,
which it sizes from its own estimate of the latest gate branch before the far sinks, the
port buffers and legalization move the tree. In run A (run record "ECO round on the CUGR
route") five ``clkbuf_16`` in front of the ``clk_core`` register tree took 2.0 ns at ss, so
the ungated registers arrived 0.9 ns after the gated ones. The worst setup path of that
run's sign-off (-1.0 ns) started at an ungated register at 5.87 ns and ended at a gated
register at 3.86 ns. Balancing by the mean after the rework, one buffer at a time, takes
the chains' place. Without the chains the macro pins on the gate tree arrived 1.1 ns before
the registers' mean on the unrepaired 48% placement and needed four or five buffers each,
so they are tapped from the register tree instead.

We hold the trees to the targets below. Insertion delay is the latest clock arrival at a
register or macro clock pin, and skew is the latest less the earliest arrival in a group.
Arrivals are taken midway between early and late, so the derates cancel. The port registers
of an interface are the flops whose D comes from its inputs, or whose Q reaches its outputs,
through logic alone. ``make check-clock-tree`` measures the final layout with the extracted
parasitics of each corner and the functional constraints, and fails when a target is missed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sinks
     - Corners
     - Limit (ns)
   * - Insertion delay
     - Register and macro clock pins, each clock
     - ss
     - 4.5
   * - Skew
     - Register and macro clock pins, ``clk_core``
     - ss, ff
     - 1.0
   * - Skew
     - Register and macro clock pins, ``hclk``
     - ss, ff
     - 1.2
   * - Skew
     - Macro clock pins, and the clock-gate clock pins of each clock
     - ss, ff
     - 0.5
   * - Skew
     - Port registers of each ``clk_core`` interface (burst input, map links, reports, scan)
     - ss, ff
     - 0.5
   * - Skew
     - Port registers of the AHB and of the ``hclk`` scan chain
     - ss, ff
     - 0.6

- A path between the gated and the ungated registers parts at the port buffer's output,
  0.75 ns after the pin at ss, and the 5% late and early derates take 10% of the clock paths
  below that point from its slack. At 4.5 ns that is 0.375 ns, the setup uncertainty. A
  gated register sits about ten cells from the pin (port buffer, root, four levels, gate,
  two leaf levels), and such registers arrived at 4.1 to 4.7 ns at ss in run A, so the
  target leaves no room for chains of delay buffers. ``hclk`` is held to the same figure,
  which its tree meets with room.
- With the mean in the middle of the range, a skew of 1.0 ns (1.2 ns on ``hclk``) keeps every
  register within the port-skew limit of the mean, so that any register can take a port path.
- The gates and the macro clock pins are the leaves of one H-tree per clock. A gate's error
  passes to all of its registers, and the macros of a set take address and control from the
  same registers, so both groups are held to 0.5 ns.
- The specification limits every port register to 0.5 ns from the mean of its clock's
  registers (0.6 ns on ``hclk``, 3% of its period), and sign-off measures that. We hold each
  interface's port registers to the same figure as a spread, so that an interface centred on
  the mean keeps half the limit in hand.
- ss is the binding corner for skew. ff is checked too, because hold is timed there.

At the tree stage we read the same figures with placement estimates and keep 0.3 ns of
each limit for routing, which is how far run A's late port registers moved away from the
mean between placement and route.

On the final layout of run A, with extracted parasitics, the tree of commit be50e47 missed
every ``clk_core`` target and the ``hclk`` gates at ss, and met every target at ff:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Figure
     - Limit (ns)
     - ss (ns)
     - ff (ns)
   * - ``clk_core`` all
     - Insertion delay
     - 4.5
     - 5.73
     - 2.13
   * - ``clk_core`` all
     - Skew
     - 1.0
     - 1.67
     - 0.64
   * - ``clk_core`` macro clock pins
     - Skew
     - 0.5
     - 0.81
     - 0.30
   * - ``clk_core`` gates
     - Skew
     - 0.5
     - 1.20
     - 0.45
   * - Burst input
     - Skew
     - 0.5
     - 0.78
     - 0.31
   * - Map links
     - Skew
     - 0.5
     - 0.70
     - 0.28
   * - Reports
     - Skew
     - 0.5
     - 1.17
     - 0.44
   * - ``clk_core`` scan ports
     - Skew
     - 0.5
     - 1.19
     - 0.45
   * - ``hclk`` all
     - Insertion delay
     - 4.5
     - 2.92
     - 1.08
   * - ``hclk`` all
     - Skew
     - 1.2
     - 0.45
     - 0.16
   * - ``hclk`` gates
     - Skew
     - 0.5
     - 0.94
     - 0.36
   * - AHB
     - Skew
     - 0.6
     - 0.40
     - 0.15
   * - ``hclk`` scan ports
     - Skew
     - 0.6
     - 0.05
     - 0.02

We measured the tree of this stage on the 48% cross trial's repaired placement
(``6_repair.odb``, commit b5c27f2 of that trial), with placement estimates from the fitted
layer RC and the functional constraints, each corner in a session of its own as
``make check-clock-tree`` does. The stage of commit f32eb24 stopped on that database at its
tree-cell check, because the builder's long-wire repair had left two ``buf_16`` on the
``clk_core`` root net, so its figures are read from its tree before the repairs. The
reworked stage (commit e3b788b) ran whole and passed its own checks.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Figure
     - Limit (ns)
     - f32eb24, ss (ns)
     - Reworked, ss (ns)
     - Reworked, ff (ns)
   * - ``clk_core`` all
     - Insertion delay
     - 4.5
     - 6.75
     - 5.43
     - 2.09
   * - ``clk_core`` all
     - Skew
     - 1.0
     - 1.69
     - 1.09
     - 0.45
   * - ``clk_core`` macro clock pins
     - Skew
     - 0.5
     - 1.04
     - 0.48
     - 0.23
   * - ``clk_core`` gates
     - Skew
     - 0.5
     - 2.00
     - 0.53
     - 0.22
   * - Burst input
     - Skew
     - 0.5
     - 1.47
     - 0.57
     - 0.23
   * - Map links
     - Skew
     - 0.5
     - 1.24
     - 0.20
     - 0.08
   * - Reports
     - Skew
     - 0.5
     - 0.37
     - 0.26
     - 0.12
   * - ``clk_core`` scan ports
     - Skew
     - 0.5
     - 1.33
     - 0.27
     - 0.10
   * - ``hclk`` all
     - Insertion delay
     - 4.5
     - 2.84
     - 2.80
     - 1.04
   * - ``hclk`` all
     - Skew
     - 1.2
     - 0.29
     - 0.51
     - 0.19
   * - ``hclk`` gates
     - Skew
     - 0.5
     - 1.01
     - 0.10
     - 0.05
   * - AHB
     - Skew
     - 0.6
     - 0.29
     - 0.49
     - 0.18
   * - ``hclk`` scan ports
     - Skew
     - 0.6
     - 0.05
     - 0.05
     - 0.02

With the tree built and before repair, setup WNS at ss was -1.180 ns (TNS -2.785 ns) with
the tree of f32eb24 and -0.350 ns (TNS -1.564 ns) with the reworked one, and hold WNS at ff
-0.441 and -0.384 ns. At the end of the reworked stage, setup WNS is +0.049 ns with no
negative slack and hold WNS +0.046 ns, with 1,700 delay cells, against +0.039 ns at the
end of placement.

On the strips trial's repaired placement (same commit), the reworked tree read before repair
gives, against the tree of f32eb24 in brackets: ``clk_core`` insertion delay 5.43 ns (6.39),
skew 0.90 (1.48), macro pins 0.36 (0.70), gates 1.07 (1.75), burst input 0.34 (0.17), map
links 0.32 (0.98), reports 0.25 (0.54), scan ports 0.55 (1.12), and on ``hclk`` gates 0.19
(1.32) and AHB 0.65 (0.81) ns at ss. The whole stage did not finish there. Its setup repair
ended at -0.060 ns, on the AHB read path from ``ahb_haddr`` to ``ahb_hrdata``, and the final
legalization could not place two cells of the AHB slave (DPL-0036). That path has 2.97 ns
of logic without wires (``runs/ahb_read_path.rst``), and the wires of the address fan-out
to the register file add 4.2 ns on the placement. The tree of f32eb24 put the AHB port
registers up to 0.59 ns after the ``hclk`` registers' mean, which hid part of the excess.
With that tree the path read -2.748 ns before repair, and with the reworked one -3.765 ns.
The read multiplexer is not changed, and the path is left to the placement of the AHB
slave.

On the cross placement the reworked tree still misses the ``clk_core`` insertion delay by
0.93 ns, its overall skew by 0.09 ns, the gates' skew by 0.03 ns and the burst input's by
0.07 ns at ss. The
``hclk`` register tree now sits at the mean, so ``hclk`` skew rose from 0.29 to 0.51 ns,
still within its limit.

- On this floorplan ``clk_core`` enters at the south-west corner (x = 25 um), 1.8 mm from
  the roots. On the same trial's earlier, unrepaired placement the trunk took 1.79 ns at ss
  before the first H-tree level. On a copy of that placement with the pin moved under the
  roots (x = 1,172 um), the latest arrival fell from 5.50 to 4.72 ns and the mean from 4.77
  to 4.02 ns (tree only, commit 479fc86 of this stage). The clock pins should therefore sit
  in the middle of the south edge. The pin constraints belong to the floorplan, and they
  are not changed yet.
- On that unrepaired placement most registers later than 5.0 ns belonged to the FFTs, the
  configuration crossing and the input stage. The latest were the input stage's skid
  registers, two buffers and a far-sink repeater behind their gate.
- The branch balance added 131 ``clkbuf_16``: four in front of the ``clk_core`` register
  tree, three in front of the ``hclk`` one, one behind each of 82 gates and two behind each
  of 21.

Floorplan
---------

Utilization is the standard-cell area, synthesized with scan flops, over the core area
less the macro footprints. The requirements start the die at 48%. At 48%, and at 42%, the
band and the west region could not carry their nets on met1 to met4 and detailed routing
did not converge (design review F-3, run record ``runs/route_capacity.rst``), so the die is
sized for 35%.

::

   north: map links over the west region
  +----------------------------------------------------------------+
  | map    | edge channel                                          |
  | links  | [S0.0] w [S0.1]  r  [S0.2] w [S0.3]            east   |
  | west   |                                                channel|
  | region | middle band: power, log, detect, map control -------> | east:
  | input, |                                                       | reports
  | windows| [S1.0] w [S1.1]  r  [S1.2] w [S1.3]                   |
  | FFTs   | edge channel                                          |
  | AHB    |                                                       |
  +----------------------------------------------------------------+
   south: AHB, clocks, resets, scan

- Set 0 is the north strip and set 1 the south strip. Each macro is rotated by 90 degrees
  (416.5 um wide, 683.1 um tall) and mirrored so that the read ports' control pins face
  the middle band and like ports face each other across a gap. The write gaps (w) carry
  port 0 of two macros and are 40 um wide, the read gap (r) and the east channel carry
  port 1 and are 50 um wide. At 30 and 40 um, global route used every track of them.
- Every register at a macro pin is placed beside that pin before global placement. The
  gaps, the edge channels and the east channel beside the strips are closed to the placer,
  so they hold only those registers and carry the macro buses to the band. Logic placed
  there crossed the strips and overflowed global route (design review F-2).
- The map links enter on the north edge over the west region, whose height carries them
  to the band without crossing a strip.
- The west region holds the input stage, both windows and FFTs, the map-link registers and
  the AHB slave at its south end. The middle band carries power, channel sum, log, detect,
  map control and the report buffer from west to east. Its height is set by its east-west
  nets: the global route of the 42% floorplan crossed at most 676 nets at one cut, and the
  band gets a quarter more tracks on met1 and met3 than that after the global router's
  reserve (0.45 of met1, 0.1 of met3).
- The west region and the band hold at most 72% cell density before the clock tree, and
  every other region at most 60%. At 35% they hold 51% and 46%.
- Where the band meets the west region, its top and bottom rows turn round the first macro
  of each strip. A box 35 um west and 55 um east of that macro's west edge and 45 um deep
  into the band beyond the halo holds no cell in any placement from global placement on, so
  that its met1 and met2 carry only the wires that turn there. The detailed router spent its
  longest passes at the north corner when cells and repair buffers filled it (run record
  ``runs/mouth_corners.rst``).
- The macros' met4 signal pins lie on the edges that the rotation turns to the west and
  east, so the router must leave each pin across met4's preferred direction. The kit's LEF
  obstructs met3 and met4 from 0.62 um inside those edges, but the macro's layout, read from
  the kit's GDS, has nothing on met3 or met4 there but the pins up to 1.36 um. With the
  kit's obstructions the router found no clean way into the pins, and the first 35% route
  ended with 799 violations at them. The flow's run-time copy of the LEF cuts those
  obstructions back to 1.36 um, obstructs each pin's continuation up to that line, and
  obstructs met3 over the whole macro inside it, so that no signal crosses a macro on met3
  (one net had, through an opening of the kit's met3 obstruction).

Floorplans at 48%
-----------------

The outline at 35% is 11.4% larger than the requirements allow, so we judge floorplans at
48% again, with the map bus change and with each unit's cells held together. A census of run
A's global route found 60 to 75% of the nets across each cut of the band and the west region
joining cells of one unit, because the placer spread most units over a whole region. Two
topologies are set up in the floorplan stage (``FLOORPLAN``), both at 48% and a die aspect of
1.3 to 1.5.

- Strips: as above, with the band's height traded against the west region's width. The west
  region holds the AHB slave, both FFTs and windows and the input stage, from south to north.
  The band holds the configuration, the map stream, power, log, detect, map control, the
  counters and the report buffer, from west to east.
- Cross: the read gap between banks 1 and 2 widens into a column from the south edge to the
  north edge, and the west region shrinks to a 50 um channel. The column holds the AHB
  slave, the configuration, the counters, both FFTs and the map stream, from south to north,
  with the AHB pins under it and the map links over it. The band's west arm holds the input
  stage, the windows, power and log, and its east arm map control, detect and the report
  buffer.

With ``UNIT_BOUNDS`` the placement stage moves each unit's cells, after the first global
placement, into a slice of its region sized by the unit's area, keeping their relative
places, and the placer continues from there at a low density penalty. Both topologies leave
the logic regions near 70% before taps, since the gaps, the edge channels and the east
channel hold only the macro interface registers. The run record ``runs/floorplan_48.rst``
compares them at global route. None routed: every cut stayed under its tracks, but the
logic regions overflowed inside, with 41,479 tracks or more left at the end of global
route. The 35% outline stands, and the 48% utilization is open.

Power and layers
----------------

Signals route on met1 to met4. The grid uses met1 rails, met4 straps over the standard
cells and met5 straps across the die. Rotated by 90 degrees, each macro's met4 ring runs
horizontally, parallel to met5, so each macro is placed with its ring segments under met5
straps of its own, at least 5 um wide. The block is fed at the ends of its met5 straps on
the west and east edges, and the IR analysis uses those points as sources. Static IR
drop must stay within 3% per rail at the typical corner, with 6 mW for each macro.

Size
----

The first synthesis of the full RTL replaced the planned 37,000 cells. We synthesized
at each allowed ``FFT_WIDTH`` (run record ``runs/synth_width.rst``, commit 9cff4e1):

.. list-table::
   :header-rows: 1

   * - FFT_WIDTH
     - Cells
     - Flops
     - Cell area (um²)
   * - 16
     - 53,935
     - 9,541
     - 432,107
   * - 18
     - 58,689
     - 9,793
     - 455,762
   * - 20
     - 62,597
     - 10,045
     - 479,668

No width comes near 37,000 cells, because synthesis maps adders to simple gates rather
than full-adder cells to meet 12.5 ns at ss. We use ``FFT_WIDTH`` = 16, the nearest, and
the planned size is corrected to the measured 54,000 cells and 0.43 mm² of cell area.
The FFTs, the map control and the register file are the largest units. The map control
(9,800 cells) holds two 256-bit level buffers, the per-bin sums and the exact mean
multiply. The register file (5,500 cells) holds a working and a committed copy of the
configuration.

The map buses of the RTL freeze section changed the count. ``make synth`` at width 16
gives the figures below for the commit before that change and for the change itself.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Flops
     - Cell area (um²)
   * - Before the map buses (1f3abd8)
     - 54,089
     - 9,536
     - 431,501
   * - One read bus per set, write register (423ac07)
     - 54,635
     - 9,704
     - 436,698

The map control grows by 164 flops in synthesis (1,619 to 1,783: the bus and write
registers and the landing flags), each SRAM wrapper by
about 100 cells (its AND-OR link of the read bus and the landing flag), and map-out loses
about 400 cells of bank multiplexers.

Die
---

The outline was fixed at RTL freeze from the frozen netlist's measured area at 48%
utilization (core 2035.04 x 1623.84 um, die 2046.08 x 1634.72 um). That die did not route
(design review F-3), and the outline was derived again after the freeze, from the same RTL,
at 35%. The netlist of commit 893fbf6, which keeps the RTL's register names, has 54,089
cells, and with every flop counted at its scan twin's area they take 492,850 um². At 35% the
free core area is 1,408,100 um², and with the macros' 2,276,300 um² the core is
3,684,500 um². The met5 strap pitch (54.02 um) fixes the strip positions, and the band must
be at least 289.0 um high for its 680 nets (the 676 measured, rounded up), so it is 289.3 um, the next height on the strap
pattern. The strips with two 40 um write gaps and one 50 um read gap are 1796.2 um long and
the east channel is 50.3 um wide, which leaves 321.1 um for the west region.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
   * - Core
     - 2167.52
     - 1700.00
   * - Die
     - 2178.56
     - 1710.88

The die is 1.27:1 wide, not the planned 1.4:1, because the band needs its height, and the
macros cover 62% of the core. It is 11.4% larger than the 48% die (3.727 against 3.345 mm²).
The map bus change adds 1.2% of cell area, and for its netlist the same derivation gives a
core of 2178.10 x 1700.00 um and a die of 2189.14 x 1710.88 um (3.745 mm²), from the
floorplan stage of commit 2692b13.
The floorplan stage prints this derivation into its report (``reports/1_floorplan.rpt``).
These figures are from the run of the route-capacity record.

RTL freeze
----------

The RTL was frozen at its state of commit 94751ae. The placement of the frozen netlist met
the written placement margin (+1.414 ns against +1.05 ns), so no timing change was needed
then. Any later RTL change needs a reason from a report, a review or a failing
test, written in its commit, and moves the outline only through a new derivation above. The
outline was so derived once after the freeze, for routing capacity, with the RTL unchanged.

One RTL change followed the freeze (commit 423ac07), for a reason from the reports of run A.
Its global-route census counted 63 to 76 nets of SRAM read data across each cut of the
band, about 32 per set, because every bank brought its own read word to the map control.
Its worst setup path (-1.0 ns, ``u_map_ctrl/upd_valid_q[7]`` to
``u_sram_s1_b3/wr_data_q[3]``) spent 10 ns in the write multiplexer and buffers at
fan-outs of 18 to 24 over about 1.8 mm. The change gives each set one chained read bus and
puts a register between the write multiplexer and the macros (Clutter map). Ports,
function, throughput and the latency of 32 cycles are unchanged, and the testbench passes
as it was. The outline is kept. The change adds 1.2% of synthesized cell area (Size), and
utilization at the frozen outline rises in proportion until a placement measures it.

Stage margins
-------------

Each stage must keep enough setup slack for the losses of the stages after it. The
written margins are 0.50 ns from placement to clock tree, 0.30 ns from clock tree to
global route and 0.25 ns from global route to extraction. The final run therefore needs
a placed WNS of at least +1.05 ns, a clock-tree WNS of +0.55 ns and a global-route WNS
of +0.25 ns.

The setup repairs of the tree and global-route stages aim at those targets with room to
spare: the tree stage repairs to +0.6 ns and the global-route stage to +0.35 ns. The
global-route stage's antenna repair inserts diodes alone, since its jumpers rerouted nets
through other layers and could cost more setup than the margin to extraction, and no repair
can run after it in that stage. The placement stage's repair aims at zero slack.
