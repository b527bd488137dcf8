ECO round on the CUGR route, the corner of u_sram_s0_b0, port-register clock groups
=====================================================================================

``cugr.rst`` left the current flow's route (CUGR global route, late far clock groups fed from
higher in the tree) before its first ECO round, which stalled with the cell lock. These runs
took that route to the end and through a whole sign-off run, and tried a change of the tree
stage for the port skew. Every figure names its run; the runs are on this machine, netlist of
commit 893fbf6, ``PNR_THREADS=4 ROUTE_THREADS=14 ROUTE_ITERATIONS=20``.

Run A: the ECO stage without the lock
-------------------------------------

Commit be50e47 legalizes the round's new and resized cells with their neighbours free to move
(the lock had placed 153 cells up to 160 um from where the repairs put them, and its router
stalled near 4,000 violations), runs the router's passes once more within a round when they
leave violations, and sets ``ECO_ROUNDS`` to 2. ``make final`` from the route stage on
(``build/pnr/9_route.odb`` of ``cugr.rst``, 7 router violations):

- Extracted before the round (flow SDC): setup WNS -0.460 ns, TNS -2.432 ns, hold -0.077 ns;
  1,034 slew and capacitance violations by OpenSTA's count over both corners.
- The router's passes on the route as it stood: 7 violations to 0 in five passes; 129 nets
  over the antenna ratio.
- Round 1: repair_design resized 89 cells and put 16 buffers on 114 nets; repair_timing
  resized one cell for setup and inserted 47 delay cells for hold; 826 nets were rerouted.
  The router: 14,961, 5,764, 4,654, 2,727, 1,956, 1,299, 1,153, 985, 848, 609, 289, 269, 246,
  225, 222, 197, 188, 409, 113, 88 and 53 after twenty passes, about 1 h 45 min, the later
  passes 5 to 13 minutes each with one or two threads busy. The further passes on the wiring
  as it stood: 106 (the router counts each marker on both nets) for eleven passes, then 104,
  90, 57 and 54, about 1 h more.
- The stage then repaired no antennas, since the route was not clean, and ran no second
  round. Extracted after the round: setup WNS -0.999 ns, TNS -1.936 ns, hold -0.003 ns, 203
  slew and capacitance violations.

The worst setup path after the round runs through ``wire8211``, a ``buf_1`` that the round's
slew repair put on a long net to the write-data registers of ``u_sram_s1_b3``: it drives
0.166 pF with 3.05 ns of slew (2.34 ns of delay). The repair saw no wire on it (EST-0027),
and only a second round, after the next extraction, would have seen it; the router's
violations stopped the stage before that round.

The corner of u_sram_s0_b0
~~~~~~~~~~~~~~~~~~~~~~~~~~

All but a few of the round's last router violations, 42 shorts and 12 spacing faults on 30
nets, lie within 20 um of the south-west corner of ``u_sram_s0_b0`` (326.6, 1001.3 um), where
the nets that enter the middle band along the macro's south edge meet those that run north
along its west edge, on met1 and met2 next to the macro's obstructions and the end of a VGND
rail. The route stage's own last seven violations before the round lay there too. Cell
density in a 35 x 35 um box at the corner is 57% (taps and fill aside), so the pins are not
crowded; the tracks through the corner are.

Two trials of a stage after the ECO stage, each on a scratch copy, did not mend such a place:

- Guides that keep the named nets one gcell away from every macro edge (the route stage's
  seven violations, 8 nets): detours of up to 107 gcells (740 um) and 503, 165, 202, 112 and
  100 violations after five passes. Stopped.
- Removing the wires of every net whose guides pass within 3 um of a marker (run B's six
  violations at (283 to 302, 940 to 948) um: 160 nets) and routing them again: 2,914, 1,358,
  1,154, 889, 775, 662, 603 and 588 after eight passes. Stopped.

Sign-off of run A
~~~~~~~~~~~~~~~~~

``make gds handoff`` on ``build/pnr/final.odb`` (the ECO stage's database), then one whole
``signoff run signoff/mtd.toml`` in both modes, not recorded:

::

   SIGNOFF FAIL mtd (not signed off): 23 passed; failed: routing, antenna, lvs, record; open: slack, clocks, electrical

- routing and lvs: one short, ``u_in_stage/_0240_`` with ``u_in_stage/_0435_`` on met1 at
  (330.05, 983.79) um, at the corner above. DRC passed.
- antenna: 129 nets over the ratio (``det_burst[12]`` on met3 at ``place6082/A``, ratio 2,189
  against 400), the nets that the ECO stage left unrepaired.
- slack: setup -0.999 ns in func at ss, ``u_map_ctrl/upd_valid_q[7]`` to
  ``u_sram_s1_b3/wr_data_q[3]`` through ``wire8211``, 2 of 19,682 endpoints, -1.938 ns in all;
  hold -0.004 ns at ff in both modes, 2 endpoints.
- clocks: port skew 0.963 ns at ss (``report_sent_q`` at 5.693 ns, mean 4.730; 31 of 430 port
  registers over) and 0.565 ns at tt; clock-pin slew passes.
- electrical: 200 pins over the slew limit at ss, 43 at tt and 17 at ff (worst
  ``u_sram_s0_b1/wr_data_q[20]`` D, 3.214 ns at ss); capacitance 3 pins at ss
  (``u_sram_s1_b1/rd_data[9]`` Q, 446.1 fF against 341.5; ``wire8211/X``, 165.8 fF against
  81.5) and 1 at tt.
- record: setup slack -0.999 ns against the recorded -0.710 ns (e787183), more than 0.25 ns
  worse.

With the pending rows renewed for these misses (``signoff/pending``), a second whole run on the
same databases read:

::

   SIGNOFF OPEN mtd (not signed off): 23 passed; open: routing, antenna, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

The routed GDS of run A is ``layout_eco_round.png`` (``make layout-picture``), and the worst
setup and hold paths of the second run are in ``eco_round_paths.txt``.

The project's own checks on the same databases: ``check-sources``, ``check-floorplan``
(34.6%), ``check-grt`` (overflow 0), ``check-cells``, ``scan-sim`` and ``fourstate`` pass;
``correlation`` fails (mean data-path delay error 6.22% against 5%; global-route WNS +0.047
ns by its own measure against -0.999 extracted); ``stage-margins`` fails (placement to tree
0.139 ns within 0.50; tree to global route 0.798 ns over 0.30; global route to extracted
1.181 ns over 0.25).

Run A is worse than the last sign-off of e787183 (setup -0.710 ns, no antenna, routing or LVS
fault) on every count but slew (200 pins at ss against 246). The layout picture and the
hand-off views in the repository remain those of e787183.

Mending stage on run A
~~~~~~~~~~~~~~~~~~~~~~

A third trial, a stage after the ECO stage in the flow, removed the wires of the 30 nets that
the router's report names and routed them again from their guides, to be followed by the
antenna repair that the ECO stage had skipped: 857, 319, 299, 266 and 248 violations after
five passes of 2 to 5 minutes, against the 54 it started from. It was stopped, and the stage
is not in the flow. Sign-off above is therefore of the ECO stage's database.

Run B: port-register clock groups
---------------------------------

Sign-off times the port registers against their own mean arrival. On the route of the current
tree (extracted before the ECO rounds, func SDC, ss, registers on paths from the data inputs
or to the outputs, the project's own timing script), 31 port registers of the input stage
and the map stream in the west region arrived 0.61 to 0.90 ns after the port registers' mean
of 4.772 ns; they hang on one subtree (``clkbuf_1_1_0``, ``clkbuf_2_3_0``, ``clkbuf_4_12`` to
``_14``) whose level-1 net carries 19 loads since the far groups' repeaters moved onto it, and
whose level-1 to level-2 step alone takes 0.57 ns. At placement the same registers lay 0.36
to 0.62 ns after the mean. Moving each late register to a nearby leaf net nearer the mean (a
scratch trial on the route) found a net in reach for only 4 of 42: their whole neighbourhood
is late.

The trial tree stage (commit 9c7549c: ``flow/pnr/port_groups.tcl``, off unless
``PORT_GROUPS=1``) groups
the port registers more than 0.10 ns after their mean by place (a register behind a clock
gate is represented by the gate's clock pin), gives each group a leaf buffer among its sinks
and feeds it through a repeater from a net higher in the tree, placed beside the driver that
this net already reaches; it tries levels and keeps the one nearest the mean. Port registers
more than 0.25 ns before the mean get a leaf buffer of their own one level deeper. A first
version that left gated registers alone and could not step back down left 37 gated late
registers up to 0.31 ns after the mean and one group 0.36 ns before it; it was stopped in its
detailed route.

Run B (worktree of be50e47 with the trial stage, ``make final`` from the tree on):

- Tree: port registers at ss from 4.314 to 4.874 ns around a mean of 4.615 ns (placement
  parasitics; the latest was at 5.271 ns before), nine late groups of 1 to 15 sinks and three early registers; setup
  WNS +0.929 ns, hold +0.045 ns, 1,214 delay cells.
- Global route: overflow 0, setup WNS +0.047 ns after the stage's repair (+0.182 in run A),
  hold +0.042 ns.
- Detailed route: 59,163 to 49 violations in twenty passes, about 1 h 5 min; the further
  passes took them to 6, at (283 to 302, 940 to 948) um, 40 to 60 um south-west of the same
  corner. The ECO stage then ran no round (violations off the macro crossings).
- Extracted (flow SDC): setup WNS -0.819 ns, TNS -2.845 ns, hold -0.057 ns.
- Port registers on the route by the same timing script as above: mean 4.756 ns, the
  latest 0.48 ns after it (``u_in_stage/main_full_q``), none more than 0.35 ns before it;
  run A's route read 0.90 ns. Sign-off's clocks check read 0.943 ns where that script read
  0.904, so run B would lie near the 0.5 ns limit. Not judged by sign-off.

What the runs show
------------------

- The ECO round is what breaks the route: its 826 rerouted nets meet the saturated corner of
  ``u_sram_s0_b0``, and the router cannot finish there. Locking the cells made it worse.
  Fewer touched nets, or relief at that corner before detailed routing (a keep-out for cells
  or a track budget on met1 and met2 there), are the next things to try, judged at global
  route and in the first passes of the router.
- The round's slew repair needs wire estimates for its own buffers; without them a single
  ``buf_1`` set the worst path.
- The port-register groups halve the port registers' spread on the route by the project's own
  timing. That run's extracted setup WNS before any ECO round was 0.36 ns worse than run A's;
  the cause was not analysed.
