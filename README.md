# Llama-HOU

Llama-HOU is the hit-object and deferred-invoke unit of a ray-tracing shader core. It holds up to 512 hit objects, written by the traversal unit at one a cycle, lets shaders query, modify, construct and release them through a 128-bit request port, and turns pairs of deferred invokes into shader launches. A refetch tracker of 32 entries (`TRACKER_ENTRIES`, 32 to 56 accepted) fetches each invoke's shader-table record once and shares it between every invoke that needs it, and a park FIFO keeps launches in order within each wave while records are fetched. The block is one flat design, `llama_hou`, on ASAP7 at 900 MHz at the SS corner, with eleven SRAM macros, under three manufacturability rules: clock trunks on M6 and M7 only, one M7 track in four reserved, and one site of padding beside every cell with six or more signal pins.

<img src="runs/r27_final.png" width="480" alt="llama_hou final layout of release run r27">

Release 1.4 is run r27 (`runs/r27_release.rst`): `make signoff NUM_CORES=12` at commit a87c400, with every stage up to the flow's detailed route taken from run r24's build and the ECO stage's database from release run r26's, both of the same inputs (the stage stamps found them fresh), and the new trunk ECO stage, the final stage, GDS, the project's own checks and the hand-off views run by that one invocation. The trunk ECO stage (commit a87c400) routes again on M6 and M7 the trunk nets whose guides the global route left below M6 between pins: on r26's ECO database one clock gate branch net, which had 19.0 um of trunk wire on M4 and M5. The project's compliance report now finds 137.978 um of trunk wire off M6 and M7 (release 1.3: 154.877 um; release 1.1: 142.154 um); the rule is still not met and is listed in `signoff/pending`. Setup at SS is met (+6.8 ps; release 1.3: +10.2 ps) and hold at FF (+6.0 ps; release 1.3: +4.6 ps). Every layout figure below is r27's unless a row names another run.

`signoff run --release` on r27's results (commit 76c3010's pending list and record, the lock compared) gave **SIGNOFF PASS**: 29 checks passed, none failed or open, as on release 1.3; that is the verdict of the sign-off command alone. **The block is not signed off**: it is signed off when one `make signoff` run gives SIGNOFF PASS and the project's own checks pass, and the project's compliance report, one of those checks, fails on the clock trunk layer rule (137.978 um of trunk wire off M6 and M7, which the sign-off command does not judge), so `make signoff` fails.

RTL freeze: the RTL in `rtl/` is frozen as of commit d360441, which set the tracker to 32 entries. A later RTL change needs a reason from a report, a review row or a failing test, named in its commit. Commit e9ee9fd changed it for the failing test `construct_race`: a traversal object accepted with the last free handle, at the same edge as a CONSTRUCT or one edge after it, waited for the next RELEASE, since the CONSTRUCT took that handle. A CONSTRUCT now takes a pool handle only while the pools hold more handles than the objects in the traversal skid, and `trav_ready` asks for one more free handle while a CONSTRUCT is accepted (the plan, Traversal and allocation).

## Release 1.4

- Run: r27, `make signoff NUM_CORES=12` (12 threads, confined to 12 of the 15 cores) at commit a87c400, started at 19:37:52 UTC in run r24's clone. The stage stamps found synthesis to the ECO fresh at that commit, so those results are r24's build up to the detailed route (`runs/r24.rst`) and r26's ECO (`runs/r26_release.rst`); the trunk ECO, the final stage, the own checks and the views ran in that one invocation. `runs/r27_release.rst` gives each stage's time and lines.
- Time: trunk ECO 42.4 min (one guide set lifted, detailed route 34.1 min at 37.4 GB peak); final stage 8 min; 1 h 43 min for the invocation (19:37:52 to 21:20:29).
- Verdict: the whole sign-off run inside `make signoff` was killed by the kernel for want of memory after 12 minutes, while the `--record` run and a CI dry run ran beside it; its parasitics were complete and equal the `--record` run's, and the own checks and views went on. It was run again by hand in the clone at the same commit, beside the release run: SIGNOFF PASS, 28 passed, not applicable: lock (no locked copy in a clone), frozen, antenna, rebuilt, levels, faults. `runs/signoff.csv` was recorded from r27 by `signoff run --record` in a run of its own (SIGNOFF PASS, 28 passed); commit 76c3010 commits it with the compliance row. `signoff run signoff/llama_hou.toml --release` then ran once on r27's results from the working copy at commit 76c3010, with the lock compared (60 minutes, beside the rerun of the whole sign-off run): **SIGNOFF PASS**, 29 passed, not applicable: frozen, antenna, rebuilt, levels, faults.
- Delivered files (in `build/flow/results/asap7/llama_hou/base/handoff`, read back by `make handoff-check`: HANDOFF CHECK PASS, 17 passed): the same 18 files as release 1.0, built from r27's final database.

## Release 1.3

- Run: r26, `make signoff NUM_CORES=12` (12 threads, confined to 12 of the 15 cores) at commit 004b179, started at 12:40 UTC in run r24's clone. The stage stamps found synthesis to the flow's detailed route fresh at that commit, so those results are r24's build of the same inputs (`runs/r24.rst`); the ECO, the final stage, the whole sign-off run, the own checks and the views ran in that one invocation. `runs/r26_release.rst` gives each stage's time and lines.
- Time: ECO 2 h 26 min (round one 90 min, with a route session stopped by DRT-1231; round two 56 min, called by a clock pin over the ECO's slew bar after round one's route); final stage 9 min; whole sign-off run 60 min beside the `--record` run; own checks and views 43 min beside the release run; 4 h 18 min for the invocation (12:40 to 16:58).
- Verdict: the whole sign-off run inside `make signoff` gave SIGNOFF FAIL, on slack, only because its pending list (commit 004b179) still held the setup row, under which nothing failed: every setup and hold item passed, and 27 groups passed. `runs/signoff.csv` was recorded from r26 by `signoff run --record` in a run of its own (SIGNOFF PASS, 28 passed); commit 3076469 commits it and removes the setup row. `signoff run signoff/llama_hou.toml --release` then ran once on r26's results from the working copy at commit 3076469, with the lock compared (55 minutes, beside the own checks and views and a CI dry run): **SIGNOFF PASS**, 29 passed, not applicable: frozen, antenna, rebuilt, levels, faults.
- Delivered files (in `build/flow/results/asap7/llama_hou/base/handoff`, read back by `make handoff-check`: HANDOFF CHECK PASS, 17 passed): the same 18 files as release 1.0, built from r26's final database.

## Release 1.2

- Run: r25, `make signoff NUM_CORES=12` (12 threads, confined to 12 of the 15 cores) at commit 28f6b0c, started at 07:07 UTC in run r24's clone. The stage stamps found synthesis to the flow's detailed route fresh at that commit, so those results are r24's build of the same inputs (`runs/r24.rst`); the ECO, the final stage, the whole sign-off run, the own checks and the views ran in that one invocation. `runs/r25_release.rst` gives each stage's time and lines.
- Time: ECO 2 h 38 min (round one 87 min, with a route session stopped by DRT-1231; round two 71 min, called by a clock pin over the ECO's slew bar after round one's route); final stage 8 min; whole sign-off run 57 min beside the `--record` run; own checks and views 51 min beside the release run; 4 h 34 min for the invocation. r24's stages up to the detailed route, as they stand, took 2 h 52 min on the same machine (synthesis to the clock tree 35.7 min, global route stage 38.5, detailed route and fill 97.5).
- Verdict: the whole sign-off run inside `make signoff` gave SIGNOFF FAIL: slack on setup at SS (-1.4 ps on 3 endpoints), clocks only on the two stale clock-pin slew rows (55.2 ps at TT at worst, none over 60), and the record open on wire length under its pending row. `runs/signoff.csv` was recorded from r25 by `signoff run --record` in a run of its own (commit 83b989c removes the stale rows). `signoff run signoff/llama_hou.toml --release` then ran once on r25's results from the working copy at commit 83b989c, with the lock compared (54 minutes): **SIGNOFF FAIL**, 28 passed, failed: slack, on the listed setup item alone.
- Delivered files (in `build/flow/results/asap7/llama_hou/base/handoff`, read back by `make handoff-check`: HANDOFF CHECK PASS, 17 passed): the same 18 files as release 1.0, built from r25's final database.

## Release 1.1

- Run: r23, one uninterrupted `make signoff NUM_CORES=8` (8 threads, confined to 8 of the 15 cores) from a fresh clone of commit 7507d41 with an empty build folder, started at 03:38 UTC; `runs/r23_release.rst` gives each stage's time and lines.
- Time: synthesis to the end of the clock tree 27.5 min; global route stage 28.2 min; detailed route and fill 95.8 min (12 passes, 36.7 GB peak); ECO 111 min (round one 74.4 min with a route session stopped by DRT-1231, round two about 37); final stage 5 min; whole sign-off run 28 min; own checks and views 28 min. 5 h 24 min in all, within the 7 hours asked for.
- Verdict: the whole sign-off run inside `make signoff` (commit 7507d41, with its pending rows) gave SIGNOFF FAIL: slack failed on setup at SS (-4.1 ps), electrical only on the slew pending row under which nothing fails any more (since removed), and record on the cell area (since recorded). `runs/signoff.csv` was recorded from r23 by `signoff run --record` in a run of its own. `signoff run signoff/llama_hou.toml --release` then ran once on r23's results (commit 8e657db's pending rows and record, 33 minutes): **SIGNOFF FAIL**, 27 passed, failed: slack, on the listed setup item alone.
- Delivered files (in `build/flow/results/asap7/llama_hou/base/handoff`, read back by `make handoff-check`: HANDOFF CHECK PASS, 17 passed): the same 18 files as release 1.0, built from r23's final database.

## Release 1.0

- Run: r15, one uninterrupted `make signoff NUM_CORES=8` (8 threads, confined to 8 of the 15 cores) from a fresh clone of commit 8e9dfec with an empty build folder, started at 02:27 UTC. Every stage ran once, in order; `runs/r15_release.rst` gives each stage's time and lines.
- Time: synthesis to the end of the flow's detailed route 1 h 44 min; the ECO stage 1 h 53 min (round one 72 min, round two 41 min); the final stage 6 min; the whole sign-off run 35 min; the own checks and the views 26 minutes. `make signoff` took 4 h 45 min in all, within the 7 hours asked for.
- Verdict: `signoff run signoff/llama_hou.toml --release` on r15's results (commit b93060a, with `signoff/pending` as it now stands) gave **SIGNOFF FAIL**: 27 checks passed, the record among them, and electrical failed, only on the listed slew item, since a release allows nothing open. The whole sign-off run inside `make signoff` (commit 8e9dfec, with r14's pending rows) gave SIGNOFF FAIL with slack and routing failing only on their stale pending rows, since removed. `runs/signoff.csv` was recorded from r15 by `signoff run --record` in a run of its own (SIGNOFF OPEN, 26 passed, electrical open), which ended before the release run's record check read it.
- Delivered files (built by `make handoff` into `build/flow/results/asap7/llama_hou/base/handoff`, read back by `make handoff-check`: HANDOFF CHECK PASS, 17 passed, every view with its 1,647 ports as in the RTL): `llama_hou.gds`, `llama_hou.layermap`, `llama_hou.v`, `llama_hou.lef`, `llama_hou_pins.csv`, `llama_hou_func.sdc`, `llama_hou_shift.sdc`, `llama_hou_SS.spef`, `llama_hou_TT.spef`, `llama_hou_FF.spef`, `llama_hou_func_SS.lib`, `llama_hou_func_TT.lib`, `llama_hou_func_FF.lib`, `llama_hou_shift_SS.lib`, `llama_hou_shift_TT.lib`, `llama_hou_shift_FF.lib`, `compliance.txt` and `SHA256SUMS`. `doc/integration.rst` describes them for the shader core.

## Targets and results

The bench, coverage and mutant figures come from CI's functional sign-off in a dry run on a fresh clone of commit 3ff0dd3, with the current RTL and the twelve bench runs (r25's whole sign-off run ran the eleven of its time and gave the same coverage and mutant figures to the first decimal). The layout figures come from release run r27 (`runs/r27_release.rst`): its `--record` run and the own checks on its final database, except where a row names another run.

| target | specification | measured | run | status |
|---|---|---|---|---|
| traversal rate | 100 objects per 100 cycles | 100 | bench workload, 32 entries | met |
| launch rate, held records | 200 per 100 cycles | 200 | bench workload, 32 entries | met |
| held-record invoke to `launch_valid` | at most 12 cycles | 9 | bench workload, 32 entries | met |
| launch rate after a miss burst | two a cycle again | 200 (182 during the burst) | bench, 32 entries | met |
| testbench runs | all pass | 12 of 12 runs at 32 entries, `construct_race` among them; the eleven earlier runs also at 40 and 56 entries once (`doc/verification.rst`) | CI dry run, commit 3ff0dd3 | met |
| coverage | 90% of lines and branches | 99.34% of lines, 98.98% of branches | CI dry run, commit 3ff0dd3 | met |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 100%; both survivors shown equivalent in `doc/verification.rst` | CI dry run, commit 3ff0dd3 | met |
| core clock, SS, 5% OCV, 30 ps | no negative slack | +6.8 ps at SS in functional mode (`mem_req_ready` into `tracker/mem_req_addr[28]`), +128.3 ps at TT, +184.5 ps at FF; shift mode +811.8 ps at SS. Release 1.3 (r26): +10.2 ps on the same path, whose port budget's reference register moved with the trunk ECO's clock net; release 1.2 (r25): -1.4 ps on 3 endpoints; release 1.1 (r23): -4.1 ps on 8 | r27 sign-off | met |
| hold, SS to FF | no negative slack | +6.0 ps at FF, +14.5 ps at TT, +23.9 ps at SS, both modes (r26: +4.6 ps at FF) | r27 sign-off | met |
| slew | Liberty and SDC limits | no slew, capacitance or fanout violation at SS, TT or FF in either mode; none on the extracted detailed route before the ECO either (r22: 31, r15: 64) | r27 sign-off | met |
| ports | a buffer at each port that switches | every switching port buffered | r27 sign-off | met |
| clock pin slew | at most 60 ps at TT | 55.5 ps at `tracker/entry_state[29].key[25]`, 0 of 13,126 clock pins over (r26 the same; r25: 55.2 ps; r24: 60.3 ps on 2, before the ECO sized up their clock gates); port registers within 42.7 ps of the mean at FF, against 55.6 ps | r27 sign-off | met |
| placed instances | about 50,000 (the original estimate); the plan corrected to the 89,982 cells synthesized at 32 entries, with 10% for repair | 94,797 standard cells, at most 98,980 allowed (r25: 94,773; r23: 95,590; r15: 90,569; the 80 um wire limit adds about 2,900 buffers) | r27 (`make check-layout`) | met against the corrected plan; the original estimate is not met |
| outline | 4:3 at 52% starting utilization; die area at most 50,700 um2 | 260 x 195 um (50,700 um2), 52.6% at floorplan | r23 | met |
| SLVT share | at most 28% of instances | 1.88% (1,783 of 94,797 cells) (r25: 1.85%) | r27 (`make check-layout`) | met |
| core clock insertion and skew | at most 350 ps and 80 ps over registers and macro pins, SS to FF | routed and extracted: SS 345.4 ps and 76.8 ps, TT 291.2 and 68.7, FF 263.5 and 69.9, within 5 ps and 4 ps of the limits at SS, the same as r26, r25 and r24 at SS to 0.1 ps (r23: SS 329.7 ps and 45.4 ps) (`make clock-report`) | r27 | met |
| macro clocks behind a gate | none | none (`make clock-report`: 0 macro gate faults at SS, TT and FF) | r27 | met |
| global route overflow | none before detailed routing | 0 after the stage's first and final routes | r24 (r27's global route) | met |
| detailed route | no violation, no short | the flow's detailed route 0 violations after 8 passes (r24's, which r27 takes); the ECO's routes 0 in both rounds (r26's); the trunk ECO's route 0 after its second pass; LVS clean (0 opens, 0 shorts); the sign-off routing check passes | r27 | met |
| DRC | only the classes that a stock block has | the deck check passes, with 43,581 markers in the classes it allows (r26 the same; r25: 43,576), not judged further | r27 sign-off | met |
| scan chains | every chain shifts | every chain flushed on the final netlist, 13,126 scan flops in 8 chains (`make scan-shift`: PASS) | r27 | met |
| static IR drop | 2.5% per rail, sources on M8 | 1.95% (13.7 mV) at 87.9 mW, fed at the M8 supply pins | r27 sign-off | met |
| compliance report (trunk layers, reserved M7, padding) | no trunk wire off M6/M7 beyond pin access, nothing within the spacing of a reserved track, no padding violation | 137.978 um of trunk wire off M6/M7 in 1,017 shapes beyond the pin-access bound (r26, r25 and r24: 154.877 um; r23: 142.154 um; r15: 214.7 um); 0 shapes on reserved M7 tracks; 0 padding violations | r27 | **not met** (trunk layers) |
| sign-off | SIGNOFF PASS and the project's own checks pass | release 1.4 `--release`: SIGNOFF PASS, 29 checks passed (release 1.3: the same; release 1.2: SIGNOFF FAIL on setup at SS, -1.4 ps; release 1.1: the same, at -4.1 ps; release 1.0: electrical, on slew); the compliance report fails on the trunk layers, so `make signoff` fails | r27 release run, `make signoff` | **not met** (compliance report, trunk layers) |

## What is done and what is open

Done:
- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`) and the tracker protocol models (`model/`, `doc/protocol_models.rst`, `make model`), which were checked with Rumur before the tracker RTL was written.
- The whole RTL at full size (`rtl/`), frozen, changed since for the traversal and CONSTRUCT race (commit e9ee9fd), with the eleven macros behind wrappers and the project's own models of the three macro types (`models/`). The tracker size stands once, in `hou_pkg`, at 32 entries.
- The self-checking testbench and reference model (`tb/`, directed cases in `tests/cases/`, `doc/verification.rst`), twelve runs that take the tracker size from the design and pass at 32 entries (the eleven earlier ones also at 40 and 56), with the sustained workload giving the rate and latency figures above, and about 99% of lines and branches covered. The two surviving mutants are shown equivalent, with their arguments, in `doc/verification.rst`.
- `make bench-assert`: every bench run with the RTL's assertions evaluated, including the tracker assertions for DR-1, DR-3 and DR-5, in CI, with its failing case on a tracker that skips the evictable check at use.
- Constraints for both modes (`constraints/`), and the flow (`flow/`, `Makefile`): designed macro placement, with the bank row of release 1.1 (hit0 and ray1 abutting at their pinless faces, two 21 um pin channels held to 30% in global placement by partial blockages; the plan's Bank row), pins by interface and side, the power grid with M8 supply pins and narrow M7 straps centred on the tracks between the reserved ones, routing obstructions on one M7 track in four, padding before every legalization, scan flops and eight chains stitched by placement in band order and, after the tree, again by clock leaf.
- The designed `core_clk` tree (`flow/clock_tree.tcl`, `flow/clock_balance.tcl`): root by the pin, an M6/M7 trunk to the die centre under its own routing rule (0.16 um on M6, minimum width with double spacing on M7), an H-tree of four quadrant and sixteen tap buffers over regions of equal register count, the tool's small trees below the taps, clock gates cloned to the leaf level and grown on a tree of their own from a second branch buffer, every group balanced by its mean latency, each macro on its own buffer fed from the level that brings it nearest the register mean, SLVT clock cells, and every clock net above the leaves routed on M6 and M7.
- The project's own global route stage (`flow/global_route.tcl`): the tree builder's own routing rules taken off its tap nets (with them the router stopped on GRT-0229 in run r21), unbuffered input ports and `scan_en` buffered, trunk cells moved clear of the M5 and M6 straps and fixed, five congestion rounds, slew repair with a 35% margin derived in the plan (Bank row), setup repair, hold repair in bulk rounds with the 6 ps margin that the plan derives, a fresh final route, setup repair on it and one more hold pass, and last the trunk nets' guides below M6 cut to their pins (`flow/trunk_guides.tcl`, since commit d502c05), except a guide whose cut would split its net's guides, with a stop if any trunk net's guides fall apart all the same (since commit 5d99303, after r24's detailed route stopped on DRT-0218).
- The post-route ECO stage (`flow/eco.tcl`, `make eco`, between the detailed route and the final stage, in three sessions so that the detailed router never shares memory with the timer): the routed database extracted in a session of its own and read for the slow and the fast corner, whole rather than reduced (since commit d01359d: a reduced net lost its model when a cell on it changed and was timed on its pin loads alone, so on r24 the repair read +12.1 ps where its route read -18.2 ps), with the constraints read on those parasitics as sign-off reads them and the parasitics read once more for the output loads that the constraints set (since commit 8b76ead; read before the parasitics, the port budgets counted from a register chosen on pin loads alone, and on r24 the repair saw 97 hold misses at FF instead of 11), the port budgets' reference taken as sign-off takes it in its session of each corner, the maximum port delays from the register nearest the mean clock arrival at SS and the minimum ones shifted to the register nearest the mean at FF (since commit 004b179; with both corners loaded, `at_mean_arrival` took a register 3.1 ps earlier at SS on r25, and the ECO read +1.7 ps where sign-off read -1.4), then, where setup, hold, slew, capacitance or clock-pin slew miss, the clock gate or buffer behind any register clock pin over 68 ps of slew at SS sized up one step at a time (since commit 28f6b0c; sign-off holds clock pins to 60 ps at TT, and at r24's sign-off such pins had 1.15 to 1.44 times their TT slew at SS), slew repair with buffers of BUFx6f and up (the resizer has no wire estimate for the nets it makes there), setup repair by sizing and threshold voltage only (no pin swaps) to a 12 ps margin (5 ps up to release 1.1), called again while it gains, four times at most, useful skew for the register endpoints that it leaves under 8 ps at SS (since commit 004b179: a BUFx2 or larger ahead of the clock pins of such registers on one clock net, where the registers' own paths keep 20 ps after the shortfall, three passes at most), hold in bulk rounds (the platform's hold buffer HB4xp67 where a pin is short by more than 15 ps and has setup slack to pay for it, BUFx2 elsewhere) and `repair_timing` for what is left, legalization with every unchanged cell locked, the wires of changed nets removed, incremental global route and detailed route in a session of its own (when the router stops on a pin without access, DRT-1231, that pin's net loses its wires too and a new session routes again, three at most; a route that ends with any violation stops the stage), antenna repair, fill, and a last extraction and report. Before its route sessions the trunk nets' guides below M6 are cut to their pins, as in the global route stage. Before its first router command the route session lays a patch of the rule's width over every clock trunk segment wider than its layer's default, since the router reads a routed database's segments at the default width and would otherwise keep only the default spacing from the 0.16 um trunk on M6. When the last report still finds a miss, counting SS setup under 1 ps (7 ps before commit 28f6b0c) and a clock pin over 68 ps at SS as one, a second round of the three sessions runs on the ECO's database. The detailed router's own database is kept as `5_route_pre_eco.odb`.
- The trunk ECO stage (`flow/trunk_eco.tcl`, `make trunk`, between the ECO and the final stage, since commit a87c400): each guide of a trunk net below M6 that holds no pin, or reaches past the cut to its pins (the guides that the global route stage keeps whole because their cut would split the net, and those it leaves since they hold no pin), gives way to an M6 and an M7 guide over the same box, with only its cut to the pins kept below M6, and the stage stops if any trunk net's guides fall apart; the nets whose guides change lose their wires and are routed again in detail with every other wire in place (on DRT-1231 as in the ECO), then antenna repair and fill. The ECO stage's database is kept as `5_route_pre_trunk.odb`. On r26's ECO database it lifted 11 guides of `clknet_1_1_0_clock_gate_branch_net` and took the trunk wire off M6 and M7 from 154.877 to 137.978 um (run r27).
- The project's own checks, each seen to fail on its bad input (the `-bad` targets, together `make checks-bad`): `make check-floorplan` (floorplan and scan targets), `make check-layout` (SLVT share, and placed cells against the corrected plan with 10% for repair), `make clock-report` (insertion and skew over every `core_clk` sink, registers and macro clock pins, at SS, TT and FF, with the clock gate inputs shown apart, and no macro clock behind a gate), `make scan-shift` (every chain flushed in Icarus on the layout netlist), `make compliance` (clock-trunk wire by layer with the pin-access bound that the plan derives, shapes within the spacing of a reserved M7 track, padding) and `make xcheck` (four-state power-up run).
- Hand-off views for the shader core (`make handoff`, `doc/integration.rst`): the GDS with its layer map, the netlist, a LEF abstract with the reserved M7 tracks open, Liberty models of both modes at SS, TT and FF, SPEF, constraints for integration, the published pin order and the compliance report. `make handoff-check` reads each view back with a tool that uses it and holds its ports to the RTL's. Built and read back on r7's and r11's databases, and on release runs r14's and r15's final databases: 17 files each time, every view read back with its 1,647 ports as in the RTL (`HANDOFF CHECK PASS: 17 passed, 0 failed`). `make signoff` builds and checks them after the sign-off run.
- CI (`.ci/run`): lock, design, bench, mutants and coverage sign-off, the assertion bench and its failing case, the flow through global placement (without its timing-driven rounds) with its own stops, early sign-off on the placed database, and the floorplan and scan check with its failing case. Dry runs on fresh clones with an empty home passed all 8 steps: commit 6abf724 in 21.5 minutes, commits de56b7f and e64718b in about 20 minutes, and commit e2f74f1, each confined to 6 or 7 cores beside a place-and-route run; commit defe1a0 in 10 minutes on this machine, beside the ECO stage of run r13, and commit d7bda38 in 8.7 minutes on a new machine of the same kind, beside the first stages of release run r14; commit 8f0695e (the ECO route changes) in 10.3 minutes beside two sign-off runs; commit 8e9dfec (this release's flow) in 9.7 minutes beside release run r15's detailed route; on a new machine of the same kind, commit 6f717b7 in 8.1 minutes beside run r17's first stages, commit 1c4bae3 in 8.9 minutes beside run r18's global route, commit 9beacb6 (the trunk guide cut) in 9.6 minutes beside a trunk route probe; on another new machine of the same kind, commit 3a652d3 (the redesigned bank row) beside run r21's placement, and commit decb181 in 12.6 minutes beside run r22's ECO; on another new machine of the same kind, commit 3ff0dd3 (the mended RTL and `construct_race`) in 24.4 minutes confined to 3 cores beside run r24's global route stage, commit d01359d (the ECO's parasitics and constraints order) in 24 minutes on 3 cores beside r24's ECO, commit 28f6b0c (the ECO's clock-pin slew repair) on 3 cores beside r25's ECO, commit 83b989c (release 1.2's record and pending list) in 27 minutes on 3 cores beside r25's own checks and release run, commit 3076469 (release 1.3's ECO, record and pending list) in 24.8 minutes on 3 cores beside r26's own checks and release run, and commit 34760f1 (the trunk ECO stage) in 24.2 minutes on 3 cores beside r27's `--record` run and the whole sign-off run inside its `make signoff`, which the kernel killed for want of memory, and commit 04e2ee6 (release 1.4's documents) in 15.6 minutes on the machine after the runs had ended.
- Run r7 (`runs/r7_route.rst`): the 40-entry RTL routed to GDS, with the whole sign-off run in both modes at SS, TT and FF made on it to its end.
- Runs r8 and r10 (`runs/r8_clock_gates.rst`, `runs/r10_htree.rst`): the clock gates on a tree of their own, and the plan's H-tree.
- Run r11 (`runs/r11_tracker32.rst`, `runs/r11_route.rst`): the 32-entry RTL through the clock tree, the global route stage (no overflow, 1,040 hold buffers against about 4,600 in r8) and the flow's detailed route to zero violations, then the final stage, GDS, the whole sign-off run and the own checks. The clock tree meets 350 ps and 80 ps after routing at SS, TT and FF, LVS is clean, IR drop is within 2.5% on both rails, and every scan chain shifts.
- Run r12 (`runs/r12_routability.rst`): routability changes judged at the clock tree and first global route, and turned back.
- Run r13 (`runs/r13_trunk_rule.rst`): the trunk rule at widths the deck allows, from an empty build folder through the global route stage in 37.7 minutes on this machine (synthesis 3.0, floorplan 1.7, global placement 6.8, rest of placement 3.1, clock tree 6.6 and global route stage 16.6 minutes), no overflow; detailed route to zero violations in 70 minutes (r11: 2 h 48 min on the machine before); the ECO stage's repair in its own session (setup +2.7 ps, hold +6.0 ps before its route, 557 cells added), its detailed route not finished in the session.
- Release run r14 (`runs/r14_release.rst`): every stage from an empty build folder, the ECO stage to a clean route, GDS, the whole sign-off run, the own checks and the views, in three invocations; hold met at every corner, setup -4.5 ps, LVS clean, DRC clean on the new trunk rule, clock tree and IR drop met.
- Release run r15 (`runs/r15_release.rst`): one uninterrupted `make signoff` from an empty build folder, with the ECO's long-wire buffers kept to BUFx6f and up, the trunk patches before its route and its second round. Setup met (+5.8 ps at SS), no marker in the sign-off routing check, slew down from 47 to 25 pins at SS; the cause of r14's M6 spacing markers found (the router reads a routed database's trunk segments at the default width).
- Run r16 (`runs/r16_wire_model.rst`): the ECO's design repair on three times the platform's wire RC, restarted from r15's detailed route; worse than r15 (23 slew pins, -13.8 ps after its first round, its second round stopped on EST-0104) and turned back.
- Run r17 (`runs/r17_trunk_access.rst`): commit e968157 from a clean checkout on a new machine through the flow's detailed route in 1 h 32 min on 8 threads, with every figure read (global route stage +0.01 ps and +6.08 ps, detailed route 33,785 to 0 violations in six passes) equal to r14's and r15's; the compliance report on that route before the ECO, and the trunk nets routed alone by `scripts/trunk_route_probe.tcl`.
- Run r18 (`runs/r18_trunk_guides.rst`): commit d502c05, the trunk nets' guides below M6 cut to their pins, through the flow's detailed route (six passes to zero violations, 57.7 minutes); trunk wire off M6 and M7 on that route 141.433 um against r17's 167.962, the clock report unchanged within 0.2 ps.
- Runs r19 to r21 (`runs/r19_bank_row.rst`): the redesigned bank row from clean checkouts. r19's global placement showed that the wider channels took other units' cells (448 and 555 um2, against 177 and 153 um2 of the channels' own bank logic), so each pin channel got a partial placement blockage of 30%; r20 stopped in detailed placement on the end caps under those blockages (DPL-0004), which are now removed after global placement; r21 stopped in the global route stage's first route on GRT-0229, a router fault beside the tree builder's own routing rules, which the stage now takes off its tap nets.
- Run r22 (`runs/r22_release.rst`): the release 1.1 candidate from a clean checkout of commit 8f9b42e, through the global route stage (no overflow, setup +0.10 ps and hold +5.60 ps on the estimate), the detailed route (six passes to zero violations, 78 minutes, 37.6 GB peak) and the first ECO round; stopped in the second round with the working session. `scripts/slew_ratio.tcl` and `scripts/slew_ratio.py` compare slew on the global route's estimate with the extracted route pin by pin: median ratio 1.01 over 26,539 pins, up to 3 on the nets that still cross the bank row.
- Release run r23 (`runs/r23_release.rst`): release 1.1, one `make signoff` from a clean checkout of commit 7507d41 in 5 h 24 min. The global route stage keeps each net's wire within 80 um of its driver (the plan, Bank row, gives the figures from r22 that led to it), and slew is met at every corner in both modes; hold, the clock tree, LVS, DRC outside the stock classes, IR drop, scan and the hand-off read-back are met; setup at SS (-4.1 ps) and the trunk layer rule are not.
- Run r24 (`runs/r24.rst`, `runs/r24_route.png`): the mended RTL from a clean checkout of commit 611925b on 12 threads. Its first detailed route stopped on DRT-0218, since the trunk guide cut had split one clock gate branch net's guides. With the cut that keeps each net's guides joined (commit 5d99303) it was run again from the global route stage: no overflow, +0.53 ps and +6.02 ps at the end of the stage, the detailed route to zero violations in 97 minutes (38.9 GB peak), and on its extraction -23.1 ps of setup at SS and no slew or capacitance violation before the ECO. Its ECO, run again in a later session, showed the two faults of the ECO's timing that commits 8b76ead and d01359d mend; the first round at d01359d read +4.3 ps at SS on its route, and the whole sign-off run on that round's final database +4.4 ps. Compliance: 154.877 um of trunk wire off M6 and M7.
- Release run r25 (`runs/r25_release.rst`, `runs/r25_final.png`): release 1.2, `make signoff` at commit 28f6b0c on r24's stages up to the detailed route. The ECO sized up three clock gates (one of them twice) and met clock-pin slew (55.2 ps at TT at worst), and its second round ran because one leaf net read 69.2 ps at SS after the first round's route. Hold, slew, LVS, DRC, IR drop, the clock tree, scan and the record are met, and the release run fails only on the listed setup item; setup at SS misses by 1.4 ps on 3 endpoints from `mem_req_ready`, which the ECO's own timer read as +1.7 ps, since it takes the port budgets' reference register with two corners loaded.
- Release run r26 (`runs/r26_release.rst`, `runs/r26_final.png`): release 1.3, `make signoff` at commit 004b179 on r24's stages up to the detailed route. The ECO took the port budgets' reference registers as sign-off takes them at each corner and put 5 BUFx2 ahead of the clock pins of 7 `tracker/mem_req_addr` registers; setup at SS is met (+10.2 ps in sign-off, +10.3 ps in the ECO's last report), and with it every slack item.
- Release run r27 (`runs/r27_release.rst`, `runs/r27_final.png`): release 1.4, `make signoff` at commit a87c400 on r24's stages up to the detailed route and r26's ECO. The trunk ECO stage lifted the 11 guides that r24's global route had left below M6 on `clknet_1_1_0_clock_gate_branch_net` and routed that net again (clean after two passes); the compliance report's trunk wire off M6 and M7 fell from 154.877 to 137.978 um, below release 1.1's 142.154 um, with that net's share from 19.0 to 2.1 um. Setup at SS +6.8 ps, hold at FF +6.0 ps, and every other sign-off figure within its limit.
- Flow stages are redone when the content of their inputs changes (`scripts/stage_stamps.py`, below).

Open:
- The clock tree stage gives each gated leaf an ICGx5, which `flow/clock_tree.tcl` calls the strongest ICG. The DC gates (ICGx6p67DC, ICGx8DC) are stronger. The ECO now sizes up the gates behind pins over its bar: three in the first round and one of them again in the second, in r25 and r26 alike, which took the worst clock-pin slew at TT from 60.3 ps (r24) to 55.2 ps (r25) and 55.5 ps (r26). In both runs the second round ran only for this bar, since the wider gates were legalized away from their places and their leaf nets read up to 71.0 ps at SS once routed anew (r26). The tree stage itself was not changed, since the change restarts the layout from the clock tree.
- The ECO's route sessions stop on DRT-1231 on the scan enable pins of unchanged flops. In r25 and r26 the first session stopped at `tracker/queue_key[232]$_DFF_P_/SE`, as in r24's two ECO runs, which cost 24 and 27 minutes, and the second routed clean. In r24's round at d01359d a second stop at `tracker/mem_req_addr[56]$_DFFE_PP_/SE` followed. A third stop would fail the stage. The cause was not traced: no cell that the ECO added stands within 3 um of `tracker/queue_key[232]` on r25's final database, and whether a resized neighbour took the pin's access was not checked.
- The ECO's second round spent 56 minutes routing 6 added cells and 23 resized ones in r25, and 41 minutes for 3 added and 41 resized in r26, most of it in the router's first pass.
- The ECO's useful skew does not look at sign-off's bar on port registers, whose clock must arrive within 55.6 ps of the mean: a register skewed for an input path is a port register, and a later clock moves it towards or past that bar. On r26 the skewed `tracker/mem_req_addr` registers had arrived 37 ps early and the worst port register stays at 42.6 ps at FF, but the ECO does not check it. Nor does it check the skewed registers' hold beyond what its hold repair then times.
- The ECO reads hold at FF on a shifted reference: its minimum port delays count from the mean of early and late arrival, and the report session keeps the reference registers that its repair session chose before that round's edits. On r26 its last report read +6.0 ps where sign-off read +4.6 ps, on the input path `trav_data[322]` into `trav_in/spare_data[322]`; the 6 ps hold margin covers it.
- Trunk layers: 137.978 um of clock trunk wire off M6 and M7 in 1,017 shapes beyond the pin-access bound on release run r27's final database (r26, r25 and r24: 154.877 um; r23: 142.154 um; r15: 214.7 um): 71.1 um in the trunk pins' stacks with a piece longer than its layer's bound, 57.5 um in joins of two or three trunk pins below M6 (r23: 46 um), 6.4 um in pieces that join no pin and 2.9 um beyond a pin's reach (`runs/r27_release.rst`). Attempts at the cause: the trunk nets' guides below M6 cut to their pins (r18), the same cut before the ECO's routes with `core_clk` off the first M6 strap pair (r22, r23), via stacks laid on each trunk pin before the route, which the router took as the nets' finished routes (a probe on r22's global route, `runs/r23_release.rst`), and the trunk ECO stage, which lifts to M6 and M7 the guides that the global route left below M6 between pins (r27: 154.877 to 137.978 um). The joins are not mended: the detailed router reads each guide as the whole routing cells (0.57 um) that it touches, so no guide keeps apart two trunk pins in one routing cell or in neighbouring ones; keeping such pins apart by placement, and straightening the stacks on the routed database as a scripted stage with the router's DRC check after it, are not tried. The global route stage itself still leaves such guides below M6 and the trunk ECO lifts them after the ECO; the lift was not moved into the global route stage, since that restarts the layout from the global route.
- The trunk ECO stage reroutes clock nets after the ECO's last timing report and has no timing report of its own, so only sign-off times its result. On r27 the rerouted clock gate branch net moved the mean clock arrival, and with it the port budgets' reference register (`at_mean_arrival`): setup at SS fell from +10.2 to +6.8 ps on the same `mem_req_ready` path, while hold at FF rose from +4.6 to +6.0 ps.
- The detailed route of r23 took 12 passes and 96 minutes (r22: 6 and 78) with about 2,900 more buffers from the 80 um wire limit; r24's took 97 minutes on 12 threads.
- The clock tree stage's repair (`flow/cts_post.tcl`) and the global route stage (`flow/global_route.tcl`) still read the constraints before they estimate the parasitics (the clock tree stage also before its balancing), so their port budgets count from a register chosen on pin loads alone, the fault that commit 8b76ead mended in the ECO. Read on r24's clock tree database with the placement estimate, that order gave 2,585 hold misses at FF (worst -134.8 ps) where reading the constraints after the estimate gave 2,128 (worst -110.2 ps); the global route stage then added 2,865 hold buffers. Not changed: the change restarts the layout from the clock tree.
- Routability changes (lower placement density, the six- and seven-pin AND-OR cells out of synthesis) were tried in r12 and turned back (`runs/r12_routability.rst`); the routes of r11, r13, r14 and r15 converged without them.
- The design is about 1.8 times the original estimate of 50,000 instances at the smallest accepted tracker. `make check-layout` holds the placed count to the measured synthesis plus 10%.
- The whole sign-off run's constraint audit traces each of the 1,447 ports alone in each of its six mode and corner sessions; it took most of r7's 2 h 9 min and r11's 56.5 minutes, and r14's and r15's whole runs took 27 and 35 minutes on this machine with 8 jobs. Nothing in the project's files sets this.
- Review item DR-7 (`doc/design_review.rst`) is closed by r11 and met again on r15 (329.6 ps and 49.7 ps at SS after routing, clock pin slew 46.8 ps at TT). DR-8 and R-7 have r15's static drop, 1.91% on VDD and 1.95% on VSS, the same as r11's and r14's.
- Clock gating is explicit only: `hou_clock_gate` on the tracker's entry keys and lookup queue and on the configuration registers.
- Runtime: r15's one `make signoff` from a clean checkout took 4 h 45 min on 8 threads: 2.8 minutes (synthesis), 1.6 (floorplan), 7.1 (global placement), 2.8 (rest of placement), 7.1 (clock tree), 14.0 (global route stage), 69.1 (detailed route and fill; peak 36.3 GB in r14), 113.2 (ECO stage: round one 72.1 with a route session stopped by DRT-1231, round two 41.0; each route session about 33 minutes at 36.4 GB peak), 5.8 (final stage), 35.1 (whole sign-off run) and 26 minutes for the own checks and the views. That is within the 7 hours asked for. r23's `make signoff` took 5 h 24 min (stage times in the Release 1.1 section). CI's dry run took 9.4 minutes on commit 8e657db (8 of 8 passed), beside the release check of r23.

## Building

Required tools: the machine's `signoff` command, which is the project's sign-off (read `signoff help`); OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform; Yosys with `read_slang`; Verilator 5; Icarus Verilog 13 (for `make xcheck` and `make scan-shift`); KLayout (for `make picture`, and its Python module in `$PYTHON_EXE` for `make handoff-check`); Python 3; Rumur from Debian (for `make model`, installed by the target if missing).

| command | what it does | time on 4 to 8 threads |
|---|---|---|
| `bash .ci/run` | everything CI checks | 9.4 min (commit 8e657db); 24.2 min on 3 cores beside r27's sign-off runs (commit 34760f1, 8 of 8 passed); 15.6 min alone on the machine (commit 04e2ee6, 8 of 8 passed) |
| `make bench` | lock, design, bench, mutants and coverage sign-off | about 15 min |
| `make bench-assert`, `make bench-assert-bad` | every bench run with the RTL's assertions (Verilator `--assert`), and the same on a tracker with a stale-candidate fault, which must fail | about a minute each |
| `make synth`, `make floorplan`, `make global-place`, `make place` | the flow stages, under `build/flow` | 3.1, 1.6, 7.3 and 3.1 min (r14) |
| `make cts` | the designed clock tree, its balancing, the chains stitched again and setup repair | 7.3 min (r14) |
| `make grt-trial` | global route of the clock-tree database with congestion allowed: overflow by layer and timing | 25 min |
| `make route` | own global route stage with its repairs, then the flow's detailed route | global route stage 14.0 min; detailed route and fill 69.1 min on r15, 63.3 on r14, on 8 threads to zero violations (36.3 GB peak) |
| `make eco` | post-route repair on extracted parasitics, with its own incremental routes, and a second round when its own route leaves a miss | 113.2 min on r15: round one 72.1 (repair 4.8, two route sessions, the first stopped by DRT-1231, 64.8 at 36.4 GB peak, report 2.6), round two 41.0; 158 min on r25 and 146 min on r26 on 12 threads (r26: round one 90 with a route session stopped by DRT-1231, round two 56, its route 41 at 37.9 GB peak) |
| `make trunk` | the trunk nets that the global route ran below M6 between pins routed again on M6 and M7, on the ECO's database | 42.4 min on r27 on 12 threads (detailed route 34.1 min, 37.4 GB peak) |
| `make final` | fill, the final database, extraction report and GDS | 5.8 min (r15) |
| `make signoff` | every stage, the whole sign-off run, the own checks and the views | 4 h 45 min from a clean checkout (r15, one invocation); the whole sign-off run 35.1 min with 8 jobs on r15 (56.5 min on r11, 2 h 9 min on r7 on slower machines; on r27 it ran out of the machine's 48 GB beside a `--record` run and a CI dry run, where beside a `--record` run alone it had not on r26) |
| `make early` | early sign-off on the placed database | 4 min |
| `openroad -threads 8 scripts/trunk_route_probe.tcl` (with `IN_ODB`, `OUT_DIR`, `FLOW_DIR`, `PROBE_PAD`, `PROBE_GUIDES`, `PROBE_STACKS`, `PROBE_POINTS`) | diagnosis: the trunk nets alone routed in detail on a global route database, optionally with a free site beside each trunk cell, with their guides below M6 cut to the pins, with a via stack laid on each trunk pin before the route, or with each pin's guides below M6 shrunk to where such a stack would stand, for the compliance report | 9 min, 21 GB (r17) |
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

Each flow stage is redone when the content of its inputs changes, not their dates. `scripts/stage_stamps.py` stamps a stage once it is complete with a hash of the stage before and of its own inputs: the RTL files of `design.json` for synthesis, the settings of `flow/config.mk` from the first stage that reads them, the hooks that they name with every repository file those source, and the cell lists that the Makefile hands to the flow. Before any stage runs, the results of unchanged stages are touched in flow order and those from the first changed stage on are removed (`make stamps-status` lists them). The stamps date the results forward rather than the committed files back, because a new checkout leaves every committed file older than the current time, so the flow's own date checks pass and the working tree is left as it is. Results built before stamps existed are adopted with `make stamps-record RECORD="synth floorplan ..."`, and `make stamps-bad` checks on a copy of the inputs that touching a hook changes nothing, while changing one byte of it makes its stage and every later one stale. The ECO and trunk ECO stages each write `5_route.odb` again and keep the database that they started from (`5_route_pre_eco.odb`, `5_route_pre_trunk.odb`); when such a stage is stale and the route is not, the copy of the earliest stale one is put back as `5_route.odb`, which the self-test also checks for a change to either stage's script.
