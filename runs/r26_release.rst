r26: the ECO on sign-off's port budget references, with useful skew
===================================================================

Run r26 is ``make signoff NUM_CORES=12``, confined to 12 of the 15 cores, in
run r24's clone brought to commit 004b179, started at 12:40 UTC. As in release
run r25 (``runs/r25_release.rst``), every stage up to the flow's detailed route
is r24's: the stage stamps found synthesis to the detailed route fresh and the
ECO and final stages stale. The detailed router's database was put back as
``5_route.odb`` and r25's ECO files moved out of the results, so ``make`` ran
the ECO stage from its start on the same database as r25, then the final
stage, the whole sign-off run, the own checks and the hand-off views.

Commit 004b179 changes the ECO stage in two ways against r25's at 28f6b0c:

- Port budgets as sign-off counts them. The constraints take the port budgets
  from ``at_mean_arrival``, the register whose clock arrives nearest the mean
  at every loaded corner at once. Sign-off times each corner in a session of
  its own; the ECO loads the slow and the fast corner together. On r25 the
  ECO therefore counted the input budgets from a register 3.1 ps earlier at
  SS than sign-off's, and read +1.7 ps where sign-off read -1.4. The ECO now
  reads a copy of the SDC (``5_eco_func.sdc`` in the reports) whose maximum
  port delays count from the register nearest the mean at SS alone, and whose
  minimum port delays are shifted by how much later the register nearest the
  mean at FF alone is clocked there, since OpenSTA keeps one reference pin
  for both. Read on r25's final database with sign-off's SS and FF
  parasitics, in a session of its own, this gave -1.44 ps of setup at SS, as
  sign-off did, and +4.4 ps of hold at FF against sign-off's +3.8.
- Useful skew. The three short endpoints of r25 run from ``mem_req_ready``
  through 13 SLVT cells into ``tracker/mem_req_addr``, so sizing gains nothing
  on them, while those registers' own paths (to the ``mem_req_addr`` outputs)
  have over 200 ps of slack and their clock arrives 37 ps before the
  reference register's. After the setup repair, each register endpoint under
  8 ps at SS whose own paths keep 20 ps after the shortfall gets a buffer
  ahead of its clock pin (BUFx2 for up to four pins on one clock net), up to
  three passes, and the hold repair follows. In the session on r25's final
  database two passes put 5 BUFx2 ahead of 8 registers and took setup at SS
  from -1.4 to +6.2 ps.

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
       hold at FF on its extraction, with the new references
   * - ECO round 1: repair
     - 12 min (12:40 to 12:52)
     - references ``invoke/beat_index_word[116]`` at SS, FF's register 3.9
       ps earlier at FF; three ICGx5 gates sized to ICGx6p67DC (74.8 to 66.9
       ps at SS); setup repair passes -23.1 to -7.8 to +3.4 ps at SS; useful
       skew in two passes, 5 BUFx2 ahead of 7 registers of
       ``tracker/mem_req_addr`` (``[48]``, ``[57]``, ``[41]``, ``[12]``,
       ``[50]``, ``[26]``, ``[25]``), +3.4 to +7.9 to +8.2 ps; 119 hold
       buffers; 141 cells added, 242 resized; 5.2 GB peak
   * - ECO round 1: route
     - 74 min (12:52 to 14:06)
     - first session stopped on DRT-1231 at
       ``tracker/queue_key[232]$_DFF_P_/SE`` (net ``net20542``, 27 min), as
       in r24 and r25; the second routed to zero violations in seven passes
       (3,865, 301, 167, 11, 1, 1, 0; 46 min, 37.6 GB peak)
   * - ECO round 1: report
     - 4 min (to 14:10)
     - +3.9 ps setup at SS, +5.6 ps hold at FF, no slew or capacitance
       violation; clock-pin slew at SS up to 71.0 ps at
       ``tracker/entry_state[29].key[25]``, over the 68 ps bar, so round 2
       follows
   * - ECO round 2: repair
     - 9 min (14:10 to 14:19)
     - ``tracker/entry_state[29].key_gate/gate_leaf3`` sized on to ICGx8DC;
       setup repair +3.9 to +7.3 to +9.2 ps; no register under the skew
       target; 3 cells added (1 hold buffer), 41 resized
   * - ECO round 2: route and report
     - 47 min (14:19 to 15:06)
     - one session, zero violations in four passes (615, 43, 27, 0; 41.1
       min, 37.9 GB peak); +10.3 ps setup at SS, +6.0 ps hold at FF, no slew
       or capacitance violation, clock-pin slew at SS up to 66.8 ps at
       ``tracker/entry_state[25].key[17]``
   * - final stage
     - 9 min (15:06 to 15:15)
     - fill, final database, extraction report and GDS

The ECO stage took 2 h 26 min (r25: 2 h 38 min), of which 27 minutes went to
the route session that DRT-1231 stopped. As in r25, the second round ran only
for the clock-pin slew bar: the DC gates of round 1 were legalized away from
their old places, and their leaf nets, routed anew, read up to 71.0 ps at SS
where the repair had read 66.9.

Whole sign-off run inside ``make signoff``
------------------------------------------

``signoff run signoff/llama_hou.toml`` from 15:15, with the clone's
``signoff/pending`` of commit 004b179 (which still held the setup row), 60
minutes beside the ``--record`` run below:

.. code-block:: text

   PASS  size         2 of 2 items passed, 78 s
   PASS  placement    4 of 4 items passed, 88 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  grid         7 of 7 items passed, 142 s
   PASS  bench        16 of 16 items passed, 168 s
   PASS  crossings    7 of 7 items passed, 265 s
   PASS  equiv        6 of 6 items passed, 311 s
   PASS  coverage     3 of 3 items passed, 349 s
   PASS  macros       15 of 15 items passed, 671 s
   PASS  gatesim      24 of 24 items passed, 678 s
   PASS  lvs          7 of 7 items passed, 778 s
   PASS  parasitics   3 of 3 items passed, 844 s
   PASS  electrical   13 of 13 items passed, 844 s
   FAIL  slack        36 of 37 items passed, 848 s
           fail pending/setup/func/SS: nothing fails under the pending row llama_hou:slack:setup/func/SS: remove the row
   PASS  corners      11 of 11 items passed, 849 s
   PASS  power        4 of 4 items passed, 974 s
   PASS  ir           2 of 2 items passed, 1331 s
   PASS  mutants      2 of 2 items passed, 1797 s
   PASS  drc          3 of 3 items passed, 1820 s
   PASS  routing      5 of 5 items passed, 1876 s
   PASS  rtl          6 of 6 items passed, 1899 s
   PASS  clocks       16 of 16 items passed, 3577 s
   PASS  constrained  19 of 19 items passed, 3577 s
   PASS  exceptions   3 of 3 items passed, 3577 s
   PASS  sdc          21 of 21 items passed, 3579 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF FAIL llama_hou (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

(The ``N/A`` lines of lock, frozen, antenna, rebuilt, levels and faults are
left out above; lock had no locked copy to compare against in the clone.) Slack fails only on the stale setup row: every setup and hold item
passes. Slack by mode and corner, worst path of each (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +10.2 (``mem_req_ready`` to ``tracker/mem_req_addr[28]``, a register
       that the ECO did not skew)
     - +23.0
   * - func
     - TT
     - +128.3
     - +14.5
   * - func
     - FF
     - +182.7
     - +4.6 (``trav_data[322]`` to ``trav_in/spare_data[322]``)
   * - shift
     - SS
     - +811.8
     - +23.0

The ECO's last report read +10.3 ps at SS, 0.1 ps from sign-off's; on r25
the two read +1.7 and -1.4. At FF the ECO read +6.0 ps of hold where sign-off
reads +4.6 ps, on an input path: the minimum port delays' shift counts from
the two registers' mean of early and late arrival, and the report session
reads the constraints that its repair session wrote, with the registers that
were nearest the mean before that round's edits. The 6 ps hold margin covers
the 1.4 ps. Clock-pin slew at TT is 55.476 ps at worst (r25: 55.156), the
port registers within 42.6 ps of the mean at FF, static drop 1.955% (13.7 mV)
at 87.87 mW, wire length 938,241 um (r25: 938,216), 43,581 deck markers in
the classes that a stock block has, and no router violation.

The ``--record`` run
--------------------

``signoff run signoff/llama_hou.toml --record`` in its own folder from the
working copy at commit 004b179 with the setup row taken out of the pending
list, from 15:17 to 16:15 beside the run above: SIGNOFF PASS, 28 passed
(record not applicable while recording). It wrote ``runs/signoff.csv``:
setup +0.010217 ns, hold +0.004624 ns, wire length 938,241 um, cell area
13,292.7 um\ :sup:`2`, power 87.87 mW, with the other figures unchanged from
r25's record. Commit 3076469 commits it with the pending list.

Own checks
----------

From ``make signoff``, on the final database:

- ``make check-floorplan``: PASS.
- ``make check-layout``: PASS, 94,797 standard cells placed (at most 98,980),
  SLVT 1.88% (1,783 cells), 8 scan chains with all 13,126 scan flops, signals
  on M2 to M7, 1,016 reserved M7 tracks obstructed.
- ``make compliance``: FAIL on the trunk layers, 154.877 um of clock trunk
  wire off M6 and M7 in 1,024 shapes, the same as r25's and r24's; 0 shapes
  on reserved M7 tracks; 0 padding violations (4,768 padded cells).
- ``make scan-shift``: PASS, every chain flushed in 3,806 shift cycles.
- ``make xcheck``: PASS.
- ``make clock-report CLOCK_STAGE=6_final``: PASS. ``core_clk`` insertion and
  skew at SS 345.4 ps and 76.8 ps (registers 71.2, macros 43.1), TT 291.2 and
  68.4, FF 263.5 and 69.6, against 350 and 80 ps; no macro clock behind a
  gate. The same as r25's to 0.1 ps, so the seven later-clocked registers
  set neither end of the spread.
- ``make handoff`` and ``make handoff-check``: the 18 files built from the
  final database and read back, HANDOFF CHECK PASS, 17 passed (every view with
  its 1,647 ports as in the RTL; 242 drivers without loads).

``make signoff`` ended at 16:58 with status 2, since the whole sign-off run
(on its stale pending row) and ``make compliance`` fail, after 4 h 18 min: the
ECO 2 h 26 min, the final stage 9 minutes, the whole sign-off run 60 minutes,
the own checks and views 43 minutes, the last two beside the ``--record`` and
``--release`` runs.

Release run
-----------

``signoff run signoff/llama_hou.toml --release`` in its own folder, from the
working copy at commit 3076469 (the recorded figures of the ``--record`` run,
and the pending list without the setup row), with the build folder of this
run, from 16:23 to 17:18, beside the own checks and views and a CI dry run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  grid         7 of 7 items passed, 113 s
   PASS  bench        16 of 16 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  crossings    7 of 7 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 283 s
   PASS  parasitics   3 of 3 items passed, 422 s
   PASS  electrical   13 of 13 items passed, 422 s
   PASS  slack        36 of 36 items passed, 431 s
   PASS  corners      11 of 11 items passed, 434 s
   PASS  lvs          7 of 7 items passed, 522 s
   PASS  power        4 of 4 items passed, 1057 s
   PASS  macros       15 of 15 items passed, 1073 s
   PASS  ir           2 of 2 items passed, 1424 s
   PASS  gatesim      24 of 24 items passed, 1495 s
   PASS  routing      5 of 5 items passed, 1691 s
   PASS  drc          3 of 3 items passed, 2304 s
   PASS  mutants      2 of 2 items passed, 2358 s
   PASS  rtl          6 of 6 items passed, 2494 s
   PASS  exceptions   3 of 3 items passed, 3276 s
   PASS  clocks       16 of 16 items passed, 3276 s
   PASS  constrained  19 of 19 items passed, 3277 s
   PASS  sdc          21 of 21 items passed, 3278 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS llama_hou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(The ``N/A`` lines are left out above.) Release 1.3 passes the sign-off
command's release run, but the block is not signed off: the project's own
compliance report, which ``make signoff`` runs, fails the trunk layer rule
(154.877 um of clock trunk wire off M6 and M7), which the sign-off command
does not judge; it stays in ``signoff/pending`` and in the README's open list.

A CI dry run (``bash .ci/run``) on a fresh clone of commit 3076469 with an
empty home, confined to 3 cores beside the runs above, passed 8 of 8 steps in
24.8 minutes.

What is next
------------

- Have the ECO's useful skew check sign-off's bar on port registers (a clock
  within 55.6 ps of the mean) before it delays one; on r26 the worst port
  register stays at 42.6 ps at FF, but the step does not look.
- Give the clock tree stage's gated leaves a gate that meets the clock-pin
  slew by itself, so that the ECO's sizing and its second round are not
  needed for it.
- Trace DRT-1231 at ``tracker/queue_key[232]$_DFF_P_/SE``, which costs each
  first ECO round about 25 minutes.
- The trunk layer rule.
