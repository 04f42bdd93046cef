# Stress testbench runs in the simulator

STRESS_BENCH := tb/kb_stress_tb.sv
STRESS_RUNS := layered_pair layered_next layered_two ring_reset_core_held reset_phase
STRESS_PERIODS ?= 8.333 7.5 8.0
# One run with one simulation thread keeps three to four processor threads
# busy while the simulator builds it, so the runs go one at a time
STRESS_JOBS ?= 1
STRESS_DIR := build/stress
# One configuration a call of stress-config: 128, 320 or rev1
STRESS_CONFIG ?= 128
STRESS_RTL = $(if $(filter rev1,$(STRESS_CONFIG)),$(REV1_BENCH_RTL),$(DESIGN_RTL))

.PHONY: bench-stress stress-config bench-stress-bad

# Run one test and print a line with its outcome and time.
# With no pattern the run must end in STRESS BENCH PASS; with one it must
# fail and print STRESS BENCH FAIL, the test's name and the pattern.
# $(1) file list, $(2) log, $(3) label, $(4) test, $(5) period, $(6) pattern
stress_one = ( begin=$$SECONDS; \
	  $(call simulate_quiet,$(1),kb_stress_tb,$(2),+test=$(4) +period_ns=$(5)); status=$$?; \
	  took="$$(( SECONDS - begin )) s"; \
	  if [ -z '$(6)' ] && [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "STRESS BENCH PASS" ] \
	      && ! grep -q 'STRESS BENCH FAIL' $(2); then \
	    echo "$(3): $(4) at $(5) ns passed, $$took, $$(grep '^FIGURE' $(2) | cut -d' ' -f2- | paste -sd' ')"; \
	  elif [ -n '$(6)' ] && [ $$status -ne 0 ] && grep -q 'STRESS BENCH FAIL $(4): $(6)' $(2); then \
	    echo "$(3): $(4) at $(5) ns failed as it must, $$took: $$(grep -m1 'STRESS BENCH FAIL $(4): $(6)' $(2))"; \
	  else \
	    echo "$(3): $(4) at $(5) ns did not end as it must, $$took: $$(grep -m1 'STRESS BENCH FAIL' $(2) || tail -n 1 $(2))"; \
	    touch $(2).miss; \
	  fi )

# Wait for a free job
stress_slot = while [ $$(jobs -rp | wc -l) -ge $(STRESS_JOBS) ]; do sleep 1; done

# Count the logs and the misses of a folder after every job has ended
# $(1) folder, $(2) label, $(3) runs expected
stress_summary = wait; \
	runs=$$(ls $(1)/*.log 2>/dev/null | wc -l); misses=$$(ls $(1)/*.miss 2>/dev/null | wc -l); \
	echo "$(2): $$runs runs, $$misses missed, logs in $(1)"; \
	test $$runs -eq $(3) && test $$misses -eq 0

# Every test at every period on one configuration
stress-config: SIMULATOR_THREADS = 1
stress-config:
	@rm -rf $(STRESS_DIR)/$(STRESS_CONFIG) && mkdir -p $(STRESS_DIR)/$(STRESS_CONFIG)
	@printf '%s\n' $(STRESS_BENCH) $(STRESS_RTL) $(SRAM_MODELS) $(CELL_MODELS) > $(STRESS_DIR)/$(STRESS_CONFIG)/files.f
	@for period in $(STRESS_PERIODS); do \
	  for run in $(STRESS_RUNS); do \
	    $(stress_slot); \
	    $(call stress_one,$(STRESS_DIR)/$(STRESS_CONFIG)/files.f,$(STRESS_DIR)/$(STRESS_CONFIG)/$$run-$$period.log,bench-stress $(STRESS_CONFIG),$$run,$$period,) & \
	  done; \
	done; \
	$(call stress_summary,$(STRESS_DIR)/$(STRESS_CONFIG),bench-stress $(STRESS_CONFIG),$(words $(foreach period,$(STRESS_PERIODS),$(STRESS_RUNS))))

# The 128-level RTL, the 320-level RTL and revision 1's patched RTL
bench-stress: $(REV1_DIR)/rtl.done
	@start=$$SECONDS; failed=""; \
	$(MAKE) --no-print-directory stress-config STRESS_CONFIG=128 SIMULATOR_DEFINES= || failed="$$failed 128"; \
	$(MAKE) --no-print-directory stress-config STRESS_CONFIG=320 SIMULATOR_DEFINES=KB_FILL_LEVELS=320 || failed="$$failed 320"; \
	$(MAKE) --no-print-directory stress-config STRESS_CONFIG=rev1 SIMULATOR_DEFINES= || failed="$$failed rev1"; \
	if [ -n "$$failed" ]; then echo "bench-stress: runs missed in$$failed, $$(( SECONDS - start )) s"; exit 1; fi; \
	echo "bench-stress: every run passed in the three configurations, $$(( SECONDS - start )) s"

# The RTL of release 1.4, commit 433288a, which each layered test and
# ring_reset_core_held must fail with its message. reset_phase passes there,
# because the released handshakes also fall with their reset pin.
STRESS_BAD_RUNS := layered_pair layered_next layered_two ring_reset_core_held
# The commit is named by its hash, since a clone need not carry the tags.
STRESS_BAD_REV := 433288afb4142f3a6981128a474e1bf905088cdd
STRESS_BAD_DIR := build/stress_bad
STRESS_BAD_PERIOD := 8.333
STRESS_BAD_layered_pair := three transparent levels: line [0-9]* took [0-9]* cycles after the line before
STRESS_BAD_layered_pair_two := two transparent levels: line [0-9]* took [0-9]* cycles after the line before
STRESS_BAD_layered_next := three transparent levels: line 1 took [0-9]* cycles after line 0 (n = 76)
STRESS_BAD_layered_next_two := two transparent levels: line 3 took [0-9]* cycles after line 2 (n = 100)
STRESS_BAD_layered_two := band 2 of 11: line 9 took [0-9]* cycles after line 8 (N = 132)
STRESS_BAD_layered_two_right := band 7 of 11: line 11 took [0-9]* cycles after line 10 (N = 132)
STRESS_BAD_ring_reset_core_held := RING_STATUS read 1 after the ring reset reads [0-9a-f]*
STRESS_BAD_ring_reset_core_held_in_place := the BG_COLOR read in served slot 1 after the ring reset

# A second message that the same log must hold
# $(1) test, $(2) pattern
stress_also = grep -q 'STRESS BENCH FAIL $(1): $(2)' $(STRESS_BAD_DIR)/$(1).log \
	&& echo "bench-stress-bad: $(1) also: $$(grep -m1 'STRESS BENCH FAIL $(1): $(2)' $(STRESS_BAD_DIR)/$(1).log)" \
	|| { echo "bench-stress-bad: $(1) did not print 'STRESS BENCH FAIL $(1): $(2)'"; touch $(STRESS_BAD_DIR)/$(1).log.miss; }

bench-stress-bad: SIMULATOR_THREADS = 1
bench-stress-bad:
	@rm -rf $(STRESS_BAD_DIR) && mkdir -p $(STRESS_BAD_DIR)/release
	@git cat-file -e $(STRESS_BAD_REV)^{commit} 2>/dev/null \
	  || { echo "bench-stress-bad: commit $(STRESS_BAD_REV) of release 1.4 is not in this clone"; exit 1; }
	@git archive $(STRESS_BAD_REV) rtl design.json | tar -x -C $(STRESS_BAD_DIR)/release
	@printf '%s\n' $(STRESS_BENCH) \
	  $$($(PYTHON) -c 'import json; print(" ".join("$(STRESS_BAD_DIR)/release/" + f for f in json.load(open("$(STRESS_BAD_DIR)/release/design.json"))["files"]))') \
	  $(SRAM_MODELS) $(CELL_MODELS) > $(STRESS_BAD_DIR)/files.f
	@echo "bench-stress-bad: the RTL of release 1.4 ($$(git rev-parse --short $(STRESS_BAD_REV))) in $(STRESS_BAD_DIR)/release"
	@start=$$SECONDS; \
	$(foreach run,$(STRESS_BAD_RUNS),$(stress_slot); \
	  $(call stress_one,$(STRESS_BAD_DIR)/files.f,$(STRESS_BAD_DIR)/$(run).log,bench-stress-bad,$(run),$(STRESS_BAD_PERIOD),$(STRESS_BAD_$(run))) &) \
	wait; \
	$(call stress_also,layered_pair,$(STRESS_BAD_layered_pair_two)); \
	$(call stress_also,layered_next,$(STRESS_BAD_layered_next_two)); \
	$(call stress_also,layered_two,$(STRESS_BAD_layered_two_right)); \
	$(call stress_also,ring_reset_core_held,$(STRESS_BAD_ring_reset_core_held_in_place)); \
	$(call stress_summary,$(STRESS_BAD_DIR),bench-stress-bad,$(words $(STRESS_BAD_RUNS))) \
	&& echo "bench-stress-bad: $(STRESS_BAD_RUNS) failed on the released RTL as they must, $$(( SECONDS - start )) s"
