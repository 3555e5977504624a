SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
CORES ?= 8

BUILD = build
STAMPS = $(BUILD)/stamps
ORFS_WORK = $(CURDIR)/$(BUILD)/orfs
IHP_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/ipoh_txf_2_1/base
IHP_REPORTS = $(BUILD)/orfs/reports/ihp-sg13g2/ipoh_txf_2_1/base
PYTHON_EXE ?= python3
SKY130_RESULTS = $(BUILD)/orfs/results/sky130hd/ipoh_txf_sky130/base

PLACED_ODB = $(IHP_RESULTS)/3_place.odb
ROUTED_ODB = $(IHP_RESULTS)/6_final.odb
VIEWS = $(BUILD)/views
SKY130_NETLIST = $(SKY130_RESULTS)/1_2_yosys.v
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

ORFS_ARGS = WORK_HOME=$(ORFS_WORK) FLOW_HOME=$(FLOW_HOME) \
            OPENROAD_EXE=$(shell command -v openroad) OPENSTA_EXE=$(shell command -v sta) \
            YOSYS_EXE=$(shell command -v yosys)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile $(ORFS_ARGS)
IHP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ipoh_txf_2_1.mk
SKY130_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/sky130.mk

# STAGE KEYS
# A stage is redone when the hash of its inputs changes, whatever their dates.
# Each key holds the key of the stage before it, and the command line's
# overrides (OHP_FIFO_DEPTH=20, say), which reach the flow too.
design_files = $(if $(wildcard $(1)),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))"))
hash = $(shell (echo "$(MAKEOVERRIDES)"; cat $(sort $(1))) | sha256sum | cut -c1-16)

SYNTH_INPUTS = designs/ipoh_txf_2_1.json $(call design_files,designs/ipoh_txf_2_1.json) flow/ipoh_txf_2_1.mk \
               constraints/func.sdc
FLOORPLAN_INPUTS = $(wildcard flow/outline.mk flow/tracks.tcl flow/fastroute.tcl flow/bands.tcl flow/macros.tcl flow/pdn.tcl \
                   flow/pins.tcl flow/pin_order.cfg flow/scan_replace.tcl flow/post_floorplan.tcl) constraints/func.sdc \
                   constraints/shift.sdc
PLACE_INPUTS = $(wildcard flow/regions.tcl flow/scan_stitch.tcl flow/ties.tcl flow/port_buffers.tcl flow/connect_supplies.tcl \
               flow/spares.tcl)
CTS_INPUTS = $(wildcard flow/cts_trunk.tcl flow/post_cts.tcl)
ROUTE_INPUTS = $(wildcard flow/global_route.tcl flow/post_global_route.tcl flow/layer_rc.tcl flow/limits.tcl)
ECO_INPUTS = flow/eco.tcl flow/eco_extract.tcl flow/eco_shift_sdc.tcl flow/limits.tcl flow/scale_spef.tcl constraints/shift.sdc
VIEWS_INPUTS = flow/views.tcl flow/scale_spef.tcl flow/spare_list.tcl flow/pin_positions.py constraints/func.sdc \
               constraints/shift.sdc
SKY130_INPUTS = designs/ipoh_txf_sky130.json $(call design_files,designs/ipoh_txf_sky130.json) flow/sky130.mk \
                constraints/func.sdc

SYNTH_KEY := $(call hash,$(SYNTH_INPUTS))
FLOORPLAN_KEY := $(shell echo $(SYNTH_KEY) $(call hash,$(FLOORPLAN_INPUTS)) | sha256sum | cut -c1-16)
PLACE_KEY := $(shell echo $(FLOORPLAN_KEY) $(call hash,$(PLACE_INPUTS)) | sha256sum | cut -c1-16)
CTS_KEY := $(shell echo $(PLACE_KEY) $(call hash,$(CTS_INPUTS)) | sha256sum | cut -c1-16)
GRT_KEY := $(shell echo $(CTS_KEY) $(call hash,$(ROUTE_INPUTS)) | sha256sum | cut -c1-16)
ROUTE_KEY := $(shell echo $(GRT_KEY) | sha256sum | cut -c1-16)
ECO_KEY := $(shell echo $(ROUTE_KEY) $(call hash,$(ECO_INPUTS)) | sha256sum | cut -c1-16)
FINAL_KEY := $(shell echo $(ECO_KEY) | sha256sum | cut -c1-16)
VIEWS_KEY := $(shell echo $(FINAL_KEY) $(call hash,$(VIEWS_INPUTS)) | sha256sum | cut -c1-16)
SKY130_KEY := $(call hash,$(SKY130_INPUTS))

SYNTH_STAMP = $(STAMPS)/synth.$(SYNTH_KEY)
FLOORPLAN_STAMP = $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
PLACE_STAMP = $(STAMPS)/place.$(PLACE_KEY)
CTS_STAMP = $(STAMPS)/cts.$(CTS_KEY)
GRT_STAMP = $(STAMPS)/grt.$(GRT_KEY)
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

.PHONY: bench synth synth-sky130 check-sky130 floorplan place early model-check check-floorplan cells signoff compare-lef compare-lef-selftest \
        ci mutants coverage clock-report model-selftest model-check-ais xcheck check-placed early-sky130 compare-kits compare-kits-ais compare-kits-rtl scan-shift check-tm2 \
        cts grt route eco final views spare-list pin-positions picture power-sources check-mouths check-power-sources check-ir-share check-lef check-abstract judge-2-1 checks-2-1 signoff-2-1

# FUNCTION
bench:
	signoff run signoff/ipoh_txf_2_1.toml --only lock,design,bench --out $(BUILD)/signoff/bench

model-check:
	$(PYTHON) tests/model_check.py

model-selftest:
	$(PYTHON) tests/model_selftest.py

# The workload with line AIS set in frames 1 and 2, model against bench
model-check-ais:
	$(PYTHON) tests/model_check.py --plusargs +ais=1:2

mutants:
	signoff run signoff/ipoh_txf_2_1.toml --only mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run signoff/ipoh_txf_2_1.toml --only coverage --out $(BUILD)/signoff/coverage

xcheck:
	OUT=$(BUILD)/xcheck/$(CHECK_NAME) tests/xcheck/run.sh $(CHECK_RTL)

# The final IHP netlist against the sky130 reference netlist: the three-frame sustained workload,
# and a run that sets line AIS for two frames and clears it
compare-kits: $(FINAL_STAMP) $(SKY130_STAMP)
	OUT=$(BUILD)/compare_kits/$(CHECK_NAME) tests/compare_kits/run.sh $(CHECK_RESULTS)/6_final.v $(SKY130_NETLIST)

# The position of every signal pin, from the hand-off LEF
pin-positions: $(VIEWS_STAMP)
	$(PYTHON) flow/pin_positions.py $(CHECK_VIEWS)/lef/ipoh_txf.lef $(CHECK_VIEWS)/ipoh_txf_pins.csv

# The spare list of the routed block, with its checks of placement, ties and leaves
spare-list: $(FINAL_STAMP)
	SPARES_ODB=$(CHECK_RESULTS)/6_final.odb SPARE_LIST=$(CHECK_VIEWS)/ipoh_txf_spares.csv \
	  SPARE_SUMMARY=$(CHECK_VIEWS)/ipoh_txf_spares.txt openroad -no_init -no_splash -exit flow/spare_list.tcl

# The RTL with the IHP wrappers against the sky130 netlist, with line AIS, for CI, which builds no
# final netlist
compare-kits-rtl: $(SKY130_STAMP)
	AIS=1 OUT=$(BUILD)/compare_kits/rtl_ais tests/compare_kits/run.sh designs/ipoh_txf_2_1.json $(SKY130_NETLIST)

compare-kits-ais: $(FINAL_STAMP) $(SKY130_STAMP)
	AIS=1 OUT=$(BUILD)/compare_kits/$(CHECK_NAME)_ais tests/compare_kits/run.sh $(CHECK_RESULTS)/6_final.v $(SKY130_NETLIST)

# The 2.1 abstract against the one released with 2.0 in the same slot, outside the obstructions,
# and the comparison's own test on bad copies of the released abstract
compare-lef: $(VIEWS_STAMP) compare-lef-selftest
	$(PYTHON) tests/compare_lef/compare_lef.py views/release_2_0/lef/ipoh_txf.lef $(CHECK_VIEWS)/lef/ipoh_txf.lef

compare-lef-selftest:
	OUT=$(BUILD)/compare_lef/selftest tests/compare_lef/selftest.sh views/release_2_0/lef/ipoh_txf.lef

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

# Global routing is a stage of its own, so that its overflow and slack are judged before the
# detailed router starts.
grt: $(GRT_STAMP)

$(GRT_STAMP): | $(CTS_STAMP)
	$(IHP_FLOW) clean_route
	$(IHP_FLOW) do-5_1_grt
	$(call new_stamp,grt)

route: $(ROUTE_STAMP)

$(ROUTE_STAMP): | $(GRT_STAMP)
	rm -f $(IHP_RESULTS)/5_2_* $(IHP_RESULTS)/5_3_* $(IHP_RESULTS)/5_route.* $(IHP_RESULTS)/5_4_*
	$(IHP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call new_stamp,route)

# The repair on the routed block reads the router's own result, kept as 5_4_routed.odb, so that
# a change to the script alone repeats it from there. Each extraction has a session of its own,
# before the repair and after it. A second pass repairs the shift mode on the first one's
# extraction.
eco: $(ECO_STAMP)

$(ECO_STAMP): | $(ROUTE_STAMP)
	test -f $(IHP_RESULTS)/5_4_routed.odb || cp $(IHP_RESULTS)/5_route.odb $(IHP_RESULTS)/5_4_routed.odb
	rm -f $(IHP_RESULTS)/5_route.done
	ECO_ODB=5_4_routed.odb ECO_STEM=5_4_routed \
	  $(IHP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	ECO_IN=5_4_routed ECO_SPEF=5_4_routed ECO_OUT=5_route \
	  $(IHP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(IHP_RESULTS)/5_route.done
	ECO_ODB=5_route.odb ECO_STEM=5_4_eco \
	  $(IHP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_check
	rm -f $(IHP_RESULTS)/5_route.done
	ECO_IN=5_route $(IHP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift_sdc.tcl RUN_LOG_NAME_STEM=5_4_shift_sdc
	ECO_MODE=shift ECO_IN=5_route ECO_SPEF=5_4_eco ECO_OUT=5_route \
	  $(IHP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_shift_eco
	test -f $(IHP_RESULTS)/5_route.done
	ECO_ODB=5_route.odb ECO_STEM=5_4_shift_check \
	  $(IHP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_shift_check
	$(call new_stamp,eco)

final: $(FINAL_STAMP)

$(FINAL_STAMP): | $(ECO_STAMP)
	$(IHP_FLOW) clean_finish
	$(IHP_FLOW) do-finish
	$(IHP_FLOW) do-gds
	$(call new_stamp,final)

# HAND-OFF VIEWS
# Three sessions a corner for the timing models (port slews, then the functional and the
# shift-mode model), and one a mode for the constraints.
views: $(VIEWS_STAMP)

define write_views
rm -rf $(2)
mkdir -p $(2)/gds $(2)/logs
for view in abstract shift slow_ports slow slow_shift fast_ports fast fast_shift; do \
  ODB=$(1)/6_final.odb VIEW=$$view VIEWS_DIR=$(2) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
    openroad -no_init -no_splash -exit -threads $(CORES) flow/views.tcl > $(2)/logs/$$view.log 2>&1 || \
    { tail -n 20 $(2)/logs/$$view.log; exit 1; }; \
done
cp $(1)/6_final.gds $(2)/gds/ipoh_txf.gds
endef

$(VIEWS_STAMP): | $(FINAL_STAMP)
	$(call write_views,$(IHP_RESULTS),$(VIEWS))
	CHECK_RESULTS=$(IHP_RESULTS) CHECK_VIEWS=$(VIEWS) $(MAKE) --no-print-directory spare-list
	$(PYTHON) flow/pin_positions.py $(VIEWS)/lef/ipoh_txf.lef $(VIEWS)/ipoh_txf_pins.csv
	$(call new_stamp,views)

# Writes runs/layout_2_1.png, the routing view of the final database.
picture: $(FINAL_STAMP)
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(ROUTED_ODB) PICTURE_PNG=runs/layout_2_1.png \
	  openroad -no_init -no_splash -exit flow/layout_picture.tcl
	test -s runs/layout_2_1.png

# Prints the [power] sources of the sign-off configuration from the routed grid.
power-sources: $(FLOORPLAN_STAMP)
	ODB=$(IHP_RESULTS)/2_floorplan.odb openroad -no_init -no_splash -exit flow/power_sources.tcl

# The routed grid's feed points against the [power] sources of the sign-off configuration
check-power-sources: $(FINAL_STAMP)
	ODB=$(CHECK_RESULTS)/6_final.odb POWER_TOML=signoff/$(CHECK_NAME).toml \
	  openroad -no_init -no_splash -exit flow/power_sources.tcl

# The block's share of the static drop, 1.0% of each rail, from the sign-off's figures
check-ir-share:
	$(PYTHON) tests/check_ir_share.py $(BUILD)/signoff/$(CHECK_NAME)/report.json --name $(CHECK_NAME)

cells: $(PLACE_STAMP)
	ODB=$(PLACED_ODB) openroad -no_init -no_splash -exit flow/count_cells.tcl

flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/ipoh_txf_2_1.mk)

floorplan_env = MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
                MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2

check-floorplan: $(PLACE_STAMP)
	FLOORPLAN_ODB=$(PLACED_ODB) $(floorplan_env) \
	  openroad -no_init -no_splash -exit -threads $(CORES) tests/check_floorplan.tcl

# The trial global route by strip mouth, on the placed database and on the tree's, which carries
# the clock nets with their wire rule and overflowed where the placed database did not
check-mouths: $(CTS_STAMP)
	for stage in 3_place 4_cts; do \
	  FLOORPLAN_ODB=$(CHECK_RESULTS)/$$stage.odb $(floorplan_env) \
	    TRIAL_ROUTE=$(BUILD)/trial_route/$(CHECK_NAME)/$$stage QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit -threads 4 tests/check_floorplan.tcl || exit 1; \
	done

early: $(PLACE_STAMP)
	signoff run signoff/ipoh_txf_2_1.toml -j $(CORES) --early $(PLACED_ODB)

check-placed: $(PLACE_STAMP)
	PLACED_ODB=$(PLACED_ODB) REFERENCE_ODB=$(IHP_RESULTS)/2_floorplan.odb \
	  openroad -no_init -no_splash -exit tests/check_placed.tcl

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
# Release 2.1 is rebuilt to GDS and its views, with the sky130 reference, and the command judges
# both side by side; the project's own checks of 2.1 follow. Release 2.0 is rebuilt from its
# release commit in a tree of its own beside the 2.1 build, and that tree judges it with its own
# Makefile once the 2.1 judging is done, beside the own checks of 2.1 (releases.mk). Releases
# 1.0 to 1.2 stay buildable by releases.mk, outside this target. Every step runs, and any failure
# fails the target.
# SIGNOFF_ARGS (--record, say) comes from the environment, so that it stays out of the stage keys.
# The own checks read the database that CHECK_RESULTS, CHECK_VIEWS and CHECK_NAME give, also
# from the environment; by default release 2.1.
CHECK_RESULTS ?= $(IHP_RESULTS)
CHECK_VIEWS ?= $(VIEWS)
CHECK_NAME ?= ipoh_txf_2_1
CHECK_CHAINS ?= $(IHP_REPORTS)/scan_chains.rpt
CHECK_RTL ?= rtl
OWN_CHECKS = scan-shift xcheck clock-report check-tm2 compare-kits compare-kits-ais check-lef compare-lef check-abstract check-abstract-crossed check-abstract-flat-selftest spare-list \
             check-mouths check-power-sources check-ir-share reset-sweep

# A recipe line that names $(MAKE) runs even under make -n, so the judging stands on lines of its
# own, which pass their status on through a file, and only the lines that call make name it.
judge-2-1: $(FINAL_STAMP) $(VIEWS_STAMP) $(SKY130_STAMP)
	status=0; \
	judge() { signoff run signoff/$$1.toml -j $(CORES) $(SIGNOFF_ARGS) > $(BUILD)/signoff-$$1.log 2>&1; }; \
	judge ipoh_txf_sky130 & reference=$$!; \
	judge ipoh_txf_2_1 & release=$$!; \
	wait $$reference || status=1; \
	wait $$release || status=1; \
	tail -n 2 $(BUILD)/signoff-ipoh_txf_sky130.log $(BUILD)/signoff-ipoh_txf_2_1.log; \
	exit $$status

checks-2-1:
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

signoff-2-1:
	status=0; \
	$(MAKE) --no-print-directory judge-2-1 || status=1; \
	$(MAKE) --no-print-directory -k checks-2-1 || status=1; \
	exit $$status

signoff:
	status=0; \
	mkdir -p $(RELEASES); \
	$(MAKE) --no-print-directory rebuild-2-0 > $(RELEASES)/make-rebuild-2-0.log 2>&1 & tree=$$!; \
	$(MAKE) --no-print-directory judge-2-1 || status=1; \
	wait $$tree || { tail -n 30 $(RELEASES)/make-rebuild-2-0.log; status=1; }; \
	$(MAKE) --no-print-directory signoff-release-2-0 > $(RELEASES)/make-signoff-2-0.log 2>&1 & tree=$$!; \
	$(MAKE) --no-print-directory -k checks-2-1 || status=1; \
	wait $$tree || status=1; \
	cat $(RELEASES)/make-signoff-2-0.log; \
	exit $$status

scan-shift: $(FINAL_STAMP)
	OUT=$(BUILD)/scan_shift/$(CHECK_NAME) tests/scan_shift/run.sh $(CHECK_RESULTS)/6_final.odb $(CHECK_CHAINS)

clock-report: $(FINAL_STAMP)
	for corner in slow fast; do \
	  CLOCK_ODB=$(CHECK_RESULTS)/6_final.odb CLOCK_CORNER=$$corner CLOCK_SPEF=$(CHECK_RESULTS)/6_final.spef \
	    openroad -no_init -no_splash -exit flow/clock_report.tcl || exit 1; \
	done

# The tree's own database, routed globally for its parasitics. Both corners run before the
# target fails, so that an SRAM lead miss at slow still shows the fast figures.
clock-report-cts: $(CTS_STAMP)
	status=0; \
	for corner in slow fast; do \
	  CLOCK_ODB=$(CHECK_RESULTS)/4_cts.odb CLOCK_CORNER=$$corner CLOCK_GLOBAL_ROUTE=1 $(floorplan_env) \
	    openroad -no_init -no_splash -exit -threads 4 flow/clock_report.tcl || status=1; \
	done; \
	exit $$status

# Worst path of each class at both corners on the database of one stage (STAGE: 3_place, 4_cts or
# 6_final). The routed block takes the sign-off's extraction of each corner, or the flow's SPEF
# where the sign-off has not run; the others take the placement estimate.
STAGE ?= 6_final
CHECK_SIGNOFF ?= $(BUILD)/signoff/$(CHECK_NAME)
path_classes_stamp_3_place = $(PLACE_STAMP)
path_classes_stamp_4_cts = $(CTS_STAMP)
path_classes_stamp_6_final = $(FINAL_STAMP)

.PHONY: clock-report-cts path-classes
path-classes: $(path_classes_stamp_$(STAGE))
	test -n "$(path_classes_stamp_$(STAGE))" || { echo "STAGE must be 3_place, 4_cts or 6_final"; exit 1; }
	status=0; \
	for corner in slow fast; do \
	  case $$corner in slow) pvt=slow_1p08V_125C ;; fast) pvt=fast_1p32V_m40C ;; esac; \
	  spef=; \
	  if [ $(STAGE) = 6_final ]; then \
	    spef=$(CHECK_SIGNOFF)/parasitics/$$pvt.spef; \
	    test -f $$spef || spef=$(CHECK_RESULTS)/6_final.spef; \
	  fi; \
	  PATHS_ODB=$(CHECK_RESULTS)/$(STAGE).odb PATHS_SDC=$(CHECK_RESULTS)/$(STAGE).sdc PATHS_CORNER=$$corner \
	    PATHS_SPEF=$$spef openroad -no_init -no_splash -exit tests/path_classes.tcl || status=1; \
	done; \
	exit $$status

check-tm2: $(FINAL_STAMP)
	$(PYTHON_EXE) tests/check_tm2.py $(CHECK_RESULTS)/6_final.gds

# The abstract against the routed block, and the timing models at the top against the flat
# sign-off, whose reports the second check reads.
check-lef: $(VIEWS_STAMP)
	LEF_ODB=$(CHECK_RESULTS)/6_final.odb BLOCK_LEF=$(CHECK_VIEWS)/lef/ipoh_txf.lef \
	  openroad -no_init -no_splash -exit tests/check_lef.tcl

# Each mode's model against its own mode's flat run at both corners
abstract_env = TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef BLOCK_LEF=$(CHECK_VIEWS)/lef/ipoh_txf.lef
abstract_pvt = case $$corner in slow) pvt=slow_1p08V_125C; sram=slow_1p08V_125C ;; fast) pvt=fast_1p32V_m40C; sram=fast_1p32V_m55C ;; esac

# The flat side of both checks: the sign-off's routed block, parasitics and constraints of the
# mode and corner, timed again for what the sign-off facts do not list (tests/check_abstract_flat.tcl)
abstract_flat = MODE=$$mode CORNER=$$pvt FLAT_ODB=$(BUILD)/signoff/$(CHECK_NAME)/layout/final.odb \
	  FLAT_SPEF=$(BUILD)/signoff/$(CHECK_NAME)/parasitics/$$pvt.spef \
	  CELL_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$pvt.lib \
	  SRAM_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$$sram.lib \
	  FLAT_SDC="constraints/$$mode.sdc constraints/spares.sdc" FLAT_OUT=$$folder/flat.tsv \
	  openroad -no_init -no_splash -exit -threads 4 tests/check_abstract_flat.tcl > $$folder/flat.log 2>&1 \
	  || { tail -n 5 $$folder/flat.log; exit 1; }

check-abstract: $(VIEWS_STAMP)
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(abstract_pvt); \
	    folder=$(BUILD)/view_checks/$(CHECK_NAME:ipoh_txf=.)/$$mode/$$corner; \
	    mkdir -p $$folder; \
	    $(abstract_flat); \
	    MODE=$$mode CORNER=$$corner $(abstract_env) BLOCK_LIB=$(CHECK_VIEWS)/lib/ipoh_txf_$${corner}_$$mode.lib \
	      CELL_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$pvt.lib \
	      BLOCK_SDC=$(CHECK_VIEWS)/sdc/ipoh_txf_$$mode.sdc \
	      FLAT_FACTS=$(BUILD)/signoff/$(CHECK_NAME)/timing/$$mode/$$pvt/sta.tsv FLAT_SESSION=$$folder/flat.tsv \
	      ABSTRACT_DIR=$$folder openroad -no_init -no_splash -exit tests/check_abstract.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# Each mode's model against the other mode's flat run, which must fail on the arcs at every
# corner. Exit status 1 with a verdict line is a difference in the figures; 2, or no verdict, is
# a view or fact that could not be read, or a crash, and fails this target.
.PHONY: check-abstract-crossed
check-abstract-crossed: $(VIEWS_STAMP)
	status=0; \
	for mode in func shift; do \
	  case $$mode in func) model=shift ;; shift) model=func ;; esac; \
	  for corner in slow fast; do \
	    $(abstract_pvt); \
	    folder=$(BUILD)/view_checks/$(CHECK_NAME:ipoh_txf=.)/crossed/$$mode/$$corner; \
	    mkdir -p $$folder; \
	    $(abstract_flat); \
	    MODE=$$mode CORNER=$$corner $(abstract_env) BLOCK_LIB=$(CHECK_VIEWS)/lib/ipoh_txf_$${corner}_$$model.lib \
	      CELL_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$pvt.lib \
	      BLOCK_SDC=$(CHECK_VIEWS)/sdc/ipoh_txf_$$mode.sdc \
	      FLAT_FACTS=$(BUILD)/signoff/$(CHECK_NAME)/timing/$$mode/$$pvt/sta.tsv FLAT_SESSION=$$folder/flat.tsv \
	      ABSTRACT_DIR=$$folder openroad -no_init -no_splash -exit tests/check_abstract.tcl > $$folder/check.log 2>&1; \
	    code=$$?; \
	    arcs=$$(grep '^FAIL ' $$folder/check.log | grep -v '^FAIL \(load\|sdc\|flat\.[a-z]*\):' | cut -d: -f1 | cut -c6- | tr '\n' ' '); \
	    if [ $$code -eq 1 ] && grep -q '^ABSTRACT FAIL (' $$folder/check.log && [ -n "$$arcs" ]; then \
	      echo "PASS crossed.$$model-on-$$mode.$$corner: the $$model model fails the $$mode facts at $$arcs"; \
	      grep '^FAIL ' $$folder/check.log | sed 's/^/  /'; \
	    else \
	      tail -n 5 $$folder/check.log; \
	      echo "FAIL crossed.$$model-on-$$mode.$$corner: exit status $$code, arcs apart: $${arcs:-none}"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# The flat session's own test: the functional model at slow against the slow facts, with the flat
# session timed on the fast corner's parasitics and libraries. The session's rows must then
# disagree with the facts, and the check must fail on them.
.PHONY: check-abstract-flat-selftest
check-abstract-flat-selftest: $(VIEWS_STAMP)
	mode=func; corner=fast; $(abstract_pvt); \
	folder=$(BUILD)/view_checks/$(CHECK_NAME:ipoh_txf=.)/flat_selftest; \
	mkdir -p $$folder; \
	$(abstract_flat); \
	MODE=func CORNER=slow $(abstract_env) BLOCK_LIB=$(CHECK_VIEWS)/lib/ipoh_txf_slow_func.lib \
	  CELL_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  BLOCK_SDC=$(CHECK_VIEWS)/sdc/ipoh_txf_func.sdc \
	  FLAT_FACTS=$(BUILD)/signoff/$(CHECK_NAME)/timing/func/slow_1p08V_125C/sta.tsv FLAT_SESSION=$$folder/flat.tsv \
	  ABSTRACT_DIR=$$folder openroad -no_init -no_splash -exit tests/check_abstract.tcl > $$folder/check.log 2>&1; \
	code=$$?; \
	grep '^FAIL flat\.' $$folder/check.log; \
	if [ $$code -eq 1 ] && grep -q '^FAIL flat\.arrivals:' $$folder/check.log && grep -q '^FAIL flat\.resets:' $$folder/check.log; then \
	  echo "PASS check-abstract-flat-selftest: a flat session of the wrong corner fails the check"; \
	else \
	  tail -n 5 $$folder/check.log; \
	  echo "FAIL check-abstract-flat-selftest: exit status $$code, the flat rows of the wrong corner were not caught"; \
	  exit 1; \
	fi

include tests/reset_sweep/reset_sweep.mk
include releases.mk
