# Sign-off of both levels from a clean checkout, GDS included. It takes hours
# and runs outside CI. The hand-off views follow the two sign-off runs, since
# their timing models and SPEF come from the parasitics that sign-off extracts.

SIGNOFF_THREADS ?= 8

.PHONY: signoff signoff-layouts signoff-bank signoff-top signoff-checks signoff-reports

signoff: signoff-layouts
	@status=0; \
	$(MAKE) --no-print-directory signoff-bank || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory views views-bad || status=1; \
	$(MAKE) --no-print-directory -k signoff-checks || status=1; \
	$(MAKE) --no-print-directory signoff-reports || status=1; \
	grep -h "^SIGNOFF" build/signoff/hrb_bank.log build/signoff/hrb_top.log; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL, see the lines above"; exit 1; fi; \
	echo "signoff: every level and check passed"

# Both levels to GDS, the top on the routed partition's views
signoff-layouts:
	$(MAKE) --no-print-directory finish-bank NUM_CORES=$(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory build/hrb_bank/placed.odb NUM_CORES=$(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory finish-top FLOW_BANK_ABSTRACT=final NUM_CORES=$(SIGNOFF_THREADS)

# The partition's whole run comes first, since the top's levels check reads it
signoff-bank:
	@mkdir -p build/signoff
	@set -o pipefail; signoff run signoff/hrb_bank.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/hrb_bank \
	  2>&1 | tee build/signoff/hrb_bank.log | grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF)"; \
	grep -q "^SIGNOFF PASS" build/signoff/hrb_bank.log

signoff-top:
	@mkdir -p build/signoff
	@set -o pipefail; signoff run signoff/hrb_top.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/hrb_top \
	  2>&1 | tee build/signoff/hrb_top.log | grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF)"; \
	grep -q "^SIGNOFF PASS" build/signoff/hrb_top.log

# The project's own checks on the final views, and their bad inputs
signoff-checks: checks checks-bad

# The measurements that the bus plan and the timing budgets quote, from the
# final databases and the partition's sign-off parasitics
signoff-reports:
	$(MAKE) --no-print-directory bus-slack-top bus-report-top partition-pin-slack
