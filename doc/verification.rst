Verification plan
=================

The block is verified at its top level by one self-checking testbench (``tb/mtd_tb.sv``)
against the reference model (``model/``). The model is transaction level: it takes the
configuration, the samples in the order they are offered and the DRAM controller's
columns, and gives the report words and map-out words in order. Timing (gaps,
backpressure, link stalls) changes when words move but never which words move or their
order, so the testbench compares streams in order and checks timing separately.

Cases
-----

``model/gen_cases.py`` writes every case into ``tests/cases/NAME/``. The files are
generated and committed together with the generator. All files are read with
``$readmemh``, one word per line.

.. list-table::
   :header-rows: 1

   * - File
     - Word
     - Content
   * - ``config.hex``
     - 44 bits {addr[11:0], data[31:0]}
     - Register writes in order, each followed by the testbench as an AHB write. A write
       to ``COMMIT`` is in the list where the case wants it.
   * - ``samples.hex``
     - 96 bits {burst[15:0], 3'b0, cell[12:0], data[63:0]}
     - Samples in the order they are offered.
   * - ``mapinit.hex``
     - 64 bits
     - The DRAM controller's initial columns for consecutive tags from T0: the column
       of tag T0 + i is at words 4L·i to 4L·i + 4L - 1. A data column received on
       map-out replaces the stored column of its tag.
   * - ``faults.hex``
     - 32 bits {kind[7:0], answer[11:0], word[11:0]}
     - Faults the DRAM controller injects into its answers, by answer number from 0.
       Kinds: 1 ``mapin_last`` early on data word ``word``, 2 wrong tag (tag + 0x100),
       3 no ``mapin_last`` on the last word and an extra word with ``mapin_last`` after
       it. Empty file: no faults.
   * - ``reports.hex``
     - 64 bits
     - Expected report words in order.
   * - ``mapout.hex``
     - 68 bits {3'b0, last, data[63:0]}
     - Expected map-out words in order, headers included.
   * - ``counts.hex``
     - 32 bits
     - [0] config writes, [1] samples, [2] reports, [3] map-out words, [4] L,
       [5] T0, [6] columns in ``mapinit.hex``, [7] answers with faults,
       [8] to [17] the counters ``CNT[0]`` to ``CNT[9]`` expected after the case.

Unused entries are 0. ``CNT_RPT_STALL`` depends on timing, so its entry is 0 and the
testbench checks it only where a run states a bound. The testbench fails if a file is missing or shorter than
``counts.hex`` says.
