REVISION    ?= base
NUM_CORES   ?= 8
FLOW_HOME   ?= /opt/orfs/flow
DESIGN_JSON ?= designs/recanati_sfp_$(REVISION).json
FLOORPLAN_TCL = $(if $(filter masq,$(REVISION)),floorplan_masq,floorplan)
GLOBAL_ROUTE_TCL = $(if $(filter masq,$(REVISION)),global_route_masq,global_route)
BUILD_DIR   ?= build/$(REVISION)

export REVISION NUM_CORES BUILD_DIR
export PROJECT_ROOT := $(CURDIR)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export DONT_USE_CELLS = $(DONT_USE)
export QT_QPA_PLATFORM := offscreen
export DRT_END_ITERATION ?= 64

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

# CONTENT FINGERPRINTS
# A stage depends on the fingerprint of its scripts rather than on their dates. A fresh checkout dates every file anew,
# and a fingerprint file is rewritten only when the content it covers has changed, so only changed stages run again.
FINGERPRINTS = $(BUILD_DIR)/fingerprints
define fingerprint
$(FINGERPRINTS)/$(1).sha256: FORCE
	@mkdir -p $(FINGERPRINTS)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef
include mk/masq.mk

COMMON_TCL = flow/common.tcl constraints/recanati_sfp_func.sdc
# The masq revision's placement options are set in mk/masq_place.mk, so its global placement runs again when they
# change.
PLACE_OPTIONS = $(if $(filter masq,$(REVISION)),mk/masq_place.mk)
# The masq revision's global route script (mk/masq_route.mk) joins that stage's fingerprint for that revision alone.
# ECO_STEPS (mk/eco.mk) run after the ECO stage's Vt repair in both revisions, and join the ECO stage's fingerprint.
include mk/eco.mk
ROUTE_OPTIONS = $(if $(filter masq,$(REVISION)),mk/masq_route.mk flow/global_route_masq.tcl flow/slew_report.tcl)
ECO_OPTIONS = $(if $(ECO_STEPS),mk/eco.mk flow/clock_tree.tcl flow/eco_lead.tcl flow/eco_rebuffer.tcl \
  flow/eco_rebuffer_route.tcl flow/slew_report.tcl)
$(eval $(call fingerprint,synth,$(RTL_FILES) flow/config.mk $(DESIGN_JSON)))
$(eval $(call fingerprint,floorplan,flow/$(FLOORPLAN_TCL).tcl $(COMMON_TCL)))
$(eval $(call fingerprint,scan_replace,flow/scan_replace.tcl $(COMMON_TCL)))
$(eval $(call fingerprint,tapcell,flow/tapcell.tcl $(COMMON_TCL)))
$(eval $(call fingerprint,pdn,flow/pdn.tcl $(COMMON_TCL)))
$(eval $(call fingerprint,global_place,flow/global_place.tcl flow/scan_stitch.tcl $(COMMON_TCL) $(PLACE_OPTIONS)))
$(eval $(call fingerprint,resize,flow/resize.tcl $(COMMON_TCL)))
$(eval $(call fingerprint,detail_place,flow/detail_place.tcl $(COMMON_TCL)))
$(eval $(call fingerprint,cts,flow/cts.tcl flow/clock_tree.tcl $(COMMON_TCL)))
$(eval $(call fingerprint,cts_repair,flow/cts_repair.tcl flow/scan_restitch.tcl flow/clock_tree.tcl $(COMMON_TCL)))
$(eval $(call fingerprint,global_route,flow/global_route.tcl flow/detour_repeaters.tcl flow/route_layers.tcl $(COMMON_TCL) $(ROUTE_OPTIONS)))
$(eval $(call fingerprint,detail_route,flow/detail_route.tcl flow/route_retry.tcl $(COMMON_TCL)))
$(eval $(call fingerprint,eco,flow/eco.tcl flow/eco_route.tcl flow/route_retry.tcl flow/route_layers.tcl $(COMMON_TCL) \
  $(ECO_OPTIONS)))

.PHONY: FORCE synth floorplan scan tapcell pdn place global_place resize detail_place report check early image route_resume \
        congestion cts cts_repair global_route detail_route route eco clock_report cell_mix clean

# SYNTHESIS
synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: $(FINGERPRINTS)/synth.sha256
	$(ORFS) clean_synth
	$(ORFS) $(abspath $(ORFS_RESULTS))/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BUILD_DIR)/orfs/reports/asap7/recanati_sfp/base/synth_stat.txt $(BUILD_DIR)/1_synth_stat.txt

# FLOORPLAN
floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(FINGERPRINTS)/floorplan.sha256
	$(call STAGE,$(FLOORPLAN_TCL))

scan: $(BUILD_DIR)/3_scan.odb
$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/2_floorplan.odb $(FINGERPRINTS)/scan_replace.sha256
	$(call STAGE,scan_replace)

tapcell: $(BUILD_DIR)/4_tapcell.odb
$(BUILD_DIR)/4_tapcell.odb: $(BUILD_DIR)/3_scan.odb $(FINGERPRINTS)/tapcell.sha256
	$(call STAGE,tapcell)

pdn: $(BUILD_DIR)/5_pdn.odb
$(BUILD_DIR)/5_pdn.odb: $(BUILD_DIR)/4_tapcell.odb $(FINGERPRINTS)/pdn.sha256
	$(call STAGE,pdn)

# PLACEMENT
global_place: $(BUILD_DIR)/6_global_place.odb
$(BUILD_DIR)/6_global_place.odb: $(BUILD_DIR)/5_pdn.odb $(FINGERPRINTS)/global_place.sha256
	$(call STAGE,global_place)

resize: $(BUILD_DIR)/7_resize.odb
$(BUILD_DIR)/7_resize.odb: $(BUILD_DIR)/6_global_place.odb $(FINGERPRINTS)/resize.sha256
	$(call STAGE,resize)

detail_place: $(BUILD_DIR)/8_detail_place.odb
$(BUILD_DIR)/8_detail_place.odb: $(BUILD_DIR)/7_resize.odb $(FINGERPRINTS)/detail_place.sha256
	$(call STAGE,detail_place)

place: $(BUILD_DIR)/8_detail_place.odb

# CLOCK TREE
cts: $(BUILD_DIR)/9_cts.odb
$(BUILD_DIR)/9_cts.odb: $(BUILD_DIR)/8_detail_place.odb $(FINGERPRINTS)/cts.sha256
	$(call STAGE,cts)

cts_repair: $(BUILD_DIR)/10_cts_repair.odb
$(BUILD_DIR)/10_cts_repair.odb: $(BUILD_DIR)/9_cts.odb $(FINGERPRINTS)/cts_repair.sha256
	$(call STAGE,cts_repair)

# ROUTING
global_route: $(BUILD_DIR)/11_global_route.odb
$(BUILD_DIR)/11_global_route.odb: $(BUILD_DIR)/10_cts_repair.odb $(FINGERPRINTS)/global_route.sha256
	$(call STAGE,$(GLOBAL_ROUTE_TCL))

detail_route: $(BUILD_DIR)/12_detail_route.odb

# RIP-UP ROUNDS
# A marker that stands over the router's last passes keeps its wires, which the passes repair around rather than lay
# anew. While markers remain after a route of the full 64 passes, up to DRT_RIPUP_ROUNDS rounds (two by default; 0
# leaves them) run the stage again in a process of its own as make route_resume DRT_RIPUP=1 does, with
# DRT_RIPUP_ITERATION passes (20 by default): the wires come off every signal net that a marker names and the router
# lays those nets again around the others. Such a round cleared the one marker of run base_route_12. A route capped
# below 64 passes is left to make route_resume. Each round keeps its log in logs/detail_route_round_N.log and the
# markers before it in reports/12_route_drc_before_ripup_round_N.rpt.
DRT_RIPUP_ROUNDS    ?= 2
DRT_RIPUP_ITERATION ?= 20
DRT_MARKERS = grep -c '^violation type:' $(BUILD_DIR)/reports/12_route_drc.rpt
define RIPUP_ROUNDS
@if [ $(DRT_END_ITERATION) -ge 64 ]; then \
  for round in $$(seq 1 $(DRT_RIPUP_ROUNDS)); do \
    markers=$$($(DRT_MARKERS)); \
    [ "$$markers" -gt 0 ] || break; \
    echo "detailed route: $$markers router markers; rip-up round $$round"; \
    DRT_RESUME=1 DRT_RIPUP=1 DRT_ROUND=$$round DRT_END_ITERATION=$(DRT_RIPUP_ITERATION) \
      $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD_DIR)/logs/detail_route_round_$$round.log; \
    [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
  done; \
fi
@echo "detailed route: $$($(DRT_MARKERS)) router markers at the end"
endef
$(BUILD_DIR)/12_detail_route.odb: $(BUILD_DIR)/11_global_route.odb $(FINGERPRINTS)/detail_route.sha256
	$(call STAGE,detail_route)
	$(RIPUP_ROUNDS)

route: $(BUILD_DIR)/12_detail_route.odb

# A routed database whose route ended at its pass cap with markers left is routed again in place (DRT_RESUME in
# flow/detail_route.tcl); the stages after it then run again.
route_resume: export DRT_RESUME = 1
route_resume:
	test -f $(BUILD_DIR)/12_detail_route.odb || { echo "route_resume: no $(BUILD_DIR)/12_detail_route.odb"; exit 1; }
	$(call STAGE,detail_route)

# ECO ON THE ROUTED DATABASE
eco: $(BUILD_DIR)/13_eco.odb
# A driver upsized in place for slew leaves its nets without wires in 13_eco_upsized.odb, and eco_route lays them.
# With ECO_STEPS (eco_lead, and eco_rebuffer after it when named), the Vt repair's database is
# kept as 13_eco_vt.odb; the macro clock lead step writes 13_eco_lead.odb, which becomes 13_eco.odb, or which the
# rebuffering step and its route (eco_rebuffer_route) take to 13_eco_rebuffered.odb and 13_eco.odb.
$(BUILD_DIR)/13_eco.odb: $(BUILD_DIR)/12_detail_route.odb $(FINGERPRINTS)/eco.sha256
	rm -f $(BUILD_DIR)/13_eco.odb $(BUILD_DIR)/13_eco_upsized.odb $(BUILD_DIR)/13_eco_vt.odb \
	  $(BUILD_DIR)/13_eco_lead.odb $(BUILD_DIR)/13_eco_rebuffered.odb
	$(call STAGE,eco)
	if [ -f $(BUILD_DIR)/13_eco_upsized.odb ]; then $(call STAGE,eco_route); fi
	$(if $(ECO_STEPS),mv $(BUILD_DIR)/13_eco.odb $(BUILD_DIR)/13_eco_vt.odb)
	$(if $(ECO_STEPS),$(call STAGE,eco_lead))
	$(if $(filter eco_rebuffer,$(ECO_STEPS)),$(call STAGE,eco_rebuffer))
	$(if $(ECO_STEPS),$(if $(filter eco_rebuffer,$(ECO_STEPS)),$(ECO_REBUFFER_ROUTE),cp $(BUILD_DIR)/13_eco_lead.odb $(BUILD_DIR)/13_eco.odb))

# The rebuffered nets' route, in a new process for each attempt that a pin without an access point stopped (at most
# six); flow/eco_rebuffer_route.tcl writes reports/13_eco_rebuffer_retry when it stops so.
ECO_REBUFFER_ROUTE = rm -f $(BUILD_DIR)/reports/13_eco_rebuffer_takeoff.txt; \
	for attempt in 1 2 3 4 5 6; do \
	  rm -f $(BUILD_DIR)/reports/13_eco_rebuffer_retry; \
	  $(OPENROAD) flow/eco_rebuffer_route.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco_rebuffer_route_$$attempt.log; \
	  rc=$${PIPESTATUS[0]}; \
	  [ -f $(BUILD_DIR)/reports/13_eco_rebuffer_retry ] || exit $$rc; \
	done; echo "ECO rebuffer route: still a pin without an access point after six attempts"; exit 1

# REPORTS AND CHECKS
# CI stops at global placement to stay near 20 minutes; the placed figures come from CHECK_STAGE=8_detail_place.
CHECK_STAGE ?= 8_detail_place
report: $(BUILD_DIR)/reports/$(CHECK_STAGE)_timing.rpt
$(BUILD_DIR)/reports/$(CHECK_STAGE)_timing.rpt: $(BUILD_DIR)/$(CHECK_STAGE).odb flow/report_timing.tcl
	export REPORT_STAGE=$(CHECK_STAGE); $(call STAGE,report_timing)

CHECK_LEGAL = $(if $(filter 6_global_place,$(CHECK_STAGE)),0,1)
check: $(BUILD_DIR)/$(CHECK_STAGE).odb
	CHECK_DATABASE=$< CHECK_LEGAL=$(CHECK_LEGAL) CHECK_OUTLINE=$(BUILD_DIR)/reports/outline.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD_DIR)/$(CHECK_STAGE).odb
	signoff run signoff/recanati_sfp.toml -D revision=$(REVISION) --early $<

# Clock figures of a stage at each corner, one corner a session: make clock_report CLOCK_STAGE=10_cts_repair
CLOCK_STAGE ?= 10_cts_repair
clock_report: $(BUILD_DIR)/$(CLOCK_STAGE).odb
	mkdir -p $(BUILD_DIR)/reports
	for corner in slow fast; do \
	  CLOCK_DATABASE=$(BUILD_DIR)/$(CLOCK_STAGE).odb CLOCK_CORNER=$$corner CLOCK_SPEF=$(CLOCK_SPEF) \
	  CLOCK_REPORT=$(BUILD_DIR)/reports/$(CLOCK_STAGE)_clocks_$$corner.txt $(OPENROAD) scripts/clock_report.tcl \
	  || exit 1; \
	done

# SLVT share of a stage's cells against the specification's 35%: make cell_mix CELL_MIX_STAGE=final
CELL_MIX_STAGE ?= final
cell_mix: $(BUILD_DIR)/$(CELL_MIX_STAGE).odb
	CELL_MIX_DATABASE=$< $(OPENROAD) scripts/cell_mix.tcl

# Wire demand by unit and bus class, from a build with its units kept: make demand_trace BUILD_DIR=build/trace
.PHONY: demand_trace
TRACE_STAGE ?= 8_detail_place
demand_trace: $(BUILD_DIR)/$(TRACE_STAGE).odb
	mkdir -p $(BUILD_DIR)/reports
	TRACE_DATABASE=$< TRACE_REPORT=$(BUILD_DIR)/reports/$(TRACE_STAGE)_demand.txt $(OPENROAD) scripts/demand_trace.tcl

# Nets crossing the north band at given x, by the register that starts them: make band_cut CUT_X="60 115 175"
.PHONY: band_cut
CUT_STAGE ?= 8_detail_place
CUT_X     ?= 60 115 175
band_cut: $(BUILD_DIR)/$(CUT_STAGE).odb
	CUT_DATABASE=$< CUT_X="$(CUT_X)" $(OPENROAD) scripts/band_cut.tcl

clean:
	rm -rf $(BUILD_DIR)

# Layout picture of a stage: make image IMAGE_STAGE=12_detail_route
IMAGE_STAGE ?= 8_detail_place
image: $(BUILD_DIR)/$(IMAGE_STAGE).odb
	IMAGE_STAGE=$(IMAGE_STAGE) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/save_image.tcl

# Trial global route of a stage without repair: make congestion TRIAL_STAGE=10_cts_repair TRIAL_ROUTER=cugr
TRIAL_STAGE  ?= 10_cts_repair
TRIAL_ROUTER ?= fastroute
TRIAL_ADJUSTMENT ?=
congestion: $(BUILD_DIR)/$(TRIAL_STAGE).odb
	TRIAL_STAGE=$(TRIAL_STAGE) TRIAL_ROUTER=$(TRIAL_ROUTER) TRIAL_ADJUSTMENT=$(TRIAL_ADJUSTMENT) $(call STAGE,congestion)

# FUNCTION AND MODELS
include mk/model.mk
include mk/scan.mk
include mk/views.mk
include mk/signoff.mk

SIGNOFF_CONFIG = signoff/recanati_sfp.toml -D revision=$(REVISION)

.PHONY: bench mutants xcheck ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench-$(REVISION)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function-$(REVISION)

# The masq revision's RTL and bench come from its patched copy in $(MASQ_SRC).
XCHECK_SOURCES = $(if $(filter masq,$(REVISION)),--sources $(MASQ_SRC))
xcheck:
	XCHECK_BUILD=$(BUILD_DIR)/xcheck scripts/xcheck --design $(DESIGN_JSON) $(XCHECK_SOURCES)

# CONTINUOUS INTEGRATION
# Jobs that share no file run side by side: the function checks of each revision beside the base's synthesis and
# placement, then the placed database's checks beside its scan and reset checks. The final drop's patches are
# applied before any job starts, so that a patch which no longer applies stops CI at once. Each function job takes
# CI_FUNCTION_CORES, so that the first three jobs fit 15 cores beside placement's NUM_CORES. Only the layout jobs
# refresh the stage fingerprints.
CI_FUNCTION_CORES ?= 3

.PHONY: ci-function ci-masq ci-place ci-checks ci-scan
ci:
	$(MAKE) masq_source REVISION=masq BUILD_DIR=build/masq
	$(MAKE) -j3 ci-function ci-masq ci-place
	$(MAKE) -j2 ci-checks ci-scan
ci-function:
	$(MAKE) mutants xcheck NUM_CORES=$(CI_FUNCTION_CORES)
ci-masq:
	$(MAKE) mutants xcheck REVISION=masq BUILD_DIR=build/masq NUM_CORES=$(CI_FUNCTION_CORES)
ci-place:
	$(MAKE) $(BUILD_DIR)/6_global_place.odb
ci-checks:
	$(MAKE) report check early barred barred-fault CHECK_STAGE=6_global_place BARRED_STAGE=6_global_place
ci-scan:
	$(MAKE) scan-shift xcheck-netlist SCAN_DATABASE=$(BUILD_DIR)/6_global_place.odb
