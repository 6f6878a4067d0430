BENCH_BUILD   := build/bench
BENCH_THREADS ?= 3
BENCH_JSON    ?= design.json
BENCH_VFLAGS  ?=
BENCH_EXTRA   ?=
KIT_VERILOG   := $(FLOW_HOME)/platforms/asap7/verilog

BENCH_RTL   = $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_JSON)'))['files']))")
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_JSON)'))['bench']['files']))") $(BENCH_EXTRA)
BENCH_DATA  = $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_JSON)'))['bench']['data']))")
KIT_CELLS   = $(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

.PHONY: bench bench-build cases cases-check

# CASE FILES

cases:
	python3 model/vsb_model.py cases tests/cases

# Regenerates the cases in the build folder and fails if a committed file differs.
cases-check:
	python3 model/vsb_model.py cases $(BENCH_BUILD)/cases
	for file in $(BENCH_BUILD)/cases/*.hex; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done

# SIMULATION MODELS

# The kit's SRAM model ORs each write into the old word, so the bench runs on a corrected copy.
$(BENCH_BUILD)/fakeram_256x64.v: $(KIT_VERILOG)/fakeram_256x64.v
	@mkdir -p $(@D)
	sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' $< > $@
	grep -q 'mem\[addr_in\] <= (wd_in);' $@

# BUILD

$(BENCH_BUILD)/obj/Vvsb_tb: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_BUILD)/fakeram_256x64.v $(BENCH_JSON)
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style $(BENCH_VFLAGS) \
	  --top-module vsb_tb -Mdir $(BENCH_BUILD)/obj \
	  $(BENCH_FILES) $(BENCH_RTL) $(BENCH_BUILD)/fakeram_256x64.v $(KIT_CELLS) \
	  > $(BENCH_BUILD)/verilator.log 2>&1 || { tail -40 $(BENCH_BUILD)/verilator.log; exit 1; }

bench-build: $(BENCH_BUILD)/obj/Vvsb_tb

# RUNS

# Each plusargs entry of the bench runs once, with the core period appended as signoff does.
# Verilator's own report lines after the finish start with a dash and are skipped.
bench: $(BENCH_BUILD)/obj/Vvsb_tb $(BENCH_DATA)
	@mkdir -p $(BENCH_BUILD)/logs
	@python3 -c "import json; print('\n'.join(json.load(open('$(BENCH_JSON)'))['bench']['plusargs']))" > $(BENCH_BUILD)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_BUILD)/logs/$$name.log; \
	  start=$$(date +%s%N); \
	  timeout 120 $(BENCH_BUILD)/obj/Vvsb_tb $$args +period_ns=0.9412 > $$log 2>&1 || true; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  figures=$$(grep '^FIGURE' $$log | tr '\n' ' ' || true); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    printf 'pass  %-48s %6d ms  %s\n' "$$name" "$$milliseconds" "$$figures"; \
	  else \
	    printf 'FAIL  %-48s %6d ms  %s\n' "$$name" "$$milliseconds" "$$figures"; \
	    grep -m 5 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log || true; \
	    failed=1; \
	  fi; \
	done < $(BENCH_BUILD)/runs.txt; \
	exit $$failed

# WITH PROBES
# The white-box runs need probes bound into the receivers, the pool and the tiler, which the
# bench that sign-off runs may not have. They are built without optimization to keep CI short.
PROBES       := tb/vsb_tb_probes.sv
PROBE_BUILD  := $(BENCH_BUILD)/probes_o0
PROBE_RUNS   := "+test=shared +seed=14 +ring_phase_ns=3.9" "+test=directed +seed=11 +ring_phase_ns=5.5" \
                "+test=absorption +seed=4 +ring_phase_ns=6.1" "+test=absorption_lines +seed=5 +ring_phase_ns=8.9" \
                "+test=absorption_supported +seed=4 +ring_phase_ns=6.1"

.PHONY: bench-probes
bench-probes: $(BENCH_DATA)
	$(MAKE) BENCH_BUILD=$(PROBE_BUILD) BENCH_EXTRA=$(PROBES) BENCH_VFLAGS="-CFLAGS -O0" bench-build
	@mkdir -p $(PROBE_BUILD)/logs
	@failed=0; \
	for args in $(PROBE_RUNS); do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(PROBE_BUILD)/logs/$$name.log; \
	  timeout 600 $(PROBE_BUILD)/obj/Vvsb_tb $$args +period_ns=0.9412 > $$log 2>&1 || true; \
	  figures=$$(grep '^FIGURE' $$log | tr '\n' ' ' || true); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && grep -q 'probes bound' $$log \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    printf 'pass  %-48s %s\n' "$$name" "$$figures"; \
	  else \
	    printf 'FAIL  %-48s %s\n' "$$name" "$$figures"; \
	    grep -m 5 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log || true; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# OUTSIDE CI

.PHONY: bench-long absorption-sweep drop-count-frozen release-cases workload-unsupported room-mark-mutant \
        room-clear-mutant ring-update-mutant shared-drop-mutants word-boundary-mutants frame-end-mutants

# The workload run with 120 measured lines at each line length.
bench-long: $(BENCH_BUILD)/obj/Vvsb_tb $(BENCH_DATA)
	@mkdir -p $(BENCH_BUILD)/logs
	$(BENCH_BUILD)/obj/Vvsb_tb +test=workload +seed=1 +ring_phase_ns=2.7 +measured_lines=120 \
	  +watchdog_ns=2000000 +period_ns=0.9412 > $(BENCH_BUILD)/logs/workload_long.log 2>&1 || true
	@grep -e 'camera' -e 'Gbps for' -e '^FIGURE' -e 'BENCH' $(BENCH_BUILD)/logs/workload_long.log
	@[ "$$(grep -v '^- ' $(BENCH_BUILD)/logs/workload_long.log | tail -n 1)" = "BENCH PASS" ]

SWEEP_PHASES ?= 300
SWEEP_JOBS   ?= 3
SWEEP_SEED   ?= 1
SWEEP_FLAGS  ?=

# The absorption figure and the 4,000 ns hold over aligned starts and random phases, at the
# reference line and the worst supported lines at eight and four lines a tile. Lines lost in a
# hold are results. The target fails only if a phase did not measure. SWEEP_FLAGS=--inside
# starts every phase with each stream's write point at a random word of a segment.
absorption-sweep: $(BENCH_DATA)
	$(MAKE) BENCH_BUILD=$(BENCH_BUILD)/probes BENCH_EXTRA=$(PROBES) bench-build
	python3 scripts/absorption_sweep.py --bench $(BENCH_BUILD)/probes/obj/Vvsb_tb --out $(BENCH_BUILD)/sweep \
	  --jobs $(SWEEP_JOBS) --phases $(SWEEP_PHASES) --seed $(SWEEP_SEED) --set 1600:1 --set 1600:8 --set 248:8 \
	  --set 505:4 $(SWEEP_FLAGS)

# The lost-line count check of +test=drop_count must fail on the RTL frozen before the
# receiver counted its header losses.
FROZEN_COMMIT := 4e6194a
FROZEN_DIR    := $(BENCH_BUILD)/frozen

drop-count-frozen: $(BENCH_DATA)
	rm -rf $(FROZEN_DIR)
	mkdir -p $(FROZEN_DIR)
	git archive $(FROZEN_COMMIT) rtl | tar -x -C $(FROZEN_DIR)
	python3 -c "import json; d = json.load(open('design.json')); d['files'] = ['$(FROZEN_DIR)/' + f for f in d['files']]; json.dump(d, open('$(FROZEN_DIR)/design.json', 'w'), indent=2)"
	$(MAKE) BENCH_BUILD=$(FROZEN_DIR)/build BENCH_JSON=$(FROZEN_DIR)/design.json bench-build
	$(FROZEN_DIR)/build/obj/Vvsb_tb +test=drop_count +seed=13 +ring_phase_ns=2.1 +period_ns=0.9412 \
	  > $(FROZEN_DIR)/drop_count.log 2>&1 || true
	grep 'BENCH FAIL.*DROPPED_LINES' $(FROZEN_DIR)/drop_count.log

# Three cases of sign-off's bench must fail on the RTL of release 1.4, whose tiles took 256 words
# and whose receivers dropped a frame end that found their queue full: the holds with write points
# inside segments at 505 and 248 bytes lose lines, and the line ahead of such a frame end is not
# sent. The bench holds the tiles to that release's quota here, so that the holds decide.
RELEASE_COMMIT := ba13ef1
RELEASE_DIR    := $(BENCH_BUILD)/release_1_4

release-cases: $(BENCH_DATA)
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_DIR)
	python3 -c "import json; d = json.load(open('design.json')); d['files'] = ['$(RELEASE_DIR)/' + f for f in d['files']]; json.dump(d, open('$(RELEASE_DIR)/design.json', 'w'), indent=2)"
	$(MAKE) BENCH_BUILD=$(RELEASE_DIR)/build BENCH_JSON=$(RELEASE_DIR)/design.json BENCH_VFLAGS="-CFLAGS -O0" bench-build
	$(RELEASE_DIR)/build/obj/Vvsb_tb +test=absorption_lines +seed=5 +ring_phase_ns=8.9 +quota_words=256 +period_ns=0.9412 \
	  > $(RELEASE_DIR)/absorption_lines.log 2>&1 || true
	$(RELEASE_DIR)/build/obj/Vvsb_tb +test=directed +seed=11 +ring_phase_ns=5.5 +quota_words=256 +period_ns=0.9412 \
	  > $(RELEASE_DIR)/directed.log 2>&1 || true
	grep 'BENCH FAIL.*505-byte lines at LINES_PER_TILE 4, a hold lost at 256 words, hold: 4000 ns hold loses' \
	  $(RELEASE_DIR)/absorption_lines.log
	grep 'BENCH FAIL.*248-byte lines at LINES_PER_TILE 8, a hold lost at 256 words, hold: 4000 ns hold loses' \
	  $(RELEASE_DIR)/absorption_lines.log
	grep 'BENCH FAIL.*sent right before a frame end that found its receiver full' $(RELEASE_DIR)/directed.log

# The sustained checks must fail on 1,280-byte lines, which the window cannot carry at 17.6 Gbps.
workload-unsupported: $(BENCH_BUILD)/obj/Vvsb_tb $(BENCH_DATA)
	@mkdir -p $(BENCH_BUILD)/logs
	$(BENCH_BUILD)/obj/Vvsb_tb +test=workload +seed=1 +ring_phase_ns=2.7 +sustained_kind=12 +period_ns=0.9412 \
	  > $(BENCH_BUILD)/logs/workload_unsupported.log 2>&1 || true
	grep 'BENCH FAIL.*worst supported lines' $(BENCH_BUILD)/logs/workload_unsupported.log

# The first room-loss round, which +test=directed runs without probes too, must fail on a copy
# of the RTL in which stream 1 clears the mark of the line's own tag, rather than the tag eight
# lines back, when it takes a line start. Line C then counts twice in DROPPED_LINES[1].
ROOM_MUTANT_DIR := $(BENCH_BUILD)/room_mutant

room-mark-mutant: $(BENCH_DATA)
	rm -rf $(ROOM_MUTANT_DIR)
	mkdir -p $(ROOM_MUTANT_DIR)
	cp -r rtl $(ROOM_MUTANT_DIR)/rtl
	sed -i "s/room_mask\[ent_data\[64\*n + 47 +: 4\] ^ 4'd8\]/room_mask[{ent_data[64*n + 50] ^ (n == 1), ent_data[64*n + 47 +: 3]} ^ 4'd8]/" \
	  $(ROOM_MUTANT_DIR)/rtl/vsb_pool.sv
	grep -q 'ent_data\[64\*n + 50\] ^ (n == 1)' $(ROOM_MUTANT_DIR)/rtl/vsb_pool.sv
	python3 -c "import json; d = json.load(open('design.json')); d['files'] = ['$(ROOM_MUTANT_DIR)/' + f for f in d['files']]; json.dump(d, open('$(ROOM_MUTANT_DIR)/design.json', 'w'), indent=2)"
	$(MAKE) BENCH_BUILD=$(ROOM_MUTANT_DIR)/build BENCH_JSON=$(ROOM_MUTANT_DIR)/design.json bench-build
	$(ROOM_MUTANT_DIR)/build/obj/Vvsb_tb +test=directed +seed=11 +ring_phase_ns=5.5 +period_ns=0.9412 \
	  > $(ROOM_MUTANT_DIR)/directed.log 2>&1 || true
	grep 'BENCH FAIL.*DROPPED_LINES\[1\] after round 0' $(ROOM_MUTANT_DIR)/directed.log

# The case room_loss_then_reset of +test=shared must fail on sign-off's mutant 30 of the current
# RTL, in which stream 1 clears the room mark of the line's own tag, rather than the tag eight lines
# on, when it takes a line start. The copy is the mutation room_clear of formal/mutate.py under the
# module's own name, and the run must show the reset cutting the line before its count is judged.
ROOM_CLEAR_DIR := $(BENCH_BUILD)/room_clear_mutant

room-clear-mutant: $(BENCH_DATA)
	rm -rf $(ROOM_CLEAR_DIR)
	mkdir -p $(ROOM_CLEAR_DIR)
	cp -r rtl $(ROOM_CLEAR_DIR)/rtl
	python3 formal/mutate.py room_clear --out $(ROOM_CLEAR_DIR)/rtl/vsb_pool.sv
	sed -i 's/^module vsb_pool_mutant /module vsb_pool /' $(ROOM_CLEAR_DIR)/rtl/vsb_pool.sv
	grep -q '^module vsb_pool #' $(ROOM_CLEAR_DIR)/rtl/vsb_pool.sv
	grep -q "(n == 1 ? 4'd0 : 4'd8)" $(ROOM_CLEAR_DIR)/rtl/vsb_pool.sv
	python3 -c "import json; d = json.load(open('design.json')); d['files'] = ['$(ROOM_CLEAR_DIR)/' + f for f in d['files']]; json.dump(d, open('$(ROOM_CLEAR_DIR)/design.json', 'w'), indent=2)"
	$(MAKE) BENCH_BUILD=$(ROOM_CLEAR_DIR)/build BENCH_JSON=$(ROOM_CLEAR_DIR)/design.json BENCH_EXTRA=$(PROBES) \
	  BENCH_VFLAGS="-CFLAGS -O0" bench-build
	$(ROOM_CLEAR_DIR)/build/obj/Vvsb_tb +test=shared +shared_case=room_loss_then_reset +seed=14 +ring_phase_ns=3.9 \
	  +period_ns=0.9412 +no_design_asserts > $(ROOM_CLEAR_DIR)/shared.log 2>&1 || true
	grep -q 'probes bound' $(ROOM_CLEAR_DIR)/shared.log
	grep 'rst_qtr_n cut line C' $(ROOM_CLEAR_DIR)/shared.log
	grep 'BENCH FAIL.*DROPPED_LINES\[1\] reads' $(ROOM_CLEAR_DIR)/shared.log

# The write timing case of +test=ring must fail on a copy of the RTL in which the output of the
# ring's update flop is inverted for every reader, its own hold path included. The update flag
# then toggles in every idle clk_ring cycle, and a receiver can take a new STREAM_ENABLE within
# 2 clk_qtr cycles of the write.
RING_MUTANT_DIR := build/bench_ring/update_mutant

ring-update-mutant: $(BENCH_DATA)
	rm -rf $(RING_MUTANT_DIR)
	mkdir -p $(RING_MUTANT_DIR)
	cp -r rtl $(RING_MUTANT_DIR)/rtl
	sed -i -e "s/^  logic       update;$$/  logic       update;\n  logic       update_flop;\n\n  assign update = !update_flop;/" \
	  -e "s/^      update <= 1'b0;$$/      update_flop <= 1'b0;/" \
	  -e "s/^      update <= !update;$$/      update_flop <= !update;\n    end else begin\n      update_flop <= update;/" \
	  $(RING_MUTANT_DIR)/rtl/vsb_ring.sv
	[ "$$(grep -c -e 'assign update = !update_flop;' -e 'update_flop <= 1.b0;' -e 'update_flop <= !update;' -e 'update_flop <= update;' \
	  $(RING_MUTANT_DIR)/rtl/vsb_ring.sv)" = 4 ]
	! grep -q '^ *update <=' $(RING_MUTANT_DIR)/rtl/vsb_ring.sv
	python3 -c "import json; d = json.load(open('design.json')); d['files'] = ['$(RING_MUTANT_DIR)/' + f for f in d['files']]; json.dump(d, open('$(RING_MUTANT_DIR)/design.json', 'w'), indent=2)"
	$(MAKE) BENCH_BUILD=$(RING_MUTANT_DIR)/build BENCH_JSON=$(RING_MUTANT_DIR)/design.json bench-build
	$(RING_MUTANT_DIR)/build/obj/Vvsb_tb +test=ring +seed=10 +ring_phase_ns=9.7 +period_ns=0.9412 \
	  > $(RING_MUTANT_DIR)/ring.log 2>&1 || true
	grep 'BENCH FAIL.*STREAM_ENABLE write of' $(RING_MUTANT_DIR)/ring.log

# The first case of +test=shared must fail on two copies of the RTL: one in which a dropped line
# leaves the write point where the line stopped, and one in which the read engine also returns
# the segment that a tile ends in, which then still holds the stream's next write word. The
# pool's own assertions are switched off, so that the bench's checks decide. The copies are
# compiled without optimization to keep the target short.
SHARED_MUTANT_DIR := $(BENCH_BUILD)/shared_mutants

shared-drop-mutants: $(BENCH_DATA)
	rm -rf $(SHARED_MUTANT_DIR)
	for fault in rewind tile_end; do \
	  mkdir -p $(SHARED_MUTANT_DIR)/$$fault && cp -r rtl $(SHARED_MUTANT_DIR)/$$fault/rtl || exit 1; \
	  python3 -c "import json, sys; d = json.load(open('design.json')); d['files'] = [sys.argv[1] + '/' + f for f in d['files']]; json.dump(d, open(sys.argv[1] + '/design.json', 'w'), indent=2)" \
	    $(SHARED_MUTANT_DIR)/$$fault || exit 1; \
	done
	sed -i "s/assign rewind = .*;/assign rewind = 1'b0;/" $(SHARED_MUTANT_DIR)/rewind/rtl/vsb_pool.sv
	grep -q "assign rewind = 1'b0;" $(SHARED_MUTANT_DIR)/rewind/rtl/vsb_pool.sv
	sed -i "s/assign read_last = read_offset == 5'd31;/assign read_last = read_offset == 5'd31 || (words_left == 11'd1 \&\& lines_left == 4'd1);/" \
	  $(SHARED_MUTANT_DIR)/tile_end/rtl/vsb_pool.sv
	grep -q "assign read_last = read_offset == 5'd31 || (words_left" $(SHARED_MUTANT_DIR)/tile_end/rtl/vsb_pool.sv
	for fault in rewind tile_end; do \
	  $(MAKE) BENCH_BUILD=$(SHARED_MUTANT_DIR)/$$fault/build BENCH_JSON=$(SHARED_MUTANT_DIR)/$$fault/design.json \
	    BENCH_EXTRA=$(PROBES) BENCH_VFLAGS="-CFLAGS -O0" bench-build || exit 1; \
	  $(SHARED_MUTANT_DIR)/$$fault/build/obj/Vvsb_tb +test=shared +seed=14 +ring_phase_ns=3.9 +period_ns=0.9412 \
	    +no_design_asserts > $(SHARED_MUTANT_DIR)/$$fault/shared.log 2>&1 || true; \
	  grep -m 3 'BENCH FAIL.*\(line after the bad one\|after the line dropped for a bad CRC\)' \
	    $(SHARED_MUTANT_DIR)/$$fault/shared.log || exit 1; \
	done

# The 247-byte runs of +test=shared (case word_boundaries_247) must fail on two copies of the RTL:
# one in which the pool starts each line at the word after the next one, and one in which the
# receiver keeps the bytes of a line's last word in front of the next line's first byte. The
# second fault shows only behind a line that ends inside a word, which no 248-byte line does.
WORD_MUTANT_DIR := $(BENCH_BUILD)/word_mutants

word-boundary-mutants: $(BENCH_DATA)
	rm -rf $(WORD_MUTANT_DIR)
	for fault in skip_word carry_bytes; do \
	  mkdir -p $(WORD_MUTANT_DIR)/$$fault && cp -r rtl $(WORD_MUTANT_DIR)/$$fault/rtl || exit 1; \
	  python3 -c "import json, sys; d = json.load(open('design.json')); d['files'] = [sys.argv[1] + '/' + f for f in d['files']]; json.dump(d, open(sys.argv[1] + '/design.json', 'w'), indent=2)" \
	    $(WORD_MUTANT_DIR)/$$fault || exit 1; \
	done
	sed -i -E -e "s/^( *)keep_words <= seg_words;$$/&\n\1seg_words <= seg_words + 6'd1;/" \
	  -e "/Segment and bank of the next word/,/end else if \(xbar_grant\[n\]\) begin/ s/end else if \(xbar_grant\[n\]\) begin/end else if (xbar_grant[n] || (list_grant[n] \&\& list_op[n] == OP_LINK)) begin/" \
	  $(WORD_MUTANT_DIR)/skip_word/rtl/vsb_pool.sv
	grep -A1 'keep_words <= seg_words;' $(WORD_MUTANT_DIR)/skip_word/rtl/vsb_pool.sv | grep -q "seg_words <= seg_words + 6'd1;"
	grep -q 'end else if (xbar_grant\[n\] || (list_grant\[n\] && list_op\[n\] == OP_LINK)) begin' \
	  $(WORD_MUTANT_DIR)/skip_word/rtl/vsb_pool.sv
	sed -i -e "/^      staging <= 56'd0;$$/d" -e "/^      staging_count <= 3'd0;$$/d" $(WORD_MUTANT_DIR)/carry_bytes/rtl/vsb_csi_rx.sv
	! grep -q -e "staging <= 56'd0;" -e "staging_count <= 3'd0;" $(WORD_MUTANT_DIR)/carry_bytes/rtl/vsb_csi_rx.sv
	for fault in skip_word carry_bytes; do \
	  $(MAKE) BENCH_BUILD=$(WORD_MUTANT_DIR)/$$fault/build BENCH_JSON=$(WORD_MUTANT_DIR)/$$fault/design.json \
	    BENCH_EXTRA=$(PROBES) BENCH_VFLAGS="-CFLAGS -O0" bench-build || exit 1; \
	  $(WORD_MUTANT_DIR)/$$fault/build/obj/Vvsb_tb +test=shared +shared_case=word_boundaries_247 +seed=14 \
	    +ring_phase_ns=3.9 +period_ns=0.9412 +no_design_asserts > $(WORD_MUTANT_DIR)/$$fault/shared.log 2>&1 || true; \
	  grep -q 'probes bound' $(WORD_MUTANT_DIR)/$$fault/shared.log || exit 1; \
	  grep -m 3 'BENCH FAIL at' $(WORD_MUTANT_DIR)/$$fault/shared.log || exit 1; \
	done

# The sweep of line headers behind a waiting frame end in +test=directed must fail on two copies of
# the receiver: one in which a header that meets the waiting frame end with one free entry takes its
# line start, and one in which a frame end that finds the queue full never waits (release 1.4).
# The first fault shows only when a header lands in the cycle in which the frame end leaves. The
# design's own assertions are switched off, so that the bench's checks decide.
FRAME_END_DIR := $(BENCH_BUILD)/frame_end_mutants

frame-end-mutants: $(BENCH_DATA)
	rm -rf $(FRAME_END_DIR)
	for fault in room_one no_wait; do \
	  mkdir -p $(FRAME_END_DIR)/$$fault && cp -r rtl $(FRAME_END_DIR)/$$fault/rtl || exit 1; \
	  python3 -c "import json, sys; d = json.load(open('design.json')); d['files'] = [sys.argv[1] + '/' + f for f in d['files']]; json.dump(d, open(sys.argv[1] + '/design.json', 'w'), indent=2)" \
	    $(FRAME_END_DIR)/$$fault || exit 1; \
	done
	sed -i "s/room_after_end >= (end_waiting ? 4'd3 : 4'd2)/room_after_end >= (end_waiting ? 4'd1 : 4'd2)/" \
	  $(FRAME_END_DIR)/room_one/rtl/vsb_csi_rx.sv
	grep -q "room_after_end >= (end_waiting ? 4'd1 : 4'd2)" $(FRAME_END_DIR)/room_one/rtl/vsb_csi_rx.sv
	sed -i "s/end_waiting <= frame_end_due \&\& !send_frame_end;/end_waiting <= 1'b0;/" $(FRAME_END_DIR)/no_wait/rtl/vsb_csi_rx.sv
	[ "$$(grep -c "end_waiting <= 1'b0;" $(FRAME_END_DIR)/no_wait/rtl/vsb_csi_rx.sv)" = 2 ]
	for fault in room_one no_wait; do \
	  $(MAKE) BENCH_BUILD=$(FRAME_END_DIR)/$$fault/build BENCH_JSON=$(FRAME_END_DIR)/$$fault/design.json \
	    BENCH_VFLAGS="-CFLAGS -O0" bench-build || exit 1; \
	  $(FRAME_END_DIR)/$$fault/build/obj/Vvsb_tb +test=directed +seed=11 +ring_phase_ns=5.5 +period_ns=0.9412 \
	    +no_design_asserts > $(FRAME_END_DIR)/$$fault/directed.log 2>&1 || true; \
	  sed -n '/line headers behind a waiting frame end/,$$p' $(FRAME_END_DIR)/$$fault/directed.log \
	    | grep -m 3 'BENCH FAIL' || exit 1; \
	done
