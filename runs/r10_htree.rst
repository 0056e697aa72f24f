r10: the designed H-tree
========================

Run r10 is run r4's placement (the frozen RTL) through the clock tree stage
with the H-tree that the plan's clocking section describes: below the branch
buffer at the die centre, the script builds the H-tree to taps over the
register groups, and the tool grows only the small trees below each tap. It
stops after the clock tree stage.

What the tree is
----------------

In r8 the tool's own H-tree took about 150 ps from the branch buffer to its
leaves' inputs, in six levels, against a budget of 80 ps. In r10
(``flow/clock_tree.tcl``) the core is cut four by four, each ungated
register goes to the tap of its region, and a region with fewer registers
than one leaf cluster joins its nearest neighbour (region 3 0, with one
register, joined 3 1). Each of the 15 taps (BUFx16f) sits at the centroid of
its registers, and each of the four quadrant buffers (BUFx24) halfway from
the branch buffer to the centroid of its quadrant's registers. The branch
and quadrant nets carry the trunk rule. After the tree is built
(``flow/clock_balance.tcl``), the root buffer that the tool puts behind each
tap and behind the gate branch is taken out (16 of them), the gate tree's
leaf buffers become BUFx16f (23), the macro buffers are BUFx16f, and every
tap's register group and the gated group are balanced against the latest one
with delay buffers ahead of their head buffers (23 kept, group means 302.4 to
315.5 ps at SS). The clock gates are ICGx5 with 12 registers each (476
gates).

The tree was first tried in three trials on the same placement. The first,
with quadrant buffers at their registers' centroids and no balancing, gave
365.6 ps of insertion and 70.8 ps of skew at SS: the branch buffer drove
about 420 um of wire with 85 to 93 ps slews at the quadrant inputs, each
tool root buffer added about 25 ps, a BUFx8 gate-tree leaf took 61 ps, and a
BUFx8 macro buffer 54 ps against 36 ps for a register leaf. The second was
stopped in its balancing, since a delay buffer that passed the latest group
was kept and the latest mean crept from 328.7 to 341.1 ps in two rounds. The
third, with the changes above and ICGx5 gates driving 20 registers, gave
340.7 ps and 71.4 ps at SS and met setup after repair (+0.09 ps). Run r10 is
the same with 12 registers a gate.

After the tree
--------------

``make clock-report`` on the clock-tree database, placement estimates, clock
nets above the leaves estimated on M6:

.. list-table::
   :header-rows: 1

   * - corner
     - r10 insertion, skew (ps)
     - registers alone, macros alone (ps)
     - r8 insertion, skew (ps)
   * - SS
     - 339.5, 71.6
     - 52.5, 39.6
     - 373.5, 61.8
   * - TT
     - 274.2, 56.1
     - 43.5, 29.4
     - 298.6, 52.4
   * - FF
     - 240.4, 48.5
     - 41.4, 25.4
     - 258.4, 47.6

The report passes at every corner on placement estimates, for the first
time. The latest sinks at SS are the four index macros (339.5 ps): their
buffers hang on a tap of 132 registers that the balancing delayed, and the
balancing counts registers only. The registers reach 320.4 ps. Routing made
r7's tree about 35 ps later than its placement estimate, so r10's insertion
at SS is expected to miss 350 ps once routed.

The clock pins see at most 47.7 ps of slew at TT on placement estimates
(ICGx5 gates with 12 registers), against 84.7 ps in r8 and a limit of 60.
Setup after the tree's repair was +0.16 ps, from -266 ps before it, and hold
on placement estimates -31.4 ps on 960 endpoints, 370 of them scan-in pins.
The trunk still gets one repeater from the tool's clock net repair, and
``clock_gate_branch`` ends up about 50 um from the branch buffer after
placement, which lengthens the trunk net.
