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
