Runs
====

Every run that decided something, with the stage it reached. Setup slack is at
the SS corner with 5% derates and 30 ps of uncertainty, on ideal clocks
before the clock tree and on the built tree after it. Hold is at the FF
corner. Overflow is the global router's total after its congestion rounds, and
DRC the detailed router's count. Area is the standard-cell area reported by
the tool.

.. list-table::
   :header-rows: 1

   * - run
     - inputs
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - r1
     - first full-size RTL, die 240 x 180 um
     - detailed placement
     - -240.2
     - -541.1
     - +1.4
     - not routed
     - not routed
     - 98,022 placed cells
   * - r2
     - working tree during the lookup timing change, die 264 x 198 um
     - global placement
     - -183.8
     - -411
     - -0.02
     - not routed
     - not routed
     - 103,165 instances (95,970 cells, 7,184 taps)
   * - r3
     - commit 1c4175a, the CI run
     - detailed placement (global placement: -175.0 ps, -203.4 ns)
     - -167.8
     - -161.1
     - -5.2
     - not routed
     - not routed
     - 95,598 placed cells, 53.1% at floorplan

   * - r4
     - frozen RTL (commit 5ae9d71), designed clock tree
     - clock tree with setup repair (detailed placement: -228.8 ps, -50.0 ns;
       global route trial: -151.8 ps, -116.9 ns, hold -87.5 ps)
     - -43.7
     - -9.3
     - not repaired
     - 547 (global route trial)
     - not routed
     - 95,412 placed cells
   * - r5
     - run r3's placement, the tree of r4 with no repair after it
     - global route, detailed route stopped in its first pass
     - -554.3 (global route)
     - -1,161.6
     - -133.3
     - 429
     - 10,537 at 30% of the first pass
     - 97,218 cells after the tree

   * - r6
     - r4's placement, a clock buffer for each macro
     - clock tree with setup repair (global route trial: -165.8 ps, -99.4 ns,
       hold -78.6 ps)
     - -43.7
     - -9.3
     - not repaired
     - 242 (global route trial)
     - not routed
     - 96,333 cells after the tree

   * - r7
     - r6's clock tree, own global route stage with repairs (commit 852842f)
     - detailed route stopped after two passes, GDS, whole sign-off run
       (global route: +0.2 ps after setup repair, hold -78.2 ps)
     - -79.3 (sign-off, extracted)
     - -17.2
     - -91.4, not repaired
     - 81 after five rounds
     - 9,429 after two passes; 553 shorts at sign-off
     - 98,008 standard cells

   * - r8
     - r4's placement, clock gates on a tree of their own, SLVT clock cells,
       global route stage with port, slew and bulk hold repair
     - global route with repairs and a final route (clock tree: -5.5 ps
       after repair, skew 61.8 ps and insertion 373.5 ps at SS on placement
       estimates)
     - -34.4 (global route)
     - -1.9
     - +3.8 at global route
     - 0 after the final route (79 after the first five rounds)
     - not routed
     - 104,053 standard cells
   * - r9
     - r8's tree with clusters of 40 sinks and BUFx12f macro buffers
     - clock tree with setup repair; skew 66.2 ps and insertion 373.0 ps at
       SS, not taken further
     - +0.2
     - 0.0
     - not repaired
     - not routed
     - not routed
     - not counted
   * - r10
     - r4's placement, the designed H-tree (4 quadrant and 15 tap buffers)
       with balanced register groups, ICGx5 gates with 12 registers each
     - clock tree with setup repair; insertion 339.5 ps and skew 71.6 ps at
       SS on placement estimates, the clock report's first pass
     - +0.2
     - 0.0
     - -31.4 on placement estimates, not repaired
     - not routed
     - not routed
     - not counted

   * - r11
     - 32 tracker entries (commit d360441), die 260 x 195 um, chains in band
       order and again by clock leaf, equal-count tap regions, balanced
       macro clocks, trunk cells clear of the straps (commits up to ce9c54d
       and the final setup repair after it)
     - global route with repairs and a final route (placement: -48.8 ps,
       -0.65 ns; clock tree: +0.29 ps after repair, insertion 331.2 ps and
       skew 37.4 ps at SS on placement estimates)
     - +0.7 (global route)
     - 0.0
     - +6.0 at global route, 1,040 hold buffers
     - 0 after the final route
     - not routed
     - 90,026 standard cells
   * - r11 routed
     - r11's global route stage database, the flow's detailed route
       (commit 192df82), final stage on it alone (``build/r11d``); ECO
       stage started and stopped (DRT-1231)
     - detailed route to zero violations, GDS, whole sign-off run
       (commit e2f74f1); clock report after routing: insertion 349.7 ps and
       skew 61.2 ps at SS
     - -47.8 (sign-off, extracted)
     - -0.79
     - -16.2 at FF, 342 endpoints
     - 0
     - 33,851 after the first pass, 0 after the sixth; LVS clean
     - 90,026 standard cells
   * - r11 first outline
     - the same RTL at 256 x 192 um, chains in the old order
     - floorplan and placement only: 54.2% at floorplan, outside 52% +- 2
     - -120.4 (placement)
     - -62.8
     - not repaired
     - not routed
     - not routed
     - 87,932 placed cells

   * - r12
     - r11 with placement density 0.45, the six- and seven-pin AND-OR cells
       out of use, M2 and M3 adjustments of 0.50 and 0.30, clock pins 0.6 um
       higher (commit 61972f8)
     - first global route, stopped there (placement: -73.8 ps, -2.10 ns;
       clock tree: +0.08 ps after repair, insertion 355.5 ps and skew 66.0 ps
       at SS on placement estimates, clock report FAIL)
     - -54.9 (first global route)
     - -13.8
     - -62.4, not repaired
     - 51 after five rounds
     - not routed
     - 89,488 standard cells after the tree

   * - r13
     - r11 with the trunk rule at allowed widths: 0.16 um on M6, minimum
       width with double spacing on M7 (commit ce0cae3), from an empty build
       folder
     - detailed route to zero violations in 70 minutes; clock report after
       routing: insertion 329.2 ps and skew 49.6 ps at SS; ECO repaired
       (557 cells), its route not finished in the session
     - -60.6 (ECO's extraction of the detailed route); +2.7 after its repair,
       not yet routed
     - -0.19
     - -6.6 at FF, 103 endpoints
     - 0 (44 after the first route, 40 of it on M6)
     - 33,785 after the first pass, 0 after the sixth
     - 25,946 um\ :sup:`2`
   * - r14
     - release run: a clean checkout of commit d7bda38 with an empty build
       folder, continued at commits f7198e1 and 029cde3 after two ECO route
       faults (``make signoff``, 8 threads)
     - ECO routed to zero violations in its second session, GDS, whole
       sign-off run (SIGNOFF FAIL: setup, slew, routing spacing), own checks,
       views; clock report after routing: insertion 330.1 ps and skew
       49.9 ps at SS; global route stage: setup +0.01 ps, hold +6.08 ps
     - -4.5 (sign-off, extracted, 3 endpoints)
     - -0.006
     - +3.0 at FF, met at every corner
     - 0 (44 after the first route)
     - flow's route 33,785 after the first pass, 0 after the sixth; ECO's
       route 0 after five passes; sign-off routing check 18 M6 spacing
       markers; DRC clean outside the stock classes; LVS clean
     - 90,544 standard cells; 12,735 um\ :sup:`2` of cells and 25,780 with
       the macros (sign-off)
   * - r15
     - release run: one ``make signoff`` of commit 8e9dfec from a clean
       checkout with an empty build folder, 8 threads; the ECO with strong
       long-wire buffers, trunk patches and a second round
     - ECO in two rounds, each routed to zero violations, GDS, whole sign-off
       run (slew open; the setup and spacing rows of r14 met and removed),
       own checks, views; clock report after routing: insertion 329.6 ps and
       skew 49.7 ps at SS
     - +5.8 (sign-off, extracted)
     - 0
     - +4.6 at FF, met at every corner
     - 0 (44 after the first route)
     - flow's route as r14's; ECO routes 0 in both rounds; sign-off routing
       check no marker; DRC clean outside the stock classes; LVS clean
     - 90,569 standard cells; 12,738 um\ :sup:`2` of cells and 25,783 with
       the macros (sign-off)

   * - r16
     - r15's detailed route, restarted at commit a2be3f3: the ECO's design
       repair on three times the platform's wire RC with a Steiner estimate
       of every net it changes (turned back by commit e968157)
     - ECO round 1 routed to zero violations; round 2's repair stopped on
       EST-0104; no final stage, no sign-off run
     - -13.8 (ECO round 1, extracted, 2 endpoints)
     - not read
     - +5.3 at FF
     - not read (incremental route)
     - ECO route 0 after its second session
     - 733 cells added by the repair, 214 of them long-wire buffers

   * - r17
     - commit e968157 (r15's flow) from a clean checkout on a new machine,
       8 threads; then the trunk nets routed alone on its global route
       (``scripts/trunk_route_probe.tcl``): as built, with a free site
       beside each trunk cell, and with their guides below M6 cut to the pins
     - flow's detailed route; compliance report on it (167.962 um of trunk
       wire off M6 and M7; 282.650 um in the first two probes, 254.247 with
       the guides cut to the pins); no ECO
     - +0.01 (global route stage, estimate)
     - 0
     - +6.08 (global route stage, estimate)
     - 0 (44 after the first route)
     - 33,785 after the first pass, 0 after the sixth, as r14 and r15
     - 25,946 um\ :sup:`2` (global route stage)

   * - r18
     - r17's build folder at commit d502c05: the trunk nets' guides below M6
       cut to their pins at the end of the global route stage
     - flow's detailed route; compliance report on it: 141.433 um of trunk
       wire off M6 and M7 (r17: 167.962); clock report after routing:
       insertion 329.0 ps and skew 49.8 ps at SS; no ECO
     - +0.01 (global route stage, estimate)
     - 0
     - +6.08 (global route stage, estimate)
     - 0 (44 after the first route)
     - 33,754 after the first pass, 0 after the sixth
     - 25,946 um\ :sup:`2` (global route stage)

   * - r19
     - commit f12c6ec from a clean checkout: hit0 and ray1 abut, 21 um pin
       channels, 35% slew margin at global route, ECO guide cut, ``core_clk``
       at 3.6 um
     - global placement, stopped by hand (other units filled the channels)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 448 and 555 um\ :sup:`2` of cells in the two pin channels
   * - r20
     - commit 4701262: r19 with a partial blockage of 30% over each pin
       channel
     - detailed placement, stopped with DPL-0033 (end caps under the
       blockages)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 174 and 150 um\ :sup:`2` of cells in the pin channels
   * - r21
     - commit 3a652d3: r20 with the blockages removed after global placement
     - global route stage, first route stopped with GRT-0229 (the tree
       builder's rules); the stage run again on its clock-tree database at
       commit 8f9b42e, without those rules, to its end
     - +0.10 (global route stage, estimate; -61.13 after the first route)
     - 0
     - +5.60 (global route stage, estimate)
     - 0 after the first route and after the final route
     - not routed
     - 3,112 hold buffers at the end of the stage (r13: 810)

   * - r22
     - commit 8f9b42e from a clean checkout: r21 with the tree builder's
       rules taken off before the first route; the release 1.1 candidate
     - ECO second round (stopped with the working session); after the first
       ECO round 28 slew violations at SS; compliance on the flow's detailed
       route 136.330 um of trunk wire off M6 and M7
     - -4.7 (extracted, after the first ECO round; -12.0 before the ECO)
     - -0.01
     - +3.2 (extracted, after the first ECO round; -22.4 before)
     - 0 (0 after the first route)
     - 33,977 after the first pass, 0 after the sixth
     - 3,112 hold buffers in the global route stage, 1,104 cells in the
       first ECO round
   * - r23
     - commit 7507d41 from a clean checkout: r22 with every net's wire held
       to 80 um from its driver in the global route stage; release 1.1
     - the whole ``make signoff`` (5 h 24 min), the whole sign-off run,
       own checks, views, ``--record`` and ``--release``; no slew,
       capacitance or fanout violation at any corner; compliance 142.154 um
       of trunk wire off M6 and M7
     - -4.1 (sign-off, SS, 8 endpoints; the ECO's own timer +2.9)
     - -0.01 (sign-off, SS)
     - +5.8 (sign-off, FF)
     - 0 after the first and the final route
     - 35,438 after the first pass, 0 after the twelfth
     - 95,590 placed cells; about 2,900 buffers from the wire limit, 68
       cells in the first ECO round
   * - r24
     - commit 611925b from a clean checkout: the RTL mended for the
       traversal and CONSTRUCT race, the ECO's 12 ps setup margin; again
       from the global route stage at commit 5d99303 (trunk guide cut that
       keeps each net's guides joined)
     - first attempt stopped at the detailed route's guide read (DRT-0218);
       then through the detailed route; the ECO again in a later session at
       commits ea4601c and 8b76ead (both stopped: constraints read before
       the parasitics, then reduced parasitics) and d01359d, whose first
       round was taken by hand through the final stage and the whole
       sign-off run (not a release); compliance 154.877 um of trunk wire
       off M6 and M7
     - +4.4 (sign-off, SS, the first ECO round at d01359d; its own timer
       +4.3; -23.1 on the extracted detailed route before the ECO)
     - 0.00 (sign-off, SS)
     - +3.7 (sign-off, FF; -5.2 before the ECO)
     - 0 after the first and the final route
     - 36,479 after the first pass, 0 after the last; the ECO's route 0
       after its third session
     - 2,865 hold buffers in the global route stage, 26,513 um\ :sup:`2`;
       114 cells added and 229 resized in the ECO at d01359d; 94,767
       placed cells
   * - r25
     - commit 28f6b0c in r24's clone, r24's stages up to the detailed route
       fresh by the stamps: the ECO sizes up the clock gate behind any clock
       pin over 68 ps at SS, and its second-round setup bar is 1 ps
     - release 1.2: the ECO in two rounds (the second called by a clock pin
       over the bar after the first round's route), the final stage, the
       whole sign-off run, ``--record`` and ``--release``; compliance
       154.877 um of trunk wire off M6 and M7
     - -1.4 (sign-off, SS, 3 endpoints from ``mem_req_ready``; the ECO's own
       timer +1.7, with another port budget reference register)
     - -0.003 (sign-off, SS)
     - +3.8 (sign-off, FF)
     - r24's: 0 after the first and the final route
     - the ECO's routes 0: round one's second session (the first stopped on
       DRT-1231), round two's first
     - 114 and 6 cells added, 232 and 23 resized in the two ECO rounds, 3
       clock gates sized up (one of them twice); 94,773 placed cells, 13,290 um\ :sup:`2`

   * - r26
     - commit 004b179 in r24's clone, r24's stages up to the detailed route
       fresh by the stamps: the ECO takes the port budgets' reference
       registers as sign-off does at each corner, and skews registers that
       sizing leaves under 8 ps at SS
     - release 1.3: the ECO in two rounds (the second called by a clock pin
       over the bar after the first round's route), the final stage, the
       whole sign-off run, ``--record`` and ``--release``; compliance
       154.877 um of trunk wire off M6 and M7
     - +10.2 (sign-off, SS; the ECO's own timer +10.3)
     - 0 (sign-off, SS)
     - +4.6 (sign-off, FF)
     - r24's: 0 after the first and the final route
     - the ECO's routes 0: round one's second session (the first stopped on
       DRT-1231), round two's first
     - 141 and 3 cells added (5 of them clock buffers for useful skew), 242
       and 41 resized in the two ECO rounds, 3 clock gates sized up (one of
       them twice); 94,797 placed cells, 13,293 um\ :sup:`2`
   * - r27
     - commit a87c400 in r24's clone, r24's stages up to the detailed route
       and r26's ECO fresh by the stamps: the trunk ECO stage lifts to M6
       and M7 the trunk guides that the global route left below M6 between
       pins, and routes those nets again
     - release 1.4: the trunk ECO, the final stage, ``--record`` and
       ``--release`` (the whole sign-off run inside ``make`` killed for
       memory and run again); compliance 137.978 um of trunk wire off M6
       and M7
     - +6.8 (sign-off, SS)
     - 0 (sign-off, SS)
     - +6.0 (sign-off, FF)
     - r24's: 0 after the first and the final route
     - the trunk ECO's route 0 after its second pass
     - 1 net routed again; 94,797 placed cells, 13,293 um\ :sup:`2`

Records: ``r1_trial_placement.rst``, ``r2_outline.rst``, ``r3_ci.rst``,
``r4_clock_tree.rst``, ``r5_route.rst``, ``r6_macro_clocks.rst``,
``r7_route.rst``, ``r8_clock_gates.rst`` (r8 and r9), ``r10_htree.rst``,
``r11_tracker32.rst``, ``r11_route.rst``, ``r12_routability.rst``,
``r13_trunk_rule.rst``, ``r14_release.rst``, ``r15_release.rst``,
``r16_wire_model.rst``, ``r17_trunk_access.rst``, ``r18_trunk_guides.rst``,
``r19_bank_row.rst`` (r19 to r21), ``r22_release.rst``, ``r23_release.rst``,
``r24.rst``, ``r25_release.rst``, ``r26_release.rst``, ``r27_release.rst``.
