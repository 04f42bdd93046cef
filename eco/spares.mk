# Revision 1 spare groups and their checks

# Revision 1's routed database, and the folder of its checks
REV1_LAYOUT_DIR ?= build/rev1
REV1_CHECK_DIR = $(REV1_LAYOUT_DIR)/checks

# Spare groups: one in each tile of SPARE_TILE um (from the core's lower
# left corner) whose logic cells cover at least SPARE_TILE_LOGIC_MIN um2.
# The 800 um2 threshold falls in the widest gap of the kit-update database's
# tiles: the six tiles under it hold 466 to 579 um2, a row or two of cells
# along a macro or the core's east edge, and the next tile holds 1,012 um2.
# flow/rev1_spares.tcl reads both from the environment.
export SPARE_TILE := 200
export SPARE_TILE_LOGIC_MIN := 800
SPARE_PATTERN := kb_spare_*
SPARES_DEF ?= $(REV1_LAYOUT_DIR)/final.def
SPARE_CHECK = $(PYTHON) scripts/check_spares.py check --settings flow/settings.tcl \
  --tile $(SPARE_TILE) --logic-min $(SPARE_TILE_LOGIC_MIN)

.PHONY: check-spares check-spares-bad check-layout-rev1 check-layout-rev1-bad check-scan-rev1 \
  check-scan-rev1-bad check-clocks-rev1 check-clocks-rev1-bad

check-spares: $(SPARES_DEF) scripts/check_spares.py
	$(SPARE_CHECK) --def $(SPARES_DEF)

# The check must fail on a copy with a tie cell over its loads, a group
# missing and a spare output in use, and name each of them
SPARES_BAD_DIR = $(dir $(SPARES_DEF))checks
check-spares-bad: $(SPARES_DEF) scripts/check_spares.py
	@mkdir -p $(SPARES_BAD_DIR)
	@$(PYTHON) scripts/check_spares.py damage --def $(SPARES_DEF) --output $(SPARES_BAD_DIR)/spares_bad.def \
	  | tee $(SPARES_BAD_DIR)/spares_damage.log
	@if $(SPARE_CHECK) --def $(SPARES_BAD_DIR)/spares_bad.def > $(SPARES_BAD_DIR)/spares_bad.log; then \
	  echo "check-spares-bad: the check passed a damaged layout"; exit 1; fi
	@grep '^FAIL\|^     ' $(SPARES_BAD_DIR)/spares_bad.log
	@log=$(SPARES_BAD_DIR)/spares_bad.log; damage=$(SPARES_BAD_DIR)/spares_damage.log; \
	tie=$$(sed -n 's/^check_spares: damage \(kb_spare_[0-9_]*_tie_0\) given a ninth load.*/\1/p' $$damage); \
	tile=$$(sed -n 's/^check_spares: damage group kb_spare_\([0-9_]*\) removed$$/\1/p' $$damage); \
	output=$$(sed -n 's/^check_spares: damage \(kb_spare_[0-9a-z_]*\/Y\) connected.*/\1/p' $$damage); \
	test -n "$$tie" -a -n "$$tile" -a -n "$$output" || { echo "check-spares-bad: the damage log names no fault"; exit 1; }; \
	grep -q "$$tie drives 9 inputs, over 8" $$log || { echo "check-spares-bad: $$tie not named"; exit 1; }; \
	grep -q "tile $$tile needs a group and holds none" $$log || { echo "check-spares-bad: tile $$tile not named"; exit 1; }; \
	grep -q "$$output drives net" $$log || { echo "check-spares-bad: $$output not named"; exit 1; }; \
	echo "check-spares-bad: the check failed $$tie with 9 loads, tile $$tile without its group and $$output in use, as it must"

# Floorplan and scan targets of revision 1, with the spare flops outside the chains
REV1_LAYOUT_CHECK = $(PYTHON) scripts/check_layout.py --settings flow/settings.tcl --banned $(ECO_BANNED) \
  --floorplan-def $(FLOW_DIR)/2_scan_swap.def --spare-pattern '$(SPARE_PATTERN)'

check-layout-rev1: $(REV1_LAYOUT_DIR)/final.odb $(FLOW_DIR)/2_scan_swap.def $(ECO_BANNED)
	$(REV1_LAYOUT_CHECK) --placed-def $(REV1_LAYOUT_DIR)/final.def

# Copy the layout and netlist with one ordinary flop taken out of its chain
# and its scan pins tied like a spare's
$(REV1_CHECK_DIR)/unchained.def $(REV1_CHECK_DIR)/unchained.v &: $(REV1_LAYOUT_DIR)/final.odb scripts/check_spares.py
	@mkdir -p $(REV1_CHECK_DIR)
	$(PYTHON) scripts/check_spares.py unchain --def $(REV1_LAYOUT_DIR)/final.def --netlist $(REV1_LAYOUT_DIR)/final.v \
	  --cell-lef $(KIT_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  --def-output $(REV1_CHECK_DIR)/unchained.def --netlist-output $(REV1_CHECK_DIR)/unchained.v \
	  | tee $(REV1_CHECK_DIR)/unchained.log

unchained_flop = $$(sed -n 's/^check_spares: unchained \(.*\), .* now takes .*/\1/p' $(REV1_CHECK_DIR)/unchained.log)

# The check must fail on that copy and name the flop, though the spare pattern is given
check-layout-rev1-bad: $(REV1_CHECK_DIR)/unchained.def $(FLOW_DIR)/2_scan_swap.def $(ECO_BANNED)
	@if $(REV1_LAYOUT_CHECK) --placed-def $(REV1_CHECK_DIR)/unchained.def > $(REV1_CHECK_DIR)/layout_bad.log; then \
	  echo "check-layout-rev1-bad: the check passed a flop out of its chain"; exit 1; fi
	@grep -A1 '^FAIL' $(REV1_CHECK_DIR)/layout_bad.log
	@flop=$(unchained_flop); test -n "$$flop" && grep -qF "flops are in no chain, such as $$flop" $(REV1_CHECK_DIR)/layout_bad.log \
	  || { echo "check-layout-rev1-bad: the check failed without naming the unchained flop"; exit 1; }; \
	echo "check-layout-rev1-bad: the check failed $$flop out of its chain, as it must"

# Scan shift through every chain of revision 1's netlist
# The set-up runs on a copy without the spare cells, so that only the spare
# flops may stand outside the chains.
$(REV1_CHECK_DIR)/no_spares.v: $(REV1_LAYOUT_DIR)/final.odb scripts/strip_spares.py
	@mkdir -p $(REV1_CHECK_DIR)
	$(PYTHON) scripts/strip_spares.py --netlist $(REV1_LAYOUT_DIR)/final.v --prefix kb_spare_ --output $@

$(REV1_CHECK_DIR)/unchained_no_spares.v: $(REV1_CHECK_DIR)/unchained.v scripts/strip_spares.py
	$(PYTHON) scripts/strip_spares.py --netlist $< --prefix kb_spare_ --output $@

check-scan-rev1: SCAN_NETLIST = $(REV1_CHECK_DIR)/no_spares.v
check-scan-rev1: $(REV1_CHECK_DIR)/no_spares.v
	@$(call scan_setup,$(REV1_CHECK_DIR)/scan,)
	@start=$$SECONDS; \
	$(call simulate,$(REV1_CHECK_DIR)/scan/files.f $(REV1_CHECK_DIR)/scan/chains.args,kb_scan_tb,$(REV1_CHECK_DIR)/scan/run.log) \
	  && grep -q '^SCAN PASS$$' $(REV1_CHECK_DIR)/scan/run.log \
	  || { echo "check-scan-rev1: the run failed, see $(REV1_CHECK_DIR)/scan/run.log"; exit 1; }; \
	echo "check-scan-rev1: every chain shifted, $$(( SECONDS - start )) s"

# The check must fail on the copy with one ordinary flop out of its chain:
# the set-up counts it, since only spares are left out, and the shift breaks
check-scan-rev1-bad: SCAN_NETLIST = $(REV1_CHECK_DIR)/unchained_no_spares.v
check-scan-rev1-bad: $(REV1_CHECK_DIR)/unchained_no_spares.v
	@$(call scan_setup,$(REV1_CHECK_DIR)/scan_bad,)
	@if $(call simulate,$(REV1_CHECK_DIR)/scan_bad/files.f $(REV1_CHECK_DIR)/scan_bad/chains.args,kb_scan_tb,$(REV1_CHECK_DIR)/scan_bad/run.log); then \
	  echo "check-scan-rev1-bad: the check passed a flop out of its chain"; exit 1; fi
	@grep -q '^kb_scan_tb: chain [0-9]* length [0-9]* FAIL' $(REV1_CHECK_DIR)/scan_bad/run.log \
	  && grep -q '^SCAN FAIL$$' $(REV1_CHECK_DIR)/scan_bad/run.log \
	  || { echo "check-scan-rev1-bad: the run ended without naming a failing chain"; exit 1; }
	@grep '^kb_scan_tb: chain [0-9]* length [0-9]* FAIL' $(REV1_CHECK_DIR)/scan_bad/run.log
	@echo "check-scan-rev1-bad: the shift failed with $(unchained_flop) out of its chain, as it must"

# Insertion delay and skew of revision 1 under the kit update's views, with
# the spare flops' tied clocks accepted
$(eval $(call clocks_updated_kit,check-clocks-rev1,$(REV1_LAYOUT_DIR),$(REV1_LAYOUT_DIR)/logs))
check-clocks-rev1: export CLOCK_SPARE_PATTERN = $(SPARE_PATTERN)

# The check must fail when the pattern names other cells, since the spare
# flops are then registers without a clock
$(eval $(call clocks_updated_kit,check-clocks-rev1-bad-run,$(REV1_LAYOUT_DIR),$(REV1_LAYOUT_DIR)/logs_bad))
check-clocks-rev1-bad-run: export CLOCK_SPARE_PATTERN = kb_no_spare_*
check-clocks-rev1-bad:
	@if $(MAKE) --no-print-directory check-clocks-rev1-bad-run > $(REV1_LAYOUT_DIR)/clocks_bad.log 2>&1; then \
	  echo "check-clocks-rev1-bad: the check passed registers without a clock"; exit 1; fi
	@grep -m 3 '^FAIL' $(REV1_LAYOUT_DIR)/clocks_bad.log
	@grep -q '^FAIL kb_spare_[0-9_]*_flop has no clock and is no spare' $(REV1_LAYOUT_DIR)/clocks_bad.log \
	  || { echo "check-clocks-rev1-bad: the check failed without naming a register without a clock"; exit 1; }
	@echo "check-clocks-rev1-bad: the check failed the registers without a clock outside its pattern, as it must"
