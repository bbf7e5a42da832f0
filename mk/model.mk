# MURPHI MODELS OF THE HEADER CACHE
# Run outside CI. rumur comes from the Debian package of that name.

MODEL_DIR        := model/murphi
MODEL_CHECK      := MODEL_BUILD=build/murphi $(MODEL_DIR)/check_model.sh
MODEL_THREADS    ?= 8
MODEL_TIME_LIMIT ?= 600
MESSAGES_MODEL   := $(MODEL_DIR)/rsfp_cache_messages.m
PIPELINE_MODEL   := $(MODEL_DIR)/rsfp_tag_pipeline.m
export MODEL_THREADS MODEL_TIME_LIMIT

# Rules before the counterexamples M1 to M3, kept as mutants
MESSAGES_FIRST := COMPARE_PINNED=false BEGIN_WAITS_FOR_HOLD=true
PIPELINE_FIRST := BEGIN_WAITS_FOR_HOLD=true STATIC_WAITS_FOR_LOOKUP=true

.PHONY: model model-tools model-mutants

model-tools:
	@command -v rumur > /dev/null || { echo "FAIL model: rumur not found (apt-get install rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "FAIL model: no C compiler"; exit 1; }

model: model-tools
	@status=0; \
	$(MODEL_CHECK) $(MESSAGES_MODEL) messages pass || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) tag_pipeline pass || status=1; \
	exit $$status

# Each run must end in its counterexample
model-mutants: MODEL_THREADS = 1
model-mutants: model-tools
	@status=0; \
	$(MODEL_CHECK) $(MESSAGES_MODEL) messages_as_written "restore gets a header of the other kind" $(MESSAGES_FIRST) || status=1; \
	$(MODEL_CHECK) $(MESSAGES_MODEL) messages_begin_waits "static command waits behind a restore that hit after it" BEGIN_WAITS_FOR_HOLD=true || status=1; \
	$(MODEL_CHECK) $(MESSAGES_MODEL) messages_no_learn_cancel "learn write to a reserved or static way" LEARN_CANCEL=false || status=1; \
	$(MODEL_CHECK) $(MESSAGES_MODEL) messages_no_aging_cancel "aging write to a reserved or static way" AGING_CANCEL=false || status=1; \
	$(MODEL_CHECK) $(MESSAGES_MODEL) messages_no_scoreboard "bank written while a restore that hit it still reads it" SET_SCOREBOARD=false || status=1; \
	$(MODEL_CHECK) $(MESSAGES_MODEL) messages_static_key_learned "learn writes the key of a static entry" STATIC_KEY_LEARN_DROP=false || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_as_written "static command waits behind a restore looked up after it" $(PIPELINE_FIRST) || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_begin_waits "static command waits behind a restore looked up after it" BEGIN_WAITS_FOR_HOLD=true || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_row_waits_lookup "static command waits behind a restore looked up after it" STATIC_WAITS_FOR_LOOKUP=true || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_lru_victim "learn dropped as pinned while a way may be replaced" VICTIM_SKIPS_PINNED_LRU=false || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_no_bypass "learn replaces a pinned or reserved entry" TAG_BYPASS_EDGES=0 || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_no_learn_cancel "learn replaces a pinned or reserved entry" TAG_BYPASS_EDGES=1 LEARN_CANCEL=false || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_no_aging_cancel "aging writes a pinned or reserved entry" AGING_CANCEL=false || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_no_scoreboard "bank written while a restore that hit it still reads it" SET_SCOREBOARD=false || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_no_bank_drop "bank read and written in one cycle" BANK_CONFLICT_DROP=false || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_no_clear "valid tag points at its whole header" CLEAR_WALK=false || status=1; \
	exit $$status
