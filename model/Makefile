# Murphi models of the line-fill protocol and the cache bank pipeline

RUMUR ?= rumur
CC ?= cc
BUILD := ../build/model
THREADS := 2
TIME_LIMIT := 300
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck

MODELS := linefill bank_pipeline

# Rules switched off one at a time, each with the error it must produce
linefill_FAULTS := \
	MERGE_ONLY_UNANSWERED=waiting.entry.has.a.fill.coming \
	MISS_AFTER_EARLIER_DONE=waiting.entry.has.a.fill.coming \
	MISS_UNLESS_ENTRY_WAITING=waiting.entry.has.a.fill.coming \
	JOIN_BEHIND_RELEASED=overtakes.an.older.request \
	KEEP_OWN_LINE=cached.word.is.current \
	SERIALIZE_AFTER_WRITEBACK=line.flush.ends.before.memory.is.current \
	SERIALIZE_AFTER_WRITEBACK,READ_WAITS_FOR_WRITEBACK=cached.word.is.current
bank_pipeline_FAULTS := \
	STRUCTURAL_STALL=replay.finds.its.line.gone \
	STALE_READ_STALL=load.returns.a.stale.word \
	ACCEPT_BEYOND_IN_FLIGHT=miss.buffer.overflow \
	FILL_WAITS_FOR_REPLAY=fill.for.a.line.already.released \
	REPLAY_NEEDS_RETURN_ENTRY=rt_out.overflow \
	KEEP_OWN_LINE=cached.word.is.current

.PHONY: all $(MODELS) counterexamples clean
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A time-out or any error fails the run
$(MODELS): %: $(BUILD)/%
	@echo "checking $@"
	@start=$$(date +%s); \
	if ! timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1; then \
		grep -v 'thread [0-9]*:' $(BUILD)/$@.log | tail -60; \
		echo "$@: FAILED (see $(BUILD)/$@.log)"; exit 1; \
	fi; \
	grep -q 'No error found' $(BUILD)/$@.log || { echo "$@: no result"; exit 1; }; \
	summary=$$(grep 'states,' $(BUILD)/$@.log | sed -e 's/^[[:space:]]*//' -e 's/\.$$//'); \
	echo "$@: $$summary, $$(( $$(date +%s) - start )) s wall"

# Every rule must be needed: the model with that rule removed must fail. One thread keeps the search
# breadth-first, so the shortest trace and the same error come out every time.
counterexamples: | $(BUILD)
	@for model in $(MODELS); do \
		case $$model in \
		linefill) faults="$(linefill_FAULTS)" ;; \
		bank_pipeline) faults="$(bank_pipeline_FAULTS)" ;; \
		esac; \
		for fault in $$faults; do \
			switches=$${fault%%=*}; expected=$${fault#*=}; \
			name=$${model}_without_$$(echo $$switches | tr ',' '_'); \
			cp $$model.m $(BUILD)/$$name.m; \
			for switch in $$(echo $$switches | tr ',' ' '); do \
				sed -i "s/^  $$switch: true;/  $$switch: false;/" $(BUILD)/$$name.m; \
				grep -q "^  $$switch: false;" $(BUILD)/$$name.m || { echo "$$name: no switch $$switch"; exit 1; }; \
			done; \
			$(RUMUR) --threads 1 --deadlock-detection stuck --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
			$(CC) -O2 -mcx16 -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
			if timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; then \
				echo "$$name: passed, but must fail with $$expected"; exit 1; \
			fi; \
			grep -q 'error(s) found' $(BUILD)/$$name.log && grep -q "$$expected" $(BUILD)/$$name.log \
				|| { echo "$$name: did not fail with $$expected"; exit 1; }; \
			echo "$$name: fails as expected ($$expected)"; \
		done; \
	done

clean:
	rm -rf $(BUILD)
