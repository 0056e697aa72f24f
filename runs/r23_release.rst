r23: release 1.1 run, nets held to 80 um
=========================================

Run r23 is one ``make signoff NUM_CORES=8`` from a fresh clone of commit
7507d41 with an empty build folder, started at 03:38:16 UTC. Its flow differs
from release candidate r22's (``runs/r22_release.rst``) in one place: both
design repairs of the global route stage keep each net's wire within 80 um of
its driver (``repair_design -max_wire_length 80``). The plan's Bank row
section gives the reason and the figures.

Why the limit
-------------

``scripts/slew_ratio.tcl`` and a per-net reading of r22's extracted detailed
route (the flow's database before the ECO, and the database after its first
ECO round) showed that every slew violator was a net of 120 um of routed wire
or more. After the first ECO round 28 pins on three nets were left:

.. code-block:: text

   addr\[1\].slot/net19024 fanout 11 driver addr\[1\].slot/place19025/Y BUFx10_ASAP7_75t_L (201.273,78.705) hpwl 120.51
      wire: M5 0.384 M4 21.81 M3 52.614 M2 85.86
   banks\[1\].bank/net15630 fanout 15 driver banks\[1\].bank/place15631/Y BUFx5_ASAP7_75t_L (68.145,88.425) hpwl 96.96
      wire: M3 48.414 M2 71.442 M4 25.188 M5 1.224
   net16599 fanout 2 driver place16600/Y BUFx5_ASAP7_75t_L (62.745,76.005) hpwl 141.294
      wire: M5 13.24 M6 62.496 M4 35.52 M3 26.667 M2 42.462 M7 3.296

The first two ran most of their length on M2 and M3, whose resistance per um
is about twice M4's and four times M6's in the platform's RC table, where the
global route's estimate had them higher. The ECO's design repair found these
nets (``RSZ-0034 Found 10 slew violations``) but buffered them from its own
estimate of the wire, so they still broke the limit once routed again.

Global route stage checked first
--------------------------------

The stage was run on r22's clock-tree database (byte for byte the same as
r23's ``4_cts.odb``, as the run later showed) with the new limit, 7 threads,
before r23 reached it:

.. code-block:: text

   [INFO RSZ-0037] Found 1576 long wires.
   [INFO RSZ-0038] Inserted 1981 buffers in 1576 nets.
   ...
   [INFO RSZ-0037] Found 680 long wires.
   [INFO RSZ-0038] Inserted 884 buffers in 796 nets.
   == after hold repair (end of the stage)
   worst slack max 0.26
   worst slack min 6.05
   Design area 26592 um^2 55% utilization.

No overflow after either route (r22: none either), setup +0.26 ps and hold
+6.05 ps at the end against r22's +0.10 and +5.60, and 400 um\ :sup:`2` more
cells. The first route read -91.34 ps of setup (r22: -61.13), which the
stage's setup repair took back.

Trunk: pre-routed access probe
------------------------------

With r23 running, ``scripts/trunk_route_probe.tcl`` gained ``PROBE_STACKS=1``:
before the route, each trunk pin gets a via stack from its M1 shape to M6 as
part of its net's wire, over an M5 and an M6 track clear of the straps, with
the jogs that the track grids need (M3 and M5 tracks never line up, so each
stack has a short M4 jog). On r22's ``5_1_grt.odb`` (guides already cut), with
only the trunk nets kept, 3 threads:

.. code-block:: text

   [INFO FLW-0944] Stacks laid on 545 trunk pins, 14 pins without a clear M5/M6 track pair.
   [INFO DRT-0199]   Number of violations = 2034.
   Viol/Layer          M2     M3     M4     M5     M6
   Metal Spacing        0      0      0     25      0
   Min Area           282    140    533    526    528
   Total wire length = 27 um.
   Total wire length on LAYER M6 = 0 um.
   Total wire length on LAYER M7 = 0 um.

The detailed router took each net with a wire as already routed: it laid no
M6 or M7 wire on any trunk net, and worked only on the stacks' own minimum
area violations (a stack's pads are smaller than each layer's minimum area,
which is why the compliance report's bound per layer is at least the
minimum-area length). The probe was stopped at the start of its second pass,
with 18 GB in use, before r23's detailed route needed the memory. The same
probe without stacks was stopped too. So stacks laid as ordinary wiring are
not a way to steer this router. Laying them as the nets' special wiring (which
the router treats as fixed shapes of the net), or straightening the routed
stacks as a scripted stage, stays untried.

Through the detailed route
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
     - figures
   * - synthesis
     - 3.6 min, to 03:41:50
     - as r22
   * - floorplan
     - 2.1 min
     - as r22
   * - global placement
     - 8.3 min
     - as r22
   * - rest of placement
     - 4.6 min, to 03:56:52
     - as r22
   * - clock tree
     - 8.9 min, to 04:05:47
     - ``4_cts.odb`` byte for byte r22's
   * - global route stage
     - 28.2 min, to 04:33:59
     - the figures above (``5_1_grt.odb`` byte for byte the same as the
       check's, run at 7 threads)
   * - detailed route and fill
     - 95.8 min, to 06:09:52, peak 36.7 GB
     - 35,438, 5,909, 4,595, 355, 81, 33, 18, 2, 1, 1, 1 and 0 violations
       in 12 passes (r22: 6 passes, 78 minutes)

The detailed route took twice r22's passes on a last few violations, and
about 18 minutes longer.

Slew before the ECO
-------------------

The ECO's first reading of the extracted detailed route:

.. code-block:: text

   [INFO FLW-0905] detailed route, slow: setup WNS -32.2 ps, TNS -0.66 ns; hold worst 17.1 ps, TNS 0.00 ns.
   [INFO FLW-0905] detailed route, fast: setup WNS 179.4 ps, TNS 0.00 ns; hold worst -2.5 ps, TNS -0.00 ns.
   [INFO FLW-0906] detailed route: 56 setup and 3 hold endpoints miss.
   [INFO FLW-0916] detailed route: 0 slew and 0 capacitance violations.

No slew or capacitance violation is left for the ECO (r22: 31, r15: 64).
Setup at SS reads 20 ps worse than r22's at the same point (-32.2 against
-12.0 ps) and hold at FF 20 ps better (-2.5 against -22.4 ps).

ECO, first round
----------------

The repair session (4.3 minutes, to 06:14:11) resized 36 cells by threshold
voltage and size and added 68 hold buffers:

.. code-block:: text

   [INFO FLW-0909] 68 cells added (66 of them in the bulk hold rounds), 35 resized, 0 removed.
   [INFO FLW-0909] 0 nets lose their wires.
   [INFO FLW-0905] ECO repair, not yet routed, slow: setup WNS 5.6 ps, TNS 0.00 ns; hold worst 24.2 ps, TNS 0.00 ns.
   [INFO FLW-0905] ECO repair, not yet routed, fast: setup WNS 179.4 ps, TNS 0.00 ns; hold worst 6.0 ps, TNS 0.00 ns.
   [INFO FLW-0916] ECO repair, not yet routed: 0 slew and 0 capacitance violations.

"0 nets lose their wires" is the stage's count of changed nets that still had
wires when it looked; a session on ``5_eco_unrouted.odb`` found 243 signal
nets without wires besides the 192 unread ``mem_rsp_data`` inputs, which the
route session routes. Which step took their wires off first, and whether every
changed net is among them, was not traced here (r22's first round counted
1,072); the sign-off run's LVS reads every connection of the final layout.

The route session stopped on DRT-1231 after about 18 minutes, on the same pin
as r22's (``cfg/hit_base_low[24]$_DFF_P_/SE``; its net ``net21080`` lost its
wires), and the second session routed to zero violations in 7 passes (1,125,
97, 87, 2, 1, 1, 0; 41.3 minutes, 36.9 GB peak). The report, at 07:24:

.. code-block:: text

   ECO routed                     slow              -4.3           -0.01              24.2            0.00
   ECO routed                     fast             179.5            0.00               6.0            0.00
   ECO routed: 2 setup and 0 hold endpoints miss; 0 slew and 0 capacitance violations
   The routed ECO still misses, so round 2 follows.

.. list-table:: First ECO round against r22's
   :header-rows: 1

   * - figure
     - r22
     - r23
   * - slew violations on the flow's detailed route
     - 31
     - 0
   * - setup at SS on the flow's detailed route
     - -12.0 ps
     - -32.2 ps (56 endpoints)
   * - hold at FF on the flow's detailed route
     - -22.4 ps (400 endpoints)
     - -2.5 ps (3 endpoints)
   * - cells the first round added
     - 1,104
     - 68
   * - after the first round: setup at SS, hold at FF
     - -4.7 ps, +3.2 ps
     - -4.3 ps, +6.0 ps
   * - after the first round: slew violations
     - 28
     - 0

ECO, second round
-----------------

The second round (07:24 to about 08:01) resized 5 cells by threshold voltage
and added none; its route session had no DRT-1231 and routed to zero
violations in 5 passes (126, 1, 1, 0; 30.7 minutes, 36.3 GB peak):

.. code-block:: text

   ECO routed                     slow               2.9            0.00              24.2            0.00
   ECO routed                     fast             179.5            0.00               6.0            0.00
   ECO routed: 0 setup and 0 hold endpoints miss; 0 slew and 0 capacitance violations

Final stage and trunk wire
--------------------------

The final stage wrote ``6_final.odb`` at 08:01 and the GDS at 08:06. The
compliance report on ``6_final.odb`` (the project's own check, read here
with every shape listed):

.. code-block:: text

   clock trunk wires off M6 and M7             142.154 um         0  FAIL
   shapes on reserved M7 tracks                         0         0  PASS
   padding violations                                   0         0  PASS
   1968 shapes below M6 are pin access. Of the 1043 that are not, 386 (31.603 um) lie inside the outline of a connected cell.

.. list-table:: The 1,043 shapes by the report's reason (r23's final database)
   :header-rows: 1

   * - reason
     - shapes
     - um
   * - a pin's stack with a piece longer than its layer's bound (M4 and M5,
       0.083 um)
     - 322
     - 56.724
   * - the same on M3 (0.055 um)
     - 170
     - 16.728
   * - the same on M2 (0.046 um)
     - 24
     - 1.656
   * - beyond the reach of its pin
     - 259
     - 2.921
   * - a piece that joins two or three pins below M6 (buffer to buffer,
       buffer to dummy load, delay buffer to delay buffer)
     - 234
     - 46.061
   * - a piece that joins no pin
     - 34
     - 18.064

Against r22's flow before its ECO (136.330 um in 1,078 shapes) the ECO's two
rounds added about 6 um. 78 um (55%) is in the stacks at the pins, 46 um
(32%) in joins between neighbouring trunk cells and 18 um in pieces that join
no pin; the trunk layer rule is not met.

Whole sign-off run
------------------

``make signoff`` ran the whole sign-off run on the final database (08:06 to
08:34) with the ``signoff/pending`` of commit 7507d41, which still held the
slew row:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 352 s
         fail pending/slew/*: nothing fails under the pending row llama_hou:electrical:slew/*: remove the row
   FAIL  slack        35 of 36 items passed, 358 s
         fail setup/func/SS: -0.004108 ns (at least 0), mem_req_ready to tracker/mem_req_addr[39]$_DFFE_PP_/D; 8 of 28262 endpoints miss, by 0.01121 ns in all
   PASS  lvs          7 of 7 items passed, 361 s
   PASS  ir           2 of 2 items passed, 823 s
   PASS  routing      5 of 5 items passed, 1075 s
   PASS  drc          3 of 3 items passed, 1330 s
   PASS  clocks       16 of 16 items passed, 1679 s
   FAIL  record       26 of 27 items passed, 0 s
         fail cell_area_um2: 13364, recorded as 12738 (within 255)
   SIGNOFF FAIL llama_hou (not signed off): 25 passed; failed: slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Slew is met: the electrical group fails only on the slew row, under which
nothing fails any more, and the row is removed. Setup misses at SS in
functional mode by 4.1 ps on 8 endpoints, all from the input ``mem_req_ready``
into the tracker's ``mem_req_addr`` registers, where the ECO's own extraction
read +2.9 ps after its second round; it is listed in ``signoff/pending``.
Hold +5.8 ps at FF, +12.9 at TT, +23.7 at SS; setup +112.7 ps at TT and
+170.1 at FF; shift mode +791.4 ps at SS. Static drop 1.95% (13.7 mV) at 87.6
mW, DRC clean outside the stock classes (44,463 markers in them), LVS clean,
clock pin slew 57.3 ps, 95,590 placed cells. The record check failed on cell
area (13,364 against r15's 12,738 um2, the wire limit's buffers), and
``runs/signoff.csv`` was recorded from r23 by ``signoff run --record`` in a run
of its own (SIGNOFF FAIL on slack and the slew row, record not compared).

Own checks and views
--------------------

.. code-block:: text

   corner SS: core_clk insertion 329.7 ps, skew 45.4 ps (registers 45.4, macros 19.5), macro gate faults 0, reg_clk insertion 77.1 ps, skew 4.5 ps, PASS
   corner TT: core_clk insertion 268.0 ps, skew 39.4 ps (registers 39.4, macros 17.4), macro gate faults 0, reg_clk insertion 59.2 ps, skew 4.5 ps, PASS
   corner FF: core_clk insertion 237.0 ps, skew 38.7 ps (registers 38.7, macros 16.3), macro gate faults 0, reg_clk insertion 50.2 ps, skew 4.8 ps, PASS
   PASS SLVT share: 1384 of 95590 standard cells, 1.45%, limit 28%
   PASS placed cells: 95590 standard cells placed, planned 89982 with 10% for repair, at most 98980
   scan-shift: PASS
   xcheck: PASS
   FAIL clock trunk layers: 1043 shapes off M6 and M7
   HANDOFF CHECK PASS: 17 passed, 0 failed

``make signoff`` ended at 09:02:14, 5 h 24 min after it started, with exit
status 2 from the sign-off verdict and the compliance failure.

Release verdict
---------------

``signoff run signoff/llama_hou.toml --release`` ran once on r23's results
(09:38 to 10:11, 8 jobs), with ``signoff/pending`` and ``runs/signoff.csv`` of
commit 8e657db:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 574 s
   FAIL  slack        35 of 36 items passed, 580 s
         fail setup/func/SS: -0.004108 ns (at least 0), mem_req_ready to tracker/mem_req_addr[39]$_DFFE_PP_/D; 8 of 28262 endpoints miss, by 0.01121 ns in all [open: ...]
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF FAIL llama_hou (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release fails on the setup item alone (a release allows nothing open);
slew, which failed release 1.0, passes. The compliance report's trunk layer
rule, the project's own check, is not met either.
