r8: clock gates on a tree of their own
======================================

Run r8 is run r4's placement (the frozen RTL) through the clock tree stage
and the project's own global route stage, with the changes that r7's clock
report and sign-off run called for. It stops at global route, ready for the
detailed router.

Why the tree changed
--------------------

On r7's routed database the registers' clock arrivals at SS spread over
161.0 ps. Every register path passes the same six H-tree buffers, and their
outputs stay within 44 ps of each other, so the spread comes from the last
stage. From the last H-tree buffer to a leaf's output took 39 to 56 ps on the
taps that feed only leaf buffers, and 52 to 172 ps on the taps that had also
taken clock gates: the gates were hung on the nearest ungated tap after the
tree was built, up to 49 of them on one tap, which the tree builder had not
sized for. The same gates, LVT ICGx3 driving 20 registers each, gave the
clock pins behind them up to 164.9 ps of slew at TT after routing, against a
limit of 60 ps.

In r8 the gates hang on a second branch buffer (``clock_gate_branch``) beside
the first, and the tree builder grows a separate tree below it. After the
trees are built, the registers behind gates and the others are compared by
their mean latency at SS, and the earlier tree gets delay buffers ahead of
its branch buffer while that brings them closer (``balance_clock_trees`` in
``flow/clock_balance.tcl``). In r8 the means were 336.1 and 332.7 ps, so none
was added. Clock buffers, trunk and gates are SLVT.

After the tree
--------------

``make clock-report`` on the clock-tree database, placement estimates, clock
nets above the leaves estimated on M6. Insertion and skew are taken over the
registers and macro clock pins. Clock gate inputs, where the edge goes on to
the gate's registers, are shown apart and count towards neither; counted as
sinks, as the report first did, they made r8's skew at SS 107.7 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - r8 insertion, skew (ps)
     - registers alone, macros alone (ps)
     - r6 registers alone (ps)
   * - SS
     - 373.5, 61.8
     - 48.2, 39.5
     - 119.9
   * - TT
     - 298.6, 52.4
     - 44.5, 32.4
     - 94.3
   * - FF
     - 258.4, 47.6
     - 42.9, 28.8
     - 84.3

Skew now meets 80 ps at every corner on placement estimates, and insertion
misses 350 ps at SS only. The latest sinks are the index macros (373.5 ps);
the registers reach 359.9 ps. The budget of the plan (120 ps of trunk, 80 of
H-tree, 120 of gate and leaf) is spent as 143 ps of trunk, about 150 ps in
the tool's six H-tree levels, and 60 to 70 ps of leaf. Setup after the tree's
repair was -5.5 ps (r6: -43.7 ps), and hold on placement estimates was
-31.5 ps on 933 endpoints, 418 of them scan-in pins (r6's global route trial:
-78.6 ps).

The clock pins behind gates still see up to 84.7 ps of slew at TT on
placement estimates (693 pins over 60 ps), and those on the BUFx8 leaves at
most 42.3 ps. With the gates swapped to ICGx5 in memory the worst was 61.4 ps,
so the next tree uses ICGx5 with 12 registers a gate (``flow/clock_tree.tcl``).

Run r9, an experiment on the same placement, grew the register tree with
clusters of 40 sinks (up to 50 um across) in place of 24 and 40 um, and gave
the macros BUFx12f buffers. It took one level off the tool's tree, but
insertion stayed at 373.0 ps and skew grew to 66.2 ps at SS (registers
57.5 ps), so it was not taken further.

Global route
------------

The stage (``flow/global_route.tcl``) now buffers the input ports that the
scan stitching left unbuffered (``scan_in[4]``, ``scan_in[7]``, and
``scan_en`` ahead of its repair), repairs slew with a margin of 25% on
global-route parasitics, and repairs hold in bulk. Each of the repairs runs
between ``global_route -start_incremental`` and ``-end_incremental``: the
first hold round put its buffers in before ``-start_incremental``, and
legalizing them crashed the router's callback.

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    5# dpl::Opendp::updateDbInstLocations() in /usr/local/bin/openroad.bin

The stage was started again from its database after setup repair
(``START=hold``).

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - cells added
   * - after global route (5 rounds, 79 overflows, 78 of them on M6)
     - -145.4
     - -30.9
     - -46.9
     - 278 (port and ``scan_en`` buffers)
   * - slew repair with 25% margin (1,171 nets)
     -
     -
     -
     - 2,553
   * - setup repair, worst tenth of 903 endpoints
     - -6.8
     - -0.011
     - -46.9
     - 51, and 350 resized (323 by threshold voltage)
   * - hold, seven bulk rounds (2,834, 905, 326, 164, 43, 14 and 13 pins)
       and ``repair_timing -hold`` on the last 110 endpoints
     - -24.7
     - -0.19
     - +5.0 (5 ps margin)
     - 4,208 in bulk, and those of ``repair_timing``

The bulk rounds took about a minute each once the setup slack of every pin
was read before the first buffer went in. 13 pins were left to
``repair_timing`` for want of setup slack. Hold now meets its 5 ps margin on
global-route parasitics, and setup misses by 24.7 ps, against 6.8 ps before
the hold buffers went in. In r7 setup read 80 ps
worse after extraction than at global route, mostly on nets that the
stopped detailed route had made twice as heavy as their estimate (run r7's
record), so r8's margin at global route says little until it has a full
route.

The incremental routes after each repair left the five rounds' 79
overflows in place. Routed afresh, the repaired database had none after five
more rounds, in six minutes, so the stage now ends with that route
(``START=final`` starts it from the database after hold repair). In r8 it
ran that way, on the stage's earlier output. The stage now always runs the
final route in a session of its own on the saved database, and has not yet
been run whole in that form. The fresh
route moved the estimates: setup -34.4 ps, hold -22.5 ps. A last hold pass
(379, 33, 7 and 4 pins in four rounds, 4 left for want of setup slack) and
its incremental routes left hold at +3.8 ps and no overflow.

.. code-block:: text

   M4             1043445        292122           28.00%             0 /  0 /  0
   M6             1103919        297433           26.94%             0 /  0 /  0
   Total          6643497       2547389           38.34%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:06:06

The repairs took the design to 104,053 standard cells (``make check-layout``
on the final global-route database), over the ceiling of 100,000 that the
project's own check holds, where r7 had 98,008 with no hold repair. Of the
cells added at global route, about 4,600 are hold buffers, most of them on
scan-in pins, and 2,553 are slew buffers. ``5_1_grt.odb`` of r8 is the input
for its detailed route.
