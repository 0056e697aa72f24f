r19 to r21: the bank row without its middle channel, stopped before routing
===========================================================================

The three runs were started as release candidates with ``make signoff
NUM_CORES=8`` from fresh clones with empty build folders, and each stopped
before the detailed route. Release run r22 starts from what they found.

- r19, commit f12c6ec: hit0 and ray1 abut at their pinless faces, the pin
  channels are 21 um wide (the plan, Bank row), the global route stage repairs
  slew with a 35% margin, the ECO cuts the trunk nets' guides below M6 before
  its route, and ``core_clk`` moves 0.6 um up, off the first M6 strap pair.
  Started at 22:14:51 UTC and stopped by hand after global placement, when the
  design review of the new row (R-9) had shown that nothing kept other units
  out of the channels and the placement confirmed it.
- r20, commit 4701262: r19 with a partial placement blockage of 30% over each
  pin channel. Started at 22:31:01 UTC; detailed placement stopped with
  DPL-0033 at 22:51:20.
- r21, commit 3a652d3: r20 with the blockages removed after global placement.
  Started at 22:56:54 UTC; placement and the clock tree ran, and the global
  route stage's first route stopped with GRT-0229 at 23:30:29.

Cells in the pin channels after global placement
------------------------------------------------

Cell area inside each channel's box (between the facing macros' edges, the
full 84 um height), by unit, read from ``3_3_place_gp.odb``:

.. list-table::
   :header-rows: 1

   * - unit
     - r19 channel 0
     - r19 channel 1
     - r20 channel 0
     - r20 channel 1
   * - bank logic of the channel's own bank
     - 177.2
     - 152.6
     - 84.1
     - 129.2
   * - bank logic of the other bank
     - 45.9
     - 0
     - 5.3
     - 0
   * - shader pipeline
     - 150.5
     - 16.1
     - 80.5
     - 14.6
   * - record address slot 1
     - 0
     - 325.8
     - 0
     - 0.5
   * - other units
     - 74.5
     - 60.0
     - 4.1
     - 6.0
   * - all cells (um\ :sup:`2`, of 1,765 and 1,761)
     - 448.1
     - 554.5
     - 173.9
     - 150.2

Without the blockage the channels were a quarter and a third full, and
nearly half of channel 1 was the second record address slot, whose nets go
to the north band. With it, the other units' cells in the channels fell from
271 and 402 um\ :sup:`2` to 90 and 21 um\ :sup:`2`, and part of the bank logic
moved north of the row as well.

Detailed placement of r20
-------------------------

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (1248).
    PHY_EDGE_ROW_0_2_Left_1359
    PHY_EDGE_ROW_0_2_Right_1675
    ...
   [ERROR DPL-0033] detailed placement checks failed.

The 1,248 cells are the end caps of the two channels' rows (``ROW_*_2`` and
``ROW_*_4``, 312 rows each, one cap at each end). The row check counts a
fixed cell under a partial blockage as outside the rows. On r20's failed
database, ``check_placement`` fails in the same way with the blockages and
passes once they are removed. Commit 3a652d3 therefore removes the channel
blockages at the end of global placement (``flow/global_place_post.tcl``),
since only global placement reads them, and run r21 starts from it.

First route of r21
------------------

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (242, 315) usage=65447 limit=3400

The usage is a count below zero that has wrapped round. Routing cell
(242, 315) lies at 137.9 to 138.5 um by 179.6 to 180.1 um, where a tap buffer
of the H-tree and two delay buffers stand in one column, and every net there
is a clock net under a non-default rule. The same route of r21's clock-tree
database, in a session of its own, gave:

.. list-table::
   :header-rows: 1

   * - change before the route
     - result
   * - none
     - GRT-0229 at (242, 315)
   * - ``core_clk`` back at 3.0 um
     - GRT-0229 at (242, 315)
   * - ray1 moved 1.08 um east, off hit0
     - GRT-0229 at (242, 315)
   * - the trunk rule taken off the 23 delay nets
     - GRT-0228 at (405, 166), beside the tap buffer ``clock_tap_2_2``
   * - the tree builder's own rules (``CTS_NDR_*``) taken off its 19 nets
     - initial route passes, congestion rounds run
   * - every non-default rule taken off (49 nets)
     - initial route passes

The fault follows the tree builder's own rules, double spacing on its tap
nets, and neither the moved pin nor the abutment. Commit 8f9b42e takes those
rules off in the global route stage before its first route and keeps the
trunk's own rule.

