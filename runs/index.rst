Runs
====

Each row is one run that decided something. Slack is at ss_100C_1v60 with ideal clocks and
placement parasitics from the platform's layer RC, and hold at ff_n40C_1v95, unless the
row says otherwise. The record of each run is in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um²)
     - Record
   * - Width sweep
     - 9cff4e1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 432,107 (width 16)
     - ``synth_width.rst``
   * - First placement, real netlist
     - ede59db
     - repaired placement
     - +0.861
     - 0
     - +0.034
     - not routed
     - not routed
     - 490,822
     - ``trial_place.rst``
   * - Placement with free test inputs
     - b8fe2a3
     - repaired placement
     - +0.263 (func SDC)
     - 0
     - -0.055
     - not routed
     - not routed
     - 491,106
     - ``trial_place.rst``
   * - First clock tree and global route
     - 142275a
     - global route (failed, overflow)
     - -0.238 (flow SDC)
     - -1.033
     - -0.150
     - 116,695
     - not routed
     - 
     - ``cts_grt_first.rst``
