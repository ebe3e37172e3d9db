# Protocol models

MODEL_BUILD := $(CURDIR)/build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

# model, then its fault settings; fault 0 must pass and every other must fail
MODEL_RUNS := hrb_swap_msgs:0 hrb_swap_msgs:1 hrb_swap_msgs:2 \
	hrb_bank_pipe:0 hrb_bank_pipe:1 hrb_bank_pipe:2

.PHONY: model

model:
	@command -v rumur >/dev/null || apt-get install -y rumur
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for run in $(MODEL_RUNS); do \
		name=$${run%%:*}; fault=$${run##*:}; base=$(MODEL_BUILD)/$$name.fault$$fault; \
		sed "s/^  FAULT : 0;/  FAULT : $$fault;/" model/murphi/$$name.m > $$base.m; \
		if ! grep -q "^  FAULT : $$fault;" $$base.m; then \
			echo "model: $$name has no FAULT switch"; status=1; continue; \
		fi; \
		echo "model: $$name fault $$fault"; \
		rumur --quiet --threads $(MODEL_THREADS) --pack-state off --colour off \
			--output $$base.c $$base.m || { status=1; continue; }; \
		cc -std=c11 -O2 -mcx16 -o $$base $$base.c -lpthread || { status=1; continue; }; \
		start=$$(date +%s); \
		timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; result=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		states=$$(grep -A2 "State Space Explored" $$base.log | tail -1 | sed "s/^[[:space:]]*//"); \
		echo "model: $$name fault $$fault exit $$result in $$seconds s, $$states"; \
		if [ $$result -eq 124 ]; then \
			echo "model: $$name fault $$fault ran past $(MODEL_TIMEOUT) s"; status=1; \
		elif [ $$fault -eq 0 ]; then \
			if [ $$result -ne 0 ] || ! grep -q "No error found" $$base.log; then \
				grep -A3 "error trace for" $$base.log; \
				echo "model: FAIL $$name found an error"; status=1; \
			fi; \
		else \
			if [ $$result -eq 0 ] || ! grep -q "error trace for" $$base.log; then \
				echo "model: FAIL $$name fault $$fault gave no counterexample"; status=1; \
			else \
				grep -A2 "error trace for" $$base.log | tail -1; \
			fi; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "model: PASS"; else echo "model: FAIL"; fi; \
	exit $$status
