r25: the ECO with clock-pin slew repair, on r24's detailed route
================================================================

Run r25 is ``make signoff NUM_CORES=12``, confined to 12 of the 15 cores, in
run r24's clone brought to commit 28f6b0c, started at 07:07 UTC. Every stage
up to the flow's detailed route is r24's (``runs/r24.rst``): the stage stamps
(``make stamps-status``) found synthesis to the detailed route fresh at
28f6b0c, since no input of those stages has changed since r24 built them, and
the ECO and final stages stale. The detailed router's database was put back as
``5_route.odb``, and r24's ECO files and logs moved out of the results, so
``make`` ran the ECO stage from its start, then the final stage, the whole
sign-off run, the own checks and the hand-off views.

Commit 28f6b0c changes the ECO stage in two ways against r24's last ECO at
d01359d:

- Clock-pin slew. Sign-off holds the registers' clock pins to 60 ps of slew
  at TT, and r24 had 2 of 13,126 at 60.3 ps. The ECO times SS and FF only; at
  r24's sign-off the clock pins with over 40 ps at TT had 1.15 to 1.44 times
  that slew at SS (median 1.29), so the ECO holds them to 68 ps at SS. Before
  its repairs it sizes up, one step at a time, the clock gate or buffer that
  drives a pin over that bar, and a pin over it after the ECO's route counts
  as a miss, which calls the second round. The clock tree stage gives each
  gated leaf an ICGx5 with up to 12 registers; the ladder goes on to the DC
  gates ICGx6p67DC and ICGx8DC (0.70 um\ :sup:`2` against 0.32).
- The second-round bar for SS setup falls from 7 to 1 ps, since the gap
  between the ECO's timing and sign-off's was 0.1 ps on r24 once the two
  extraction faults were mended (commits 8b76ead and d01359d). The repair
  still aims at 12 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis to the flow's detailed route
     - r24's (``runs/r24.rst``), fresh by the stamps
     - detailed route to zero violations; -23.1 ps setup at SS and -5.2 ps
       hold at FF on its extraction
   * - ECO round 1: repair
     - 13 min (07:07 to 07:20)
     - three ICGx5 gates sized to ICGx6p67DC; setup repair passes -23.1 to
       -7.0 to +4.2 ps at SS; 114 cells added (98 hold buffers), 232
       resized; 5.2 GB peak
   * - ECO round 1: route
     - 70 min (07:20 to 08:30)
     - first session stopped on DRT-1231 at
       ``tracker/queue_key[232]$_DFF_P_/SE`` (net ``net20542``, 24 min), as
       in r24's ECO at d01359d; the second routed to zero violations in
       seven passes (3,337, 245, 159, 11, 1, 1, 0; 45.3 min, 37.7 GB peak)
   * - ECO round 1: report
     - 4 min (to 08:34)
     - +1.8 ps setup at SS, +3.9 ps hold at FF, no slew or capacitance
       violation; clock-pin slew at SS up to 69.2 ps at
       ``tracker/entry_state[29].key[25]``, over the 68 ps bar, so round 2
       follows
   * - ECO round 2: repair
     - 9 min (08:34 to 08:43)
     - ``tracker/entry_state[29].key_gate/gate_leaf3`` sized on to ICGx8DC;
       setup repair gained nothing (+1.6 ps before and after); 6 cells
       added (4 hold buffers), 23 resized
   * - ECO round 2: route and report
     - 61 min (08:43 to 09:45)
     - one session, zero violations in six passes (320, 27, 9, 1, 1, 0; 55.7
       min, 38.4 GB peak); +1.7 ps setup at SS, +6.0 ps hold at FF, no slew
       or capacitance violation, clock-pin slew at SS up to 67.1 ps at
       ``tracker/entry_state[25].key[17]``
   * - final stage
     - 8 min (09:45 to 09:53)
     - fill, final database, extraction report and GDS

The ECO stage took 2 h 38 min, of which 24 minutes went to the route session
that DRT-1231 stopped. After round 1's route the three upsized gates' leaf
nets read up to 69.2 ps at SS where the repair had read 66.9: the wider DC
gates were legalized away from their old places, and their leaf nets were
routed anew. The second round's route took 56 minutes for 6 added cells and
23 resized ones, most of it in the first pass.

Whole sign-off run inside ``make signoff``
------------------------------------------

``signoff run signoff/llama_hou.toml`` from 09:53, with the clone's
``signoff/pending`` of commit 28f6b0c, 57 minutes beside the ``--record`` run
below:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 71 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  bench        16 of 16 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 241 s
   PASS  crossings    7 of 7 items passed, 261 s
   PASS  coverage     3 of 3 items passed, 265 s
   PASS  parasitics   3 of 3 items passed, 568 s
   PASS  electrical   13 of 13 items passed, 569 s
   FAIL  slack        35 of 36 items passed, 573 s
           fail setup/func/SS: -0.00144 ns (at least 0), mem_req_ready to tracker/mem_req_addr[26]$_DFFE_PP_/D; 3 of 28262 endpoints miss, by 0.003087 ns in all
   PASS  corners      11 of 11 items passed, 575 s
   PASS  lvs          7 of 7 items passed, 626 s
   PASS  macros       15 of 15 items passed, 751 s
   PASS  gatesim      24 of 24 items passed, 809 s
   PASS  power        4 of 4 items passed, 950 s
   PASS  ir           2 of 2 items passed, 1304 s
   PASS  drc          3 of 3 items passed, 1617 s
   PASS  mutants      2 of 2 items passed, 1649 s
   PASS  rtl          6 of 6 items passed, 1714 s
   PASS  routing      5 of 5 items passed, 1776 s
   PASS  exceptions   3 of 3 items passed, 3406 s
   PASS  constrained  19 of 19 items passed, 3407 s
   FAIL  clocks       16 of 18 items passed, 3407 s
           fail pending/slew/func/TT: nothing fails under the pending row llama_hou:clocks:slew/func/TT: remove the row
           fail pending/slew/shift/TT: nothing fails under the pending row llama_hou:clocks:slew/shift/TT: remove the row
   PASS  sdc          21 of 21 items passed, 3410 s
   PASS  goals        4 of 4 items passed, 0 s
   OPEN  record       26 of 27 items passed, 0 s
   SIGNOFF FAIL llama_hou (not signed off): 25 passed; failed: slack, clocks; open: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

(The ``N/A`` lines of lock, frozen, rebuilt, antenna, levels and faults are
left out above; lock had no locked copy to compare against in the clone.) Clocks fail only on the two stale clock-pin slew rows: the worst
clock pin at TT has 55.156 ps, 0 of 13,126 over 60 ps (r24: 60.308 ps on 2).
The record is open on wire length (938,216 um against release 1.1's 916,485),
under its pending row. Slack by mode and corner, worst path of each (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - -1.4 (``mem_req_ready`` to ``tracker/mem_req_addr[26]``; 3 endpoints)
     - +22.3
   * - func
     - TT
     - +119.1
     - +14.5
   * - func
     - FF
     - +174.2
     - +3.8 (``trav_data[408]`` to ``trav_in/head_data[408]``)
   * - shift
     - SS
     - +811.8
     - +22.3

Why the ECO read +1.7 ps where sign-off reads -1.4
--------------------------------------------------

The worst path is the same in the ECO's report and in sign-off's SS report:
``mem_req_ready`` through ``input657`` and eleven SLVT cells into
``tracker/mem_req_addr[26]``, with a capture clock of 1,380.4 ps in both. Its
data arrival differs by 3.1 ps (1,335.4 in the ECO, 1,338.5 in sign-off), and
all of it is in the input delay's reference: the constraints count the port
budgets from ``at_mean_arrival``, which takes the register whose clock arrival
is nearest the mean at every loaded corner at once (the largest distance over
the corners is the least). The ECO loads the slow and the fast corner in one
session and took ``alloc/free_map[267]`` (303.5 ps at SS). Sign-off times each
corner in a session of its own, so each corner takes its own register: at SS
``tracker/queue_invoke[888]`` (306.6 ps), at TT
``launch/queue_place[1].lane_packet[0][234]``, at FF
``tracker/lane_register[0].key_copy[2].key[2]``. Every path from an input is
therefore timed 3.1 ps more kindly at SS in the ECO than in sign-off on this
database. On r24 the two choices gave a gap of 0.1 ps, which the second-round
bar of 1 ps rested on. The ECO's setup repair also gained nothing on the
path in round 2 (+1.6 ps before and after): every cell on it but the capture
register is SLVT already.

The ``--record`` run
--------------------

``signoff run signoff/llama_hou.toml --record`` in its own folder from the
working copy at commit 28f6b0c, from 09:53 to 10:54 beside the run above. It
compared the lock (PASS) and wrote 25 figures to ``runs/signoff.csv``: among
them wire length 938,216 um, cell area 13,290.4 um\ :sup:`2`, setup -0.00144
ns, hold +0.003806 ns, power 87.85 mW and 90,681 synthesized cells. Its
verdict was SIGNOFF FAIL, on the setup miss and on the stale pending rows of
the clock-pin slew and the wire length, which commit 83b989c removes.

Own checks
----------

From ``make signoff``, on the final database:

- ``make check-floorplan``: PASS.
- ``make check-layout``: PASS, 94,773 standard cells placed (at most 98,980),
  SLVT 1.85% (1,758 cells), 8 scan chains with all 13,126 scan flops, signals
  on M2 to M7, 1,016 reserved M7 tracks obstructed.
- ``make compliance``: FAIL on the trunk layers, 154.877 um of clock trunk
  wire off M6 and M7 in 1,024 shapes, the same as r24's; 0 shapes on reserved
  M7 tracks; 0 padding violations (4,768 padded cells).
- ``make scan-shift``: PASS, every chain flushed in 3,806 shift cycles.
- ``make xcheck``: PASS.
- ``make clock-report CLOCK_STAGE=6_final``: PASS. ``core_clk`` insertion and
  skew at SS 345.4 ps and 76.8 ps (registers 71.2, macros 43.1), TT 291.2 and
  68.4, FF 263.5 and 69.6, against 350 and 80 ps; no macro clock behind a
  gate. The same as r24's to 0.1 ps: the four larger clock gates moved no
  figure of the tree.
- ``make handoff`` and ``make handoff-check``: the 18 files built from the
  final database and read back, HANDOFF CHECK PASS, 17 passed (every view with
  its 1,647 ports as in the RTL; 242 drivers without loads).

``make signoff`` ended at 11:41 with status 2, since the whole sign-off run
and ``make compliance`` fail, after 4 h 34 min: the ECO 2 h 38 min, the final
stage 8 minutes, the whole sign-off run 57 minutes, the own checks and views
51 minutes, the last two beside the ``--record`` and ``--release`` runs.

Release run
-----------

``signoff run signoff/llama_hou.toml --release`` in its own folder, from the
working copy at commit 83b989c (the recorded figures of the ``--record`` run,
and the pending list without the stale rows and with the setup row), with the
build folder of this run, from 10:54 to 11:48:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 67 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  bench        16 of 16 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  crossings    7 of 7 items passed, 183 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  parasitics   3 of 3 items passed, 378 s
   PASS  electrical   13 of 13 items passed, 381 s
   FAIL  slack        35 of 36 items passed, 389 s
           fail setup/func/SS: -0.00144 ns (at least 0), mem_req_ready to tracker/mem_req_addr[26]$_DFFE_PP_/D; 3 of 28262 endpoints miss, by 0.003087 ns in all [open: ...]
   PASS  corners      11 of 11 items passed, 397 s
   PASS  lvs          7 of 7 items passed, 535 s
   PASS  macros       15 of 15 items passed, 692 s
   PASS  power        4 of 4 items passed, 946 s
   PASS  gatesim      24 of 24 items passed, 972 s
   PASS  ir           2 of 2 items passed, 1312 s
   PASS  routing      5 of 5 items passed, 1587 s
   PASS  drc          3 of 3 items passed, 1685 s
   PASS  mutants      2 of 2 items passed, 1688 s
   PASS  rtl          6 of 6 items passed, 1799 s
   PASS  clocks       16 of 16 items passed, 3245 s
   PASS  constrained  19 of 19 items passed, 3245 s
   PASS  exceptions   3 of 3 items passed, 3246 s
   PASS  sdc          21 of 21 items passed, 3247 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF FAIL llama_hou (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

(The pending row's text after ``[open:`` and the ``N/A`` lines are cut
above.) Release 1.2 fails sign-off on one item: setup at SS, -1.4 ps on 3
endpoints, listed in ``signoff/pending`` with its cause. A release allows
nothing open, so the listed item fails it.

What is next
------------

- Take the ECO's port budgets as sign-off takes them: its setup figures and
  setup repair on the reference register chosen with the slow corner alone,
  and its hold on the one chosen with the fast corner alone, then repair the
  3 endpoints from ``mem_req_ready``. Their data path is SLVT already, so the
  repair needs buffering, restructuring or a later capture clock on
  ``tracker/mem_req_addr``, not sizing.
- Give the clock tree stage's gated leaves a gate that meets the clock-pin
  slew by itself, so that the ECO's sizing and its second round are not
  needed for it.
