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

.PHONY: rev1-scope

# Compare the released and the patched synthesis register by register
rev1-scope: rev1-synthesis rev1-base-synthesis
	@$(call scope_run,$(REV1_BASE_SYNTHESIS_DIR)/$(SYNTHESIS_TOP).v,$(REV1_SYNTHESIS_DIR)/$(SYNTHESIS_TOP).v,$(SCOPE_DIR))
