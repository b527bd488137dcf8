Clock tree on the 48% cross placement
=====================================

The tree stage was run on a copy of the cross floorplan trial's repaired placement
(``6_repair.odb``, md5 ccfd4895, trial commit b5c27f2, 48% utilization), 4 threads, with
the trial's settings (``FLOORPLAN=cross UTILIZATION=0.48 BAND_NETS=300 ASPECT_MIN=1.3
ASPECT_MAX=1.5 UNIT_BOUNDS=1``). Clock figures are the project's clock-tree targets read
with placement estimates from the fitted layer RC and the functional constraints, one
corner a session.

Cause
-----

The stage of commit f32eb24 stopped at its own tree-cell check on this database::

   clk_core  sky130_fd_sc_hd__clkbuf_16                1

The clock pin sits at the south-west corner, 1.8 mm from the roots, and the builder's
long-wire repair put two ``buf_16`` on the root net (``RSZ-0048 Inserted 2 buffers in 1
nets``). The far-sink step then took the first of them for a register and moved the port
buffer 700 um away from the pin. Read before its checks, that tree also carried the
builder's balancing::

   [INFO CTS-0037] Total number of delay buffers: 157

Fix
---

In ``flow/pnr/7_cts.tcl``: the repeaters are swapped for clock buffers of the same drive,
the delay buffers are removed, each branch is brought to the register mean with whole
``clkbuf_16`` cells (131 kept), the macro clock pins are tapped from the register tree,
and the port-register groups are on by default. The balance first re-measured the mean
after each pass, and on the unrepaired placement it then inserted 257 buffers in four
passes, each pass chasing the mean that the last one raised. It now keeps the first mean.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - Limit (ns)
     - f32eb24, tree before repair (ns)
     - e3b788b, whole stage (ns)
   * - ``clk_core`` insertion delay
     - 4.5
     - 6.745
     - 5.428
   * - ``clk_core`` skew, all sinks
     - 1.0
     - 1.686
     - 1.092
   * - Macro clock pins, skew
     - 0.5
     - 1.040
     - 0.482
   * - ``clk_core`` gates, skew
     - 0.5
     - 2.004
     - 0.525
   * - Burst input / map links / reports / scan, skew
     - 0.5
     - 1.473 / 1.238 / 0.365 / 1.325
     - 0.570 / 0.203 / 0.255 / 0.265
   * - ``hclk`` gates, skew
     - 0.5
     - 1.008
     - 0.097
   * - Setup WNS / TNS with the tree, before repair
     -
     - -1.180 / -2.785 (the trial's own stage)
     - -0.350 / -1.564
   * - Hold WNS at ff with the tree, before repair
     -
     - -0.441
     - -0.384
   * - End of stage: setup WNS / TNS, hold WNS
     -
     - not reached
     - +0.049 / 0, +0.046 (1,700 delay cells)

Every target passes at ff after the change. The run folders are
``/var/cache/arlberg-mtd/clk_work/cross_before`` and ``cross_after``, outside the checkout.

Strips placement
----------------

The same stage on the strips trial's repaired placement (md5 065c3d04) read, tree before
repair against f32eb24's: ``clk_core`` insertion 5.428 (6.390) ns, skew 0.900 (1.477),
macros 0.355 (0.699), gates 1.065 (1.745), burst 0.342 (0.173), map 0.318 (0.978),
reports 0.253 (0.539), scan 0.551 (1.124), ``hclk`` gates 0.189 (1.321), AHB 0.653
(0.810). The whole stage stopped at its final legalization::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO DPL-0035]  u_ahb_regs/ahb_hrdata\[26\]$_DFFE_PN0P_
   [ERROR DPL-0036] Detailed placement failed.

Setup repair went from -3.765 to -0.060 ns on ``ahb_haddr`` to ``ahb_hrdata``, a read path
that arrives at 12.97 ns without wires, 10 ns of input delay and 2.97 ns of logic, and
gains about 4.2 ns of wire on this placement (run record ``ahb_read_path.rst``). The trial's own stage started
that repair at -2.748 ns, because its ``hclk`` register tree put those port registers up to
0.59 ns after the mean, and finished it at +0.016 ns. Run folders ``strips_tree`` (tree
only) and ``strips_after`` (whole stage).

Not done or not checked
-----------------------

- ``clk_core`` insertion delay still misses by 0.93 ns, and overall, gate and burst-input
  skew by 0.09, 0.03 and 0.07 ns. On the unrepaired placement, moving the clock pin under
  the roots took the latest arrival from 5.50 to 4.72 ns. The pin constraint is the
  floorplan's and was not changed.
- ``-delay_buffer_derate`` was not tried, and neither were other clustering settings.
- Nothing was routed. The AHB read path on the strips placement is left to the RTL.
