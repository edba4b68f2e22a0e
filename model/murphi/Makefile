# Protocol models

BUILD ?= ../../build/murphi
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=gnu11 -O2 -mcx16
THREADS ?= 4
LIMIT ?= 300
VARIANT_LIMIT ?= 60

DEADLOCK_window = stuck
DEADLOCK_pipeline = off

# model:switch:value, each one a rule in its broken form that the model must reject
VARIANTS = \
	window:LITERAL_MOVE:true \
	window:FILLS_OVERLAP:true \
	pipeline:FORWARD_AT_S3:false \
	pipeline:POSTED_WRITES:false \
	pipeline:WALK_HOLDS_SLOT:false \
	pipeline:DELETE_ASCENDING:true

.PHONY: all window pipeline variants clean

all: window pipeline variants

window pipeline:
	@mkdir -p $(BUILD)
	@echo "model $@: generating the verifier"
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(DEADLOCK_$@) --output $(BUILD)/$@.c $@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@echo "model $@: checking, limit $(LIMIT) s, log in $(BUILD)/$@.log"
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	echo "model $@: $$(( $$(date +%s) - start )) s, exit status $$status"; \
	grep -E "states, .* rules fired" $(BUILD)/$@.log | sed "s/^[[:space:]]*//"; \
	if [ $$status -eq 124 ]; then echo "model $@: FAIL, over $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
		sed -n '/error trace for the error/{n;n;p;q;}' $(BUILD)/$@.log; \
		echo "model $@: FAIL"; exit 1; fi; \
	echo "model $@: PASS"

variants:
	@mkdir -p $(BUILD)
	@for entry in $(VARIANTS); do \
		model=$${entry%%:*}; rest=$${entry#*:}; switch=$${rest%%:*}; value=$${rest#*:}; \
		name=$$model-$$switch; \
		echo "variant $$name: $$switch = $$value must fail"; \
		sed "s/^  $$switch : [a-z]*;/  $$switch : $$value;/" $$model.m > $(BUILD)/$$name.m; \
		grep -q "^  $$switch : $$value;" $(BUILD)/$$name.m || { echo "variant $$name: switch not found"; exit 1; }; \
		deadlock=stuck; [ $$model = pipeline ] && deadlock=off; \
		$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $$deadlock --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
		$(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
		timeout $(VARIANT_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; status=$$?; \
		if [ $$status -eq 124 ] || ! grep -q "error(s) found" $(BUILD)/$$name.log; then \
			echo "variant $$name: FAIL, no counterexample found"; exit 1; fi; \
		echo "variant $$name: rejected, $$(sed -n '/error trace for the error/{n;n;p;q;}' $(BUILD)/$$name.log | sed 's/^[[:space:]]*//')"; \
	done

clean:
	rm -rf $(BUILD)
