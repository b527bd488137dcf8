Run N: make signoff of the second map-in change
===============================================

Run N is the layout of commit e5e0e29 in a new clone of the repository, with an empty build
folder and the committed defaults (``PNR_THREADS=4 ROUTE_THREADS=14 ROUTE_ITERATIONS=64
ECO_ROUNDS=2``). Its RTL is that of commit 3220fb3, which takes a last-carrying word with
the requested tag after a missing ``mapin_last`` as a header, and its flow is that of commit
e5e0e29, which splits the route stage into the first detailed route and the antenna steps.
``make synth grt`` ran first, from 01:20, in a working copy whose RTL and flow files were
those of e5e0e29 (only the testbench and model, which the flow does not read, were older).
The clone was then moved to e5e0e29, and ``make signoff`` from 01:46 found the stamps of
synthesis and of every stage to global route current and went on from there. Times are
those of the stage logs.

Stages up to global route
-------------------------

Synthesis and the stages up to global route took 24 minutes (01:20 to 01:44). Synthesis gave
54,766 standard cells (netlist md5 d97ec8f3), 53 more than run M's. The CI run of e5e0e29,
in a further clone, gave the same netlist, ``5_place.odb`` (63858fd0) and ``6_repair.odb``
(506cf9c4) byte for byte. The outline is run L's, 2189.14 x 1710.88 um, 1.280:1 against the
target of 1.4.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ss (ns)
     - Hold WNS, ff (ns)
     - Run M, setup and hold (ns)
   * - Repair (before, after)
     - -0.574, +0.374
     - -0.058 (ideal clocks)
     - +0.258, -0.061
   * - Clock tree (before, after)
     - +0.236, +0.220
     - -0.290, +0.027
     - +0.012, +0.048
   * - Global route (before, after)
     - -0.005, **-0.462**
     - -0.222, +0.020
     - -0.188, +0.014

At global route the stage's hold repair took setup from -0.005 to -0.462 ns (TNS -1.621 ns).
The worst path runs from ``u_map_stream/land_high_q[3]`` through an ``inv_1`` that drives
0.118 pF at 1.43 ns of slew, through map control, to ``u_counters/count[253]``. Global
route left 76 tracks of overflow in 68 gcells; the band's west mouth used 974 tracks against
its budget of 849 (run L 928, run M 1,002) with 3 over its capacity, so ``make check-grt``
fails. 30 clock pins are over the tree stage's 0.21 ns bound at ss by estimate.

Route stages
------------

The first detailed route (stage ``9_first_route``, 14 threads) ran from 01:47 to 04:01,
2 h 14 min, and was clean after 45 passes. Its violations after each pass:

::

  65,938  28,526  26,564  11,082  5,495  3,190  2,351  1,934  1,573  1,141  595  445  227
  182  167  136  94  94  61  61  45  44  44  44  44  44  44  19  19  15  14  12  12  12  12
  10  10  10  10  10  8  9  9  1  0

As in run M, the violations of the middle passes lay at the band's west end: 906 of the
1,934 after the eighth pass in x 400 to 500 um and y 800 to 1,000 um, metal spacing and
shorts on met1 among nets of ``g_channel[0].u_fft``. The band's west end held 37,008 um² of
FFT cells (31.3% of both FFTs; run M 29.9%). Of the 12 left after the 35th pass, 10
lay at the band's edge beside the mouth of the first north write gap (x 790 to 800 um,
y 985 to 1,001 um).

Stage ``9_route`` ran from 04:01 to 04:32. The first route was clean, so no clear step ran
before the repair. The antenna repair found 135 nets over the ratio and inserted 233 diodes;
its router passes went from 4,144 violations to none in 17 passes, so no clear step ran after
it either. The finish step reports 0 router violations and 10 nets over the antenna ratio by
OpenROAD's check.

ECO stage
---------

The ECO stage ran from 04:32 to 05:45 (1 h 13 min), two rounds, each on the extracted
database of the one before. It is the first run of the wire loads of commit 144d4c1 on the
block: each repair pass set a load of twice the half-perimeter on the nets that the repairs
had added, and repaired again until a pass added none.

.. list-table::
   :header-rows: 1

   * - Point, extracted by the stage
     - Setup WNS, ss (ns)
     - Hold WNS, ff (ns)
     - Slew and capacitance misses
   * - Before round 1
     - -0.870
     - -0.001
     - 751
   * - After round 1
     - -0.412
     - +0.022
     - 211
   * - After round 2
     - +0.234
     - +0.022
     - 154

Round 1 added 28 buffers in three repair passes (wire loads on 27, then 1, then no new nets)
and 4 hold buffers, and rerouted 465 nets. Its antenna rounds inserted 94, 18 and 6 diodes
until no net was over the ratio, each with a clean route. Round 2 added one buffer and
rerouted 173 nets, and its two antenna rounds ended with no net over the ratio and no router
violation.

Hand-off views, sign-off and own checks
---------------------------------------

The GDS and hand-off views were made from 05:45 to 05:51, and the signoff command with the
own checks beside it ran from 05:51 to 06:12. The make target ended with status 2, since
the signoff command and three own checks failed. The signoff command printed:

::

  OPEN  electrical   11 of 19 items passed
  OPEN  slack        47 of 48 items passed
  FAIL  clocks       14 of 16 items passed
  OPEN  goals        3 of 4 items passed
  FAIL  record       15 of 17 items passed
  SIGNOFF FAIL mtd (not signed off): 25 passed; failed: clocks, record; open: slack,
  electrical, goals; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run N
     - Run L
   * - Setup WNS at ss in func (ns)
     - -0.487, 1 endpoint, ``ahb_haddr[2]`` to ``u_ahb_regs/ahb_hrdata[11]``
     - -1.377, 2 endpoints, through an ECO buffer
   * - Hold WNS at ff (ns)
     - +0.022
     - +0.010
   * - Slew and capacitance pins over at ss
     - 224 and 3
     - 133 and 3
   * - Clock-pin slew at tt
     - 207 ps, 23 pins over 150 ps
     - 141.3 ps, none over
   * - Port skew at ss, clk_core and hclk (ns)
     - 0.387, 0.415
     - 0.425, 0.326
   * - IR drop, power
     - 0.85%, 148.2 mW
     - 0.85%, 146.2 mW
   * - Routing, antennas, DRC, LVS
     - clean
     - clean

``record`` failed on setup slack and wire length (3.313e6 um against run L's 3.245e6), since
``runs/signoff.csv`` held run L's figures. The own checks failed ``check-grt`` (above),
``stage-margins`` (clock tree to global route loses 0.682 ns against 0.30) and
``check-clock-tree`` (clk_core latest arrival 4.822 ns against 4.5 and skew 1.236 ns against
1.0 at ss, five port groups over 0.5 ns, the hclk AHB group 0.659 ns against 0.6). They
passed the floorplan checks, scan shift, approved cells, four-state reset, the IR feed points
and correlation (4.82% mean error, 0.025 ns on WNS, where run L's WNS was 1.734 ns off).

The worst setup path is the AHB read path of design review R3-10, which run L met. The ECO
stage's repairs now see the nets that they add, and the worst path holds no ECO buffer. The
clock-pin slew miss at tt is new: the ECO stage does not repair clock nets, and the tree
stage's estimate at global route already had 30 pins over its bound at ss.

Not run on run N: the signoff command with the release bars, and a second ``make signoff``
of the same commit from another folder.

A second run of the signoff command with ``--record`` on the same databases (05:51 to 06:13,
beside the first) renewed ``runs/signoff.csv`` and printed ``SIGNOFF FAIL mtd (not signed
off): 25 passed; failed: clocks; open: slack, electrical, goals``, with ``record`` not
applicable while recording.

With the pending rows of this commit, a partial run on the same databases (``--only
clocks,slack,electrical,goals,record``) showed clocks, slack and electrical open and record
passing against the renewed file. In that run goals failed only because ``--only`` left out
the checks that measure its figures. A whole run with these rows has not been made, so the
verdict ``SIGNOFF OPEN`` that they imply is not shown.
