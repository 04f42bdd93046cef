# Revision 1: the patched sources and their synthesis

REV1_DIR := build/rev1
REV1_RTL_FILES := $(patsubst rtl/%,$(REV1_DIR)/rtl/%,$(filter rtl/%,$(SYNTHESIS_RTL)))
REV1_PATCHED_RTL := $(REV1_DIR)/rtl/kb_regs.sv $(REV1_DIR)/rtl/kb_ring_node.sv
# Sources that the patches change, and the bench runs that the test patch adds
# (a % stands for a space within one run)
REV1_SOURCES := rtl/kb_regs.sv rtl/kb_ring_node.sv tb/kb_tb.sv
REV1_BENCH_RUNS := +test=revision,clear_words,clear_lines,clear_traffic,clear_refused

.PHONY: rev1-sources rev1-synthesis rev1-base-synthesis

rev1-sources: $(REV1_DIR)/rtl.done $(REV1_DIR)/tb.done

# Copy the released RTL and apply the patch
# The patch must apply exactly, without fuzz or offset, to the released text.
$(REV1_DIR)/rtl.done: $(filter rtl/%,$(SYNTHESIS_RTL)) eco/rtl.patch
	@rm -rf $(REV1_DIR)/rtl && mkdir -p $(REV1_DIR)/rtl
	@cp $(filter rtl/%,$(SYNTHESIS_RTL)) $(REV1_DIR)/rtl/
	@patch -p1 -d $(REV1_DIR) --fuzz=0 --no-backup-if-mismatch --reject-file=- < eco/rtl.patch \
	  | tee $(REV1_DIR)/rtl_patch.log
	@if grep -q 'offset\|fuzz\|FAILED' $(REV1_DIR)/rtl_patch.log; then \
	  echo "rev1: eco/rtl.patch does not apply exactly to rtl/"; exit 1; fi
	@touch $@

$(REV1_RTL_FILES): $(REV1_DIR)/rtl.done

# Copy the released testbench and apply the test patch
$(REV1_DIR)/tb.done: tb/kb_tb.sv eco/tb.patch
	@rm -rf $(REV1_DIR)/tb && mkdir -p $(REV1_DIR)/tb
	@cp tb/kb_tb.sv $(REV1_DIR)/tb/
	@patch -p1 -d $(REV1_DIR) --fuzz=0 --no-backup-if-mismatch --reject-file=- < eco/tb.patch \
	  | tee $(REV1_DIR)/tb_patch.log
	@if grep -q 'offset\|fuzz\|FAILED' $(REV1_DIR)/tb_patch.log; then \
	  echo "rev1: eco/tb.patch does not apply exactly to tb/"; exit 1; fi
	@touch $@

$(REV1_DIR)/tb/kb_tb.sv: $(REV1_DIR)/tb.done

# Synthesize the patched RTL on the kit update's views
# The released RTL is synthesized beside it with the same views and settings,
# so that the two netlists can be compared register by register.
REV1_SYNTHESIS_DIR := build/synth_rev1
REV1_BASE_SYNTHESIS_DIR := build/synth_rev1_base
REV1_SYNTHESIS_SETTINGS = GRADE=120 SYNTHESIS_AIM_NS=8.0 \
  SYNTHESIS_VIEWS='$(KIT_ECO_OUT)/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_ECO_OUT)/sg13g2_tech.lef $(KIT_ECO_OUT)/banned_cells.txt' \
  SYNTHESIS_CELL_LIB=$(abspath $(KIT_ECO_OUT)/sg13g2_stdcell_slow_1p08V_125C.lib) \
  SYNTHESIS_TECH_LEF=$(abspath $(KIT_ECO_OUT)/sg13g2_tech.lef) \
  SYNTHESIS_BANNED_FILE=$(abspath $(KIT_ECO_OUT)/banned_cells.txt)

rev1-synthesis: $(REV1_DIR)/rtl.done $(KIT_ECO_VIEWS)
	@$(MAKE) --no-print-directory synthesis $(REV1_SYNTHESIS_SETTINGS) SYNTHESIS_DIR=$(REV1_SYNTHESIS_DIR) \
	  SYNTHESIS_RTL='$(REV1_RTL_FILES)'

rev1-base-synthesis: $(KIT_ECO_VIEWS)
	@$(MAKE) --no-print-directory synthesis $(REV1_SYNTHESIS_SETTINGS) SYNTHESIS_DIR=$(REV1_BASE_SYNTHESIS_DIR)
