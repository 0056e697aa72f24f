r14: the release run, ``make signoff`` from a clean checkout
=============================================================

Run r14 is the release run. It started from a fresh clone of commit d7bda38
with an empty build folder, as ``make signoff NUM_CORES=8`` confined to 8 of
this machine's 15 cores (48 GB), at 19:01 UTC. It is one build folder taken
through three invocations of ``make signoff``, because the ECO stage's detailed
route failed twice on the way, each time in a way that no earlier run had
reached:

1. commit d7bda38: every stage up to the ECO stage's detailed route, which
   stopped when its DRT-1231 retry could not find the router's pin (below);
2. commit f7198e1 (the pin looked up by the name the router prints): the ECO
   stage again; its second detailed route, in the same session as the first,
   ended with 179 violations and passed them on, and the final stage and the
   whole sign-off run started on that database. The sign-off run was stopped
   after about ten minutes, since a database with shorts cannot be signed off;
3. commit 029cde3 (one detailed route a session, and a route that ends with
   violations stops the stage): the ECO stage again and everything after it.

At each invocation the stage stamps kept every stage whose inputs' content had
not changed, so synthesis, floorplan, placement, the clock tree, the global
route stage and the flow's detailed route ran once, from the empty folder, at
commit d7bda38; commits f7198e1 and 029cde3 change only the ECO stage's script
and its Makefile rule. The run is therefore a clean-checkout build, but not a
single uninterrupted ``make signoff``.

Stage times
-----------

On this machine, 8 threads, from the empty build folder:

.. list-table::
   :header-rows: 1

   * - stage
     - r14 (min:s)
     - r13 (s)
   * - synthesis
     - 3:05
     - 180
   * - floorplan
     - 1:37
     - 99
   * - global placement
     - 7:19
     - 409
   * - rest of placement
     - 3:08
     - 186
   * - clock tree
     - 7:18
     - 394
   * - global route stage
     - 14:13
     - 996
   * - detailed route and fill
     - 63:15 (the router 58:39, peak 36.3 GB)
     - about 4,500 (the router 70 min)
   * - ECO repair session
     - 4:03
     - about 240
   * - ECO route, first invocation
     - 28:50, stopped (DRT-1231, pin not found)
     - not finished
   * - ECO stage, third invocation (repair, two route sessions, report)
     - 71:03 (repair 4:48, route session 1 stopped on DRT-1231 after
       31:02, route session 2 32:55 to zero violations, report 2:18)
     - not finished
   * - final stage (fill, final database, report, GDS)
     - 4:53
     - not run
   * - whole sign-off run
     - 27:10 (8 jobs)
     - not run

Synthesis to the end of the flow's detailed route took 1 h 40 min. The stages up
to the detailed route gave the same figures as r13 to the last digit (810 hold
buffers at the global route stage, hold +6.08 ps, setup +0.01 ps; detailed
route 33,785, 5,335, 4,027, 137, 9 and 0 violations after its six passes,
899,214 um of wire), as a fixed thread count should.

ECO stage, first invocation (commit d7bda38)
--------------------------------------------

The repair session read the detailed route as r13 had, and made the same
changes:

.. code-block:: text

   detailed route, slow: setup WNS -60.6 ps, TNS -0.19 ns; hold worst 13.5 ps, TNS 0.00 ns.
   detailed route, fast: setup WNS 151.5 ps, TNS 0.00 ns; hold worst -6.6 ps, TNS -0.17 ns.
   557 cells added (507 of them in the bulk hold rounds), 12 resized, 0 removed.
   583 nets lose their wires.
   ECO repair, not yet routed, slow: setup WNS 2.7 ps, TNS 0.00 ns; hold worst 23.6 ps, TNS 0.00 ns.
   ECO repair, not yet routed, fast: setup WNS 203.0 ps, TNS 0.00 ns; hold worst 6.0 ps, TNS 0.00 ns.

The route session's detailed route left 2,331 violations after its first pass
and 191 after its second, and stopped in its third:

.. code-block:: text

   [ERROR DRT-1231] Pin trav_in/spare_data\[187\]$_DFFE_PP_/SI does not have access point
   [ERROR DRT-1231] Pin trav_in/spare_data\[74\]$_DFFE_PP_/SI does not have access point
   Error: eco.tcl, 306 DRT-1231 on trav_in/spare_data\[187\]$_DFFE_PP_/SI, which is no connected cell pin

Both pins are scan inputs of flip-flops whose nets the ECO had not changed
(r11's ECO stopped on the second of them too). The router prints the names as
the database holds them, with the brackets escaped; the retry removed the
escapes before looking the pin up, found nothing and stopped the stage. Commit
f7198e1 looks the name up as printed first.

ECO stage, second invocation (commit f7198e1)
---------------------------------------------

The same repair, the same first route and the same DRT-1231; this time the two
scan nets lost their wires and ``detailed_route`` ran again in the same
session. That second route read 2,512, 368, 343, 185 and 179 violations after
its first five passes and then 179 after each of the remaining 59, each of them
taking no time: the router no longer worked on them. The session then repaired
no antenna, placed fill and wrote the database as routed. Its last report:

.. code-block:: text

   violation type: Short                   81
   violation type: Metal Spacing           59
   violation type: Lef58EolKeepOut         27
   violation type: Lef58SpacingEndOfLine    8
   violation type: Lef58CutSpacingTable     3
   violation type: Cut Short                1
   on M1 15, on M2 128, on M3 32

76 of the 81 shorts are between a net that the ECO made (``eco_hold_*`` or a
repair net) and a net that it did not touch. The ECO's report session read
setup -4.5 ps at SS (3 endpoints), hold +3.8 ps at FF and 47 slew misses on
that database, and the final stage and the whole sign-off run started on it;
the sign-off run was stopped after ten minutes.

Two faults of the stage showed here. A second ``detailed_route`` in one session
after a stopped one does not start from a clean router state, and the session
did not look at the violation count that its own route reported. Commit
029cde3 runs each detailed route in a session of its own (the session takes
the pins' nets off, writes ``5_eco_unrouted.odb`` again and ends with status 3,
and the Makefile starts a new one, three at most), and any route that ends with
a violation now stops the stage. The count is read from the router's report;
on the report above it reads 179, and on a two-line report 2.

ECO stage, third invocation (commit 029cde3)
--------------------------------------------

The repair was the same again. The first route session stopped on the same two
pins, took their nets' wires off and ended with status 3:

.. code-block:: text

   [WARNING FLW-0914] DRT-1231: 2 more nets (trav_in/_0107_, trav_in/_0194_) lose their wires; 5_eco_unrouted.odb is written again for a new session.

The second session routed to zero violations after five passes (2,333, 189,
164, 6, 0), peak 35.9 GB, and found no antenna violation. The report session's
extraction read:

.. code-block:: text

   ECO routed, slow: setup WNS -4.5 ps, TNS -0.01 ns; hold worst 23.5 ps, TNS 0.00 ns.
   ECO routed, fast: setup WNS 164.7 ps, TNS 0.00 ns; hold worst 3.8 ps, TNS 0.00 ns.
   ECO routed: 3 setup and 0 hold endpoints miss.
   ECO routed: 47 slew and 0 capacitance violations.

Against its own reading before the route (setup +2.7 ps, 7 slew misses), the
detailed route of the ECO's changes cost 7.2 ps of setup and added 40 slew
misses.

Whole sign-off run
------------------

``make signoff`` ran the whole sign-off run on the final database, with the
``signoff/pending`` of commit 029cde3 (r11's rows):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 370 s
         fail slew/func/SS: 47 pins over; worst banks[1].bank/_3456_/B1 0.8618 ns (at most 0.32), banks[1].bank/_2326_/B1 0.7994 ns (at most 0.32)
   FAIL  slack        35 of 37 items passed, 379 s
         fail pending/hold/*: nothing fails under the pending row llama_hou:slack:hold/*: remove the row
         fail setup/func/SS: -0.004482 ns (at least 0), tracker/queue_head[0]$_SDFFE_PP0P_/QN to tracker/lane_match[1].compare[5].equal$_DFFE_PP_/D; 3 of 28262 endpoints miss, by 0.006309 ns in all
   PASS  lvs          7 of 7 items passed, 388 s
   PASS  ir           2 of 2 items passed, 859 s
   FAIL  drc          3 of 4 items passed, 1460 s
         fail pending/*: nothing fails under the pending row llama_hou:drc:*: remove the row
         note: 44365 markers lie in 17 rules that stock blocks break too, and are not judged
   FAIL  routing      4 of 5 items passed, 1501 s
         fail rules/Metal_Spacing/M6: 18 in .../routing/violations.txt: banks[1].bank/net19882 and net18294 at 80.580 97.456 um, ...
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  clocks       16 of 16 items passed, 1630 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       26 of 27 items passed, 0 s
         fail setup_slack_ns: -0.004482, recorded as -0.047777 (within 0.0222)
   SIGNOFF FAIL llama_hou (not signed off): 23 passed; failed: routing, drc, slack, record; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The three setup misses at SS, all in the functional mode:

.. code-block:: text

   tracker/queue_head[0] -> tracker/lane_match[1].compare[5].equal    -4.5 ps
   shader/forward_handle[45] -> shader/shader_rsp_data[42]            -1.0 ps
   tracker/queue_head[0] -> tracker/lane_match[1].compare[19].equal   -0.8 ps

The worst path leaves ``queue_head[0]`` through three buffers, the last a
BUFx16f_R with 78 loads (36.4 ps), then an OA211x2 that takes 197.8 ps to
switch from that net, and a chain of AND4 and AND5 gates of the lane compare.
Hold is met at every corner of both modes (worst +3.0 ps at FF, from
``trav_data[10]`` into ``trav_in/head_data[10]``), and clock pin slew is
46.8 ps at worst at TT.

The six worst slew pins are all on nets that the ECO stage's design repair
made: ``banks[1].bank/_3456_/B1`` (861.8 ps) is driven by ``net19880`` from
``wire19881``, a BUFx2 that the repair put on a long wire from
``bank_read_data[180]``'s path; ``_2326_``, ``_3396_``, ``_2443_`` and
``_2253_`` in the same bank take their B1 from ``net19884``, ``net19869``,
``net19883`` and ``net19887``, and ``shader/_08377_/A2`` from ``net19867``.
The repair sized those buffers on the global route's estimates of wires that
the detailed route then made longer.

The 18 routing markers are M6 spacing between a clock trunk net under the
trunk rule (0.16 um wide on M6) and another wire: 16 of them with nets that
the ECO made (``net19868`` to ``net19889``), one between
``clock_quadrant_0_net`` and ``clock_tap_0_0_net``, and one with
``tracker/net13984``. The router's own check read zero. The LEF's M6 spacing
table asks 0.072 um beside a wire wider than 0.033 um, which is the rule's own
spacing; why the router and the sign-off rules part on these 18 is not found
yet, and the flow's detailed route before the ECO was not given the routing
check on its own, so it is not known whether the trunk-to-trunk marker was
there before the ECO.

Own checks and views
--------------------

``make signoff`` then ran the own checks, each of which passed except the
compliance report:

.. code-block:: text

   check-floorplan   22 passed, 0 failed (52.6% at floorplan, 260.00 x 195.00 um, eight chains of 1,863 x 6, 1,860 and 88 flops)
   check-layout      PASS SLVT share: 1597 of 90544 standard cells, 1.76%, limit 28%
                     PASS placed cells: 90544 standard cells placed, planned 89982 with 10% for repair, at most 98980
   compliance        clock trunk wires off M6 and M7  200.366 um  FAIL
                     shapes on reserved M7 tracks     0           PASS
                     padding violations               0           PASS
   scan-shift        3806 shift cycles in Icarus, 127 s; PASS
   xcheck            PASS
   clock-report      SS 330.1 ps insertion, 49.9 ps skew; TT 275.5, 47.4; FF 247.2, 47.7; CLOCK REPORT PASS

Copies of the same checks were also started by hand beside the sign-off run,
to read their figures earlier. The hand copy of ``make scan-shift`` ran in the
same build folder at the same time as the one of ``make signoff`` and failed
reading a record that the other was still writing (``scan_out record has 911
of 3806 cycles or a bad line``); the copy of ``make signoff`` passed on its
own. The two checks share a work folder, so they must not run together.

The hand-off views were built by ``make -j4 handoff`` in the same build folder
once the sign-off run had written its extraction (6.5 minutes beside the
sign-off run), and the ``make handoff`` of ``make signoff`` found them up to
date. ``make handoff-check`` read every view back: ``HANDOFF CHECK PASS: 17
passed, 0 failed``, 1,647 ports as in the RTL in each.

Recording and release runs
--------------------------

After the whole sign-off run, ``runs/signoff.csv`` was recorded from r14 by
``signoff run signoff/llama_hou.toml --record`` in a run of its own, since the
tool refuses ``--release`` and ``--record`` together (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``).
That run still read r11's pending rows and gave SIGNOFF FAIL as the first run
did. ``signoff run signoff/llama_hou.toml --release`` then ran on the same
results at commit 465e46b, with the pending rows of r14; the recording run
ended a few minutes before the release run read the record:

.. code-block:: text

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF FAIL llama_hou (not signed off): 25 passed; failed: routing, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each of its failures is an item that ``signoff/pending`` lists (setup at SS,
slew at every corner of both modes, the 18 M6 spacing markers); a release run
allows nothing open.

Not done on r14
---------------

- The routing check on the detailed route before the ECO, which would say
  whether the M6 spacing markers come from the ECO's route alone.
- A single uninterrupted ``make signoff`` of the flow of commit 029cde3.
