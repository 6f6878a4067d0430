PROOF_BUILD   := build/proofs
PROOF_TIMEOUT ?= 1800

# sby runs from formal/, so its work folders and the mutated copies that the sby
# files read are given as absolute paths
PROOF_WORK = $(abspath $(PROOF_BUILD))
export PROOF_MUTANTS = $(abspath $(PROOF_BUILD))/mutants

.PHONY: mutant-proofs mutant-proofs-bad ring-update-settled proof-mutants frame-end-proof

# MUTATED RTL

proof-mutants:
	@mkdir -p $(PROOF_BUILD)/mutants
	for name in in_line push room_clear skip read_ptr; do \
	  python3 formal/mutate.py $$name --out $(PROOF_BUILD)/mutants/$$name/vsb_pool_mutant.sv; \
	done
	for name in update execute core_snapshot core_load; do \
	  python3 formal/mutate.py $$name --out $(PROOF_BUILD)/mutants/$$name/vsb_ring_mutant.sv; \
	done

# RUNS

# Each line names the sby file, the task and the status that the run must end with.
# A time-out, an error or any other status fails the target.
define run_proofs
	@failed=0; \
	while read -r file task expected; do \
	  start=$$(date +%s); \
	  status=0; \
	  (cd formal && timeout $(PROOF_TIMEOUT) sby -f -d $(PROOF_WORK)/$$task $$file $$task) \
	    > $(PROOF_BUILD)/$$task.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  result=$$(cut -d ' ' -f 1 $(PROOF_BUILD)/$$task/status 2>/dev/null || echo ERROR); \
	  if [ $$status -eq 124 ]; then result=TIMEOUT; fi; \
	  detail=$$(grep -m 1 -o -e 'failed assertion.*' $(PROOF_BUILD)/$$task/logfile.txt 2>/dev/null || \
	    grep -m 1 -o -e 'successful proof by k-induction' -e 'returned [A-Z]* for induction' -e 'reached cover statement.*' \
	    $(PROOF_BUILD)/$$task/logfile.txt 2>/dev/null || true); \
	  if [ "$$result" = "$$expected" ]; then mark=pass; else mark=FAIL; failed=1; fi; \
	  printf '%-4s  %-21s %-8s %5d s  %s\n' "$$mark" "$$task" "$$result" "$$seconds" "$$detail" | tee -a $(PROOF_BUILD)/$(1).txt; \
	done < <(printf '%s\n' $(2)); \
	exit $$failed
endef

# Mutant 96 of the current draw, and 30 of release 1.3's (in_line), must be proven
# equivalent. The current draw's 30 (room_clear) and 100 are not equivalent, so their
# miters must end in a counterexample. Mutant 109 differs at the ports only within
# the interface's allowance after a reset: its plain miter must end in a
# counterexample, the allowance miter must prove, and the cover shows why the core
# domain's reset is part of the allowance.
mutant-proofs: proof-mutants
	@rm -f $(PROOF_BUILD)/proofs.txt
	$(call run_proofs,proofs,"pool.sby push PASS" "pool.sby in_line PASS" "pool.sby room_clear FAIL" \
	  "ring.sby update FAIL" "ring.sby snapshot FAIL" "ring.sby snapshot_allowed PASS" \
	  "ring.sby snapshot_core_reset PASS")

mutant-proofs-bad: proof-mutants
	@rm -f $(PROOF_BUILD)/bad.txt
	$(call run_proofs,bad,"pool.sby push_bad FAIL" "pool.sby in_line_bad FAIL" "ring.sby update_bad FAIL" \
	  "ring.sby snapshot_allowed_bad FAIL")

# The ring's update mutant under the block's own clocks and resets: a bounded search
# that must end in a counterexample once every reset has ended. It takes about half an
# hour to reach the counterexample at step 136.
ring-update-settled: PROOF_TIMEOUT := 2700
ring-update-settled: proof-mutants
	@rm -f $(PROOF_BUILD)/settled.txt
	$(call run_proofs,settled,"ring.sby update_settled FAIL")

# THE WAITING FRAME END
# The receiver's waiting frame end (formal/rx_wait_props.sv, Braeburn-VSB
# interface, section "CSI-2 ingress"): its properties must be proven, and a frame
# end must be seen waiting with one free entry. On the receiver of make
# frame-end-mutants' room_one fault, which lets a line start in beside a waiting
# frame end, the properties of formal/rx_wait_props.sv must fail.
ROOM_ONE := $(PROOF_MUTANTS)/room_one/vsb_csi_rx_room_one.sv
frame-end-proof:
	@mkdir -p $(dir $(ROOM_ONE))
	sed "s/room_after_end >= (end_waiting ? 4'd3 : 4'd2)/room_after_end >= (end_waiting ? 4'd1 : 4'd2)/" \
	  rtl/vsb_csi_rx.sv > $(ROOM_ONE)
	grep -q "room_after_end >= (end_waiting ? 4'd1 : 4'd2)" $(ROOM_ONE)
	@rm -f $(PROOF_BUILD)/frame_end.txt
	$(call run_proofs,frame_end,"rx.sby wait PASS" "rx.sby wait_reach PASS" "rx.sby wait_bad FAIL")
	@grep -q "failed assertion .*rx_wait_props.sv" $(PROOF_BUILD)/wait_bad/logfile.txt || \
	  { echo "frame-end-proof: the room_one receiver did not fail the waiting frame end's properties"; exit 1; }
