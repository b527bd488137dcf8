Layer RC fitted to the global-route estimate
============================================

The layer RC of ``flow/tech/layer_rc.tcl`` (``make layer-rc``) gave met1 and met2 1.67 ohm/um at
the slow corner, nearly twice the platform's 0.89. These runs trace that figure, fit the file
again against the estimate that the stages compute, and time run A's global route with each set.
All figures are from run A (35% floorplan): ``build/pnr/8_grt.odb`` for the estimate and
``build/pnr/final.odb`` with its OpenRCX extraction for the reference.

Where 1.67 ohm/um comes from
----------------------------

We decoded every net's wires in the routed database with a scratch script and fitted each
net's resistance in the max-RC SPEF to its routed length on each layer and its count of each via:

- all met1 and met2 wire is 0.14 um wide and all met3 and met4 wire 0.30 um (3 of 510,494
  segments are not), and every via has a single cut;
- the fit gives met1 1.672, met2 1.667, met3 0.234 and met4 0.232 ohm/um (R² 0.99999);
- the kit's max OpenRCX rules hold 1.66468e-3 ohm per nm for a 0.14 um met1 or met2 wire, that
  is 1.665 ohm/um. The min rules give 0.937 and the nominal ones 1.238 ohm/um.

The extraction itself carries 1.665 ohm/um, and the old fit only found it again (resistance R²
1.0000 against routed length). Via resistance had columns of its own, the width is the rules'
width, and the routed lengths came from the wires, not from guides. The 0.89 ohm/um is the LEF's
nominal sheet resistance (0.125 ohm/sq over 0.14 um). Sign-off extracts with the same max rules,
so the slow corner needs about 1.7 ohm/um of met1 and met2.

What was wrong
--------------

The old fit described routed wire, but the stages apply the values to the global route:

- The global-route estimate runs a stub on met1 from each pin to the centre of its gcell and
  counts two mcon at each pin, one in the route and one in the stub. It holds 1.31 million um of
  met1 against 0.87 million routed, and 365,218 mcon against 207,292. With the routed values
  the estimated net resistance came out 1.30 times the extracted one in total at the slow
  corner.
- Capacitance was fitted to the router's updated guides in the final database, with a li1
  column (110,924 um) that the estimate never uses on the global route and without the stubs.
  Unweighted, the long nets set the values and the total came out 9% over.
- The extraction took each via's resistance from the database, where the last stage's
  ``set_layer_rc`` had left the platform's values (via3 0.377 ohm against the kit's 3.41, via4
  0.0058 against 0.38). Its SPEF differed from sign-off's by up to 83.5 ohm on a net, and the fit
  handed those values back.

The fix
-------

- ``scripts/extract_rc.tcl`` sets the cut resistances of the kit's nominal technology LEF (mcon
  9.30, via 4.50, via2 and via3 3.41, via4 0.38 ohm) before extraction, as sign-off does, and
  records them beside the SPEF. Both SPEFs now equal sign-off's net for net.
- ``scripts/fit_layer_rc.tcl`` lets the global-route estimate measure its own wiring: three runs
  of ``estimate_parasitics -global_routing`` with 1 fF/um on one layer and 1 ohm on one via in
  each corner, written as SPEF. ``scripts/fit_layer_rc.py`` matches each net to the extraction by
  name and pin count and weights it by the inverse of its estimated length, so that the totals
  match and short nets count. mcon is fitted and the other vias keep the kit's values. The
  placement wire RC is fitted to the Steiner length after the pin via that the placement
  estimate adds (3.77 ohm).
- The file sets each routing layer and via for the slow corner without a corner and for the
  fast corner when the session has one, then puts the kit's via resistances back into the
  database, since the ECO stage and the hand-off extract with those.

From the fit report::

  nets          59343 estimated, 56709 fitted; left out: 0 not in the extraction, 14 with other pins, 2620 with a pin off the estimated route, 0 without estimated wire
  corner nets by layer   quantity       nets       R2   mean err     median      sum
  slow   all layers      capacitance   56709   0.9706      63.8%      30.6%    1.000
  slow   all layers      resistance    56709   0.9749      20.8%      15.3%    1.000

Per-net quality of the global-route estimate against the extraction, old file and new file on
the same nets. A layer's nets are those with at least 75% of their estimated length on it
(15,449 on met1, 889 on met2, 1,454 on met3 and 358 on met4).

.. list-table::
   :header-rows: 1

   * - Corner
     - Nets
     - C R², old / new
     - C mean error, old / new
     - R R², old / new
     - R mean error, old / new
   * - slow
     - all
     - 0.978 / 0.971
     - 84.5% / 63.8%
     - 0.933 / 0.975
     - 58.3% / 20.8%
   * - slow
     - met1
     - 0.954 / 0.889
     - 78.5% / 50.1%
     - 0.883 / 0.978
     - 55.0% / 20.3%
   * - slow
     - met2
     - 0.967 / 0.971
     - 22.9% / 22.3%
     - 0.954 / 0.963
     - 28.2% / 13.0%
   * - slow
     - met3
     - 0.982 / 0.970
     - 24.2% / 23.2%
     - 0.786 / 0.821
     - 33.0% / 21.3%
   * - slow
     - met4
     - 0.982 / 0.989
     - 10.8% / 9.7%
     - 0.641 / 0.651
     - 22.9% / 15.8%
   * - fast
     - all
     - 0.979 / 0.970
     - 88.6% / 64.7%
     - 0.916 / 0.973
     - 56.8% / 19.5%
   * - fast
     - met1
     - 0.950 / 0.872
     - 81.6% / 49.4%
     - 0.863 / 0.968
     - 51.1% / 19.0%
   * - fast
     - met2
     - 0.968 / 0.971
     - 22.7% / 22.2%
     - 0.949 / 0.964
     - 30.3% / 11.5%
   * - fast
     - met3
     - 0.984 / 0.971
     - 24.0% / 23.0%
     - 0.785 / 0.793
     - 34.8% / 19.6%
   * - fast
     - met4
     - 0.982 / 0.989
     - 10.6% / 9.7%
     - 0.676 / 0.691
     - 23.6% / 14.9%

The weighting lowers R² on met1 capacitance, where long nets dominate the sum of squares, and
cuts the mean errors by a quarter for capacitance and by nearly two thirds for resistance. The new slow values per um of estimated wire are met1 1.728 ohm and 0.118 fF, met2 1.508
and 0.173, met3 0.430 and 0.215, met4 0.296 and 0.202, mcon 3.79 ohm, and 2.23 ohm and 0.221 fF
for signal wire at placement (old 1.69 and 0.237).

Timing with each set
--------------------

``make correlation`` on ``8_grt.odb`` against the extracted ``final.odb`` (function mode, slow
corner, the 1,000 worst extracted paths; extracted WNS -0.999 ns). The placement columns come
from the same comparison with ``estimate_parasitics -placement`` (a scratch copy of the script).

.. list-table::
   :header-rows: 1

   * - RC set
     - Global-route WNS (ns)
     - Mean delay error
     - Signed
     - Error on 672 unchanged paths
     - Placement WNS (ns)
     - Placement mean error
   * - platform
     - +0.047
     - 6.23%
     - -1.47%
     - 5.04%
     - +0.960
     - 10.29%
   * - old fit
     - -0.376
     - 5.72%
     - +0.93%
     - 4.32%
     - -0.331
     - 4.57%
   * - new fit
     - +0.048
     - 5.06%
     - -2.69%
     - 3.73%
     - -0.633
     - 4.13%

Open and unchecked
------------------

- No set meets the correlation targets on this pair of databases. 328 of the 1,000 paths have
  other cells after global route than before. The extracted worst path
  (``u_map_ctrl/upd_valid_q[7]`` to ``u_sram_s1_b3/wr_data_q[3]``) gained the ECO's buf_1
  repeater ``wire8211`` and takes 10.15 ns against 7.92 ns estimated, and the estimate's worst
  endpoint (``u_map_ctrl/r1_burst_q[13]``, +0.048 ns) is at +1.352 ns after the ECO. The port
  paths gained hold delay cells. On the unchanged paths the new set reads 1.5% fast.
- Read back from its guides, ``8_grt.odb`` leaves 2,620 nets with a pin off the estimated route
  (EST-0026), which the stage's own estimate does not. The fit leaves them out, and the
  correlation times them without that pin's wire.
- The stages have not yet run with the file. The tree builder's clock wire goes from 0.157
  ohm/um (platform, met3) to 1.72.
- A session with one corner takes the slow values, so a timing model written in such a session
  with placement parasitics would use max RC at every corner.
- The fit comes from one pair of databases and should be repeated on the next full run.

Each new check was seen to fail once on a bad input: the cut resistances on the platform's
technology LEF, which states none; the fit on an extraction that recorded no cut resistances; a
net table whose probes miss a layer, one that names a missing probe SPEF, one whose extraction
is of another design (7 of 59,343 nets matched), and one with a probe from another database
(pin counts differ).
