r1: first placement of the full design
======================================

The first synthesis of the whole RTL at 40 tracker entries gave 95,080 cells,
about twice the planned 50,000, with the tracker at 42,677. Global placement
at 240 x 180 um reported 53% utilization. Before repair the worst setup path
ran from a tracker entry count through the lookup decision into a wave's
parked count in the park unit:

.. code-block:: text

   tns max -768670.62
   wns max -336.52
   Startpoint: tracker/entry_state[0].count[6]$_SDFF_PP0_
   Endpoint: park/wave_state[11].count[5]$_SDFF_PP0_
    327.6  327.6 ^ tracker/entry_state[0].count[6]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   ...
     31.7 1394.4 v park/wave_state[11].count[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
   -336.5   slack (VIOLATED)

After repair_design and detailed placement the worst slack was -240.2 ps
(TNS -541.1 ns), still on the same kind of path: the lookup register, the key
compare, the lane-0 wait and park decision, and then either the park's wave
counts or the tracker's entry counts and states, about 30 gate levels against
a budget of 20 to 25.

.. code-block:: text

   park/wave_state[11].count[5]$_SDFF_PP0_/D   1057.85 1298.09 -240.23 (VIOLATED)
   tracker/entry_held[14]$_SDFFE_PP0P_/D       1051.81 1282.34 -230.53 (VIOLATED)
   tracker/entry_state[6].count[6]$_SDFF_PP0_/D 1051.89 1281.87 -229.97 (VIOLATED)
   tracker/entry_matchable[11]$_SDFFE_PP0P_/D  1048.49 1273.84 -225.35 (VIOLATED)

The fix took the count adders and the entry key compares off the lookup
cycle: the increments of a lookup and the parks of each wave are stored and
added a cycle later, with every count test reading the count plus its stored
increment, and each lane's key is compared with every entry as it enters the
lookup register. The bench's cycle counts and figures did not change. An
estimate without wires (Yosys and OpenSTA on the three back-end units) moved
from 130 to 337 ps of slack on the lookup paths. Run r3 places the result.

Not checked in this run: the clock tree, routing and hold with a real tree.
