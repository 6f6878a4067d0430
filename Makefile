# Braeburn-VSB block: make targets. Settings per stage live in mk/ and flow/.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build
SIGNOFF_CONFIG ?= signoff/vsb.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

.PHONY: all ci signoff clean help
all: flow-place

include $(wildcard mk/*.mk)

# CONTINUOUS INTEGRATION

ci:
	bash scripts/ci.sh

# SIGN-OFF

# Rebuilds the layout through the ECO stage and the hand-off views, then runs
# sign-off, the project's own checks and the run record's reports (timing per
# clock, worst paths and crossings, pictures). Each runs even when another
# fails. The own checks need nothing from sign-off, so they run beside it, and
# their output is shown once they end. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
signoff: eco views
	@mkdir -p $(BUILD)/signoff
	(status=0; $(MAKE) --no-print-directory own-checks > $(BUILD)/signoff/own_checks.log 2>&1 || status=$$?; \
	  echo $$status > $(BUILD)/signoff/own_checks.status) & \
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/vsb || status=$$?; \
	echo $$status > $(BUILD)/signoff/vsb.status; \
	status=0; $(MAKE) --no-print-directory timing-table timing-paths clock-corners unit-images || status=$$?; \
	echo $$status > $(BUILD)/signoff/reports.status; \
	wait; cat $(BUILD)/signoff/own_checks.log
	@for part in vsb own_checks reports; do test "$$(cat $(BUILD)/signoff/$$part.status)" = 0 || { echo "signoff: $$part failed"; exit 1; }; done

clean:
	rm -rf $(BUILD)/*

help:
	@grep -E '^[a-z][a-z_-]*:' Makefile mk/*.mk | sed 's/:.*//' | sort -u
