Synthesis width sweep
=====================

The first synthesis of the full RTL (commit 9cff4e1, ORFS synthesis with
``ABC_AREA = 1`` and no adder map) was run at each allowed ``FFT_WIDTH``. Cells count
every standard cell of ``build/synth/mtd.v``, buffers and ties included, and the eight
macros are left out.

.. list-table::
   :header-rows: 1

   * - FFT_WIDTH
     - Cells
     - Flops
     - Cell area (um²)
   * - 16
     - 53,935
     - 9,541
     - 432,107
   * - 18
     - 58,689
     - 9,793
     - 455,762
   * - 20
     - 62,597
     - 10,045
     - 479,668

No width comes near the planned 37,000 cells. The count is high because the flow maps
adders to gates rather than full-adder cells. With the platform's adder map the same RTL
at width 18 gave 37,013 cells and 445,823 um², but missed ``clk_core`` by 7.1 ns at ss
before placement, against +4.1 ns without the map. The cell area is within 8% of the
planned 0.40 mm² at every width.

We set ``FFT_WIDTH`` to 16, the width nearest the planned count, and corrected the
planned size to the measured 54,000 cells and 432,000 um². Nothing was added or removed
to reach a size.

Largest units at width 16 (``build/synth/cells.txt``):

::

   unit                    cells    flops  buffers     area_um2
   g_channel[0].u_fft       7701      908      169      53606.4
   g_channel[1].u_fft       7587      908      171      53089.7
   u_map_ctrl               9820     1621      418      74423.9
   u_ahb_regs               5514     1780      286      61675.4
   g_channel[0].u_window    3992      492      153      27480.1
   u_detect                 2130      627      129      21312.9
