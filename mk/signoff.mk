# FULL SIGN-OFF
# Both revisions from their sources to the hand-off views, the sign-off command and the project's own checks on each
# final database, then the pin comparison. It takes hours, so CI does not run it.
SIGNOFF_JOBS  ?= 2
SIGNOFF_STEPS  = build/signoff_steps/$(REVISION)

.PHONY: signoff signoff-revision

# One step with its output kept in a log. A failed step is named with its log, and make stops there.
define signoff_step
	@mkdir -p $(SIGNOFF_STEPS)
	@echo "make signoff: $(REVISION) $(1)"
	@set -o pipefail; { $(2); } 2>&1 | tee $(SIGNOFF_STEPS)/$(1).log \
	  || { echo "FAIL make signoff: $(REVISION) $(1), see $(SIGNOFF_STEPS)/$(1).log"; exit 1; }
endef

# Each revision builds in build/REVISION, where the sign-off configuration finds its files. Masq reads the base's
# final database, so base goes first.
signoff:
	$(MAKE) signoff-revision REVISION=base BUILD_DIR=build/base
	$(MAKE) signoff-revision REVISION=masq BUILD_DIR=build/masq
	$(MAKE) compare_pins PINS_REFERENCE=build/base/final.odb PINS_COMPARED=build/masq/final.odb
	@echo "make signoff: both revisions built and checked, pins equal"

# The floorplan check reads 13_eco, the routed database before fill, since fill and decaps would count as cells in
# its utilization.
signoff-revision:
	$(call signoff_step,views,$(MAKE) views)
	$(call signoff_step,signoff,signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_JOBS))
	$(call signoff_step,scan-shift,$(MAKE) scan-shift SCAN_DATABASE=$(BUILD_DIR)/final.odb)
	$(call signoff_step,xcheck-netlist,$(MAKE) xcheck-netlist SCAN_DATABASE=$(BUILD_DIR)/final.odb)
	$(call signoff_step,check,$(MAKE) check CHECK_STAGE=13_eco)
	$(call signoff_step,clock_report,$(MAKE) clock_report CLOCK_STAGE=final CLOCK_SPEF=$(VIEWS_DIR)/recanati_sfp_slow.spef)
	$(call signoff_step,cell_mix,$(MAKE) cell_mix CELL_MIX_STAGE=final)
	$(call signoff_step,barred,$(MAKE) barred BARRED_STAGE=final)

# BARRED CELLS
# Instances of the barred masters (DONT_USE) in a stage's database: make barred BARRED_STAGE=final
.PHONY: barred barred-fault
BARRED_STAGE ?= final
barred: $(BUILD_DIR)/$(BARRED_STAGE).odb
	BARRED_DATABASE=$< $(OPENROAD) scripts/check_barred.tcl

# The check must fail on a copy with one inverter of a barred master
barred-fault: $(BUILD_DIR)/$(BARRED_STAGE).odb
	@mkdir -p build/scan/$(REVISION)
	FAULT_INPUT=$< FAULT_OUTPUT=build/scan/$(REVISION)/fault_barred.odb $(OPENROAD) tests/cases/barred_fault.tcl
	@if BARRED_DATABASE=build/scan/$(REVISION)/fault_barred.odb $(OPENROAD) scripts/check_barred.tcl \
	    > build/scan/$(REVISION)/fault_barred.log 2>&1 || ! grep -q "BARRED CELLS FAIL: 1 of" build/scan/$(REVISION)/fault_barred.log; then \
	  echo "FAIL barred-fault: the swapped inverter was not found, see build/scan/$(REVISION)/fault_barred.log"; exit 1; \
	fi; \
	echo "barred-fault: the swapped inverter was found"
