Run H: make signoff of the current flow from a clean checkout
=============================================================

Run H is ``make signoff`` of commit 491e8fd in a new clone of the repository, with an empty
build folder and the committed defaults (``PNR_THREADS=4 ROUTE_THREADS=14
ROUTE_ITERATIONS=64 ECO_ROUNDS=2``). Commit 491e8fd is the flow after run G (``next_flow.rst``)
with one addition: the route stage has the router write its violations after every pass
(``9_route_drc.rpt-N.rpt``), so that the place of the long passes can be read. It started at
15:04.

Stages up to global route
-------------------------

Synthesis and the stages up to global route took 23 minutes. Each stage's database from
placement to global route is byte for byte the one that the same flow gave in a different
folder beside run G (md5 of ``5_place.odb`` f487ef49, ``6_repair.odb`` 6364348c,
``7_cts.odb`` cc722723, ``8_grt.odb`` 66f17fb7), so the current flow repeats from a clean
checkout up to global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ss (ns)
     - Hold WNS, ff (ns)
   * - Repair
     - +0.394
     - -0.085 (ideal clocks)
   * - Clock tree
     - +0.341
     - +0.050
   * - Global route
     - +0.021
     - +0.005

Global route left 58 tracks of overflow in 46 gcells (band west mouth 3, south gap 3 1),
and 15 clock pins over 0.21 ns at ss (``8_grt_clock_slew.rpt``).

Detailed route
--------------

The router's pass counts are those of the same database's earlier route beside run G
(66,828, 30,099, 26,995 after the first three passes), so it repeats too. Passes are counted
from 1. The router writes no report after the first pass; its report after pass N is
``9_route_drc.rpt-(N-1).rpt``, whose count equals the log's. The box is the 50 um square with
the most violations in it.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - CPU time
     - Elapsed
     - Most violations
   * - 1
     - 66,828
     - 54 min 4 s
     - 4 min 30 s
     - (no report after the first pass)
   * - 4
     - 11,366
     - 58 min 18 s
     - 5 min 35 s
     - x 350-400, y 950-1000 um (620)
   * - 8
     - 2,541
     - 9 min 22 s
     - 2 min 13 s
     - x 300-350, y 950-1000 um (414)
   * - 10
     - 1,890
     - 16 min 11 s
     - 7 min 39 s
     - x 300-350, y 950-1000 um (405)
   * - 12
     - 688
     - 21 min 14 s
     - 17 min 22 s
     - x 300-350, y 950-1000 um (213)
   * - 15
     - 248
     - 15 min 39 s
     - 14 min 53 s
     - x 300-350, y 950-1000 um (97)
   * - 17
     - 238
     - 17 min 56 s
     - 17 min 43 s
     - x 300-350, y 950-1000 um (97)
   * - 19
     - 172
     - 13 min 20 s
     - 13 min 16 s
     - x 300-350, y 950-1000 um (66)
   * - 21
     - 119
     - 11 min 23 s
     - 11 min 20 s
     - x 300-350, y 950-1000 um (63)

From pass 11 on each pass took 13 to 18 minutes with CPU time close to elapsed time, so
one worker decided the pass. The violations that stayed lay at the band's north-west corner,
under the south-west corner of ``u_sram_s0_b0`` (x 337.18, y 1001.30 um): met1 and met2
shorts and spacing between nets of the map stream and map control and repair buffers. The
diagnosis and the change that followed are in ``mouth_corners.rst``.

Run H was stopped at 19:02, in its 22nd pass, after 21 passes and 3 h 29 min of detailed
route with 119 violations left, so that the change that followed could be committed and
tested. Run G had 65 violations after the same number of passes (``run_g.rst``). Run H has
no antenna repair, ECO round, hand-off view or sign-off run.
