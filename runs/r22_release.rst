r22: release 1.1 run, the redesigned bank row
=============================================

Run r22 is one ``make signoff NUM_CORES=8`` from a fresh clone of commit
8f9b42e with an empty build folder, started at 23:42:49 UTC. Its flow differs
from release run r15's in the bank row (hit0 and ray1 abut, 21 um pin
channels held to 30% in global placement; the plan, Bank row), the global
route stage (the tree builder's own rules taken off its tap nets, slew repair
with a 35% margin, the trunk nets' guides cut to their pins since d502c05),
the ECO (the same guide cut before its route sessions) and the clock ports
(0.6 um up, off the first M6 strap pair). Runs r19 to r21
(``runs/r19_bank_row.rst``) found the channel blockage and the router fault
that this commit carries.

Through the detailed route
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 3.6 min
     - as r15
   * - floorplan
     - 1.0 min
     - 52.6% utilization
   * - global placement
     - 7.2 min
     - pin channels 174 and 150 um\ :sup:`2` of cells (r20's figures, the
       same inputs)
   * - rest of placement
     - 4.5 min
     - legal, no padding violation
   * - clock tree
     - 8.9 min, to 00:10:49
     - SS insertion 332.5 ps, skew 40.3 ps (read on r21's identical database)
   * - global route stage
     - 22.6 min, 00:10:49 to 00:33:26
     - first route: 0 overflow (r15: 44), setup -61.13 ps, hold -34.19 ps;
       end: setup +0.10 ps, hold +5.60 ps, 3,112 hold buffers (r15: 810)
   * - detailed route and fill
     - 78 min, to 01:51:30, peak 37.6 GB
     - 33,977, 5,166, 3,798, 132, 30 and 0 violations

The global route stage's congestion report after its final route:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              963463        373416           38.76%             0 /  0 /  0
   M3             1298601        518458           39.92%             0 /  0 /  0
   M4             1000029        258137           25.81%             0 /  0 /  0
   M5             1233138        151915           12.32%             0 /  0 /  0
   M6             1067985        238906           22.37%             0 /  0 /  0
   M7              837187         13498            1.61%             0 /  0 /  0
   Total          6400403       1554330           24.28%             0 /  0 /  0

Slew before the ECO
-------------------

The ECO's first reading of the extracted detailed route:

.. code-block:: text

   [INFO FLW-0905] detailed route, slow: setup WNS -12.0 ps, TNS -0.08 ns; hold worst 4.9 ps, TNS 0.00 ns.
   [INFO FLW-0905] detailed route, fast: setup WNS 166.6 ps, TNS 0.00 ns; hold worst -22.4 ps, TNS -2.33 ns.
   [INFO FLW-0916] detailed route: 31 slew and 0 capacitance violations.

r15's detailed route had 64 slew violations at the same point (run r16), so
the new row and margin halved them but did not remove them.
``scripts/slew_ratio.tcl`` listed every load pin at 100 ps or more at SS on
the global route stage's final estimate (on r21's identical ``5_1_grt.odb``)
and on the extracted detailed route, and ``scripts/slew_ratio.py`` compared
them:

.. code-block:: text

   36 pins over 320 ps extracted at SS; 81617 and 82267 pins at 100 ps or more on the estimate and extracted
   scan_out[6] extracted 513.5 estimate 1416.9 ratio 0.36
   addr[1].slot/_5219_/B extracted 361.0 estimate 305.0 ratio 1.18
   banks[1].bank/_3804_/C extracted 355.6 estimate 170.0 ratio 2.09
   banks[1].bank/_3510_/B1 extracted 336.8 estimate 194.8 ratio 1.73
   trav_in/_5069_/C extracted 335.5 estimate 113.8 ratio 2.95
   ...
   ratio over every pin at 150 ps or more on the estimate (26539): median 1.01, 95th percentile 1.19, highest 2.10

Over all nets the estimate is close (median 1.01, 95th percentile 1.19), and a
35% margin covers that. The violators are a few nets, each with one driver,
that span the bank row east and west:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - span of its pins (um)
     - pins over 320 ps
   * - ``banks[1].bank/net15630``
     - BUFx5 ``place15631`` at (67.8, 88.3), in channel 0's mouth
     - x 67.8 to 162.2, y 85.6 to 88.3 (16 pins)
     - 15, ratio 2.1
   * - ``addr[1].slot/net19024``
     - BUFx10 ``place19025`` at (200.7, 78.6), beside hit1
     - x 99.0 to 200.7, y 78.6 to 96.9 (12 pins)
     - 11, estimate already 300 to 305 ps
   * - ``banks[1].bank/net17138``
     - BUFx2 ``place17139`` at (21.4, 72.6), in the west strip
     - x 21.4 to 146.2 at y 72.4 (2 pins)
     - 1, ratio 1.73
   * - ``net16599``
     - BUFx5 ``place16600`` at (62.4, 75.9), in channel 0
     - x 62.4 to 201.4 at y 73.4 to 75.9 (3 pins)
     - 2, ratio 2.95 and 2.99

All four drivers are placement buffers (``place*``), and the nets run 100 to
140 um east and west at the height of the bank row's upper half (72 to 97 um,
the macros end at 86.16 um), where only M6 crosses the macros. Bank 1's logic still has cells in channel 0 and
the west strip, so its nets cross the abutted macros, which design review
R-10 names as a placement fault. The estimate of such a net is up to three
times too low, so no margin at the global route stage repairs it; the five
``scan_out`` pins are output ports whose estimate is above the extraction.

The first round's repair
------------------------

.. code-block:: text

   [INFO RSZ-0034] Found 10 slew violations.
   [INFO RSZ-0038] Inserted 7 buffers in 10 nets.
   [INFO FLW-0918] 1026 hold buffers in the bulk rounds, 10 of them HB4xp67_ASAP7_75t_R.
   [INFO FLW-0909] 1104 cells added (1026 of them in the bulk hold rounds), 51 resized, 0 removed.
   [INFO FLW-0905] ECO repair, not yet routed, slow: setup WNS 4.5 ps, TNS 0.00 ns; hold worst 18.9 ps, TNS 0.00 ns.
   [INFO FLW-0916] ECO repair, not yet routed: 28 slew and 0 capacitance violations.
   [INFO FLW-0938] 2789 guides below M6 on 84 trunk nets cut to their pins.

Trunk wire
----------

The compliance report on the flow's detailed route before the ECO (a copy of
``5_route.odb`` taken at 01:54):

.. code-block:: text

   clock trunk wires off M6 and M7             136.330 um         0  FAIL
   shapes on reserved M7 tracks                         0         0  PASS
   padding violations                                   0         0  PASS
   1967 shapes below M6 are pin access. Of the 1078 that are not, 423 (35.356 um) lie inside the outline of a connected cell.

against 141.433 um on r18 and 167.962 um on r17 at the same point. The
``core_clk`` port's own stack now has one M4 piece 0.096 um long, over the
0.083 um bound, where r15's ran to the first free M6 track.

ECO, first round
----------------

The first round ran from 01:51:30 to 02:52:20 UTC: repair 4.5 minutes, a
route session that stopped on DRT-1231 after 18 minutes (this time on
``cfg/hit_base_low[24]$_DFF_P_/SE``, net ``net19462``; r15's were two scan
pins of ``trav_in``), a second route session of 34.4 minutes at 36.3 GB peak to
zero violations, and the report:

.. code-block:: text

   [INFO FLW-0905] ECO routed, slow: setup WNS -4.7 ps, TNS -0.01 ns; hold worst 18.8 ps, TNS 0.00 ns.
   [INFO FLW-0905] ECO routed, fast: setup WNS 170.4 ps, TNS 0.00 ns; hold worst 3.2 ps, TNS 0.00 ns.
   [INFO FLW-0906] ECO routed: 5 setup and 0 hold endpoints miss.
   [INFO FLW-0916] ECO routed: 28 slew and 0 capacitance violations.

.. list-table:: First ECO round against r15's
   :header-rows: 1

   * - figure
     - r15
     - r22
   * - slew violations on the flow's detailed route
     - 64
     - 31
   * - setup at SS on the flow's detailed route
     - -60.6 ps
     - -12.0 ps
   * - hold at FF on the flow's detailed route
     - -6.6 ps
     - -22.4 ps (400 endpoints)
   * - after the first round: setup at SS, hold at FF
     - +0.1 ps, +5.3 ps
     - -4.7 ps, +3.2 ps
   * - after the first round: slew violations
     - 25
     - 28

The second round started at 02:52:20. Its design repair found slew violations
on 4 nets and inserted one buffer, so most of the 28 pins stay where they are,
on the long nets across the bank row listed above. Its first route session
stopped on DRT-1231 on the same pin as the first round's.

Stopped
-------

The run was still in the second ECO round's route when the working session
had to end, so it has no final database, sign-off run, own checks or views,
and its figures are the ones above. It is not the release 1.1 run that the
plan needs, and release 1.0 (r15) stays the delivered release.

Placement regions for the bank logic
------------------------------------

Two placement trials on this commit's floorplan (global placement only, in a
build folder of their own) tried to keep each bank's logic out of the other
bank's channel with a region of type INCLUSIVE holding the 2,302 cells of
``banks[i].bank``: first the channel together with a 12 um strip north of the
bank's two macros, then the channel alone. Both stopped in global placement:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

so regions are not the way to hold the bank logic with this placer, and the
nets that cross the row stay open.
