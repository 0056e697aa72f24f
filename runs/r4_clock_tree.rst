r4: the designed clock tree on the frozen RTL
=============================================

Run r4 is the flow on the frozen RTL, with the tracker's count drop registered
(the fix for run r3's worst path) and the designed ``core_clk`` tree. Ahead of
it the tree was tried five times on run r3's placement, so the trials and the
run are recorded together.

Tree trials on run r3's placement
---------------------------------

Each trial ran the clock tree stage and read the clock arrivals at SS with
placement parasitics. In the first, the clock gates were already cloned to one
for each group of up to 20 registers, and their clock pins were left to the
tree builder below our trunk. The builder put the 286 gates on a shallower
tree of their own, and nothing balanced it against the registers.
Its own balancing step found no timing paths (``CTS-0179 No paths found for
pin``, ``inserted 0 delay buffers``), so the registers behind a gate were
clocked about 150 ps early and the gates' enables were the worst paths. The
clock report (``make clock-report``) of that trial:

.. code-block:: text

   corner SS: core_clk insertion 598.3 ps, skew 208.6 ps (registers 159.0,
   macros 116.8), macro gate faults 0, reg_clk insertion 98.0 ps, skew 8.0 ps, FAIL

The tool's tree alone, on a scratch copy of an earlier placement of the design,
read 686.4 ps and 365.9 ps at SS in the same report. Both reports estimated
clock wires at the platform's 51 ohm/um default.

The trunk then lost its middle repeater, since an Elmore estimate of the
230 um double-width M6 wire is under 30 ps. In the next trial a buffer between
the branch net and the gates' tree delayed it until the registers behind the
gates were clocked with the others on average. A timing query of every
register's clock pin read 346 to 411 ps at SS (the clock report was not run on
that trial). The gates' own inputs were still about 140 ps ahead of the
registers, since a gate came after its tree's leaf buffer, and their enables
stayed the worst paths. So the gates and the macros now leave the tree while
it is built and then join the net that feeds the nearest ungated leaf buffer,
and a gate stands in for a leaf buffer. Clusters of 40 registers within 60 um
took one level out of the tree but made the leaf stage slower (up to 490 ps),
and were not kept.

Run r4
------

The frozen RTL gave 97,241 cells and 14,159 scan flops, 53.0% utilization at
the floorplan, and 95,412 placed standard cells. The scan shift simulation of
the placed netlist (``make scan-shift``) flushed all eight chains:

.. code-block:: text

   chain 0: 2011 scan flops in netlist, measured length 2011, output inverted, ok
   ...
   chain 6: 2005 scan flops in netlist, measured length 2005, output inverted, ok
   chain 7: 88 scan flops in netlist, measured length 88, output true, ok
   scan-shift: 4102 shift cycles in Icarus, 244 s
   scan-shift: PASS

After the tree, setup repair on the worst tenth of the failing endpoints took
the worst slack from -290.2 ps to -43.7 ps:

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
      0*|       0 |       0 |        0 | ... | -290.207 |  -271046.4 |  -138570.5 |   1998
    613*|       7 |     239 |      184 | ... |  -43.734 |  -192503.9 |    -9290.1 |   1998
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 7807 endpoints with hold violations.

The hold repair that followed worked mostly on scan-in pins. It stalled at
-27.8 ps on ``tracker/entry_state[11].key[36]`` after 6,659 buffers and 5,900
iterations, with the total hold slack down from -18.7 ns to -3.3 ns, and the
run was stopped. The stage now repairs setup only, and the scan-in hold paths
are left to a later stage.

The clock report on the tree's database, with the clock nets above the leaves
estimated on M6 where they must be routed:

.. code-block:: text

   corner SS: core_clk insertion 504.3 ps, skew 198.5 ps (registers 119.9, macros 123.5),
              macro gate faults 0, reg_clk insertion 102.2 ps, skew 4.4 ps, FAIL
   corner TT: core_clk insertion 383.9 ps, skew 147.1 ps (registers 94.3, macros 95.1), ...
   corner FF: core_clk insertion 318.7 ps, skew 121.6 ps (registers 84.3, macros 82.0), ...
      504.3  index/macros[0].macro/macro/wclk        (latest sink)
      305.8  gate tracker/lookup_gate/gate_leaf17/CLK (earliest sink)

Three things spread the arrivals. The index macro stacks are the latest sinks,
since one BUFx8 drives four clock pins along a 67 um stack. A clock gate's
input is, by design, a gate delay ahead of its registers, and all-sink skew
counts it. The registers alone still spread over 119.9 ps at SS. With the
platform's 51 ohm/um default for clock wires the same report read 668.1 ps and
262.6 ps at SS.

Global route
------------

``make grt-trial`` routed the tree's database with five rounds of congestion
repair and congestion allowed:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1003265        419272           41.79%             1 /  0 /  6
   M3             1351911        843143           62.37%             0 /  1 / 14
   M4             1043445        357229           34.24%             2 /  0 / 92
   M5             1131324        583690           51.59%             0 /  3 / 11
   M6              850620        269008           31.62%             2 /  1 / 417
   M7              707747        167390           23.65%             1 /  1 /  7
   Total          6088312       2639732           43.36%             6 /  6 / 547
   wns max -151.80
   tns max -116930.12
   worst slack min -87.53

Of the 478 congested gcells, 470 are horizontal, and most lie at x = 71 to
74 um, 101 to 104 um and 151 um, between y = 33 and 99 um. Those are the pin
edges of the bank macros in the south band, where 256-bit read and write buses
leave the macros' M4 pins into the 14 um channels. A full-length global
route of run r3's placement under the same tree (run r5, 30 rounds) went from 550 overflows after
5 rounds to 88 after 10 and 157 after 15, at about 11 minutes a round, and was
stopped. Detailed routing of r4 was therefore not started.

The clock layer rule takes part of that. The same trial with clock nets free
to use M2 to M7 ended at 232 overflows (M6 131, M4 71), with a worst setup
slack of -224.9 ps and hold of -163.9 ps, so the ~700 clock nets above the
leaves on M6 and M7 cost about 300 overflows, at the same macro edges. Those
nets include the taps that now carry the clock gates. This is one trial
against another, and run r6 below shows how far a five-round result can move,
so it gives the scale and not a settled share.

What comes next:

- the bank channels: wider channels, and fewer clock taps and leaf buffers
  inside them, judged with ``make grt-trial``;
- the lookup stall from the park's wave counts (the worst setup paths), which
  needs a registered backlog flag, an RTL change with this report as reason;
- the scan-in hold paths: a delay in each chain link at stitching, instead of
  buffer by buffer repair;
- the index stacks' clock, one buffer per macro.
