r17: the flow again to its detailed route, and the trunk nets routed alone
=========================================================================

Run r17 built commit e968157, whose flow is release run r15's, from a fresh
clone with an empty build folder on a new machine of the same kind (15 cores,
48 GB), as ``make route NUM_CORES=8`` confined to 8 cores, from 11:55 to
13:28 UTC. It gives the trunk-layer probes below a base, and it shows that the
flow repeats on this machine: every figure read matches r14's and r15's to the
last digit.

.. code-block:: text

   [INFO FLW-0965] 469 trunk cells fixed, 91 of them moved clear of the M5 and M6 straps, by 0.287 um on average and 0.648 um at most.
   == after hold repair            (global route stage, last report)
   worst slack max 0.01
   worst slack min 6.08
   Design area 25946 um^2 53% utilization.
   [INFO DRT-0199]   Number of violations = 33785.   (then 5335, 4027, 137, 9, 0)
   [INFO DRT-0267] cpu time = 06:52:30, elapsed time = 00:54:54, memory = 32317.13 (MB), peak = 36257.84 (MB)

Stage times (min:s, from the logs' times): synthesis 2:56, floorplan 1:30,
global placement 6:35, rest of placement 2:41, clock tree 6:24, global route
stage 12:59, detailed route and fill 59:20; 1 h 32 min in all (r15: 1 h 44
min). No ECO, final stage or sign-off run was made on r17.

Trunk wire on the flow's detailed route
---------------------------------------

The compliance report (``scripts/compliance_report.py``) read r17's
``5_route.odb``, the flow's detailed route before the ECO, which no earlier
run had read:

.. code-block:: text

   clock trunk wires off M6 and M7             167.962 um         0  FAIL
   75 trunk nets and 806 leaf nets on core_clk, reg_clk.
   layer       trunk um   pin access um  shapes  bound um  reach x um  reach y um
   M2            19.980           0.288     428     0.046       0.046       0.037
   M3            45.429           4.170     395     0.055       0.046       0.092
   M4            59.793           5.505     544     0.083       0.129       0.092
   M5            42.760           6.084     512     0.083       0.129       0.175
   1879 shapes below M6 are pin access. Of the 1131 that are not, 448 (37.527 um) lie inside the outline of a connected cell.

r15's final database, after the ECO's two incremental routes, had 214.7 um
in 1,162 shapes, so the ECO's routes add about 47 um. The 1,131 shapes by the
report's reason, counted from its list:

.. list-table::
   :header-rows: 1

   * - reason
     - shapes
     - um
   * - longer than its layer's bound, at one pin
     - 467
     - 96.7
   * - joins two or more pins below M6
     - 278
     - 47.6
   * - joins no pin (a run of the net below M6)
     - 43
     - 20.0
   * - within the bound but beyond the pin's reach
     - 343
     - 3.7

By net, 825 shapes (97.9 um) are on the nets of the tool's clusters below the
taps, whose loads are the leaf buffers, and 306 (70.0 um) on the designed
tree's nets. By pin, 513 shapes (59.0 um) are at the inputs of the 343 leaf
buffers (BUFx8). A typical one, ``clkbuf_leaf_0_clock_tap_1_1_net/A``, with
the net's shapes near the pin (um):

.. code-block:: text

   pin bbox 48.726 169.317 48.806 169.533 MX
   VIA12 and VIA23 at (48.753, 169.335); M3 to (48.753, 169.308); VIA34 there
   M4 (48.753, 169.308) to (48.972, 169.308)       0.219 um, bound 0.083
   VIA45 at (48.972, 169.308); M5 to (48.972, 169.296); VIA56 there
   M6 (48.972, 169.296) to (51.600, 169.296)       the net's M6 wire, arriving from the east
   guides of the net there (5_1_grt.odb): M1 to M5 over (48.45, 169.29)-(49.02, 169.86), the pin's
   routing cell; M6 over (48.45, 169.29)-(51.87, 169.86)

The stack is straight up to M4; the last 0.219 um of the approach from the
east then runs on M4, under the M6 wire's own track, and the stack closes to
M6 there. The router counts wire on M4 and on M6 alike, and the global
route's guides give it M1 to M5 over the whole routing cell of the pin, a
square of 0.57 um, so where the M6 wire arrives along the pin's row it may end
the run on any horizontal layer within that cell.
The pieces that join two pins are the same choice between a driver and a load
that sit close together, joined below M6 instead of up and down.

Probes: the trunk nets routed alone
-----------------------------------

``scripts/trunk_route_probe.tcl`` reads r17's ``5_1_grt.odb``, removes every
signal net that is not a trunk net (92,400 nets, 75 kept) and runs the flow's
detailed router on the rest, 8 threads, about 9 minutes and 21 GB each. With
``PROBE_PAD=1`` it first gives every one of the 469 trunk cells one empty site
on each side and legalizes the other cells around them; with
``PROBE_GUIDES=1`` it cuts the trunk nets' guides below M6 to their pins.

- Trunk nets alone (``PROBE_PAD=0``): the router has no other net to avoid,
  and the report reads 282.650 um in 1,006 shapes (M2 16.8, M3 62.8,
  M4 124.7, M5 78.3 um): more, not less. The leaf-level nets carry 89.0 um (r17's full route: 97.9); the
  designed tree's nets 193.7 um, one M4 run of 48.6 um among them. Crowding
  by other nets is not what pushes the trunk off M6 and M7; without them the
  router takes still more of the trunk on M4 and M5.
- Trunk nets alone, each trunk cell with a free site on either side
  (``PROBE_PAD=1``):
  197 of the 469 had another cell within one site before, 2 after (31 trunk
  cells that the flow fixed side by side fail the padding check; the other
  cells moved 28.7 um in all). The report reads 282.650 um again, to the
  last digit, in 1,005 shapes instead of 1,006: one driver and load pair is
  joined differently, and nothing else changed.

  .. code-block:: text

     [INFO FLW-0937] Trunk route probe: 469 trunk cells, 2 with a cell within one site after the padding, 197 before it.
     clock trunk wires off M6 and M7             282.650 um         0  FAIL

  The cells next to the trunk cells' pins do not shape their access.
- Trunk nets alone, with every guide of theirs below M6 cut to the outline of
  the pins inside it, grown by the compliance report's reach for its layer
  and 60 nm more (``PROBE_GUIDES=1``; 2,714 guides cut): 254.247 um in 937
  shapes (M2 13.7, M3 52.2, M4 110.1, M5 78.3 um), 10% less than the same
  nets with the global route's guides; on the leaf-level nets 70.5 um instead
  of 89.0. The guides shape part of the access, and the router leaves them
  where it finds that cheaper. The figure was made with the cut written into
  the probe; commit d502c05 moved it to ``flow/trunk_guides.tcl``, which the
  probe now sources, and the probe run again from that commit gave the same
  list of shapes:

  .. code-block:: text

     [INFO FLW-0938] 2714 guides below M6 on 75 trunk nets cut to their pins.
     clock trunk wires off M6 and M7             254.247 um         0  FAIL

These probes are the third attempt on the trunk layers, after the trunk
cells moved clear of the straps (r11) and the wider M6 rule (r13). Two ruled
out the cause they were aimed at, and the third moved a tenth of the figure.
What limits the figure is the router's own choice of layer for the last
stretch of a trunk net into a pin's routing cell; the router has no setting
that makes it prefer M6 and M7 there, and it leaves narrower guides where it
finds that cheaper.

Not tried: the guides cut to the pins in the flow's own global route stage
and measured on a full detailed route (only the probe has them);
straightening each such stack on the routed database (moving the
M4 to M6 part of the stack over the pin and extending the M6 wire to it, where
the M5 and M6 tracks are free), with the router's DRC check after it, as a
scripted stage; and pre-routed access stubs for the trunk pins before the
detailed route, since how the router treats a net that is partly routed
before it starts was not settled.
