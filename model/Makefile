# both models must pass; each variant changes one constant and must report
# its counterexample, so every interlock and ordering rule is shown to matter

RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 8
TIME_LIMIT := 300
BUILD := ../build/model

MODELS := link_protocol release_pipeline

link_protocol.flags :=
release_pipeline.flags := --deadlock-detection off

VARIANTS := \
  link_core_reset_ends_training \
  link_idle_clears_lock \
  link_training_ends_early \
  link_short_restart_hold \
  release_no_rule_a \
  release_no_rule_b \
  release_no_rule_c \
  release_rule_b_link_from_read \
  release_rule_b_last_entry

link_core_reset_ends_training.model := link_protocol
link_core_reset_ends_training.edit := s/CORE_RESET_ENDS_TRAINING: false;/CORE_RESET_ENDS_TRAINING: true;/
link_core_reset_ends_training.expect := training pattern taken as flits

link_idle_clears_lock.model := link_protocol
link_idle_clears_lock.edit := s/IDLE_CLEARS_LOCK: false;/IDLE_CLEARS_LOCK: true;/
link_idle_clears_lock.expect := liveness property "sender can always send again" violated

link_training_ends_early.model := link_protocol
link_training_ends_early.edit := s/IDLE_BEFORE_TRAINING_ENDS: true;/IDLE_BEFORE_TRAINING_ENDS: false;/
link_training_ends_early.expect := training pattern taken as flits

link_short_restart_hold.model := link_protocol
link_short_restart_hold.edit := s/RESTART_HOLD: 8;/RESTART_HOLD: 3;/
link_short_restart_hold.expect := old flit accepted after a reset

release_no_rule_a.model := release_pipeline
release_no_rule_a.edit := s/RULE_A: true;/RULE_A: false;/
release_no_rule_a.expect := entry leaked

release_no_rule_b.model := release_pipeline
release_no_rule_b.edit := s/RULE_B: true;/RULE_B: false;/
release_no_rule_b.expect := entry read at the edge it is written

release_no_rule_c.model := release_pipeline
release_no_rule_c.edit := s/RULE_C: true;/RULE_C: false;/
release_no_rule_c.expect := flits of one source and domain leave out of order

release_rule_b_link_from_read.model := release_pipeline
release_rule_b_link_from_read.edit := s/RULE_B_LINK_FROM_APPEND: true;/RULE_B_LINK_FROM_APPEND: false;/
release_rule_b_link_from_read.expect := link read before it was written

release_rule_b_last_entry.model := release_pipeline
release_rule_b_last_entry.edit := s/RULE_B_NOT_LAST: true;/RULE_B_NOT_LAST: false;/
release_rule_b_last_entry.expect := entry leaked

.PHONY: all clean
.SECONDARY:
.DELETE_ON_ERROR:
.SECONDEXPANSION:

all: $(MODELS:%=$(BUILD)/%.pass) $(VARIANTS:%=$(BUILD)/variants/%.found)

$(BUILD) $(BUILD)/variants:
	mkdir -p $@

# models
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) $($*.flags) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.verifier
	@echo "model $*"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	    tail -n 60 $(BUILD)/$*.log; \
	    echo "model $* failed (exit $$status), see $(BUILD)/$*.log"; \
	    exit 1; \
	  fi
	@grep -E "states, .* rules fired" $(BUILD)/$*.log
	@touch $@

# variants: one thread, so the trace is a shortest one
$(BUILD)/variants/%.m: $$($$*.model).m | $(BUILD)/variants
	sed -e '$($*.edit)' $< > $@
	! cmp -s $< $@

$(BUILD)/variants/%.c: $(BUILD)/variants/%.m
	$(RUMUR) --quiet --threads 1 $($($*.model).flags) --output $@ $<

$(BUILD)/variants/%.found: $(BUILD)/variants/%.verifier
	@echo "variant $*"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/variants/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -qF '$($*.expect)' $(BUILD)/variants/$*.log; then \
	    tail -n 60 $(BUILD)/variants/$*.log; \
	    echo 'variant $* did not report: $($*.expect)'; \
	    exit 1; \
	  fi
	@echo '  found: $($*.expect)'
	@touch $@

$(BUILD)/variants/%.verifier: $(BUILD)/variants/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

clean:
	rm -rf $(BUILD)
