# Flat timing across the levels
#   make flat-eco         the delivered design: the routed top with the scrub-on-read bank in all four
#                         placements and the rename partition, func and shift at slow and fast, each
#                         partition alone
#   make flat             the same top with the bank before the change (the frozen RTL's) in its place
#   make flat-dev         placed top with estimated parasitics and an ideal top clock, never a pass
#   make flat-budget-doc  the partition budget tables of the integration notes from make flat-eco
#   make flat-failure     the check on a missing SPEF and on a tightened clock, both must fail, and
#                         a tightened partition budget, which must be reported broken

# The top is built and signed off on the scrub-on-read bank's views, and
# both runs read that top. make flat shows what the ECO moved and times the
# bank whose sign-off the ECO started from.
FLAT_TOP_ODB ?= build/prf_top/final.odb
FLAT_TOP_SPEF ?= build/prf_top/final.spef
FLAT_BANK_ODB ?= build/flow/prf_bank/final.odb
FLAT_BANK_SPEF ?= build/flow/prf_bank/final.spef
FLAT_RENAME_ODB ?= build/flow/prf_rename/final.odb
FLAT_RENAME_SPEF ?= build/flow/prf_rename/final.spef
FLAT_FUNC_SDC ?= constraints/prf_top.func.sdc
FLAT_SHIFT_SDC ?= constraints/prf_top.shift.sdc
FLAT_DEV_TOP_ODB ?= build/prf_top/place.odb
FLAT_ESTIMATE_SPEF := build/flat/estimate/prf_top.spef

FLAT_ENV = NUM_CORES=4 FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) \
  FLAT_TOP_ODB=$(FLAT_TOP_ODB) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_BANK_ODB=$(FLAT_BANK_ODB) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) \
  FLAT_RENAME_ODB=$(FLAT_RENAME_ODB) FLAT_RENAME_SPEF=$(FLAT_RENAME_SPEF) \
  FLAT_FUNC_SDC=$(FLAT_FUNC_SDC) FLAT_SHIFT_SDC=$(FLAT_SHIFT_SDC)

# The development inputs: the placed top and its placement estimate. The
# estimate names its nodes net:index, which sta takes for a pin where an
# instance has the net's name (the scan enable tree), so about 300 drivers
# of the placed top read partly annotated.
FLAT_DEV_ENV = $(FLAT_ENV) FLAT_TOP_ODB=$(FLAT_DEV_TOP_ODB) FLAT_TOP_SPEF=$(FLAT_ESTIMATE_SPEF) \
  FLAT_IDEAL_TOP_CLOCK=1 FLAT_UNANNOTATED_LIMIT=400

.PHONY: flat flat-eco flat-dev flat-failure flat-budget-doc

flat:
	$(FLAT_ENV) FLAT_RUN=build/flat/routed bash flow/flat/run.sh

flat-eco:
	$(FLAT_ENV) FLAT_BANK_ODB=build/eco/prf_bank/final.odb FLAT_BANK_SPEF=build/eco/prf_bank/final.spef \
	  FLAT_RUN=build/flat/eco bash flow/flat/run.sh

flat-dev: $(FLAT_ESTIMATE_SPEF)
	$(FLAT_DEV_ENV) FLAT_DEVELOPMENT=1 FLAT_RUN=build/flat/dev bash flow/flat/run.sh

$(FLAT_ESTIMATE_SPEF): $(FLAT_DEV_TOP_ODB) flow/flat/estimate.tcl flow/flat/liberty.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7 ESTIMATE_ODB=$< ESTIMATE_SPEF=$@ \
	  openroad -threads 4 -no_init -exit flow/flat/estimate.tcl > $(@D)/estimate.log 2>&1 \
	  || { tail $(@D)/estimate.log; rm -f $@; false; }

# Both cases run on the development inputs, one functional session at the
# slow corner, so that they do not wait for the routed top. The tightened
# clock must take the worst setup slack below -300 ps, as 350 ps of the
# period are gone.
FLAT_CASES := build/flat/cases
flat-failure: $(FLAT_ESTIMATE_SPEF)
	mkdir -p $(FLAT_CASES)
	! $(FLAT_DEV_ENV) FLAT_SESSIONS=func:slow FLAT_ALONE= FLAT_BANK_SPEF=$(FLAT_CASES)/missing.spef \
	  FLAT_RUN=$(FLAT_CASES)/missing_spef bash flow/flat/run.sh > $(FLAT_CASES)/missing_spef.log 2>&1
	grep -q '^FAIL input bank_spef: .*missing.spef does not exist' $(FLAT_CASES)/missing_spef/flat.rpt
	grep -q '^FAIL flat_func_slow: session exited with 1: parasitics .*missing.spef on u_bank0' \
	  $(FLAT_CASES)/missing_spef/flat.rpt
	grep -q '^FLAT TIMING FAIL' $(FLAT_CASES)/missing_spef/flat.rpt
	! $(FLAT_DEV_ENV) FLAT_SESSIONS=func:slow FLAT_ALONE= FLAT_FUNC_SDC=tests/cases/prf_top.func.tight.sdc \
	  FLAT_RUN=$(FLAT_CASES)/tight_clock bash flow/flat/run.sh > $(FLAT_CASES)/tight_clock.log 2>&1
	grep -q '^flat_func_slow_period_ps 900.0' $(FLAT_CASES)/tight_clock/flat.rpt
	awk '$$1 == "FAIL" && $$2 == "flat_func_slow_setup_wns_ps" && $$3 < -300 {found = 1} END {exit !found}' \
	  $(FLAT_CASES)/tight_clock/flat.rpt
	grep -q '^FLAT TIMING FAIL' $(FLAT_CASES)/tight_clock/flat.rpt
	mkdir -p $(FLAT_CASES)/sdc
	cp constraints/prf_bank.*.sdc constraints/prf_rename.*.sdc $(FLAT_CASES)/sdc/
	sed -i 's/-max 500 \[all_inputs/-max 10 [all_inputs/' $(FLAT_CASES)/sdc/prf_bank.func.sdc
	$(FLAT_DEV_ENV) FLAT_DEVELOPMENT=1 FLAT_SESSIONS=func:slow FLAT_ALONE= FLAT_PARTITION_SDC_DIR=$(FLAT_CASES)/sdc \
	  FLAT_RUN=$(FLAT_CASES)/tight_budget bash flow/flat/run.sh > $(FLAT_CASES)/tight_budget.log 2>&1
	grep -q '^BROKEN flat_func_slow_budget_prf_bank_req_in_setup -' $(FLAT_CASES)/tight_budget/flat.rpt
	grep -q '^PARTITION BUDGETS: [1-9][0-9]* broken' $(FLAT_CASES)/tight_budget/flat.rpt
	@grep -h '^FAIL\|^FLAT\|^BROKEN.*req_in\|^PARTITION' $(FLAT_CASES)/missing_spef/flat.rpt \
	  $(FLAT_CASES)/tight_clock/flat.rpt $(FLAT_CASES)/tight_budget/flat.rpt
	@echo "flat-failure: flat timing failed on both cases and the budget on the third, as expected"

# The partition budget tables of doc/integration.rst, from the delivered design's run
flat-budget-doc:
	python3 flow/flat/budget_doc.py --report build/flat/eco/flat.rpt --doc doc/integration.rst \
	  $(foreach level,prf_bank prf_rename,$(foreach mode,func shift,--partition-sdc $(level):$(mode)=constraints/$(level).$(mode).sdc))
