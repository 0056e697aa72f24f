r3: the CI run of commit 1c4175a
================================

This is ``.ci/run`` on a fresh clone of commit 1c4175a, the first placement of
the RTL with the count updates and key compares taken off the lookup cycle.
All six CI steps passed in 40 minutes (the flow through global placement took
36 of them on 8 threads):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_trav_rate_pct=100 bench_launch_rate_pct=200 bench_held_launch_cycles=9
   mutants_percent=93.3 control_mutants_percent=100
   early: PASS lock, placement, exceptions, constrained, sdc
   check_floorplan: 22 passed, 0 failed; check_floorplan_bad: fails as it must

Synthesis gave 97,308 cells, and 14,145 scan flops were stitched into eight
chains. Utilization at the floorplan was 53.1%, and 95,598 standard cells were
placed beside the taps.

Timing at global placement, before any repair, at SS with ideal clocks:

.. code-block:: text

   tns max -203407.73
   wns max -175.03
   worst slack min -4.70
   Startpoint: tracker/entry_held[4]$_SDFFE_PP0P_
   Endpoint: tracker/entry_state[0].count[5]$_SDFF_PP0_
    139.4  139.4 ^ tracker/entry_held[4]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
   ...
     41.2  405.6 v tracker/_48753_/Y (AND2x4_ASAP7_75t_SL)
     17.1  422.7 ^ launch/_05885_/Y (INVx2_ASAP7_75t_SL)
   ...
     52.3  609.3 ^ launch/_10351_/Y (AO21x2_ASAP7_75t_SL)
     72.3  681.6 v tracker/_61371_/Y (INVx1_ASAP7_75t_R)
   ...
     30.5 1227.3 ^ tracker/_61413_/Y (AND2x2_ASAP7_75t_R)
   -175.0   slack (VIOLATED)

.. list-table:: Before and after the lookup change
   :header-rows: 1

   * - figure
     - r1 (global placement)
     - r3 (global placement)
   * - worst setup slack
     - -336.5 ps
     - -175.0 ps
   * - total negative slack
     - -768.7 ns
     - -203.4 ns
   * - worst path
     - lookup decision into the park's wave counts
     - launch slot into the tracker's entry counts

The lookup paths no longer lead. The worst paths now start at an entry's held
state, pass through the launch unit's slot choice, and end at the tracker's
entry counts, because a launch drops its entry's count in the same cycle as
the slot is chosen. The next step is the one already taken for the lookup's
increments: store the slot's decrement and apply it a cycle later, with every
count test reading the pending decrement too.

The same database was then taken through repair_design and detailed
placement outside CI (``make place``, then ``make placed-timing
STAGE=3_5_place_dp``). The worst path is unchanged:

.. code-block:: text

   tns max -161091.55
   wns max -167.80
   worst slack min -5.21
   tracker/entry_state[0].count[5]$_SDFF_PP0_/D  1052.41 1220.21 -167.80 (VIOLATED)
   tracker/entry_state[0].count[3]$_SDFF_PP0_/D  1057.50 1220.79 -163.28 (VIOLATED)
   tracker/entry_state[23].count[7]$_SDFF_PP0_/D 1052.44 1215.50 -163.07 (VIOLATED)

Not checked in this run: timing repair, the clock tree, routing and hold with
a built tree.
