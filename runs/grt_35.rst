Global route at 35% with the current flow
=========================================

These runs took the current RTL (the map bus change) and the current flow (fitted layer RC,
the tree by plan, corner keep-outs in placement) from the netlist to the end of the global
route stage at 35%, with the committed defaults (``make grt``, 4 threads). They judge the
flow's changes since run A before a full run.

Run C, commit 2692b13
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at ss (ns)
     - Setup TNS (ns)
     - Hold WNS at ff (ns)
   * - Repaired placement
     - +0.184
     - 0
     - -0.083 (ideal clocks)
   * - Clock tree
     - +0.232
     - 0
     - +0.042
   * - Global route, before repair
     - -6.784
     - -17.851
     - -0.220
   * - Global route, end of stage
     - -0.933
     - -1.599
     - -0.004

The tree stage removed the builder's 136 delay buffers, swapped 3 plain repeaters on the
root net for clock buffers and kept 148 balance buffers. At ss after the stage the latest
``clk_core`` register arrived at 5.583 ns (plan target 4.5), the registers spread over
0.954 ns (1.0) and the macro clock pins over 0.525 ns (0.5); ``hclk`` spread over 0.414 ns.
At the end of global route the figures were 5.824, 1.164 and 0.663 ns. The clock entered
at the south-west corner, and its root net took three ``clkbuf_16`` repeaters and 1.5 ns
before the tree began.

CUGR's first pass left 50,023 tracks of overflow, about as much as run A's 47,026, and the
stage ended with 237 in 198 gcells, where run A ended with none, so ``make check-grt``
fails::

   north gap 1        met2,met4      40.0      129       93      158       156        32
   south gap 1        met2,met4      40.0      129       93      158       154        17
   total overflow     237 in 198 gcells

Of the 79 gcells that the first pass listed, 74 had no capacity on their layer, which means
wires over a macro. The nets named there are buffered nets inside the bank 2 wrappers,
laid over bank 3.

The worst path at the end of the stage ran from the map control's write address register
to bank 3 of set 0 through a ``buf_4`` driving 25 loads on 1.031 pF at 2.8 ns of slew,
whose next buffer took 7.9 ns. The stage's design repair had inserted 261 buffers on 322
slew violations before the incremental route and the timing repair, and this net was over
its limit at the end of the stage.
The tree-to-route loss was 1.165 ns against the plan's margin of 0.30 ns.

Global route again on run C's tree
----------------------------------

The same tree database was routed again with the met1 and met2 corner reserve at the
strips' outer corners only, in place of every macro corner. CUGR's first pass left exactly
the same 50,023 tracks, so the router does not read region reserves, and the reserve was
removed (commit c7fd1a3). The stage ended with 232 tracks of overflow, 20 of them still in
north gap 1, and setup WNS -0.190 ns (TNS -0.190 ns, hold -0.034 ns at ff). The write
address path was repaired this time, and the worst path lay in power unit 1.

Run D, commit a3bf103
---------------------

The ``clk_core`` pin moves under the middle of the south edge, near the tree's root.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run C
     - Run D
   * - Repaired placement, setup WNS (ns)
     - +0.184
     - +0.437
   * - Clock tree, setup WNS / hold WNS (ns)
     - +0.232 / +0.042
     - +0.063 / +0.042
   * - Tree stage, latest ``clk_core`` register / mean (ns)
     - 5.583 / 5.039
     - 4.693 / 4.038
   * - Tree stage, register / macro pin spread (ns)
     - 0.954 / 0.525
     - 1.086 / 0.353
   * - Global route before repair, setup WNS (ns)
     - -6.784
     - -5.135
   * - Overflow after CUGR's first pass
     - 50,023
     - 50,295
   * - End of stage, setup WNS / TNS (ns)
     - -0.933 / -1.599
     - -0.369 / -0.386
   * - End of stage, hold WNS at ff (ns)
     - -0.004
     - -0.028
   * - End of stage, overflow
     - 237 in 198 gcells
     - 145 in 129 gcells
   * - End of stage, latest register / spread / macro pins (ns)
     - 5.824 / 1.164 / 0.663
     - 5.113 / 1.344 / 0.501

The pin move took 1.0 ns off the mean insertion delay and 0.9 ns off the latest register at
the tree stage, and the latest register still misses the plan's 4.5 ns, as the register
spread misses its 1.0 ns, more so at the end of global route. No gap mouth or band cut
overflowed, but 145 tracks did elsewhere, 77 of the first pass's 80 listed gcells again
over macros, so ``make check-grt`` still fails. The worst path at the end of the stage lies
inside power unit 1 (``low_square_re[4]`` to ``out_power[31]``), and at the tree stage it
was ``scan_en`` to a bank's read capture register.

The router's first four passes on run D's global route (``make route ROUTE_ITERATIONS=3
ROUTE_THREADS=10``, stopped after them) left 57,189, 29,893, 27,918 and 10,690 violations,
where run A's left 59,430, 30,275, 26,901 and 10,718 (run record ``cugr.rst``).

Not done: a whole detailed route of either run, so the ECO stage's changes (estimates for
the nets a round changes, antennas in every round) are still not judged on a route.
