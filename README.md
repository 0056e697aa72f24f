# Llama-HOU

Llama-HOU is the hit-object and deferred-invoke unit of a ray-tracing shader core. It holds up to 512 hit objects, written by the traversal unit at one a cycle, lets shaders query, modify, construct and release them through a 128-bit request port, and turns pairs of deferred invokes into shader launches. A refetch tracker of 32 entries (`TRACKER_ENTRIES`, 32 to 56 accepted) fetches each invoke's shader-table record once and shares it between every invoke that needs it, and a park FIFO keeps launches in order within each wave while records are fetched. The block is one flat design, `llama_hou`, on ASAP7 at 900 MHz at the SS corner, with eleven SRAM macros, under three manufacturability rules: clock trunks on M6 and M7 only, one M7 track in four reserved, and one site of padding beside every cell with six or more signal pins.

<img src="runs/r7_route.png" width="480" alt="llama_hou after detailed routing, run r7">

The block is **not signed off**. The RTL was taken once through the designed clock tree, global and detailed routing to a GDS, and the whole sign-off run was made on it in both modes at SS, TT and FF (run r7, 40 tracker entries, SIGNOFF FAIL). Every failing item is listed below and in `signoff/pending`. The tracker is now at 32 entries, the end of the accepted range nearest the planned size, and run r11 has taken that RTL through the clock tree and the global route stage with the fixes that r7 and the later runs called for: scan chains in band order and stitched again by clock leaf, tap regions of equal register count, balanced macro clocks, trunk cells clear of the supply straps, and M7 straps centred on their tracks. r11 has not been routed in detail yet, so the sign-off figures in the table below are still r7's.

RTL freeze: the RTL in `rtl/` is frozen as of commit d360441, which set the tracker to 32 entries. A later RTL change needs a reason from a report, a review row or a failing test, named in its commit.

## Targets and results

The bench, coverage and mutant figures come from the functional sign-off run of CI on commit 6abf724 (32 tracker entries). The detailed-route, extraction and sign-off figures still come from run r7 (40 entries, the flow of commit 852842f and the sign-off configuration of commit 0dce6ea, `runs/signoff.csv`), since r11 has not been routed in detail. Figures marked r11 come from run r11 (commits d360441 to ce9c54d, `runs/r11_tracker32.rst`), which stops at global route.

| target | specification | measured | run | status |
|---|---|---|---|---|
| traversal rate | 100 objects per 100 cycles | 100 | bench workload, 32 entries | met |
| launch rate, held records | 200 per 100 cycles | 200 | bench workload, 32 entries | met |
| held-record invoke to `launch_valid` | at most 12 cycles | 9 | bench workload, 32 entries | met |
| launch rate after a miss burst | two a cycle again | 200 (182 during the burst) | bench, 32 entries | met |
| testbench runs | all pass | 11 of 11 runs at 32 entries; also at 40 and 56 entries once (`doc/verification.rst`) | CI functional sign-off | met |
| coverage | 90% of lines and branches | 99.3% of lines, 99.0% of branches | CI functional sign-off | met |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 100%; both survivors shown equivalent in `doc/verification.rst` | CI functional sign-off | met |
| core clock, SS, 5% OCV, 30 ps | no negative slack | r7 after extraction: -79.3 ps, 725 of 30,188 endpoints (TNS -17.2 ns). r11 at global route: +0.70 ps after its final route and repair | r7 sign-off, r11 | **not met** |
| hold, SS to FF | no negative slack | r7 after extraction, unrepaired: -91.4 ps at FF. r11 at global route: +6.00 ps at FF with 1,040 hold buffers (r8: about 4,600) | r7 sign-off, r11 | **not met** after extraction |
| slew | Liberty and SDC limits | 1,752 pins over 320 ps at SS (worst 435 ps); r11 repairs with a 25% margin, not measured after extraction | r7 sign-off | **not met** |
| clock pin slew | at most 60 ps at TT | 4,615 of 14,159 clock pins over (worst 164.9 ps), all behind clock gates. r10 after the tree, placement estimates: at most 47.7 ps | r7 sign-off, r10 | **not met** after routing |
| placed instances | about 50,000 (the original estimate); the plan corrected to the 89,982 cells synthesized at 32 entries, with 10% for repair | r11: 88,488 standard cells after the tree, 90,026 after the global route stage, at most 98,980 allowed | r11 | met against the corrected plan; the original estimate is not met |
| outline | 4:3 at 52% starting utilization; die area at most 52,272 um2 | 260 x 195 um (50,700 um2), 52.6% at floorplan | r11 | met |
| SLVT share | at most 28% of instances | 1.56% (1,402 of 90,026 cells) | r11 | met |
| core clock insertion and skew | at most 350 ps and 80 ps over registers and macro pins, SS to FF | r7 extracted: SS 498.5 ps and 161.0 ps. r11 after the tree, placement estimates: SS 331.2 and 37.4, TT 272.7 and 37.0, FF 241.9 and 36.8 | r7, r11 | **not met** after routing; met on placement estimates |
| macro clocks behind a gate | none | none | r11 | met |
| global route overflow | none before detailed routing | r11: 0 after the stage's final route | r11 | met |
| detailed route | no violation, no short | r7: 9,429 violations after two passes (stopped), 553 shorts at sign-off; r11 not routed in detail | r7 | **not met** |
| scan chains | every chain shifts | 8 of 8 chains flushed on r7's final netlist; r11 has 7 core chains of 1,860 to 1,863 flops and one of 88 on `reg_clk`, not yet flushed | r7 | met on r7 |
| static IR drop | 2.5% per rail, sources on M8 | VDD 1.65% (11.5 mV), VSS 1.74% (12.2 mV), fed at the M8 supply pins at the workload's power | r7 sign-off | met on r7 |
| compliance report (trunk layers, reserved M7, padding) | no trunk wire off M6/M7 beyond pin access, nothing within the spacing of a reserved track, no padding violation | r7 under the report's present rules: 137.5 um of trunk wire off M6/M7 in 859 shapes beyond the pin-access bound, 2,255 VSS strap and via shapes within a reserved track's spacing (the straps stood 16 nm off their tracks, since corrected), 0 padding violations | r7 | **not met** |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks passed; clocks failed (clock pin slew, since listed); lvs, electrical, slack, routing and drc open | r7 | **not met** |

## What is done and what is open

Done:
- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`) and the tracker protocol models (`model/`, `doc/protocol_models.rst`, `make model`), which were checked with Rumur before the tracker RTL was written.
- The whole RTL at full size (`rtl/`), frozen, with the eleven macros behind wrappers and the project's own models of the three macro types (`models/`). The tracker size stands once, in `hou_pkg`, at 32 entries.
- The self-checking testbench and reference model (`tb/`, directed cases in `tests/cases/`, `doc/verification.rst`), eleven runs that take the tracker size from the design and pass at 32, 40 and 56 entries, with the sustained workload giving the rate and latency figures above, and about 99% of lines and branches covered. The two surviving mutants are shown equivalent, with their arguments, in `doc/verification.rst`.
- `make bench-assert`: every bench run with the RTL's assertions evaluated, including the tracker assertions for DR-1, DR-3 and DR-5, in CI, with its failing case on a tracker that skips the evictable check at use.
- Constraints for both modes (`constraints/`), and the flow (`flow/`, `Makefile`): designed macro placement, pins by interface and side, the power grid with M8 supply pins and narrow M7 straps centred on the tracks between the reserved ones, routing obstructions on one M7 track in four, padding before every legalization, scan flops and eight chains stitched by placement in band order and, after the tree, again by clock leaf.
- The designed `core_clk` tree (`flow/clock_tree.tcl`, `flow/clock_balance.tcl`): root by the pin, a double-width M6/M7 trunk to the die centre, an H-tree of four quadrant and sixteen tap buffers over regions of equal register count, the tool's small trees below the taps, clock gates cloned to the leaf level and grown on a tree of their own from a second branch buffer, every group balanced by its mean latency, each macro on its own buffer fed from the level that brings it nearest the register mean, SLVT clock cells, and every clock net above the leaves routed on M6 and M7.
- The project's own global route stage (`flow/global_route.tcl`): unbuffered input ports and `scan_en` buffered, trunk cells moved clear of the M5 and M6 straps and fixed, five congestion rounds, slew repair with a 25% margin, setup repair, hold repair in bulk rounds with the 6 ps margin that the plan derives, a fresh final route, setup repair on it and one more hold pass.
- The post-route ECO stage (`flow/eco.tcl`, `make eco`, between the detailed route and the final stage): the routed database extracted in a session of its own and read for the slow and the fast corner, then, where setup, hold, slew or capacitance miss, slew repair, setup repair by sizing and threshold voltage only, hold in bulk rounds (the platform's hold buffer HB4xp67 where a pin is short by more than 15 ps and has setup slack to pay for it, BUFx2 elsewhere) and `repair_timing` for what is left, legalization with every unchanged cell locked, the wires of changed nets removed, incremental global route and detailed route (again with more nets unrouted if the router finds a pin without access, DRT-1231), antenna repair, fill, and a last extraction and report. The detailed router's own database is kept as `5_route_pre_eco.odb`.
- The project's own checks, each seen to fail on its bad input (the `-bad` targets, together `make checks-bad`): `make check-floorplan` (floorplan and scan targets), `make check-layout` (SLVT share, and placed cells against the corrected plan with 10% for repair), `make clock-report` (insertion and skew over every `core_clk` sink, registers and macro clock pins, at SS, TT and FF, with the clock gate inputs shown apart, and no macro clock behind a gate), `make scan-shift` (every chain flushed in Icarus on the layout netlist), `make compliance` (clock-trunk wire by layer with the pin-access bound that the plan derives, shapes within the spacing of a reserved M7 track, padding) and `make xcheck` (four-state power-up run).
- Hand-off views for the shader core (`make handoff`, `doc/integration.rst`): the GDS with its layer map, the netlist, a LEF abstract with the reserved M7 tracks open, Liberty models of both modes at SS, TT and FF, SPEF, constraints for integration, the published pin order and the compliance report. `make handoff-check` reads each view back with a tool that uses it and holds its ports to the RTL's. Both were tried on r7's database, where every view read back and matched. `make signoff` builds and checks them after the sign-off run.
- CI (`.ci/run`): lock, design, bench, mutants and coverage sign-off, the assertion bench and its failing case, the flow through global placement (without its timing-driven rounds) with its own stops, early sign-off on the placed database, and the floorplan and scan check with its failing case. Dry runs on fresh clones with an empty home passed all 8 steps: commit 6abf724 in 21.5 minutes and commit de56b7f in about 20 minutes, each confined to 6 or 7 cores beside a place-and-route run.
- Run r7 (`runs/r7_route.rst`, `runs/signoff.csv`): the 40-entry RTL routed to GDS, with the whole sign-off run in both modes at SS, TT and FF made on it to its end.
- Runs r8 and r10 (`runs/r8_clock_gates.rst`, `runs/r10_htree.rst`): the clock gates on a tree of their own, and the plan's H-tree.
- Run r11 (`runs/r11_tracker32.rst`): the 32-entry RTL through the clock tree and the global route stage. Its clock report passes at every corner on placement estimates with half of r10's skew (SS 331.2 ps and 37.4 ps), hold needed 1,040 buffers against about 4,600 in r8, and the global route has no overflow.
- Run r12 (`runs/r12_routability.rst`): routability changes judged at the clock tree and first global route, and turned back.
- Flow stages are redone when the content of their inputs changes (`scripts/stage_stamps.py`, below).

Open:
- Routing. r11 has not been routed in detail to its end. Its detailed route was started to measure it and stopped at the session's end: the first pass took 48 minutes on 8 threads with a 33.9 GB peak and left 33,851 markers (r7: 46,712), mostly end-of-line keep-outs and shorts on M2, and the second pass 51 minutes with a 36.8 GB peak, leaving 5,044 (`runs/r11_tracker32.rst`). The full route, final stage, sign-off run, hand-off views and the post-route repair are next, in that order. The detailed route of r7 was stopped after its second pass (9,429 violations), so sign-off finds 553 shorts there and the routing and DRC checks fail. A study of r7's route puts most markers where pin density is highest (tracker, allocator, the bank channels) and on five six- and seven-pin AND-OR cells, and proposes a lower placement density, those cells out of synthesis, more M2 and M3 adjustment and blockages along the bank macros' pin edges. Run r12 tried the first three together (`runs/r12_routability.rst`): at density 0.45 the clock report failed at the tree (SS insertion 355.5 ps, skew 66.0 ps) and the first global route overflowed, so the flow stays at r11's settings and the other changes are not judged apart. The route needs about 40 GB, so it runs on 8 threads with nothing large beside it.
- Setup: r7 reads -79.3 ps after extraction. r11 reads +0.70 ps at global route after its final route and repair (-60.5 ps before that repair, since the fresh route moved the parasitics). The worst path runs from the shader pipeline through the allocator into a bank macro's write data, and the global-route estimate was 11.6 ps optimistic on average on r7.
- Hold is met with the 6 ps margin on global-route parasitics in r11. Paths between clock leaves differ from the extraction by up to 73 ps on r7 (first percentile -32.6 ps), so they will need repair after the detailed route, on the extracted parasitics; no such ECO stage exists yet.
- Slew: 1,752 pins over 320 ps at SS in r7; r11's repair is not measured after extraction yet.
- Clock tree after routing: r11 has 18.8 ps of insertion to spare at SS on placement estimates, and routing added about 35 ps to r7's tree, so insertion may miss 350 ps once routed. The balancing holds every tap to the latest one (317.9 ps at SS), and the upper levels (root, trunk repeater, branch and quadrant buffers) take about 170 ps.
- Trunk layers: r7 has 137.5 um of trunk wire off M6 and M7 beyond the pin-access bound. r11 moves the trunk cells clear of the straps, which should take about a fifth of that; most of the rest is the router's own choice of access, and the `core_clk` port sits under an M6 strap pair (moving the clock pins up by 0.6 um clears it; not made, since r11's floorplan was already built).
- The design is about 1.8 times the original estimate of 50,000 instances at the smallest accepted tracker. `make check-layout` holds the placed count to the measured synthesis plus 10%.
- The whole sign-off run's constraint audit traced each of r7's 1,447 ports alone, about 5 s a port at that size, in each of its six mode and corner sessions, and took 2 h 8 min of the run's 2 h 9 min. The early run traces the bits of a bus together. Nothing in the project's files sets this.
- Review item DR-7 stays open until a routed run meets the clock targets (`doc/design_review.rst`). DR-8 and R-7 have r7's static drop, 1.65% on VDD and 1.74% on VSS.
- Clock gating is explicit only: `hou_clock_gate` on the tracker's entry keys and lookup queue and on the configuration registers.
- `make signoff` has not been run from a clean checkout to its end. Its stages on r11 took 6, 4, 20, 7 and 18 minutes (synthesis, floorplan, global placement, the rest of placement, clock tree) and about 45 minutes for the global route stage; with the detailed route (about three hours on r7) and the whole sign-off run (2 h 9 min on r7) it comes to about 7.5 hours, over the 7 hours asked for.

## Building

Required tools: the machine's `signoff` command, which is the project's sign-off (read `signoff help`); OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform; Yosys with `read_slang`; Verilator 5; Icarus Verilog 13 (for `make xcheck` and `make scan-shift`); KLayout (for `make picture`, and its Python module in `$PYTHON_EXE` for `make handoff-check`); Python 3; Rumur from Debian (for `make model`, installed by the target if missing).

| command | what it does | time on 4 to 8 threads |
|---|---|---|
| `bash .ci/run` | everything CI checks | about 20 min |
| `make bench` | lock, design, bench, mutants and coverage sign-off | about 15 min |
| `make bench-assert`, `make bench-assert-bad` | every bench run with the RTL's assertions (Verilator `--assert`), and the same on a tracker with a stale-candidate fault, which must fail | about a minute each |
| `make synth`, `make floorplan`, `make global-place`, `make place` | the flow stages, under `build/flow` | 6, 4, 20 and 7 min (r11) |
| `make cts` | the designed clock tree, its balancing, the chains stitched again and setup repair | 18 min (r11) |
| `make grt-trial` | global route of the clock-tree database with congestion allowed: overflow by layer and timing | 25 min |
| `make route` | own global route stage with its repairs, then the flow's detailed route | global route with its repairs about 45 min (r11, in three sessions); detailed route 107 min for pin access and its first two passes on 8 threads (36.8 GB peak, r11), the full route not yet run |
| `make eco` | post-route repair on extracted parasitics, with its own incremental routes | not yet run on a full design |
| `make final` | fill, the final database, extraction report and GDS | 12 min |
| `make signoff` | every stage, the whole sign-off run and the own checks | not yet run from a clean checkout; the whole sign-off run took 2 h 9 min on r7 with 6 cores, most of it the constraint audit, which goes through the 1,447 ports one at a time |
| `make early` | early sign-off on the placed database | 4 min |
| `make check-floorplan`, `make check-layout`, `make compliance` | floorplan and scan targets, SLVT share and instance count, compliance report (routed database) | under a minute each |
| `make clock-report CLOCK_STAGE=4_cts` | clock insertion and skew at SS, TT and FF | 6 min |
| `make scan-shift SCAN_ODB=...` | scan shift simulation of the layout netlist through every chain | 5 min |
| `make checks-bad` | each own check on its bad input, which must fail | 15 min |
| `make placed-timing STAGE=3_5_place_dp`, `make picture` | timing report and picture of a stage | 2 min |
| `make model`, `make model-variants` | the protocol models, and each rule removed in turn | 5 and 9 min |
| `make xcheck` | four-state power-up run | under a minute |
| `make count-cells` | cells by unit from a hierarchical synthesis | 9 min |
| `make -j4 handoff`, `make handoff-check`, `make handoff-check-bad` | hand-off views of the final database for the shader core (`doc/integration.rst`), each read back by a tool that uses it, and the read-back on a bad LEF and Liberty model | 15 min, 2.5 min and 4 s on r7 |

`build/` is a working folder and is not committed.

Each flow stage is redone when the content of its inputs changes, not their dates. `scripts/stage_stamps.py` stamps a stage once it is complete with a hash of the stage before and of its own inputs: the RTL files of `design.json` for synthesis, the settings of `flow/config.mk` from the first stage that reads them, the hooks that they name with every repository file those source, and the cell lists that the Makefile hands to the flow. Before any stage runs, the results of unchanged stages are touched in flow order and those from the first changed stage on are removed (`make stamps-status` lists them). The stamps date the results forward rather than the committed files back, because a new checkout leaves every committed file older than the current time, so the flow's own date checks pass and the working tree is left as it is. Results built before stamps existed are adopted with `make stamps-record RECORD="synth floorplan ..."`, and `make stamps-bad` checks on a copy of the inputs that touching a hook changes nothing, while changing one byte of it makes its stage and every later one stale.
