r18: the trunk nets' guides cut to their pins, through the detailed route
=========================================================================

Run r18 continued r17's build folder at commit d502c05, which adds one step
to the global route stage: before it writes ``5_1_grt.odb``, every guide of a
trunk net below M6 is cut to the outline of the net's pins inside it, grown by
the layer's reach from the plan's pin access table and 60 nm more
(``flow/trunk_guides.tcl``; the plan, Trunk pin access). The stage stamps kept
synthesis to the clock tree and ran the global route stage and the flow's
detailed route again, ``make route NUM_CORES=8`` confined to 8 cores, from
14:27:40 to 15:44:34 UTC (global route stage about 13 minutes, detailed route
and fill 57 min 43 s at 36.3 GB peak). No ECO, final stage or sign-off run
was made on r18.

Why
---

r17 (``runs/r17_trunk_access.rst``) found that the router runs the last
stretch of a trunk net into a pin's routing cell on M2 or M4 as readily as on
M6, within guides that give it M1 to M5 over the whole 0.57 um cell, and that
with the trunk nets routed alone the cut guides took the trunk wire off M6 and
M7 from 282.650 to 254.247 um.

Result
------

.. code-block:: text

   [INFO FLW-0938] 2714 guides below M6 on 75 trunk nets cut to their pins.
   == after hold repair
   worst slack max 0.01
   worst slack min 6.08
   [INFO DRT-0199]   Number of violations = 33754.   (then 5333, 3957, 131, 8, 0)

The guides are cut after the stage's last timing report, so the stage's
figures are r17's. The detailed route converged in six passes, as r17's did
(33,785, 5,335, 4,027, 137, 9, 0).

Compliance report on ``5_route.odb``, the flow's detailed route before the
ECO, against r17's:

.. code-block:: text

   clock trunk wires off M6 and M7             141.433 um         0  FAIL
   layer       trunk um   pin access um  shapes  bound um  reach x um  reach y um
   M2            17.028           0.378     440     0.046       0.046       0.037
   M3            33.915           4.221     409     0.055       0.046       0.092
   M4            46.434           5.715     567     0.083       0.129       0.092
   M5            44.056           6.328     551     0.083       0.129       0.175
   1967 shapes below M6 are pin access. Of the 1040 that are not, 418 (30.522 um) lie inside the outline of a connected cell.

.. list-table::
   :header-rows: 1

   * - reason
     - r17 shapes
     - r17 um
     - r18 shapes
     - r18 um
   * - longer than its layer's bound, at one pin
     - 467
     - 96.7
     - 488
     - 83.2
   * - joins two or more pins below M6
     - 278
     - 47.6
     - 236
     - 35.4
   * - joins no pin
     - 43
     - 20.0
     - 49
     - 19.7
   * - within the bound but beyond the pin's reach
     - 343
     - 3.7
     - 267
     - 3.1
   * - all
     - 1,131
     - 168.0
     - 1,040
     - 141.4

The trunk wire off M6 and M7 fell by 15.8%, from 167.962 to 141.433 um, more
than in the probe, probably since with the other nets in place leaving a
guide costs the router more. It is not removed: the router still leaves a guide
where it finds that cheaper.

The clock report (``scripts/clock_report.tcl``, extraction of each detailed
route, one session per corner) is unchanged within 0.2 ps of insertion and
skew:

.. code-block:: text

   r17 corner SS: core_clk insertion 329.2 ps, skew 49.6 ps (registers 49.6, macros 30.2), macro gate faults 0, reg_clk insertion 79.1 ps, skew 6.2 ps, PASS
   r18 corner SS: core_clk insertion 329.0 ps, skew 49.8 ps (registers 49.8, macros 30.3), macro gate faults 0, reg_clk insertion 77.9 ps, skew 4.8 ps, PASS
   r18 corner TT: core_clk insertion 274.5 ps, skew 47.7 ps (registers 47.7, macros 23.3), macro gate faults 0, reg_clk insertion 60.1 ps, skew 5.0 ps, PASS
   r18 corner FF: core_clk insertion 246.2 ps, skew 48.1 ps (registers 48.1, macros 21.9), macro gate faults 0, reg_clk insertion 51.4 ps, skew 5.4 ps, PASS

Open after r18
--------------

- The ECO stage, the final stage and the sign-off run have not run on this
  flow. The ECO's incremental routes added about 47 um of trunk wire off M6 and
  M7 on r15; its route session does not cut the guides of the nets that it
  routes again.
- The release figures stay those of r15 (commit 8e9dfec): 214.7 um after its
  ECO.
