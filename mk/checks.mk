CHECKS_BUILD   := build/checks
CHECKS_THREADS ?= 2

# The latest stage that the flow has written
CHECKS_ODB = $(firstword $(wildcard $(addprefix build/flow/,eco.odb final.odb route.odb grt.odb cts.odb)) build/flow/place.odb)

OWN_CHECKS := check-xprop-reset check-scan-shift check-vt-share check-clock-tree check-views

CLOCK_TREE = CLOCK_ODB=$(1) CLOCK_BUILD=$(CHECKS_BUILD)/clock THREADS=$(CHECKS_THREADS) $(2) \
  openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/clock_tree.tcl

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(OWN_CHECKS:%=%-bad)

# RUNNERS
# A check passes when it exits 0 and its last result line says PASS. Only the
# result lines are shown, and the whole output stays in the build folder.
define run_check
	@mkdir -p $(CHECKS_BUILD)
	@status=0; $(2) > $(CHECKS_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -E '^[a-z_]+: ' $(CHECKS_BUILD)/$(1).log || true; \
	if [ $$status -ne 0 ] || ! grep -E '^[a-z_]+: (PASS|FAIL)' $(CHECKS_BUILD)/$(1).log | tail -n 1 | grep -q ': PASS'; then \
	  echo "$(1): failed, see $(CHECKS_BUILD)/$(1).log"; exit 1; fi
endef

# A bad-input run passes only when its check fails, and fails on the figure
# that the bad input breaks rather than for some other reason.
define expect_failure
	@mkdir -p $(CHECKS_BUILD)
	@status=0; $(2) > $(CHECKS_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -E '^[a-z_]+: (PASS|FAIL)' $(CHECKS_BUILD)/$(1).log | tail -n 1 || true; \
	if [ $$status -eq 0 ]; then echo "$(1): the check passed a bad input"; exit 1; fi; \
	if ! grep -E '^[a-z_]+: FAIL' $(CHECKS_BUILD)/$(1).log | grep -q -e '$(3)'; then \
	  echo "$(1): the check failed, but not on the bad input"; exit 1; fi; \
	echo "$(1): rejected the bad input"
endef

# ALL CHECKS
# Every check runs even after another has failed.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

own-checks-bad:
	@failed=""; \
	for check in $(OWN_CHECKS:%=%-bad); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own bad-input checks failed:$$failed"; exit 1; fi; \
	echo "own bad-input checks: every check rejected its bad input"

# FOUR-STATE RESET
check-xprop-reset:
	$(call run_check,xprop_reset,python3 scripts/xprop_reset.py --build $(CHECKS_BUILD)/xprop)

check-xprop-reset-bad:
	$(call expect_failure,xprop_reset_bad,python3 scripts/xprop_reset.py --build $(CHECKS_BUILD)/xprop_bad \
	  --held-high rst_core_n,unknown after reset)

# SCAN SHIFT
check-scan-shift:
	$(call run_check,scan_shift,python3 scripts/scan_shift.py --build $(CHECKS_BUILD)/scan --threads $(CHECKS_THREADS))

check-scan-shift-bad:
	$(call expect_failure,scan_shift_bad,python3 scripts/scan_shift.py --build $(CHECKS_BUILD)/scan_bad \
	  --threads $(CHECKS_THREADS) --cut-link,walking one)

# SLVT SHARE
check-vt-share:
	$(call run_check,vt_share,python3 scripts/vt_share.py $(VT_DESIGN))

# Three SLVT cells of five, written at run time. The tap cell and the macro
# are not counted.
check-vt-share-bad:
	@mkdir -p $(CHECKS_BUILD)/vt
	@printf '%s\n' \
	  'module slvt_heavy (a, y);' \
	  '  input a;' \
	  '  output y;' \
	  '  wire [3:0] n;' \
	  '  INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(n[0]));' \
	  '  INVx1_ASAP7_75t_SL u_1 (.A(n[0]), .Y(n[1]));' \
	  '  BUFx2_ASAP7_75t_SL u_2 (.A(n[1]), .Y(n[2]));' \
	  '  INVx1_ASAP7_75t_R u_3 (.A(n[2]), .Y(n[3]));' \
	  '  BUFx2_ASAP7_75t_L u_4 (.A(n[3]), .Y(y));' \
	  '  TAPCELL_ASAP7_75t_L u_tap ();' \
	  '  fakeram_256x64 u_macro (.clk(a));' \
	  'endmodule' > $(CHECKS_BUILD)/vt/slvt_heavy.v
	$(call expect_failure,vt_share_bad,python3 scripts/vt_share.py $(CHECKS_BUILD)/vt/slvt_heavy.v,SLVT 60.0% of 5 cells)

# CLOCK TREE
check-clock-tree:
	$(call run_check,clock_tree,$(call CLOCK_TREE,$(CHECKS_ODB)))

# No tree can bring clk_core within 30 ps of 100 ps.
check-clock-tree-bad:
	$(call expect_failure,clock_tree_bad,$(call CLOCK_TREE,$(CHECKS_ODB),CLOCK_TARGETS="clk_core 100"),clk_core insertion [0-9.]* ps against 100)

# HAND-OFF VIEWS
# The Liberty views in a one-instance wrapper against the flat block on
# sign-off's extraction, and the abstract against the ports and the floorplan.
VIEWS_CHECK = python3 scripts/check_views.py --views $(FLOW_BUILD)/views --odb $(FLOW_BUILD)/eco.odb \
  --spef $(BUILD)/signoff/vsb/parasitics --threads $(CHECKS_THREADS)

check-views:
	$(call run_check,views,$(VIEWS_CHECK) --build $(CHECKS_BUILD)/views)

# A copy of the functional SS views with usb_tx_ready's setup margin 50 ps
# larger, and an abstract with usb_tx_valid moved to the south edge.
check-views-bad:
	$(call expect_failure,views_bad,$(VIEWS_CHECK) --build $(CHECKS_BUILD)/views_bad --runs func:ss \
	  --shift-arc usb_tx_ready:50 --move-pin usb_tx_valid:south,usb_tx_valid on the south edge.*usb_tx_ready setup slack)
