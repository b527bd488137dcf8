Global-route layer adjustments
==============================

The route stage's detailed router spends most of its passes on met1 and met2: run G's pass 8
left 1,205 met1 and 271 met2 shorts, 531 and 173 spacing violations, and four met3 ones
(``run_g.rst``). The global-route stage keeps back 0.45 of met1, 0.35 of met2 and 0.1 of met3
and met4 (``8_grt.tcl``). A larger reserve on the lower layers could leave the detailed router
more room for pin access there. We ran the global-route stage twice more with larger reserves,
on the tree stage's database of the current flow on run G's placement (the database that run
H's ``make signoff`` of 491e8fd rebuilt byte for byte, md5 cc722723), and judged them at global
route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Current flow (0.45, 0.35, 0.1, 0.1)
     - Run A1 (0.6, 0.45, 0.1, 0.1)
     - Run A2 (0.6, 0.45, 0.2, 0.15)
   * - Setup WNS / TNS, slow corner (ns)
     - +0.021 / 0
     - -0.342 / -0.474
     - -0.100 / -0.100
   * - Hold WNS / TNS, fast corner (ns)
     - +0.005 / 0
     - -0.031 / -0.137
     - -0.064 / -0.182
   * - Overflow after the stage (tracks, gcells)
     - 58 in 46
     - 142 in 132
     - 421 in 405
   * - Overflow at the band's west mouth and the gaps
     - mouth 3, south gap 3 1
     - mouth 1, north gaps 1 and 2 12 and 7
     - north gaps 1 to 3 6, 32 and 10; south gaps 2 and 3 1 and 6
   * - Clock pins over 0.21 ns at the slow corner
     - 15
     - 16
     - 45
   * - Buffers of the stage's design repair, hold buffers
     - 236, 410
     - 194, 538
     - 187, 458

The stage reads its overflow from the router's gcell grid, whose stored capacities do not
include the adjustments, so the overflow of the larger reserves is counted against the same
capacity as the current flow's; the router's own budget is the smaller one. Either way the
wiring moved from met1 and met2 into the gaps' met2 and met4, whose cuts were then full (north
gap 2: 182 of 180 tracks in run A1, 184 in run A2), and both runs lost timing and hold.

Decision: the reserves stay as they are. Neither run was taken to detailed routing, since
each left more overflow at the gaps than the current flow and missed setup and hold at
global route. Whether a larger met1 reserve alone shortens the router's long passes is not
known; the gaps limit the reserve on met2 and above.
