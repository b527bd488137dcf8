Clock tree targets on run E's placement
=======================================

Each ``clk_core`` clock gate hangs on the builder's gate H-tree, and its registers hang on a
tree of two or three levels behind it. On run E's clean route ``make check-clock-tree`` missed
at ss: latest register 5.046 ns (4.5), register skew 1.308 ns (1.0), gates 0.918 ns, burst
input 0.519 ns, scan ports 0.794 ns (0.5 each) and AHB 0.654 ns (0.6). Every ff target passed.
We reran the tree stage and global route on a copy of run E's repaired placement
(``6_repair.odb``) with run E's settings and three threads, and measured the check's groups
at each stage.

Calibration
-----------

Run E's ``7_cts.odb`` and ``8_grt.odb`` were read with placement estimates from the fitted
layer RC, one corner a session, by a copy of ``scripts/clock_tree.tcl`` that reads estimates
in place of SPEF. The global-route estimate cannot be read back from ``8_grt.odb`` in a new
session. ``estimate_parasitics -global_routing`` then stops reporting after 1,000 nets with
missing routes::

   [WARNING EST-0026] Missing route to pin u_counters/_2273_/B in net count\[241\].

and put the macro clock pins 0.43 ns earlier than the extraction. The global-route figures
below therefore come from the stage's own session (``8_grt_latency.rpt``), which reports
registers and macros only.

.. list-table::
   :header-rows: 1

   * - Run E at ss (ns)
     - Tree stage, placement estimate
     - Global route, placement estimate
     - Global route, stage's own estimate
     - Extracted route
   * - Latest register
     - 4.693
     - 4.759
     - 4.908
     - 5.046
   * - Register mean
     - 4.038
     - 4.072
     - 4.197
     - 4.241
   * - Register skew
     - 1.086
     - 1.129
     - 1.139
     - 1.308
   * - Macro clock pins
     - 0.353
     - 0.359
     - 0.504
     - 0.454
   * - Gates
     - 0.895
     - 0.890
     -
     - 0.918
   * - Burst / map / reports / scan
     - 0.322 / 0.330 / 0.215 / 0.518
     - 0.319 / 0.321 / 0.209 / 0.530
     -
     - 0.519 / 0.361 / 0.447 / 0.794
   * - AHB
     - 0.533
     - 0.592
     -
     - 0.654

From the tree stage to the extracted route the latest register moved by +0.35 ns, the
register skew by +0.22 ns, the burst, reports and scan groups by +0.20 to +0.28 ns, the
map group by +0.03 ns, the gates by +0.02 ns and the AHB group by +0.12 ns. Per register
the mean shift was +0.20 ns (standard deviation 0.10 ns). The largest shifts, up to
+0.66 ns, were on long leaf nets, such as those of the map write registers behind
``u_map_ctrl/g_set[0].u_cg_write``. At ff the groups moved by 0.08 ns at most.

Cause
-----

We dumped every clock net of the extracted route with the arrival at each clock cell. The
gate pins spread from 2.64 to 3.56 ns. At the tree stage, before the branch balance, the
delay from a gate to its registers ran from 0.84 ns (the window words, 12 registers) to
1.62 ns (the twiddle gates, 294 registers) and 1.70 ns (the map write gate of set 1, 43
registers spread over 0.7 by 0.9 mm). All but four of the registers later than 4.6 ns on
the route sat behind one of seven gates: both twiddle gates, the second FFT's first stage,
the second power stage, the map stream, the log stage and the map write gate of set 0.

- The far-sink step had hung 35 of its 47 repeaters on the gate tree's second level, so
  that ``clkbuf_2_1_0_clk_core`` drove 16 loads, and the gates fed through it arrived up
  to 0.43 ns after the gates' mean. The late far groups step skipped these groups, because
  it counted registers only and a gate is no register.
- The branch balance raises early branches by whole buffers up to the mean and cannot
  lower a late one, so the late gates set the latest arrival.
- The port groups moved a gate whole whenever one of its registers was a late port
  register. In run E that took the map write gate of set 1 to 2.50 ns at the tree stage.
  Once the far gate groups below were fixed (run folder ``cts_a``), it took the first FFT's
  twiddle gate (294 registers, one of them at the end of a scan chain) to 2.28 ns and the
  second power stage's gate to 2.40 ns.

Fix
---

In ``flow/pnr/7_cts.tcl`` and ``port_groups.tcl`` (commit fb9d494):

- A far group of gates counts by the registers behind its gates, its limit is 0.20 ns
  after the register mean in place of 0.30, and when it moves one level up it also gets a
  second clock buffer behind its repeater. Fed one level up alone, such gates arrived
  0.60 to 0.77 ns earlier, past the mean. With the second buffer they arrived 0.35 to
  0.55 ns earlier.
- A gate whose registers lie more than 0.15 ns after the mean gets a clock buffer of its
  own beside its driver, fed from the net one level up, and moves one level higher in each
  later pass while that brings its registers nearer the mean. This runs before the branch
  balance. 10 ``clk_core`` gates and 2 ``hclk`` gates moved in the first pass::

     late gate g_channel\[1\].u_power/u_pipe_gate/u_cell      clk_core   122      1     3.866     4.538     4.367 fed one level up
     late gate u_map_ctrl/g_set\[0\].u_cg_write/u_cell        clk_core    43      2     3.866     4.574     4.377 fed one level up

- A port group moves a gate only where port registers make up at least half of the gate's
  registers, or where the gate's registers are late as a whole. Otherwise the port
  register moves alone, inside the gate's tree.

The branch balance then kept 52 buffers in place of 159, and hold repair inserted 1,100
delay cells in place of 1,849.

Tried and dropped, all on a checkpoint of the stage taken before the branch balance
(``clk3_work/dev``):

- Bypassing the buffers inside gate trees that drive two clock buffers or fewer (112 of
  them). The upper nets then carried 32 loads, and the twiddle registers arrived
  0.06 ns later, not earlier.
- A second buffer for every late gate, as for the far groups. Every move, in two passes,
  made its registers later and was undone (``cts_c``).
- Skipping two levels where one did not help (``cts_e``). The registers of the map write
  gate of set 1 went to 5.20 ns, and the gates left on the loaded upper nets arrived up to
  3.54 ns, against 3.28 ns without the skip.

Before and after
----------------

Run folders under ``/var/cache/arlberg-mtd/clk3_work/``: ``run_e`` (copies of run E's
databases) and ``cts_f`` (this fix, tree stage and global route). Figures are at ss and read
with placement estimates unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit (ns)
     - Run E, tree stage
     - Run E, global route
     - Run E, extracted
     - Fix, tree stage
     - Fix, global route
   * - Latest ``clk_core`` register
     - 4.5
     - 4.693
     - 4.759
     - 5.046
     - 4.330
     - 4.371
   * - Same, stage's own global-route estimate
     - 4.5
     -
     - 4.908
     -
     -
     - 5.027
   * - ``clk_core`` register skew
     - 1.0
     - 1.086
     - 1.129
     - 1.308
     - 0.820
     - 0.835
   * - Macro clock pins
     - 0.5
     - 0.353
     - 0.359
     - 0.454
     - 0.353
     - 0.358
   * - ``clk_core`` gates
     - 0.5
     - 0.895
     - 0.890
     - 0.918
     - 1.300
     - 1.276
   * - Burst input
     - 0.5
     - 0.322
     - 0.319
     - 0.519
     - 0.322
     - 0.319
   * - Map links
     - 0.5
     - 0.330
     - 0.321
     - 0.361
     - 0.297
     - 0.294
   * - Reports
     - 0.5
     - 0.215
     - 0.209
     - 0.447
     - 0.153
     - 0.159
   * - ``clk_core`` scan ports
     - 0.5
     - 0.518
     - 0.530
     - 0.794
     - 0.468
     - 0.443
   * - Latest ``hclk`` register
     - 4.5
     - 2.849
     - 2.938
     - 3.035
     - 2.592
     - 2.585
   * - ``hclk`` gates
     - 0.5
     - 0.118
     - 0.120
     - 0.124
     - 0.452
     - 0.455
   * - AHB
     - 0.6
     - 0.533
     - 0.592
     - 0.654
     - 0.248
     - 0.253
   * - ``clk_core`` gates at ff
     - 0.5
     - 0.346
     - 0.345
     - 0.335
     - 0.499
     - 0.492
   * - Setup WNS / TNS at ss, before repair
     -
     - +0.018 / 0
     - -5.135 / -11.789
     -
     - +0.015 / 0
     - -5.462 / -14.871
   * - Setup WNS / TNS at ss, end of stage
     -
     - +0.063 / 0
     - +0.015 / 0
     - -0.072 (functional SDC)
     - +0.051 / 0
     - +0.148 / 0
   * - Hold WNS at ff, end of stage
     -
     - +0.042
     - +0.030
     -
     - +0.033
     - +0.022
   * - Global-route overflow (tracks)
     -
     -
     - 136
     -
     -
     - 153

The stage's own global-route estimate puts one register, ``u_sram_s0_b0/wr_csb_q``, at
5.027 ns. It is the only sink of a far group whose repeater drives 970 um. The same group
of run E arrived at 4.389 ns on the extracted route, 0.53 ns after its repeater, where this
estimate gives 0.97 ns. The next registers lie at 4.53 ns. They belong to the ungated
register tree, whose root the port buffer feeds over 840 um, and which gains 0.38 ns before
its root in the global-route estimate read back in a new session.

Adding run E's shifts from the global route to the extraction (placement estimate) to the
fix's global route gives about 4.66 ns for the latest register, 1.01 ns for the register
skew, 0.52 ns for the burst input and 0.71 ns for the scan ports at ss. These are
estimates, since the new tree was not routed.

Early port registers
--------------------

The port groups give a port register a leaf one level deeper where it lies more than
``port_early`` before the port registers' mean. With 0.25 ns the burst input kept 0.32 ns of
spread at the tree stage, which became 0.52 ns on run E's route. A second run with 0.15 ns
(commit 00b32eb, run folder ``cts_g``) changed only the port groups at the tree stage,
with setup and hold as in ``cts_f``:

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - Limit (ns)
     - ``cts_f``, tree stage / global route
     - ``cts_g``, tree stage / global route
   * - Burst input
     - 0.5
     - 0.322 / 0.319
     - 0.203 / 0.202
   * - Map links
     - 0.5
     - 0.297 / 0.294
     - 0.148 / 0.136
   * - ``clk_core`` scan ports
     - 0.5
     - 0.468 / 0.443
     - 0.376 / 0.355
   * - Latest register, stage's own global-route estimate
     - 4.5
     - 5.027
     - 4.367
   * - Register skew, stage's own global-route estimate
     - 1.0
     - 1.509
     - 0.850
   * - Setup WNS / TNS at ss, end of global route
     -
     - +0.148 / 0
     - -0.549 / -0.549
   * - Hold WNS at ff, end of global route
     -
     - +0.022
     - +0.036
   * - Global-route overflow (tracks)
     -
     - 153
     - 131

The setup miss of ``cts_g`` is one path inside the second power stage, from
``low_square_re[4]`` to ``out_power[27]``, both behind the same gate. Setup repair had ended
at +0.099 ns, and the path lost its slack in the hold repair, the incremental route or the
antenna repair after it, on ``net4875``, a ``buf_2`` that drives 19 loads at a slew of
1.65 ns. The same net drives one load in
``cts_f``. With placement estimates the path has +0.814 ns in ``cts_g``. Adding run E's
shifts, the port groups of ``cts_g`` come to about 0.40 ns (burst input), 0.18 ns (map
links) and 0.62 ns (scan ports) after routing.

Not done or not checked
-----------------------

- The fix was not routed or extracted, and ``make check-clock-tree`` and signoff's port
  skew were not run on it.
- The ``clk_core`` gates miss their target by design of the fix: the late gates now lead
  the others by up to 0.9 ns, because the gate trees differ by 0.85 ns in depth. The gates
  and the registers cannot both sit within 0.5 ns of their means with the gate tree at
  2.9 ns. At ff they read 0.49 ns, at the limit. The ``hclk`` gates rose from 0.12 to
  0.46 ns for the same reason.
- The latest register, the register skew and the scan ports are still expected to miss at
  ss after routing, by about 0.16, 0.01 and 0.12 ns (``cts_g``).
- The setup miss at the end of ``cts_g``'s global route was not rerun, so it is not known
  whether the buffering of ``net4875`` comes from the port limit or from the run.
- The global-route overflow was 153 tracks in ``cts_f`` and 131 in ``cts_g``, against 136 in
  run E, and ``make check-grt`` fails in all three.
- Only the slow-corner targets were worked on. A faster gate tree, which both the gate
  skew and the latest arrival need, was not tried.
