r27: the trunk ECO stage
========================

Run r27 is ``make signoff NUM_CORES=12``, confined to 12 of the 15 cores, in
run r24's clone brought to commit a87c400, started at 19:37:52 UTC. The stage
stamps found synthesis to the ECO fresh: every stage up to the flow's detailed
route is r24's (``runs/r24.rst``), and the ECO stage's database is release run
r26's (``runs/r26_release.rst``). The new trunk ECO stage had not been built,
so ``make`` ran it on r26's ECO database, then the final stage, the whole
sign-off run, the own checks and the hand-off views.

The trunk wire that grew
------------------------

The project's compliance report found 154.877 um of clock trunk wire off M6
and M7 in 1,024 shapes on r24's detailed route and on the final databases of
r25 and r26, against 142.154 um in 1,043 shapes on release run r23's. One
net, ``clknet_1_1_0_clock_gate_branch_net``, had 18.979 um of it in 28
shapes. Its guides on r26's ECO database, as the global route stage of r24
left them, run below M6 between its pins:

.. list-table:: Guides of ``clknet_1_1_0_clock_gate_branch_net`` below M6 longer than one routing cell (0.57 um)
   :header-rows: 1

   * - layer
     - box (um)
     - pins inside
   * - M5
     - (231.99, 93.48) to (232.56, 100.89), 7.41 um
     - none
   * - M5
     - (200.64, 112.86) to (201.21, 121.41), 8.55 um
     - ``clkbuf_leaf_10_clock_gate_branch_net/A``
   * - M4
     - (231.99, 93.48) to (234.27, 94.05), 2.28 um
     - none
   * - M4
     - (230.85, 112.86) to (232.56, 113.43), 1.71 um
     - ``clkbuf_leaf_11_clock_gate_branch_net/A``

The global route stage cuts a trunk net's guides below M6 to the pins inside
them (``flow/trunk_guides.tcl``). It leaves a guide that holds no pin as it
is, and since commit 5d99303 it keeps a guide whole where the cut would split
the net's guides, which is what r24's first detailed route stopped on
(DRT-0218). Both cases hold here, and the detailed router laid the net's M4
and M5 stretches where its guides put them. The trunk ECO stage
(``flow/trunk_eco.tcl``, commit a87c400) replaces each guide of a trunk net
below M6 that holds no pin, or reaches past the cut to its pins, by an M6
and an M7 guide over the same box, and keeps only the cut to the pins below
M6. It stops with FLW-0969 if any trunk net's guides fall apart into more
groups than before. The nets whose guides change lose their wires and are
routed again in detail, with every other wire in place, then filled. On r26's
ECO database it lifted 11 guides of that one net, 2 of them cut to their pins;
no other trunk net has such a guide.

Before the run, the same stage script ran by hand on a copy of r26's ECO
database in a scratch folder on 8 threads (pin access 10 minutes, detailed
route 1 and then 0 violations in two passes, 35.9 GB peak, 55 minutes in
all), and its database gave the same compliance figure as r27's below.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis to the flow's detailed route
     - r24's (``runs/r24.rst``), fresh by the stamps
     - detailed route to zero violations
   * - ECO
     - r26's (``runs/r26_release.rst``), fresh by the stamps
     - two rounds; +10.3 ps setup at SS and +6.0 ps hold at FF in its last
       report
   * - trunk ECO
     - 42.4 min (19:37:52 to 20:20:17)
     - 11 guides of ``clknet_1_1_0_clock_gate_branch_net`` lifted; pin access
       6.3 min; detailed route 34.1 min, 1 violation after the first pass and
       0 after the second, 37.4 GB peak on 12 threads; 0 antenna violations;
       no DRT-1231 stop
   * - final stage
     - 8 min (20:20 to 20:28)
     - fill, final database, extraction report and GDS

Compliance report, before and after
-----------------------------------

``make compliance`` on r26's final database (before) and on r27's
(after). The shapes were also added up by the report's reason and by net,
from every listed shape, with a script of a few lines that is not part of the
project:

.. list-table::
   :header-rows: 1

   * - trunk wire off M6 and M7
     - r26 (before)
     - r27 (after)
   * - total
     - 154.877 um in 1,024 shapes
     - 137.978 um in 1,017 shapes
   * - a pin's stack with a piece longer than its layer's bound
     - 80.0 um
     - 71.1 um
   * - a piece that joins two or three pins below M6
     - 57.4 um
     - 57.5 um
   * - a piece that joins no pin
     - 14.5 um
     - 6.4 um
   * - beyond the reach of its pin
     - 2.9 um
     - 2.9 um
   * - on ``clknet_1_1_0_clock_gate_branch_net``
     - 18.979 um in 28 shapes
     - 2.080 um in 21 shapes
   * - all trunk wire on M4 and on M5, pin access included (the report's
       layer table)
     - 53.577 and 42.812 um
     - 51.411 and 27.896 um

The report's other rules pass on both: 0 shapes on reserved M7 tracks and 0
padding violations. The total is now below release 1.1's 142.154 um, but the
rule is still not met. The joins of two or three trunk pins below M6, 57.5 um
against r23's 46 um, are not mended. The detailed router's guide reader
turns each guide into the whole routing cells (0.57 um) that it touches, so
where two trunk pins lie in one routing cell or in neighbouring ones, no
guide keeps them apart below M6; whether every join is such a pair was not
counted. r23's database is not on this machine, so its joins were not
compared net by net.

The ``--record`` run
--------------------

``signoff run signoff/llama_hou.toml --record`` in its own folder, from the
working copy at commit a87c400 (whose ``runs/signoff.csv`` and pending list
are r26's), from 20:28 to 21:24 beside the run's whole sign-off run and own
checks and a CI dry run: SIGNOFF PASS, 28 passed (record not applicable while
recording). Slack by mode and corner, worst path of each (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +6.8 (``mem_req_ready`` to ``tracker/mem_req_addr[28]``; r26: +10.2)
     - +23.9
   * - func
     - TT
     - +128.3
     - +14.5
   * - func
     - FF
     - +184.5
     - +6.0 (``addr[0].slot/lookup_invoke[9]`` to
       ``tracker/queue_invoke[681]``; r26: +4.6)
   * - shift
     - SS
     - +811.8
     - +23.9

Setup at SS lost 3.4 ps on the same path. The port budgets count from the
register whose clock arrives nearest the mean, and the rerouted clock gate
branch net moved the mean: the reference register for ``mem_req_ready`` at
SS is now ``tracker/queue_invoke[675]`` where r26's was
``launch/packet_lane[0].invoke[3]``. The ECO's own timer was not run again
on this database. Clock-pin slew at TT is 55.475 ps at worst (r26: 55.476),
the port registers within 42.7 ps of the mean at FF (r26: 42.6, against
55.6), no slew, capacitance or fanout violation, static drop 1.955% (13.7 mV)
at 87.87 mW, wire length 938,242 um (r26: 938,241), 43,581 deck markers in
the classes that a stock block has (the same as r26), LVS clean and no router
violation. It wrote ``runs/signoff.csv`` (setup +0.006829 ns, hold +0.006002
ns, wire length 938,242 um, power 87.87 mW, the other figures as r26's);
commit 76c3010 commits it with the compliance row of the pending list.

Whole sign-off run inside ``make signoff``
------------------------------------------

``signoff run signoff/llama_hou.toml`` inside ``make signoff`` started at
20:28 and was killed by the kernel for want of memory at 20:40:43, after its
macros group (676 s), while the ``--record`` run and a CI dry run (its flow
steps on 3 cores) ran beside it. The kernel log:

.. code-block:: text

   Out of memory: Killed process 22582 (python3) total-vm:17107028kB, anon-rss:12223728kB, file-rss:16kB, shmem-rss:0kB, UID:0 pgtables:25088kB oom_score_adj:0

Its parasitics (SS, TT and FF SPEF) had been written at 20:29 and equal the ``--record`` run's but for the date line; ``make`` went on
with the own checks and the views, which read them. ``make signoff`` ended at
21:20:29 with status 2, since the sign-off run and ``make compliance`` failed.

The same command, ``signoff run signoff/llama_hou.toml`` in the clone at
commit a87c400 with its default folder, was run again by hand from 21:24 to
22:36, beside the release run below: SIGNOFF PASS, 28 passed, not
applicable: lock (no locked copy in the clone), frozen, antenna, rebuilt,
levels, faults. It read the same figures as the ``--record`` run, and its
record check passed against r26's ``runs/signoff.csv`` of that commit. The
hand-off views had been built from the killed run's parasitics, which equal
this run's but for the date line.

Own checks
----------

From ``make signoff``, on the final database:

- ``make check-floorplan``: PASS, 22 passed.
- ``make check-layout``: PASS, 94,797 standard cells placed (at most 98,980),
  SLVT 1.88% (1,783 cells).
- ``make compliance``: FAIL on the trunk layers, 137.978 um of clock trunk
  wire off M6 and M7 in 1,017 shapes (r26: 154.877 um in 1,024); 0 shapes on
  reserved M7 tracks; 0 padding violations (4,768 padded cells).
- ``make scan-shift``: PASS, every chain flushed in 3,806 shift cycles.
- ``make xcheck``: PASS.
- ``make clock-report CLOCK_STAGE=6_final``: PASS. ``core_clk`` insertion and
  skew at SS 345.4 ps and 76.8 ps (registers 71.2, macros 43.1), TT 291.2 and
  68.7, FF 263.5 and 69.9 (r26: TT 68.4, FF 69.6), against 350 and 80 ps; no
  macro clock behind a gate.
- ``make handoff`` and ``make handoff-check``: the 18 files built from the
  final database and read back, HANDOFF CHECK PASS, 17 passed.

``make signoff`` took 1 h 43 min (19:37:52 to 21:20:29): the trunk ECO 42
minutes, the final stage 8, then the sign-off run until it was killed, the own
checks and the views.

Release run
-----------

``signoff run signoff/llama_hou.toml --release`` in its own folder, from the
working copy at commit 76c3010 (the recorded figures of the ``--record`` run
and the new compliance row; this record and the README were being edited
beside it), with the build folder of this run, from 21:24 to 22:25, beside
the rerun of the whole sign-off run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  crossings    7 of 7 items passed, 186 s
   PASS  bench        16 of 16 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  lvs          7 of 7 items passed, 581 s
   PASS  electrical   13 of 13 items passed, 658 s
   PASS  parasitics   3 of 3 items passed, 665 s
   PASS  slack        36 of 36 items passed, 668 s
   PASS  corners      11 of 11 items passed, 669 s
   PASS  power        4 of 4 items passed, 713 s
   PASS  macros       15 of 15 items passed, 735 s
   PASS  gatesim      24 of 24 items passed, 1161 s
   PASS  ir           2 of 2 items passed, 1269 s
   PASS  routing      5 of 5 items passed, 1707 s
   PASS  drc          3 of 3 items passed, 2264 s
   PASS  mutants      2 of 2 items passed, 2291 s
   PASS  rtl          6 of 6 items passed, 2405 s
   PASS  exceptions   3 of 3 items passed, 3589 s
   PASS  constrained  19 of 19 items passed, 3589 s
   PASS  clocks       16 of 16 items passed, 3589 s
   PASS  sdc          21 of 21 items passed, 3592 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS llama_hou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(The ``N/A`` lines are left out above.) Release 1.4 passes the sign-off
command's release run, but the block is not signed off: the project's own
compliance report, which ``make signoff`` runs, fails the trunk layer rule
(137.978 um of clock trunk wire off M6 and M7), which the sign-off command
does not judge; it stays in ``signoff/pending`` and in the README's open
list.

The layout picture of the final database is ``runs/r27_final.png``.

What is next
------------

- The joins of two or three trunk pins below M6 (57.5 um): keep such pins
  out of one routing cell and its neighbours by placement, or straighten the
  routed stacks as a scripted stage with the router's DRC check after it.
- Move the guide lift into the global route stage for the next layout from
  the global route, so that the detailed route lays those nets on M6 and M7
  at once.
- Give the trunk ECO stage a timing report of its own, as the ECO's report
  session has.
