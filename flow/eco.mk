# Kit-update ECO on the frozen routed database

ECO_DIR := build/eco
ECO_LIB_DIR := $(KIT_ECO_OUT)
ECO_TECH_LEF := $(KIT_ECO_OUT)/sg13g2_tech.lef
ECO_RCX_RULES := $(KIT_ECO_OUT)/$(notdir $(KIT_RULES))
ECO_WIRE_RC_FILE := $(KIT_ECO_OUT)/wire_rc.tcl
ECO_BANNED := $(KIT_ECO_OUT)/banned_cells.txt
# Hold is repaired to this margin at the ends that miss it, and
# build/eco/hold_repair.txt lists them with their slack. It is the 0.03 ns of
# detailed routing plus 0.01 ns, because the ECO's timer still reads hold at
# the fast corner up to 0.008 ns looser than sign-off's parasitics give on the
# ends under 0.06 ns, and 0.0035 ns looser on average (run e02).
ECO_HOLD_MARGIN ?= 0.04
# The ECO removes each banned cell of this kind and adds two cells in its place
ECO_REMOVED_CELLS := sg13g2_a221oi_1

.PHONY: eco eco-except check-eco check-eco-bad

eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds

$(ECO_DIR)/final.odb: $(FLOW_DIR)/final.odb flow/eco.tcl flow/eco.mk flow/figures.tcl flow/settings.tcl \
    $(KIT_ECO_VIEWS) $(SDC_FILE) $(SHIFT_SDC_FILE)
	@mkdir -p $(ECO_DIR) && rm -f $(ECO_DIR)/hold_repair.txt
	@echo "== eco"
	@start=$$(date +%s); \
	FROZEN_DB=$(abspath $(FLOW_DIR)/final.odb) ECO_DIR=$(abspath $(ECO_DIR)) ECO_LIB_DIR=$(abspath $(ECO_LIB_DIR)) \
	ECO_RCX_RULES=$(abspath $(ECO_RCX_RULES)) ECO_WIRE_RC_FILE=$(abspath $(ECO_WIRE_RC_FILE)) \
	ECO_TECH_LEF=$(abspath $(ECO_TECH_LEF)) \
	BANNED_CELLS_FILE=$(abspath $(ECO_BANNED)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) NUM_CORES=$(ROUTE_THREADS) \
	$(PLACE_ROUTE_TOOL) -exit -no_splash -threads $(ROUTE_THREADS) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log \
	  | awk '/^eco: |^stage |^Error/' || { tail -n 30 $(ECO_DIR)/eco.log; exit 1; }; \
	test -s $(ECO_DIR)/hold_repair.txt || { echo "eco: no hold repair table in $(ECO_DIR)"; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/logs/times.txt

# Merge the kit's cell and SRAM layouts into the ECO's DEF
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(ECO_DIR)/final.def --top kangaroo_bre \
	  --map $(KIT_DIR)/libs.tech/klayout/tech/sg13g2.map \
	  --lef $(KIT_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
	  --lef $(KIT_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  $(foreach shape,$(SRAM_SHAPES),--lef $(KIT_DIR)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(shape)_c2_bm_bist.lef) \
	  --gds $(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  $(foreach shape,$(SRAM_SHAPES),--gds $(KIT_DIR)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_$(shape)_c2_bm_bist.gds) \
	  --output $@ 2>&1 | tee $(ECO_DIR)/gds.log

# The frozen placement's exceptions: the removed banned cells, listed from the
# frozen layout; the output is committed
eco-except: $(FLOW_DIR)/final.def scripts/eco_except.py
	$(PYTHON) scripts/eco_except.py --frozen-def $(FLOW_DIR)/final.def \
	  $(foreach cell,$(ECO_REMOVED_CELLS),--removed-cell $(cell)) --output signoff/kangaroo_bre_eco_removed.toml

# Change budget, held cells, SRAMs, pins, outline and banned cells of the ECO
ECO_CHECK = $(PYTHON) scripts/check_eco.py --banned $(ECO_BANNED) --budget-pct 8 --frozen-def $(FLOW_DIR)/final.def

check-eco: $(ECO_DIR)/final.odb scripts/check_eco.py
	$(ECO_CHECK) --eco-def $(ECO_DIR)/final.def --eco-netlist $(ECO_DIR)/final.v

# The check must fail when the frozen layout, banned cells and all, stands in
# for the ECO
check-eco-bad: $(FLOW_DIR)/final.odb $(ECO_BANNED) scripts/check_eco.py
	@if $(ECO_CHECK) --eco-def $(FLOW_DIR)/final.def --eco-netlist $(FLOW_DIR)/final.v > $(ECO_DIR)/check_bad.log; then \
	  echo "check-eco-bad: the check passed the frozen netlist"; exit 1; fi
	@grep -q '^FAIL check_eco: [0-9]* banned instances' $(ECO_DIR)/check_bad.log \
	  || { echo "check-eco-bad: the check failed without naming the banned instances"; exit 1; }
	@grep '^FAIL' $(ECO_DIR)/check_bad.log
	@echo "check-eco-bad: the check failed the frozen netlist's banned instances, as it must"

# The project's own checks on the ECO database, with the kit update's views
.PHONY: check-layout-eco check-clocks-eco check-scan-eco check-xprop-eco

check-layout-eco: $(ECO_DIR)/final.odb $(FLOW_DIR)/2_scan_swap.def $(ECO_BANNED)
	$(PYTHON) scripts/check_layout.py --settings flow/settings.tcl --banned $(ECO_BANNED) \
	  --floorplan-def $(FLOW_DIR)/2_scan_swap.def --placed-def $(ECO_DIR)/final.def

# Insertion delay and skew of a database under the kit update's views:
# $(1) target, $(2) folder of the database, $(3) folder of the logs
define clocks_updated_kit
$(1): export RESULTS_DIR = $(abspath $(2))
$(1): export REPORTS_DIR = $(abspath $(3))
$(1): export WIRE_RC_FILE = $(abspath $(ECO_WIRE_RC_FILE))
$(1): export CLOCK_LIB_DIR = $(abspath $(ECO_LIB_DIR))
$(1): export CLOCK_RULES = $(abspath $(ECO_RCX_RULES))
$(1): LOG_DIR = $(3)
$(1): CLOCK_STAGE = final
$(1): $(2)/final.odb scripts/clock_tree.tcl $(KIT_ECO_VIEWS)
	@mkdir -p $(3)
	@$$(call clock_run,$$(CLOCK_LATENCY_LIMIT))
endef
$(eval $(call clocks_updated_kit,check-clocks-eco,$(ECO_DIR),$(ECO_DIR)/logs))

# The frozen database under the updated kit, before any edit: sign-off's
# timing and electrical checks with the ECO's corners, and the clock check
ECO_BEFORE_DIR := build/eco_before
$(eval $(call clocks_updated_kit,eco-before-clocks,$(FLOW_DIR),$(ECO_BEFORE_DIR)))

.PHONY: eco-before eco-before-clocks
eco-before: $(FLOW_DIR)/final.gds $(KIT_ECO_VIEWS)
	@mkdir -p $(ECO_BEFORE_DIR)
	-signoff run signoff/kangaroo_bre_eco.toml -D layout=$(FLOW_DIR) --only slack,electrical,corners \
	  --out $(ECO_BEFORE_DIR)/signoff 2>&1 | tee $(ECO_BEFORE_DIR)/signoff.log
	$(MAKE) --no-print-directory eco-before-clocks

check-scan-eco: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_DIR)/final.v CHECK_DIR=$(ECO_DIR)/checks

check-xprop-eco: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(ECO_DIR)/final.v CHECK_DIR=$(ECO_DIR)/checks
