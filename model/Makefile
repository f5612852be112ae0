BUILD ?= ../build/model
THREADS ?= 2
LIMIT ?= 300

MODELS := mbuf_ownership deadline_pipeline

.SECONDARY:

.PHONY: run clean

run: $(MODELS:%=$(BUILD)/%.log)
	python3 frgw_ref.py --self-test

# The message model proves with a liveness property that the table drains
# once the inputs stop, so its deadlock test is off. The pipeline model runs
# each agent as soon as it can after the inputs stop and relies on the
# deadlock test, since rumur's liveness pass alone took minutes there.
DEADLOCK_mbuf_ownership := off
DEADLOCK_deadline_pipeline := stuttering

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --deadlock-detection $(DEADLOCK_$*) --threads $(THREADS) --colour off $< --output $@

$(BUILD)/%: $(BUILD)/%.c
	cc -std=c11 -O2 -mcx16 $< -o $@ -lpthread

$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@.tmp 2>&1 || { echo "$< failed or ran past $(LIMIT) s, see $@.tmp"; grep -E -A2 'error trace|violated|not hit' $@.tmp; exit 1; }
	grep -q 'No error found' $@.tmp
	mv $@.tmp $@
	grep -E 'states, .* rules fired' $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
