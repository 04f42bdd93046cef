# Revision 1: the patched sources and their synthesis

REV1_DIR := build/rev1
REV1_RTL_FILES := $(patsubst rtl/%,$(REV1_DIR)/rtl/%,$(filter rtl/%,$(SYNTHESIS_RTL)))
REV1_PATCHED_RTL := $(REV1_DIR)/rtl/kb_regs.sv $(REV1_DIR)/rtl/kb_ring_node.sv
# Sources that the patches change, and the tests that the test patch adds,
# run after those of one released run because sign-off takes at most 12 runs
REV1_SOURCES := rtl/kb_regs.sv rtl/kb_ring_node.sv tb/kb_tb.sv
REV1_EXTENDED_RUN := +test=edge_range
REV1_BENCH_TESTS := revision,clear_words,clear_lines,clear_traffic,clear_refused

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

# The ECO on the routed kit-update database
# It starts from make eco's database, whose final DEF must equal the one
# released with 1.5, and saves a database after each step in build/rev1.
REV1_START_SHA256 := f8dbacbb7768d0e0fb38764a7853afe99f880d5306ad5006fe5c10392ff88c50
REV1_SPARES_SCRIPT ?= flow/rev1_spares.tcl
REV1_THREADS ?= 4
REV1_ENV = REV1_DIR=$(abspath $(REV1_DIR)) ECO_LIB_DIR=$(abspath $(ECO_LIB_DIR)) \
  ECO_RCX_RULES=$(abspath $(ECO_RCX_RULES)) ECO_WIRE_RC_FILE=$(abspath $(ECO_WIRE_RC_FILE)) \
  ECO_TECH_LEF=$(abspath $(ECO_TECH_LEF)) BANNED_CELLS_FILE=$(abspath $(ECO_BANNED)) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) NUM_CORES=$(REV1_THREADS)

.PHONY: rev1 rev1-start

rev1: $(REV1_DIR)/final.odb $(REV1_DIR)/final.gds

rev1-start: $(ECO_DIR)/final.odb
	@echo "$(REV1_START_SHA256)  $(ECO_DIR)/final.def" | sha256sum --check --quiet \
	  || { echo "rev1: $(ECO_DIR)/final.def is not the kit-update database released with 1.3"; exit 1; }
	@echo "rev1: the start $(ECO_DIR)/final.def is the released kit-update database"

$(REV1_DIR)/4_hold.odb: $(ECO_DIR)/final.odb flow/rev1.tcl flow/rev1_setup.tcl $(REV1_SPARES_SCRIPT) \
    flow/figures.tcl flow/settings.tcl $(KIT_ECO_VIEWS) $(SDC_FILE) $(SHIFT_SDC_FILE)
	@$(MAKE) --no-print-directory rev1-start
	@mkdir -p $(REV1_DIR) && rm -f $(REV1_DIR)/hold_repair.txt
	@echo "== rev1"
	@start=$$(date +%s); \
	$(REV1_ENV) REV1_START_DB=$(abspath $(ECO_DIR)/final.odb) REV1_SPARES_SCRIPT=$(abspath $(REV1_SPARES_SCRIPT)) \
	$(PLACE_ROUTE_TOOL) -exit -no_splash -threads $(REV1_THREADS) flow/rev1.tcl 2>&1 | tee $(REV1_DIR)/rev1.log \
	  | awk '/^rev1: |^spares: |^stage |^Error/' || { tail -n 30 $(REV1_DIR)/rev1.log; exit 1; }; \
	test -s $(REV1_DIR)/hold_repair.txt || { echo "rev1: no hold repair table in $(REV1_DIR)"; exit 1; }; \
	echo "rev1 $$(( $$(date +%s) - start )) s" | tee -a $(REV1_DIR)/times.txt

# Fill, the router's own checks, extraction and the final views
$(REV1_DIR)/final.odb: $(REV1_DIR)/4_hold.odb flow/rev1_finish.tcl flow/rev1_setup.tcl
	@echo "== rev1 finish"
	@start=$$(date +%s); \
	$(REV1_ENV) REV1_INPUT_DB=$(abspath $(REV1_DIR)/4_hold.odb) \
	$(PLACE_ROUTE_TOOL) -exit -no_splash -threads $(REV1_THREADS) flow/rev1_finish.tcl 2>&1 | tee $(REV1_DIR)/finish.log \
	  | awk '/^rev1: |^stage |^Error/' || { tail -n 30 $(REV1_DIR)/finish.log; exit 1; }; \
	echo "rev1 finish $$(( $$(date +%s) - start )) s" | tee -a $(REV1_DIR)/times.txt

# Merge the kit's cell and SRAM layouts into the DEF
$(REV1_DIR)/final.gds: $(REV1_DIR)/final.odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(REV1_DIR)/final.def --top kangaroo_bre \
	  --map $(KIT_DIR)/libs.tech/klayout/tech/sg13g2.map \
	  --lef $(KIT_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
	  --lef $(KIT_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  $(foreach shape,$(SRAM_SHAPES),--lef $(KIT_DIR)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(shape)_c2_bm_bist.lef) \
	  --gds $(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  $(foreach shape,$(SRAM_SHAPES),--gds $(KIT_DIR)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_$(shape)_c2_bm_bist.gds) \
	  --output $@ 2>&1 | tee $(REV1_DIR)/gds.log

# Own checks of revision 1, run by make signoff after its sign-off
REV1_OWN_CHECKS := rev1-scope rev1-scope-bad rev1-regs-bench rev1-bench rev1-bench-bad \
  check-rev1-changes check-rev1-changes-bad check-spares check-spares-bad \
  check-layout-rev1 check-layout-rev1-bad check-scan-rev1 check-scan-rev1-bad \
  check-clocks-rev1 check-clocks-rev1-bad check-xprop-rev1 rev1-pin-order rev1-equivalence
.PHONY: check-rev1-changes check-rev1-changes-bad rev1-equivalence rev1-pin-order check-xprop-rev1

# The change budget: the kit update's changes, the patch and the spares within
# 8 % of the frozen layout's instances, the patch within 600, no cell moved
REV1_PATCH_BUDGET := 600
REV1_CHANGE_CHECK = $(PYTHON) scripts/check_eco.py --banned $(ECO_BANNED) --budget-pct 8 \
  --frozen-def $(FLOW_DIR)/final.def --start-def $(ECO_DIR)/final.def \
  --patch-budget $(REV1_PATCH_BUDGET) --spare-prefix kb_spare_

check-rev1-changes: $(REV1_DIR)/final.odb scripts/check_eco.py
	$(REV1_CHANGE_CHECK) --eco-def $(REV1_DIR)/final.def --eco-netlist $(REV1_DIR)/final.v

# The check must fail on a copy with one start cell moved by a site and on one
# whose spare cells are renamed into the patch, over its budget
check-rev1-changes-bad: $(REV1_DIR)/final.odb scripts/check_eco.py
	@mkdir -p $(REV1_DIR)/checks
	@awk '!done && /^ *- _[0-9]+_ sg13g2_[a-z0-9_]+ \+ PLACED \( [0-9]+ [0-9]+ \)/ \
	  { $$7 = $$7 + 480; done = 1 } { print }' $(REV1_DIR)/final.def > $(REV1_DIR)/checks/moved.def
	@sed 's/ kb_spare_/ rev1_extra_/' $(REV1_DIR)/final.def > $(REV1_DIR)/checks/renamed.def
	@for case in moved renamed; do \
	  if $(REV1_CHANGE_CHECK) --eco-def $(REV1_DIR)/checks/$$case.def --eco-netlist $(REV1_DIR)/final.v \
	      > $(REV1_DIR)/checks/changes_$$case.log; then \
	    echo "check-rev1-changes-bad: the check passed the $$case copy"; exit 1; fi; \
	  grep '^FAIL' $(REV1_DIR)/checks/changes_$$case.log; \
	done
	@grep -q '^FAIL check_eco: 1 cells of the start moved' $(REV1_DIR)/checks/changes_moved.log \
	  && grep -q '^FAIL check_eco: [0-9]* patch changes, over the patch budget of $(REV1_PATCH_BUDGET)' \
	    $(REV1_DIR)/checks/changes_renamed.log \
	  || { echo "check-rev1-changes-bad: a copy failed for another reason"; exit 1; }
	@echo "check-rev1-changes-bad: the check failed a moved start cell and a patch over its budget, as it must"

# The routed netlist against the patched RTL, by the project's equivalence job
rev1-equivalence: $(REV1_DIR)/final.odb rev1-synthesis
	@$(MAKE) --no-print-directory equivalence $(REV1_SYNTHESIS_SETTINGS) SYNTHESIS_DIR=$(REV1_SYNTHESIS_DIR) \
	  SYNTHESIS_RTL='$(REV1_RTL_FILES)' EQUIVALENCE_NETLIST=$(REV1_DIR)/final.v EQUIVALENCE_DIR=build/equivalence_rev1

# Pins of revision 1 against release 1.0's table, in edge, order, layer and place
REV1_PIN_DIR := build/pin_order_rev1
rev1-pin-order: $(REV1_DIR)/final.odb scripts/pin_order.py
	@mkdir -p $(REV1_PIN_DIR)
	$(PYTHON) scripts/pin_order.py --def $(REV1_DIR)/final.def --command "make rev1-pin-order" \
	  --output $(REV1_PIN_DIR)/built.rst
	git show $(RELEASE_1_0):doc/pin_order.rst > $(REV1_PIN_DIR)/reference.rst
	@rows=$$(tail -n +2 $(REV1_PIN_DIR)/built.rst | grep -c '^   "'); \
	if [ "$$rows" -lt 300 ]; then echo "rev1-pin-order: only $$rows pin rows in the built table"; exit 1; fi; \
	if diff <(tail -n +2 $(REV1_PIN_DIR)/reference.rst | cut -d, -f1-7) \
	  <(tail -n +2 $(REV1_PIN_DIR)/built.rst | cut -d, -f1-7) > $(REV1_PIN_DIR)/diff.txt; then \
	  echo "rev1-pin-order: all $$rows pins match release 1.0 (commit $(RELEASE_1_0)) in edge, order, layer and place"; \
	else head -n 20 $(REV1_PIN_DIR)/diff.txt; echo "rev1-pin-order: the pin table differs from release 1.0's"; exit 1; fi

# The released four-state bench on the patched RTL and on revision 1's netlist
check-xprop-rev1: $(REV1_DIR)/final.odb $(REV1_DIR)/rtl.done
	@$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(REV1_DIR)/final.v CHECK_DIR=$(REV1_DIR)/checks \
	  DESIGN_RTL='$(REV1_RTL_FILES)'
