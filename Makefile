REVISION    ?= base
NUM_CORES   ?= 8
FLOW_HOME   ?= /opt/orfs/flow
DESIGN_JSON ?= designs/recanati_sfp_$(REVISION).json
BUILD_DIR   ?= build/$(REVISION)

export REVISION NUM_CORES BUILD_DIR
export PROJECT_ROOT := $(CURDIR)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

RTL_FILES = $(abspath $(shell jq -r '.files[]' $(DESIGN_JSON)))
OPENROAD  = openroad -no_init -exit -threads $(NUM_CORES)
# DFFHQx4 has no scan twin, so it is barred here; the platform overwrites DONT_USE_CELLS set elsewhere.
DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS      = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
            WORK_HOME=$(abspath $(BUILD_DIR))/orfs RTL_FILES="$(RTL_FILES)" \
            DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(NUM_CORES)
ORFS_RESULTS = $(BUILD_DIR)/orfs/results/asap7/recanati_sfp/base

STAGE = mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports && $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD_DIR)/logs/$(1).log; exit $${PIPESTATUS[0]}
SHELL = /bin/bash

.PHONY: synth floorplan scan tapcell pdn place global_place resize detail_place report check early image congestion clean

# SYNTHESIS
synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: $(RTL_FILES) flow/config.mk $(DESIGN_JSON)
	$(ORFS) clean_synth
	$(ORFS) $(abspath $(ORFS_RESULTS))/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BUILD_DIR)/orfs/reports/asap7/recanati_sfp/base/synth_stat.txt $(BUILD_DIR)/1_synth_stat.txt

# FLOORPLAN
floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/common.tcl constraints/recanati_sfp_func.sdc
	$(call STAGE,floorplan)

scan: $(BUILD_DIR)/3_scan.odb
$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/2_floorplan.odb flow/scan_replace.tcl
	$(call STAGE,scan_replace)

tapcell: $(BUILD_DIR)/4_tapcell.odb
$(BUILD_DIR)/4_tapcell.odb: $(BUILD_DIR)/3_scan.odb flow/tapcell.tcl
	$(call STAGE,tapcell)

pdn: $(BUILD_DIR)/5_pdn.odb
$(BUILD_DIR)/5_pdn.odb: $(BUILD_DIR)/4_tapcell.odb flow/pdn.tcl
	$(call STAGE,pdn)

# PLACEMENT
global_place: $(BUILD_DIR)/6_global_place.odb
$(BUILD_DIR)/6_global_place.odb: $(BUILD_DIR)/5_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl
	$(call STAGE,global_place)

resize: $(BUILD_DIR)/7_resize.odb
$(BUILD_DIR)/7_resize.odb: $(BUILD_DIR)/6_global_place.odb flow/resize.tcl
	$(call STAGE,resize)

detail_place: $(BUILD_DIR)/8_detail_place.odb
$(BUILD_DIR)/8_detail_place.odb: $(BUILD_DIR)/7_resize.odb flow/detail_place.tcl
	$(call STAGE,detail_place)

place: $(BUILD_DIR)/8_detail_place.odb

# REPORTS AND CHECKS
report: $(BUILD_DIR)/reports/8_timing.rpt
$(BUILD_DIR)/reports/8_timing.rpt: $(BUILD_DIR)/8_detail_place.odb flow/report_timing.tcl
	$(call STAGE,report_timing)

check: $(BUILD_DIR)/8_detail_place.odb
	CHECK_DATABASE=$(BUILD_DIR)/8_detail_place.odb $(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD_DIR)/8_detail_place.odb
	signoff run signoff/recanati_sfp.toml -D revision=$(REVISION) --early $(BUILD_DIR)/8_detail_place.odb

clean:
	rm -rf $(BUILD_DIR)

image: $(BUILD_DIR)/8_detail_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/save_image.tcl

congestion: $(BUILD_DIR)/8_detail_place.odb
	$(call STAGE,congestion)

# FUNCTION AND MODELS
include mk/model.mk

SIGNOFF_CONFIG = signoff/recanati_sfp.toml -D revision=$(REVISION)

.PHONY: bench mutants xcheck ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench-$(REVISION)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function-$(REVISION)

xcheck:
	scripts/xcheck

# CONTINUOUS INTEGRATION
ci: mutants xcheck report check early
