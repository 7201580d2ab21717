# Protocol models and the reference model, run by `make model` outside CI

BUILD := ../build/model
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16 -pthread
PYTHON ?= python3
THREADS := 3
TIME_LIMIT := 300

MODELS := messages registers rob_pipeline

# The second run of messages.m: one port and one landing slot, with the
# register handshake in full. Each substitution must hit, or the run is void.
REGISTER_RUN := -e 's/^  PORTS: 2;/  PORTS: 1;/' \
                -e 's/^  SLOTS: 2;/  SLOTS: 1;/' \
                -e 's/^  REGISTER_PORT: 0;/  REGISTER_PORT: 1;/'

# Two channels with one landing slot each, about ten minutes, not part of `all`
WIDE_RUN := -e 's/^  CHANNELS: 1;/  CHANNELS: 2;/' \
            -e 's/^  SLOTS: 2;/  SLOTS: 1;/'

# Injected design faults, each of which must give a counterexample
FAULTS := messages_fault1 messages_fault2 messages_fault5 messages_fault6 messages_fault7 \
          messages_fault8 messages_fault9 messages_fault10 \
          registers_fault3 registers_fault4 \
          rob_pipeline_fault1 rob_pipeline_fault2 rob_pipeline_fault3 rob_pipeline_fault4

# A copy of a model with one fault switched on
define fault_copy
$$(patsubst %,$$(BUILD)/%.m,$$(filter $(1)_fault%,$$(FAULTS))): $$(BUILD)/$(1)_fault%.m: $$(BUILD)/$(1).m
	sed "s/^  FAULT: 0;/  FAULT: $$*;/" $$< > $$@
	grep -q "^  FAULT: $$*;" $$@
endef

.PHONY: all binaries check faults reference wide
.SECONDARY:

# The generated verifiers take about a minute each to compile, so they are
# built in parallel first
all:
	$(MAKE) -j$(THREADS) binaries
	$(MAKE) check faults reference

binaries: $(MODELS:%=$(BUILD)/%.bin) $(FAULTS:%=$(BUILD)/%.bin)

$(BUILD):
	mkdir -p $@

$(BUILD)/messages.m: messages.m | $(BUILD)
	cp $< $@

$(BUILD)/registers.m: messages.m | $(BUILD)
	sed $(REGISTER_RUN) $< > $@
	grep -q '^  PORTS: 1;' $@
	grep -q '^  SLOTS: 1;' $@
	grep -q '^  REGISTER_PORT: 1;' $@

$(BUILD)/rob_pipeline.m: rob_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/wide.m: messages.m | $(BUILD)
	sed $(WIDE_RUN) $< > $@
	grep -q '^  CHANNELS: 2;' $@
	grep -q '^  SLOTS: 1;' $@

$(foreach base,$(MODELS),$(eval $(call fault_copy,$(base))))

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

check: $(MODELS:%=$(BUILD)/%.bin)
	@for model in $(MODELS); do \
	  status=0; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$model.bin > $(BUILD)/$$model.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$$model.log; then \
	    echo "$$model: FAIL (exit $$status), see $(BUILD)/$$model.log"; exit 1; \
	  fi; \
	  echo "$$model: pass, $$(grep -A2 'State Space Explored' $(BUILD)/$$model.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done

faults: $(FAULTS:%=$(BUILD)/%.bin)
	@for name in $(FAULTS); do \
	  status=0; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name.bin > $(BUILD)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q 'error trace' $(BUILD)/$$name.log; then \
	    echo "$$name: no counterexample (exit $$status), see $(BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "$$name: caught, $$(grep -A2 'error trace for the error' $(BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done

reference: | $(BUILD)
	$(PYTHON) noc_model.py --self-test
	@status=0; $(PYTHON) noc_model.py --inject mask > $(BUILD)/inject_mask.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'SELF-TEST FAIL' $(BUILD)/inject_mask.log; then \
	  echo "self-test did not fail with a wrong mask (exit $$status)"; exit 1; \
	fi; \
	echo "self-test with a wrong mask: fails, as it must"
	$(PYTHON) noc_model.py --table --threads $(THREADS)

wide:
	$(MAKE) check MODELS=wide TIME_LIMIT=1800
