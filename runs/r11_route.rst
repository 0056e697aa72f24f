r11: detailed route, ECO and sign-off
=====================================

Run r11 (``r11_tracker32.rst``) continued from its global route stage
(``5_1_grt.odb``: setup +0.70 ps, hold +6.00 ps on global-route parasitics,
90,026 standard cells, no overflow) through the flow's detailed route, the
project's post-route ECO stage and the final stage to GDS.

Detailed route
--------------

The flow's detailed route ran to its end on 8 threads at the stock limit of 64
passes, and was clean after its sixth pass (passes 0 to 5), 2 h 48 min for
the whole step (10,096 s, with pin access and the writing of the database),
peak 36.3 GB:

.. list-table::
   :header-rows: 1

   * - pass
     - markers left
     - time (min)
   * - 0
     - 33,851
     - 52.1
   * - 1
     - 5,044
     - 55.2
   * - 2
     - 3,558
     - 31.9
   * - 3
     - 153
     - 15.5
   * - 4
     - 19
     - 2.0
   * - 5
     - 0
     - 0.5

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 899564 um.
   Total number of vias = 1085763.
   [INFO DRT-0267] cpu time = 19:11:07, elapsed time = 02:37:14, memory = 32442.07 (MB), peak = 36302.07 (MB)

The first two passes gave the same counts as the measurement of the session
before (33,851 and 5,044), so the route repeats at 8 threads. After the second
pass most markers were end-of-line keep-outs on M2 (1,407) and metal spacing
on M3 (492); passes 3 and 4 cleared them. The kit has no antenna rules, and the
flow's antenna check found no violation. The database of this route was taken
through the final stage on its own as well (``build/r11d``), to read it before
the ECO.

The detailed route read alone
-----------------------------

On the detailed router's database (``build/r11d``, final stage without the
ECO), the project's own checks gave:

.. code-block:: text

   PASS SLVT share: 1402 of 90026 standard cells, 1.56%, limit 28%
   PASS placed cells: 90026 standard cells placed, planned 89982 with 10% for repair, at most 98980
   corner SS: core_clk insertion 349.7 ps, skew 61.2 ps (registers 58.7, macros 33.9), macro gate faults 0, reg_clk insertion 79.0 ps, skew 6.1 ps, PASS
   corner TT: core_clk insertion 294.5 ps, skew 58.6 ps (registers 58.6, macros 30.5), macro gate faults 0, reg_clk insertion 61.4 ps, skew 6.3 ps, PASS
   corner FF: core_clk insertion 265.8 ps, skew 58.7 ps (registers 58.7, macros 29.2), macro gate faults 0, reg_clk insertion 52.7 ps, skew 6.8 ps, PASS
   CLOCK REPORT PASS
   scan-shift: PASS
   clock trunk wires off M6 and M7             183.037 um         0  FAIL

The clock tree meets its targets after routing at every corner, with 0.3 ps
of insertion to spare at SS: routing added 18.5 ps to the insertion and
23.8 ps to the skew that the placement estimates gave (331.2 ps, 37.4 ps).
Every chain shifts through the layout netlist. The trunk wire off M6 and M7
grew from r7's 137.5 um to 183.0 um beyond the pin-access bound, in 1,112
shapes: short jogs on M2 to M5 at the pins of the tree's buffers, of which
400 (35.1 um) lie inside a connected cell's outline. Moving the trunk cells
clear of the straps did not reduce it; the router's access to a buffer pin
still takes M2 to M5 pieces longer than the bound. The report counts 75
trunk nets, the ungated nets whose loads are all buffers, which includes the
tool's small trees below the taps.

A whole sign-off run was started on this database and stopped after 15
minutes, when the ECO stage's detailed route beside it brought the free memory
to 3 GB. The checks that had ended by then found:

- ``lvs``: clean; only the pending row for r7's shorts failed, since nothing
  fails under it any more.
- ``structure``: ``mem_req_tag[5]`` is constant. The tag is the tracker entry
  number, six bits for 56 entries, and bit 5 is zero at 32 entries; it is now
  listed as a constant output with that reason.
- ``parasitics``: 16 of 92,322 nets without parasitics at every corner, the
  eight port buffer nets of ``scan_in`` and the nets that reach them.
  ``insert_buffer`` had kept the brackets of ``port_buffer_scan_in[0]_net``
  unescaped, and the extracted SPEF could not be read back on those nets.
  The global route stage now names them without brackets, and
  ``flow/plain_names.tcl`` renames them in databases built before.
- ``electrical``: 80 pins over 320 ps at SS (worst 446.9 ps on
  ``banks[1].bank/_2019_/B1``), 38 at TT and 37 at FF, against 1,752 at SS in
  r7; every port that switches has its buffer.
- ``slack``: setup -47.8 ps at SS in 67 endpoints (TNS -0.79 ns), from
  ``shader/forward_handle[45]`` to ``shader/shader_rsp_data[38]`` through
  three weak buffers on long wires (105, 90 and 143 ps); hold -29.3 ps at FF
  in 344 endpoints, worst from ``scan_in[1]`` to a scan-in pin. The ECO
  stage's own extraction read the same setup figure (-47.8 ps) and -27.3 ps
  of hold.

ECO stage
---------

The ECO stage (``flow/eco.tcl``, commit e64718b) ran on the detailed route
with 8 threads. Its own extraction, read for the slow and the fast corner,
gave the sign-off run's setup figure to the tenth of a picosecond:

.. code-block:: text

   [INFO FLW-0905] detailed route, slow: setup WNS -47.8 ps, TNS -0.79 ns; hold worst -25.8 ps, TNS -0.04 ns.
   [INFO FLW-0905] detailed route, fast: setup WNS 164.4 ps, TNS 0.00 ns; hold worst -27.3 ps, TNS -0.79 ns.
   [INFO FLW-0906] detailed route: 67 setup and 243 hold endpoints miss.
   [INFO FLW-0916] detailed route: 80 slew and 0 capacitance violations.

Slew repair added 40 buffers, setup repair (sizing, threshold voltage and pin
swaps only) took the worst path from -47.8 ps to 0.0 ps, and hold took 754
buffers in three bulk rounds (8 of them HB4xp67) and 41 from
``repair_timing``: 835 cells added, 14 resized, 824 nets stripped of their
wires. On the parasitics of the detailed route, with the new nets not yet
routed, nothing missed:

.. code-block:: text

   [INFO FLW-0905] ECO repair, not yet routed, slow: setup WNS 0.0 ps, TNS 0.00 ns; hold worst 23.6 ps, TNS 0.00 ns.
   [INFO FLW-0905] ECO repair, not yet routed, fast: setup WNS 164.4 ps, TNS 0.00 ns; hold worst 6.0 ps, TNS 0.00 ns.
   [INFO FLW-0916] ECO repair, not yet routed: 22 slew and 0 capacitance violations.

The incremental global route took 2 s. The detailed route of the changes did
not finish:

- Its first pass went over the whole die, as the full route's does: 29.5
  minutes, 3,245 markers. The second took 25.9 minutes and left 272, mostly
  shorts on M2 (101).
- The session held the timer with both corners' parasitics and the router
  together, and peaked at 38.4 GB against the full route's 36.3 GB. Beside
  it, a sign-off run had to be stopped at 3 GB free.
- In the third pass the router stopped on a pin without an access point,
  ``trav_in/spare_data[74]$_DFFE_PP_/SI``, a net that the ECO had not
  touched:

.. code-block:: text

   [ERROR DRT-1231] Pin trav_in/spare_data\[74\]$_DFFE_PP_/SI does not have access point
   [WARNING FLW-0914] DRT-1231 on attempt 1: 1 more nets lose their wires.

The stage's answer, to strip that net too and route again, starts the
detailed route over with pin access and a first pass over the whole die,
about another hour. The session's remaining time went to the whole sign-off
run on the detailed route alone instead, and the ECO was stopped, so
``5_route.odb`` of ``build/r11`` is still the detailed router's. Open for the
next ECO run: the detailed route in a session of its own, without the timer,
and a way past DRT-1231 that does not route the whole die again.

Hand-off views
--------------

``make -j4 handoff`` on the detailed route (``build/r11d``) with sign-off's
SPEF took 8 minutes and ``make handoff-check`` 1.2 minutes:

.. code-block:: text

   PASS lef: 1647 pins as in the RTL and where the pin order puts them, VDD, VSS on M8, size 260 x 195 um
   PASS netlist: 1647 ports as in the RTL, 90037 instances, 247 drivers without loads
   PASS gds: top cell llama_hou, 1649 pin labels on their published pins, no metal on M1, M2, M3, M4, M5, M6, M7, V7, M8, V8, M9 outside the abstract's obstructions and pins
   HANDOFF CHECK PASS: 17 passed, 0 failed

The abstract keeps 1,016 reserved M7 strips of 0.096 um open, none narrowed by
a supply strap. The functional models give a latest ``core_clk`` arrival of
319.3 and 349.7 ps at SS (rise and fall tables) and an earliest of 251.0 and
269.5 ps.

Whole sign-off run
------------------

The whole run (``signoff run signoff/llama_hou.toml --record -j 6``, commit
e2f74f1) on the detailed route with its port buffers renamed (``build/r11d``)
took 56.5 minutes, against r7's 2 h 9 min; its constraint audit, the last
check to end, took 56 minutes against 2 h 8 min:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 586 s
   PASS  parasitics   3 of 3 items passed, 650 s
   OPEN  electrical   7 of 13 items passed, 650 s
   OPEN  slack        31 of 36 items passed, 653 s
   PASS  ir           2 of 2 items passed, 1326 s
   FAIL  routing      5 of 6 items passed, 1900 s
           fail pending/*: nothing fails under the pending row llama_hou:routing:*: remove the row
   OPEN  drc          3 of 5 items passed, 3079 s
           fail rule/M6.W.3: 12 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (162.67, 95.70) ...
           fail rule/M7.W.3: 1 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (102.54, 97.14)
   PASS  exceptions   3 of 3 items passed, 3389 s
   FAIL  clocks       16 of 17 items passed, 3390 s
           fail pending/slew/*: nothing fails under the pending row llama_hou:clocks:slew/*: remove the row
   SIGNOFF FAIL llama_hou (not signed off): 23 passed; failed: routing, clocks; open: drc, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two failed checks failed only on their pending rows from r7, which are now
removed: routing passed every rule, and the clock pin slew is 53.8 ps at TT at
most, with none of 13,126 pins over. The slack and electrical items are those
given above (setup -47.8 ps, hold -16.2 ps at FF once the port buffer nets had
their parasitics, 80 slew misses at SS). Static drop is 1.91% on VDD and 1.95%
on VSS at 86.8 mW. The figures are in ``runs/signoff.csv``.

The DRC markers are 0.064 um wide pieces of M6 and M7, the trunk's routing
rule of twice the minimum width, which M6.W.3 and M7.W.3 forbid. The tech
LEF's width table on both layers allows 0.032 um or 0.16 um, and a 0.16 um M7
wire with its spacing does not fit between two reserved tracks 0.256 um apart,
so the next rule is the minimum width with wider spacing, which adds
resistance to a trunk with 0.3 ps of insertion to spare at SS. It has not been
run.

What was not run
----------------

The ECO's detailed route to its end, the final stage and sign-off on the ECO's
database, the trunk rule of minimum width, and ``make signoff`` from a clean
checkout. The deck ran on 104 of the die's 520 windows, as it draws them; the
other windows were not checked.
