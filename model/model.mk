# =============================================================================
# model.mk : protocol model checks
# =============================================================================

MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  ?= -O2 -mcx16

# The message model moves forward on every rule but the final idle one, so a
# stuck state is a deadlock. The pipeline model idles legally while it waits
# on the L2, so it relies on its liveness property instead.
MODEL_DEADLOCK_fse_message           := stuck
MODEL_DEADLOCK_fse_message_buffers   := stuck
MODEL_DEADLOCK_fse_message_partial   := stuck
MODEL_DEADLOCK_fse_message_pair      := stuck
MODEL_DEADLOCK_fse_message_pair_copy := stuck
MODEL_DEADLOCK_fse_pipeline          := off
MODEL_DEADLOCK_fse_pipeline_deep     := off
MODEL_DEADLOCK_fse_pipeline_combined := off

MODEL_RUNS := fse_message fse_message_buffers fse_message_partial \
              fse_message_pair fse_message_pair_copy \
              fse_pipeline fse_pipeline_deep fse_pipeline_combined

.PHONY: model model-mutants $(MODEL_RUNS:%=model-%)

model: $(MODEL_RUNS:%=model-%)

# -----------------------------------------------------------------------------
# Checker
# -----------------------------------------------------------------------------

$(MODEL_BUILD)/rumur.version:
	mkdir -p $(MODEL_BUILD)
	command -v $(RUMUR) > /dev/null || apt-get install -y rumur
	$(RUMUR) --version > $@

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

$(MODEL_BUILD)/fse_message.m: model/fse_message.m | $(MODEL_BUILD)/rumur.version
	cp $< $@

# Two grant buffers: a ragged line of a string that is not open may take one.
$(MODEL_BUILD)/fse_message_buffers.m: model/fse_message.m | $(MODEL_BUILD)/rumur.version
	sed -e 's/^  RFO_BUFFERS  : 1;/  RFO_BUFFERS  : 2;/' $< > $@
	grep -q '^  RFO_BUFFERS  : 2;' $@

# Ragged lines requested ownership only. No line uses a grant buffer, so one
# run covers both buffer counts.
$(MODEL_BUILD)/fse_message_partial.m: model/fse_message.m | $(MODEL_BUILD)/rumur.version
	sed -e 's/^  PARTIAL      : false;/  PARTIAL      : true;/' $< > $@
	grep -q '^  PARTIAL      : true;' $@

# A pair of strings that share line Y, the first ending inside it, over
# three lines and three groups, so that the pair's bytes can leave a gap.
$(MODEL_BUILD)/fse_message_pair.m: model/fse_message.m | $(MODEL_BUILD)/rumur.version
	sed -e 's/^  LINE_COUNT   : 2;/  LINE_COUNT   : 3;/' \
	    -e 's/^  GROUP_COUNT  : 2;/  GROUP_COUNT  : 3;/' \
	    -e 's/^  STRING_COUNT : 3;/  STRING_COUNT : 2;/' \
	    -e 's/^  LAST_SHORT   : true;/  LAST_SHORT   : false;/' \
	    -e 's/^  PAIR_ONLY    : false;/  PAIR_ONLY    : true;/' $< > $@
	grep -q '^  LINE_COUNT   : 3;' $@
	grep -q '^  GROUP_COUNT  : 3;' $@
	grep -q '^  STRING_COUNT : 2;' $@
	grep -q '^  PAIR_ONLY    : true;' $@

# The same pair after a string on line Y, so that the combined line can be a
# younger copy and its earlier string can wait to open.
$(MODEL_BUILD)/fse_message_pair_copy.m: model/fse_message.m | $(MODEL_BUILD)/rumur.version
	sed -e 's/^  LINE_COUNT   : 2;/  LINE_COUNT   : 3;/' \
	    -e 's/^  LAST_SHORT   : true;/  LAST_SHORT   : false;/' \
	    -e 's/^  PAIR_ONLY    : false;/  PAIR_ONLY    : true;/' $< > $@
	grep -q '^  LINE_COUNT   : 3;' $@
	grep -q '^  PAIR_ONLY    : true;' $@

$(MODEL_BUILD)/fse_pipeline.m: model/fse_pipeline.m | $(MODEL_BUILD)/rumur.version
	cp $< $@

# Three entries and two grant buffers: three copies of one line and
# back-to-back read-for-ownership grants, but never a full bank with a line
# waiting. One snoop a run keeps the liveness pass within the time limit.
$(MODEL_BUILD)/fse_pipeline_deep.m: model/fse_pipeline.m | $(MODEL_BUILD)/rumur.version
	sed -e 's/^  ENTRY_COUNT : 2;/  ENTRY_COUNT : 3;/' \
	    -e 's/^  RFO_BUFFERS : 1;/  RFO_BUFFERS : 2;/' \
	    -e 's/^  SNOOP_LIMIT : 0;/  SNOOP_LIMIT : 1;/' $< > $@
	grep -q '^  ENTRY_COUNT : 3;' $@
	grep -q '^  RFO_BUFFERS : 2;' $@
	grep -q '^  SNOOP_LIMIT : 1;' $@

# The second line sent is a combined line.
$(MODEL_BUILD)/fse_pipeline_combined.m: model/fse_pipeline.m | $(MODEL_BUILD)/rumur.version
	sed -e 's/^  COMBINED_AT : 0;/  COMBINED_AT : 2;/' $< > $@
	grep -q '^  COMBINED_AT : 2;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) \
	    --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# The verifier exits non-zero on any error, deadlock, liveness failure or
# case not reached, and a run past the time limit fails.
$(MODEL_RUNS:%=model-%): model-%: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 \
	    || { tail -n 60 $(MODEL_BUILD)/$*.log; echo "model $* FAILED"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | sed 's/^/model $*: /'

model-mutants: $(MODEL_BUILD)/rumur.version
	bash model/mutants.sh $(MODEL_BUILD)

.SECONDARY: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.m) $(MODEL_RUNS:%=$(MODEL_BUILD)/%.c) \
            $(MODEL_RUNS:%=$(MODEL_BUILD)/%.bin)
