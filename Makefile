# Cheonan-PRF build: RTL checks, the flow of every level, sign-off and hand-off views

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
LEVELS := prf_bank prf_rename prf_top
SIGNOFF_OUT := build/signoff

.PHONY: all ci ci-function ci-flow ci-bank ci-rename ci-top function lint clean

all: function

# CI: the function checks of every level beside the early flow checks
ci:
	$(MAKE) -j3 ci-function ci-bank ci-others
	$(MAKE) ci-floorplan

# lock, design.json, bench and mutants of every level, one level at a time
ci-function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j 4 --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci.$$level.function; \
	done

# the bank through global placement, then its constraints and taps
ci-bank:
	$(MAKE) ci-bank-gpl
	signoff run signoff/prf_bank.toml --early build/flow/prf_bank_ci/global.odb --out $(SIGNOFF_OUT)/ci.prf_bank.early

# the rename partition and the top on their synthesized netlists
ci-others:
	$(MAKE) prf_rename-synth
	signoff run signoff/prf_rename.toml --early build/flow/prf_rename/synth.v --out $(SIGNOFF_OUT)/ci.prf_rename.early
	$(MAKE) top-synth
	signoff run signoff/prf_top.toml --early build/prf_top/synth.v --out $(SIGNOFF_OUT)/ci.prf_top.early

function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$$level.function; \
	done

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module prf_top \
	  $$(python3 scripts/design_files.py designs/prf_top.json) \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

-include flow/partitions.mk
-include flow/top.mk

clean:
	rm -rf build/*
