Llama-HOU integration
=====================

Llama-HOU goes into each shader core as one hard block, ``llama_hou``. It is a
rectangle with its signal pins on the four edges on M4 and M5, its supply pins
on M8, and one M7 track in four left free over its whole area for the shader
core's own wiring. Everything else on M1 to M7 belongs to the block. This page
is for the team that places and routes the shader core around it: what the
block needs at its pins, what it leaves free, and which views describe it.

The views are built from the final database of one routed run. Release 1.4
is run r27, built by ``make signoff`` at commit a87c400: the trunk ECO, GDS and
the views, on the stages up to the detailed route that run r24 built and the
post-route ECO that release run r26 ran, from the same inputs.
``make handoff-check`` read the views back (17 passed, every view with its
1,647 ports as in the RTL), and ``signoff run --release`` on r27's results
gave SIGNOFF PASS, the verdict of the sign-off command alone. The block is not
signed off, since the project's compliance report fails on the clock trunk
layer rule, and with it ``make signoff``: it finds 137.978 um of clock trunk
wire off M6 and M7 (the project's README lists it). Setup is met at every
corner (+6.8 ps at SS in functional mode), hold at every corner (+6.0 ps at
FF), and slew, capacitance and fanout at every corner; clock-pin slew is at
most 55.5 ps at TT. On r27 the clock tree reads 345.4 ps of insertion and
76.8 ps of skew at SS, 291.2 and 68.7 at TT and 263.5 and 69.9 at FF after
routing (``make clock-report``), static drop is 1.95% at 87.9 mW, and the
block has 94,797 placed standard cells. The ECO clocks seven of the
``mem_req_addr`` output registers (bits 12, 25, 26, 41, 48, 50 and 57) later
than their neighbours, by one BUFx2 each (about 15 to 20 ps at SS in the
session on r25's database that tried the step), to meet setup from
``mem_req_ready``; the Liberty models carry those outputs' later arrival. The
tables below that name release run r15 were read on r15's views and have not
been read again on r27's; pins, layers and reserved tracks are set by the
flow's scripts and stay as described. Figures marked r23, r14, r11 or r7 come
from earlier runs.

Outline and placement
---------------------

The outline is 260 x 195 um from run r11 on (264 x 198 um in r7), with the
standard-cell core 2.16 um inside it on every side. r15's abstract has that
size.

The block must be placed in R0. Mirrored east to west, its reserved tracks
would fall halfway between the shader core's M7 tracks, and mirrored north to
south, its shader, invoke and launch pins would face away from the shader
core. With the platform's track offsets in the shader core too, an origin whose x is a multiple of 0.192 um and
whose y is a multiple of 0.048 um puts every pin on a shader-core track of its
layer and every reserved track on a shader-core M7 track. The abstract has no
halo.

Pins
----

Every signal pin is 0.024 um wide (the minimum width of its layer) and reaches
0.3 um into the block from the edge. The pins of an interface are placed in bit
order, lowest bit at the lower coordinate. The published pin order gives every
pin, and the table below sums it up. Positions are along the edge, from the
southwest corner.

.. list-table:: Pins by interface (r15's published pin order, the same as r14's, r11's and r7's)
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layer
     - pins
     - from (um)
     - to (um)
     - pitch (um)
   * - clocks and resets
     - ``core_clk``, ``core_rst_n``, ``reg_clk``, ``reg_rst_n``
     - west
     - M4
     - 4
     - 2.988
     - 8.748
     - 1.92
   * - register port
     - ``csr_``
     - west
     - M4
     - 70
     - 12.012
     - 45.132
     - 0.48
   * - traversal
     - ``trav_``
     - west
     - M4
     - 524
     - 103.980
     - 179.292
     - 0.144
   * - shader
     - ``shader_``
     - north
     - M5
     - 259
     - 24.012
     - 73.548
     - 0.192
   * - invoke
     - ``invoke_``
     - north
     - M5
     - 115
     - 99.996
     - 121.884
     - 0.192
   * - launch
     - ``launch_``
     - north
     - M5
     - 323
     - 150.012
     - 211.836
     - 0.192
   * - memory
     - ``mem_``
     - east
     - M4
     - 335
     - 103.980
     - 184.140
     - 0.24
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - 17
     - 2.988
     - 18.348
     - 0.96

That is 1,647 signal pins: 598 west, 697 north, 335 east and 17 south. What
each port carries is specified in the interface specification (Llama-HOU
interface, Ports). Two groups carry nothing: ``mem_rsp_data[255:64]`` is not
read, and ``mem_req_addr[4:0]`` is always zero.

Clocks
------

``core_clk`` runs at 900 MHz (1111 ps) and ``reg_clk`` at 100 MHz,
asynchronous to it. Both enter on the west edge near the southwest corner. In
scan shift both pins carry the 100 MHz shift clock, each for its own chains.

The shader core balances its tree against the block's insertion delay, which
the Liberty models give as clock tree path arcs on each clock pin: the latest
and the earliest arrival at a register or macro clock pin inside the block.
The arcs carry no OCV derate. The plan's target is at most 350 ps of insertion
and 80 ps of skew over every ``core_clk`` sink at every corner. r15 meets
both after routing (``make clock-report``: 329.6 ps and 49.7 ps at SS, 275.1
and 47.7 at TT, 246.8 and 48.0 at FF), as r14 (330.1 ps and 49.9 ps at SS) and r11 did (349.7 ps and 61.2 ps at
SS); r7 missed both. The models give each
arc's rise and fall tables apart; the clock report's insertion is the later of
the two.

.. list-table:: Insertion delay of r15's functional models, rise and fall tables (ps)
   :header-rows: 1

   * - corner
     - ``core_clk`` earliest
     - ``core_clk`` latest
     - ``reg_clk`` earliest
     - ``reg_clk`` latest
   * - SS
     - 242.3, 259.5
     - 300.2, 327.4
     - 46.2, 49.6
     - 56.4, 60.6
   * - TT
     - 197.2, 210.3
     - 252.6, 274.8
     - 37.7, 39.5
     - 47.5, 50.3
   * - FF
     - 174.2, 184.9
     - 228.3, 247.6
     - 33.8, 34.8
     - 43.4, 45.9

The shift models give the same figures except the earliest ``core_clk``
arrival: 242.3 and 260.5 ps at SS, 200.8 and 210.9 at TT, 178.0 and 185.3 at
FF. r14's latest ``core_clk`` arrival in its models was 327.9 ps at SS, r11's
349.7 ps and r7's 460.3 ps.

Scan
----

The block has full scan in eight chains, stitched by placement. Chains 0 to 6
are clocked by ``core_clk`` and chain 7 by ``reg_clk``, and no chain crosses
clocks. Shift runs with ``scan_en`` at 1. ASAP7's scan flip-flops have only an
inverted output, so a chain with an odd number of inversions hands out its
data inverted.

.. list-table:: Scan chains (r15's scan shift run on the final netlist, 3,806 shift cycles, the same as r14's)
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - data at ``scan_out``
   * - 0 to 5
     - ``core_clk``
     - 1,863 each
     - inverted
   * - 6
     - ``core_clk``
     - 1,860
     - as shifted in
   * - 7
     - ``reg_clk``
     - 88
     - as shifted in

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and may fall at any time. Each
is synchronized by two flip-flops inside the block, so its clock must run while
it is low, and the block leaves reset two or three cycles after the pin rises.
The full rule is in the interface specification (Llama-HOU interface, Resets).
At the ports a reset of one domain alone does this:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - reset
     - ports held low or waiting
     - what goes on
   * - ``core_rst_n`` alone
     - ``trav_ready``, ``shader_req_ready``, ``invoke_ready``,
       ``trav_handle_valid``, ``shader_rsp_valid``, ``launch_valid`` and
       ``mem_req_valid`` are low until a few cycles after the reset ends. A
       register access other than STATUS waits for the end of the reset.
       Memory returns during the reset are dropped.
     - STATUS answers on ``reg_clk`` and shows the core in reset. Every handle
       is freed and the configuration is cleared, so the register port must
       write the bases and strides again.
   * - ``reg_rst_n`` alone
     - ``csr_ack`` drops, and the access in flight is abandoned.
     - The core keeps running with its configuration. A new access completes
       normally once the reset ends.

The memory system must share the core reset, so that no return of a read
issued before a core reset arrives after it.

Port budgets
------------

The block was closed against the budgets below. Each counts from the mean clock
arrival at the block's registers, so the insertion delay is not part of it.
The delivered constraints name the register clock pin nearest that mean as the
reference pin. Inputs are driven by a ``BUFx2_ASAP7_75t_L``, outputs see 10 fF,
and hold budgets are zero. The block was closed with 30 ps of setup and 8 ps
of hold uncertainty and 5% OCV. The shader core must deliver each input within
its budget after the clock edge and capture each output with no more than its
budget spent outside the block.

.. list-table:: External delay allowed at the ports (ps)
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``trav_``
     - ``core_clk``
     - 500
     - 4000
   * - ``shader_``, ``invoke_``
     - ``core_clk``
     - 450
     - 4000
   * - ``launch_``
     - ``core_clk``
     - 550
     - 4000
   * - ``mem_``
     - ``core_clk``
     - 610
     - 4000
   * - ``csr_``
     - ``reg_clk``
     - 4000
     - 4000
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - hold only
     - 4000
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - hold only
     - 4000

In ``func`` the scan data ports keep only their hold checks, because scan data
moves only in shift. The raw resets reach only the first stage of their
synchronizers and are bounded to 1111 ps from the pin.

Supply and IR drop
------------------

``VDD`` and ``VSS`` are the block's M8 straps, 17 of ``VDD`` and 18 of ``VSS``
in r14 and r15, 1.2 um wide and running east-west across the core from x = 2.16 um to
257.796 um. A ``VSS`` and
``VDD`` pair repeats every 10.8 um, with ``VSS`` centred at y = 7.12 um and
``VDD`` at 9.52 um in the first pair. The shader core's grid lands on these
straps from M9, which the block does not use. M8 between the straps is free.

The plan gives the block the whole limit of 2.5% of the supply on each rail,
measured with the sources on these M8 pins. The drops of the two levels add,
so the shader core's own grid down to the straps comes on top of the block's
figure.

.. list-table:: Static drop with the sources on the M8 pins (r15 sign-off, the same as r14's)
   :header-rows: 1

   * - rail
     - drop
     - of 0.7 V
   * - ``VDD``
     - 13.4 mV
     - 1.91%
   * - ``VSS``
     - 13.6 mV
     - 1.95%

The drop was found at TT with the testbench workload's activity, and with
2.5 mW for each 256x256 macro and 0.8 mW for each smaller one. If the shader
core holds the sum of both levels to 2.5%, its grid may drop 0.59% on ``VDD``
and 0.55% on ``VSS`` down to these pins with r15's figures (86.8 mW in all, the same as r11's and r14's).

Reserved tracks and what the abstract closes
---------------------------------------------

Every fourth M7 track is reserved for the shader core. These are the vertical
tracks at x = 0.016 um and every 0.256 um after it, 1,016 in all in r15, over the
whole height of the block. The block keeps them free with routing obstructions, and the
abstract leaves a strip of 0.096 um open at each, which holds one wire of the
minimum width (0.032 um) at the minimum spacing from the obstructions beside
it.

The block's narrow M7 supply straps come in pairs every 6.4 um, centred on the
second and fourth track of a group, so each keeps the M7 spacing from a
minimum-width wire on the reserved track beside it. In r7 the straps stood
0.016 um west of those tracks, which spoiled 41 reserved tracks. The power grid
was corrected after r7, and the compliance report now keeps every M7 shape half
a minimum width plus the minimum spacing from each reserved centre line.

.. list-table:: Obstructions of the abstract
   :header-rows: 1

   * - layer
     - obstructed
   * - M1, M2, M3, M6
     - the whole outline
   * - M4, M5
     - the whole outline except the signal pins
   * - M7
     - the whole outline except the reserved strips
   * - V7
     - the cut arrays between the block's M7 and M8 straps
   * - M8
     - nothing, since ``VDD`` and ``VSS`` are pins
   * - M9
     - nothing

Views
-----

``make handoff`` builds every view from the final database of a run into a
folder under its results tree, ``handoff``. ``make handoff-check`` reads each
view back with a tool that uses it and holds its ports to the RTL's, and
``make handoff-check-bad`` shows that check failing on a LEF without one pin
and a Liberty model without one port.

.. list-table:: Delivered files
   :header-rows: 1
   :widths: 28 44 28

   * - file
     - contents
     - read back by
   * - ``llama_hou.gds``
     - the flow's final GDS, in which the three SRAM macros are empty cells
       of their names, since their models have no layout
     - KLayout
   * - ``llama_hou.layermap``
     - GDS layer and datatype of each layer, pin and label, from the
       platform's KLayout technology
     - KLayout, with the GDS
   * - ``llama_hou.v``
     - the flow's netlist of the final database, without filler, tap and
       other physical-only cells and without supply ports
     - OpenROAD
   * - ``llama_hou.lef``
     - the abstract described above
     - OpenROAD
   * - ``llama_hou_pins.csv``
     - the published pin order: every port with its direction, edge, layer,
       position and width, and every supply strap
     - with the LEF and the GDS
   * - ``llama_hou_func_SS.lib`` and the other five models
     - Liberty timing model for ``func`` and ``shift`` at SS (0.63 V, 100 C),
       TT (0.7 V, 25 C) and FF (0.77 V, 0 C), with ``VDD`` and ``VSS`` as
       supply pins
     - OpenSTA
   * - ``llama_hou_SS.spef``, ``_TT``, ``_FF``
     - sign-off's extraction for each corner
     - OpenSTA, with the netlist
   * - ``llama_hou_func.sdc``, ``llama_hou_shift.sdc``
     - the mode's constraints as the block was closed, with the budgets'
       reference pins written out
     - OpenSTA, with the netlist
   * - ``compliance.txt``
     - the compliance report of clock trunk wire by layer, shapes on
       reserved M7 tracks and padding
     - checked for its summary
   * - ``SHA256SUMS``
     - checksums of the files above
     - checked

The netlist's read-back lists every driver without a load. There are two
kinds, and neither is a cell without a function. The 192 inputs
``mem_rsp_data[255:64]`` are read by nothing, since the block keeps only bytes
0 to 7 of each 32-byte record (the interface, launch fields), so the memory
side can leave them undriven or tie them. The rest are the clock tree's dummy
loads (``clkload*``, buffers and inverters whose outputs are open), which the
tree builder adds to balance the capacitance of its branches: 53 of them on
run r22's clock tree and on release run r23's, which is the same, so 245 in
all, as the read-back of r23's netlist counts them; 247 on release run r15.
The read-back of release run r25's views counts 242 drivers without loads;
how many of them are dummy loads was not counted.

Each Liberty model is written in an OpenSTA session of its own with one corner
loaded, from the mode's constraints without ``set_driving_cell``, so that
neither another corner's clock-to-output nor the clock port's driver is counted
into the arcs. ASAP7 has one extraction rule set, so the three SPEF files hold
the same parasitics.

Estimates
---------

These figures rest on models or plans rather than on the block as built:

- The SRAM macros have typical timing only. The SS and FF models use it in
  place of their own corner's, and their headers say so.
- The SRAM macros are the platform's abstract models, with no layout.
- The plan's first figure of about 50,000 placed instances was an estimate
  that the block misses. r7 has 98,008 standard cells with 40 tracker entries,
  r11 has 90,026 at 32 entries, release run r14 has 90,544 placed
  standard cells, routed, and release run r15 has 90,569.
- Every figure marked r11 or r7 on this page, which comes from a run before
  the release run.

Building the views
------------------

.. code-block:: shell

   make -j4 handoff                 # views of build/flow's final database
   make handoff-check
   make handoff-check-bad

``RESULTS`` and ``REPORTS`` name the run's results and reports as for the other
targets, ``HANDOFF`` the delivered folder (``$(RESULTS)/handoff`` by default)
and ``HANDOFF_SPEF`` the folder of sign-off's extraction
(``build/signoff/llama_hou/parasitics`` by default). Every sign-off run empties
its folder first, so the views are built right after the whole sign-off run on
the same database, or ``HANDOFF_SPEF`` names a copy of its SPEF files. The
timing sessions are independent, so ``-j4`` runs four of them at once. The
constraints for integration take the longest, about five minutes each on r14
(ten minutes and 5 GB each on r11), because they load all three corners to
find the reference pins.

In release run r15's ``make signoff`` the views and their read-back ran in
sequence after the own checks and took about 17 minutes.

.. list-table:: Times with four jobs (r14's database, beside a whole sign-off run; r11's and r7's in brackets)
   :header-rows: 1

   * - target
     - time
   * - ``make -j4 handoff``
     - 6.5 min (8 min, 15 min)
   * - ``make handoff-check``
     - 1 min (1.2 min, 2.5 min)
   * - ``make handoff-check-bad``
     - 4 s
