Design review
=============

The plan was reviewed before design work by reading it against the requirements and
working concrete cases through it. A second reading of the plan added the cases R2-1 to
R2-5. The F rows were found in the layout. A third reading, by a reviewer given only the
requirements and the plan changed for the map buses, the clock tree and the 48% floorplans,
added R3-1 to R3-17. The table keeps each fault that held, the change made and the test or
run that covers it. Bench runs are named as in ``design.json`` (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The set swap waited for the old set's last write-back, about 35 cycles after a
       burst's last sample, and cost 48 cycles a burst (17.5 cycles per cell at one map
       cell).
     - Serious
     - The swap waits only for the idle set's streams. Each range cell carries its set
       and configuration bank, and the old set writes back on its own port 0 before its
       map-out starts.
     - ``workload`` and ``short`` print ``cycles_per_cell`` across burst boundaries.
   * - DR-2
     - A gap inside a range cell also stops the previous cell in the FFT, so its last
       report comes 32 + G cycles after its last sample.
     - Serious
     - The corner-turn buffer sends a cell's 16 samples on consecutive cycles. Gaps are
       tolerated and counted. A gap, or a range cell cut short, stops the whole pipeline
       and delays every range cell in it by as long, so the latency limit holds for a
       stream without gaps.
     - ``gaps`` checks reports and ``CNT_GAPS``; ``workload`` measures latency.
   * - DR-3
     - A column length changed by ``COMMIT`` reads stale map cells of the idle set or
       leaves map-in waiting for ever.
     - Serious
     - The length is applied only at a map restart.
     - ``config``: a new length committed in mid-stream takes effect only after RESTART.
   * - DR-4
     - A core reset alone leaves the DRAM controller in mid-column, so the column offset
       persists and uninitialized data is written to DRAM.
     - Serious
     - The controller's link state resets with ``rst_core_n``. ``_last`` ends every
       column, a misplaced one is counted and the block realigns, and map-out sends no
       data before a processed column exists. A map-in answer also ends after data word
       4L-1 when its ``mapin_last`` is missing, so an answer that follows at once is
       loaded. A last-carrying word after a missing last is the next answer's header when
       it carries the requested tag, so a header-only answer that follows is counted and
       its tag requested again.
     - ``core_reset``, ``maplink``; ``framing`` with the cases ``framing`` (one extra word
       after a missing last) and ``droplast`` (the next answer at once, whole or cut to
       its header with a last).
   * - DR-5
     - A controller that fetches map-in before it accepts map-out deadlocks against
       read-before-write.
     - Serious
     - Integration rule: the controller accepts map-out without waiting on map-in.
     - ``maplink``: early map-in and long ``mapout_ready`` stalls.
   * - DR-6
     - A one-sided reset during a configuration or snapshot handshake makes the other
       side capture reset values.
     - Serious
     - Held data has no reset. Each side waits for the other's handshake to be idle after
       a reset.
     - ``reset_sweep``: each reset in every cycle of both handshakes.
   * - DR-7
     - Bursts that do not match the column length misalign every later column, or
       deadlock on a partial frame.
     - Serious
     - A column ends at the count or at an ``in_burst`` change. The new burst's first
       sample waits outside any frame, out-of-range cells are dropped and a change of
       ``in_cell`` inside a cell ends that frame, each counted.
     - ``framing``.
   * - DR-8
     - The west region held 74 to 90% local density before the clock tree.
     - Serious
     - Every region at most 60%. Power, log, detect and map control sit in the middle
       band and configuration copies beside their users. The die is sized from the
       measured area.
     - Floorplan check at placement.
   * - DR-9
     - About 280 horizontal tracks cross the SRAM strips against about 600 nets.
     - Serious
     - Configuration crosses as a word-wide stream, the map links enter above the write
       gaps and the east channel, gaps are 60 um, and a track budget is written for the
       band's west mouth and each gap.
     - Global-route congestion at those places (first full pass).
   * - DR-10
     - Rotated macros have horizontal met4 rings that a regular met5 grid never meets.
     - Serious
     - Macros are placed with their ring segments under met5 straps of their own, at
       least 5 um wide.
     - CI flow fails on an unconnected supply. Signoff grid and IR on the full pass.
   * - DR-11
     - Stage margins of 0.95 ns turn a placed WNS of -0.625 ns into -1.575 ns after
       extraction.
     - Serious
     - Margins of 0.50, 0.30 and 0.25 ns, so the final run needs a placed WNS of at least
       +1.05 ns.
     - Stage-margin table of the final run.
   * - DR-12
     - The latency table missed a register.
     - Minor
     - The skid buffer's main register is the boundary register and the report buffer is
       bypassed when empty. Both are counted.
     - ``workload`` prints ``latency_cycles``.
   * - DR-13
     - A flopped ``rpt_ready`` halves the report stream.
     - Minor
     - The ready inputs may load the output register in the same cycle.
     - ``backpressure``: 16 detections in every cell at 16 cycles per cell.
   * - DR-14
     - AHB-Lite requires HREADYOUT high in reset, so a transfer during reset would
       complete OKAY.
     - Minor
     - ``hresetn`` is the fabric's reset and no transfer is presented while it is low.
     - ``ahb_reset``: no register changes while ``hresetn`` is low.
   * - DR-15
     - The macro's read data holds for one edge, so a stall between a read and its
       capture loses the word.
     - Minor
     - Superseded by R2-1: the capture register is clocked freely with a valid bit.
     - ``backpressure``: report stalls during level reads.
   * - DR-16
     - At column length 1 the last map-in write and the first level read can meet on one
       address.
     - Minor
     - The swap waits for the last SRAM write.
     - ``short`` at length 1.
   * - DR-17
     - After both resets the core starts with default settings before software has
       configured it.
     - Minor
     - After both resets the core waits for a ``COMMIT`` with ENABLE set.
     - ``both_resets``.
   * - DR-18
     - The cell table and macro share were misstated.
     - Minor
     - Corrected, and the die is sized from the measured area.
     - Cell count of the first synthesis in the plan.
   * - DR-19
     - The SRAM address and mask pins' 0.04 ns slew limit cannot be met at ss.
     - Minor
     - Pins listed under ``[[timing.macro_pin]]``, their limit set in the SDC and a
       run-time Liberty copy without it for the flow.
     - Signoff electrical check.
   * - R2-1
     - With gated capture registers, a stall in a two-word level read makes the macro
       sample the second address while the first word is still uncaptured, so one word
       is lost and the next taken twice.
     - Serious
     - An issued read always completes into a freely clocked capture register with a
       valid bit, and buffer space is reserved before the read is issued.
     - ``backpressure``.
   * - R2-2
     - A restart command or a lost burst shifts the clutter map in azimuth for ever,
       since the controller is not told and each column has the right length.
     - Serious
     - Every map-out column starts with a header naming the stored and the next tag, the
       answer's tag is checked, and a tag jump gets a header-only request.
     - ``maplink`` (tag error, lost burst), ``config`` (restart).
   * - R2-3
     - The configuration stream and the reload after a core reset read the live
       registers, so uncommitted values reach the core.
     - Serious
     - A committed copy is taken in one cycle at ``COMMIT`` and is the only source of
       the stream and the reload. ``COMMIT`` while busy gets ERROR.
     - ``config``, ``core_reset``.
   * - R2-4
     - A second ``COMMIT`` can overwrite a bank that range cells stopped in the pipeline
       still use.
     - Serious
     - A transfer writes a bank only when no range cell in the pipeline and no unfinished
       map update still uses it.
     - ``config`` with ``rpt_ready`` held low.
   * - R2-5
     - An AHB transfer in the first cycle after ``hresetn`` rises is lost with an OKAY
       response.
     - Serious
     - The address-phase register is reset by ``hresetn`` directly and the data phase is
       held until the internal reset ends.
     - ``ahb_reset``.
   * - F-1
     - Found while writing the reference model. A configuration transfer waited for a
       bank that an open visit still used for its ``WEIGHT``, and a visit stays open until
       a later range cell arrives. Software that waits for ``COMMIT_BUSY`` to clear before
       sending more samples then waits for ever after two commits.
     - Serious
     - The map update takes ``WEIGHT`` with each range cell, so an open visit holds no
       bank.
     - ``config``: a commit lands inside a visit, and the visit's weight is that of its
       last range cell.
   * - F-2
     - Found at global route. With the gaps, edge channels and east channel open to
       placement at 60% density, logic of the map control, the map streams and the
       register file landed beside the macros, and about 250 to 1,900 nets then crossed a
       macro strip. Global route overflowed by 116,695 with 60 um gaps, and by 21,000 to
       51,000 with 30 to 60 um gaps once only the macro registers sat in them.
     - Serious
     - The map links enter over the west region. Each register at a macro pin is placed
       beside its pin, and the gaps, the edge channels and the east channel are closed to
       the placer, so they carry the macro buses alone. Write gaps are 30 um, the read gap
       and the east channel 40 um, and the band is sized for its east-west nets (212 um),
       which brings the die to 1.25:1. The west region and the band then hold 70% and 67%
       before the tree, against 60% in the plan, since the die stays at 48% utilization.
     - Global-route congestion and the floorplan check (runs record
       ``floorplan_channels.rst``).
   * - F-3
     - Found at detailed route. At 48% utilization the router left 84,436 violations after
       three passes, mostly met1 and met2 shorts in the west region and the band. With a
       realistic reserve on met1 and met2, cuts across the band and the west region carried
       up to 680 nets, against 622 usable tracks across the band and 540 across the 48%
       west region. At 42% global route still
       overflowed by 17,375 and the router left 49,084 violations after three passes.
     - Serious
     - The outline is derived again, after RTL freeze and with the RTL unchanged, at 35%
       utilization: the band is sized for 680 nets (289 um), the write gaps are 40 um and
       the read gap and east channel 50 um, and the die grows by 11.4% to 2178.56 x
       1710.88 um. The requirements' 48% is not met.
     - Global route, detailed route and the floorplan check (runs record
       ``route_capacity.rst``).
   * - F-4
     - Found at detailed route. Rotated by 90 degrees, the SRAMs' met4 signal pins lie on
       the west and east edges and must be left across met4's preferred direction. The
       kit's LEF obstructs met3 and met4 from 0.62 um inside those edges, where the
       layout has nothing but the pins up to 1.36 um, and leaves a met3 opening across
       the macro. The first 35% route ended with 799 violations at the pins and one net
       across a macro.
     - Serious
     - The flow's run-time LEF cuts the met3 and met4 obstructions back to 1.36 um,
       obstructs each pin's continuation up to that line and obstructs met3 over the whole
       macro inside it.
     - Detailed route; signoff routing, drc and lvs (runs record ``sram_pins.rst``).
   * - F-5
     - Found at sign-off. The tree builder moved the leaf buffers of the edge channels'
       registers into the gaps, 500 to 930 um away, and their leaf nets routed on met1 and
       met2: 900 ps of clock-pin slew at tt on 88 pins and 0.631 ns of port skew.
     - Serious
     - After the tree, sinks beyond 350 um from their leaf buffer get a buffer among them,
       fed by a repeater from the net one level up. Those groups then arrived up to 0.84 ns
       after the port registers' mean at ss, behind their trunk wires, so a group more than
       0.30 ns after the register mean is fed from a higher level, as long as that brings it
       nearer the mean. The sign-off run of that flow read 0.963 ns: the input stage's and
       map stream's port registers sit on a late subtree of the west region. A tree step that
       gives late port registers leaf buffers fed from higher up (``PORT_GROUPS=1``, now the
       default) narrowed their spread on its route to 0.48 ns by the project's own timing;
       not yet judged by sign-off. Still open.
     - The tree stage's latency, far-group and port-register reports; signoff clocks (runs
       records ``sram_pins.rst``, ``cugr.rst``, ``eco_round.rst``).
   * - F-6
     - Found at detailed route. With the edge channel full, global route laid a net from
       the west region to the first write gap across ``u_sram_s0_b0``, counting the
       macro's gcells as overflow, and the router left 34 violations on it.
     - Serious
     - The ECO stage gives each net that the router reports and whose guides cross a
       macro new guides around the macros and routes it again.
     - Detailed route of the ECO stage (runs record ``sram_pins.rst``).
   * - F-7
     - Found at sign-off. FastRoute, the flow's global router, laid nets of 500 to 700 um
       between pins four to five times that long around the band's west mouth and along its
       north edge, where it overflowed. The worst setup path ran through one (0.70 pF, 2.8
       ns), and so did the worst slews at ss (``u_map_ctrl/net4171``,
       ``u_map_stream/net4364``).
     - Serious
     - Global route runs CUGR with the tenth of the nets with the least slack first:
       overflow 0 against 785, setup WNS +0.182 ns after the stage's repair against -0.524.
     - Global route's congestion check (``make check-grt`` passes) and stage summary. The
       detailed route takes 1 h 45 min. Sign-off has judged the flow's layout only after an
       ECO round whose router did not finish (F-8): setup -0.999 ns, 200 slew pins at ss
       (runs records ``cugr.rst``, ``eco_round.rst``).
   * - F-8
     - Found at the ECO stage's detailed route. The south-west corner of ``u_sram_s0_b0``,
       where the nets entering the middle band along the macro's south edge meet those
       running north along its west edge, is saturated on met1 and met2. The route stage's
       last violations lay there, and the first ECO round on the CUGR route, which rerouted
       826 nets, left 54 router markers there that forty further passes did not clear; sign-off
       read one short (``u_in_stage/_0240_`` with ``u_in_stage/_0435_``), and the ECO stage,
       whose route was not clean, repaired no antennas (129 nets).
     - Serious
     - Rerouting the named nets, rerouting every net near the markers and guiding them
       away from the macro edges each raised the count in a trial. Each macro corner now
       gets a 10 um placement keep-out while the cells are spread, and the ECO rounds go on
       and repair antennas while the router leaves violations. Not yet judged on a route.
     - Detailed route of the ECO stage; signoff routing, lvs and antenna (runs record
       ``eco_round.rst``).
   * - R3-1
     - No floorplan in the plan lies in the frozen outline. The 35% die stands, and the
       48% trials, at 1.3:1 to 1.5:1, differ from the first 48% outline (1.25:1).
     - Serious
     - The locked limits hold the frozen outline as a die area of at most 3,345,000 um²,
       and the trials derive it again at 48% from the current netlist. None of the four
       trials routed, and with the map buses 48% now gives 3,356,800 um². The 35%
       outline stays, with the goal open.
     - Floorplan report of each trial and run record ``floorplan_48.rst``; signoff
       goals; pending row ``mtd:goals:die_area_um2``.
   * - R3-2
     - Map-out words could be lost while ``mapout_ready`` is low with SRAM reads in
       flight, since a bank's word is on the read bus for one cycle.
     - Serious
     - None needed. Map-out keeps at most two words in flight against its credits, and
       the bench shows no loss.
     - ``maplink``: one-cycle drops of ``mapout_ready`` at each of 24 offsets after a
       header, then in half the cycles at random with map-in running. Passes, and a
       mutant that ignores the credit limit fails.
   * - R3-3
     - The 48% bands (181 um) are lower than the 289 um that the plan's rule needs for
       680 nets, and no lower net count is derived.
     - Moderate
     - The census of the 48% routes counted at most 451 nets at a band cut against 567
       tracks, so the band was not the limit. The overflow lay inside the logic regions
       (run record ``floorplan_48.rst``).
     - ``make census`` on each trial's global route (run record ``floorplan_48.rst``).
   * - R3-4
     - The chained read bus still crosses every band cut with 32 nets a set, so it does
       not cut the census's count at every cut.
     - Moderate
     - Correct. The bus cuts the read data only where several banks' buses met (64 to
       42 nets at the cut beside the cross's column) and the overflow by 8%. Where the chain and its AND-OR cells
       lie was not examined.
     - Census of the cross trials with and without the change (run record
       ``floorplan_48.rst``).
   * - R3-5
     - The 4.5 ns insertion target leaves the map-out outputs little of their 5.3 ns,
       and at the cross trial's latest arrival (5.43 ns) none.
     - Moderate
     - Closed on the rehearsal's final layout (run record "Run F"): sign-off's output paths
       pass in both modes at every corner, the worst at ss with +2.078 ns on
       ``mapout_valid``, and the tree check's map group spreads 0.347 ns at ss. It is
       judged again on the next ``make signoff`` layout.
     - ``make check-clock-tree`` (port group ``map``); signoff slack and clocks on the
       final layout.
   * - R3-6
     - The tree misses its own targets (insertion, skew of gates, scan and AHB groups)
       without the stage failing.
     - Moderate
     - Open. The stage checks cell types and the macro pins, and the targets are judged
       by the project's own check on the routed layout, where a miss is listed. On the
       rehearsal's final layout (run record "Run F") the check misses six targets at ss
       (latest arrival 5.045 ns, skew 1.311 ns, gates 0.978 ns, burst, scan and AHB groups)
       and meets all at ff.
     - ``make check-clock-tree`` on the final layout; pending row ``clock_tree``.
   * - R3-7
     - The port-register groups centre the port registers on their own mean, while the
       limit is each register's distance from its clock's register mean.
     - Moderate
     - Closed on the rehearsal's final layout: sign-off's port skew, measured from each
       clock's register mean, is 0.436 ns for ``clk_core`` and 0.367 ns for ``hclk`` at ss,
       within 0.5 and 0.6 ns, while the tree check's own spreads of the burst, scan and AHB
       groups (0.543, 0.782 and 0.657 ns) miss. The two measures differ, and the limit is
       sign-off's.
     - ``make check-clock-tree``; signoff clocks.
   * - R3-8
     - Feeding a gated port register from higher in the tree could bypass its clock
       gate.
     - Moderate
     - None needed. ``flow/pnr/port_groups.tcl`` represents a register behind a gate by
       the gate's clock pin, which moves with all its registers, so no register leaves
       its gate.
     - signoff equiv and rtl on the final netlist.
   * - R3-9
     - A macro clock pin is tapped to the leaf nearest the register mean, not to its
       capture register's leaf, which can take up to 1.25 ns of the half-cycle read
       path.
     - Moderate
     - Closed on the rehearsal's final layout: setup passes at every corner in both modes
       (worst +0.185 ns at ss, not on a map read path), and the macro clock pins spread
       0.451 ns at ss. The SRAM paths rest on typical-only views and are estimates.
     - signoff slack on the map read paths of the final layout.
   * - R3-10
     - The AHB read path from ``ahb_haddr`` to ``ahb_hrdata`` fails setup at the tree
       stage of the strips trial, and the old tree's late AHB registers hid part of it.
     - Moderate
     - Open. The path has 2.97 ns of logic at ss without wires against 9.11 ns, so the
       read multiplexer is not changed. The wires of the address fan-out add 4.2 ns on
       the placement, and the fix is left to the placement of the AHB slave. On run E's
       clean route at 35%, extracted before any ECO round, the path has +0.744 ns.
     - Setup on ``hclk`` at the tree stage of the strips trial (-0.060 ns after repair);
       ``runs/ahb_read_path.rst``; run E (``runs/run_e.rst``); signoff slack, not yet run
       on the current flow.
   * - R3-11
     - Run A's worst path is blamed on the map control's write logic, while the clock
       section shows 2.0 ns of skew on the same path.
     - Minor
     - Both hold. The map bus change takes the logic and the fan-out off the path, and
       the tree change the delay buffers that made the skew.
     - The next full run's slack on the map write path. On run E's clean route, extracted
       before any ECO round, one endpoint failed setup (a counter bit, -0.072 ns) and every
       map write path met it (``runs/run_e.rst``). Sign-off has not judged it.
   * - R3-12
     - Figures that do not follow: the map control's 164 new flops, and 680 nets against
       the 676 measured.
     - Minor
     - The plan gives the synthesized count (1,619 to 1,783 flops) and says that 680 is
       676 rounded up.
     - ``build/synth/cells.txt`` of each netlist.
   * - R3-13
     - The plan's density rule (72% west and band, 60% elsewhere) does not cover the
       cross's column.
     - Minor
     - The cross was not chosen, so the rule stands for the strips. The floorplan check
       would need the column as a region before a cross could be used.
     - ``make check-floorplan``.
   * - R3-14
     - The plan does not say that the level buffer takes each landing word from the set
       its read was issued to, across a swap.
     - Minor
     - None needed in the RTL. The bench now runs the case.
     - ``short``, case ``visits``: every burst ends with a one-cell visit and the next
       follows at once. Passes, and a mutant that takes the current set fails.
   * - R3-15
     - Reset of the new landing flags, bus and write registers, and a core reset while
       map reads and writes are in flight, are not covered.
     - Minor
     - The landing flags and write enables are reset, and a bank drives nothing while
       its flag is clear. The bus, capture and write data registers are not, which needs
       no reset.
     - ``core_reset``: ``rst_core_n`` at minimum length in each of 72 cycles of map
       traffic. Passes, and two mutants of the map stream's reset fail. ``make
       fourstate`` passes.
   * - R3-16
     - The map update's timing with one-cell visits back to back is not given.
     - Minor
     - None needed. The bench runs the case.
     - ``short``, case ``visits``: seven of eight visits a burst are one range cell,
       every updated column checked on map-out.
   * - R3-17
     - The plan does not state the shortest column or burst that keeps one range cell
       per 16 cycles.
     - Minor
     - The interface document now states it: a burst of at least L + 3 range cells with
       a DRAM controller that answers at once, measured by a sweep of short bursts.
     - ``short``, cases ``bursts`` and ``visits`` at 16 cycles per range cell.
