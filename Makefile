# Llama-HOU build stages

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(CURDIR)/build/flow
NUM_CORES ?= 4
RESULTS = $(WORK_HOME)/results/asap7/llama_hou/base
REPORTS = $(WORK_HOME)/reports/asap7/llama_hou/base

# DFFHQx4 has no scan twin, and the platform sets its own list, so the whole list goes on the command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES)

.PHONY: all synth floorplan global-place place cts check-floorplan check-floorplan-bad \
	placed-timing early picture clean-flow model model-variants bench xcheck count-cells

all: global-place

# synthesis
# SLVT is kept out of mapping, so that only timing repair can use it against its 28% share. Later
# stages take the netlist as it is, so that they never synthesize again without that setting.
synth:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS) *_ASAP7_75t_SL" synth

AFTER_SYNTH = $(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# ORFS knows only some of the hooks, so a stage whose other hooks changed is removed and runs again.
$(RESULTS)/2_1_floorplan.odb: flow/floorplan_post.tcl flow/scan_replace.tcl flow/check_constraints.tcl \
		constraints/func.sdc constraints/shift.sdc
$(RESULTS)/2_2_floorplan_macro.odb: flow/macros_post.tcl flow/checks.tcl
$(RESULTS)/2_4_floorplan_pdn.odb: flow/pdn_post.tcl flow/checks.tcl
$(RESULTS)/3_3_place_gp.odb: flow/padding.tcl flow/global_place_post.tcl flow/scan_stitch.tcl flow/checks.tcl
$(RESULTS)/3_5_place_dp.odb: flow/padding.tcl flow/detail_place_post.tcl flow/checks.tcl
$(RESULTS)/%.odb:
	rm -f $@

# floorplan: outline, pins, scan flops, macros, taps, power grid, reserved tracks
floorplan: synth $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_2_floorplan_macro.odb $(RESULTS)/2_4_floorplan_pdn.odb
	$(AFTER_SYNTH) floorplan

# placement through global placement, which CI runs
global-place: floorplan $(RESULTS)/3_3_place_gp.odb
	$(AFTER_SYNTH) $(RESULTS)/3_3_place_gp.odb

place: global-place $(RESULTS)/3_5_place_dp.odb
	$(AFTER_SYNTH) place

cts: place
	$(AFTER_SYNTH) cts

# checks on the placed database
check-floorplan:
	openroad -python -exit scripts/check_floorplan.py --odb $(RESULTS)/3_3_place_gp.odb --config flow/config.mk

# The same check with trav_valid moved to the east edge, which must fail.
check-floorplan-bad:
	! openroad -python -exit scripts/check_floorplan.py --odb $(RESULTS)/3_3_place_gp.odb --config flow/config.mk \
		--move-pin trav_valid east

# timing and a picture of a placed stage, for the run record
STAGE ?= 3_3_place_gp

placed-timing:
	ODB=$(RESULTS)/$(STAGE).odb SDC=constraints/func.sdc FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/placed_timing.tcl > $(REPORTS)/$(STAGE)_timing.rpt
	grep -E "^(tns|wns|worst slack)" $(REPORTS)/$(STAGE)_timing.rpt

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
	signoff run signoff/llama_hou.toml --only lock,design,bench,mutants

# four-state power-up run of the whole RTL
xcheck:
	python3 scripts/xcheck.py

# cells by unit from a hierarchical synthesis
count-cells:
	yosys -c scripts/count_cells.tcl
