# Murphi models of the write-buffer ordering protocol, checked with rumur

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
BUILD ?= $(abspath ../build/model)

MODELS := iwb_messages iwb_pipeline

# planted faults, each must be caught
MESSAGE_FAULTS := 1 2 3 4 5 6 7 8
PIPELINE_FAULTS := 1 2 3 5 6 7 8 9 11 12 13 14 15

# Either half of the R5 rule alone still passes, so these runs must pass.
PIPELINE_SPARE := 4 10

MAKEFLAGS += --no-builtin-rules
.SUFFIXES:
.PHONY: all faults clean $(MODELS:%=check-%)
.SECONDARY:

all: $(MODELS:%=check-%)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODELS:%=check-%): check-%: $(BUILD)/%.verifier
	@echo "== $*"
	@$< > $(BUILD)/$*.log; status=$$?; \
	  sed -n '/error trace for/,+3p' $(BUILD)/$*.log; \
	  sed -n '/^Status/,$$p' $(BUILD)/$*.log; \
	  exit $$status

# The fault number is patched into a copy of the model. A run counts only
# if rumur reports an error, not if the build or the verifier breaks.
faults: | $(BUILD)
	@mkdir -p $(BUILD)/faults
	@for spec in $(MESSAGE_FAULTS:%=iwb_messages:%) $(PIPELINE_FAULTS:%=iwb_pipeline:%) \
	             $(PIPELINE_SPARE:%=iwb_pipeline:%:pass); do \
	  model=$${spec%%:*}; rest=$${spec#*:}; fault=$${rest%%:*}; \
	  name=$(BUILD)/faults/$$model.fault$$fault; \
	  sed 's/^  FAULT: 0;/  FAULT: '$$fault';/' $$model.m > $$name.m; \
	  grep -q "^  FAULT: $$fault;" $$name.m || { echo "$$model fault $$fault: patch failed"; exit 1; }; \
	  $(RUMUR) --quiet --threads $(THREADS) --output $$name.c $$name.m || exit 1; \
	  $(CC) -O2 -mcx16 -o $$name.verifier $$name.c -lpthread || exit 1; \
	  $$name.verifier > $$name.log; status=$$?; \
	  steps=$$(grep -c '^Rule .* fired\.' $$name.log); \
	  message=$$(sed -n '/error trace for/{n;n;p;q}' $$name.log | sed 's/^[[:space:]]*//'); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]* states\),.*/\1/p' $$name.log | tail -1); \
	  case $$rest in \
	    *:pass) \
	      if [ $$status -eq 0 ]; then echo "$$model fault $$fault: passes as expected, $$states"; \
	      else echo "$$model fault $$fault: FAILED, $$message"; exit 1; fi ;; \
	    *) \
	      if [ $$status -ne 0 ] && grep -q 'error(s) found' $$name.log; then \
	        echo "$$model fault $$fault: caught, $$message, trace of $$steps steps"; \
	      else echo "$$model fault $$fault: NOT CAUGHT"; exit 1; fi ;; \
	  esac; \
	done

clean:
	rm -rf $(BUILD)
