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
SKY130_KEY := $(call hash,$(SKY130_INPUTS))

SYNTH_STAMP = $(STAMPS)/synth.$(SYNTH_KEY)
FLOORPLAN_STAMP = $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
PLACE_STAMP = $(STAMPS)/place.$(PLACE_KEY)
CTS_STAMP = $(STAMPS)/cts.$(CTS_KEY)
ROUTE_STAMP = $(STAMPS)/route.$(ROUTE_KEY)
ECO_STAMP = $(STAMPS)/eco.$(ECO_KEY)
FINAL_STAMP = $(STAMPS)/final.$(FINAL_KEY)
VIEWS_STAMP = $(STAMPS)/views.$(VIEWS_KEY)
SKY130_STAMP = $(STAMPS)/synth-sky130.$(SKY130_KEY)

define new_stamp
rm -f $(STAMPS)/$(1).*
mkdir -p $(STAMPS)
touch $@
endef

.PHONY: bench synth synth-sky130 check-sky130 floorplan place early model-check check-floorplan cells signoff \
        ci mutants coverage clock-report model-selftest xcheck check-placed early-sky130 compare-kits scan-shift check-tm2 \
        cts route eco final views picture power-sources check-lef check-abstract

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
	tests/compare_kits/run.sh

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

$(VIEWS_STAMP): | $(FINAL_STAMP)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/gds $(VIEWS)/logs
	for view in abstract shift slow_ports slow fast_ports fast; do \
	  ODB=$(ROUTED_ODB) VIEW=$$view VIEWS_DIR=$(VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    openroad -no_init -no_splash -exit -threads $(CORES) flow/views.tcl > $(VIEWS)/logs/$$view.log 2>&1 || \
	    { tail -n 20 $(VIEWS)/logs/$$view.log; exit 1; }; \
	done
	cp $(IHP_RESULTS)/6_final.gds $(VIEWS)/gds/ipoh_txf.gds
	$(call new_stamp,views)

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
# The whole flow is rebuilt up to the GDS and the views before the command judges it.
# The command first, then the project's own checks; every one runs, and any failure fails the target.
# SIGNOFF_ARGS (--record, say) comes from the environment, so that it stays out of the stage keys.
signoff: $(FINAL_STAMP) $(VIEWS_STAMP) $(SKY130_STAMP)
	status=0; \
	signoff run signoff/ipoh_txf.toml -j $(CORES) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/ipoh_txf_sky130.toml -j $(CORES) $(SIGNOFF_ARGS) || status=1; \
	for check in scan-shift xcheck clock-report check-tm2 compare-kits check-lef check-abstract; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

scan-shift: $(FINAL_STAMP)
	tests/scan_shift/run.sh $(ROUTED_ODB) $(IHP_REPORTS)/scan_chains.rpt

clock-report: $(FINAL_STAMP)
	for corner in slow fast; do \
	  CLOCK_ODB=$(ROUTED_ODB) CLOCK_CORNER=$$corner CLOCK_SPEF=$(IHP_RESULTS)/6_final.spef \
	    openroad -no_init -no_splash -exit flow/clock_report.tcl || exit 1; \
	done

check-tm2: $(FINAL_STAMP)
	$(PYTHON_EXE) tests/check_tm2.py $(IHP_RESULTS)/6_final.gds

# The abstract against the routed block, and the timing models at the top against the flat
# sign-off, whose reports the second check reads.
check-lef: $(VIEWS_STAMP)
	LEF_ODB=$(ROUTED_ODB) BLOCK_LEF=$(VIEWS)/lef/ipoh_txf.lef \
	  openroad -no_init -no_splash -exit tests/check_lef.tcl

check-abstract: $(VIEWS_STAMP)
	status=0; \
	for corner in slow fast; do \
	  case $$corner in slow) pvt=slow_1p08V_125C ;; fast) pvt=fast_1p32V_m40C ;; esac; \
	  CORNER=$$corner TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    BLOCK_LEF=$(VIEWS)/lef/ipoh_txf.lef BLOCK_LIB=$(VIEWS)/lib/ipoh_txf_$$corner.lib \
	    CELL_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$pvt.lib \
	    BLOCK_SDC=$(VIEWS)/sdc/ipoh_txf_func.sdc \
	    FLAT_FACTS=$(BUILD)/signoff/ipoh_txf/timing/func/$$pvt/sta.tsv \
	    ABSTRACT_DIR=$(BUILD)/view_checks/$$corner \
	    openroad -no_init -no_splash -exit tests/check_abstract.tcl || status=1; \
	done; \
	exit $$status
