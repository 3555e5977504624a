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
        spares views-1-1 signoff-1-0 signoff-1-1 picture-1-1 spare-list compare-lef compare-lef-selftest \
        ais-sources synth-ais ais-eco views-1-2 picture-1-2 compare-lef-1-2 \
        releases signoff-1-2 checks-1-0 checks-1-1 checks-1-2 ais-paths prove-points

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
	OUT=$(BUILD)/xcheck/$(CHECK_NAME) tests/xcheck/run.sh $(CHECK_RTL)

compare-kits: $(FINAL_STAMP) $(SKY130_STAMP)
	OUT=$(BUILD)/compare_kits/$(CHECK_NAME) tests/compare_kits/run.sh $(CHECK_RESULTS)/6_final.v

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

# RELEASE 1.2: LINE AIS
# The RTL, model and bench of release 1.0 stay as released. The changes for line AIS are patches
# in eco/ais/, applied to copies under build/ais, with a design description that points at them.
AIS_PATCHES = $(sort $(wildcard eco/ais/*.patch))
AIS_SOURCES_KEY := $(call hash,$(AIS_PATCHES) design.json $(call design_files,design.json) \
                   $(wildcard model/*.py) $(wildcard tb/*.sv))
AIS_SOURCES_STAMP = $(STAMPS)/ais-sources.$(AIS_SOURCES_KEY)
AIS_SOURCES = $(BUILD)/ais

ais-sources: $(AIS_SOURCES_STAMP)

$(AIS_SOURCES_STAMP):
	rm -rf $(AIS_SOURCES)
	mkdir -p $(AIS_SOURCES)
	cp -r rtl model tb $(AIS_SOURCES)/
	sed -E 's#"(rtl|tb|model)/#"$(AIS_SOURCES)/\1/#' design.json > $(AIS_SOURCES)/design.json
	for patch in $(AIS_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(AIS_SOURCES) < $$patch || exit 1; \
	done
	$(call new_stamp,ais-sources)

# The patched RTL through the project's own synthesis, the reference for equivalence on release 1.2
AIS_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/ipoh_txf/ais
AIS_SYNTH_KEY := $(call hash,eco/ais/rtl.patch $(call design_files,design.json) flow/config.mk constraints/func.sdc)
AIS_SYNTH_STAMP = $(STAMPS)/synth-ais.$(AIS_SYNTH_KEY)
AIS_FLOW = $(IHP_FLOW) FLOW_VARIANT=ais DESIGN_JSON=$(CURDIR)/$(AIS_SOURCES)/design.json

synth-ais: $(AIS_SYNTH_STAMP)

$(AIS_SYNTH_STAMP): | $(AIS_SOURCES_STAMP)
	$(AIS_FLOW) clean_synth
	$(AIS_FLOW) synth
	$(call new_stamp,synth-ais)

# Release 1.2's model self-test, its workload with line AIS in frames 1 and 2 against the bench,
# and the bench's runs on the patched copy
.PHONY: model-check-ais bench-1-2

model-check-ais: $(AIS_SOURCES_STAMP)
	$(PYTHON) tests/model_selftest.py --model $(AIS_SOURCES)/model
	$(PYTHON) tests/model_check.py --design $(AIS_SOURCES)/design.json --plusargs +ais=1:2

bench-1-2: $(AIS_SOURCES_STAMP)
	signoff run signoff/ipoh_txf_1_2.toml --only design,bench --out $(BUILD)/signoff/bench-1-2

# The ECO on release 1.1's routed database. The patch joins placed spares to the design's nets,
# the changed nets alone are routed in a session that holds every other net of 1.1 as fixed wires,
# and the flow writes the report and GDS of the variant "ais" as for the releases before.
AIS_INPUTS = eco/ais_patch.tcl eco/hold_nets.py eco/route_ais.tcl eco/splice_ties.py eco/finish_ais.tcl
AIS_ECO_KEY := $(shell echo $(SPARES_KEY) $(call hash,$(AIS_INPUTS)) | sha256sum | cut -c1-16)
AIS_ECO_STAMP = $(STAMPS)/ais-eco.$(AIS_ECO_KEY)
AIS_ECO_WORK = $(BUILD)/ais_eco
SPARES_ODB = $(SPARES_RESULTS)/6_final.odb

ais-eco: $(AIS_ECO_STAMP)

# Net names go to the DEF tools as patterns, with each bracket in a class of its own.
$(AIS_ECO_STAMP): | $(SPARES_STAMP)
	rm -rf $(AIS_ECO_WORK) $(AIS_RESULTS)/6_*
	mkdir -p $(AIS_ECO_WORK) $(AIS_RESULTS)
	AIS_START=$(SPARES_ODB) AIS_DIR=$(AIS_ECO_WORK) openroad -no_init -no_splash -exit eco/ais_patch.tcl \
	  > $(AIS_ECO_WORK)/patch.log 2>&1 || { tail -n 20 $(AIS_ECO_WORK)/patch.log; exit 1; }
	grep "pins joined" $(AIS_ECO_WORK)/patch.log
	set -f; routes=$$(sed -e 's/\[/[[]/g' -e 's/^/--route=/' $(AIS_ECO_WORK)/ais_route.txt); \
	$(PYTHON) eco/hold_nets.py $(AIS_ECO_WORK)/ais_patched.def $(AIS_ECO_WORK)/hold.def $$routes \
	  --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_LEF=$(SRAM_LEF) HOLD_DEF=$(AIS_ECO_WORK)/hold.def \
	  AIS_DIR=$(AIS_ECO_WORK) openroad -no_init -no_splash -exit -threads $(CORES) eco/route_ais.tcl \
	  > $(AIS_ECO_WORK)/route.log 2>&1 || { tail -n 20 $(AIS_ECO_WORK)/route.log; exit 1; }
	set -f; routes=$$(sed -e 's/\[/[[]/g' -e 's/^/--route=/' $(AIS_ECO_WORK)/ais_route.txt); \
	cd eco && $(PYTHON) splice_ties.py $(CURDIR)/$(AIS_ECO_WORK)/ais_patched.def \
	  $(CURDIR)/$(AIS_ECO_WORK)/ais_routed.def $(CURDIR)/$(AIS_ECO_WORK)/spliced.def $$routes
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_LEF=$(SRAM_LEF) SPLICED_DEF=$(AIS_ECO_WORK)/spliced.def \
	  AIS_ODB=$(AIS_RESULTS)/6_1_fill.odb openroad -no_init -no_splash -exit eco/finish_ais.tcl \
	  > $(AIS_ECO_WORK)/finish.log 2>&1 || { tail -n 20 $(AIS_ECO_WORK)/finish.log; exit 1; }
	cp $(SPARES_RESULTS)/6_final.sdc $(AIS_RESULTS)/6_1_fill.sdc
	cp $(SPARES_RESULTS)/6_final.sdc $(AIS_RESULTS)/6_final.sdc
	$(IHP_FLOW) FLOW_VARIANT=ais do-6_report
	$(IHP_FLOW) FLOW_VARIANT=ais do-gds
	$(PYTHON) eco/ais_chains.py $(IHP_REPORTS)/scan_chains.rpt $(AIS_RESULTS)/6_final.v $(AIS_RESULTS)/6_final.def \
	  > $(AIS_ECO_WORK)/scan_chains.rpt
	SPARES_ODB=$(AIS_RESULTS)/6_final.odb SPARE_LIST=$(AIS_ECO_WORK)/ipoh_txf_spares.csv \
	  openroad -no_init -no_splash -exit eco/spare_list_1_2.tcl
	$(call new_stamp,ais-eco)

# The GDS layers that release 1.2 changes on release 1.1, compared layer by layer
.PHONY: mask-layers

mask-layers: | $(AIS_ECO_STAMP)
	$(PYTHON_EXE) eco/mask_layers.py $(SPARES_RESULTS)/6_final.gds $(AIS_RESULTS)/6_final.gds \
	  --out $(AIS_ECO_WORK)/mask_layers.txt

AIS_VIEWS = $(BUILD)/views_1_2
AIS_VIEWS_KEY := $(shell echo $(AIS_ECO_KEY) $(call hash,$(VIEWS_INPUTS)) | sha256sum | cut -c1-16)
AIS_VIEWS_STAMP = $(STAMPS)/views-1-2.$(AIS_VIEWS_KEY)

views-1-2: $(AIS_VIEWS_STAMP)

$(AIS_VIEWS_STAMP): | $(AIS_ECO_STAMP)
	$(call write_views,$(AIS_RESULTS),$(AIS_VIEWS))
	$(call new_stamp,views-1-2)

# Writes runs/layout_1_2.png, the release 1.2 layout with the spares that line AIS uses marked.
picture-1-2: $(AIS_ECO_STAMP)
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(AIS_RESULTS)/6_final.odb PICTURE_PNG=runs/layout_1_2.png \
	  PICTURE_USED=$(AIS_ECO_WORK)/ipoh_txf_spares.csv openroad -no_init -no_splash -exit eco/layout_picture.tcl
	test -s runs/layout_1_2.png

# Worst setup and hold slack through each changed net, at every corner and mode, on the
# parasitics that the 1.2 sign-off extracted
ais-paths: $(AIS_ECO_STAMP)
	status=0; \
	for mode in func shift; do \
	  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    PATHS_ODB=$(AIS_RESULTS)/6_final.odb PATHS_SPEF=$(BUILD)/signoff/ipoh_txf_1_2/parasitics/$$corner.spef \
	      PATHS_SDC="constraints/$$mode.sdc constraints/spares_1_2.sdc" PATHS_NETS=$(AIS_ECO_WORK)/ais_nets.txt \
	      PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_REPORT=$(AIS_ECO_WORK)/paths_$${mode}_$$corner.txt \
	      PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	      openroad -no_init -no_splash -exit -threads $(CORES) eco/ais_paths.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# The next states that the sign-off's equivalence check left undecided, proved in algebraic normal
# form against the patched RTL's synthesis, and the three registers of line AIS with them
AIS_RENAMES = --rename 'spare_53_flop0=u_regs.control[6]' --rename spare_51_flop1=u_frame_timer.frame_ais \
              --rename spare_51_flop0=u_frame_timer.select_ais

prove-points: $(AIS_SYNTH_STAMP) $(AIS_ECO_STAMP)
	$(PYTHON) tests/prove_points.py $(AIS_RESULTS)/1_2_yosys.v $(AIS_RESULTS)/6_final.v \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	  --points $(BUILD)/signoff/ipoh_txf_1_2/equiv/points.txt $(AIS_RENAMES) \
	  --register 'u_regs.control[6]' --register u_frame_timer.frame_ais --register u_frame_timer.select_ais

# Release 1.2's abstract against release 1.1's as released
compare-lef-1-2: $(AIS_VIEWS_STAMP)
	$(PYTHON) tests/compare_lef/compare_lef.py views/release_1_1/lef/ipoh_txf.lef $(AIS_VIEWS)/lef/ipoh_txf.lef

# The sky130 reference of release 1.2, synthesised from the patched RTL, against the patched IHP
# netlist: the three-frame workload, then a run that sets line AIS for two frames and clears it
.PHONY: synth-sky130-ais check-sky130-ais compare-kits-ais

SKY130_AIS_KEY := $(call hash,eco/ais/rtl.patch $(SKY130_INPUTS))
SKY130_AIS_STAMP = $(STAMPS)/synth-sky130-ais.$(SKY130_AIS_KEY)
SKY130_AIS_NETLIST = $(BUILD)/orfs/results/sky130hd/ipoh_txf_sky130/ais/1_2_yosys.v
SKY130_AIS_FLOW = $(SKY130_FLOW) FLOW_VARIANT=ais DESIGN_JSON=$(CURDIR)/$(AIS_SOURCES)/ipoh_txf_sky130.json

synth-sky130-ais: $(SKY130_AIS_STAMP)

$(SKY130_AIS_STAMP): | $(AIS_SOURCES_STAMP)
	sed -E 's#"(rtl|tb|model)/#"$(AIS_SOURCES)/\1/#' designs/ipoh_txf_sky130.json > $(AIS_SOURCES)/ipoh_txf_sky130.json
	$(SKY130_AIS_FLOW) clean_synth
	$(SKY130_AIS_FLOW) do-yosys-canonicalize do-yosys
	$(call new_stamp,synth-sky130-ais)

check-sky130-ais: $(SKY130_AIS_STAMP)
	NETLIST=$(SKY130_AIS_NETLIST) yosys -q -c flow/check_sky130.tcl

# The two comparisons run side by side, each with its log printed when it ends.
compare-kits-ais: $(AIS_ECO_STAMP) $(SKY130_AIS_STAMP)
	mkdir -p $(BUILD)/compare_kits_1_2
	status=0; \
	OUT=$(BUILD)/compare_kits_1_2/workload \
	  tests/compare_kits/run.sh $(AIS_RESULTS)/6_final.v $(SKY130_AIS_NETLIST) > $(BUILD)/compare_kits_1_2/workload.log 2>&1 & \
	workload=$$!; \
	AIS=1 OUT=$(BUILD)/compare_kits_1_2/ais \
	  tests/compare_kits/run.sh $(AIS_RESULTS)/6_final.v $(SKY130_AIS_NETLIST) > $(BUILD)/compare_kits_1_2/ais.log 2>&1 & \
	ais=$$!; \
	wait $$workload || status=1; \
	wait $$ais || status=1; \
	cat $(BUILD)/compare_kits_1_2/workload.log $(BUILD)/compare_kits_1_2/ais.log; \
	exit $$status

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
# The whole flow is rebuilt up to the GDS and the views of every release before the command judges
# them: release 1.0, then the spares' ECO on its database, then line AIS on that. Stages that do
# not depend on each other are built three at a time. The command then judges the configurations
# two releases at a time, since three runs side by side exhausted the memory with their DRC decks
# (run release_1_2), and the project's own checks of the three releases follow side by side, each
# release's in a folder of its own. Every one runs, and any failure fails the target.
# SIGNOFF_ARGS (--record, say) comes from the environment, so that it stays out of the stage keys.
# The own checks read the release that CHECK_RESULTS, CHECK_VIEWS and CHECK_NAME give, also from
# the environment; by default release 1.0.
CHECK_RESULTS ?= $(IHP_RESULTS)
CHECK_VIEWS ?= $(VIEWS)
CHECK_NAME ?= ipoh_txf
CHECK_CHAINS ?= $(IHP_REPORTS)/scan_chains.rpt
CHECK_RTL ?= rtl
OWN_CHECKS = scan-shift xcheck clock-report check-tm2 compare-kits check-lef check-abstract
CHECKS_1_2 = scan-shift xcheck clock-report check-tm2 compare-kits-ais check-lef check-abstract compare-lef-1-2 \
             mask-layers model-check-ais ais-paths prove-points
SIGNOFF_CONFIGS = ipoh_txf ipoh_txf_sky130 ipoh_txf_1_1 ipoh_txf_1_2
RELEASE_STAGES = $(FINAL_STAMP) $(VIEWS_STAMP) $(SKY130_STAMP) $(SPARES_STAMP) $(SPARES_VIEWS_STAMP) \
                 $(AIS_SOURCES_STAMP) $(AIS_SYNTH_STAMP) $(AIS_ECO_STAMP) $(AIS_VIEWS_STAMP) $(SKY130_AIS_STAMP)

releases: $(RELEASE_STAGES)

# A recipe line that names $(MAKE) runs even under make -n, so the judging stands on lines of its
# own, which pass their status on through a file, and only the lines that call make name it.
signoff:
	$(MAKE) --no-print-directory -j 3 --output-sync=target releases
	status=0; \
	judge() { signoff run signoff/$$1.toml -j $(CORES) $(SIGNOFF_ARGS) > $(BUILD)/signoff-$$1.log 2>&1; }; \
	judge ipoh_txf_sky130 & reference=$$!; \
	judge ipoh_txf & first=$$!; \
	judge ipoh_txf_1_1 & second=$$!; \
	wait $$first || status=1; \
	judge ipoh_txf_1_2 & third=$$!; \
	for pid in $$reference $$second $$third; do \
	  wait $$pid || status=1; \
	done; \
	for name in $(SIGNOFF_CONFIGS); do \
	  tail -n 2 $(BUILD)/signoff-$$name.log; \
	done; \
	echo $$status > $(BUILD)/signoff.status
	status=$$(cat $(BUILD)/signoff.status); \
	$(MAKE) --no-print-directory -j 3 --output-sync=target -k checks-1-0 checks-1-1 checks-1-2 || status=1; \
	exit $$status

signoff-1-0: $(FINAL_STAMP) $(VIEWS_STAMP) $(SKY130_STAMP)
	status=0; \
	signoff run signoff/ipoh_txf.toml -j $(CORES) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/ipoh_txf_sky130.toml -j $(CORES) $(SIGNOFF_ARGS) || status=1; \
	echo $$status > $(BUILD)/signoff-1-0.status
	status=$$(cat $(BUILD)/signoff-1-0.status); \
	$(MAKE) --no-print-directory checks-1-0 || status=1; \
	exit $$status

signoff-1-1: $(SPARES_STAMP) $(SPARES_VIEWS_STAMP)
	signoff run signoff/ipoh_txf_1_1.toml -j $(CORES) $(SIGNOFF_ARGS); echo $$? > $(BUILD)/signoff-1-1.status
	status=$$(cat $(BUILD)/signoff-1-1.status); \
	$(MAKE) --no-print-directory checks-1-1 || status=1; \
	test $$status -eq 0

signoff-1-2: $(AIS_SOURCES_STAMP) $(AIS_SYNTH_STAMP) $(AIS_ECO_STAMP) $(AIS_VIEWS_STAMP)
	signoff run signoff/ipoh_txf_1_2.toml -j $(CORES) $(SIGNOFF_ARGS); echo $$? > $(BUILD)/signoff-1-2.status
	status=$$(cat $(BUILD)/signoff-1-2.status); \
	$(MAKE) --no-print-directory checks-1-2 || status=1; \
	test $$status -eq 0

checks-1-0:
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

checks-1-1:
	status=0; \
	for check in $(OWN_CHECKS) compare-lef spare-list; do \
	  CHECK_RESULTS=$(SPARES_RESULTS) CHECK_VIEWS=$(SPARES_VIEWS) CHECK_NAME=ipoh_txf_1_1 \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

checks-1-2:
	status=0; \
	for check in $(CHECKS_1_2); do \
	  CHECK_RESULTS=$(AIS_RESULTS) CHECK_VIEWS=$(AIS_VIEWS) CHECK_NAME=ipoh_txf_1_2 \
	    CHECK_CHAINS=$(AIS_ECO_WORK)/scan_chains.rpt CHECK_RTL=$(AIS_SOURCES)/rtl \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

scan-shift: $(FINAL_STAMP)
	OUT=$(BUILD)/scan_shift/$(CHECK_NAME) tests/scan_shift/run.sh $(CHECK_RESULTS)/6_final.odb $(CHECK_CHAINS)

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
