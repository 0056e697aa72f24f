r24: the mended traversal allocator laid out
============================================

Run r24 is ``make signoff NUM_CORES=12``, confined to 12 of the 15 cores, from
a fresh clone of commit 611925b with an empty build folder, started at
19:20:58 UTC. It is the first layout of the RTL mended in commit e9ee9fd (a
CONSTRUCT no longer takes a handle that a traversal object in the skid is
owed), with the ECO's larger setup margin of commit 611925b. Every flow file
but ``flow/eco.tcl`` is as in release run r23.

First attempt: the trunk guide cut split a net
----------------------------------------------

Synthesis to the clock tree took 35.7 minutes and the global route stage 42.6
(19:57 to 20:40). The flow's detailed route then stopped 5.6 minutes in,
during its guide read:

.. code-block:: text

   [ERROR DRT-0218] Guide is not connected to design for net clknet_1_1_0_clock_gate_branch_net
   Error: detail_route.tcl, 54 DRT-0218

The global route stage cuts every trunk net's guides below M6 to the pins
inside them (``flow/trunk_guides.tcl``). On r24's placement this clock gate
branch net ran below M6 from its pin's routing cell into the next one, so the
cut left that stretch without contact with the rest of the net. The guide
groups of each trunk net (guides joined by contact on one layer or overlap
with the next) read on r24's global route database:

.. code-block:: text

   split: 1 nets: {clknet_1_1_0_clock_gate_branch_net (3 groups)}

The cut now keeps a guide whole where cutting it would split its net's guides
into more groups, and stops the stage with FLW-0923 if any trunk net's guides
still end in more groups than before (commit 5d99303). That stop is the check
above, which named the split net on the failed database. On the stage's
intermediate databases (``5_1_grt_routed.odb``, with the guides before the
final repairs) the new cut took 2,699 guides and kept none whole.

The clone was brought to commit 5d99303, and ``make signoff`` was started again
in the same build folder at 21:10:34 UTC. The stage stamps found the global
route stage stale (``flow/trunk_guides.tcl changed``) and kept synthesis to
the clock tree.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis to the clock tree
     - 35.7 min (19:21 to 19:57)
     - global placement 12.0 min, clock tree 9.9 min
   * - global route stage (again, at 5d99303)
     - 38.5 min (21:10 to 21:49)
     - first route -93.12 ps setup; end of stage +0.53 ps setup, +6.02 ps
       hold on the estimate; no overflow after the first and the final
       route; 2,865 hold buffers; 26,513 um\ :sup:`2` (54%); 2,698 trunk
       guides cut, 2 kept whole
   * - detailed route and fill
     - 97.5 min (21:49 to 23:26; 96.8 min in the router)
     - 36,479 violations after the first pass, 6,109, 4,690, 227, 7, then 1
       and 0 in the last passes; peak 38.9 GB on 12 threads (r23: 35,438
       to 0 in 12 passes, 95.8 min, 36.7 GB on 8 threads)

The first pass took 31 minutes, and so did the second, on 12 threads: the
router was no faster than on r23's 8.

Extracted detailed route, before the ECO
----------------------------------------

The ECO's own extraction of the flow's detailed route (``5_4_eco.log``):

.. code-block:: text

   [INFO FLW-0905] detailed route, slow: setup WNS -23.1 ps, TNS -0.86 ns; hold worst 17.8 ps, TNS 0.00 ns.
   [INFO FLW-0905] detailed route, fast: setup WNS 172.7 ps, TNS 0.00 ns; hold worst -9.3 ps, TNS -0.21 ns.
   [INFO FLW-0906] detailed route: 106 setup and 97 hold endpoints miss.
   [INFO FLW-0916] detailed route: 0 slew and 0 capacitance violations.

No slew or capacitance violation, as on r23 (-32.2 ps setup at SS and -2.5 ps
hold at FF before its ECO). The first ECO round's repair, with the new 12 ps
setup margin, added 552 cells (535 hold buffers) and resized 62:

.. code-block:: text

   [INFO FLW-0905] ECO repair, not yet routed, slow: setup WNS 7.3 ps, TNS 0.00 ns; hold worst 22.3 ps, TNS 0.00 ns.
   [INFO FLW-0905] ECO repair, not yet routed, fast: setup WNS 205.7 ps, TNS 0.00 ns; hold worst 6.0 ps, TNS 0.00 ns.

Sizing and threshold voltage took setup only to +7.3 ps of the 12 ps asked
for. The repair again reported "0 nets lose their wires", as on r23.

Compliance on the flow's detailed route
---------------------------------------

``make compliance`` read on ``5_3_fillcell.odb``:

.. code-block:: text

   clock trunk wires off M6 and M7             154.877 um         0  FAIL
   shapes on reserved M7 tracks                         0         0  PASS
   padding violations                                   0         0  PASS
   1902 shapes below M6 are pin access. Of the 1024 that are not, 450 (35.672 um) lie inside the outline of a connected cell.

That is 154.877 um against r22's 136.330 um on its flow's detailed route, and
r23's 142.154 um after its ECO. The report's script was run once more on the
same route (``5_2_route.odb``, which has the same wires) with every shape
listed, and the shapes were added up by the report's reason and by net:

.. list-table:: The 1,024 shapes by reason and by net (r24's flow detailed route)
   :header-rows: 1

   * - which shapes
     - um
   * - a pin's stack with a piece longer than its layer's bound
     - 80.0
   * - a piece that joins two or three pins below M6
     - 57.4
   * - a piece that joins no pin
     - 14.5
   * - beyond the reach of its pin
     - 2.9
   * - on the nets of the tool's small trees below the 16 taps
       (``clknet_*__leaf_clock_tap_*``, buffer to leaf buffer and dummy load)
     - 75.6
   * - on the balancing delay buffers' nets (``clock_delay_*``)
     - 27.9
   * - on the 16 tap nets (``clock_tap_*``)
     - 20.5
   * - on the clock gate tree's upper nets (``clknet_*_clock_gate_branch_net``)
     - 20.3
   * - on the quadrant, branch, root and other nets
     - 10.6

One net, ``clknet_1_1_0_clock_gate_branch_net``, has 19.0 um in 28 shapes: it
is one of the two whose guides are now kept whole below M6, the net whose cut
split it in the first attempt. That is about as much as r24's route has more
than r22's (18.5 um); r22's shapes were not counted by net, so this is not
shown to be the cause.

``runs/r24_route.png`` is the flow's detailed route (``make picture`` of
``5_3_fillcell``).

First ECO round's route, and where the run was left
---------------------------------------------------

The round's first route session (23:35 to 23:56) stopped on a pin without
access, as r23's did, on another scan enable pin:

.. code-block:: text

   [ERROR DRT-1231] Pin tracker/queue_key\[232\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0914] DRT-1231: 1 more nets (net20542) lose their wires; 5_eco_unrouted.odb is written again for a new session.

A second session started at 23:57. The run was stopped in it at 23:58, and
its databases were kept on this machine.
