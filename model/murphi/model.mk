MODEL_DIR := model/murphi
MODEL_BUILD ?= build/murphi
MODEL_NAMES := handover_messages return_pipeline
MODEL_THREADS ?= 2
MODEL_FAULT_THREADS ?= 1
MODEL_CPUS ?= 0,1
MODEL_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16 -pthread

.PHONY: model model-faults $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

# the verifier exits 0 only when it has explored every state without an error,
# a deadlock or a failed liveness property
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) taskset -c $(MODEL_CPUS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep 'states, .* rules fired' $(MODEL_BUILD)/$*.log; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s, log $(MODEL_BUILD)/$*.log"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A2 'error trace for\|violated' $(MODEL_BUILD)/$*.log; \
	  echo "$*: FAIL"; exit 1; \
	fi; \
	echo "$*: PASS"

# each line of faults.txt changes constants of one model and names the message
# the run must stop on, or pass for a run that must still pass. One thread keeps
# the search order, and so the first error found, the same from run to run.
model-faults: $(MODEL_DIR)/faults.txt $(MODEL_NAMES:%=$(MODEL_DIR)/%.m)
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/faults
	@failed=0; \
	while IFS='|' read -r name model edit expect; do \
	  out=$(MODEL_BUILD)/faults/$$name; \
	  sed -e "$$edit" $(MODEL_DIR)/$$model.m > $$out.m; \
	  edits=$$(echo "$$edit" | grep -o 's/^' | wc -l); \
	  changed=$$(diff $(MODEL_DIR)/$$model.m $$out.m | grep -c '^>'); \
	  if [ "$$changed" -ne "$$edits" ]; then \
	    echo "$$name: FAIL, $$changed of $$edits edits applied"; failed=1; continue; \
	  fi; \
	  $(RUMUR) --quiet --threads $(MODEL_FAULT_THREADS) --output $$out.c $$out.m \
	    && $(MODEL_CC) $(MODEL_CFLAGS) -o $$out $$out.c \
	    || { echo "$$name: FAIL, no verifier"; failed=1; continue; }; \
	  timeout $(MODEL_LIMIT) taskset -c $(MODEL_CPUS) $$out > $$out.log 2>&1 < /dev/null; \
	  status=$$?; \
	  states=$$(grep 'states, .* rules fired' $$out.log | sed 's/^[[:space:]]*//'); \
	  if [ "$$expect" = pass ]; then \
	    if [ $$status -eq 0 ] && grep -q 'No error found' $$out.log; then \
	      echo "$$name: PASS as expected ($$states)"; \
	    else \
	      echo "$$name: FAIL, exit $$status where a pass was expected"; failed=1; \
	    fi; \
	  elif [ $$status -eq 1 ] && grep -A2 'error trace for' $$out.log | grep -qF "$$expect"; then \
	    echo "$$name: stopped as expected on \"$$expect\" ($$states)"; \
	  else \
	    echo "$$name: FAIL, exit $$status without \"$$expect\""; failed=1; \
	  fi; \
	done < $(MODEL_DIR)/faults.txt; \
	exit $$failed
