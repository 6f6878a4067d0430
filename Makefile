# Braeburn-VSB block: make targets. Settings per stage live in mk/ and flow/.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build
SIGNOFF_CONFIG ?= signoff/vsb.toml

.PHONY: all ci signoff clean help
all: flow-place

include $(wildcard mk/*.mk)

# CONTINUOUS INTEGRATION

ci:
	bash scripts/ci.sh

# SIGN-OFF

signoff: final
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/vsb
	$(MAKE) own-checks

clean:
	rm -rf $(BUILD)/*

help:
	@grep -E '^[a-z][a-z_-]*:' Makefile mk/*.mk | sed 's/:.*//' | sort -u
