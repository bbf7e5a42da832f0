# MASQ REVISION SOURCES
# The final drop is a set of patches on rtl/, tb/ and model/. They are applied in name order to a copy of those
# folders, so that the base revision still builds from the tree as it was frozen.
MASQ_ECO   ?= eco/masquerade
MASQ_SRC   ?= $(BUILD_DIR)/src
BASE_FINAL ?= build/base/final.odb
export BASE_FINAL

.PHONY: masq_source compare_pins

ifeq ($(REVISION),masq)
MASQ_PATCHES := $(sort $(wildcard $(MASQ_ECO)/*.patch))
MASQ_INPUTS  := $(sort $(shell find rtl tb model -type f)) $(MASQ_PATCHES)

# The design file names the copies under build/masq/src, which is where sign-off reads them. A build folder of
# another name gets its own copy, so the prefix is mapped to it.
MASQ_DESIGN_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
ifneq ($(filter-out build/masq/src/%,$(MASQ_DESIGN_FILES)),)
$(error $(DESIGN_JSON) names sources outside build/masq/src: $(filter-out build/masq/src/%,$(MASQ_DESIGN_FILES)))
endif
RTL_FILES = $(abspath $(patsubst build/masq/src/%,$(MASQ_SRC)/%,$(MASQ_DESIGN_FILES)))

# The fingerprint covers the file names as well as their content, because a patch's name sets its order.
$(FINGERPRINTS)/masq_source.sha256: FORCE
	@mkdir -p $(FINGERPRINTS)
	@sha256sum $(MASQ_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of masq_source changed"; fi

# Patches apply with no fuzz, so that a hunk whose context has changed since it was written is rejected, not moved.
masq_source: $(MASQ_SRC)/patches.txt
$(MASQ_SRC)/patches.txt: $(FINGERPRINTS)/masq_source.sha256
	@test -n "$(MASQ_PATCHES)" || { echo "FAIL masq_source: no patch in $(MASQ_ECO)"; exit 1; }
	@for patch in $(MASQ_PATCHES); do \
	  outside=$$(sed -n -E 's@^(\+\+\+|---) ([ab]/)?([^[:space:]]+).*@\3@p' $$patch | grep -v -x /dev/null \
	    | grep -v -E '^(rtl|tb|model)/' | sort -u | tr '\n' ' '); \
	  [ -z "$$outside" ] || { echo "FAIL masq_source: $$patch changes files outside rtl/, tb/ and model/: $$outside"; \
	    exit 1; }; \
	done
	rm -rf $(MASQ_SRC) $(MASQ_SRC).new
	mkdir -p $(MASQ_SRC).new
	cp -a rtl tb model $(MASQ_SRC).new/
	@for patch in $(MASQ_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(MASQ_SRC).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { echo "FAIL masq_source: $$patch does not apply, see the .rej files in $(MASQ_SRC).new"; exit 1; }; \
	done
	sha256sum $(MASQ_PATCHES) > $(MASQ_SRC).new/patches.txt
	mv $(MASQ_SRC).new $(MASQ_SRC)

$(FINGERPRINTS)/synth.sha256: $(MASQ_SRC)/patches.txt
xcheck: $(MASQ_SRC)/patches.txt

# Sign-off reads the masq sources from build/masq/src, so its runs from make apply the patches there first.
ifeq ($(MASQ_SRC),build/masq/src)
bench mutants early: $(MASQ_SRC)/patches.txt
endif

# The masq revision's placement options (mk/masq_place.mk), which the global placement's fingerprint covers, and its
# global route options (mk/masq_route.mk), which that stage's fingerprint covers.
ifeq ($(REVISION),masq)
include mk/masq_place.mk
include mk/masq_route.mk
endif

# MASQ FLOORPLAN
# Die, core, rows, tracks, pins, channels and macros come from the base revision's final database. They are written
# out as text, and the floorplan runs again when that text changes, so that a new route of the base inside the same
# outline does not place masq again. The text is read again whenever the base database is newer.
BASE_OUTLINE = $(BUILD_DIR)/base_outline.txt
$(BASE_OUTLINE): $(BASE_FINAL) flow/base_outline.tcl
	mkdir -p $(BUILD_DIR)
	BASE_OUTLINE=$@ $(OPENROAD) flow/base_outline.tcl
$(eval $(call fingerprint,base_outline,$(BASE_OUTLINE) flow/base_outline.tcl))
$(FINGERPRINTS)/base_outline.sha256: $(BASE_OUTLINE)
$(BUILD_DIR)/2_floorplan.odb: $(FINGERPRINTS)/base_outline.sha256
endif

# PIN COMPARISON
# Every pin of the two final databases: make compare_pins PINS_REFERENCE=A.odb PINS_COMPARED=B.odb
PINS_REFERENCE ?= build/base/final.odb
PINS_COMPARED  ?= build/masq/final.odb
compare_pins:
	PINS_REFERENCE=$(PINS_REFERENCE) PINS_COMPARED=$(PINS_COMPARED) $(OPENROAD) scripts/compare_pins.tcl
