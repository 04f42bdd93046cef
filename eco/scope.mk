# Revision 1 scope: registers whose next state the patch changes

SCOPE_DIR := $(REV1_DIR)/scope
SCOPE_EXPECTED := eco/scope_expected.txt
SCOPE_THREADS := 4
SCOPE_CLOCKS := clk ring_clk
SCOPE_LIBS = $(KIT_ECO_OUT)/sg13g2_stdcell_slow_1p08V_125C.lib $(SYNTHESIS_SRAM_LIBS)
SCOPE_COMPARE := python3 tools/compare_netlists.py --tool $(EQUIVALENCE_TOOL)

scope_run = python3 scripts/patch_scope.py --base $(1) --patched $(2) --output $(3) \
  --expected $(SCOPE_EXPECTED) --top $(SYNTHESIS_TOP) --threads $(SCOPE_THREADS) \
  $(foreach clock,$(SCOPE_CLOCKS),--clock $(clock)) $(foreach library,$(SCOPE_LIBS),--liberty $(library)) \
  --compare '$(SCOPE_COMPARE)'

.PHONY: rev1-scope rev1-scope-bad rev1-scope-bad-synthesis

# Compare the released and the patched synthesis register by register
rev1-scope: rev1-synthesis rev1-base-synthesis
	@$(call scope_run,$(REV1_BASE_SYNTHESIS_DIR)/$(SYNTHESIS_TOP).v,$(REV1_SYNTHESIS_DIR)/$(SYNTHESIS_TOP).v,$(SCOPE_DIR))

# Bad case: the patched RTL with one more edit elsewhere
# The scope must fail and name exactly the register of that edit.
SCOPE_BAD_DIR := build/rev1_scope_bad
SCOPE_BAD_SYNTHESIS_DIR := build/synth_rev1_scope_bad
SCOPE_BAD_RTL_FILES := $(patsubst $(REV1_DIR)/%,$(SCOPE_BAD_DIR)/%,$(REV1_RTL_FILES))
SCOPE_BAD_EXTRA := u_writer.stage2_mark

$(SCOPE_BAD_DIR)/rtl.done: $(REV1_DIR)/rtl.done eco/bad_scope_extra.patch
	@rm -rf $(SCOPE_BAD_DIR)/rtl && mkdir -p $(SCOPE_BAD_DIR)
	@cp -r $(REV1_DIR)/rtl $(SCOPE_BAD_DIR)/rtl
	@patch -p1 -d $(SCOPE_BAD_DIR) --fuzz=0 --no-backup-if-mismatch --reject-file=- < eco/bad_scope_extra.patch \
	  | tee $(SCOPE_BAD_DIR)/rtl_patch.log
	@if grep -q 'offset\|fuzz\|FAILED' $(SCOPE_BAD_DIR)/rtl_patch.log; then \
	  echo "rev1-scope-bad: eco/bad_scope_extra.patch does not apply exactly to the patched RTL"; exit 1; fi
	@touch $@

$(SCOPE_BAD_RTL_FILES): $(SCOPE_BAD_DIR)/rtl.done

rev1-scope-bad-synthesis: $(SCOPE_BAD_DIR)/rtl.done $(KIT_ECO_VIEWS)
	@$(MAKE) --no-print-directory synthesis $(REV1_SYNTHESIS_SETTINGS) SYNTHESIS_DIR=$(SCOPE_BAD_SYNTHESIS_DIR) \
	  SYNTHESIS_RTL='$(SCOPE_BAD_RTL_FILES)' TOOL_THREADS=$(SCOPE_THREADS)

rev1-scope-bad: rev1-scope-bad-synthesis rev1-base-synthesis
	@status=0; $(call scope_run,$(REV1_BASE_SYNTHESIS_DIR)/$(SYNTHESIS_TOP).v,$(SCOPE_BAD_SYNTHESIS_DIR)/$(SYNTHESIS_TOP).v,$(SCOPE_DIR)_bad) \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then echo "rev1-scope-bad: the scope job ended with $$status, not with a failure"; exit 1; fi; \
	named=$$(sed -n 's/^unexpected  *//p' $(SCOPE_DIR)_bad/registers.txt | awk '{print $$1}' | sort | xargs); \
	if [ "$$named" != "$(SCOPE_BAD_EXTRA)" ]; then \
	  echo "rev1-scope-bad: the job named '$$named' as unexpected, not $(SCOPE_BAD_EXTRA)"; exit 1; fi; \
	echo "rev1-scope-bad: the scope job failed and named $(SCOPE_BAD_EXTRA), as it must"
