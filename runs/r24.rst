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

The ECO in a later session: the constraints' order
--------------------------------------------------

The clone was brought to commit ea4601c (documents only since 5d99303), and
``make signoff NUM_CORES=12`` was started again at 00:13 UTC in the same build
folder. The stamps kept every stage up to the detailed route and ran the ECO
stage from the flow's detailed route. Its repair read the same figures as
before (-23.1 ps, -9.3 ps, 552 cells added, +7.3 ps).

The constraints take the port budgets from the register whose clock arrives
nearest the mean (``at_mean_arrival``), chosen when they are read. The ECO's
repair session read them before the parasitics, and sign-off reads them after.
Read both ways on this route, with one extraction (SS, functional mode):

.. list-table:: Port budget reference, constraints read before and after the parasitics
   :header-rows: 1

   * - order
     - reference register
     - its late arrival at SS
     - worst path from ``mem_req_ready``
   * - constraints first (the ECO until commit ea4601c)
     - ``tracker/entry_state[0].key[20]``
     - 305.0 ps
     - -20.1 ps
   * - parasitics first (as sign-off)
     - ``alloc/pending_handle[21]``
     - 303.4 ps
     - -18.5 ps

The first register is clocked behind a clock gate. Hold at FF moved more:
with the parasitics read first, the repair session saw hold at FF at
-5.2 ps on 11 endpoints instead of -9.3 ps on 97, added 116 cells (100 hold
buffers) instead of 552, and read +12.1 ps at SS before its route instead of
+7.3. The 535 hold buffers of the first order had cost about 5 ps of setup.
The session was stopped and commit 8b76ead reads the constraints after the
parasitics, then the parasitics again for the output loads that the
constraints set.

The same order holds in the clock tree stage's repair and the global route
stage, which were not changed. On r24's clock tree database with the
placement estimate, reading the constraints first gave 2,585 hold misses at
FF (worst -134.8 ps) and reading them after the estimate 2,128 (worst
-110.2 ps).

The ECO at commit 8b76ead: reduced parasitics
---------------------------------------------

Started at 00:59. The repair as above; the first route session stopped at
01:34 on DRT-1231 at the same pin, ``tracker/queue_key[232]$_DFF_P_/SE``. The
second routed to zero violations in seven passes (2,251, 203, 124, 18, 10, 10,
0), ending at 02:18. The report session's extraction of that route:

.. code-block:: text

   [INFO FLW-0905] ECO routed, slow: setup WNS -18.2 ps, TNS -0.50 ns; hold worst 22.5 ps, TNS 0.00 ns.
   [INFO FLW-0905] ECO routed, fast: setup WNS 166.2 ps, TNS 0.00 ns; hold worst 5.5 ps, TNS 0.00 ns.
   [INFO FLW-0906] ECO routed: 60 setup and 0 hold endpoints miss.

The repair had read +12.1 ps. The worst path, ``trav_in/head_data[440]`` to
``index/macros[0]`` ``wdata_in[10]``, has no cell that the repair changed; the
repair resized ``trav_in/_5119_``, another load of the net ``wire21084`` on
it. The repair session read the parasitics reduced, which keeps only each
driver's model; when a cell on a net changes, the timer drops that model and
times the net on its pin loads alone. After the repair the timer gave
``wire21084`` 3.9 fF and the path +13.7 ps, where the routed net took 30 ps
more. The second round's repair read +12.0 ps again. That run was stopped in
the second round's route at 03:04.

A probe on the flow's detailed route with the same repair command, reading
the same extraction again after each call:

.. list-table:: Setup repair at SS, reduced against whole parasitics
   :header-rows: 1

   * - call
     - reduced: the repair's reading
     - reduced: read again
     - whole: the repair's reading
     - whole: read again
   * - 1
     - +12.1 ps
     - -19.4 ps
     - -7.0 ps
     - -7.0 ps
   * - 2
     - +12.0 ps
     - -12.7 ps
     - +4.2 ps
     - +4.2 ps
   * - 3
     - +12.8 ps
     - -11.3 ps
     -
     -
   * - 4
     - +12.3 ps
     - -9.9 ps
     -
     -

(Both without pin swaps, which take another net's place in the parasitics; the
first call's reading of +12.1 ps is the same as with them.) Since commit
d01359d the repair session reads the parasitics whole, and repairs setup again
while it gains, four calls at most. Release run r23's first ECO round lost
9.9 ps in its route (+5.6 to -4.3 ps) and its sign-off read 7.0 ps less than
its ECO report; these two faults can account for such losses, but r23's
databases are gone and neither was measured on them.

The ECO at commit d01359d
-------------------------

The clone was brought to commit d01359d, the flow's detailed route put back as
``5_route.odb``, and ``make signoff NUM_CORES=12`` started again at 03:05. The
repair session (03:05 to 03:16, 5.2 GB peak):

.. code-block:: text

   [INFO FLW-0905] detailed route, slow: setup WNS -23.1 ps, TNS -0.80 ns; hold worst 17.8 ps, TNS 0.00 ns.
   [INFO FLW-0905] detailed route, fast: setup WNS 168.3 ps, TNS 0.00 ns; hold worst -5.2 ps, TNS -0.02 ns.
   [INFO FLW-0924] Setup repair pass 1: -23.1 ps to -7.0 ps at SS.
   [INFO FLW-0924] Setup repair pass 2: -7.0 ps to 4.2 ps at SS.
   [INFO FLW-0924] Setup repair pass 3: 4.2 ps to 4.2 ps at SS.
   [INFO FLW-0909] 114 cells added (98 of them in the bulk hold rounds), 229 resized, 0 removed.
   [INFO FLW-0905] ECO repair, not yet routed, slow: setup WNS 4.2 ps, TNS 0.00 ns; hold worst 22.3 ps, TNS 0.00 ns.
   [INFO FLW-0905] ECO repair, not yet routed, fast: setup WNS 179.6 ps, TNS 0.00 ns; hold worst 6.0 ps, TNS 0.00 ns.

Sizing and threshold voltage stop at +4.2 ps, short of the 12 ps asked for.
Three route sessions: the first stopped on DRT-1231 at
``tracker/queue_key[232]$_DFF_P_/SE`` again (03:16 to 03:41), the second on
DRT-1231 at ``tracker/mem_req_addr[56]$_DFFE_PP_/SE`` after two passes (3,414
and 240 violations; 03:41 to 04:22), and the third, the last that the stage
allows, routed to zero violations in seven passes (3,422, 242, 159, 16, 1, 1,
0; 04:22 to 05:05). The report session's extraction of that route (05:10):

.. code-block:: text

   [INFO FLW-0905] ECO routed, slow: setup WNS 4.3 ps, TNS 0.00 ns; hold worst 22.4 ps, TNS 0.00 ns.
   [INFO FLW-0905] ECO routed, fast: setup WNS 179.6 ps, TNS 0.00 ns; hold worst 5.5 ps, TNS 0.00 ns.
   [INFO FLW-0906] ECO routed: 0 setup and 0 hold endpoints miss.

The route kept what the repair read (+4.2 before, +4.3 after). Setup under
7 ps counts as a miss, so the second round started at 05:10. Two DRT-1231
stops had cost 66 minutes of route sessions, and the second round would have
ended after the session's time, so ``make`` was stopped in the second round's
repair, at 05:11. The flow's final stage was then run by hand on the first
round's database (``make -C $FLOW_HOME ... finish``, 05:13), and the whole
sign-off run on its result. That database is not what ``make`` builds at
commit d01359d, which runs the second round; the figures below are a
measurement of the first round's layout, not a release.

``make compliance`` on that final database:

.. code-block:: text

   clock trunk wires off M6 and M7             154.877 um         0  FAIL
   shapes on reserved M7 tracks                         0         0  PASS
   padding violations                                   0         0  PASS

The ECO changed no trunk wire (the same 154.877 um as the flow's detailed
route).

Whole sign-off run on the first round's final database
------------------------------------------------------

``signoff run signoff/llama_hou.toml -j 12`` in its own folder from 05:21, with
the clone's ``signoff/pending`` of commit d01359d, which still held the setup
row:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 63 s
   PASS  placement    4 of 4 items passed, 64 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  bench        16 of 16 items passed, 121 s
   PASS  crossings    7 of 7 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  coverage     3 of 3 items passed, 246 s
   PASS  macros       15 of 15 items passed, 506 s
   PASS  lvs          7 of 7 items passed, 554 s
   PASS  parasitics   3 of 3 items passed, 590 s
   PASS  electrical   13 of 13 items passed, 591 s
   FAIL  slack        36 of 37 items passed, 598 s
           fail pending/setup/func/SS: nothing fails under the pending row llama_hou:slack:setup/func/SS: remove the row
   PASS  corners      11 of 11 items passed, 600 s
   PASS  power        4 of 4 items passed, 683 s
   PASS  gatesim      24 of 24 items passed, 993 s
   PASS  ir           2 of 2 items passed, 1023 s
   PASS  routing      5 of 5 items passed, 1455 s
   PASS  mutants      2 of 2 items passed, 1466 s
   PASS  drc          3 of 3 items passed, 1472 s
   PASS  rtl          6 of 6 items passed, 1554 s
   PASS  constrained  19 of 19 items passed, 2742 s
   FAIL  clocks       14 of 16 items passed, 2742 s
           fail slew/func/TT: 60.308 ps (at most 60), tracker/entry_state[29].key[25]$_DFF_P_/CLK; 2 of 13126 pins over
           fail slew/shift/TT: 60.308 ps (at most 60), tracker/entry_state[29].key[25]$_DFF_P_/CLK; 2 of 13126 pins over
   PASS  exceptions   3 of 3 items passed, 2742 s
   PASS  sdc          21 of 21 items passed, 2744 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       26 of 27 items passed, 0 s
           fail wire_length_um: 9.3819e+05, recorded as 9.1648e+05 (within 1.83e+04)
   SIGNOFF FAIL llama_hou (not signed off): 25 passed; failed: slack, clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

(The lock line, ``N/A`` since the clone had no locked copy to compare against, is left out above.)
SIGNOFF FAIL, in 47 minutes. Slack fails only on the stale setup row. Two
clock pins at TT are over the 60 ps clock pin slew limit by 0.3 ps
(``tracker/entry_state[29].key[25]``; r23: 57.3 ps at worst). The record fails
on wire length, 2.4% over r23's recorded figure, since no ``--record`` run was
made on this layout. Both are listed in ``signoff/pending``.

Slack by mode and corner, worst path of each report (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +4.4 (``mem_req_ready`` to ``tracker/mem_req_addr[48]``)
     - +22.4
   * - func
     - TT
     - +122.1
     - +14.5
   * - func
     - FF
     - +177.8
     - +3.7
   * - shift
     - SS
     - +811.8
     - +22.4

The ECO's own report read +4.3 ps at SS and +5.5 ps hold at FF on the same
route; release run r23's ECO read +2.9 ps where sign-off read -4.1 ps. The
setup row is removed from ``signoff/pending``, since nothing fails under it.

Own checks on that database: ``make check-layout`` PASS (94,767 standard
cells, at most 98,980; SLVT 1.83%), ``make clock-report`` PASS (``core_clk``
insertion and skew at SS 345.4 ps and 76.8 ps, TT 291.1 and 68.4, FF 263.5
and 69.6; the limits are 350 and 80 ps), ``make compliance`` as above.
``make scan-shift``, ``make xcheck`` and the hand-off views were not run on
it. ``runs/r24_final.png`` is that final database (``make picture``).
