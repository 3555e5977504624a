SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
CORES ?= 8

BUILD = build
STAMPS = $(BUILD)/stamps
ORFS_WORK = $(CURDIR)/$(BUILD)/orfs
IHP_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/ipoh_txf/base
IHP_REPORTS = $(BUILD)/orfs/reports/ihp-sg13g2/ipoh_txf/base
PYTHON_EXE ?= python3
SKY130_RESULTS = $(BUILD)/orfs/results/sky130hd/ipoh_txf_sky130/base

PLACED_ODB = $(IHP_RESULTS)/3_place.odb
ROUTED_ODB = $(IHP_RESULTS)/6_final.odb
VIEWS = $(BUILD)/views
SKY130_NETLIST = $(SKY130_RESULTS)/1_2_yosys.v
SPARES_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/ipoh_txf/spares
SPARES_WORK = $(BUILD)/spares
SPARES_VIEWS = $(BUILD)/views_1_1
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

ORFS_ARGS = WORK_HOME=$(ORFS_WORK) FLOW_HOME=$(FLOW_HOME) \
            OPENROAD_EXE=$(shell command -v openroad) OPENSTA_EXE=$(shell command -v sta) \
            YOSYS_EXE=$(shell command -v yosys)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile $(ORFS_ARGS)
IHP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/config.mk
SKY130_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/sky130.mk

# STAGE KEYS
# A stage is redone when the hash of its inputs changes, whatever their dates.
# Each key holds the key of the stage before it, and the command line's
# overrides (OHP_FIFO_DEPTH=20, say), which reach the flow too.
design_files = $(if $(wildcard $(1)),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))"))
hash = $(shell (echo "$(MAKEOVERRIDES)"; cat $(sort $(1))) | sha256sum | cut -c1-16)

SYNTH_INPUTS = design.json $(call design_files,design.json) flow/config.mk constraints/func.sdc
FLOORPLAN_INPUTS = $(wildcard flow/outline.mk flow/tracks.tcl flow/fastroute.tcl flow/bands.tcl flow/macros.tcl flow/pdn.tcl \
                   flow/pins.tcl flow/pin_order.cfg flow/scan_replace.tcl flow/post_floorplan.tcl) constraints/func.sdc \
                   constraints/shift.sdc
PLACE_INPUTS = $(wildcard flow/regions.tcl flow/scan_stitch.tcl flow/ties.tcl flow/port_buffers.tcl flow/connect_supplies.tcl)
CTS_INPUTS = $(wildcard flow/cts_trunk.tcl flow/post_cts.tcl)
ROUTE_INPUTS = $(wildcard flow/global_route.tcl flow/post_global_route.tcl flow/layer_rc.tcl flow/limits.tcl)
ECO_INPUTS = flow/eco.tcl flow/eco_extract.tcl flow/limits.tcl flow/scale_spef.tcl
VIEWS_INPUTS = flow/views.tcl flow/scale_spef.tcl constraints/func.sdc constraints/shift.sdc
SPARES_INPUTS = eco/spares.tcl eco/free_runs.py eco/hold_nets.py eco/route_ties.tcl eco/splice_ties.py \
                eco/finish_spares.tcl eco/spare_list.tcl flow/bands.tcl
SKY130_INPUTS = designs/ipoh_txf_sky130.json $(call design_files,designs/ipoh_txf_sky130.json) flow/sky130.mk \
                constraints/func.sdc

SYNTH_KEY := $(call hash,$(SYNTH_INPUTS))
FLOORPLAN_KEY := $(shell echo $(SYNTH_KEY) $(call hash,$(FLOORPLAN_INPUTS)) | sha256sum | cut -c1-16)
PLACE_KEY := $(shell echo $(FLOORPLAN_KEY) $(call hash,$(PLACE_INPUTS)) | sha256sum | cut -c1-16)
CTS_KEY := $(shell echo $(PLACE_KEY) $(call hash,$(CTS_INPUTS)) | sha256sum | cut -c1-16)
ROUTE_KEY := $(shell echo $(CTS_KEY) $(call hash,$(ROUTE_INPUTS)) | sha256sum | cut -c1-16)
ECO_KEY := $(shell echo $(ROUTE_KEY) $(call hash,$(ECO_INPUTS)) | sha256sum | cut -c1-16)
FINAL_KEY := $(shell echo $(ECO_KEY) | sha256sum | cut -c1-16)
VIEWS_KEY := $(shell echo $(FINAL_KEY) $(call hash,$(VIEWS_INPUTS)) | sha256sum | cut -c1-16)
SPARES_KEY := $(shell echo $(FINAL_KEY) $(call hash,$(SPARES_INPUTS)) | sha256sum | cut -c1-16)
SPARES_VIEWS_KEY := $(shell echo $(SPARES_KEY) $(call hash,$(VIEWS_INPUTS)) | sha256sum | cut -c1-16)
SKY130_KEY := $(call hash,$(SKY130_INPUTS))

SYNTH_STAMP = $(STAMPS)/synth.$(SYNTH_KEY)
FLOORPLAN_STAMP = $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
PLACE_STAMP = $(STAMPS)/place.$(PLACE_KEY)
CTS_STAMP = $(STAMPS)/cts.$(CTS_KEY)
ROUTE_STAMP = $(STAMPS)/route.$(ROUTE_KEY)
ECO_STAMP = $(STAMPS)/eco.$(ECO_KEY)
FINAL_STAMP = $(STAMPS)/final.$(FINAL_KEY)
VIEWS_STAMP = $(STAMPS)/views.$(VIEWS_KEY)
SPARES_STAMP = $(STAMPS)/spares.$(SPARES_KEY)
SPARES_VIEWS_STAMP = $(STAMPS)/views-1-1.$(SPARES_VIEWS_KEY)
SKY130_STAMP = $(STAMPS)/synth-sky130.$(SKY130_KEY)

define new_stamp
rm -f $(STAMPS)/$(1).*
mkdir -p $(STAMPS)
touch $@
endef

.PHONY: bench synth synth-sky130 check-sky130 floorplan place early model-check check-floorplan cells signoff \
        ci mutants coverage clock-report model-selftest xcheck check-placed early-sky130 compare-kits scan-shift check-tm2 \
        cts route eco final views picture power-sources check-lef check-abstract \
        spares views-1-1 signoff-1-0 signoff-1-1 picture-1-1 spare-list compare-lef compare-lef-selftest

# FUNCTION
bench:
	signoff run signoff/ipoh_txf.toml --only lock,design,bench --out $(BUILD)/signoff/bench

model-check:
	$(PYTHON) tests/model_check.py

model-selftest:
	$(PYTHON) tests/model_selftest.py

mutants:
	signoff run signoff/ipoh_txf.toml --only mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run signoff/ipoh_txf.toml --only coverage --out $(BUILD)/signoff/coverage

xcheck:
	tests/xcheck/run.sh

compare-kits: $(FINAL_STAMP) $(SKY130_STAMP)
	tests/compare_kits/run.sh $(CHECK_RESULTS)/6_final.v

# CONTINUOUS INTEGRATION
ci:
	bash tests/ci_steps.sh

# IHP FLOW
synth: $(SYNTH_STAMP)

$(SYNTH_STAMP):
	$(IHP_FLOW) clean_synth
	$(IHP_FLOW) synth
	$(call new_stamp,synth)

floorplan: $(FLOORPLAN_STAMP)

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	$(IHP_FLOW) clean_floorplan
	$(IHP_FLOW) do-floorplan
	$(call new_stamp,floorplan)

place: $(PLACE_STAMP)

$(PLACE_STAMP): | $(FLOORPLAN_STAMP)
	$(IHP_FLOW) clean_place
	$(IHP_FLOW) do-place
	$(call new_stamp,place)

cts: $(CTS_STAMP)

$(CTS_STAMP): | $(PLACE_STAMP)
	$(IHP_FLOW) clean_cts
	$(IHP_FLOW) do-cts
	$(call new_stamp,cts)

route: $(ROUTE_STAMP)

$(ROUTE_STAMP): | $(CTS_STAMP)
	$(IHP_FLOW) clean_route
	$(IHP_FLOW) do-route
	$(call new_stamp,route)

# The repair on the routed block reads the router's own result, kept as 5_4_routed.odb, so that
# a change to the script alone repeats it from there. Each extraction has a session of its own,
# before the repair and after it.
eco: $(ECO_STAMP)

$(ECO_STAMP): | $(ROUTE_STAMP)
	test -f $(IHP_RESULTS)/5_4_routed.odb || cp $(IHP_RESULTS)/5_route.odb $(IHP_RESULTS)/5_4_routed.odb
	rm -f $(IHP_RESULTS)/5_4_eco.done
	ECO_ODB=5_4_routed.odb ECO_STEM=5_4_routed \
	  $(IHP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(IHP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(IHP_RESULTS)/5_4_eco.done
	ECO_ODB=5_route.odb ECO_STEM=5_4_eco \
	  $(IHP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_check
	$(call new_stamp,eco)

final: $(FINAL_STAMP)

$(FINAL_STAMP): | $(ECO_STAMP)
	$(IHP_FLOW) clean_finish
	$(IHP_FLOW) do-finish
	$(IHP_FLOW) do-gds
	$(call new_stamp,final)

# HAND-OFF VIEWS
# One session a corner for the timing models, and one a mode for the constraints.
views: $(VIEWS_STAMP)

define write_views
rm -rf $(2)
mkdir -p $(2)/gds $(2)/logs
for view in abstract shift slow_ports slow fast_ports fast; do \
  ODB=$(1)/6_final.odb VIEW=$$view VIEWS_DIR=$(2) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
    openroad -no_init -no_splash -exit -threads $(CORES) flow/views.tcl > $(2)/logs/$$view.log 2>&1 || \
    { tail -n 20 $(2)/logs/$$view.log; exit 1; }; \
done
cp $(1)/6_final.gds $(2)/gds/ipoh_txf.gds
endef

$(VIEWS_STAMP): | $(FINAL_STAMP)
	$(call write_views,$(IHP_RESULTS),$(VIEWS))
	$(call new_stamp,views)

# RELEASE 1.1: SPARE CELLS
# An ECO on release 1.0's routed database, which the stages above rebuild exactly. The spares go
# where the fillers were, and only their tie nets are routed, in a session that holds every net
# of 1.0 as fixed wires. The result is the final database of the flow variant "spares", whose
# report and GDS the flow writes as for 1.0.
spares: $(SPARES_STAMP)

$(SPARES_STAMP): | $(FINAL_STAMP)
	rm -rf $(SPARES_WORK) $(SPARES_RESULTS)
	mkdir -p $(SPARES_WORK) $(SPARES_RESULTS)
	$(PYTHON) eco/free_runs.py $(IHP_RESULTS)/6_final.def $(SPARES_WORK)/free_runs.txt $(SPARES_WORK)/metal2.txt \
	  --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef | tee $(SPARES_WORK)/free_runs.log
	SPARES_START=$(ROUTED_ODB) SPARES_DIR=$(SPARES_WORK) SPARES_FREE=$(SPARES_WORK)/free_runs.txt \
	  SPARES_METAL2=$(SPARES_WORK)/metal2.txt \
	  openroad -no_init -no_splash -exit eco/spares.tcl > $(SPARES_WORK)/spares.log 2>&1 || \
	  { tail -n 20 $(SPARES_WORK)/spares.log; exit 1; }
	grep "^spares:" $(SPARES_WORK)/spares.log
	$(PYTHON) eco/hold_nets.py $(SPARES_WORK)/spares_placed.def $(SPARES_WORK)/hold.def --route 'spare_*' \
	  --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_LEF=$(SRAM_LEF) HOLD_DEF=$(SPARES_WORK)/hold.def \
	  SPARES_DIR=$(SPARES_WORK) openroad -no_init -no_splash -exit -threads $(CORES) eco/route_ties.tcl \
	  > $(SPARES_WORK)/route_ties.log 2>&1 || { tail -n 20 $(SPARES_WORK)/route_ties.log; exit 1; }
	cd eco && $(PYTHON) splice_ties.py $(CURDIR)/$(SPARES_WORK)/spares_placed.def \
	  $(CURDIR)/$(SPARES_WORK)/ties_routed.def $(CURDIR)/$(SPARES_WORK)/spliced.def --route 'spare_*'
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_LEF=$(SRAM_LEF) SPLICED_DEF=$(SPARES_WORK)/spliced.def \
	  SPARES_ODB=$(SPARES_RESULTS)/6_1_fill.odb openroad -no_init -no_splash -exit eco/finish_spares.tcl \
	  > $(SPARES_WORK)/finish.log 2>&1 || { tail -n 20 $(SPARES_WORK)/finish.log; exit 1; }
	cp $(IHP_RESULTS)/6_final.sdc $(SPARES_RESULTS)/6_1_fill.sdc
	cp $(IHP_RESULTS)/6_final.sdc $(SPARES_RESULTS)/6_final.sdc
	$(IHP_FLOW) FLOW_VARIANT=spares do-6_report
	$(IHP_FLOW) FLOW_VARIANT=spares do-gds
	SPARES_ODB=$(SPARES_RESULTS)/6_final.odb SPARE_LIST=$(SPARES_WORK)/ipoh_txf_spares.csv \
	  SPARE_SUMMARY=$(SPARES_WORK)/spare_summary.txt openroad -no_init -no_splash -exit eco/spare_list.tcl
	$(call new_stamp,spares)

views-1-1: $(SPARES_VIEWS_STAMP)

$(SPARES_VIEWS_STAMP): | $(SPARES_STAMP)
	$(call write_views,$(SPARES_RESULTS),$(SPARES_VIEWS))
	$(call new_stamp,views-1-1)

# Writes runs/layout_1_1.png, the release 1.1 layout with its spares marked.
picture-1-1: $(SPARES_STAMP)
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(SPARES_RESULTS)/6_final.odb PICTURE_PNG=runs/layout_1_1.png \
	  openroad -no_init -no_splash -exit eco/layout_picture.tcl
	test -s runs/layout_1_1.png

# Writes runs/layout.png, the routing view of the final database.
picture: $(FINAL_STAMP)
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(ROUTED_ODB) PICTURE_PNG=runs/layout.png \
	  openroad -no_init -no_splash -exit flow/layout_picture.tcl
	test -s runs/layout.png

# Prints the [power] sources of the sign-off configuration from the routed grid.
power-sources: $(FINAL_STAMP)
	ODB=$(ROUTED_ODB) openroad -no_init -no_splash -exit flow/power_sources.tcl

cells: $(PLACE_STAMP)
	ODB=$(PLACED_ODB) openroad -no_init -no_splash -exit flow/count_cells.tcl

flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)

check-floorplan: $(PLACE_STAMP)
	FLOORPLAN_ODB=$(PLACED_ODB) MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	  openroad -no_init -no_splash -exit -threads $(CORES) tests/check_floorplan.tcl

early: $(PLACE_STAMP)
	signoff run signoff/ipoh_txf.toml -j $(CORES) --early $(PLACED_ODB)

check-placed: $(PLACE_STAMP)
	PLACED_ODB=$(PLACED_ODB) openroad -no_init -no_splash -exit tests/check_placed.tcl

# SKY130 REFERENCE
synth-sky130: $(SKY130_STAMP)

$(SKY130_STAMP):
	$(SKY130_FLOW) clean_synth
	$(SKY130_FLOW) do-yosys-canonicalize do-yosys
	$(call new_stamp,synth-sky130)

check-sky130: $(SKY130_STAMP)
	NETLIST=$(SKY130_NETLIST) yosys -q -c flow/check_sky130.tcl

early-sky130: $(SKY130_STAMP)
	signoff run signoff/ipoh_txf_sky130.toml -j $(CORES) --early $(SKY130_NETLIST)

# SIGN-OFF
# The whole flow is rebuilt up to the GDS and the views of both releases before the command judges
# them: release 1.0, then the spares' ECO on its database. The command first, then the project's
# own checks; every one runs, and any failure fails the target.
# SIGNOFF_ARGS (--record, say) comes from the environment, so that it stays out of the stage keys.
# The own checks read the release that CHECK_RESULTS, CHECK_VIEWS and CHECK_NAME give, also from
# the environment; by default release 1.0.
CHECK_RESULTS ?= $(IHP_RESULTS)
CHECK_VIEWS ?= $(VIEWS)
CHECK_NAME ?= ipoh_txf
OWN_CHECKS = scan-shift xcheck clock-report check-tm2 compare-kits check-lef check-abstract

signoff: $(FINAL_STAMP) $(VIEWS_STAMP) $(SKY130_STAMP) $(SPARES_STAMP) $(SPARES_VIEWS_STAMP)
	status=0; \
	$(MAKE) --no-print-directory signoff-1-0 || status=1; \
	$(MAKE) --no-print-directory signoff-1-1 || status=1; \
	exit $$status

signoff-1-0: $(FINAL_STAMP) $(VIEWS_STAMP) $(SKY130_STAMP)
	status=0; \
	signoff run signoff/ipoh_txf.toml -j $(CORES) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/ipoh_txf_sky130.toml -j $(CORES) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

signoff-1-1: $(SPARES_STAMP) $(SPARES_VIEWS_STAMP)
	status=0; \
	signoff run signoff/ipoh_txf_1_1.toml -j $(CORES) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS) compare-lef spare-list; do \
	  CHECK_RESULTS=$(SPARES_RESULTS) CHECK_VIEWS=$(SPARES_VIEWS) CHECK_NAME=ipoh_txf_1_1 \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

scan-shift: $(FINAL_STAMP)
	tests/scan_shift/run.sh $(CHECK_RESULTS)/6_final.odb $(IHP_REPORTS)/scan_chains.rpt

clock-report: $(FINAL_STAMP)
	for corner in slow fast; do \
	  CLOCK_ODB=$(CHECK_RESULTS)/6_final.odb CLOCK_CORNER=$$corner CLOCK_SPEF=$(CHECK_RESULTS)/6_final.spef \
	    openroad -no_init -no_splash -exit flow/clock_report.tcl || exit 1; \
	done

check-tm2: $(FINAL_STAMP)
	$(PYTHON_EXE) tests/check_tm2.py $(CHECK_RESULTS)/6_final.gds

# The abstract against the routed block, and the timing models at the top against the flat
# sign-off, whose reports the second check reads.
check-lef: $(VIEWS_STAMP)
	LEF_ODB=$(CHECK_RESULTS)/6_final.odb BLOCK_LEF=$(CHECK_VIEWS)/lef/ipoh_txf.lef \
	  openroad -no_init -no_splash -exit tests/check_lef.tcl

check-abstract: $(VIEWS_STAMP)
	status=0; \
	for corner in slow fast; do \
	  case $$corner in slow) pvt=slow_1p08V_125C ;; fast) pvt=fast_1p32V_m40C ;; esac; \
	  CORNER=$$corner TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    BLOCK_LEF=$(CHECK_VIEWS)/lef/ipoh_txf.lef BLOCK_LIB=$(CHECK_VIEWS)/lib/ipoh_txf_$$corner.lib \
	    CELL_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$pvt.lib \
	    BLOCK_SDC=$(CHECK_VIEWS)/sdc/ipoh_txf_func.sdc \
	    FLAT_FACTS=$(BUILD)/signoff/$(CHECK_NAME)/timing/func/$$pvt/sta.tsv \
	    ABSTRACT_DIR=$(BUILD)/view_checks/$(CHECK_NAME:ipoh_txf=.)/$$corner \
	    openroad -no_init -no_splash -exit tests/check_abstract.tcl || status=1; \
	done; \
	exit $$status

# Release 1.1's abstract against release 1.0's as released
compare-lef: $(SPARES_VIEWS_STAMP)
	$(PYTHON) tests/compare_lef/compare_lef.py views/lef/ipoh_txf.lef $(SPARES_VIEWS)/lef/ipoh_txf.lef

compare-lef-selftest:
	bash tests/compare_lef/selftest.sh

# The spare list of release 1.1, and its checks of the leaves and tie fanout
spare-list: $(SPARES_STAMP)
	mkdir -p $(BUILD)/spare_list
	SPARES_ODB=$(SPARES_RESULTS)/6_final.odb SPARE_LIST=$(BUILD)/spare_list/ipoh_txf_spares.csv \
	  SPARE_SUMMARY=$(BUILD)/spare_list/spare_summary.txt openroad -no_init -no_splash -exit eco/spare_list.tcl
