# Llama-HOU build stages

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(CURDIR)/build/flow
NUM_CORES ?= 4
RESULTS = $(WORK_HOME)/results/asap7/llama_hou/base
REPORTS = $(WORK_HOME)/reports/asap7/llama_hou/base
LOGS = $(WORK_HOME)/logs/asap7/llama_hou/base

# DFFHQx4 has no scan twin, and the platform sets its own list, so the whole list goes on the command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES)

.PHONY: all synth floorplan global-place place cts check-floorplan check-floorplan-bad \
	placed-timing early picture clean-flow model model-variants bench xcheck count-cells \
	route eco trunk final check-layout check-layout-bad compliance compliance-bad \
	scan-shift scan-shift-bad clock-report clock-report-bad signoff checks-bad grt-trial \
	stamps-sync stamps-status stamps-record stamps-bad bench-assert bench-assert-bad \
	handoff handoff-check handoff-check-bad

all: global-place

# stage stamps
# Before any stage runs, the results of stages whose inputs are unchanged are touched in flow
# order, and those from the first changed stage on are removed. A dry run dates them back instead,
# so that it shows the same stages and loses nothing.
STAMPS = python3 scripts/stage_stamps.py --results $(RESULTS) --logs $(LOGS) \
	--setting 'synth:DONT_USE_CELLS=$(SYNTH_DONT_USE_CELLS)' --setting 'floorplan:DONT_USE_CELLS=$(DONT_USE_CELLS)' \
	--setting 'global-place:CI_PLACEMENT=$(CI_PLACEMENT)'

stamps-sync:
	+$(STAMPS) sync $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--keep)

stamps-status:
	$(STAMPS) status

# Results built without stamps are taken as made from the inputs as they are now, for the stages
# named, for example make stamps-record RECORD="synth floorplan".
stamps-record:
	$(foreach stage,$(RECORD),$(STAMPS) record --now $(stage) &&) true

# The stamps on a copy of the inputs, with one hook touched, which must leave every stage fresh,
# and then changed by one byte, which must make the clock tree and every later stage stale.
stamps-bad:
	python3 scripts/stage_stamps.py selftest

# synthesis
# SLVT is kept out of mapping, so that only timing repair can use it against its 28% share. Later
# stages take the netlist as it is, so that they never synthesize again without that setting.
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) *_ASAP7_75t_SL

synth: stamps-sync
	+$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" synth
	$(STAMPS) record synth

AFTER_SYNTH = $(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# floorplan: outline, pins, scan flops, macros, taps, power grid, reserved tracks
floorplan: synth
	+$(AFTER_SYNTH) floorplan
	$(STAMPS) record floorplan

# placement through global placement, which CI runs
# CI places without the timing-driven and routability-driven rounds (CI_PLACEMENT=1), which took
# 10 of global placement's 14 minutes. Its checks (the stops after global placement, the floorplan
# and scan targets, early sign-off) read the netlist, floorplan, chains and constraints, not the
# quality of the placement. The stamps hold the setting, so such a result is never taken for the
# flow's own.
CI_PLACEMENT ?= 0
GLOBAL_PLACE_SETTINGS = $(if $(filter 1,$(CI_PLACEMENT)),GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0)

global-place: floorplan
	+$(AFTER_SYNTH) $(GLOBAL_PLACE_SETTINGS) $(RESULTS)/3_3_place_gp.odb
	$(STAMPS) record global-place

place: global-place
	+$(AFTER_SYNTH) place
	$(STAMPS) record place

cts: place
	+$(AFTER_SYNTH) cts
	$(STAMPS) record cts

# Global route with its repairs is the project's own stage (flow/global_route.tcl says why); the
# flow then routes in detail and fills. The cts target writes 4_cts.odb, and its empty rule lets a
# dry run go on while it is missing.
$(RESULTS)/4_cts.odb:

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	mkdir -p $(LOGS) $(REPORTS)
	RESULTS=$(RESULTS) REPORTS=$(REPORTS) FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow PROJECT_DIR=$(CURDIR) \
		openroad -exit -no_init -threads $(NUM_CORES) flow/global_route.tcl > $(LOGS)/5_1_grt.log
	$(STAMPS) record global-route

route: cts $(RESULTS)/5_1_grt.odb
	+$(AFTER_SYNTH) route
	$(STAMPS) record route

# The ECO stage repairs timing on the extracted routed database and writes 5_route.odb again, with
# the detailed router's own database kept as 5_route_pre_eco.odb, which marks the stage as done.
$(RESULTS)/5_3_fillcell.odb:

# Its three sessions (repair, detailed route, report) each load only what they need; flow/eco.tcl
# says why. The route session ends with status 3 when the router stops on a pin without access
# (DRT-1231), having taken those nets' wires off too, and then runs again in a new session, three
# times at most.
ECO = RESULTS=$(RESULTS) REPORTS=$(REPORTS) FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow PROJECT_DIR=$(CURDIR) \
	openroad -exit -no_init -threads $(NUM_CORES) flow/eco.tcl

# When the report session finds that the ECO's own route left a miss, it writes 5_eco_again, and a
# second round runs on the ECO's database, with a copy of the first round's reports kept in eco_round_1.
$(RESULTS)/5_route_pre_eco.odb: $(RESULTS)/5_3_fillcell.odb
	mkdir -p $(LOGS) $(REPORTS)
	rm -rf $(REPORTS)/5_eco_again $(REPORTS)/eco_round_1
	for round in 1 2; do \
		log=$(LOGS)/5_4_eco$$([ $$round -eq 1 ] || echo _round$$round); \
		ECO_ROUND=$$round ECO_PHASE=repair $(ECO) > $$log.log || exit 1; \
		for attempt in 1 2 3; do \
			status=0; ECO_ROUND=$$round ECO_PHASE=route $(ECO) > $${log}_route.log || status=$$?; \
			cp $${log}_route.log $${log}_route_$$attempt.log; \
			[ $$status -eq 3 ] || break; \
		done; \
		[ $$status -eq 0 ] || { echo "ECO route session ended with status $$status"; exit 1; }; \
		ECO_ROUND=$$round ECO_PHASE=report $(ECO) > $${log}_report.log || exit 1; \
		[ -f $(REPORTS)/5_eco_again ] || break; \
		mkdir -p $(REPORTS)/eco_round_$$round; \
		cp $(REPORTS)/5_eco* $(REPORTS)/eco_round_$$round/; \
	done
	test -f $@
	$(STAMPS) record eco

eco: route $(RESULTS)/5_route_pre_eco.odb

# The trunk ECO stage routes again on M6 and M7 the trunk nets that the global route ran below M6
# between pins, and writes 5_route.odb again, with the ECO stage's database kept as
# 5_route_pre_trunk.odb, which marks the stage as done. Its route session ends with status 3 on
# DRT-1231, as the ECO's does, and then runs again from 5_trunk_unrouted.odb, three times at most.
TRUNK_ECO = RESULTS=$(RESULTS) REPORTS=$(REPORTS) FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow PROJECT_DIR=$(CURDIR) \
	openroad -exit -no_init -threads $(NUM_CORES) flow/trunk_eco.tcl

$(RESULTS)/5_route_pre_trunk.odb: $(RESULTS)/5_route_pre_eco.odb
	mkdir -p $(LOGS) $(REPORTS)
	rm -f $(RESULTS)/5_trunk_unrouted.odb
	for attempt in 1 2 3; do \
		status=0; $(TRUNK_ECO) > $(LOGS)/5_5_trunk.log || status=$$?; \
		cp $(LOGS)/5_5_trunk.log $(LOGS)/5_5_trunk_$$attempt.log; \
		[ $$status -eq 3 ] || break; \
	done; \
	[ $$status -eq 0 ] || { echo "trunk ECO session ended with status $$status"; exit 1; }
	test -f $@
	$(STAMPS) record trunk

trunk: eco $(RESULTS)/5_route_pre_trunk.odb

final: trunk
	+$(AFTER_SYNTH) finish
	$(STAMPS) record final

# The whole sign-off run on the final database, then the project's own checks of the targets that
# it does not measure, and the hand-off views, which take the sign-off run's parasitics. Every
# part runs, and any failure fails the target.
signoff: final
	status=0; \
	signoff run signoff/llama_hou.toml || status=1; \
	$(MAKE) --no-print-directory -k check-floorplan check-layout compliance scan-shift xcheck \
		clock-report CLOCK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory handoff handoff-check || status=1; \
	exit $$status

# The own checks on bad inputs, each of which must fail
checks-bad: check-floorplan-bad check-layout-bad compliance-bad scan-shift-bad clock-report-bad stamps-bad \
	bench-assert-bad

# checks on the placed database
check-floorplan:
	openroad -python -exit scripts/check_floorplan.py --odb $(RESULTS)/3_3_place_gp.odb --config flow/config.mk

# The same check with trav_valid moved to the east edge, which must fail.
check-floorplan-bad:
	! openroad -python -exit scripts/check_floorplan.py --odb $(RESULTS)/3_3_place_gp.odb --config flow/config.mk \
		--move-pin trav_valid east

# targets that signoff doesn't measure, and the compliance report, on the routed database
ROUTED ?= $(RESULTS)/6_final.odb

check-layout:
	openroad -python -exit scripts/check_layout.py --odb $(ROUTED)

# The same check with 30% of the cells swapped to SLVT, then with one cell over the planned count with its margin, each of which must fail.
check-layout-bad:
	mkdir -p $(REPORTS)
	! openroad -python -exit scripts/check_layout.py --odb $(ROUTED) \
		--make-slvt 30 > $(REPORTS)/check_layout_slvt.log
	grep "^FAIL SLVT share" $(REPORTS)/check_layout_slvt.log
	! openroad -python -exit scripts/check_layout.py --odb $(ROUTED) \
		--over-ceiling > $(REPORTS)/check_layout_cells.log
	grep "^FAIL placed cells" $(REPORTS)/check_layout_cells.log

compliance:
	mkdir -p $(REPORTS)
	openroad -python -exit scripts/compliance_report.py --odb $(ROUTED) --out $(REPORTS)/compliance.txt

# The report with one padded cell moved against its neighbour, a wire on a reserved M7 track and
# a 1 um M4 wire on a trunk net beside one of its pins, which must fail and list all three.
compliance-bad:
	mkdir -p $(REPORTS)
	! openroad -python -exit scripts/compliance_report.py --odb $(ROUTED) --out $(REPORTS)/compliance_bad.txt \
		--squeeze-padding --probe-reserved-track --long-access-wire > /dev/null
	grep "^on a reserved track: reserved_track_probe " $(REPORTS)/compliance_bad.txt
	grep -F "trunk wire off M6 and M7: $$(sed -n 's/^bad input: \(.* M4 wire 1.000 um at ([^)]*)\) beside .*/\1/p' \
		$(REPORTS)/compliance_bad.txt), longer than" $(REPORTS)/compliance_bad.txt
	grep -F "padding: $$(sed -n 's/^bad input: cell \([^ ]*\) moved .*/\1/p' $(REPORTS)/compliance_bad.txt) " \
		$(REPORTS)/compliance_bad.txt

# hand-off views for the shader core, from the final database of a run and signoff's extraction of
# it, into a folder under the results tree. Each timing view is written in a session of its own,
# and the sessions are independent, so make -j4 handoff runs four at once.
HANDOFF ?= $(RESULTS)/handoff
HANDOFF_SPEF ?= build/signoff/llama_hou/parasitics
HANDOFF_WORK = $(REPORTS)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_FILES = $(addprefix $(HANDOFF)/, llama_hou.gds llama_hou.layermap llama_hou.v llama_hou.lef \
	llama_hou_pins.csv $(foreach mode,$(HANDOFF_MODES),llama_hou_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),llama_hou_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),llama_hou_$(mode)_$(corner).lib)) \
	compliance.txt)

handoff: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS.tmp && mv SHA256SUMS.tmp SHA256SUMS
	ls -l $(HANDOFF)

$(HANDOFF)/llama_hou.gds: $(RESULTS)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/llama_hou.layermap: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt scripts/layer_map.py
	mkdir -p $(HANDOFF)
	python3 scripts/layer_map.py $< > $@.tmp
	mv $@.tmp $@

# The flow's own netlist of the final database, without filler, tap and other physical-only cells
$(HANDOFF)/llama_hou.v: $(RESULTS)/6_final.v
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/llama_hou.lef: $(ROUTED) scripts/abstract_lef.py design.json
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	openroad -python -exit scripts/abstract_lef.py --odb $< --out $@.tmp > $(HANDOFF_WORK)/abstract.log
	mv $@.tmp $@
	grep -E "^(abstract|reserved|obstruction)" $(HANDOFF_WORK)/abstract.log

$(HANDOFF)/llama_hou_pins.csv: $(ROUTED) scripts/pin_order.py design.json
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	openroad -python -exit scripts/pin_order.py --odb $< --out $@.tmp > $(HANDOFF_WORK)/pin_order.log
	mv $@.tmp $@
	grep "^pin order" $(HANDOFF_WORK)/pin_order.log

$(HANDOFF)/llama_hou_%.spef: $(HANDOFF_SPEF)/%.spef
	mkdir -p $(HANDOFF)
	cp $< $@

HANDOFF_TIMING = mkdir -p $(HANDOFF_WORK) && \
	ODB=$(ROUTED) SPEF=$(HANDOFF)/llama_hou_$*.spef SDC=constraints/$(1).sdc CORNER=$* MODE=$(1) OUT=$@.tmp \
	WORK=$(HANDOFF_WORK) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 1 scripts/handoff_timing.tcl \
	> $(HANDOFF_WORK)/$(1)_$*.log && mv $@.tmp $@

$(HANDOFF)/llama_hou_func_%.lib: $(HANDOFF)/llama_hou_%.spef $(ROUTED) constraints/func.sdc \
		scripts/handoff_timing.tcl scripts/corner_libraries.tcl
	$(call HANDOFF_TIMING,func)

$(HANDOFF)/llama_hou_shift_%.lib: $(HANDOFF)/llama_hou_%.spef $(ROUTED) constraints/shift.sdc \
		scripts/handoff_timing.tcl scripts/corner_libraries.tcl
	$(call HANDOFF_TIMING,shift)

$(HANDOFF)/llama_hou_%.sdc: constraints/%.sdc $(ROUTED) scripts/handoff_sdc.tcl scripts/corner_libraries.tcl \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/llama_hou_$(corner).spef)
	mkdir -p $(HANDOFF_WORK)
	ODB=$(ROUTED) $(foreach corner,$(HANDOFF_CORNERS),SPEF_$(corner)=$(HANDOFF)/llama_hou_$(corner).spef) SDC=$< \
		OUT=$@.tmp FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 1 scripts/handoff_sdc.tcl \
		> $(HANDOFF_WORK)/$*_sdc.log
	mv $@.tmp $@
	grep "budgets count from" $(HANDOFF_WORK)/$*_sdc.log

# The compliance report goes into the hand-off whatever it finds, because the shader core reads
# its figures. A run that ends without the report's summary line stops here.
$(HANDOFF)/compliance.txt: $(ROUTED) scripts/compliance_report.py
	mkdir -p $(HANDOFF) $(REPORTS)
	rm -f $(REPORTS)/compliance.txt
	-$(MAKE) --no-print-directory compliance
	grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(REPORTS)/compliance.txt
	cp $(REPORTS)/compliance.txt $@

# Each view read back by a tool that uses it, its ports held to the RTL's
handoff-check:
	python3 scripts/handoff_check.py --handoff $(HANDOFF) --work $(REPORTS)/handoff_check

# The same check with one pin taken out of the LEF and one port out of a Liberty model, which
# must fail and name both.
handoff-check-bad:
	mkdir -p $(REPORTS)
	! python3 scripts/handoff_check.py --handoff $(HANDOFF) --work $(REPORTS)/handoff_check_bad \
		--views lef,liberty --drop-lef-pin trav_valid --drop-liberty-port launch_ready \
		> $(REPORTS)/handoff_check_bad.log
	grep "^FAIL lef: .*trav_valid" $(REPORTS)/handoff_check_bad.log
	grep "^FAIL liberty llama_hou_func_SS: .*launch_ready" $(REPORTS)/handoff_check_bad.log

# scan shift simulation of the layout netlist through every chain
SCAN_ODB ?= $(RESULTS)/6_final.odb

scan-shift:
	python3 scripts/scan_shift.py $(SCAN_ODB)

# The same simulation with one chain broken, which must fail.
scan-shift-bad:
	! python3 scripts/scan_shift.py $(SCAN_ODB) --build build/scan-bad --break-chain 3

# clock tree at SS, TT and FF, one session per corner
CLOCK_STAGE ?= 4_cts
CLOCK_ODB ?= $(RESULTS)/$(CLOCK_STAGE).odb
CLOCK_THREADS ?= 2
CLOCK_REPORT = ODB=$(CLOCK_ODB) SDC=constraints/func.sdc FLOW_HOME=$(FLOW_HOME) \
	openroad -exit -no_init -threads $(CLOCK_THREADS) scripts/clock_report.tcl

clock-report:
	$(CLOCK_REPORT) > $(REPORTS)/$(CLOCK_STAGE)_clock.rpt; status=$$?; \
	grep -E "^(corner|FAIL|CLOCK REPORT)" $(REPORTS)/$(CLOCK_STAGE)_clock.rpt; exit $$status

# The same report at SS with a 1 ps skew limit, and with one macro clock pin moved behind a
# clock gate in memory. Both must fail, each for its own reason.
clock-report-bad:
	CORNERS=SS SKEW_LIMIT=1 $(CLOCK_REPORT) > $(REPORTS)/$(CLOCK_STAGE)_clock_bad_skew.rpt; test $$? -eq 1
	grep "^FAIL skew .* over 1 ps" $(REPORTS)/$(CLOCK_STAGE)_clock_bad_skew.rpt
	CORNERS=SS GATE_MACRO=1 $(CLOCK_REPORT) > $(REPORTS)/$(CLOCK_STAGE)_clock_bad_gate.rpt; test $$? -eq 1
	grep "^FAIL .* is behind clock gate" $(REPORTS)/$(CLOCK_STAGE)_clock_bad_gate.rpt

# timing and a picture of a placed stage, for the run record
STAGE ?= 3_3_place_gp

placed-timing:
	ODB=$(RESULTS)/$(STAGE).odb SDC=constraints/func.sdc FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/placed_timing.tcl > $(REPORTS)/$(STAGE)_timing.rpt
	grep -E "^(tns|wns|worst slack)" $(REPORTS)/$(STAGE)_timing.rpt

# global route of the clock-tree database with congestion allowed, to judge overflow and timing
# before a full routing stage
grt-trial:
	mkdir -p $(REPORTS)/grt_trial
	ODB=$(RESULTS)/4_cts.odb OUT=$(REPORTS)/grt_trial FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/global_route_trial.tcl > $(REPORTS)/grt_trial/grt.log
	grep -E "^(tns|wns|worst slack)|GRT-0096|Total  " $(REPORTS)/grt_trial/grt.log

early:
	signoff run signoff/llama_hou.toml --early $(RESULTS)/3_3_place_gp.odb

picture:
	printf 'read_db $(RESULTS)/$(STAGE).odb\nwrite_def $(RESULTS)/$(STAGE).def\n' > $(RESULTS)/picture.tcl
	openroad -no_init -exit -threads 1 $(RESULTS)/picture.tcl
	DEF=$(RESULTS)/$(STAGE).def PNG=$(REPORTS)/$(STAGE).png klayout -zz -r scripts/layout_picture.py

clean-flow:
	rm -rf $(WORK_HOME)

# protocol models, outside CI (Debian package rumur)
model:
	command -v rumur >/dev/null || apt-get install -y rumur
	bash model/run.sh

model-variants:
	command -v rumur >/dev/null || apt-get install -y rumur
	bash model/run.sh variants

# testbench and mutants on the RTL, as CI runs them
bench:
	signoff run signoff/llama_hou.toml --only lock,design,bench,mutants,coverage

# every bench run with the RTL's assertions evaluated
bench-assert:
	python3 scripts/bench_assert.py

# The same build on a copy of the RTL whose tracker takes victim candidates without the evictable
# check at use, which must fail on the tracker's allocation assertion.
bench-assert-bad:
	mkdir -p build/bench_assert_bad
	! python3 scripts/bench_assert.py --bad --build build/bench_assert_bad > build/bench_assert_bad/verdict.log
	cat build/bench_assert_bad/verdict.log
	grep -F "assert (!allocate[entry] | (evictable[entry]" build/bench_assert_bad/verdict.log

# four-state power-up run of the whole RTL
xcheck:
	python3 scripts/xcheck.py

# cells by unit from a hierarchical synthesis
count-cells:
	yosys -c scripts/count_cells.tcl
