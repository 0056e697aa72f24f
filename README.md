# Llama-HOU

Llama-HOU is the hit-object and deferred-invoke unit of a ray-tracing shader core. It holds up to 512 hit objects, written by the traversal unit at one a cycle, lets shaders query, modify, construct and release them through a 128-bit request port, and turns pairs of deferred invokes into shader launches. A 40-entry refetch tracker fetches each invoke's shader-table record once and shares it between every invoke that needs it, and a park FIFO keeps launches in order within each wave while records are fetched. The block is one flat design, `llama_hou`, on ASAP7 at 900 MHz at the SS corner, with eleven SRAM macros, under three manufacturability rules: clock trunks on M6 and M7 only, one M7 track in four reserved, and one site of padding beside every cell with six or more signal pins.

<img src="runs/r3_placed.png" width="480" alt="llama_hou after global placement, run r3">

The block is **not signed off**. The RTL, testbench, constraints and the flow through placement are complete at full size. Timing at placement, the cell count, the clock tree, routing, GDS and the sign-off run are open, as listed below.

## Targets and results

Figures come from commit 1c4175a: the bench and mutant figures from its CI run, and the placement figures from run r3, the same CI run's flow (see `runs/`).

| target | specification | measured | run | status |
|---|---|---|---|---|
| traversal rate | 100 objects per 100 cycles | 100 | bench workload | met |
| launch rate, held records | 200 per 100 cycles | 200 | bench workload | met |
| held-record invoke to `launch_valid` | at most 12 cycles | 9 | bench workload | met |
| launch rate after a miss burst | two a cycle again | 200 (182 during the burst) | bench | met |
| testbench runs | all pass | 11 of 11 | CI | met |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 100% | CI | met |
| core clock at placement, SS, 5% OCV, 30 ps | worst setup slack no worse than -56 ps | -167.8 ps (TNS -161.1 ns) after detailed placement, -175.0 ps at global placement | r3 | **not met** |
| placed instances | about 50,000 | 95,598 standard cells, plus taps | r3 | **not met** |
| outline | 4:3 at 52% starting utilization | 264 x 198 um, 53.1% at floorplan | r3 | met |
| SLVT share | at most 28% of instances | 0.3% | r2 | met so far (no timing repair yet) |
| clock skew and insertion | 80 ps, 350 ps | tree not built | | open |
| static IR drop | 2.5% per rail, sources on M8 | not analysed | | open |
| coverage | 90% of lines and branches | not measured by sign-off yet | | open |
| compliance report (trunk layers, reserved M7, padding) | none on reserved tracks, no padding violation | not written | | open |
| sign-off | SIGNOFF PASS | not run whole | | open |

## What is done and what is open

Done:
- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`) and the tracker protocol models (`model/`, `doc/protocol_models.rst`, `make model`), which were checked with Rumur before the tracker RTL was written.
- The whole RTL at full size (`rtl/`), one module per file, with the eleven macros behind wrappers and the project's own models of the three macro types (`models/`).
- The self-checking testbench and reference model (`tb/`, directed cases in `tests/cases/`), eleven runs, with the sustained workload giving the rate and latency figures above.
- Constraints for both modes (`constraints/`), and the flow through placement (`flow/`, `Makefile`): designed macro placement, pins by interface and side, the power grid with M8 supply pins and narrow M7 straps between reserved tracks, routing obstructions on one M7 track in four, padding before every legalization, scan flops and eight chains stitched by placement.
- CI (`.ci/run`): lock, design, bench and mutants sign-off, the flow through global placement with its own stops, early sign-off on the placed database, and the floorplan and scan check, which is also run on a bad input that must fail.
- `scripts/xcheck.py`: a four-state Icarus run from power-up in which no control output may be unknown after reset (outside CI, `make xcheck`).

Open:
- Timing at placement misses the 5% mark (-167.8 ps after detailed placement against -56 ps). The worst paths are listed in `runs/r3_ci.rst`.
- The design has about twice the planned 50,000 instances. No accepted tracker size reaches the target (87,689 cells at 32 entries), and the tracker stays at the planned 40, as `doc/plan.rst` explains. Reducing the logic of the tracker, the allocator and the traversal skid is open.
- The designed clock tree, routing, GDS, the compliance report, the scan shift simulation and a whole sign-off run have not been done. `make signoff` does not exist yet.
- Review items DR-7 and DR-8 and the grid finding R-7 have no run yet (`doc/design_review.rst`).
- Clock gating is explicit only: `hou_clock_gate` on the tracker's entry keys and lookup queue and on the configuration registers, each with its enable ORed with the reset. Yosys's clock-gate inference onto ICGx1 is not used yet.
- CI takes about 40 minutes against an aim of 20, most of it the flow through global placement.
- The RTL assertions are not evaluated by the sign-off bench, which builds without assertions.
- Stage targets follow file dates, so a fresh checkout rebuilds every stage.
- RTL freeze has not been declared.

## Building

Required tools: the machine's `signoff` command, which is the project's sign-off (read `signoff help`); OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform; Yosys with `read_slang`; Verilator 5; Icarus Verilog 13 (for `make xcheck`); Python 3; Rumur from Debian (for `make model`, installed by the target if missing).

| command | what it does | time on 4 to 8 threads |
|---|---|---|
| `bash .ci/run` | everything CI checks | about 40 min |
| `make bench` | lock, design, bench and mutants sign-off | about 10 min |
| `make synth`, `make floorplan`, `make global-place`, `make place` | the flow stages, under `build/flow` | 10, 7, 20 and 18 min |
| `make early` | early sign-off on the placed database | 4 min |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan and scan targets, and the failing case | under a minute |
| `make placed-timing STAGE=3_5_place_dp`, `make picture` | timing report and picture of a placed stage | 2 min |
| `make model`, `make model-variants` | the protocol models, and each rule removed in turn | 3 and 9 min |
| `make xcheck` | four-state power-up run | under a minute |
| `make count-cells` | cells by unit from a hierarchical synthesis | 9 min |

`build/` is a working folder and is not committed.
