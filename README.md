# Llama-HOU

Llama-HOU is the hit-object and deferred-invoke unit of a ray-tracing shader core. It holds up to 512 hit objects, written by the traversal unit at one a cycle, lets shaders query, modify, construct and release them through a 128-bit request port, and turns pairs of deferred invokes into shader launches. A refetch tracker of 32 entries (`TRACKER_ENTRIES`, 32 to 56 accepted) fetches each invoke's shader-table record once and shares it between every invoke that needs it, and a park FIFO keeps launches in order within each wave while records are fetched. The block is one flat design, `llama_hou`, on ASAP7 at 900 MHz at the SS corner, with eleven SRAM macros, under three manufacturability rules: clock trunks on M6 and M7 only, one M7 track in four reserved, and one site of padding beside every cell with six or more signal pins.

<img src="runs/r14_route.png" width="480" alt="llama_hou after detailed routing and the post-route ECO, release run r14">

**The block is not signed off.** The release run r14 (`runs/r14_release.rst`) built it from a clean checkout with an empty build folder through every stage, the post-route ECO, GDS, the whole sign-off run, the project's own checks and the hand-off views. Its whole sign-off run gave SIGNOFF FAIL: 23 checks passed, among them LVS, DRC on the new trunk rule, hold at every corner, the clock tree, IR drop and the goals; four targets still miss, each listed in `signoff/pending` with its figure and cause: setup at SS (-4.5 ps in 3 endpoints), slew (47 pins at SS), 18 M6 spacing markers beside the clock trunk in the routing check, and 200.4 um of clock trunk wire off M6 and M7 in the compliance report. The release run (`signoff run --release`) on r14 gave SIGNOFF FAIL on exactly those listed items and nothing else.

RTL freeze: the RTL in `rtl/` is frozen as of commit d360441, which set the tracker to 32 entries. A later RTL change needs a reason from a report, a review row or a failing test, named in its commit.

## Release 1.0

- Run: r14, started from a fresh clone of commit d7bda38 with an empty build folder (`make signoff NUM_CORES=8`, 8 threads), continued at commits f7198e1 and 029cde3 after two faults of the ECO stage's detailed route; the flow stages up to the detailed route ran once, at d7bda38, and the stage stamps kept them. The ECO stage and everything after it ran at commit 029cde3, which is the flow of this release. The run is a clean-checkout build in three invocations, not one uninterrupted `make signoff`; `runs/r14_release.rst` says what happened at each.
- Time: synthesis to the end of the flow's detailed route 1 h 40 min; the ECO stage with its two route sessions about 1 h 10 min; the final stage 5 min; the whole sign-off run 27 min; the own checks and the read-back of the views about 10 minutes, beside two more sign-off runs; the views 6.5 minutes with four jobs, beside the sign-off run. The three invocations together took 5 h 31 min from the start to the end of the read-back, with the first two ECO stages, the stopped sign-off run and the pauses between the invocations in them (about 2 hours), so one uninterrupted `make signoff` of commit 029cde3 is about 3 h 45 min on this machine.
- Verdict: `signoff run signoff/llama_hou.toml --release` on r14's results (commit 465e46b, with `signoff/pending` as it now stands) gave **SIGNOFF FAIL**: 25 checks passed, the record among them, and routing, slack and electrical failed, each only on an item that `signoff/pending` lists, since a release allows nothing open. The whole sign-off run inside `make signoff` (commit 029cde3, with r11's pending rows) gave SIGNOFF FAIL with drc and slack failing also on the stale DRC and hold rows, since removed. `runs/signoff.csv` was recorded from r14 by `signoff run --record` in a run of its own (the tool refuses `--record` with `--release`), which ended a few minutes before the release run's record check read it.
- Delivered files (built by `make handoff` into `build/flow/results/asap7/llama_hou/base/handoff`, read back by `make handoff-check`: HANDOFF CHECK PASS, 17 passed, every view with its 1,647 ports as in the RTL): `llama_hou.gds`, `llama_hou.layermap`, `llama_hou.v`, `llama_hou.lef`, `llama_hou_pins.csv`, `llama_hou_func.sdc`, `llama_hou_shift.sdc`, `llama_hou_SS.spef`, `llama_hou_TT.spef`, `llama_hou_FF.spef`, `llama_hou_func_SS.lib`, `llama_hou_func_TT.lib`, `llama_hou_func_FF.lib`, `llama_hou_shift_SS.lib`, `llama_hou_shift_TT.lib`, `llama_hou_shift_FF.lib`, `compliance.txt` and `SHA256SUMS`. `doc/integration.rst` describes them for the shader core.

## Targets and results

The bench, coverage and mutant figures come from the functional sign-off run of CI on commit d7bda38 (32 tracker entries), the same as those of r14's whole sign-off run. The layout figures come from release run r14 (`runs/r14_release.rst`): its whole sign-off run and own checks on the final database of the flow of commit 029cde3.

| target | specification | measured | run | status |
|---|---|---|---|---|
| traversal rate | 100 objects per 100 cycles | 100 | bench workload, 32 entries | met |
| launch rate, held records | 200 per 100 cycles | 200 | bench workload, 32 entries | met |
| held-record invoke to `launch_valid` | at most 12 cycles | 9 | bench workload, 32 entries | met |
| launch rate after a miss burst | two a cycle again | 200 (182 during the burst) | bench, 32 entries | met |
| testbench runs | all pass | 11 of 11 runs at 32 entries; also at 40 and 56 entries once (`doc/verification.rst`) | CI functional sign-off | met |
| coverage | 90% of lines and branches | 99.3% of lines, 99.0% of branches | CI functional sign-off | met |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 100%; both survivors shown equivalent in `doc/verification.rst` | CI functional sign-off | met |
| core clock, SS, 5% OCV, 30 ps | no negative slack | -4.5 ps in 3 of 28,262 endpoints (TNS -6.3 ps), from `tracker/queue_head[0]` into `tracker/lane_match[1].compare[5].equal` through a buffer with 78 loads; +120.3 ps at TT, +162.5 ps at FF; shift mode +753.0 ps at SS (r11: -47.8 ps) | r14 sign-off | **not met** |
| hold, SS to FF | no negative slack | +3.0 ps at FF, +12.9 ps at TT, +22.7 ps at SS, both modes (r11: -16.2 ps in 342 endpoints) | r14 sign-off | met |
| slew | Liberty and SDC limits | 47 pins over 320 ps at SS (worst 861.8 ps, bank 1's `_3456_/B1`), 26 at TT, 23 at FF, on nets of the ECO's long-wire buffers; capacitance and fanout met | r14 sign-off | **not met** |
| ports | a buffer at each port that switches | every switching port buffered | r14 sign-off | met |
| clock pin slew | at most 60 ps at TT | 46.8 ps at worst, 0 of 13,126 clock pins over; port registers within 32.0 ps of the mean at every corner | r14 sign-off | met |
| placed instances | about 50,000 (the original estimate); the plan corrected to the 89,982 cells synthesized at 32 entries, with 10% for repair | 90,544 standard cells, at most 98,980 allowed | r14 | met against the corrected plan; the original estimate is not met |
| outline | 4:3 at 52% starting utilization; die area at most 52,272 um2 | 260 x 195 um (50,700 um2), 52.6% at floorplan | r14 | met |
| SLVT share | at most 28% of instances | 1.76% (1,597 of 90,544 cells) | r14 | met |
| core clock insertion and skew | at most 350 ps and 80 ps over registers and macro pins, SS to FF | routed and extracted: SS 330.1 ps and 49.9 ps, TT 275.5 and 47.4, FF 247.2 and 47.7 (`make clock-report`; r11: 349.7 and 61.2 at SS) | r14 | met |
| macro clocks behind a gate | none | none | r14 | met |
| global route overflow | none before detailed routing | 0 after the stage's final route (44 after its first) | r14 | met |
| detailed route | no violation, no short | the flow's detailed route 0 violations after six passes (58.7 minutes, 36.3 GB); the ECO's route 0 after five passes in its second session; LVS clean, no short. The sign-off routing check finds 18 M6 spacing markers, each beside a clock trunk net | r14 | **not met** (sign-off routing check) |
| DRC | only the classes that a stock block has | 0 outside the stock classes on the 104 windows drawn of 520 (44,365 markers in 17 stock rules, not judged); r11's M6.W.3 and M7.W.3 are gone with the new trunk rule | r14 sign-off | met |
| scan chains | every chain shifts | 8 of 8 chains flushed on the final netlist in 3,806 shift cycles (7 of 1,860 to 1,863 flops on `core_clk`, one of 88 on `reg_clk`) | r14 | met |
| static IR drop | 2.5% per rail, sources on M8 | VDD 1.91% (13.4 mV), VSS 1.95% (13.6 mV), fed at the M8 supply pins at 86.8 mW | r14 sign-off | met |
| compliance report (trunk layers, reserved M7, padding) | no trunk wire off M6/M7 beyond pin access, nothing within the spacing of a reserved track, no padding violation | 200.4 um of trunk wire off M6/M7 in 1,170 shapes beyond the pin-access bound (r11: 183.0 um); 0 shapes on reserved M7 tracks; 0 of 3,664 padded cells without an empty site | r14 | **not met** (trunk layers) |
| sign-off | SIGNOFF PASS | `--release`: SIGNOFF FAIL, 25 checks passed, routing, slack and electrical failed on their listed open items only. The whole sign-off run inside `make signoff` took 27 minutes with 8 jobs | r14 release run | **not met** |

## What is done and what is open

Done:
- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`) and the tracker protocol models (`model/`, `doc/protocol_models.rst`, `make model`), which were checked with Rumur before the tracker RTL was written.
- The whole RTL at full size (`rtl/`), frozen, with the eleven macros behind wrappers and the project's own models of the three macro types (`models/`). The tracker size stands once, in `hou_pkg`, at 32 entries.
- The self-checking testbench and reference model (`tb/`, directed cases in `tests/cases/`, `doc/verification.rst`), eleven runs that take the tracker size from the design and pass at 32, 40 and 56 entries, with the sustained workload giving the rate and latency figures above, and about 99% of lines and branches covered. The two surviving mutants are shown equivalent, with their arguments, in `doc/verification.rst`.
- `make bench-assert`: every bench run with the RTL's assertions evaluated, including the tracker assertions for DR-1, DR-3 and DR-5, in CI, with its failing case on a tracker that skips the evictable check at use.
- Constraints for both modes (`constraints/`), and the flow (`flow/`, `Makefile`): designed macro placement, pins by interface and side, the power grid with M8 supply pins and narrow M7 straps centred on the tracks between the reserved ones, routing obstructions on one M7 track in four, padding before every legalization, scan flops and eight chains stitched by placement in band order and, after the tree, again by clock leaf.
- The designed `core_clk` tree (`flow/clock_tree.tcl`, `flow/clock_balance.tcl`): root by the pin, an M6/M7 trunk to the die centre under its own routing rule (0.16 um on M6, minimum width with double spacing on M7), an H-tree of four quadrant and sixteen tap buffers over regions of equal register count, the tool's small trees below the taps, clock gates cloned to the leaf level and grown on a tree of their own from a second branch buffer, every group balanced by its mean latency, each macro on its own buffer fed from the level that brings it nearest the register mean, SLVT clock cells, and every clock net above the leaves routed on M6 and M7.
- The project's own global route stage (`flow/global_route.tcl`): unbuffered input ports and `scan_en` buffered, trunk cells moved clear of the M5 and M6 straps and fixed, five congestion rounds, slew repair with a 25% margin, setup repair, hold repair in bulk rounds with the 6 ps margin that the plan derives, a fresh final route, setup repair on it and one more hold pass.
- The post-route ECO stage (`flow/eco.tcl`, `make eco`, between the detailed route and the final stage, in three sessions so that the detailed router never shares memory with the timer): the routed database extracted in a session of its own and read for the slow and the fast corner, then, where setup, hold, slew or capacitance miss, slew repair, setup repair by sizing and threshold voltage only, hold in bulk rounds (the platform's hold buffer HB4xp67 where a pin is short by more than 15 ps and has setup slack to pay for it, BUFx2 elsewhere) and `repair_timing` for what is left, legalization with every unchanged cell locked, the wires of changed nets removed, incremental global route and detailed route in a session of its own (when the router stops on a pin without access, DRT-1231, that pin's net loses its wires too and a new session routes again, three at most; a route that ends with any violation stops the stage), antenna repair, fill, and a last extraction and report. The detailed router's own database is kept as `5_route_pre_eco.odb`.
- The project's own checks, each seen to fail on its bad input (the `-bad` targets, together `make checks-bad`): `make check-floorplan` (floorplan and scan targets), `make check-layout` (SLVT share, and placed cells against the corrected plan with 10% for repair), `make clock-report` (insertion and skew over every `core_clk` sink, registers and macro clock pins, at SS, TT and FF, with the clock gate inputs shown apart, and no macro clock behind a gate), `make scan-shift` (every chain flushed in Icarus on the layout netlist), `make compliance` (clock-trunk wire by layer with the pin-access bound that the plan derives, shapes within the spacing of a reserved M7 track, padding) and `make xcheck` (four-state power-up run).
- Hand-off views for the shader core (`make handoff`, `doc/integration.rst`): the GDS with its layer map, the netlist, a LEF abstract with the reserved M7 tracks open, Liberty models of both modes at SS, TT and FF, SPEF, constraints for integration, the published pin order and the compliance report. `make handoff-check` reads each view back with a tool that uses it and holds its ports to the RTL's. Built and read back on r7's and r11's databases, and on release run r14's final database: 17 files, every view read back with its 1,647 ports as in the RTL (`HANDOFF CHECK PASS: 17 passed, 0 failed`). `make signoff` builds and checks them after the sign-off run.
- CI (`.ci/run`): lock, design, bench, mutants and coverage sign-off, the assertion bench and its failing case, the flow through global placement (without its timing-driven rounds) with its own stops, early sign-off on the placed database, and the floorplan and scan check with its failing case. Dry runs on fresh clones with an empty home passed all 8 steps: commit 6abf724 in 21.5 minutes, commits de56b7f and e64718b in about 20 minutes, and commit e2f74f1, each confined to 6 or 7 cores beside a place-and-route run; commit defe1a0 in 10 minutes on this machine, beside the ECO stage of run r13, and commit d7bda38 in 8.7 minutes on a new machine of the same kind, beside the first stages of release run r14; commit 8f0695e (the ECO route changes) in 10.3 minutes beside two sign-off runs.
- Run r7 (`runs/r7_route.rst`): the 40-entry RTL routed to GDS, with the whole sign-off run in both modes at SS, TT and FF made on it to its end.
- Runs r8 and r10 (`runs/r8_clock_gates.rst`, `runs/r10_htree.rst`): the clock gates on a tree of their own, and the plan's H-tree.
- Run r11 (`runs/r11_tracker32.rst`, `runs/r11_route.rst`): the 32-entry RTL through the clock tree, the global route stage (no overflow, 1,040 hold buffers against about 4,600 in r8) and the flow's detailed route to zero violations, then the final stage, GDS, the whole sign-off run and the own checks. The clock tree meets 350 ps and 80 ps after routing at SS, TT and FF, LVS is clean, IR drop is within 2.5% on both rails, and every scan chain shifts.
- Run r12 (`runs/r12_routability.rst`): routability changes judged at the clock tree and first global route, and turned back.
- Run r13 (`runs/r13_trunk_rule.rst`): the trunk rule at widths the deck allows, from an empty build folder through the global route stage in 37.7 minutes on this machine (synthesis 3.0, floorplan 1.7, global placement 6.8, rest of placement 3.1, clock tree 6.6 and global route stage 16.6 minutes), no overflow; detailed route to zero violations in 70 minutes (r11: 2 h 48 min on the machine before); the ECO stage's repair in its own session (setup +2.7 ps, hold +6.0 ps before its route, 557 cells added), its detailed route not finished in the session.
- Release run r14 (`runs/r14_release.rst`): every stage from an empty build folder, the ECO stage to a clean route, GDS, the whole sign-off run, the own checks and the views; hold met at every corner, setup -4.5 ps, LVS clean, DRC clean on the new trunk rule, clock tree and IR drop met.
- Flow stages are redone when the content of their inputs changes (`scripts/stage_stamps.py`, below).

Open:
- Setup at SS: -4.5 ps in 3 endpoints on r14 (TNS -6.3 ps), in the tracker's lane compare behind a buffer with 78 loads and one from the shader's forward handle into its response data. The ECO's repair read +2.7 ps on its global routes, and the detailed route of its changes took 7.2 ps; the ECO stage repairs once, on the detailed router's database, and does not repair again after its own route.
- Slew: 47 pins over 320 ps at SS on r14 (26 at TT, 23 at FF); the six worst, up to 861.8 ps, sit on nets of BUFx2 long-wire buffers that the ECO's design repair placed on global-route estimates. The repair read 7 before its route.
- Routing: the sign-off routing check finds 18 M6 spacing markers on r14, each between a clock trunk net under the 0.16 um trunk rule and another wire, 16 of them with nets that the ECO made. The router's own check read zero, and the LEF's M6 spacing for a wide wire equals the rule's; the cause is not found yet (`runs/r14_release.rst`).
- Trunk layers: 200.4 um of clock trunk wire off M6 and M7 in 1,170 shapes beyond the pin-access bound on r14 (r11: 183.0 um, r7: 137.5 um), short M2 to M5 jogs at the tree buffers' pins. Moving the trunk cells clear of the straps did not reduce it, and the wider M6 rule of r13 did not either. The router chooses that access; route guides or pre-routed access for the trunk nets are not tried yet, and the `core_clk` port still sits under an M6 strap pair (moving the clock pins up by 0.6 um clears it; not made).
- The release run was not one uninterrupted `make signoff`: the ECO stage's detailed route failed twice on the way (a pin name looked up without its escapes, then a second route in the same session that left 179 violations and passed them on), and the run was continued after each fix with the earlier stages kept by their stamps (`runs/r14_release.rst`).
- Routability changes (lower placement density, the six- and seven-pin AND-OR cells out of synthesis) were tried in r12 and turned back (`runs/r12_routability.rst`); the routes of r11, r13 and r14 converged without them.
- The design is about 1.8 times the original estimate of 50,000 instances at the smallest accepted tracker. `make check-layout` holds the placed count to the measured synthesis plus 10%.
- The whole sign-off run's constraint audit traces each of the 1,447 ports alone in each of its six mode and corner sessions; it took most of r7's 2 h 9 min and r11's 56.5 minutes, and r14's whole run took 27 minutes on this machine with 8 jobs. Nothing in the project's files sets this.
- Review item DR-7 (`doc/design_review.rst`) is closed by r11 and met again on r14 (330.1 ps and 49.9 ps at SS after routing, clock pin slew 46.8 ps at TT). DR-8 and R-7 have r14's static drop, 1.91% on VDD and 1.95% on VSS, the same as r11's.
- Clock gating is explicit only: `hou_clock_gate` on the tracker's entry keys and lookup queue and on the configuration registers.
- Runtime: from a clean checkout, r14's stages took 3.1 minutes (synthesis), 1.6 (floorplan), 7.3 (global placement), 3.1 (rest of placement), 7.3 (clock tree), 14.2 (global route stage), 63.3 (detailed route and fill; the router 58.7 minutes at 36.3 GB on 8 threads), 71.1 (ECO stage: repair 4.8, a route session stopped by DRT-1231 31.0, a second route session 32.9, report 2.3), 4.9 (final stage), 27.2 (whole sign-off run) and about 10 for the own checks and the read-back of the views, beside two more sign-off runs; the views took 6.5 minutes with four jobs beside the sign-off run, and take about 15 in `make signoff`'s own sequence. That is about 3 h 45 min from a clean checkout, within the 7 hours asked for. CI's dry run took 8.7 minutes.

## Building

Required tools: the machine's `signoff` command, which is the project's sign-off (read `signoff help`); OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform; Yosys with `read_slang`; Verilator 5; Icarus Verilog 13 (for `make xcheck` and `make scan-shift`); KLayout (for `make picture`, and its Python module in `$PYTHON_EXE` for `make handoff-check`); Python 3; Rumur from Debian (for `make model`, installed by the target if missing).

| command | what it does | time on 4 to 8 threads |
|---|---|---|
| `bash .ci/run` | everything CI checks | 8.7 min (commit d7bda38) |
| `make bench` | lock, design, bench, mutants and coverage sign-off | about 15 min |
| `make bench-assert`, `make bench-assert-bad` | every bench run with the RTL's assertions (Verilator `--assert`), and the same on a tracker with a stale-candidate fault, which must fail | about a minute each |
| `make synth`, `make floorplan`, `make global-place`, `make place` | the flow stages, under `build/flow` | 3.1, 1.6, 7.3 and 3.1 min (r14) |
| `make cts` | the designed clock tree, its balancing, the chains stitched again and setup repair | 7.3 min (r14) |
| `make grt-trial` | global route of the clock-tree database with congestion allowed: overflow by layer and timing | 25 min |
| `make route` | own global route stage with its repairs, then the flow's detailed route | global route stage 14.2 min; detailed route and fill 63.3 min on 8 threads to zero violations (36.3 GB peak, r14) |
| `make eco` | post-route repair on extracted parasitics, with its own incremental routes | 71.1 min on r14: repair 4.8, two route sessions (the first stopped by DRT-1231) 63.9 at 35.9 GB peak, report 2.3 |
| `make final` | fill, the final database, extraction report and GDS | 4.9 min (r14) |
| `make signoff` | every stage, the whole sign-off run and the own checks | about 3 h 45 min from a clean checkout (r14, in three invocations; see Open); the whole sign-off run 27.2 min with 8 jobs on r14 (56.5 min on r11, 2 h 9 min on r7 on slower machines) |
| `make early` | early sign-off on the placed database | 4 min |
| `make check-floorplan`, `make check-layout`, `make compliance` | floorplan and scan targets, SLVT share and instance count, compliance report (routed database) | under a minute each |
| `make clock-report CLOCK_STAGE=4_cts` | clock insertion and skew at SS, TT and FF | 2 min on 2 threads (r14's final database) |
| `make scan-shift SCAN_ODB=...` | scan shift simulation of the layout netlist through every chain; two copies must not run in one build folder at once | 2 to 5 min |
| `make checks-bad` | each own check on its bad input, which must fail | 15 min |
| `make placed-timing STAGE=3_5_place_dp`, `make picture` | timing report and picture of a stage | 2 min |
| `make model`, `make model-variants` | the protocol models, and each rule removed in turn | 5 and 9 min |
| `make xcheck` | four-state power-up run | under a minute |
| `make count-cells` | cells by unit from a hierarchical synthesis | 9 min |
| `make -j4 handoff`, `make handoff-check`, `make handoff-check-bad` | hand-off views of the final database for the shader core (`doc/integration.rst`), each read back by a tool that uses it, and the read-back on a bad LEF and Liberty model | 6.5 min and 1 min on r14 beside the sign-off run; 4 s |

`build/` is a working folder and is not committed.

Each flow stage is redone when the content of its inputs changes, not their dates. `scripts/stage_stamps.py` stamps a stage once it is complete with a hash of the stage before and of its own inputs: the RTL files of `design.json` for synthesis, the settings of `flow/config.mk` from the first stage that reads them, the hooks that they name with every repository file those source, and the cell lists that the Makefile hands to the flow. Before any stage runs, the results of unchanged stages are touched in flow order and those from the first changed stage on are removed (`make stamps-status` lists them). The stamps date the results forward rather than the committed files back, because a new checkout leaves every committed file older than the current time, so the flow's own date checks pass and the working tree is left as it is. Results built before stamps existed are adopted with `make stamps-record RECORD="synth floorplan ..."`, and `make stamps-bad` checks on a copy of the inputs that touching a hook changes nothing, while changing one byte of it makes its stage and every later one stale.
