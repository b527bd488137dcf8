AHB read path
=============

The strips trial's tree stage ended its setup repair at -0.060 ns on the path from
``ahb_haddr`` to ``u_ahb_regs/ahb_hrdata[*]`` (``clock_tree_plan.rst``), and the third design
review listed it as R3-10. We timed the path without wires to see how much of it is logic
before changing the read multiplexer.

Logic alone
-----------

The netlist is ``make synth NUM_CORES=3`` of commit 3807a95 (54,635 cells, 436,697.6 um²,
of which ``u_ahb_regs`` has 5,464 cells and 60,700 um²). OpenSTA read the slow Liberty files
of ``build/tech/setup.tcl`` and ``flow/sdc/mtd_func.sdc`` with no parasitics, so every net
has pin capacitance only (``report_net`` gives 0 wire capacitance). The worst path::

   10.035 v ahb_haddr[2] (in)
   10.279 v u_ahb_regs/_4685_/X (sky130_fd_sc_hd__buf_6)
   10.919 v u_ahb_regs/_5668_/X (sky130_fd_sc_hd__buf_2)
   11.506 v u_ahb_regs/_5682_/Y (sky130_fd_sc_hd__a31oi_1)
   12.203 v u_ahb_regs/_5690_/X (sky130_fd_sc_hd__or2_2)
   12.972 v u_ahb_regs/ahb_hrdata[10]$_DFFE_PN0P_/D (sky130_fd_sc_hd__dfrtp_2)
   19.110   data required time
    6.139   slack (MET)

The logic takes 2.97 ns after the 10 ns input delay, through 14 cells (3 buffers and 11
gates). Over the 32 endpoints it ranges from 2.50 to 2.97 ns. The time available is
20 - 10 - 0.6 (uncertainty) - 0.29 (setup of ``dfrtp_2``) = 9.11 ns, or 8.73 ns with the
0.67 ns setup of the scan flop ``sdfrtp_2`` that replaces it in the layout. The 12.97 ns
arrival includes the input delay, and the logic itself is about a third of the budget.

The gates follow the RTL in four groups, found from the start points behind each side
input:

- Four gates (``nor2``, ``nor2``, ``o21ai``, ``a31oi``) select one of the 16 words of the
  page by ``ahb_haddr[5:2]``.
- Two gates (``or2``, ``o21ai``) and a ``nand3`` select and merge the pages by
  ``ahb_haddr[11:6]``.
- Two ``nand2`` are the priority of ``read_value``: the forwarded write data, then the
  reset values after a wait.
- Two ``nand2`` clear the data for a write or an error and hold the register when no
  transfer is taken, since the kit has no enable flop with a reset.

Word and page selection take seven gate levels for about 80 words, close to a balanced
tree, and the four ``nand2`` after them take 0.37 ns together.

With wires
----------

The same path on the strips trial's repaired placement (``6_repair.odb``, md5 065c3d04,
same RTL and SDC as 3807a95), read in OpenROAD with the fitted layer RC and ideal clocks:

.. list-table::
   :header-rows: 1

   * - Inputs to ``ahb_hrdata``
     - Slack, no wire (ns)
     - Slack, placement estimate (ns)
   * - ``ahb_haddr``
     - +4.893
     - +0.651
   * - ``ahb_hwdata``
     - +5.673
     - +3.328
   * - ``ahb_hready``
     - +5.721
     - +2.694
   * - ``ahb_hsize``
     - +6.246
     - +3.417
   * - ``ahb_hsel``, ``ahb_htrans``
     - +6.275
     - +3.965

On the placement the address path arrives at 18.026 ns in place of 13.834 ns. Of the 4.2 ns
that the wires add, 2.2 ns is in the address fan-out (``inv_2`` and three ``buf_4`` with 11
to 24 loads and 0.09 to 0.16 pF each), and most of the rest is in gates driving 16 to 31 fF
across the register file::

   11.274 ^ u_ahb_regs/_4745_/Y (sky130_fd_sc_hd__inv_2)      fanout 11, 0.092 pF
   12.150 ^ u_ahb_regs/place12352/X (sky130_fd_sc_hd__buf_4)  fanout 17, 0.146 pF
   12.885 ^ u_ahb_regs/place12347/X (sky130_fd_sc_hd__buf_4)  fanout 13, 0.096 pF
   13.750 ^ u_ahb_regs/place12346/X (sky130_fd_sc_hd__buf_4)  fanout 24, 0.163 pF
   16.386 ^ u_ahb_regs/_6127_/Y (sky130_fd_sc_hd__nor2_1)     fanout 1, 0.031 pF
   18.026 v u_ahb_regs/ahb_hrdata[7]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_2)

Result
------

We made no RTL change. The logic is 2.97 ns, below the 6 ns at which a rewrite of the
multiplexer would pay. The extra delay is wire, most of it in the address fan-out to the
register file's 1,780 flops. Neither a wait state nor a
combinational ``ahb_hrdata`` is allowed, so the multiplexer stays in the address phase,
and the path is left to the placement of the AHB slave.

Not checked
-----------

- The tree stage's -0.060 ns was not reproduced, because that stage stopped in
  legalization and left no database.
- No placement with the AHB slave held closer to its pins was tried.
- The bench, the four-state simulation and mutants were not run again, since no source
  changed.
