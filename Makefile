# Cheonan-PRF build: RTL checks, the flow of every level, sign-off and hand-off views

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
LEVELS := prf_bank prf_rename prf_top
SIGNOFF_OUT := build/signoff

.PHONY: all ci ci-function ci-bank ci-others ci-eco ci-floorplan function clean

all: function

# CI: the function checks of every level and the bench at a write-buffer
# depth of 2, beside the early flow checks. The top's sources are the
# patched copy, so that comes first. The short jobs take the first of the
# three slots to come free.
ci:
	$(MAKE) eco-source
	$(MAKE) -j3 ci-function ci-bank ci-others bench-wb2 ci-eco
	$(MAKE) ci-floorplan

# lock, design.json, bench, mutants and coverage of every level, one level at a time
ci-function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j 4 --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci.$$level.function; \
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

# The scrub-on-read ECO: its patches still apply, its bench passes, and the
# patched bank's netlist meets the bank's constraints
ci-eco:
	$(MAKE) eco-function
	$(MAKE) eco-synth
	signoff run signoff/prf_bank_eco.toml --early build/flow/prf_bank_eco/synth.v --out $(SIGNOFF_OUT)/ci.prf_bank_eco.early

# The floorplan check on the bank's and the rename partition's global
# placement and on the top placed with stand-in abstracts of committed size
CI_BANK_ODB := build/flow/prf_bank_ci/global.odb
CI_RENAME_ODB := build/flow/prf_rename/global.odb
ci-floorplan:
	$(MAKE) prf_rename-global
	$(MAKE) top-placeholders
	$(MAKE) -f flow/prf_top/stages.mk NUM_CORES=4 TOP_PLACEHOLDERS=1 \
	  TOP_BANK_ODB=$(CI_BANK_ODB) TOP_RENAME_ODB=$(CI_RENAME_ODB) check check-failure

# Sign-off from a clean checkout, the release run: every level to GDS, the
# command at every level, the own checks and flat timing, then the hand-off
# views and their timing against sign-off's figures. The scrub-on-read ECO
# keeps the bank's abstract, so the top is placed and routed on the bank's
# views beside the ECO's build, and its GDS stage, which streams the ECO
# bank in all four placements, waits for the ECO. The ECO's and the
# partitions' sign-off run beside the top's build. The top's sign-off follows
# theirs, since its levels check reads their reports, and runs beside the own
# checks and flat timing (they read the flow's databases and parasitics, not
# sign-off's). Each sign-off run
# applies the release bars (nothing may be open, and the main figures must
# lie within 2% of runs/signoff.csv); set SIGNOFF_FLAGS=--record for plain
# runs that renew the record, which a release run cannot write. It takes
# hours and runs outside CI. Every part runs even when one fails.
SIGNOFF_FLAGS ?= --release
SIGNOFF_JOBS_prf_top := 8
.PHONY: signoff signoff-partitions-build signoff-eco-build signoff-top-place signoff-top-build signoff-partitions signoff-eco \
  signoff-prf_bank signoff-prf_rename signoff-prf_top signoff-scripts
signoff:
	$(MAKE) signoff-partitions-build
	status=0; \
	$(MAKE) -j3 -k signoff-top-build signoff-partitions signoff-eco || status=1; \
	$(MAKE) -j2 -k signoff-prf_top signoff-scripts || status=1; \
	$(MAKE) handoff-collect || status=1; \
	$(MAKE) handoff-check || status=1; \
	exit $$status

signoff-partitions-build:
	$(MAKE) partitions-gds
	$(MAKE) partition-views

signoff-eco-build:
	$(MAKE) eco-views

signoff-top-place:
	$(MAKE) top-partition-views
	$(MAKE) top-final TOP_PARTITION_VIEWS=1

signoff-top-build: signoff-top-place signoff-eco-build
	$(MAKE) top-partition-gds
	$(MAKE) top-gds TOP_PARTITION_VIEWS=1

signoff-partitions:
	$(MAKE) -j2 -k signoff-prf_bank signoff-prf_rename

signoff-eco: signoff-eco-build
	$(MAKE) eco-signoff

signoff-prf_bank signoff-prf_rename signoff-prf_top: signoff-%:
	signoff run signoff/$*.toml -j $(or $(SIGNOFF_JOBS_$*),4) $(SIGNOFF_FLAGS)

signoff-scripts: checks flat flat-eco

function:
	$(MAKE) eco-function
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$$level.function; \
	done

-include flow/partitions.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/flat.mk
-include flow/eco.mk
-include flow/handoff.mk
-include flow/bench.mk

clean:
	rm -rf build/*
