r15: the release run, one ``make signoff`` from a clean checkout
================================================================

Run r15 is the release run of commit 8e9dfec. It started from a fresh clone
with an empty build folder, as one ``make signoff NUM_CORES=8`` confined to 8
of this machine's 15 cores (48 GB), at 02:27 UTC, and ran every stage, the ECO
stage in two rounds, GDS, the whole sign-off run, the own checks and the
hand-off views without a stop. Commit 8e9dfec changes only the ECO stage
against r14, and every stage up to the flow's detailed route gave r14's figures
to the last digit (detailed route 33,785, 5,335, 4,027, 137, 9 and 0
violations after its six passes).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - r15 (min:s)
     - r14 (min:s)
   * - synthesis
     - 2:48
     - 3:05
   * - floorplan
     - 1:37
     - 1:37
   * - global placement
     - 7:07
     - 7:19
   * - rest of placement
     - 2:49
     - 3:08
   * - clock tree
     - 7:07
     - 7:18
   * - global route stage
     - 13:59
     - 14:13
   * - detailed route and fill
     - 69:04
     - 63:15
   * - ECO round 1 (repair, two route sessions, report)
     - 72:08 (repair 4:47, route session 1 stopped on DRT-1231 after 31:52,
       session 2 32:54 to zero violations, report 2:35)
     - 71:03, in the third invocation
   * - ECO round 2
     - 41:02 (repair 4:19, one route session 33:44 to zero violations,
       report 2:58)
     - not run
   * - final stage (fill, final database, report, GDS)
     - 5:49
     - 4:53
   * - whole sign-off run (8 jobs)
     - 35:04
     - 27:10
   * - own checks, views and their read-back
     - about 26
     - about 10, beside two more sign-off runs
   * - ``make signoff`` in all
     - 4:44:52
     - three invocations

Round two of the ECO (41 minutes) and a longer sign-off run account for most of
the hour over r14's estimate of 3 h 45 min. ``make signoff`` ended with status
2, as it must while the sign-off run fails and the compliance report fails.

Changes since r14
-----------------

Commit 8e9dfec changes only the ECO stage (``flow/eco.tcl`` and its Makefile
rule), so every stage up to the flow's detailed route should repeat r14 to the
last digit at the same thread count.

Long-wire buffers. After ``read_spef`` the resizer has no parasitics source,
so a net that ``repair_design`` makes gets pin loads and no wire. On r14 it
drove the long wires it split with BUFx2, which looked sound before the route;
routed, 47 pins on those nets broke the 320 ps slew limit at SS (up to
861.8 ps) and setup fell from +2.7 ps to -4.5 ps. The ECO's design repair now
has BUFx2 to BUFx5 set dont-use, so that it buffers with BUFx6f and up. We
first tried a parasitics source for the new nets instead
(``est::set_parasitics_src``) on r14's detailed-route database. With
``global_routing`` the repair stopped on RSZ-0074 (tracker/net13062: found route
to 1 pins, expected 14), since it then builds its trees from the old guides.
With ``placement`` the repair rebuilt the nets from its own estimate and the
stage found 92,283 nets with changed pins, every one of which would have lost
its wires, so that was turned back. The repair session with the dont-use list
on r14's database read setup +5.2 ps and hold +6.0 ps before its route, added
557 cells (22 BUFx6f and 2 BUFx12f in place of r14's BUFx2 long-wire buffers)
and took the wires off 591 nets. Setup is repaired to a 5 ps margin in place of
0, for the difference between a changed net's estimate and its route.

Trunk spacing on M6. The sign-off routing check on r14 found 18 M6 spacing
markers, each at 0.032 um from a 0.16 um trunk segment where the M6 spacing
table asks for 0.072 um. The GDS holds that geometry. The router's own
``check_drc`` on r14's final database read zero at the same places, and read
the markers once the nets had been written to DEF and read back. The database
stores a trunk segment as a path with the rule's width, and the detailed router
reads every path segment at the layer's default width; the DEF that the check
reads adds a rectangle over each wide segment, and the router does read
rectangles at their own size. The flow's own detailed route draws the trunk at
its full width in memory, so only a later session on a routed database, the
ECO's, is blind to it. The ECO's route session now adds such a rectangle over
every segment wider than its layer's default (50 on 7 trunk nets of r14,
0.35 s), before its first router command. On a copy of r14's final database
``check_drc`` then read the same markers as the sign-off check at the four
places tried, the trunk nets' merged shapes were the same before and after,
every guide stayed, and the extraction was the same to the last digit.

Second round. When the ECO's report session still finds a setup, hold, slew or
capacitance miss on the routed ECO, it writes ``5_eco_again`` and the Makefile
runs the three sessions once more on the ECO's database. The first round's
database is kept as ``5_route_eco_round1.odb``, its reports are copied to
``eco_round_1``, and the second round's report is ``5_eco_round2.rpt``.

ECO stage
---------

The first round's repair read the detailed route as r14's had and, with the
strong long-wire buffers, added 557 cells (531 BUFx2 hold buffers, 22
BUFx6f_L, 2 BUFx12f_SL and two more BUFx6f) and took the wires off 591 nets.
Its route session laid 50 wide-wire patches on 7 trunk nets, stopped on
DRT-1231 on the same two scan pins as r14's (trav_in/spare_data[74] and [187]),
and the second session routed to zero violations. The report session:

.. code-block:: text

   ECO routed, slow: setup WNS 0.1 ps, TNS 0.00 ns; hold worst 23.5 ps, TNS 0.00 ns.
   ECO routed, fast: setup WNS 166.0 ps, TNS 0.00 ns; hold worst 5.3 ps, TNS 0.00 ns.
   ECO routed: 0 setup and 0 hold endpoints miss.
   ECO routed: 25 slew and 0 capacitance violations.
   The routed ECO still misses, so round 2 follows.

The second round sized 64 cells (all by threshold voltage), added 22 hold
buffers and 3 BUFx6f, took the wires off 211 nets, laid 46 patches (the
trunk nets that the first route had rewritten) and routed in one session to
zero violations (815, 68, 51, 5, 5 and 0 after its passes):

.. code-block:: text

   ECO routed, slow: setup WNS 5.8 ps, TNS 0.00 ns; hold worst 24.2 ps, TNS 0.00 ns.
   ECO routed, fast: setup WNS 166.1 ps, TNS 0.00 ns; hold worst 5.6 ps, TNS 0.00 ns.
   ECO routed: 25 slew and 0 capacitance violations.

Whole sign-off run
------------------

``make signoff`` ran the whole sign-off run on the final database with the
``signoff/pending`` of commit 8e9dfec (r14's rows):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 770 s
         fail slew/func/SS: 25 pins over; worst shader/_08377_/A2 0.5873 ns (at most 0.32), banks[1].bank/_3450_/B1 0.5838 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 773 s
         fail pending/setup/*: nothing fails under the pending row llama_hou:slack:setup/*: remove the row
   FAIL  routing      5 of 6 items passed, 992 s
         fail pending/rules/*: nothing fails under the pending row llama_hou:routing:rules/*: remove the row
   PASS  drc          3 of 3 items passed, 1246 s
   PASS  clocks       16 of 16 items passed, 2102 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF FAIL llama_hou (not signed off): 25 passed; failed: routing, slack; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup is met at every corner in both modes (+5.8 ps at SS, from
``tracker/queue_head[1]`` into ``tracker/lane_match[1].compare[12].equal``;
+119.6 ps at TT, +166.4 ps at FF; shift mode +752.7 ps at SS), and the
routing check finds no marker, so both failures are the two rows that the run
itself asks to remove; commit b93060a removes them. Hold is met at every
corner (+4.6 ps at FF, +13.1 ps at TT, +23.4 ps at SS). Slew is the one target
of the sign-off run still open: 25 pins at SS, 19 at TT and 19 at FF, in both
modes. IR drop 1.91% on ``VDD`` and 1.95% on ``VSS`` at 86.8 mW, DRC clean
outside the 17 stock classes (44,331 markers not judged, 104 of 520 windows
drawn), LVS clean, clock pin slew 46.8 ps, 90,569 placed cells.

Own checks and views
--------------------

.. code-block:: text

   corner SS: core_clk insertion 329.6 ps, skew 49.7 ps (registers 49.7, macros 30.1), macro gate faults 0, reg_clk insertion 81.3 ps, skew 6.4 ps, PASS
   corner TT: core_clk insertion 275.1 ps, skew 47.7 ps (registers 47.7, macros 23.9), macro gate faults 0, reg_clk insertion 64.2 ps, skew 6.9 ps, PASS
   corner FF: core_clk insertion 246.8 ps, skew 48.0 ps (registers 48.0, macros 22.5), macro gate faults 0, reg_clk insertion 55.8 ps, skew 7.3 ps, PASS
   clock trunk wires off M6 and M7             214.700 um         0  FAIL
   shapes on reserved M7 tracks                         0         0  PASS
   padding violations                                   0         0  PASS
   PASS SLVT share: 1665 of 90569 standard cells, 1.84%, limit 28%
   PASS placed cells: 90569 standard cells placed, planned 89982 with 10% for repair, at most 98980
   scan-shift: 3806 shift cycles in Icarus, 134 s
   scan-shift: PASS
   xcheck: PASS

The floorplan check passed every item. The compliance report's trunk wire off
M6 and M7 rose from 200.4 um (1,170 shapes) to 214.7 um (1,162 shapes), since
the ECO's routes moved some of the trunk buffers' pin access; the jogs are
still the router's choice at the buffers' pins.

Slew after the first round
--------------------------

Setup came out at +0.1 ps after the first round's route (r14: -4.5 ps) and hold
at +5.3 ps at FF, but 25 pins still broke the slew limit at SS (r14: 47). A
session on that database, with its extraction read for SS, lists them by
driver:

.. code-block:: text

   SLEW shader/_08377_/A2 586.73 driver wire19868/Y BUFx6f_ASAP7_75t_L fanout 2
   SLEW banks[1].bank/_3450_/B1 583.84 driver banks[1].bank/wire19882/Y BUFx6f_ASAP7_75t_L fanout 1
   SLEW banks[1].bank/_3456_/B1 581.18 driver wire19881/Y BUFx6f_ASAP7_75t_L fanout 2
   ...
   SLEW banks[1].bank/_2320_/B1 349.12 driver banks[1].bank/place15881/Y BUFx2_ASAP7_75t_L fanout 1
   SLEW cfg/_1240_/A 320.06 driver cfg/place18088/Y BUFx5_ASAP7_75t_L fanout 3

Nineteen of the 25 sit behind the ECO's own long-wire buffers, now BUFx6f, on
the same nets as r14's worst pins: the stronger buffer halved the worst slew,
but a buffer that the repair places for a wire it cannot see still leaves a
segment too long for it. The other six are behind buffers from the global
route stage. The second round's design repair found 24 of them and inserted 3
buffers, and its own reading before the route was still 25, since a net that it
splits loses its extracted wires and gets none in their place.

Release verdict
---------------

``runs/signoff.csv`` was recorded from r15 by ``signoff run --record`` in a run
of its own (32 minutes, 7 jobs), and ``signoff run signoff/llama_hou.toml
--release`` ran on r15's results with the ``signoff/pending`` of commit
b93060a (34 minutes, 8 jobs, beside the record run):

.. code-block:: text

   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN llama_hou (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   FAIL  electrical   7 of 13 items passed, 481 s
         fail slew/func/SS: 25 pins over; worst shader/_08377_/A2 0.5873 ns (at most 0.32), banks[1].bank/_3450_/B1 0.5838 ns (at most 0.32) [open: ...]
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF FAIL llama_hou (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release fails on the slew item alone, which ``signoff/pending`` lists and a
release does not allow open.

Open after r15
--------------

- Slew: 25 pins at SS (worst 587.3 ps, r14: 861.8 ps), 19 at TT and FF. The
  ECO's design repair still has no wire estimate for the nets it makes, so its
  long-wire buffers, though now BUFx6f, leave segments too long for them, and a
  second round cannot see what it splits. The next step is an estimate for the
  new nets alone (placement-based Steiner estimates set per net, not a global
  parasitics source, which rebuilt every net here), or a slew margin taken from
  r15's ratio of routed to unrouted slew on these nets.
- Trunk layers: 214.7 um off M6 and M7 in the compliance report.
- The flow's own detailed route gets no patches, since the router draws the
  trunk at its full width while it routes it. The sign-off routing check of
  r15 finds no marker from either route.
