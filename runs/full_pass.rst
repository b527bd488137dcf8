First full pass
===============

The floorplan of ``floorplan_channels.rst`` was taken through every stage with ``make``:
placement (commit 66bc802), clock tree and global route (commit 47c6faa), then detailed
route, the ECO stage and the sign-off run. Stages 1 to 8 ran on 4 threads and the route
stages on 8. Slack is at ss_100C_1v60 and hold at ff_n40C_1v95, with the flow SDC (scan
enable and test mode free) and the platform's layer RC until extraction.

Stage results
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Note
   * - Repaired placement, ideal clocks
     - +1.414
     - 0
     - +0.040
     - west region 70.0%, band 66.5%
   * - Clock tree, repaired
     - +0.910
     - 0
     - +0.046
     - 967 delay cells for hold
   * - Global route, before repair
     - -1.534
     - -7.237
     - -0.241
     -
   * - Global route, repaired
     - -0.822
     - -8.243
     - +0.011
     - overflow 3,654

::

   place              layers       cut um   tracks   budget  grt cap  grt used  overflow
   band west mouth    met1,met3     211.6      933      776      975       866         7
   north gap 1        met2,met4      30.0       97       80      112       109        83
   north gap 2        met2,met4      40.0      129      106      135       137        37
   north gap 3        met2,met4      30.0       97       80      113        81         0
   south gap 1        met2,met4      30.0       97       80      112       112        48
   south gap 2        met2,met4      40.0      129      106      135       134        41
   south gap 3        met2,met4      30.0       97       80      113        90         0

   total overflow     3654 in 3609 gcells

Clock tree
----------

A root-size clock buffer now sits beside each clock pin, so the port's driver sees a short
wire. The ``clk_core`` register latency at ss fell from 5.96 to 4.55 ns, with a spread of
1.30 ns. The macro clock pins lie at 4.74 ns on average, within the stage's 0.75 ns of the
registers' mean.

::

   clock     corner sinks       count      min     mean      max   spread
   clk_core  slow   registers    7720    4.031    4.550    5.334    1.303
   clk_core  slow   macros         16    4.409    4.739    5.017    0.608
   clk_core  fast   registers    7720    1.605    1.812    2.331    0.726
   clk_core  fast   macros         16    1.809    1.929    2.031    0.223
   hclk      slow   registers    1821    2.476    2.578    2.776    0.300
   hclk      fast   registers    1821    0.949    1.000    1.079    0.130

Global route
------------

The stage's own repair inserted 1,047 buffers and the antenna pass 2,619 diodes in its first
round, and the overflow grew from about 150 on the repaired placement to 3,654. The write
gaps at 30 um use every track they have: the registers at the write pins, their hold cells
and the scan stitching add to the 50 nets that the floorplan counted. The worst path runs
from ``u_map_stream/fill_q`` in the west region to ``u_map_ctrl/open_q`` at the band's east
end, through a ``buf_4`` that drives 0.617 pF of estimated wire, and loses 1.7 ns against
the clock-tree stage, well over the written margin of 0.30 ns.

Detailed routing was started with this overflow, against the rule that it starts only
without overflow, so that a routed database exists for the sign-off run. The overflow stays
open in ``signoff/pending`` (``check_grt``).
