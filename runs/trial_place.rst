Trial netlist through placement
===============================

The full RTL at ``FFT_WIDTH`` 16 was synthesized (53,935 cells) and taken through the own
stages from floorplan to repaired placement: floorplan sized at 48%, macros as two
rotated strips, power grid with met5 straps over the macro rings, scan replacement,
timing-driven placement, stitching of eight chains, and repair with both corners loaded.
Timing is with the platform's layer RC (the fitted RC is not built yet), ideal clocks,
5% OCV, 10% on the macros and the specification's uncertainty.

Three placements decided something. The last one is the run of ``.ci/run`` on a clean
checkout of commit b8fe2a3 (11.5 minutes in all).

Repair order
------------

The first placement of the real netlist stopped in repair::

   [ERROR EST-0104] inconsistent parasitics state
   Error: 6_repair.tcl, 31 EST-0104

Tie fan-out repair and port buffering ran after the placement parasitics were estimated.
They now run first, and the parasitics are estimated after them.

Test inputs left unbuffered
---------------------------

The next run placed and repaired with a WNS of +0.861 ns, but the report of electrical
limits showed every scan enable and clock-gate test pin far over the 1.2 ns limit::

   u_map_ctrl/upd3_part_q[1][26]$_DFF_P_/SCE    1.20  214.06 -212.86 (VIOLATED)
   g_channel[1].u_window/g_bank[1].g_word[10].u_gate/u_cell/SCE    1.20    8.89   -7.69 (VIOLATED)

The functional SDC holds ``scan_en`` and ``scan_mode`` by case analysis, so the resizer
left their nets alone. The flow now reads ``flow/sdc/mtd_flow.sdc``, which sources the
functional constraints, frees both inputs, and gives them their shift budget (30 ns) as a
``set_max_delay``. Sign-off still reads the functional and shift SDCs unchanged. With a
functional period as their budget, the resizer's chain of 30 buffers on ``scan_en`` took
the worst paths (-0.111 ns), which is why the shift budget is used.

The same run also failed the floorplan check on one gap::

   FAIL density south_write_gap1: 61.0% over 60.00 x 683.10 um

The gaps now carry soft blockages that lower the placer's target there by 10%, like the
edge channels. The chain check had also taken held snapshot registers for synchronizer
stages. It now counts only a flop whose output feeds one second stage.

Result
------

Run A is commit ede59db with the repair order fixed, run B an uncommitted step with the
test inputs freed at a functional budget, and run C the CI run of commit b8fe2a3. The
setup figures are read with the functional SDC in every column.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
   * - Setup WNS, ss (ns)
     - +0.861
     - +0.454
     - +0.263
   * - Worst clk_core path (ns)
     - 
     - +0.454 (power, partial square)
     - +0.551 (map control, update step)
   * - Setup TNS (ns)
     - 0
     - 0
     - 0
   * - Hold WNS, ff, ideal clocks (ns)
     - +0.034
     - -0.069
     - -0.055
   * - Highest region density
     - 58.8%
     - 61.0% (south write gap 1)
     - 59.6% (band)
   * - Test-input pins over the slew limit
     - about 9,500 (up to 214 ns)
     - 0
     - 0
   * - Floorplan check
     - chains failed
     - gap density failed
     - 18 passed
   * - ``signoff --early``
     - 
     - 
     - PASS (lock, placement, constrained, exceptions, sdc)

Run A's slack is the best because the test nets had no buffers yet, so they took no
area and pulled no cells. Run C keeps 0.26 ns after the buffer trees for ``scan_en`` and
``scan_mode`` are in.

The worst path is the AHB read: ``ahb_haddr`` arrives 10 ns into the 20 ns ``hclk``
period and passes the register read multiplexer to ``ahb_hrdata``. The worst
``clk_core`` path is the weighted update in the map control. Both meet the trial goal
(-0.625 ns) but not the +1.05 ns that the written stage margins ask of the final placement.

Not checked or still open
-------------------------

- 51 pins are over the 1.2 ns slew limit by at most 0.04 ns, on the AHB write data's
  fan-out into the register file, after legalization. The next stage's repair must
  clear them.
- Hold was not repaired. It waits for the clock tree.
- Timing rests on the platform's layer RC and on the macros' typical-only views, so every
  figure here is an estimate.
- The scan chains were checked by structure only. No shift simulation was run.

Checks seen to fail once
------------------------

Each check that the project writes was run once on a bad input and failed:

- Floorplan stage on an SDC with an extra ``set_false_path`` on a missing port
  ("constraints that match nothing"), and on a netlist with 21 undriven outputs
  (unconstrained endpoints). Both on a stand-in netlist during bring-up.
- Macro stage with the west region moved out by 400 um ("lies outside the core").
- Power-grid stage with the VPWR straps shifted by 8 um (PSM-0069, macro ``vccd1``
  unconnected).
- ``scripts/check_floorplan.tcl`` on a database with ``in_valid`` moved to the north edge
  (pin sides), and on run B above (gap density).
- ``make sdc-check`` with a dropped ``rpt_*`` output delay, a misspelled held-register
  pattern and an unmatched scan-port pattern.
- ``python3 model/gen_cases.py --check`` after one committed map-out word was edited, and
  the model's self-test with a wrong twiddle sign.
