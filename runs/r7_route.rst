r7: the frozen RTL routed to GDS
================================

Run r7 takes run r6's clock-tree database (the frozen RTL, commit 5ae9d71's
RTL with r6's macro clock buffers) through the project's own global route
stage (``flow/global_route.tcl``), the flow's detailed route and its final
stage, to a GDS and the first whole sign-off run.

Global route
------------

Two causes kept r4 to r6 from a global route. The router's layer adjustment
of 25% was applied to every layer, so M6, the only horizontal layer over the
macros, lost a quarter of its tracks where the overflow stood (170 of 242 in
r6, at 32% usage). The adjustment leaves room for pin access, which only the
low layers need, so M5 now keeps 15% and M6 and M7 keep 5%. The second cause
was ``scan_en``, which the functional constraints hold at 0 until global
routing and which therefore reached the router unbuffered with 14,446 pins.
With it in place the congestion rounds slowed from about a minute to over
seven minutes each, and the first attempt was stopped in round 6 with a single
overflow left. The stage now buffers ``scan_en`` before routing (1,143 buffers)
and stops after five rounds.

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net21192
   M4             1043445        311575           29.86%             1 /  0 / 27
   M6             1103919        296938           26.90%             1 /  0 / 53
   Total          6643490       2570228           38.69%             3 /  0 / 81
   [INFO GRT-0303] Global routing runtime = 00:09:38

The router's other engine (``global_route -use_cugr``, through
``make grt-trial GRT_ARGS=-use_cugr``) took 55 s and left 38,286 overflows,
so it was not used. ``net21192`` is the second half of the core clock trunk,
from the repair buffer that the clock-tree stage put on the trunk to the
branch buffer at the die centre. The global router routed it without its
double-width rule, while the database keeps the rule for the detailed router.

Timing repair at global route
-----------------------------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - cells added
   * - after global route
     - -140.1
     - -47.6
     - -78.2
     - 1,143 (``scan_en``)
   * - repair_design (slew on 192 nets)
     - -106.9
     -
     -
     - 378
   * - setup repair, worst tenth of 1,058 endpoints
     - +0.2
     - 0.0
     - -78.2
     - 158, and 563 resized (516 by threshold voltage)

Setup repair on global-route parasitics met setup everywhere. Hold repair did
not finish. ``repair_timing -hold`` found 5,021 endpoints within its 10 ps
margin and handled about 35 a minute, so it would have taken over two hours,
and it was stopped. Of the 2,790 endpoints that miss hold with no margin,
2,089 are scan-in pins, the short links between neighbouring flops of a chain
that the clock reaches in the wrong order. The stage now puts one buffer in
bulk on every register pin within the margin in each round, and leaves macro
pins to ``repair_timing``. A first version of that step chose its pins on
placement estimates, which put the clock arrivals further apart than the
global route does, and inserted 13,422 buffers for 4,578 scan-in pins before
it was stopped. With global-route parasitics, ``insert_buffer`` stopped with a
floating-point exception in the placer:

.. code-block:: text

   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
    3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

The step now places the buffers on placement estimates and legalizes them
together. To reach a routed database in this run, the detailed route was
started from the database after setup repair, with hold not repaired. The
step itself was then started on a copy of that database: its global route had
no overflow, its first round found 3,781 register pins within 5 ps, and it was
still inserting buffers 20 minutes later when it was stopped to leave the
machine to the sign-off run. It has not run to its end.

Detailed route
--------------

The flow's detailed route first ran on 10 threads with a limit of 30
iterations. Its first pass ended with 46,712 violations after 43 minutes and
a peak of 39 GB, and the second pass was at 60% after another 30 minutes, so
the whole route would have taken three hours or more. It was stopped, and the
route was made again with the limit set to 1 on make's command line
(``DETAILED_ROUTE_END_ITERATION=1``, 12 threads), which ran the first pass and
one optimization pass. ``flow/config.mk`` keeps the limit of 30 for later
runs.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 46712.
   [INFO DRT-0199]   Number of violations = 9429.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Metal Spacing      139    181      0   1523      0    114      0     16      0      2      0
   Short                0    496     23    471      3    162      2     17      0      2      0
   eolKeepOut           0   2856      0    840      0    564      0     81      0      6      0
   [INFO DRT-0267] cpu time = 15:57:05, elapsed time = 01:25:34, memory = 37448.85 (MB), peak = 43466.68 (MB)
   Total wire length = 1490392 um.
   Total number of vias = 1346441.

Most of the 9,429 violations are on M2 and M3, spread over the standard-cell
area, as left by a route stopped after its second pass. Fill, the final
database and the GDS followed with the flow's own steps. The flow's final
report read a static drop of 2.97% (18.7 mV) with its own sources.

Own checks on the routed database
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-layout``
     - PASS: 98,008 standard cells (ceiling 100,000), SLVT 816 of them (0.83%)
   * - ``make compliance``
     - FAIL: 118.4 um of clock trunk wire off M6 and M7 in 841 shapes (2,960 um
       on M6 and M7), none on a reserved M7 track, no padding violation
   * - ``make scan-shift`` on the final netlist
     - PASS: all eight chains flushed (4,102 shift cycles in Icarus, 283 s)
   * - ``make clock-report CLOCK_STAGE=6_final``, extracted
     - FAIL: insertion and skew over registers and macro pins SS 498.5 and
       161.0 ps (registers alone 161.0, macros 91.4), TT 400.3 and 138.2 ps,
       FF 350.1 and 131.4 ps; no macro clock pin behind a gate. Counted with
       the clock gate inputs as sinks, as the report first did, the skew was
       195.1, 163.3 and 151.0 ps

The trunk shapes off M6 and M7 are mostly the detailed router's access to
the pins of the H-tree's buffers: 598 wires on M2 to M5 that leave a buffer's
outline before they climb, all but 13 under 1 um, and the longest 4.6 um on
M4. The compliance report counts only a via stack inside a cell's outline as
pin access, so these count against the rule. Global routing kept these nets
on M6 and M7, and the detailed router has no such layer rule.

Whole sign-off run
------------------

``signoff run signoff/llama_hou.toml -D results=... --record -j 6`` on the
final database and GDS of r7, from a clean checkout of commit 0dce6ea. It
ended after 2 hours 9 minutes with SIGNOFF FAIL, and wrote
``runs/signoff.csv``. Its constraint audit goes through the 1,447 ports one
at a time in each mode, which took about two hours, and the checks clocks,
sdc, constrained and exceptions wait for it. A first run, on commit 852842f's
configuration, was stopped when the audit had not ended after an hour. The
lines below are the tool's own; every item that fails stands in
``signoff/pending``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 101 s
   PASS  placement    4 of 4 items passed, 102 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  grid         7 of 7 items passed, 174 s
   PASS  crossings    7 of 7 items passed, 308 s
   PASS  equiv        6 of 6 items passed, 313 s
   PASS  bench        15 of 15 items passed, 727 s
   PASS  coverage     3 of 3 items passed, 750 s
   OPEN  lvs          6 of 7 items passed, 756 s
           fail shorts: 553 shorts: VDD to VSS to addr[0].slot/_2245_ to addr[0].slot/_2246_, ...
   PASS  power        4 of 4 items passed, 1282 s
   PASS  parasitics   3 of 3 items passed, 1489 s
   OPEN  electrical   6 of 13 items passed, 1489 s
           fail slew/func/SS: 1752 pins over; worst tracker/_72771_/B 0.4349 ns (at most 0.32), ...
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[4], scan_in[7]
   OPEN  slack        29 of 36 items passed, 1494 s
           fail setup/func/SS: -0.079299 ns (at least 0), banks[1].bank/read_hit$_DFFE_PP_/QN to shader/shader_rsp_data[35]$_DFFE_PP_/D; 725 of 30188 endpoints miss, by 17.15 ns in all
           fail hold/func/FF: -0.091371 ns (at least 0), addr[0].slot/second_sum[36]$_DFF_P_/QN to addr[0].slot/lookup_key[10]$_DFF_P_/SI; 2739 of 30189 endpoints miss, by 54.68 ns in all
   PASS  corners      11 of 11 items passed, 1494 s
   PASS  macros       15 of 15 items passed, 1922 s
   PASS  ir           2 of 2 items passed, 2006 s
   PASS  gatesim      22 of 22 items passed, 3251 s
   OPEN  routing      3 of 33 items passed, 3494 s
           fail rules/Lef58EolKeepOut/M2: 2856 in .../routing/violations.txt: ...
   OPEN  drc          3 of 12 items passed, 4606 s
           fail rule/M4.S.2: 140 of 'Min. horizontal spacing between M4 : 40nm' at (146.40, 128.46) in llama_hou, ...
   PASS  mutants      2 of 2 items passed, 4790 s
   PASS  rtl          6 of 6 items passed, 4879 s
   PASS  exceptions   3 of 3 items passed, 7711 s
   PASS  constrained  19 of 19 items passed, 7713 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, reg_rst_n
   FAIL  clocks       14 of 16 items passed, 7713 s
           fail slew/func/TT: 164.85 ps (at most 60), tracker/entry_state[35].key[35]$_DFF_P_/CLK; 4615 of 14159 pins over
           fail slew/shift/TT: 164.85 ps (at most 60), tracker/entry_state[35].key[35]$_DFF_P_/CLK; 4615 of 14159 pins over
   PASS  sdc          21 of 21 items passed, 7716 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL llama_hou (not signed off): 22 passed; failed: clocks; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock check was the only failure that was not yet listed: the clock pins
may see at most 60 ps of slew at TT, and 4,615 of them saw more. On the
flow's own extraction, 4,596 of the 5,622 register clock pins behind clock
gates are over (the worst 164.9 ps), and none of the pins on the BUFx8 leaves
(at most 51.6 ps). The LVT ICGx3 gates drove 20 registers each and took their
clock from taps that the gates themselves had overloaded (run r8's record
shows how). It is now listed. The port skew items passed, with 52.4 ps at SS
against 55.6 ps.

The worst setup path, from ``banks[1].bank/read_hit`` into
``shader/shader_rsp_data[35]``, had +92.7 ps on global-route parasitics
(the database after setup repair, routed again) and -79.3 ps after
extraction. Of the 172 ps, about 15 ps is clock skew: the launching register sits
on a tap overloaded with clock gates (100 ps of slew there). The rest is in
the data path, where two nets came out far heavier than their estimate:
``shader/_08297_`` (an AO21x1) drives 20.5 fF against 9.9 fF at global
route, which took its delay from 181 to 241 ps and its output slew from 156
to 330 ps, and the next gate slowed from 81 to 149 ps on that slew. Both
nets lie in the congested shader area of a route that was stopped after two
passes, so detours are the likely cause, and a finished route is needed to
tell how much of the gap remains.

Structure and crossings passed with the entries added after the first run:
the memory port's five constant address bits and 192 unread record bits,
which the interface specification defines, and the register port's
crossings, a level handshake through two-flop synchronizers with its address,
data and read data held by the handshake. Setup met on global-route
parasitics (+0.2 ps) and misses by 79.3 ps after extraction, so the estimate
at global route is about 80 ps optimistic on this floorplan. Hold and slew
were not repaired after global route. The static drop, fed at the block's M8
pins at the workload's power, is 1.65% (11.5 mV) on VDD and 1.74% (12.2 mV)
on VSS, within the 2.5% of DR-8. The DRC deck ran on 108 of the die's 540
windows, as the tool draws them.
