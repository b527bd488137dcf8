First clock tree and global route
=================================

The clock-tree and global-route stages (``flow/pnr/7_cts.tcl``, ``flow/pnr/8_grt.tcl``)
were run for the first time on the placement of commit b8fe2a3's flow, in a folder of
their own (``make grt PNR_DIR=build/pnr_cts``, 4 threads). The tree stage passed. Global
route failed its congestion check, as it must when any overflow remains, so no
``8_grt.odb`` was written. Slack is read with the flow SDC, whose worst paths are
functional ``clk_core`` paths.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS / TNS, ss (ns)
     - Hold WNS / TNS, ff (ns)
   * - Tree built, before repair
     - -0.428 / -0.468
     - -0.586 / -231.1
   * - End of clock-tree stage
     - -0.214 / -0.214
     - +0.022 / 0
   * - After global route, before repair
     - -1.545 / -13.94
     - -0.383 / -138.0
   * - End of global-route stage
     - -0.238 / -1.033
     - -0.150 / -5.86

The worst setup path at both stages runs from ``g_channel[0].u_fft/out_re`` to
``u_power/cross_re[14]``. The placement's +0.263 ns fell by 0.48 ns through the tree,
against a written margin of 0.50 ns, but the result is far from the +0.55 ns the margins
ask at this point.

Clock tree
----------

The tree uses ``clkbuf_16`` only (1,389 on ``clk_core``, 315 on ``hclk``). Register
latency at ss is 5.96 ns on ``clk_core`` with a spread of 1.63 ns, and the 16 macro clock
pins lie within 0.13 ns of the register mean. Hanging the macro pins on the nearest leaf
after the tree, as first tried, put the macros 1.5 to 2.6 ns ahead of the registers, so
the stage leaves them on the tree and checks each against the register mean. Hold repair
inserted 1,872 delay cells, all from the generated list.

Global route
------------

::

   place              layers       cut um   tracks   budget  grt cap  grt used  overflow
   band west mouth    met1,met3     127.2      561      373      609       641       137
   north gap 2        met2,met4      60.0      195      142      225       256      2552
   south gap 2        met2,met4      60.0      195      142      225       237      2854
   total overflow     116695 in 77903 gcells

Every gap and the band's west mouth are over their track budget. Most of the overflow
lies over the macros, and met1 demand is 110% of its capacity while met3 and met4 are 60%
and 49% used. Lower layer adjustments only reduced the total (98,391 at a flat 0.2,
62,718 at none), so the cause is in the floorplan and placement: too many nets cross the
strips between the west region, the band and the gaps, as DR-9 feared. The next round must
move logic so that fewer nets cross the strips (the FFT to power hand-off sits across the
band's west mouth), widen the band or gaps, and review the met1 share of the adjustment.

Also open
---------

- 161 pins over the 1.2 ns slew limit after the tree and 777 after global route. A delay
  cell on the ``hresetn`` fan-out drives 3.65 ns, and the ``clk_core`` port net has
  1.78 ns because one port drives a long wire to the root buffers.
- Two antenna violations remain after the diode pass. The SRAM LEF copy now carries
  antenna gate areas, but the check of its pins was not reviewed.
