Antenna session: the repaired nets' incremental route stalls
=============================================================

The route stage's antenna session (``flow/pnr/9_antennas.tcl``) opens the clean detailed
route from disk, checks antennas, gives the nets over the ratio diodes with one iteration of
``repair_antennas`` and runs the router again. These runs decided how that session routes
after the repair. All start from the same clean route: the route stage of commit 7acc6d8 on
the mouth corner trial's global route (``mouth_corners.rst``), clean after 33 passes, whose
global route run I and run J repeated byte for byte from clean checkouts.

The stall
---------

The session of commit 262002e (8 threads) found 143 nets over the ratio; the repair found 163
(its own check) and put 247 diodes on them. The router stopped once on DRT-1231 (the ``SET_B``
pin of ``u_ahb_regs/g_table[15].noise_thr_entry_q[10]$_DFF_PN1_``), took that net's wires off
and ran again. Its counts after each pass:

  7,218, 3,825, 3,779, 3,231, 3,148, 3,131, 3,130, 3,119, 3,119, 3,072, 3,053, 3,043, 3,025,
  3,005 (five passes), then 3,004 in every pass to the 64th.

From the 19th pass on each pass took no measurable time (``cpu time = 00:00:00``), so the
session ended 25 minutes after it started with 3,004 violations: 2,676 shorts (946 on met1, 826
on met2, 617 on met3, 287 on met4), 323 spacing violations and five on cuts and holes, spread
over the whole die. 2,654 of them name one of the repaired nets, and 138 of the 143 nets are
named. Seven nets were still over the ratio.

What the repair changes. A session that repaired the same route and compared each net's guides
before and after found that the repair takes the wires off each of the 163 nets and lays new
guides for it from a new global route of the net. ``net10787``, for example, had five guides
(met1 along one row of gcells for 380 um, met2 up one column for 614 um), which the first
route's wires followed, and got sixteen, on li1 and met1 to met4. The router then keeps every other
net's wires and routes the 163 nets between them.

How far over the ratio the nets were. After the clean route the 143 nets exceeded the ratio by
a factor of 1.01 to 14.4 (median 1.71, three quarters under 2.37), worst on met3 for 77 nets,
met2 for 59 and met1 for 7. Global route already repairs with a margin of 30%; the detailed
route's layers differ from the global route's by more than any margin would cover.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Router counts
     - Reading
   * - The repaired nets keep their guides from before the repair, and each diode gets guides
       from its gcell to the nearest of them (li1 and met1 in its gcell, met1 along the row,
       met2 along the column)
     - 6,390, 3,385, 3,240, 2,835, 2,773, 2,738 ... 2,694 (nine passes), 2,693; stopped after
       23 passes
     - The new guides are not the cause.
   * - No repair, no change: the router on the clean route as read from disk
     - 0 at 90% of the first pass; stopped on DRT-1231 (no retry in the trial)
     - The route reads back clean.
   * - No repair: the 143 nets lose their wires and keep their guides
     - 2,256 at 90% of the first pass; stopped on DRT-1231
     - Routing the long nets again between wires that stay is what fails, diodes or not.
   * - Repair, then every signal net loses its wires and keeps its guides (the flow from commit
       3715775)
     - 63,385, 29,058, 27,729, 8,826, 3,947, 2,430, 1,454, 962, 799, 556, 229, 109, 62 ...
       7, 6, 2, then 0 after 43 passes (2 h 23 min on 8 threads, at the lowest priority beside run K
       from its third pass); 95 nets over the ratio after it, 4 of them among the 143
     - The whole route converges as the first did, but it is a new route with new antenna
       violations: a full reroute does not converge on antennas.
   * - On the stalled route above, as written to disk with its fill (3,004 violations, diodes in
       place), the 1,390 nets that the violations name lose their wires and keep their guides
     - 21,019, 6,075, 4,848, 2,114, 1,228, 920, 803, 617, 549, 305, 127, 67, 28, 27, 27, 14,
       6 after 17 passes, then 6, 6, 4, 4, 2, 2 and 0 after 24 passes (34 minutes on 14 threads,
       the last passes at the lowest priority beside the next trial); 31 nets over the ratio
       after it
     - The stall clears once the neighbours that the violations name can move too.
   * - The antenna session of commit 80cc8b1 on the clean route: repair, router run, then the
       same clearing round in the same session
     - The first router run as in the stall above (3,004 from pass 19 to 64); then 24,085, 9,091,
       7,850, 5,217, 4,374, 3,976, 3,764, 3,524; stopped after 8 passes
     - In the session that has stalled the round clears far less than from the database on
       disk (617 after 8 passes): each clearing round runs in a new session.
   * - The route stage's antenna steps of the current flow from the clear step on, on the stalled
       route above as written to disk with its fill
     - Clear step 1 (1,390 nets): 21,019, 6,075, 4,848 ... 6, 6, 6, 4, 4, 2, 2, then 0 after 24
       passes, the trial's counts pass for pass (33 minutes on 14 threads beside other runs);
       finish step: fill, ``9_route.odb`` with 0 router violations and 31 nets over the ratio
     - The steps run as the route stage runs them (commit 0c33790, through the lines of
       ``9_route.tcl`` from the clear loop on); the route is clean for the ECO stage, whose
       antenna rounds have not yet been run on it.

In the route stage's first detailed route the last violations went in passes of another kind:
below 100 violations the router runs passes along the guides and "stubborn" passes with higher
costs (the pass that took 6 violations to none took 46 minutes of CPU). Above 100 it makes only
its regular passes, and in the stalled session those changed nothing from the 19th on.

Decision
--------

Commit 3715775 routed the whole design again after the repair (the fourth trial), and
run K ran with it until the trial had shown the 95 new antenna nets. Commit 80cc8b1 went back to
routing only the repaired nets and cleared a stall in the same session, which the sixth trial
showed to be far weaker. The flow now runs the route stage's antenna session as steps, each a
session of its own from the database on disk (``ANTENNA_STEP`` in ``flow/pnr/9_antennas.tcl``,
driven by ``flow/pnr/9_route.tcl``): the repair step checks antennas, repairs and routes the
repaired nets; while the router leaves violations, up to three clear steps take the wires off
the nets that the violations name (``clear_named_nets`` in ``flow/pnr/router_runs.tcl``) and
route again; the finish step adds the fill and writes the stage (commit 0c33790). The repair step
alone was also run on the clean route with the router held to two passes: it repaired the same
163 nets, took net7014's wires off on DRT-1231, routed and wrote ``9_route_antennas.odb``. The
ECO stage's router runs are
as before (they route only the nets that its repairs touched, in its own session); a stall there
shows as router violations in its report.

Runs J and K
------------

Run J, ``make signoff`` of commit 0c5129f in a new clone with an empty build folder, started at
21:08. Its synthesis and stages up to global route gave run I's databases byte for byte, and its
first detailed route the trial's counts pass for pass (63,048, 26,890, 24,452, 8,376, 3,902,
2,379, 1,589, 1,211, 996, 741, 307, 156, 118, 102 and 76 after passes 1 to 15, at 14 threads
against the trial's 12). It was stopped in pass 16 at 22:20, since its antenna session would
have stalled as in the section The stall.

Run K, ``make signoff`` of commit 3715775, continued from 22:22 in run J's clone and build
folder: the stamps kept synthesis and the stages up to global route, whose inputs had not
changed. Its first detailed route was clean after 33 passes at 23:53, and its
``9_route_wires.odb`` is byte for byte the trial's. Its antenna session found the same 143 nets
and put the same 247 diodes; its second, full route had reached 962 violations after 8 passes
when it was stopped at 00:33, once the trial of that session had ended with 95 new antenna nets.
