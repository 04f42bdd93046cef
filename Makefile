# Kangaroo-BRE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PDK_ROOT ?= /opt/pdk
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2

# Speed grade: 120 builds the frozen database on the kit's views; 133 builds
# the 133 MHz grade on the kit update's views from synthesis on, in folders
# of its own; 320 builds the 320-level derivative at the 120 MHz grade's
# period and budgets on the update's views. The constraints take the grade's
# period and budgets from KB_GRADE.
GRADE ?= 120
export KB_GRADE := $(GRADE)
ifeq ($(GRADE),120)
FLOW_DIR := build/flow
else ifeq ($(GRADE),133)
FLOW_DIR := build/flow_133
SYNTHESIS_DIR ?= build/synth_133
else ifeq ($(GRADE),320)
FLOW_DIR := build/flow_320
SYNTHESIS_DIR ?= build/synth_320
SYNTHESIS_DEFINES ?= KB_FILL_LEVELS=320
SIMULATOR_DEFINES ?= KB_FILL_LEVELS=320 KB_CASE_ROOT="tests/cases_320/"
else
$(error no speed grade $(GRADE): 120, 133 or 320)
endif
# Grades built on the kit update's views from synthesis on
UPDATE_VIEWS_GRADE := $(filter 133 320,$(GRADE))
KIT_OUT := $(FLOW_DIR)/kit
LOG_DIR := $(FLOW_DIR)/logs
REPORT_DIR := $(FLOW_DIR)/reports
FLOW_THREADS ?= 4
# The viewer leaves standard cells out of narrower pictures of this core
IMAGE_WIDTH ?= 720
PYTHON ?= python3
OPENROAD ?= openroad

# Kit exclusions, shared by synthesis and the layout's repairs
DONT_USE_CELLS := $(shell grep -v '^\#' $(KIT_DIR)/libs.tech/librelane/sg13g2_stdcell/pnr_exclude.cells 2>/dev/null)

# The placed netlist, with its chains stitched, is the one proved against the RTL
EQUIVALENCE_NETLIST := $(FLOW_DIR)/6_place.v

# The 133 MHz grade and the derivative synthesize on the update's views with
# the banned cells withheld, aimed below their period
ifneq ($(UPDATE_VIEWS_GRADE),)
SYNTHESIS_VIEWS := build/kit_eco/sg13g2_stdcell_slow_1p08V_125C.lib build/kit_eco/sg13g2_tech.lef \
  build/kit_eco/banned_cells.txt
# The equivalence job reads the Liberty from a folder of its own
SYNTHESIS_CELL_LIB := $(abspath build/kit_eco/sg13g2_stdcell_slow_1p08V_125C.lib)
SYNTHESIS_TECH_LEF := $(abspath build/kit_eco/sg13g2_tech.lef)
SYNTHESIS_BANNED_FILE := $(abspath build/kit_eco/banned_cells.txt)
endif
ifeq ($(GRADE),133)
SYNTHESIS_AIM_NS ?= 7.2
endif

include tools/tools.mk

PLACE_NETLIST ?= $(SYNTHESIS_NETLIST)
SDC_FILE ?= constraints/kangaroo_bre_func.sdc
FLOW_RUN = $(PLACE_ROUTE_TOOL) -exit -no_splash -threads $(FLOW_THREADS)

export RESULTS_DIR := $(abspath $(FLOW_DIR))
export REPORTS_DIR := $(abspath $(REPORT_DIR))
export SYNTH_NETLIST = $(abspath $(PLACE_NETLIST))
export SDC_FILE := $(abspath $(SDC_FILE))
export BANNED_CELLS_FILE := $(abspath $(KIT_OUT)/banned_cells.txt)
export NUM_CORES := $(FLOW_THREADS)

# The kit's views, or for the 133 MHz grade the update's: standard-cell
# Liberty with the banned cells dont_use, and the technology LEF, layer RC and
# extraction rules with 1.12 times the capacitance of Metal1 to Metal5
ifneq ($(UPDATE_VIEWS_GRADE),)
GRADE_VIEWS = $(KIT_ECO_VIEWS)
export STDCELL_LIB_DIR := $(abspath build/kit_eco)
export KIT_TECH_LEF := $(abspath build/kit_eco/sg13g2_tech.lef)
export WIRE_RC_FILE := $(abspath build/kit_eco/wire_rc.tcl)
export RCX_RULES := $(abspath build/kit_eco/IHP_rcx_patterns.rules)
export GRADE_BANNED_FILE := $(abspath build/kit_eco/banned_cells.txt)
else
GRADE_VIEWS = $(KIT_OUT)/wire_rc.tcl
export WIRE_RC_FILE := $(abspath $(KIT_OUT)/wire_rc.tcl)
# A make of this grade called from one of the 133 MHz grade must not pass on
# that grade's views
unexport STDCELL_LIB_DIR KIT_TECH_LEF RCX_RULES GRADE_BANNED_FILE
endif

FLOW_COMMON = flow/settings.tcl flow/setup.tcl flow/extraction.tcl constraints/kangaroo_bre_grade.sdc $(GRADE_VIEWS) $(SDC_FILE)

.PHONY: kit floorplan scan_swap pdn global_place scan_stitch place report image image-routed \
  check-layout check-layout-bad ci-place ci-place-bad clean-flow

# Kit views derived at build time
KIT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
kit: $(KIT_OUT)/banned_cells.txt $(KIT_OUT)/wire_rc.tcl

$(KIT_OUT)/banned_cells.txt: scripts/banned_cells.py scripts/liberty.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/banned_cells.py \
	  $(foreach corner,$(KIT_CORNERS),--liberty $(KIT_DIR)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
	  --output $@

$(KIT_OUT)/wire_rc.tcl: scripts/wire_rc.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/wire_rc.py --kit-config $(KIT_DIR)/libs.tech/librelane/config.tcl --output $@

# Kit update views for the ECO: banned cells marked dont_use in every corner's
# Liberty, and Metal1 to Metal5 capacitance raised in the technology LEF, the
# layer RC and the extraction rules that sign-off reads at every corner
KIT_ECO_OUT := build/kit_eco
KIT_RULES := $(KIT_DIR)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_ECO_VIEWS := $(KIT_ECO_OUT)/banned_cells.txt \
  $(foreach corner,$(KIT_CORNERS),$(KIT_ECO_OUT)/sg13g2_stdcell_$(corner).lib) \
  $(KIT_ECO_OUT)/sg13g2_tech.lef $(KIT_ECO_OUT)/wire_rc.tcl $(KIT_ECO_OUT)/$(notdir $(KIT_RULES))
KIT_UPDATE = $(PYTHON) scripts/kit_update.py --kit $(KIT_DIR) --rules $(KIT_RULES)

.PHONY: kit-eco kit-check-bad
kit-eco: $(KIT_ECO_VIEWS) $(KIT_ECO_OUT)/views.log

$(KIT_ECO_VIEWS) &: scripts/kit_update.py scripts/banned_cells.py scripts/liberty.py scripts/wire_rc.py
	@$(KIT_UPDATE) --output $(KIT_ECO_OUT)

# Read the views in the tools that use them
kit_views = KIT_ECO_DIR=$(abspath $(2)) KIT_VIEWS_TOOL=$(1) $(3) -exit -no_splash -threads $(FLOW_THREADS) \
  scripts/kit_views.tcl 2>&1 | tee -a $(4) | awk '/^kit_views|^Error/'

$(KIT_ECO_OUT)/views.log: $(KIT_ECO_VIEWS) scripts/kit_views.tcl $(KIT_SYNTHESIS_CASE)
	@rm -f $@.part
	@$(call kit_views,openroad,$(KIT_ECO_OUT),$(OPENROAD),$@.part)
	@$(call kit_views,layout,$(KIT_ECO_OUT),$(PLACE_ROUTE_TOOL),$@.part)
	@for corner in $(KIT_CORNERS); do \
	  yosys -q -p "read_liberty -lib $(KIT_ECO_OUT)/sg13g2_stdcell_$$corner.lib" >> $@.part 2>&1 \
	    && echo "kit-eco: yosys read_liberty -lib $$corner" \
	    || { echo "kit-eco: yosys failed on $$corner"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory kit-synthesis-check KIT_ECO_LIB=$(KIT_ECO_OUT)/sg13g2_stdcell_slow_1p08V_125C.lib \
	  KIT_ECO_BANNED=$(KIT_ECO_OUT)/banned_cells.txt 2>&1 | tee -a $@.part
	@mv $@.part $@

# The check must fail on a damaged copy of the views, naming each fault
KIT_BAD_OUT := build/kit_eco_bad
KIT_BAD_FAULTS := \
  "FAIL sg13g2_stdcell_fast_1p32V_m40C.lib: sg13g2_a221oi_1 is not dont_use" \
  "FAIL sg13g2_tech.lef: TopMetal1 CPERSQDIST" \
  "FAIL wire_rc.tcl: no value for Metal5" \
  "Metal2 OVER fringe" \
  "FAIL layout fast_1p32V_m40C: sg13g2_a221oi_1 is usable"

kit-check-bad: $(KIT_ECO_VIEWS)
	@rm -rf $(KIT_BAD_OUT) && cp -r $(KIT_ECO_OUT) $(KIT_BAD_OUT)
	@sed -i '/cell (sg13g2_a221oi_1)/,/}/{/dont_use : true;/d}' $(KIT_BAD_OUT)/sg13g2_stdcell_fast_1p32V_m40C.lib
	@sed -i '/^LAYER TopMetal1/,/^END TopMetal1/s/CPERSQDIST *[^ ]*/CPERSQDIST 9.99E-06/' $(KIT_BAD_OUT)/sg13g2_tech.lef
	@sed -i '/-layer Metal5 /d' $(KIT_BAD_OUT)/wire_rc.tcl
	@sed -i '/^Metal 2 OVER 1$$/,/^END DIST/{/^[0-9]/s/^\([^ ]* [^ ]*\) [^ ]*/\1 0.001/}' $(KIT_BAD_OUT)/$(notdir $(KIT_RULES))
	@if $(KIT_UPDATE) --check-only --output $(KIT_BAD_OUT) > $(KIT_BAD_OUT)/check.log 2>&1; then \
	  echo "kit-check-bad: the check passed damaged views"; exit 1; fi
	@if $(call kit_views,layout,$(KIT_BAD_OUT),$(PLACE_ROUTE_TOOL),$(KIT_BAD_OUT)/check.log) > /dev/null; then \
	  echo "kit-check-bad: the layout tool read a usable banned cell without failing"; exit 1; fi
	@grep 'FAIL' $(KIT_BAD_OUT)/check.log | cut -c1-150
	@for fault in $(KIT_BAD_FAULTS); do \
	  grep -q -F "$$fault" $(KIT_BAD_OUT)/check.log || { echo "kit-check-bad: no fault '$$fault'"; exit 1; }; \
	done
	@echo "kit-check-bad: the check failed the damaged views and named every fault, as it must"

# Layout stages, each from the database of the one before
# $(1) database, $(2) script, $(3) inputs
define stage
$(FLOW_DIR)/$(1).odb: flow/$(2).tcl $(3) $(FLOW_COMMON)
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "== $(2)"
	@start=$$$$(date +%s); \
	$(FLOW_RUN) flow/$(2).tcl 2>&1 | tee $(LOG_DIR)/$(1).log | awk '/^[a-z_]+: |^stage |^Error/' \
	  || { tail -n 30 $(LOG_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee -a $(LOG_DIR)/times.txt
endef

$(eval $(call stage,1_floorplan,floorplan,$(PLACE_NETLIST) doc/pin_order.rst))
$(eval $(call stage,2_scan_swap,scan_swap,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage,3_pdn,pdn,$(FLOW_DIR)/2_scan_swap.odb))
$(eval $(call stage,4_global_place,global_place,$(FLOW_DIR)/3_pdn.odb))
$(eval $(call stage,5_scan_stitch,scan_stitch,$(FLOW_DIR)/4_global_place.odb))
$(eval $(call stage,6_place,detail_place,$(FLOW_DIR)/5_scan_stitch.odb $(KIT_OUT)/banned_cells.txt))

floorplan: $(FLOW_DIR)/1_floorplan.odb
scan_swap: $(FLOW_DIR)/2_scan_swap.odb
pdn: $(FLOW_DIR)/3_pdn.odb
global_place: $(FLOW_DIR)/4_global_place.odb
scan_stitch: $(FLOW_DIR)/5_scan_stitch.odb
place: $(FLOW_DIR)/6_place.odb

# Each stage writes its DEF and netlist along with its database
$(FLOW_DIR)/%.def $(FLOW_DIR)/%.v: $(FLOW_DIR)/%.odb ;

# Timing, loops, utilization and priced banned cells of the placed layout
report: $(REPORT_DIR)/6_place_metrics.txt

$(REPORT_DIR)/6_place_metrics.txt: $(FLOW_DIR)/6_place.odb flow/report_place.tcl
	$(FLOW_RUN) flow/report_place.tcl 2>&1 | tee $(LOG_DIR)/report_place.log | awk '/^report_place|^worst|^tns|^Error/'

# Floorplan and scan targets held against the placed layout
LAYOUT_CHECK = $(PYTHON) scripts/check_layout.py --settings flow/settings.tcl \
  --banned $(KIT_OUT)/banned_cells.txt

check-layout: $(FLOW_DIR)/6_place.def $(FLOW_DIR)/2_scan_swap.def $(KIT_OUT)/banned_cells.txt
	$(LAYOUT_CHECK) --floorplan-def $(FLOW_DIR)/2_scan_swap.def --placed-def $(FLOW_DIR)/6_place.def

# The check must fail on the committed bad layout
check-layout-bad: $(KIT_OUT)/banned_cells.txt
	@if $(LAYOUT_CHECK) --floorplan-def tests/cases/layout_bad.def \
	    --placed-def tests/cases/layout_bad.def; then \
	  echo "check-layout-bad: the check passed a bad layout"; exit 1; \
	else echo "check-layout-bad: the check failed the bad layout, as it must"; fi

# The routed layout against the same targets; with the 133 MHz grade's limit
# of no banned cell, hold must have been repaired by buffers alone
check-layout-routed: $(FLOW_DIR)/final.def $(FLOW_DIR)/2_scan_swap.def $(KIT_OUT)/banned_cells.txt
	$(LAYOUT_CHECK) --floorplan-def $(FLOW_DIR)/2_scan_swap.def --placed-def $(FLOW_DIR)/final.def

# The check must fail on a copy of the routed layout with one buffer made a
# delay cell
check-layout-routed-bad: $(FLOW_DIR)/final.def $(FLOW_DIR)/2_scan_swap.def $(KIT_OUT)/banned_cells.txt
	@sed '0,/ sg13g2_buf_1 + /s// sg13g2_dlygate4sd1_1 + /' $(FLOW_DIR)/final.def > $(FLOW_DIR)/final_bad.def
	@! cmp -s $(FLOW_DIR)/final.def $(FLOW_DIR)/final_bad.def \
	  || { echo "check-layout-routed-bad: no buffer found to change"; exit 1; }
	@if $(LAYOUT_CHECK) --floorplan-def $(FLOW_DIR)/2_scan_swap.def --placed-def $(FLOW_DIR)/final_bad.def \
	    > $(FLOW_DIR)/final_bad.log 2>&1; then \
	  echo "check-layout-routed-bad: the check passed a layout with a delay cell"; exit 1; fi
	@grep 'FAIL.*priced banned cells' $(FLOW_DIR)/final_bad.log \
	  || { echo "check-layout-routed-bad: the check failed without naming the banned cell"; exit 1; }
	@echo "check-layout-routed-bad: the check failed the layout with a delay cell, as it must"

# Reset pins to the port handshakes on the placed layout
# Each reset pin closes its domain's handshakes through one gate, and the
# constraints time that path from the pin's input budget to the port's
# output budget. The bad case asks the same of pix_tlast, which the core
# reset clears through its registers' clear pins, where no timing check goes.
RESET_PORT_PAIRS := rst_n {edge_tready img_tready pix_tvalid} ring_rst_n {ring_out_valid}
.PHONY: reset-ports reset-ports-bad
reset-ports: $(FLOW_DIR)/6_place.odb
	CHECK_STAGE=6_place RESET_PORT_PAIRS='$(RESET_PORT_PAIRS)' RESET_PORTS_REPORT=$(abspath $(REPORT_DIR))/reset_ports.rpt \
	  $(FLOW_RUN) flow/report_reset_ports.tcl 2>&1 | tee $(LOG_DIR)/reset_ports.log \
	  | awk '/^report_reset_ports|^FAIL|^Error/'
	@grep -q '^report_reset_ports: pass' $(LOG_DIR)/reset_ports.log

reset-ports-bad: $(FLOW_DIR)/6_place.odb
	@if CHECK_STAGE=6_place RESET_PORT_PAIRS='rst_n {pix_tvalid pix_tlast}' \
	    RESET_PORTS_REPORT=$(abspath $(REPORT_DIR))/reset_ports_bad.rpt $(FLOW_RUN) flow/report_reset_ports.tcl \
	    > $(LOG_DIR)/reset_ports_bad.log 2>&1; then \
	  echo "reset-ports-bad: the check passed pix_tlast"; exit 1; fi
	@grep -q '^FAIL report_reset_ports: no timed path from rst_n to pix_tlast' $(LOG_DIR)/reset_ports_bad.log \
	  || { echo "reset-ports-bad: the check failed for another reason, see $(LOG_DIR)/reset_ports_bad.log"; exit 1; }
	@echo "reset-ports-bad: the check found no timed path from rst_n to pix_tlast, as it must"

# Placement gate for continuous integration
ci-place: $(FLOW_DIR)/6_place.odb
	CHECK_STAGE=6_place $(FLOW_RUN) flow/check_place.tcl 2>&1 | tee $(LOG_DIR)/check_place.log \
	  | awk '/^check_place|^FAIL|^Error/'
	$(MAKE) --no-print-directory check-layout

# The gate must fail on a damaged copy and on constraints that match nothing
ci-place-bad: $(FLOW_DIR)/6_place.odb
	$(FLOW_RUN) flow/damage_place.tcl 2>&1 | tee $(LOG_DIR)/damage_place.log | awk '/^damage_place|^Error/'
	cp $(SDC_FILE) $(FLOW_DIR)/damaged.sdc
	cp constraints/kangaroo_bre_grade.sdc $(FLOW_DIR)/
	echo 'set_false_path -to [get_pins no_such_register/D]' >> $(FLOW_DIR)/damaged.sdc
	echo 'unset_output_delay -clock clk [get_ports pix_tlast]' >> $(FLOW_DIR)/damaged.sdc
	echo 'create_clock -name clk -period 3.0 [get_ports clk]' >> $(FLOW_DIR)/damaged.sdc
	@if CHECK_STAGE=6_damaged SDC_FILE=$(abspath $(FLOW_DIR)/damaged.sdc) $(FLOW_RUN) flow/check_place.tcl 2>&1 \
	    | tee $(LOG_DIR)/check_place_bad.log | awk '/^check_place|^FAIL/'; then \
	  echo "ci-place-bad: the gate passed a damaged layout"; exit 1; fi
	@grep -q '^FAIL slack: placed setup WNS' $(LOG_DIR)/check_place_bad.log \
	  || { echo "ci-place-bad: the gate failed without naming the placed slack under a 3 ns clock"; exit 1; }
	@echo "ci-place-bad: the gate failed the damaged layout, as it must"

# Pictures of the placed and the routed layout, committed as doc/layout.png
# RUN names the row of runs/runs.csv that the picture shows. The viewer draws
# labels only with its window open, so it runs with -gui off screen.
RUN ?= unnamed
ifeq ($(GRADE),133)
IMAGE_FILE := doc/layout_133.png
else ifeq ($(GRADE),320)
IMAGE_FILE := doc/layout_320.png
else
IMAGE_FILE := doc/layout.png
endif
IMAGE_LOG_DIR ?= $(LOG_DIR)

# $(1) target, $(2) DEF, $(3) layers left out, $(4) caption
draw_image = mkdir -p $(IMAGE_LOG_DIR) && rm -f $(IMAGE_LOG_DIR)/$(1).png \
	&& IMAGE_DEF=$(abspath $(2)) IMAGE_FILE=$(abspath $(IMAGE_LOG_DIR)/$(1).png) IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  IMAGE_HIDDEN_LAYERS='$(3)' IMAGE_CAPTION='$(4)' QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -exit -no_splash -threads $(FLOW_THREADS) flow/image.tcl 2>&1 \
	  | tee $(IMAGE_LOG_DIR)/$(1).log | awk '/^image: |ERROR/' \
	&& test -s $(IMAGE_LOG_DIR)/$(1).png \
	|| { echo "$(1): no picture written, see $(IMAGE_LOG_DIR)/$(1).log"; exit 1; }; \
	$(PYTHON) scripts/stamp_png.py $(IMAGE_LOG_DIR)/$(1).png "Generated by make $(1) RUN=$(RUN) from $(2)" \
	&& cp $(IMAGE_LOG_DIR)/$(1).png $(IMAGE_FILE)

image: $(FLOW_DIR)/6_place.def flow/image.tcl
	@$(call draw_image,image,$(FLOW_DIR)/6_place.def,Metal1 Metal2 Metal3 Metal4 Metal5,Placed layout of run $(RUN))

# The routed picture draws a finished layout and builds none
ROUTED_DEF ?= $(FLOW_DIR)/final.def
image-routed: flow/image.tcl
	@test -f $(ROUTED_DEF) || { echo "image-routed: no $(ROUTED_DEF), build it with make finish"; exit 1; }
	@$(call draw_image,image-routed,$(ROUTED_DEF),Metal1,Routed layout of run $(RUN)$(if $(filter 133,$(GRADE)), (133 MHz grade))$(if $(filter 320,$(GRADE)), (320 levels)))

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v $(LOG_DIR) $(REPORT_DIR)

# Clock tree, routing and final views, each from the database of the one before
ROUTE_THREADS ?= 8
# A global route with overflow stops before detailed routing unless this is 1
ROUTE_WITH_OVERFLOW ?= 0
export ROUTE_WITH_OVERFLOW
# Hold repair after routing times the shift mode as well
SHIFT_SDC_FILE ?= constraints/kangaroo_bre_shift.sdc
export SHIFT_SDC_FILE := $(abspath $(SHIFT_SDC_FILE))

.PHONY: cts global_route route finish gds check-clocks check-clocks-bad

# The router stages take more threads, but not the stages they depend on
route_stage = $(subst -threads $(FLOW_THREADS),-threads $(ROUTE_THREADS),$(call stage,$(1),$(2),$(3)))

$(eval $(call stage,7_cts,cts,$(FLOW_DIR)/6_place.odb flow/figures.tcl flow/sram_lead.tcl $(KIT_OUT)/banned_cells.txt))
$(eval $(call route_stage,8_global_route,global_route,$(FLOW_DIR)/7_cts.odb flow/figures.tcl))
$(eval $(call route_stage,9_route,detail_route,$(FLOW_DIR)/8_global_route.odb flow/figures.tcl flow/clock_slew.tcl $(SHIFT_SDC_FILE)))
$(eval $(call route_stage,final,finish,$(FLOW_DIR)/9_route.odb flow/figures.tcl))
$(FLOW_DIR)/8_global_route.odb $(FLOW_DIR)/9_route.odb $(FLOW_DIR)/final.odb: private NUM_CORES = $(ROUTE_THREADS)

cts: $(FLOW_DIR)/7_cts.odb
global_route: $(FLOW_DIR)/8_global_route.odb
route: $(FLOW_DIR)/9_route.odb
finish: $(FLOW_DIR)/final.odb

# Merge the kit's cell and SRAM layouts into the routed DEF
SRAM_SHAPES := 256x64 256x48 512x64
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(FLOW_DIR)/final.def --top kangaroo_bre \
	  --map $(KIT_DIR)/libs.tech/klayout/tech/sg13g2.map \
	  --lef $(KIT_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
	  --lef $(KIT_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  $(foreach shape,$(SRAM_SHAPES),--lef $(KIT_DIR)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(shape)_c2_bm_bist.lef) \
	  --gds $(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  $(foreach shape,$(SRAM_SHAPES),--gds $(KIT_DIR)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_$(shape)_c2_bm_bist.gds) \
	  --output $@ 2>&1 | tee $(LOG_DIR)/gds.log

# Insertion delay and skew at every corner, against the specification's limits
CLOCK_STAGE ?= 7_cts
CLOCK_LATENCY_LIMIT ?= 2.7
CLOCK_SKEW_LIMIT ?= 0.6
CLOCK_SRAM_EARLY_LIMIT ?= 0.4
clock_run = for corner in slow typ fast; do \
	  CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner CLOCK_LATENCY_LIMIT=$(1) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  CLOCK_SRAM_EARLY_LIMIT=$(CLOCK_SRAM_EARLY_LIMIT) $(FLOW_RUN) scripts/clock_tree.tcl 2>&1 \
	  | tee $(LOG_DIR)/clocks_$(CLOCK_STAGE)_$$corner.log | awk '/^clock_tree|^FAIL|^Error/' || exit 1; done

check-clocks: $(FLOW_DIR)/$(CLOCK_STAGE).odb scripts/clock_tree.tcl
	@$(call clock_run,$(CLOCK_LATENCY_LIMIT))

# The check must fail when the insertion delay limit is below the tree's
check-clocks-bad: $(FLOW_DIR)/$(CLOCK_STAGE).odb scripts/clock_tree.tcl
	@if ( $(call clock_run,1.0) ); then \
	  echo "check-clocks-bad: the check passed a tree over its limit"; exit 1; \
	else echo "check-clocks-bad: the check failed a tree over its limit, as it must"; fi

# Scan shift and four-state checks
include tools/sim.mk

CHECK_DIR := $(if $(filter 320,$(GRADE)),build/scan_320,build/scan)
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_CHAINS ?= $(REPORT_DIR)/scan_chains.txt
SCAN_CUT_CHAIN ?= 3
XPROP_NETLIST ?= $(SCAN_NETLIST)
# Clock period of the four-state runs in ns, the bench's 8.333 ns when empty
XPROP_PERIOD_NS ?=
XPROP_ARGS := $(if $(XPROP_PERIOD_NS),$(CHECK_DIR)/xprop_period.args)
CELL_MODELS := $(addprefix $(KIT_DIR)/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
SRAM_MODELS := $(foreach shape,$(SRAM_SHAPES),$(KIT_DIR)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(shape)_c2_bm_bist.v) \
  $(KIT_DIR)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
DESIGN_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: check-scan check-scan-bad check-xprop check-xprop-bad

# Copy the netlist and chain report into $(1), with set-up options $(2)
scan_setup = $(PYTHON) tb/scan/scan_setup.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --output $(1) \
  $(foreach model,$(CELL_MODELS) $(SRAM_MODELS),--cells $(model)) $(2) \
  && printf '%s\n' tb/scan/kb_scan_tb.sv $(1)/kangaroo_bre.v $(SRAM_MODELS) $(CELL_MODELS) > $(1)/files.f

check-scan:
	@$(call scan_setup,$(CHECK_DIR)/scan,)
	@start=$$SECONDS; \
	$(call simulate,$(CHECK_DIR)/scan/files.f $(CHECK_DIR)/scan/chains.args,kb_scan_tb,$(CHECK_DIR)/scan/run.log) \
	  && grep -q '^SCAN PASS$$' $(CHECK_DIR)/scan/run.log \
	  || { echo "check-scan: the run failed, see $(CHECK_DIR)/scan/run.log"; exit 1; }; \
	echo "check-scan: every chain shifted, $$(( SECONDS - start )) s"

# The check must fail on a copy of the netlist with one hop of a chain skipped
check-scan-bad:
	@$(call scan_setup,$(CHECK_DIR)/scan_bad,--cut $(SCAN_CUT_CHAIN))
	@if $(call simulate,$(CHECK_DIR)/scan_bad/files.f $(CHECK_DIR)/scan_bad/chains.args,kb_scan_tb,$(CHECK_DIR)/scan_bad/run.log); then \
	  echo "check-scan-bad: the check passed a cut chain"; exit 1; fi
	@grep -q '^kb_scan_tb: chain $(SCAN_CUT_CHAIN) length [0-9]* FAIL' $(CHECK_DIR)/scan_bad/run.log \
	  && grep -q '^SCAN FAIL$$' $(CHECK_DIR)/scan_bad/run.log \
	  || { echo "check-scan-bad: the run ended without naming chain $(SCAN_CUT_CHAIN)"; exit 1; }
	@echo "check-scan-bad: the check failed the cut chain $(SCAN_CUT_CHAIN), as it must"

# Run the four-state testbench on the RTL and on the final netlist
check-xprop:
	@test -f $(XPROP_NETLIST) || { echo "check-xprop: no netlist $(XPROP_NETLIST)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/xprop_rtl $(CHECK_DIR)/xprop_netlist
	@$(if $(XPROP_ARGS),echo +period_ns=$(XPROP_PERIOD_NS) > $(XPROP_ARGS))
	@cp $(XPROP_NETLIST) $(CHECK_DIR)/xprop_netlist/kangaroo_bre.v
	@printf '%s\n' tb/scan/kb_xprop_tb.sv $(DESIGN_RTL) $(SRAM_MODELS) $(CELL_MODELS) > $(CHECK_DIR)/xprop_rtl/files.f
	@printf '%s\n' tb/scan/kb_xprop_tb.sv $(CHECK_DIR)/xprop_netlist/kangaroo_bre.v $(SRAM_MODELS) $(CELL_MODELS) \
	  > $(CHECK_DIR)/xprop_netlist/files.f
	@failed=""; for run in rtl netlist; do \
	  echo "check-xprop: $$run"; start=$$SECONDS; \
	  log=$(CHECK_DIR)/xprop_$$run/run.log; \
	  $(call simulate,$(CHECK_DIR)/xprop_$$run/files.f $(XPROP_ARGS),kb_xprop_tb,$$log) && grep -q '^XPROP PASS$$' $$log \
	    && echo "check-xprop: $$run passed, $$(( SECONDS - start )) s" \
	    || { echo "check-xprop: $$run FAILED, $$(( SECONDS - start )) s"; failed="$$failed $$run"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "check-xprop: failed on$$failed"; exit 1; fi

# Testbench runs at several clock periods in the simulator: both grades'
# periods and 8.0 ns, on which every edge of clk falls on a whole nanosecond.
# The 320-level derivative runs its own cases at its period and 8.0 ns, with
# the defines of its grade, in folders of its own.
ifeq ($(GRADE),320)
BENCH_PERIODS ?= 8.333 8.0
BENCH_DESIGN := design_320.json
BENCH_SUFFIX := _320
else
BENCH_PERIODS ?= 8.333 7.5 8.0
BENCH_DESIGN := design.json
BENCH_SUFFIX :=
endif
BENCH_JOBS ?= 3
BENCH_THREADS ?= 4
BENCH_PERIODS_DIR := build/bench_periods$(BENCH_SUFFIX)
# Entries of the design description, with the spaces inside an entry written as %
BENCH_ENTRIES := $(shell $(PYTHON) -c 'import json; print(" ".join(e.replace(" ", "%") for e in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))')

# Run every entry at every period, BENCH_JOBS at a time, and print a line for
# each run and a summary. With no pattern every run must end in BENCH PASS;
# with one every run must fail and print it.
# $(1) folder, $(2) RTL files, $(3) entries, $(4) periods, $(5) name, $(6) pattern
bench_runs = rm -rf $(1) && mkdir -p $(1) \
	&& printf '%s\n' tb/kb_tb.sv $(2) $(SRAM_MODELS) $(CELL_MODELS) > $(1)/files.f \
	&& start=$$SECONDS; \
	run_one() { \
	  local log=$$1 label=$$2 begin=$$SECONDS; shift 2; \
	  $(call simulate_quiet,$(1)/files.f,kb_tb,$$log,$$*); \
	  local status=$$?; \
	  if [ -z '$(6)' ]; then \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "$(5): $$label passed, $$(( SECONDS - begin )) s"; \
	    else \
	      echo "$(5): $$label FAILED, $$(( SECONDS - begin )) s: $$(grep -m1 'BENCH FAIL' $$log || tail -n 1 $$log)"; \
	      touch $$log.miss; \
	    fi; \
	  elif [ $$status -ne 0 ] && grep -q '$(6)' $$log; then \
	    echo "$(5): $$label failed as it must, $$(( SECONDS - begin )) s: $$(grep -m1 '$(6)' $$log)"; \
	  else \
	    echo "$(5): $$label did not fail with '$(6)': $$(grep -m1 'BENCH FAIL' $$log || tail -n 1 $$log)"; \
	    touch $$log.miss; \
	  fi; \
	}; \
	for period in $(4); do \
	  mkdir -p $(1)/$$period; \
	  for entry in $(3); do \
	    args="$${entry//%/ }"; \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    while [ $$(jobs -rp | wc -l) -ge $(BENCH_JOBS) ]; do sleep 1; done; \
	    echo "$(5): starting $$name at $$period ns"; \
	    run_one $(1)/$$period/$$name.log "$$name at $$period ns" $$args +period_ns=$$period & \
	  done; \
	done; \
	wait; \
	runs=$$(ls $(1)/*/*.log | wc -l); misses=$$(ls $(1)/*/*.miss 2>/dev/null | wc -l); \
	echo "$(5): $$runs runs, $$misses missed, $$(( SECONDS - start )) s, logs in $(1)"; \
	test $$runs -eq $$(( $(words $(3)) * $(words $(4)) )) && test $$misses -eq 0

.PHONY: bench-periods bench-periods-bad
bench-periods: SIMULATOR_THREADS = $(BENCH_THREADS)
bench-periods:
	@$(call bench_runs,$(BENCH_PERIODS_DIR),$(DESIGN_RTL),$(BENCH_ENTRIES),$(BENCH_PERIODS),bench-periods,)

# The bench must fail at every period on RTL that keeps edge_tready or
# pix_tvalid in the core reset, naming the signal. Only the runs with core
# resets are made, and the pixel stream runs only in mid-band resets.
BENCH_BAD_DIR := build/bench_periods_bad$(BENCH_SUFFIX)
BENCH_BAD_EDGE_ENTRIES := +test=core_reset,ring_reset +test=reset_sweep
BENCH_BAD_PIXEL_ENTRIES := +test=core_reset,ring_reset
# The handshake's register loses its reset and the port its gate with the
# reset pin, either of which alone keeps the port at 0 in reset
# $(1) copy, $(2) file, $(3) register, $(4) port
bench_bad_copy = mkdir -p $(BENCH_BAD_DIR)/$(1)/rtl && cp $(DESIGN_RTL) $(BENCH_BAD_DIR)/$(1)/rtl/ \
	&& sed -i '0,/^ *$(3) <= 1.b0;$$/{//d}' $(BENCH_BAD_DIR)/$(1)/rtl/$(2) \
	&& sed -i 's/^\( *assign $(4) = $(3)\) [&]*  *rst_n_pin;$$/\1;/' $(BENCH_BAD_DIR)/$(1)/rtl/$(2) \
	&& test "$$(diff rtl/$(2) $(BENCH_BAD_DIR)/$(1)/rtl/$(2) | grep -c '^<')" = 2 \
	  || { echo "bench-periods-bad: the reset of $(3) or the gate of $(4) was not found in $(2)"; exit 1; }

bench-periods-bad: SIMULATOR_THREADS = $(BENCH_THREADS)
bench-periods-bad:
	@rm -rf $(BENCH_BAD_DIR)
	@$(call bench_bad_copy,edge,kb_edge_intake.sv,edge_open,edge_tready)
	@$(call bench_bad_copy,pixel,kb_line_writer.sv,word_valid,pix_tvalid)
	@$(call bench_runs,$(BENCH_BAD_DIR)/edge/runs,$(patsubst rtl/%,$(BENCH_BAD_DIR)/edge/rtl/%,$(DESIGN_RTL)),$(BENCH_BAD_EDGE_ENTRIES),$(BENCH_PERIODS),bench-periods-bad,BENCH FAIL edge_tready)
	@$(call bench_runs,$(BENCH_BAD_DIR)/pixel/runs,$(patsubst rtl/%,$(BENCH_BAD_DIR)/pixel/rtl/%,$(DESIGN_RTL)),$(BENCH_BAD_PIXEL_ENTRIES),$(BENCH_PERIODS),bench-periods-bad,BENCH FAIL pix_tvalid)
	@echo "bench-periods-bad: every run failed on RTL without the reset of edge_tready or pix_tvalid, naming it, as it must"

# The fill change run on the RTL at the grades' periods and one between them
FILL_CHANGE_DIR := build/fill_change$(BENCH_SUFFIX)
FILL_CHANGE_PERIODS_NS := 8.333 7.5 8.0
# Five cycles off the constant of the bound, more than the runs' margin
FILL_CHANGE_BAD_BASE := 530

.PHONY: bench-fill-change bench-fill-change-bad
bench-fill-change:
	@mkdir -p $(FILL_CHANGE_DIR)
	@printf '%s\n' tb/kb_tb.sv $(DESIGN_RTL) $(SRAM_MODELS) $(CELL_MODELS) > $(FILL_CHANGE_DIR)/files.f
	@for period in $(FILL_CHANGE_PERIODS_NS); do \
	  log=$(FILL_CHANGE_DIR)/fill_change_$$period.log; start=$$SECONDS; \
	  $(call simulate_quiet,$(FILL_CHANGE_DIR)/files.f,kb_tb,$$log,+test=fill_change +period_ns=$$period) \
	    && grep -q '^BENCH PASS' $$log \
	    || { grep -m1 'BENCH FAIL' $$log; echo "bench-fill-change: fails at $$period ns, see $$log"; exit 1; }; \
	  echo "bench-fill-change: passes at $$period ns, $$(grep '^FIGURE' $$log | tr '\n' ' ')$$(( SECONDS - start )) s"; \
	done

# The run must fail when the bound's constant is lowered below the figures
bench-fill-change-bad:
	@mkdir -p $(FILL_CHANGE_DIR)
	@printf '%s\n' tb/kb_tb.sv $(DESIGN_RTL) $(SRAM_MODELS) $(CELL_MODELS) > $(FILL_CHANGE_DIR)/files.f
	@log=$(FILL_CHANGE_DIR)/fill_change_bad.log; \
	if $(call simulate_quiet,$(FILL_CHANGE_DIR)/files.f,kb_tb,$$log,+test=fill_change +fill_change_base=$(FILL_CHANGE_BAD_BASE)) \
	  && grep -q '^BENCH PASS' $$log; then \
	  echo "bench-fill-change-bad: the run passed with the bound's constant at $(FILL_CHANGE_BAD_BASE)"; exit 1; fi; \
	grep -m1 'BENCH FAIL case fill_change_[a-z]*: fill_change_[a-z]*_cycles [0-9]*, more than the bound' $$log \
	  || { echo "bench-fill-change-bad: the run failed without naming a case over its bound, see $$log"; exit 1; }; \
	echo "bench-fill-change-bad: the run failed with the bound's constant at $(FILL_CHANGE_BAD_BASE), as it must"

# The counter_carry run must fail on RTL whose carry into the upper half of
# BAD_WORDS takes the count event inverted, at the read of 65,535
COUNTER_CARRY_BAD_DIR := build/counter_carry_bad$(BENCH_SUFFIX)
COUNTER_CARRY_BAD_RTL := $(patsubst rtl/%,$(COUNTER_CARRY_BAD_DIR)/rtl/%,$(DESIGN_RTL))

.PHONY: bench-counter-carry-bad
bench-counter-carry-bad: SIMULATOR_THREADS = $(BENCH_THREADS)
bench-counter-carry-bad:
	@rm -rf $(COUNTER_CARRY_BAD_DIR) && mkdir -p $(COUNTER_CARRY_BAD_DIR)/rtl
	@cp $(DESIGN_RTL) $(COUNTER_CARRY_BAD_DIR)/rtl/
	@sed -i 's/^\( *count_carry\[i\] <= \)count_event\[i\] &/\1(count_event[i] ^ (i == 0)) \&/' \
	  $(COUNTER_CARRY_BAD_DIR)/rtl/kb_regs.sv
	@! cmp -s rtl/kb_regs.sv $(COUNTER_CARRY_BAD_DIR)/rtl/kb_regs.sv \
	  || { echo "bench-counter-carry-bad: the carry of the counters was not found in kb_regs.sv"; exit 1; }
	@printf '%s\n' tb/kb_tb.sv $(COUNTER_CARRY_BAD_RTL) $(SRAM_MODELS) $(CELL_MODELS) > $(COUNTER_CARRY_BAD_DIR)/files.f
	@log=$(COUNTER_CARRY_BAD_DIR)/run.log; start=$$SECONDS; \
	echo "bench-counter-carry-bad: running counter_carry with the carry of BAD_WORDS on the inverted event"; \
	if $(call simulate_quiet,$(COUNTER_CARRY_BAD_DIR)/files.f,kb_tb,$$log,+test=counter_carry) \
	  && grep -q '^BENCH PASS' $$log; then \
	  echo "bench-counter-carry-bad: the run passed the inverted carry event"; exit 1; fi; \
	grep -m1 'BENCH FAIL BAD_WORDS reads [0-9a-f]*, expected 0000ffff' $$log \
	  || { echo "bench-counter-carry-bad: the run did not fail at the read of 65,535, see $$log"; exit 1; }; \
	echo "bench-counter-carry-bad: the run failed on the inverted carry event, as it must, $$(( SECONDS - start )) s"

# Bad cases of the 320-level derivative, each on a copy of the RTL with the
# derivative's defines, whatever the grade. The level bit and the fill table
# address lose bit 8, so levels 256 to 319 alias 0 to 63, and the runs with
# levels above 255 must show it in a pixel. The 128-level top, which ignores
# KB_FILL_LEVELS, must fail every entry on the ID check.
BENCH_320_BAD_DIR := build/bench_320_bad
BENCH_320_DEFINES := KB_FILL_LEVELS=320 KB_CASE_ROOT="tests/cases_320/"
BENCH_320_ENTRIES := $(shell $(PYTHON) -c 'import json; print(" ".join(e.replace(" ", "%") for e in json.load(open("design_320.json"))["bench"]["plusargs"]))')
BENCH_320_LEVEL_ENTRIES := +test=rules,sorting +test=images,column +test=records,bands,record_pass
BENCH_320_FILL_ENTRIES := +test=rules,sorting +test=images,column
BENCH_320_PIXEL_MESSAGE := BENCH FAIL case \(levels\|images\|records\) line [0-9]* pair [0-9]*: pix_tdata
BENCH_320_ID_MESSAGE := BENCH FAIL ID reads 4b420080, expected 4b420140
BENCH_320_LEVEL_SED := s/^\( *taken_level <= \)token_level;/\1token_level \& 255;/
BENCH_320_FILL_SED := s/^\( *\.addr  (\)fill_addr),/\1fill_addr \& 255),/
BENCH_320_ID_SED := s/^\( *parameter int FILL_LEVELS = \)`KB_FILL_LEVELS,/\1128,/

# Copy the RTL into $(BENCH_320_BAD_DIR)/$(1) and change $(2) with the sed script $(3)
bench_320_copy = rm -rf $(BENCH_320_BAD_DIR)/$(1) && mkdir -p $(BENCH_320_BAD_DIR)/$(1)/rtl \
	&& cp $(DESIGN_RTL) $(BENCH_320_BAD_DIR)/$(1)/rtl/ && sed -i '$(3)' $(BENCH_320_BAD_DIR)/$(1)/rtl/$(2) \
	&& { ! cmp -s rtl/$(2) $(BENCH_320_BAD_DIR)/$(1)/rtl/$(2) \
	  || { echo "bench-320-$(1)-bad: the line to change was not found in $(2)"; exit 1; }; }
bench_320_rtl = $(patsubst rtl/%,$(BENCH_320_BAD_DIR)/$(1)/rtl/%,$(DESIGN_RTL))

.PHONY: bench-320-level-bit-bad bench-320-fill-address-bad bench-320-id-bad
bench-320-level-bit-bad bench-320-fill-address-bad bench-320-id-bad: SIMULATOR_THREADS = $(BENCH_THREADS)
bench-320-level-bit-bad bench-320-fill-address-bad bench-320-id-bad: SIMULATOR_DEFINES = $(BENCH_320_DEFINES)

bench-320-level-bit-bad:
	@$(call bench_320_copy,level-bit,kb_span_gen.sv,$(BENCH_320_LEVEL_SED))
	@$(call bench_runs,$(BENCH_320_BAD_DIR)/level-bit/runs,$(call bench_320_rtl,level-bit),$(BENCH_320_LEVEL_ENTRIES),8.333,bench-320-level-bit-bad,$(BENCH_320_PIXEL_MESSAGE))
	@echo "bench-320-level-bit-bad: every run failed on a pixel with bit 8 of the span generator's level tied to 0, as it must"

bench-320-fill-address-bad:
	@$(call bench_320_copy,fill-address,kb_compositor.sv,$(BENCH_320_FILL_SED))
	@$(call bench_runs,$(BENCH_320_BAD_DIR)/fill-address/runs,$(call bench_320_rtl,fill-address),$(BENCH_320_FILL_ENTRIES),8.333,bench-320-fill-address-bad,$(BENCH_320_PIXEL_MESSAGE))
	@echo "bench-320-fill-address-bad: every run failed on a pixel with bit 8 of the fill table address tied to 0, as it must"

bench-320-id-bad:
	@$(call bench_320_copy,id,kangaroo_bre.sv,$(BENCH_320_ID_SED))
	@$(call bench_runs,$(BENCH_320_BAD_DIR)/id/runs,$(call bench_320_rtl,id),$(BENCH_320_ENTRIES),8.333,bench-320-id-bad,$(BENCH_320_ID_MESSAGE))
	@echo "bench-320-id-bad: every entry failed on the ID check with the 128-level top under the 320-level bench, as it must"

# The check must fail on RTL whose pix_tlast register has lost its reset
XPROP_BAD_RTL := $(patsubst rtl/%,$(CHECK_DIR)/xprop_bad/rtl/%,$(DESIGN_RTL))

check-xprop-bad:
	@rm -rf $(CHECK_DIR)/xprop_bad && mkdir -p $(CHECK_DIR)/xprop_bad/rtl
	@cp $(DESIGN_RTL) $(CHECK_DIR)/xprop_bad/rtl/
	@sed -i '0,/^ *pix_tlast <= 1.b0;$$/{//d}' $(CHECK_DIR)/xprop_bad/rtl/kb_line_writer.sv
	@! cmp -s rtl/kb_line_writer.sv $(CHECK_DIR)/xprop_bad/rtl/kb_line_writer.sv \
	  || { echo "check-xprop-bad: the reset of pix_tlast was not found"; exit 1; }
	@printf '%s\n' tb/scan/kb_xprop_tb.sv $(XPROP_BAD_RTL) $(SRAM_MODELS) $(CELL_MODELS) > $(CHECK_DIR)/xprop_bad/files.f
	@$(if $(XPROP_ARGS),echo +period_ns=$(XPROP_PERIOD_NS) > $(XPROP_ARGS))
	@if $(call simulate,$(CHECK_DIR)/xprop_bad/files.f $(XPROP_ARGS),kb_xprop_tb,$(CHECK_DIR)/xprop_bad/run.log); then \
	  echo "check-xprop-bad: the check passed RTL without the reset of pix_tlast"; exit 1; fi
	@grep -q '^kb_xprop_tb: pix_tlast unknown at' $(CHECK_DIR)/xprop_bad/run.log \
	  && grep -q '^XPROP FAIL$$' $(CHECK_DIR)/xprop_bad/run.log \
	  || { echo "check-xprop-bad: the run ended without naming pix_tlast"; exit 1; }
	@echo "check-xprop-bad: the check failed RTL without the reset of pix_tlast, as it must"

# Feed points of sign-off's drop analysis, where the chip's TopMetal2 straps
# would cross the block's TopMetal1 straps; the output is committed
.PHONY: power-sources
POWER_SOURCES := signoff/kangaroo_bre$(if $(filter 320,$(GRADE)),_320)_power.toml
power-sources: $(FLOW_DIR)/final.def scripts/power_sources.py flow/settings.tcl
	$(PYTHON) scripts/power_sources.py --def $(FLOW_DIR)/final.def --settings flow/settings.tcl \
	  --output $(POWER_SOURCES)

# Whole sign-off: every stage from the RTL to GDS, the sign-off command and
# the project's own checks, each run even when one before it fails
OWN_CHECKS := check-layout check-layout-bad check-clocks check-clocks-bad \
  check-scan check-scan-bad check-xprop check-xprop-bad pin-order-compare pin-order-compare-bad \
  bench-periods bench-periods-bad bench-fill-change-bad bench-counter-carry-bad
GRADE_OWN_CHECKS := check-layout check-layout-routed check-layout-routed-bad check-clocks check-scan check-xprop \
  pin-order-compare pin-order-compare-bad
DERIVATIVE_OWN_CHECKS := check-layout check-layout-routed check-layout-routed-bad check-clocks check-scan check-xprop \
  pin-order-compare pin-order-compare-bad bench-periods bench-fill-change-bad \
  bench-320-level-bit-bad bench-320-fill-address-bad bench-320-id-bad
ECO_OWN_CHECKS := kit-check-bad check-eco check-eco-bad check-layout-eco check-clocks-eco \
  check-scan-eco check-xprop-eco
.PHONY: signoff
# Pass --record to write the figures of a passing run to runs/signoff.csv
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) gds
	@failed=""; \
	echo "== sign-off command"; \
	signoff run signoff/kangaroo_bre.toml $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	echo "== feed points of the drop analysis"; \
	{ $(MAKE) power-sources && git diff --exit-code --stat signoff/kangaroo_bre_power.toml; } || failed="$$failed power-sources"; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) $$check CLOCK_STAGE=final || failed="$$failed $$check"; \
	done; \
	echo "== kit update and ECO"; \
	$(MAKE) eco || failed="$$failed eco"; \
	{ $(MAKE) eco-except && git diff --exit-code --stat signoff/kangaroo_bre_eco_removed.toml; } || failed="$$failed eco-except"; \
	echo "== sign-off command, ECO"; \
	signoff run signoff/kangaroo_bre_eco.toml $(SIGNOFF_ARGS) || failed="$$failed signoff-eco"; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	echo "== 133 MHz grade"; \
	{ $(MAKE) grade-design && git diff --exit-code --stat design_133.json design_320.json design_rev1.json; } \
	  || failed="$$failed grade-design"; \
	$(MAKE) gds GRADE=133 || failed="$$failed gds-133"; \
	echo "== sign-off command, 133 MHz grade"; \
	signoff run signoff/kangaroo_bre_133.toml $(SIGNOFF_ARGS) || failed="$$failed signoff-133"; \
	{ $(MAKE) power-sources GRADE=133 && git diff --exit-code --stat signoff/kangaroo_bre_power.toml; } \
	  || failed="$$failed power-sources-133"; \
	for check in $(GRADE_OWN_CHECKS); do \
	  echo "== $$check, 133 MHz grade"; \
	  $(MAKE) $$check GRADE=133 CLOCK_STAGE=final || failed="$$failed $$check-133"; \
	done; \
	echo "== 320-level derivative"; \
	$(MAKE) gds GRADE=320 || failed="$$failed gds-320"; \
	echo "== sign-off command, 320-level derivative"; \
	signoff run signoff/kangaroo_bre_320.toml $(SIGNOFF_ARGS) || failed="$$failed signoff-320"; \
	{ $(MAKE) power-sources GRADE=320 && git diff --exit-code --stat signoff/kangaroo_bre_320_power.toml; } \
	  || failed="$$failed power-sources-320"; \
	for check in $(DERIVATIVE_OWN_CHECKS); do \
	  echo "== $$check, 320-level derivative"; \
	  $(MAKE) $$check GRADE=320 CLOCK_STAGE=final || failed="$$failed $$check-320"; \
	done; \
	echo "== revision 1"; \
	$(MAKE) rev1-sources rev1-synthesis rev1 || failed="$$failed rev1"; \
	echo "== sign-off command, revision 1"; \
	signoff run signoff/kangaroo_bre_rev1.toml $(SIGNOFF_ARGS) || failed="$$failed signoff-rev1"; \
	for check in $(REV1_OWN_CHECKS); do \
	  echo "== $$check, revision 1"; \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# The design descriptions of the 133 MHz grade, of the 320-level derivative
# and of revision 1, written from design.json; the outputs are committed
.PHONY: grade-design
grade-design: design.json scripts/grade_design.py
	$(PYTHON) scripts/grade_design.py --design design.json --period-ns 7.5 --output design_133.json
	$(PYTHON) scripts/grade_design.py --design design.json --period-ns 8.333 --define KB_FILL_LEVELS=320 \
	  --bench-define 'KB_CASE_ROOT="tests/cases_320/"' --data tests/cases_320 --bench-seconds 40 --output design_320.json
	$(PYTHON) scripts/grade_design.py --design design.json --period-ns 8.333 \
	  $(foreach file,$(REV1_SOURCES),--source $(file)=$(REV1_DIR)/$(file)) \
	  --extend-run '$(REV1_EXTENDED_RUN)=$(REV1_EXTENDED_RUN),$(REV1_BENCH_TESTS)' --output design_rev1.json

# Release: the whole sign-off of the five configurations at the release
# bars, the bad cases that only CI runs otherwise, the loops and worst-path
# tables of the frozen layout, the grade and the derivative, then the hand-off
# views of all five sets and their check, each run even when one before it fails
CLOSURE_GRADES := 120 133 320
.PHONY: release
release:
	@failed=""; \
	$(MAKE) signoff SIGNOFF_ARGS=--release || failed="$$failed signoff"; \
	echo "== bad cases of the placement gate and the equivalence job"; \
	$(MAKE) ci-place-bad || failed="$$failed ci-place-bad"; \
	$(MAKE) equivalence-bad || failed="$$failed equivalence-bad"; \
	for grade in $(CLOSURE_GRADES); do \
	  echo "== loops and worst-path tables, GRADE=$$grade"; \
	  $(MAKE) loops GRADE=$$grade || failed="$$failed loops-$$grade"; \
	  $(MAKE) closure-paths GRADE=$$grade || failed="$$failed closure-paths-$$grade"; \
	  $(MAKE) closure-paths-bad GRADE=$$grade || failed="$$failed closure-paths-bad-$$grade"; \
	done; \
	echo "== hand-off views"; \
	$(MAKE) handoff || failed="$$failed handoff"; \
	echo "== hand-off check on damaged views"; \
	$(MAKE) handoff-check-bad || failed="$$failed handoff-check-bad"; \
	if [ -n "$$failed" ]; then echo "release: failed:$$failed"; exit 1; fi; \
	echo "release: every step passed"

# The derivative's pin table, for the integration notes; the output is committed
.PHONY: pin-order-derivative
pin-order-derivative: build/flow_320/final.def scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py --def build/flow_320/final.def --command "make pin-order-derivative" \
	  --output doc/pin_order_320.rst

# Compare the layout's pin table with a release's, ignoring the generator's
# line: the 120 MHz database with release 1.0's, the 133 MHz grade with
# release 1.1's (whose table equals release 1.0's). The derivative spreads
# the pins over its own edges, so only name, direction, edge, order and layer
# are compared (the first five columns).
RELEASE_1_0 := d3fc02d
RELEASE_1_1 := 521d9b2
PIN_COMPARE_COLUMNS := 1-7
PIN_COMPARE_WHAT := edge, order, layer and place
ifeq ($(GRADE),133)
PIN_REFERENCE := $(RELEASE_1_1)
PIN_REFERENCE_NAME := release 1.1
PIN_COMPARE_DIR := build/pin_order_133
else ifeq ($(GRADE),320)
PIN_REFERENCE := $(RELEASE_1_0)
PIN_REFERENCE_NAME := release 1.0
PIN_COMPARE_DIR := build/pin_order_320
PIN_COMPARE_COLUMNS := 1-5
PIN_COMPARE_WHAT := edge, order and layer
else
PIN_REFERENCE := $(RELEASE_1_0)
PIN_REFERENCE_NAME := release 1.0
PIN_COMPARE_DIR := build/pin_order
endif
.PHONY: pin-order-compare pin-order-compare-bad
pin-order-compare: $(FLOW_DIR)/final.def scripts/pin_order.py
	@mkdir -p $(PIN_COMPARE_DIR)
	$(PYTHON) scripts/pin_order.py --def $(FLOW_DIR)/final.def --command "make pin-order-compare" \
	  --output $(PIN_COMPARE_DIR)/built.rst
	git show $(PIN_REFERENCE):doc/pin_order.rst > $(PIN_COMPARE_DIR)/reference.rst
	@rows=$$(tail -n +2 $(PIN_COMPARE_DIR)/built.rst | grep -c '^   "'); \
	if [ "$$rows" -lt 300 ]; then echo "pin-order-compare: only $$rows pin rows in the built table"; exit 1; fi; \
	if diff <(tail -n +2 $(PIN_COMPARE_DIR)/reference.rst | cut -d, -f$(PIN_COMPARE_COLUMNS)) \
	  <(tail -n +2 $(PIN_COMPARE_DIR)/built.rst | cut -d, -f$(PIN_COMPARE_COLUMNS)) > $(PIN_COMPARE_DIR)/diff.txt; then \
	  echo "pin-order-compare: all $$rows pins match $(PIN_REFERENCE_NAME) (commit $(PIN_REFERENCE)) in $(PIN_COMPARE_WHAT)"; \
	else head -n 20 $(PIN_COMPARE_DIR)/diff.txt; echo "pin-order-compare: the pin table differs from $(PIN_REFERENCE_NAME)'s"; exit 1; fi

# The comparison must fail on a table with two neighbouring pins swapped
pin-order-compare-bad: pin-order-compare
	@awk '/^   "``edge_tdata\[0\]``"/ {held = $$0; next} {print} held != "" {print held; held = ""}' \
	  $(PIN_COMPARE_DIR)/built.rst > $(PIN_COMPARE_DIR)/bad.rst
	@if diff -q <(tail -n +2 $(PIN_COMPARE_DIR)/reference.rst | cut -d, -f$(PIN_COMPARE_COLUMNS)) \
	  <(tail -n +2 $(PIN_COMPARE_DIR)/bad.rst | cut -d, -f$(PIN_COMPARE_COLUMNS)) > /dev/null; then \
	  echo "pin-order-compare-bad: a table with two pins swapped compared equal"; exit 1; fi
	@echo "pin-order-compare-bad: the comparison failed a table with edge_tdata[0] moved one row down, as it must"

# Kit-update ECO
include flow/eco.mk

# Hand-off views of the frozen and the ECO database
include flow/handoff.mk

# Paths that set the slack, and the one-cycle loops
include flow/closure.mk

# Revision 1 of the 120 MHz database: patched sources, synthesis and ECO
include eco/rev1.mk

# Revision 1 spare groups and their checks
include eco/spares.mk

# Revision 1 scope of the patch
include eco/scope.mk

# Revision 1 testbenches
include eco/bench.mk

# Revision 1 picture and cell table
include eco/picture.mk

# Stress testbench
include tb/stress.mk
