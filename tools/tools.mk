# Tool commands, synthesis and equivalence

SYNTHESIS_TOOL ?= gatesyn
PLACE_ROUTE_TOOL ?= laypnr
SIMULATOR_TOOL ?= poppy
EQUIVALENCE_TOOL ?= eqcheck
TOOL_THREADS ?= 8

# Report each tool command and its version
tools:
	@status=0; for tool in $(SYNTHESIS_TOOL) $(PLACE_ROUTE_TOOL) $(SIMULATOR_TOOL) $(EQUIVALENCE_TOOL); do \
	  if command -v $$tool > /dev/null; then echo "found $$($$tool --version 2>&1 | head -n 1)"; \
	  else echo "missing $$tool"; status=1; fi; \
	done; exit $$status

# Kit views for synthesis
PDK_ROOT ?= /opt/pdk
SYNTHESIS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTHESIS_CELL_LIB ?= $(SYNTHESIS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTHESIS_SRAM_LIBS := $(foreach shape,256x64 256x48 512x64,$(SYNTHESIS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(shape)_c2_bm_bist_slow_1p08V_125C.lib)
SYNTHESIS_TECH_LEF ?= $(SYNTHESIS_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

# Design sources from design.json
design_list = $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["$(1)"] or []))'))
SYNTHESIS_TOP ?= kangaroo_bre
SYNTHESIS_RTL := $(call design_list,files)
SYNTHESIS_INCLUDES := $(call design_list,inc)

# Settings, overridable from the command line
# SYNTHESIS_PARAMETERS takes NAME=VALUE words for the top's parameters, and
# SYNTHESIS_DEFINES NAME=VALUE words for the text's defines.
SYNTHESIS_DIR ?= build/synth
SYNTHESIS_PARAMETERS ?=
SYNTHESIS_DEFINES ?=
SYNTHESIS_DONT_USE ?= $(DONT_USE_CELLS)
SYNTHESIS_SDC ?= constraints/kangaroo_bre_func.sdc
SYNTHESIS_HIERARCHY ?= 0
# The least period that the mapper aims at, and a file of cells it must not use
SYNTHESIS_AIM_NS ?= 8.0
SYNTHESIS_BANNED_FILE ?=
SYNTHESIS_VIEWS ?=
SYNTHESIS_NETLIST := $(SYNTHESIS_DIR)/$(SYNTHESIS_TOP).v

.PHONY: tools synthesis size-units equivalence equivalence-bad

synthesis: $(SYNTHESIS_NETLIST)

$(SYNTHESIS_NETLIST): design.json $(SYNTHESIS_RTL) $(SYNTHESIS_SDC) constraints/kangaroo_bre_grade.sdc tools/synth.tcl tools/tools.mk \
    $(SYNTHESIS_VIEWS)
	@mkdir -p $(SYNTHESIS_DIR)
	@rm -rf $(SYNTHESIS_NETLIST) $(SYNTHESIS_DIR)/stages
	@echo "synthesis: $(SYNTHESIS_TOP) $(SYNTHESIS_PARAMETERS) $(SYNTHESIS_DEFINES) into $(SYNTHESIS_NETLIST), log in $(SYNTHESIS_DIR)/$(SYNTHESIS_TOP).log"
	@SYNTHESIS_TOP='$(SYNTHESIS_TOP)' \
	SYNTHESIS_DIR='$(SYNTHESIS_DIR)' \
	SYNTHESIS_LIBS='$(SYNTHESIS_CELL_LIB) $(SYNTHESIS_SRAM_LIBS)' \
	SYNTHESIS_TECH_LEF='$(SYNTHESIS_TECH_LEF)' \
	SYNTHESIS_THREADS='$(TOOL_THREADS)' \
	SYNTHESIS_DONT_USE='$(SYNTHESIS_DONT_USE)' \
	SYNTHESIS_BANNED_FILE='$(SYNTHESIS_BANNED_FILE)' \
	SYNTHESIS_AIM_NS='$(SYNTHESIS_AIM_NS)' \
	SYNTHESIS_PARAMETERS='$(SYNTHESIS_PARAMETERS)' \
	SYNTHESIS_DEFINES='$(SYNTHESIS_DEFINES)' \
	SYNTHESIS_HIERARCHY='$(SYNTHESIS_HIERARCHY)' \
	SYNTHESIS_INCLUDES='$(SYNTHESIS_INCLUDES)' \
	SYNTHESIS_RTL='$(SYNTHESIS_RTL)' \
	SYNTHESIS_SDC='$(SYNTHESIS_SDC)' \
	SYNTHESIS_SDC_DIR=/opt/signoff \
	$(SYNTHESIS_TOOL) --run-record $(SYNTHESIS_DIR)/$(SYNTHESIS_TOP).run.json \
	  tools/synth.tcl > $(SYNTHESIS_DIR)/$(SYNTHESIS_TOP).log 2>&1 \
	  || { tail -n 40 $(SYNTHESIS_DIR)/$(SYNTHESIS_TOP).log; exit 1; }
	@cat $(SYNTHESIS_DIR)/$(SYNTHESIS_TOP).counts.txt

# Cells by unit, from a second synthesis that keeps the module borders
SIZE_UNITS_DIR ?= build/size_units

size-units: $(SYNTHESIS_NETLIST)
	@$(MAKE) --no-print-directory synthesis SYNTHESIS_DIR=$(SIZE_UNITS_DIR) SYNTHESIS_HIERARCHY=1
	python3 scripts/size_units.py --netlist $(SIZE_UNITS_DIR)/$(SYNTHESIS_TOP).v --flat $(SYNTHESIS_NETLIST) \
	  --top $(SYNTHESIS_TOP) $(foreach library,$(SYNTHESIS_CELL_LIB) $(SYNTHESIS_SRAM_LIBS),--liberty $(library)) \
	  --output $(SIZE_UNITS_DIR)/$(SYNTHESIS_TOP).units.txt

# Equivalence of the flow's last netlist with the RTL
# EQUIVALENCE_NETLIST is the placed netlist with its scan chains stitched.
EQUIVALENCE_NETLIST ?=
EQUIVALENCE_DIR ?= build/equivalence
EQUIVALENCE_WALL_S ?= 900

EQUIVALENCE_ENV = \
	SYNTHESIS_TOOL='$(SYNTHESIS_TOOL)' \
	EQUIVALENCE_TOOL='$(EQUIVALENCE_TOOL)' \
	TOOL_THREADS='$(TOOL_THREADS)' \
	EQUIVALENCE_TOP='$(SYNTHESIS_TOP)' \
	EQUIVALENCE_WALL_S='$(EQUIVALENCE_WALL_S)' \
	EQUIVALENCE_STAGES='$(SYNTHESIS_DIR)/stages' \
	EQUIVALENCE_LIBS='$(SYNTHESIS_CELL_LIB) $(SYNTHESIS_SRAM_LIBS)' \
	EQUIVALENCE_PARAMETERS='$(SYNTHESIS_PARAMETERS)' \
	EQUIVALENCE_DEFINES='$(SYNTHESIS_DEFINES)' \
	EQUIVALENCE_INCLUDES='$(SYNTHESIS_INCLUDES)' \
	EQUIVALENCE_RTL='$(SYNTHESIS_RTL)'

equivalence: $(SYNTHESIS_NETLIST)
	@test -n '$(EQUIVALENCE_NETLIST)' || { echo 'equivalence: EQUIVALENCE_NETLIST is not set'; exit 1; }
	@$(EQUIVALENCE_ENV) EQUIVALENCE_DIR='$(EQUIVALENCE_DIR)' bash tools/equivalence.sh '$(EQUIVALENCE_NETLIST)'

# The job must find a difference in a netlist with two ring output registers' inputs swapped
equivalence-bad: $(SYNTHESIS_NETLIST)
	@mkdir -p $(EQUIVALENCE_DIR)_bad
	@python3 tools/plant_difference.py $(SYNTHESIS_NETLIST) $(EQUIVALENCE_DIR)_bad/$(SYNTHESIS_TOP).v
	@status=0; $(EQUIVALENCE_ENV) EQUIVALENCE_DIR='$(EQUIVALENCE_DIR)_bad/run' \
	  bash tools/equivalence.sh $(EQUIVALENCE_DIR)_bad/$(SYNTHESIS_TOP).v || status=$$?; \
	if [ $$status -eq 1 ]; then echo "equivalence-bad: the job found the planted difference, as it must"; \
	else echo "equivalence-bad: the job ended with $$status on a netlist that differs"; exit 1; fi

# Banned cells against synthesis: with the kit's Liberty the case maps to the
# banned AND-OR-INVERT cell, so a netlist from the ECO's Liberty without it
# shows that synthesis honors dont_use
KIT_SYNTHESIS_CASE := tests/cases/kit_aoi.v
KIT_SYNTHESIS_DIR ?= build/kit_eco/synthesis
KIT_ECO_LIB ?=
KIT_ECO_BANNED ?=

.PHONY: kit-synthesis-check
kit-synthesis-check: $(KIT_SYNTHESIS_CASE)
	@test -f '$(KIT_ECO_LIB)' && test -s '$(KIT_ECO_BANNED)' \
	  || { echo 'kit-synthesis-check: KIT_ECO_LIB or KIT_ECO_BANNED is missing'; exit 1; }
	@mkdir -p $(KIT_SYNTHESIS_DIR)
	@for view in kit eco; do \
	  lib=$(SYNTHESIS_CELL_LIB); [ $$view = eco ] && lib=$(KIT_ECO_LIB); \
	  $(SYNTHESIS_TOOL) --top kit_aoi --lib $$lib --threads 1 -o $(KIT_SYNTHESIS_DIR)/$$view.v $(KIT_SYNTHESIS_CASE) \
	    > $(KIT_SYNTHESIS_DIR)/$$view.log 2>&1 \
	    || { echo "kit-synthesis-check: synthesis failed with the $$view Liberty"; exit 1; }; \
	  echo "kit-synthesis-check: $$view Liberty gives $$(grep -o 'sg13g2_[a-z0-9_]*' $(KIT_SYNTHESIS_DIR)/$$view.v | sort | uniq -c | xargs)"; \
	done
	@grep -q -w -F -f $(KIT_ECO_BANNED) $(KIT_SYNTHESIS_DIR)/kit.v \
	  || { echo 'kit-synthesis-check: the kit Liberty gave no banned cell, so the case proves nothing'; exit 1; }
	@if grep -w -F -f $(KIT_ECO_BANNED) $(KIT_SYNTHESIS_DIR)/eco.v; then \
	  echo 'kit-synthesis-check: FAIL synthesis placed a banned cell from the ECO Liberty'; exit 1; fi
	@echo 'kit-synthesis-check: synthesis left every banned cell out with the ECO Liberty'
