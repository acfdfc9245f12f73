# Hand-off views of every level, and their timing against sign-off's

# The scrub-on-read bank is handed over as prf_bank. The bank that the
# frozen RTL gives has the same cell name and stays out, so that one layout
# and one netlist of that name are handed over.
HANDOFF_LEVELS := prf_bank_eco prf_rename prf_top
HANDOFF_SOURCE_prf_bank_eco := build/eco/prf_bank
HANDOFF_SOURCE_prf_top := build/prf_top
HANDOFF_BLOCKS_prf_top := prf_bank=build/handoff/prf_bank_eco build/handoff/prf_rename
handoff_source = $(or $(HANDOFF_SOURCE_$(1)),build/flow/$(1))
handoff_cell = $(patsubst %_eco,%,$(1))
HANDOFF_VIEWS_MAKE = $(MAKE) -f flow/handoff/views.mk NUM_CORES=4
HANDOFF_CHECK := build/handoff_check
SIGNOFF_OUT ?= build/signoff

.PHONY: handoff handoff-views handoff-sdc handoff-collect handoff-files handoff-check handoff-failure \
  handoff-pin-order handoff-pin-order-check

# Every level to its final database and GDS, built as make signoff builds
# it, then its views
handoff:
	$(MAKE) partitions-gds
	$(MAKE) partition-views
	$(MAKE) signoff-top-build
	$(MAKE) handoff-collect

# The abstract and timing views of the top. The partitions' and the ECO's
# own flows write theirs.
handoff-views: handoff-views-prf_top
handoff-sdc: $(addprefix handoff-sdc-,$(HANDOFF_LEVELS))

handoff-views-%:
	$(HANDOFF_VIEWS_MAKE) LEVEL=$(call handoff_cell,$*) OUT=$(call handoff_source,$*) views

handoff-sdc-%:
	$(HANDOFF_VIEWS_MAKE) LEVEL=$(call handoff_cell,$*) OUT=$(call handoff_source,$*) sdc

# Every level is collected, or says what it misses, before the target fails.
handoff-collect:
	status=0; \
	$(MAKE) -k handoff-views handoff-sdc || status=1; \
	$(MAKE) handoff-files || status=1; \
	exit $$status

handoff-files:
	status=0; \
	$(foreach level,$(HANDOFF_LEVELS),bash flow/handoff/collect.sh $(level) $(call handoff_source,$(level)) \
	  $(call handoff_cell,$(level)) || status=1;) \
	exit $$status

# The collected views in a fresh sta session for each mode and corner
# that sign-off reports, against its figures (signoff run signoff/<level>.toml)
handoff-check:
	status=0; \
	$(foreach level,$(HANDOFF_LEVELS),python3 flow/handoff/compare.py --level $(level) \
	  --cell $(call handoff_cell,$(level)) --views build/handoff/$(level) \
	  $(if $(HANDOFF_BLOCKS_$(level)),--blocks $(HANDOFF_BLOCKS_$(level))) \
	  --signoff $(SIGNOFF_OUT)/$(level)/report.json --out $(HANDOFF_CHECK)/$(level) || status=1;) \
	exit $$status

# The check on the scrub-on-read bank's views with a clock 50 ps short,
# without its SPEF and without sign-off's report. Each must fail, for its
# own reason. One functional session at SS each.
HANDOFF_CASES ?= $(HANDOFF_CHECK)/cases
HANDOFF_CASE_VIEWS ?= build/handoff/prf_bank_eco
HANDOFF_CASE_SIGNOFF ?= $(SIGNOFF_OUT)/prf_bank_eco/report.json
HANDOFF_CASE = python3 flow/handoff/compare.py --level prf_bank_eco --cell prf_bank --views $(HANDOFF_CASE_VIEWS) \
  --signoff $(HANDOFF_CASE_SIGNOFF) --sessions func:SS
handoff-failure:
	mkdir -p $(HANDOFF_CASES)
	sed -f tests/cases/handoff_period.sed $(HANDOFF_CASE_VIEWS)/prf_bank.func.sdc > $(HANDOFF_CASES)/short_period.sdc
	! $(HANDOFF_CASE) --sdc func=$(HANDOFF_CASES)/short_period.sdc --out $(HANDOFF_CASES)/short_period \
	  > $(HANDOFF_CASES)/short_period.log 2>&1
	grep -q '^handoff_prf_bank_eco_func_SS_period_ps 1200.0$$' $(HANDOFF_CASES)/short_period/compare.rpt
	grep -q '^FAIL func_SS setup: .* ps apart' $(HANDOFF_CASES)/short_period/compare.rpt
	grep -q '^HANDOFF TIMING FAIL' $(HANDOFF_CASES)/short_period/compare.rpt
	! $(HANDOFF_CASE) --spef $(HANDOFF_CASES)/missing.spef --out $(HANDOFF_CASES)/missing_spef \
	  > $(HANDOFF_CASES)/missing_spef.log 2>&1
	grep -q '^FAIL func_SS: session exited with 1: parasitics .*missing.spef' $(HANDOFF_CASES)/missing_spef/compare.rpt
	grep -q '^HANDOFF TIMING FAIL' $(HANDOFF_CASES)/missing_spef/compare.rpt
	! $(HANDOFF_CASE) --signoff $(HANDOFF_CASES)/missing.json --out $(HANDOFF_CASES)/missing_report \
	  > $(HANDOFF_CASES)/missing_report.log 2>&1
	grep -q '^FAIL signoff: cannot read .*missing.json' $(HANDOFF_CASES)/missing_report/compare.rpt
	grep -q '^HANDOFF TIMING FAIL' $(HANDOFF_CASES)/missing_report/compare.rpt
	@grep -h '^FAIL\|^HANDOFF' $(foreach case,short_period missing_spef missing_report,$(HANDOFF_CASES)/$(case)/compare.rpt)
	@echo "handoff-failure: the check failed on all three cases as expected"

# Pin order table of the integration notes, from the pin file
handoff-pin-order:
	python3 flow/handoff/pin_order_table.py --pins flow/pins/prf_top.pins --doc doc/integration.rst

handoff-pin-order-check:
	python3 flow/handoff/pin_order_table.py --pins flow/pins/prf_top.pins --doc doc/integration.rst --check
