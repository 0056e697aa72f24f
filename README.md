# Llama-HOU

Llama-HOU is the hit-object and deferred-invoke unit of a ray-tracing shader core. It holds up to 512 hit objects, written by the traversal unit at one a cycle, lets shaders query, modify, construct and release them through a 128-bit request port, and turns pairs of deferred invokes into shader launches. A 40-entry refetch tracker fetches each invoke's shader-table record once and shares it between every invoke that needs it, and a park FIFO keeps launches in order within each wave while records are fetched. The block is one flat design, `llama_hou`, on ASAP7 at 900 MHz at the SS corner, with eleven SRAM macros, under three manufacturability rules: clock trunks on M6 and M7 only, one M7 track in four reserved, and one site of padding beside every cell with six or more signal pins.

<img src="runs/r4_cts.png" width="480" alt="llama_hou after the clock tree, run r4">

The block is **not signed off**. The RTL is frozen, and the RTL, testbench, constraints and the flow through the designed clock tree and a trial global route run at full size. The global route does not converge yet, and detailed routing, the GDS and a whole sign-off run have not been completed, and timing, the cell count and the clock tree's insertion delay miss their targets, as listed below.

RTL freeze: the RTL in `rtl/` is frozen as of commit 5ae9d71. A later RTL change needs a reason from a report, a review row or a failing test, named in its commit.

## Targets and results

The bench, coverage and mutant figures come from a sign-off run of the functional checks (lock, design, bench, mutants, coverage) on the RTL and bench of commit 859b47c, which later commits leave unchanged. The layout figures come from run r4 (the frozen RTL), run r6 (r4's placement with a clock buffer for each macro) and run r5 (run r3's placement taken on towards routing), recorded in `runs/`.

| target | specification | measured | run | status |
|---|---|---|---|---|
| traversal rate | 100 objects per 100 cycles | 100 | bench workload | met |
| launch rate, held records | 200 per 100 cycles | 200 | bench workload | met |
| held-record invoke to `launch_valid` | at most 12 cycles | 9 | bench workload | met |
| launch rate after a miss burst | two a cycle again | 200 (182 during the burst) | bench | met |
| testbench runs | all pass | 11 of 11 | sign-off, functional checks | met |
| coverage | 90% of lines and branches | 99.3% of lines, 99.0% of branches | sign-off, functional checks | met |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 100% | sign-off, functional checks | met |
| core clock, SS, 5% OCV, 30 ps | no negative slack | -228.8 ps after detailed placement (ideal clocks), -43.7 ps after the tree and setup repair, -151.8 ps at global route (no repair after the tree beyond setup), -165.8 ps in r6 | r4, r6 | **not met** |
| hold, FF | no negative slack | not repaired (repair after the tree stalled at -27.8 ps on scan-in pins) | r4 | **not met** |
| placed instances | about 50,000 | 95,412 standard cells, plus taps | r4 | **not met** |
| outline | 4:3 at 52% starting utilization | 264 x 198 um, 53.0% at floorplan | r4 | met |
| SLVT share | at most 28% of instances | 0.33% (314 of 96,333 cells after the tree) | r4 | met |
| core clock insertion and skew | at most 350 ps and 80 ps, SS to FF | SS 463.4 ps and 157.6 ps (registers alone 119.9 ps), TT 359.0 and 122.2, FF 303.0 and 105.9, on placement estimates | r6 | **not met** |
| macro clocks behind a gate | none | none | r6 | met |
| global route overflow | none | 242 after five congestion rounds (M6 170), 547 on r4 | r6 | **not met** |
| scan chains | every chain shifts | 8 of 8 chains flushed (2,011 to 88 flops) | r4, placed | met |
| static IR drop | 2.5% per rail, sources on M8 | not analysed (no routed database) | | open |
| compliance report (trunk layers, reserved M7, padding) | no trunk wire off M6/M7, none on reserved tracks, no padding violation | not run: no routed database (the script fails, as it must, on a placed one) | | open |
| sign-off | SIGNOFF PASS | whole run not made | | open |

## What is done and what is open

Done:
- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`) and the tracker protocol models (`model/`, `doc/protocol_models.rst`, `make model`), which were checked with Rumur before the tracker RTL was written.
- The whole RTL at full size (`rtl/`), frozen, with the eleven macros behind wrappers and the project's own models of the three macro types (`models/`).
- The self-checking testbench and reference model (`tb/`, directed cases in `tests/cases/`), eleven runs, with the sustained workload giving the rate and latency figures above, and coverage above 99% of lines and branches.
- Constraints for both modes (`constraints/`), and the flow (`flow/`, `Makefile`): designed macro placement, pins by interface and side, the power grid with M8 supply pins and narrow M7 straps between reserved tracks, routing obstructions on one M7 track in four, padding before every legalization, scan flops and eight chains stitched by placement.
- The designed `core_clk` tree (`flow/clock_tree.tcl`, `flow/clock_balance.tcl`): root by the pin, a double-width M6/M7 trunk to the die centre, the tool's H-tree below it, clock gates cloned to the leaf level, each macro on its own buffer from an ungated tap, and every clock net above the leaves routed on M6 and M7.
- The project's own checks, each seen to fail on its bad input (the `-bad` targets, together `make checks-bad`): `make check-floorplan` (floorplan and scan targets), `make check-layout` (SLVT share, placed instances), `make clock-report` (insertion and skew over every `core_clk` sink at SS, TT and FF, and no macro clock behind a gate), `make scan-shift` (every chain flushed in Icarus on the layout netlist), `make compliance` (clock-trunk wirelength by layer, wires on reserved M7 tracks, padding) and `make xcheck` (four-state power-up run).
- CI (`.ci/run`): lock, design, bench, mutants and coverage sign-off, the flow through global placement with its own stops, early sign-off on the placed database, and the floorplan and scan check with its failing case.

Open:
- Timing. After the tree and setup repair the worst paths run from the park's wave counts through the lookup stall into every lookup-stage register enable and clock gate enable (-43.7 ps at the worst, about 2,000 failing endpoints). Hold is not repaired: the repair after the tree stalled on scan-in pins, which need a delay in the chain links rather than buffer by buffer repair.
- Routing. The global route trials leave an overflow of 242 (r6) to 547 (r4) after five congestion rounds, most of it horizontal and on M6, at the pin edges of the bank macros in the south band. Detailed routing of the frozen RTL, the GDS, the IR drop, the compliance report on a routed database and a whole sign-off run in both modes are still to come. Run r5 took run r3's older placement through the same tree into detailed routing to see the load, and was stopped in the first pass.
- The clock tree misses its targets: 463.4 ps of insertion and 157.6 ps of skew at SS on placement estimates (run r6). The index macros are clocked last, a clock gate's input runs a gate delay ahead of its registers, and the registers alone spread over 119.9 ps.
- The design has about twice the planned 50,000 instances. No accepted tracker size reaches the target (87,689 cells at 32 entries), and the tracker stays at the planned 40, as `doc/plan.rst` explains.
- Review items DR-8 and R-7 (the drop with sources on M8) have no run yet, and DR-7 has the clock reports of r4 and r6 (`doc/design_review.rst`).
- Clock gating is explicit only: `hou_clock_gate` on the tracker's entry keys and lookup queue and on the configuration registers. Yosys's clock-gate inference is not used.
- CI takes about 40 minutes against an aim of 20, most of it the flow through global placement.
- Stage targets follow file dates, so a fresh checkout rebuilds every stage.
- `make signoff` exists but has not been run to its end.

## Building

Required tools: the machine's `signoff` command, which is the project's sign-off (read `signoff help`); OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform; Yosys with `read_slang`; Verilator 5; Icarus Verilog 13 (for `make xcheck` and `make scan-shift`); KLayout (for `make picture`); Python 3; Rumur from Debian (for `make model`, installed by the target if missing).

| command | what it does | time on 4 to 8 threads |
|---|---|---|
| `bash .ci/run` | everything CI checks | about 40 min |
| `make bench` | lock, design, bench, mutants and coverage sign-off | about 15 min |
| `make synth`, `make floorplan`, `make global-place`, `make place` | the flow stages, under `build/flow` | 10, 7, 20 and 18 min |
| `make cts` | the designed clock tree and setup repair | 36 min |
| `make grt-trial` | global route of the clock-tree database with congestion allowed: overflow by layer and timing | 25 min |
| `make route`, `make final` | global and detailed routing, fill, the final database and GDS | not yet run to the end |
| `make signoff` | every stage, the whole sign-off run and the own checks | not yet run to the end |
| `make early` | early sign-off on the placed database | 4 min |
| `make check-floorplan`, `make check-layout`, `make compliance` | floorplan and scan targets, SLVT share and instance count, compliance report (routed database) | under a minute each |
| `make clock-report CLOCK_STAGE=4_cts` | clock insertion and skew at SS, TT and FF | 6 min |
| `make scan-shift SCAN_ODB=...` | scan shift simulation of the layout netlist through every chain | 5 min |
| `make checks-bad` | each own check on its bad input, which must fail | 15 min |
| `make placed-timing STAGE=3_5_place_dp`, `make picture` | timing report and picture of a stage | 2 min |
| `make model`, `make model-variants` | the protocol models, and each rule removed in turn | 5 and 9 min |
| `make xcheck` | four-state power-up run | under a minute |
| `make count-cells` | cells by unit from a hierarchical synthesis | 9 min |

`build/` is a working folder and is not committed.

Each flow stage is redone when the content of its inputs changes, not their dates. `scripts/stage_stamps.py` stamps a stage once it is complete with a hash of the stage before and of its own inputs: the RTL files of `design.json` for synthesis, the settings of `flow/config.mk` from the first stage that reads them, the hooks that they name with every repository file those source, and the cell lists that the Makefile hands to the flow. Before any stage runs, the results of unchanged stages are touched in flow order and those from the first changed stage on are removed (`make stamps-status` lists them). We date the results forward rather than the committed files back, because a new checkout leaves every committed file older than the current time, so the flow's own date checks pass and the working tree is left as it is. Results built before stamps existed are adopted with `make stamps-record RECORD="synth floorplan ..."`, and `make stamps-bad` checks on a copy of the inputs that touching a hook changes nothing, while changing one byte of it makes its stage and every later one stale.
