Run M: make signoff of the map-in change
========================================

Run M is ``make signoff`` of commit 144d4c1 in a new clone of the repository, with an empty
build folder and the committed defaults (``PNR_THREADS=4 ROUTE_THREADS=14
ROUTE_ITERATIONS=64 ECO_ROUNDS=2``). It is the first layout of the RTL of commit d78d206,
which ends every map-in answer at its ``mapin_last`` or after data word 4L-1, and of the
flow of commits f890e6d (die aspect nearest 1.4:1) and 144d4c1 (wire loads on the ECO
rounds' new nets). It started at 18:15. Times are those of the stage logs.

Stages up to global route
-------------------------

Synthesis and the stages up to global route took 33 minutes (18:15 to 18:48). Synthesis
gave 54,713 standard cells (netlist md5 7e64d31e), 78 more than run L's netlist, from the
map stream's new framing logic. The floorplan stage gave run L's outline again, 2189.14 x
1710.88 um, 1.280:1 against its target of 1.4 (the least die height, set by the macro strips
and the band, allows no wider aspect at 35%). ``make check-floorplan`` passes with the die
aspect open (row ``aspect``), utilization 34.8%, west 50.8% and band 47.4%.

The same commit's flow, built in two further folders (the working copy and the CI run's
clone), gave the same netlist and the same ``5_place.odb`` (9abb6e16) and ``6_repair.odb``
(c8ae5bf6) byte for byte.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ss (ns)
     - Hold WNS, ff (ns)
     - Run L, setup and hold (ns)
   * - Repair (before, after)
     - -0.116, +0.258
     - -0.061 (ideal clocks)
     - +0.205, -0.072
   * - Clock tree (before, after)
     - +0.012, +0.012
     - -0.287, +0.048
     - +0.453, +0.050
   * - Global route (before, after)
     - -3.337, **-0.188**
     - -0.215, +0.014
     - +0.358, +0.022

The tree stage found no setup violation to repair and kept +0.012 ns, where run L's tree
stage ended at +0.453 ns. After global route one endpoint fails, from
``g_channel[1].u_power/low_square_re[3]`` to ``g_channel[1].u_power/out_power[31]``
(-0.188 ns); the next path has +0.024 ns. Global route left 68 tracks of overflow in 57
gcells (``make check-grt`` fails); the band's west mouth uses 1,002 tracks against its
budget of 849, with none over its capacity. 43 clock pins are over the tree stage's 0.21 ns
bound at ss by estimate, worst 0.330 ns on the write clock of set 1's map registers.

Route stage
-----------

The first detailed route (14 threads) started at 18:48. Its violations after each pass:

::

  69,733  31,885  30,442  12,809  6,470  4,624  3,822  2,932  2,574  1,983  1,310  916  631
  552  516  401  299  701  228  211  123  123  120  119  96  96  79  79  45  44  44  41  41
  41  41  23  17  17  12  12  12  12  12

Run L's first route had 3,902 violations after its fifth pass and none after its 33rd, in
83 minutes. Run M's passes from the tenth on ran on one thread for most of their time, 13
to 16 minutes each. The violations lie at the west end of the band, x 400 to 800 um and
y 800 to 1,000 um, under the first macro of the north strip: 1,462 of 1,983 after the tenth
pass in that box, shorts and spacing on met1 (1,182) and met2 (277), mostly on nets of
``g_channel[0].u_fft`` (1,332 net names), ``u_in_stage`` (433) and ``u_map_stream`` (273). In the repaired placement the band's west end
(x 337 to 800 um, the band's full height) holds 34,908 um² of FFT cells, 30% of both FFTs,
beside 32% of the power units and 65% of the log unit, so west-region logic and band logic
share the band's first 460 um.

Run M was stopped at 23:38, in the first detailed route's 44th pass, with 12 violations
left after the 43rd, 38 of the 41 after the 32nd pass still in the box above. The route
stage is one make stage, so its databases are lost and the antenna steps, the ECO stage
with its new wire loads, the hand-off views and sign-off did not run. Nothing of run M is
signed off, and the RTL of d78d206 has no routed layout. A next run needs the route stage
to converge faster at the band's west end, or a route stage that can start again from the
first detailed route's database.

Trial with unit bounds
----------------------

Beside the route, the same netlist went to global route with ``UNIT_BOUNDS=1`` (placement
bounds for each unit, ``make grt`` in a scratch folder, 4 threads). The outline stayed the
same. The band's west end still held 33,495 um² of FFT cells (28.6% of both FFTs), so with the
bounds that logic still sits in the band.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run M
     - Unit bounds
   * - Setup WNS after repair, tree, global route (ns)
     - +0.258, +0.012, -0.188
     - +0.495, -0.053, +0.353
   * - Hold WNS at global route (ns)
     - +0.014
     - -0.035
   * - Global-route overflow (tracks)
     - 68
     - 62 (2 in the first north write gap)

The bounds gain setup at global route but leave hold failing there and overflow in a write
gap, and their detailed route was not run, so the flow keeps ``UNIT_BOUNDS=0``.
