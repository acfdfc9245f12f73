# Scrub-on-read ECO of the bank partition: the patched sources, their function
# checks, the patched bank's synthesis, the ECO on the signed-off database and
# the views that the top is built on

ECO_SOURCE := build/eco/src
ECO_PATCHES := eco/scrub_on_read.patch eco/scrub_on_read_bench.patch
ECO_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv doc/*.rst)) $(ECO_PATCHES) flow/eco.mk
SIGNOFF_OUT ?= build/signoff

.PHONY: eco-source eco-function eco-synth eco-gds eco-views eco-signoff

# The copy is rebuilt when the hash of its inputs changes. Every patch is tried
# with --dry-run first, so a patch that does not apply leaves no half-patched copy.
eco-source:
	hash=$$(sha256sum $(ECO_INPUTS) | sha256sum | cut -d ' ' -f 1); \
	if [ -f $(ECO_SOURCE)/inputs.hash ] && [ "$$(cat $(ECO_SOURCE)/inputs.hash)" = "$$hash" ]; then \
	  echo "$(ECO_SOURCE) is up to date"; \
	  exit 0; \
	fi; \
	rm -rf $(ECO_SOURCE); \
	mkdir -p $(ECO_SOURCE)/doc; \
	cp -r rtl tb model $(ECO_SOURCE)/; \
	cp doc/*.rst $(ECO_SOURCE)/doc/; \
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SOURCE) --batch --forward --fuzz=0 --dry-run < $$patch > /dev/null \
	    || { echo "$$patch does not apply cleanly"; rm -rf $(ECO_SOURCE); exit 1; }; \
	  patch -p1 -d $(ECO_SOURCE) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch; \
	done; \
	echo "$$hash" > $(ECO_SOURCE)/inputs.hash

eco-function: eco-source
	signoff run signoff/prf_bank_eco.toml -j 4 --only lock,design,bench --out $(SIGNOFF_OUT)/eco.prf_bank.function

# The patched RTL through the bank's own synthesis settings, into
# build/flow/prf_bank_eco/synth.v
eco-synth: eco-source
	$(MAKE) -f flow/common/level.mk LEVEL=prf_bank VARIANT=eco NUM_CORES=4 FLOW_RTL=$(CURDIR)/$(ECO_SOURCE)/rtl synth

# The ECO starts from the bank's database as it stands. make signoff builds
# that first (prf_bank-gds), and a checkout without it gets it here.
eco-gds: eco-synth
	test -f build/flow/prf_bank/final.odb || $(MAKE) prf_bank-final
	$(MAKE) -f flow/eco/layout.mk NUM_CORES=4 gds

# Abstract and Liberty at SS, TT and FF, which the top's flow, sign-off and
# hand-off read for the bank in all four placements
eco-views: eco-gds
	$(MAKE) -f flow/eco/layout.mk NUM_CORES=4 views

eco-signoff:
	signoff run signoff/prf_bank_eco.toml -j 4 $(SIGNOFF_FLAGS)
