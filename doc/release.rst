Release 1.0
===========

Release 1.0 of ``mtd`` is the commit that adds this note, tagged ``release-1.0``. Its layout is that of run L, ``make signoff`` of
commit 74ea500 from a new clone with an empty build folder and the committed defaults
(``runs/run_l.rst``); the release commit changes only records, documents and ``signoff/pending``, so its flow
and RTL are those of run L. **It is not signed off**: the signoff command's verdict on run L's
databases is SIGNOFF FAIL, not SIGNOFF PASS, for the reasons under Sign-off. The release
goes on from this routed database, as the best one built, with each open item below.

What is released
----------------

- The RTL of the freeze (commit 94751ae) with the one change after it (423ac07), the
  testbench, the reference model and its cases.
- The flow that built run L: synthesis in OpenROAD-flow-scripts, then the project's stages
  from floorplan to route and ECO (``flow/pnr/``), at the defaults of ``flow/pnr/pnr.mk``,
  and the hand-off views (``flow/handoff/``).
- The technology set-up scripts (``flow/tech/``), generated from the installed kit at build
  time, and the fitted layer RC (``flow/tech/layer_rc.tcl``). The layer RC is the fit from
  run A's global route (``runs/layer_rc.rst``); it has not been fitted again from run L's
  layout.
- The hand-off views that ``make handoff`` builds from run L's final database: GDS with fill,
  LEF, Liberty at each corner, netlists with and without power pins, SPEF at each corner and
  the SDC of each mode. Each is read back once by the tool that consumes it. None is
  committed; ``make handoff`` rebuilds them.
- The integration notes (``doc/integration.rst``) and run L's stage margins and correlation
  (``runs/run_l.rst``).

Sign-off
--------

On run L's databases the signoff command passes function (bench, mutants, coverage, the
netlist against the RTL, gate-level simulation), structure and crossings, routing (0
violations), antennas, DRC, LVS, IR (0.85%), hold at every corner in both modes, setup at tt
and ff and in shift, port skew and clock-pin slew. It fails or leaves open:

- setup at ss in func, -1.377 ns on 2 endpoints, through a ``buf_1`` that the ECO stage's
  last slew repair added without seeing its wire (``signoff/pending`` row ``mtd:slack``);
- slew and capacitance, 133 and 3 pins over at ss (``mtd:electrical``);
- the die-area goal of the frozen outline, 3,745,400 um² against 3,345,000
  (``mtd:goals:die_area_um2``).

With the release bars every open item fails; the verdict as printed is in the README. The
own checks fail global-route overflow (70 tracks), correlation (1.734 ns on WNS; mean error
4.98% meets 5%), stage margins (global route to extraction 1.735 ns) and the clock tree's own
targets at ss, and pass the floorplan checks, scan shift, approved cells, four-state reset
and the IR feed points.

Open items
----------

Each is in the README, section Open, with its figure from run L, and in the integration
notes, section Open items. In short: the setup miss and the slew and capacitance pins made
by the ECO stage's last repair; the requirements' 48% utilization and the frozen outline's
die area (the outline is derived at 35%); global-route overflow; the clock tree's own
targets; correlation and stage margins on run L's extracted WNS; the layer RC not fitted
again from run L's layout; six surviving mutants with their reasons; and no second ``make
signoff`` from another folder yet.

Rebuilding
----------

``make signoff`` from a clean checkout builds everything and judges it. Run L showed this for
commit 74ea500: started at 03:10 in a new clone with an empty build folder, it ended at
07:59 (4 h 53 min): 27 minutes to global route, 1 h 23 min for the first detailed route, 1 h 14
min for the antenna session, 1 h 16 min for the ECO stage, 7 minutes for the hand-off views
and 22 minutes for the sign-off run with the own checks beside it. ``build/`` may be a link to a cache folder; the content stamps of
``flow/pnr/pnr.mk`` then keep the stages whose inputs have not changed.

From placement to the first detailed route the databases were byte for byte those that the
same flow gave in other folders (runs I, J and K and the keep-out trial).
The antenna session's repair step repeated the trial's counts pass for pass; its clear step,
the ECO stage and the hand-off views have been run once by the flow.
