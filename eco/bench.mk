# Revision 1 testbenches in the simulator

REV1_BENCH_DIR := build/rev1_bench
REV1_BENCH_PERIODS ?= 8.333 7.5 8.0
# The added runs, and the released entry whose register checks the test patch changes
REV1_BENCH_ENTRIES ?= $(REV1_EXTENDED_RUN),$(REV1_BENCH_TESTS) +test=registers,counter_carry
REV1_BENCH_RTL := $(foreach file,$(DESIGN_RTL),$(if $(filter $(REV1_DIR)/$(file),$(REV1_PATCHED_RTL)),$(REV1_DIR)/$(file),$(file)))
REV1_BENCH_JOBS ?= 3
REV1_BENCH_THREADS ?= 4

# Messages that each bad case must print
REV1_UNPATCHED_REVISION := BENCH FAIL the read of REVISION with data ffffffff came back with ack 1 error 1
REV1_UNPATCHED_CLEAR := BENCH FAIL the clearing write of BAD_WORDS was answered with error
REV1_UNPATCHED_REGISTERS := BENCH FAIL read of 02 answered with error
REV1_DROPS_EVENT_REGS := REGS BENCH FAIL event in the served cycle: the read of BAD_WORDS served in cycle [0-9]* answered error 0 data 00000000, expected error 0 data 00000001
REV1_DROPS_EVENT_TOP := BENCH FAIL BAD_WORDS reads [0-9a-f]*, expected
REV1_KEEPS_CARRY_REGS := REGS BENCH FAIL carry into the upper half: the read of BAD_WORDS served in cycle [0-9]* answered error 0 data 00010000, expected error 0 data 00000000

.PHONY: rev1-regs-bench rev1-bench rev1-bench-bad rev1-bench-bad-unpatched rev1-bench-bad-drops-event \
  rev1-bench-bad-keeps-carry

# Run the unit bench of the patched register block
rev1-regs-bench: $(REV1_DIR)/rtl.done
	@mkdir -p $(REV1_BENCH_DIR)/regs
	@printf '%s\n' eco/kb_regs_tb.sv $(REV1_DIR)/rtl/kb_regs.sv > $(REV1_BENCH_DIR)/regs/files.f
	@log=$(REV1_BENCH_DIR)/regs/run.log; start=$$SECONDS; \
	$(call simulate,$(REV1_BENCH_DIR)/regs/files.f,kb_regs_tb,$$log) && grep -q '^REGS BENCH PASS' $$log \
	  || { echo "rev1-regs-bench: failed, see $$log"; exit 1; }; \
	echo "rev1-regs-bench: passed, $$(( SECONDS - start )) s"

# Run entries at several periods, REV1_BENCH_JOBS at a time; every run must
# end in BENCH PASS
# $(1) folder, $(2) RTL files, $(3) entries, $(4) periods
rev1_bench_runs = rm -rf $(1) && mkdir -p $(1) \
	&& printf '%s\n' $(REV1_DIR)/tb/kb_tb.sv $(2) $(SRAM_MODELS) $(CELL_MODELS) > $(1)/files.f \
	&& start=$$SECONDS; \
	run_one() { \
	  local log=$$1 label=$$2 begin=$$SECONDS; shift 2; \
	  $(call simulate_quiet,$(1)/files.f,kb_tb,$$log,$$*); \
	  local status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "rev1-bench: $$label passed, $$(( SECONDS - begin )) s"; \
	  else \
	    echo "rev1-bench: $$label FAILED, $$(( SECONDS - begin )) s: $$(grep -m1 'BENCH FAIL' $$log || tail -n 1 $$log)"; \
	    touch $$log.miss; \
	  fi; \
	}; \
	for period in $(4); do \
	  mkdir -p $(1)/$$period; \
	  for entry in $(3); do \
	    args="$${entry//%/ }"; \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    while [ $$(jobs -rp | wc -l) -ge $(REV1_BENCH_JOBS) ]; do sleep 1; done; \
	    echo "rev1-bench: starting $$name at $$period ns"; \
	    run_one $(1)/$$period/$$name.log "$$name at $$period ns" $$args +period_ns=$$period & \
	  done; \
	done; \
	wait; \
	runs=$$(ls $(1)/*/*.log | wc -l); misses=$$(ls $(1)/*/*.miss 2>/dev/null | wc -l); \
	echo "rev1-bench: $$runs runs, $$misses missed, $$(( SECONDS - start )) s, logs in $(1)"; \
	test $$runs -eq $$(( $(words $(3)) * $(words $(4)) )) && test $$misses -eq 0

# Run the patched bench's added runs on the patched RTL
rev1-bench: SIMULATOR_THREADS = $(REV1_BENCH_THREADS)
rev1-bench: $(REV1_DIR)/rtl.done $(REV1_DIR)/tb.done
	@$(call rev1_bench_runs,$(REV1_BENCH_DIR)/runs,$(REV1_BENCH_RTL),$(REV1_BENCH_ENTRIES),$(REV1_BENCH_PERIODS))

# Run one bench that must fail and print a message that matches a pattern
# $(1) file list, $(2) top, $(3) log, $(4) plusargs, $(5) pattern, $(6) label
rev1_must_fail = begin=$$SECONDS; \
	if $(call simulate_quiet,$(1),$(2),$(3),$(4)); then status=0; else status=$$?; fi; \
	if [ $$status -ne 0 ] && grep -q '$(5)' $(3); then \
	  echo "$(6) failed as it must, $$(( SECONDS - begin )) s: $$(grep -m1 '$(5)' $(3))"; \
	else \
	  echo "$(6) did not fail with '$(5)': $$(grep -m1 'BENCH FAIL' $(3) || tail -n 1 $(3))"; exit 1; \
	fi

# Copy the patched RTL to $(1) and apply a bad patch to it, exactly
# $(1) folder, $(2) patch
rev1_bad_copy = rm -rf $(1) && mkdir -p $(1) && cp -r $(REV1_DIR)/rtl $(1)/ \
	&& patch -p1 -d $(1) --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(2) > $(1)/patch.log \
	&& ! grep -q 'offset\|fuzz\|FAILED' $(1)/patch.log \
	|| { echo "rev1-bench-bad: $(2) does not apply exactly to the patched RTL"; exit 1; }

# The patched bench on the released RTL, which has no REVISION and refuses
# clearing writes
rev1-bench-bad-unpatched: SIMULATOR_THREADS = $(REV1_BENCH_THREADS)
rev1-bench-bad-unpatched: $(REV1_DIR)/tb.done
	@rm -rf $(REV1_BENCH_DIR)/unpatched && mkdir -p $(REV1_BENCH_DIR)/unpatched
	@printf '%s\n' $(REV1_DIR)/tb/kb_tb.sv $(DESIGN_RTL) $(SRAM_MODELS) $(CELL_MODELS) > $(REV1_BENCH_DIR)/unpatched/files.f
	@$(call rev1_must_fail,$(REV1_BENCH_DIR)/unpatched/files.f,kb_tb,$(REV1_BENCH_DIR)/unpatched/revision.log,+test=revision,$(REV1_UNPATCHED_REVISION),rev1-bench-bad-unpatched: test=revision)
	@$(call rev1_must_fail,$(REV1_BENCH_DIR)/unpatched/files.f,kb_tb,$(REV1_BENCH_DIR)/unpatched/clear_words.log,+test=clear_words,$(REV1_UNPATCHED_CLEAR),rev1-bench-bad-unpatched: test=clear_words)
	@$(call rev1_must_fail,$(REV1_BENCH_DIR)/unpatched/files.f,kb_tb,$(REV1_BENCH_DIR)/unpatched/registers.log,+test=registers,$(REV1_UNPATCHED_REGISTERS),rev1-bench-bad-unpatched: test=registers)

# A clear that drops the event of its served cycle: the unit bench and the
# top-level run with a dropped word in every cycle
rev1-bench-bad-drops-event: SIMULATOR_THREADS = $(REV1_BENCH_THREADS)
rev1-bench-bad-drops-event: $(REV1_DIR)/rtl.done $(REV1_DIR)/tb.done eco/bad_clear_drops_event.patch
	@$(call rev1_bad_copy,$(REV1_BENCH_DIR)/drops_event,eco/bad_clear_drops_event.patch)
	@printf '%s\n' eco/kb_regs_tb.sv $(REV1_BENCH_DIR)/drops_event/rtl/kb_regs.sv > $(REV1_BENCH_DIR)/drops_event/regs.f
	@printf '%s\n' $(REV1_DIR)/tb/kb_tb.sv $(patsubst $(REV1_DIR)/rtl/%,$(REV1_BENCH_DIR)/drops_event/rtl/%,$(patsubst rtl/%,$(REV1_DIR)/rtl/%,$(REV1_BENCH_RTL))) \
	  $(SRAM_MODELS) $(CELL_MODELS) > $(REV1_BENCH_DIR)/drops_event/top.f
	@$(call rev1_must_fail,$(REV1_BENCH_DIR)/drops_event/regs.f,kb_regs_tb,$(REV1_BENCH_DIR)/drops_event/regs.log,,$(REV1_DROPS_EVENT_REGS),rev1-bench-bad-drops-event: unit bench)
	@$(call rev1_must_fail,$(REV1_BENCH_DIR)/drops_event/top.f,kb_tb,$(REV1_BENCH_DIR)/drops_event/clear_words.log,+test=clear_words,$(REV1_DROPS_EVENT_TOP),rev1-bench-bad-drops-event: test=clear_words)

# A clear that keeps a pending carry into the upper half: the unit bench,
# because no port can place a clear on the carry's cycle
rev1-bench-bad-keeps-carry: $(REV1_DIR)/rtl.done eco/bad_clear_keeps_carry.patch
	@$(call rev1_bad_copy,$(REV1_BENCH_DIR)/keeps_carry,eco/bad_clear_keeps_carry.patch)
	@printf '%s\n' eco/kb_regs_tb.sv $(REV1_BENCH_DIR)/keeps_carry/rtl/kb_regs.sv > $(REV1_BENCH_DIR)/keeps_carry/regs.f
	@$(call rev1_must_fail,$(REV1_BENCH_DIR)/keeps_carry/regs.f,kb_regs_tb,$(REV1_BENCH_DIR)/keeps_carry/regs.log,,$(REV1_KEEPS_CARRY_REGS),rev1-bench-bad-keeps-carry: unit bench)

# Every bad case, each run even when one before it fails
rev1-bench-bad:
	@failed=""; \
	for target in rev1-bench-bad-unpatched rev1-bench-bad-drops-event rev1-bench-bad-keeps-carry; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "rev1-bench-bad: not seen failing as they must:$$failed"; exit 1; fi; \
	echo "rev1-bench-bad: every bad case failed as it must"
