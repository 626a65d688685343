# ============================================================================
# model.mk : Murphi models of the L2 link and the pipe
# ============================================================================

MODEL_DIR   := model
MODEL_BUILD := build/model
MODELS      := link pipe
RUMUR       ?= rumur
MODEL_CC    ?= cc
RUMUR_FLAGS := --quiet --threads 2 --deadlock-detection stuck

# Each rule of the specification that a model found, with the first failure
# that the model gives once the rule is turned off. Rules joined by + are
# turned off together.
MODEL_FAULTS := \
  link,IGNORE_IN_SWEEP,credit.returned.above.the.initial.count \
  link,DRAIN_IN_SWEEP,credit.returned.above.the.initial.count \
  link,L2_IN_ORDER,fill.installs.a.value.other.than.the.latest \
  pipe,MASKED_TAG_WRITE,dirty.entry.dropped.without.an.evict \
  pipe,READY_ONE_HELD+READY_NO_REPLAY_GUESS,skid.buffer.overflow \
  pipe,READY_NO_REPLAY_GUESS,tile.enters.the.pipe.more.than.13.cycles

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin
model: $(MODELS:%=$(MODEL_BUILD)/%.pass) $(MODEL_BUILD)/faults.pass

# ----------------------------------------------------------------------------
# Models as written
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	timeout 300 $< > $(MODEL_BUILD)/$*.log
	@grep -q "No error found" $(MODEL_BUILD)/$*.log
	@grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log
	@touch $@

# ----------------------------------------------------------------------------
# Each rule turned off must give its counterexample
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/faults.pass: $(MODELS:%=$(MODEL_DIR)/%.m)
	@mkdir -p $(MODEL_BUILD)
	@rm -f $@
	@set -e; for fault in $(MODEL_FAULTS); do \
	  model=$${fault%%,*}; rest=$${fault#*,}; rule=$${rest%%,*}; message=$${rest#*,}; \
	  name=$(MODEL_BUILD)/$$model-without-$$rule; \
	  cp $(MODEL_DIR)/$$model.m $$name.m; \
	  for constant in $$(echo $$rule | tr + ' '); do \
	    sed -i "s/^\(  $$constant *: \)true;/\1false;/" $$name.m; \
	    grep -q "^  $$constant *: false;" $$name.m; \
	  done; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$name.c $$name.m; \
	  $(MODEL_CC) -O2 -mcx16 -o $$name.bin $$name.c -lpthread; \
	  if timeout 300 $$name.bin > $$name.log; then \
	    echo "$$model without $$rule: no error found"; exit 1; \
	  fi; \
	  if ! grep -q "$$message" $$name.log; then \
	    echo "$$model without $$rule: unexpected result, see $$name.log"; exit 1; \
	  fi; \
	  echo "$$model without $$rule: $$(grep -m1 -E 'failed' $$name.log | sed 's/^[[:space:]]*//')"; \
	done
	@touch $@
