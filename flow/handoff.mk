# Hand-off views

HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_SDC_func := constraints/kangaroo_bre_func.sdc
HANDOFF_SDC_shift := constraints/kangaroo_bre_shift.sdc
HANDOFF_RUN = $(PLACE_ROUTE_TOOL) -exit -no_splash -threads $(FLOW_THREADS)

# Sign-off extracts once with the nominal rules and times the slow and fast
# corners at 1.12 and 0.88 times that capacitance, so each corner's rules are
# scaled alike.
HANDOFF_RC_SCALE_slow := 1.12
HANDOFF_RC_SCALE_typ := 1.0
HANDOFF_RC_SCALE_fast := 0.88

# Liberty of the SRAMs at one corner of theirs
sram_liberty = $(foreach shape,$(SRAM_SHAPES),$(KIT_DIR)/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(shape)_c2_bm_bist_$(1).lib)

# Frozen database, with the kit's views
FROZEN_DATABASE := $(FLOW_DIR)/final.odb
FROZEN_GDS := $(FLOW_DIR)/final.gds
FROZEN_DEF := $(FLOW_DIR)/final.def
FROZEN_LIBERTY_slow := $(KIT_DIR)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(call sram_liberty,slow_1p08V_125C)
FROZEN_LIBERTY_typ := $(KIT_DIR)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(call sram_liberty,typ_1p20V_25C)
FROZEN_LIBERTY_fast := $(KIT_DIR)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(call sram_liberty,fast_1p32V_m55C)
FROZEN_RULES := $(KIT_DIR)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# ECO database, with the kit update's views: Liberty with the banned cells
# marked, and rules with 1.12 times the capacitance on Metal1 to Metal5. The
# ECO stage sets these folders, and the defaults are its own.
ECO_DIR ?= build/eco
ECO_LIB_DIR ?= build/kit_eco
ECO_RCX_RULES ?= build/kit_eco/IHP_rcx_patterns.rules
ECO_DATABASE = $(ECO_DIR)/final.odb
ECO_GDS = $(ECO_DIR)/final.gds
ECO_DEF = $(ECO_DIR)/final.def
ECO_LIBERTY_slow = $(ECO_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(call sram_liberty,slow_1p08V_125C)
ECO_LIBERTY_typ = $(ECO_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(call sram_liberty,typ_1p20V_25C)
ECO_LIBERTY_fast = $(ECO_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(call sram_liberty,fast_1p32V_m55C)

# Run one hand-off session: $(1) views folder, $(2) script, $(3) log name
handoff_session = @mkdir -p $(1)/logs && $(HANDOFF_RUN) flow/$(2).tcl 2>&1 | tee $(1)/logs/$(3).log \
	| awk '/^handoff_|^Error|ERROR/' || { tail -n 20 $(1)/logs/$(3).log; exit 1; }

# Views of one corner: $(1) set, $(2) database, $(3) Liberty set, $(4) rules, $(5) corner
define handoff_corner
HANDOFF_TARGETS_$(1)_$(5) := $(addprefix $(HANDOFF_DIR)/$(1)/kangaroo_bre_,$(5).spef \
  $(foreach mode,$(HANDOFF_MODES),$(mode)_$(5).sdc $(mode)_$(5).lib)) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/ports/$(mode)_$(5)_handoff.txt)
$$(HANDOFF_TARGETS_$(1)_$(5)): export HANDOFF_VIEWS = $(abspath $(HANDOFF_DIR)/$(1))
$$(HANDOFF_TARGETS_$(1)_$(5)): export HANDOFF_DATABASE = $(abspath $(2))
$$(HANDOFF_TARGETS_$(1)_$(5)): export HANDOFF_CORNER = $(5)
$$(HANDOFF_TARGETS_$(1)_$(5)): export HANDOFF_LIBERTY = $(abspath $($(3)_$(5)))

$(HANDOFF_DIR)/$(1)/rc/$(5).rules: $(4) scripts/rc_rules.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/rc_rules.py --rules $(4) --scale $(HANDOFF_RC_SCALE_$(5)) --output $$@

$(HANDOFF_DIR)/$(1)/kangaroo_bre_$(5).spef: export HANDOFF_RULES = $(abspath $(HANDOFF_DIR)/$(1)/rc/$(5).rules)
$(HANDOFF_DIR)/$(1)/kangaroo_bre_$(5).spef: $(2) $(HANDOFF_DIR)/$(1)/rc/$(5).rules \
  flow/handoff_parasitics.tcl flow/handoff_setup.tcl flow/extraction.tcl
	$$(call handoff_session,$(HANDOFF_DIR)/$(1),handoff_parasitics,parasitics_$(5))
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/kangaroo_bre_$(mode)_$(5).sdc: export HANDOFF_MODE = $(mode)
$(HANDOFF_DIR)/$(1)/kangaroo_bre_$(mode)_$(5).sdc: export HANDOFF_SDC = $(abspath $(HANDOFF_SDC_$(mode)))
$(HANDOFF_DIR)/$(1)/kangaroo_bre_$(mode)_$(5).sdc: $(2) $(HANDOFF_DIR)/$(1)/kangaroo_bre_$(5).spef \
  $(HANDOFF_SDC_$(mode)) constraints/kangaroo_bre_grade.sdc $($(3)_$(5)) flow/handoff_sdc.tcl flow/handoff_setup.tcl
	$$(call handoff_session,$(HANDOFF_DIR)/$(1),handoff_sdc,sdc_$(mode)_$(5))

$(HANDOFF_DIR)/$(1)/ports/$(mode)_$(5)_signoff.txt: $(HANDOFF_DIR)/$(1)/kangaroo_bre_$(mode)_$(5).sdc ;

$(HANDOFF_DIR)/$(1)/ports/$(mode)_$(5)_handoff.txt: export HANDOFF_MODE = $(mode)
$(HANDOFF_DIR)/$(1)/ports/$(mode)_$(5)_handoff.txt: $(HANDOFF_DIR)/$(1)/kangaroo_bre_$(mode)_$(5).sdc \
  flow/handoff_ports.tcl
	$$(call handoff_session,$(HANDOFF_DIR)/$(1),handoff_ports,ports_$(mode)_$(5))

$(HANDOFF_DIR)/$(1)/kangaroo_bre_$(mode)_$(5).lib: export HANDOFF_MODE = $(mode)
$(HANDOFF_DIR)/$(1)/kangaroo_bre_$(mode)_$(5).lib: $(HANDOFF_DIR)/$(1)/kangaroo_bre_$(mode)_$(5).sdc \
  flow/handoff_model.tcl
	$$(call handoff_session,$(HANDOFF_DIR)/$(1),handoff_model,model_$(mode)_$(5))
)
endef

# Read back the views of one set: $(1) set, $(2) DEF
handoff_check = $(PYTHON) scripts/check_handoff.py --views $(HANDOFF_DIR)/$(1) --def $(2) \
  --settings flow/settings.tcl --modes $(HANDOFF_MODES) --grade-table constraints/kangaroo_bre_grade.sdc \
  $(HANDOFF_CHECK_OPTIONS_$(1))

# Files of one set, and its port slack files for the check: $(1) set
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,kangaroo_bre.gds kangaroo_bre.lef kangaroo_bre.v \
  kangaroo_bre_power.v pin_order.rst $(foreach corner,$(HANDOFF_CORNERS),kangaroo_bre_$(corner).spef \
  $(foreach mode,$(HANDOFF_MODES),kangaroo_bre_$(mode)_$(corner).sdc kangaroo_bre_$(mode)_$(corner).lib)))
handoff_ports = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(HANDOFF_DIR)/$(1)/ports/$(mode)_$(corner)_signoff.txt $(HANDOFF_DIR)/$(1)/ports/$(mode)_$(corner)_handoff.txt))

# Views of one database: $(1) set, $(2) database, $(3) GDS, $(4) DEF, $(5) Liberty set, $(6) rules
define handoff_set
HANDOFF_FILES_$(1) := $$(call handoff_files,$(1))

$(HANDOFF_DIR)/$(1)/kangaroo_bre.gds: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/kangaroo_bre.lef $(HANDOFF_DIR)/$(1)/kangaroo_bre.v $(HANDOFF_DIR)/$(1)/kangaroo_bre_power.v: \
  export HANDOFF_VIEWS = $(abspath $(HANDOFF_DIR)/$(1))
$(HANDOFF_DIR)/$(1)/kangaroo_bre.lef $(HANDOFF_DIR)/$(1)/kangaroo_bre.v $(HANDOFF_DIR)/$(1)/kangaroo_bre_power.v: \
  export HANDOFF_DATABASE = $(abspath $(2))
$(HANDOFF_DIR)/$(1)/kangaroo_bre.lef $(HANDOFF_DIR)/$(1)/kangaroo_bre.v $(HANDOFF_DIR)/$(1)/kangaroo_bre_power.v &: \
  $(2) flow/handoff_abstract.tcl
	$$(call handoff_session,$(HANDOFF_DIR)/$(1),handoff_abstract,abstract)

$(HANDOFF_DIR)/$(1)/pin_order.rst: $(4) scripts/pin_order.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/pin_order.py --def $(4) --command "make handoff-$(1)" --output $$@

# Port slack under the signed-off and the hand-off constraints, for the check
HANDOFF_PORTS_$(1) := $$(call handoff_ports,$(1))

$(foreach corner,$(HANDOFF_CORNERS),$$(eval $$(call handoff_corner,$(1),$(2),$(5),$(6),$(corner))))

.PHONY: handoff-$(1) handoff-check-$(1)
handoff-$(1): $$(HANDOFF_FILES_$(1)) $$(HANDOFF_PORTS_$(1))
	$$(call handoff_check,$(1),$(4))

handoff-check-$(1):
	$$(call handoff_check,$(1),$(4))
endef

# 133 MHz grade, laid out on the kit update's views from synthesis on. Its
# views take the update's standard-cell Liberty, which the grade's flow reads,
# and the update's extraction rules. A make of that grade builds its database
# and views, so that every stage before them takes the grade's settings.
GRADE_SET := kangaroo_bre_133
GRADE_DATABASE := build/flow_133/final.odb
GRADE_GDS := build/flow_133/final.gds
GRADE_DEF := build/flow_133/final.def
GRADE_RULES := $(KIT_ECO_OUT)/$(notdir $(KIT_RULES))
GRADE_LIBERTY_slow = $(KIT_ECO_OUT)/sg13g2_stdcell_slow_1p08V_125C.lib $(call sram_liberty,slow_1p08V_125C)
GRADE_LIBERTY_typ = $(KIT_ECO_OUT)/sg13g2_stdcell_typ_1p20V_25C.lib $(call sram_liberty,typ_1p20V_25C)
GRADE_LIBERTY_fast = $(KIT_ECO_OUT)/sg13g2_stdcell_fast_1p32V_m40C.lib $(call sram_liberty,fast_1p32V_m55C)

# 320-level derivative, laid out on the kit update's views like the grade,
# at the 120 MHz grade's period and budgets
DERIVATIVE_SET := kangaroo_bre_320
DERIVATIVE_DATABASE := build/flow_320/final.odb
DERIVATIVE_GDS := build/flow_320/final.gds
DERIVATIVE_DEF := build/flow_320/final.def

# Revision 1, the functional ECO on the kit-update database, with the ECO
# set's views. It alone hands off its routed DEF, and its check reads that
# copy, so that every other view is held to the DEF that goes out.
REV1_SET := kangaroo_bre_rev1
REV1_DATABASE := build/rev1/final.odb
REV1_GDS := build/rev1/final.gds
REV1_HANDOFF_DEF := $(HANDOFF_DIR)/$(REV1_SET)/kangaroo_bre.def

# Each set's constraints must carry its grade's period and budgets. The
# frozen layout and the grade keep the committed pin order table, and the
# derivative its own.
HANDOFF_CHECK_OPTIONS_frozen := --grade 120 --committed-table doc/pin_order.rst
HANDOFF_CHECK_OPTIONS_eco := --grade 120
HANDOFF_CHECK_OPTIONS_$(GRADE_SET) := --grade 133 --committed-table doc/pin_order.rst
HANDOFF_CHECK_OPTIONS_$(DERIVATIVE_SET) := --grade 120 --committed-table doc/pin_order_320.rst
HANDOFF_CHECK_OPTIONS_$(REV1_SET) := --grade 120 --committed-table doc/pin_order.rst

.PHONY: handoff handoff-check handoff-check-bad pin-order handoff-$(GRADE_SET) handoff-check-$(GRADE_SET) \
  handoff-$(DERIVATIVE_SET) handoff-check-$(DERIVATIVE_SET) handoff-check-bad-$(DERIVATIVE_SET) \
  handoff-$(REV1_SET) handoff-check-$(REV1_SET) handoff-check-bad-$(REV1_SET)
ifeq ($(GRADE),133)
$(eval $(call handoff_set,$(GRADE_SET),$(GRADE_DATABASE),$(GRADE_GDS),$(GRADE_DEF),GRADE_LIBERTY,$(GRADE_RULES)))

# Take the frozen and ECO sets from the 120 MHz databases whatever the grade
handoff handoff-check handoff-check-bad pin-order handoff-frozen handoff-eco handoff-check-frozen handoff-check-eco \
  handoff-$(REV1_SET) handoff-check-$(REV1_SET) handoff-check-bad-$(REV1_SET):
	@$(MAKE) --no-print-directory $@ GRADE=120

handoff-$(DERIVATIVE_SET) handoff-check-$(DERIVATIVE_SET) handoff-check-bad-$(DERIVATIVE_SET):
	@$(MAKE) --no-print-directory $@ GRADE=320
else ifeq ($(GRADE),320)
$(eval $(call handoff_set,$(DERIVATIVE_SET),$(DERIVATIVE_DATABASE),$(DERIVATIVE_GDS),$(DERIVATIVE_DEF),GRADE_LIBERTY,$(GRADE_RULES)))

handoff handoff-check handoff-check-bad pin-order handoff-frozen handoff-eco handoff-check-frozen handoff-check-eco \
  handoff-$(REV1_SET) handoff-check-$(REV1_SET) handoff-check-bad-$(REV1_SET):
	@$(MAKE) --no-print-directory $@ GRADE=120

handoff-$(GRADE_SET) handoff-check-$(GRADE_SET):
	@$(MAKE) --no-print-directory $@ GRADE=133

# The check must fail on a copy of the derivative's views that holds the
# frozen set's abstract and pin order table, both drawn for the 128-level
# outline, in place of its own
HANDOFF_BAD_DERIVATIVE := $(HANDOFF_DIR)/bad_320
HANDOFF_CHECK_OPTIONS_bad_320 := $(HANDOFF_CHECK_OPTIONS_$(DERIVATIVE_SET))
handoff-check-bad-$(DERIVATIVE_SET):
	@for view in $(HANDOFF_FILES_$(DERIVATIVE_SET)) $(HANDOFF_PORTS_$(DERIVATIVE_SET)) \
	    $(HANDOFF_DIR)/frozen/kangaroo_bre.lef $(HANDOFF_DIR)/frozen/pin_order.rst; do test -s $$view \
	  || { echo "handoff-check-bad: no $$view, build the derivative's and the frozen views first"; exit 1; }; done
	@rm -rf $(HANDOFF_BAD_DERIVATIVE) && mkdir -p $(HANDOFF_BAD_DERIVATIVE)/ports
	@for view in $(HANDOFF_FILES_$(DERIVATIVE_SET)); do ln -s $(CURDIR)/$$view $(HANDOFF_BAD_DERIVATIVE)/; done
	@for view in $(HANDOFF_PORTS_$(DERIVATIVE_SET)); do ln -s $(CURDIR)/$$view $(HANDOFF_BAD_DERIVATIVE)/ports/; done
	@rm $(HANDOFF_BAD_DERIVATIVE)/kangaroo_bre.lef $(HANDOFF_BAD_DERIVATIVE)/pin_order.rst
	@cp $(HANDOFF_DIR)/frozen/kangaroo_bre.lef $(HANDOFF_DIR)/frozen/pin_order.rst $(HANDOFF_BAD_DERIVATIVE)/
	@if $(call handoff_check,bad_320,$(DERIVATIVE_DEF)) > $(HANDOFF_BAD_DERIVATIVE)/check.log 2>&1; then \
	  cat $(HANDOFF_BAD_DERIVATIVE)/check.log; echo "handoff-check-bad: the check passed the derivative's damaged views"; exit 1; fi
	@grep '^FAIL\|^check_handoff: FAIL' $(HANDOFF_BAD_DERIVATIVE)/check.log | cut -c1-200
	@missed=""; for pattern in 'kangaroo_bre.lef: SIZE [0-9.]* BY [0-9.]* is not the die.s 2616.48 by 1636.74' \
	    'doc/pin_order_320.rst: differs from .*/pin_order.rst'; do \
	  grep -q "^FAIL .*$$pattern" $(HANDOFF_BAD_DERIVATIVE)/check.log || missed="$$missed '$$pattern'"; done; \
	if [ -n "$$missed" ]; then echo "handoff-check-bad: the check did not report$$missed"; exit 1; fi
	@if grep '^FAIL' $(HANDOFF_BAD_DERIVATIVE)/check.log | grep -v 'kangaroo_bre.lef: SIZE \|doc/pin_order_320.rst: differs'; then \
	  echo "handoff-check-bad: the check failed the derivative's views on more than the damaged abstract and table"; exit 1; fi
	@echo "handoff-check-bad: the check failed the derivative's views with the frozen abstract and pin table, as it must"
else
$(eval $(call handoff_set,frozen,$(FROZEN_DATABASE),$(FROZEN_GDS),$(FROZEN_DEF),FROZEN_LIBERTY,$(FROZEN_RULES)))
$(eval $(call handoff_set,eco,$(ECO_DATABASE),$(ECO_GDS),$(ECO_DEF),ECO_LIBERTY,$(ECO_RCX_RULES)))
$(eval $(call handoff_set,$(REV1_SET),$(REV1_DATABASE),$(REV1_GDS),$(REV1_HANDOFF_DEF),ECO_LIBERTY,$(ECO_RCX_RULES)))

$(REV1_HANDOFF_DEF): build/rev1/final.def
	@mkdir -p $(@D)
	cp $< $@

handoff-$(REV1_SET): $(REV1_HANDOFF_DEF)

handoff-$(GRADE_SET) handoff-check-$(GRADE_SET):
	@$(MAKE) --no-print-directory $@ GRADE=133

handoff-$(DERIVATIVE_SET) handoff-check-$(DERIVATIVE_SET) handoff-check-bad-$(DERIVATIVE_SET):
	@$(MAKE) --no-print-directory $@ GRADE=320

handoff: handoff-frozen handoff-eco handoff-$(GRADE_SET) handoff-$(DERIVATIVE_SET) handoff-$(REV1_SET)

handoff-check: handoff-check-frozen handoff-check-eco handoff-check-$(GRADE_SET) handoff-check-$(DERIVATIVE_SET) \
  handoff-check-$(REV1_SET)

# Pin order table of the frozen layout, committed as doc/pin_order.rst
pin-order: $(FROZEN_DEF) scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py --def $(FROZEN_DEF) --command "make pin-order" --output doc/pin_order.rst

# The check must fail on a copy of the frozen views with a pin renamed in the
# abstract, the slow model standing in for the fast one, a model cut short,
# a SPEF missing, a reference pin left in the constraints, and an input budget
# that reads looser than signed off, which is timed again. It must also fail
# on a copy of the grade's views that holds the frozen set's func slow
# constraints, written at 120 MHz, in place of its own, and on the
# derivative's damaged copy below.
HANDOFF_BAD := $(HANDOFF_DIR)/bad
HANDOFF_BAD_GRADE := $(HANDOFF_DIR)/bad_133
HANDOFF_CHECK_OPTIONS_bad := $(HANDOFF_CHECK_OPTIONS_eco)
HANDOFF_CHECK_OPTIONS_bad_133 := $(HANDOFF_CHECK_OPTIONS_$(GRADE_SET))
handoff-check-bad: export HANDOFF_VIEWS = $(abspath $(HANDOFF_BAD))
handoff-check-bad: export HANDOFF_DATABASE = $(abspath $(FROZEN_DATABASE))
handoff-check-bad: export HANDOFF_CORNER = fast
handoff-check-bad: export HANDOFF_LIBERTY = $(abspath $(FROZEN_LIBERTY_fast))
handoff-check-bad: export HANDOFF_MODE = func
handoff-check-bad:
	@for view in $(HANDOFF_FILES_frozen) $(HANDOFF_PORTS_frozen); do test -s $$view \
	  || { echo "handoff-check-bad: no $$view, build the frozen views first"; exit 1; }; done
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/ports
	@for view in $(HANDOFF_FILES_frozen); do ln -s $(CURDIR)/$$view $(HANDOFF_BAD)/; done
	@for view in $(HANDOFF_PORTS_frozen); do ln -s $(CURDIR)/$$view $(HANDOFF_BAD)/ports/; done
	@rm $(HANDOFF_BAD)/kangaroo_bre.lef $(HANDOFF_BAD)/kangaroo_bre_func_fast.lib \
	  $(HANDOFF_BAD)/kangaroo_bre_shift_typ.lib $(HANDOFF_BAD)/kangaroo_bre_typ.spef $(HANDOFF_BAD)/kangaroo_bre_func_slow.sdc \
	  $(HANDOFF_BAD)/kangaroo_bre_func_fast.sdc $(HANDOFF_BAD)/ports/func_fast_handoff.txt
	@sed 's/^\( *\(PIN\|END\)\) pix_tvalid$$/\1 pix_tvalid_renamed/' $(HANDOFF_DIR)/frozen/kangaroo_bre.lef \
	  > $(HANDOFF_BAD)/kangaroo_bre.lef
	@cp $(HANDOFF_DIR)/frozen/kangaroo_bre_func_slow.lib $(HANDOFF_BAD)/kangaroo_bre_func_fast.lib
	@head -c 200000 $(HANDOFF_DIR)/frozen/kangaroo_bre_shift_typ.lib > $(HANDOFF_BAD)/kangaroo_bre_shift_typ.lib
	@sed '0,/^\(set_input_delay .*\) \(\[get_ports {edge_tvalid}\]\)$$/s//\1 -reference_pin [get_pins {u_regs\/CLK}] \2/' \
	  $(HANDOFF_DIR)/frozen/kangaroo_bre_func_slow.sdc > $(HANDOFF_BAD)/kangaroo_bre_func_slow.sdc
	@sed 's/^set_input_delay [-0-9.]* \(-clock .* -max .*\[get_ports {edge_tvalid}\]\)$$/set_input_delay 0.0000 \1/' \
	  $(HANDOFF_DIR)/frozen/kangaroo_bre_func_fast.sdc > $(HANDOFF_BAD)/kangaroo_bre_func_fast.sdc
	@! cmp -s $(HANDOFF_DIR)/frozen/kangaroo_bre_func_fast.sdc $(HANDOFF_BAD)/kangaroo_bre_func_fast.sdc \
	  || { echo "handoff-check-bad: no -max input delay of edge_tvalid to damage"; exit 1; }
	$(call handoff_session,$(HANDOFF_BAD),handoff_ports,ports_func_fast)
	@if $(call handoff_check,bad,$(FROZEN_DEF)) > $(HANDOFF_BAD)/check.log 2>&1; then \
	  cat $(HANDOFF_BAD)/check.log; echo "handoff-check-bad: the check passed damaged views"; exit 1; fi
	@grep '^FAIL\|^check_handoff: FAIL' $(HANDOFF_BAD)/check.log
	@missed=""; for pattern in 'kangaroo_bre.lef: lacks 1 of the netlist.s pins' \
	    'kangaroo_bre_func_fast.lib: nominal voltage 1.08 V' 'func: clock-to-output does not fall' \
	    'kangaroo_bre_shift_typ.lib: unparsed' 'kangaroo_bre_typ.spef: missing' \
	    'kangaroo_bre_func_slow.sdc: still holds -reference_pin' \
	    'kangaroo_bre_func_fast.sdc: edge_tvalid setup slack [0-9.]* ns is looser than the signed-off'; do \
	  grep -q "^FAIL .*$$pattern" $(HANDOFF_BAD)/check.log || missed="$$missed '$$pattern'"; done; \
	if [ -n "$$missed" ]; then echo "handoff-check-bad: the check did not report$$missed"; exit 1; fi
	@echo "handoff-check-bad: the check failed each of the six damaged frozen views, as it must"
	@for view in $(call handoff_files,$(GRADE_SET)) $(call handoff_ports,$(GRADE_SET)); do test -s $$view \
	  || { echo "handoff-check-bad: no $$view, build the grade's views first"; exit 1; }; done
	@rm -rf $(HANDOFF_BAD_GRADE) && mkdir -p $(HANDOFF_BAD_GRADE)/ports
	@for view in $(call handoff_files,$(GRADE_SET)); do ln -s $(CURDIR)/$$view $(HANDOFF_BAD_GRADE)/; done
	@for view in $(call handoff_ports,$(GRADE_SET)); do ln -s $(CURDIR)/$$view $(HANDOFF_BAD_GRADE)/ports/; done
	@rm $(HANDOFF_BAD_GRADE)/kangaroo_bre_func_slow.sdc
	@cp $(HANDOFF_DIR)/frozen/kangaroo_bre_func_slow.sdc $(HANDOFF_BAD_GRADE)/
	@if $(call handoff_check,bad_133,$(GRADE_DEF)) > $(HANDOFF_BAD_GRADE)/check.log 2>&1; then \
	  cat $(HANDOFF_BAD_GRADE)/check.log; echo "handoff-check-bad: the check passed the grade's damaged views"; exit 1; fi
	@grep '^FAIL\|^check_handoff: FAIL' $(HANDOFF_BAD_GRADE)/check.log | cut -c1-200
	@missed=""; for pattern in 'clk period 8.333 ns is not the 133 MHz grade.s 7.5 ns' \
	    'ports read edge_input_max as \[3.3[0-9]*\] ns against clk, not the 133 MHz grade.s 2.97 ns' \
	    'ports read image_input_max as \[3.7[0-9]*\] ns against clk, not the 133 MHz grade.s 3.33 ns' \
	    'ports read clk_output_max as \[4.2[0-9]*\] ns against clk, not the 133 MHz grade.s 3.78 ns' \
	    'ignored-latency bounds are not at the 133 MHz grade.s period 7.5 ns'; do \
	  grep -q "^FAIL .*/kangaroo_bre_func_slow.sdc: .*$$pattern" $(HANDOFF_BAD_GRADE)/check.log \
	    || missed="$$missed '$$pattern'"; done; \
	if [ -n "$$missed" ]; then echo "handoff-check-bad: the check did not report$$missed"; exit 1; fi
	@if grep '^FAIL' $(HANDOFF_BAD_GRADE)/check.log | grep -v '/kangaroo_bre_func_slow.sdc: '; then \
	  echo "handoff-check-bad: the check failed the grade's views on more than the damaged constraints"; exit 1; fi
	@echo "handoff-check-bad: the check failed the grade's views with 120 MHz constraints, as it must"
	@$(MAKE) --no-print-directory handoff-check-bad-$(DERIVATIVE_SET)
	@$(MAKE) --no-print-directory handoff-check-bad-$(REV1_SET)

# The check must fail on a copy of revision 1's views that holds the ECO
# set's netlists in place of its own. Both have the same ports, pins and
# outline, so only the parasitics of the patch and the spare cells show it.
HANDOFF_BAD_REV1 := $(HANDOFF_DIR)/bad_rev1
HANDOFF_CHECK_OPTIONS_bad_rev1 := $(HANDOFF_CHECK_OPTIONS_$(REV1_SET))
handoff-check-bad-$(REV1_SET):
	@for view in $(HANDOFF_FILES_$(REV1_SET)) $(HANDOFF_PORTS_$(REV1_SET)) $(REV1_HANDOFF_DEF) \
	    $(HANDOFF_DIR)/eco/kangaroo_bre.v $(HANDOFF_DIR)/eco/kangaroo_bre_power.v; do test -s $$view \
	  || { echo "handoff-check-bad: no $$view, build revision 1's and the ECO views first"; exit 1; }; done
	@rm -rf $(HANDOFF_BAD_REV1) && mkdir -p $(HANDOFF_BAD_REV1)/ports
	@for view in $(HANDOFF_FILES_$(REV1_SET)) $(REV1_HANDOFF_DEF); do ln -s $(CURDIR)/$$view $(HANDOFF_BAD_REV1)/; done
	@for view in $(HANDOFF_PORTS_$(REV1_SET)); do ln -s $(CURDIR)/$$view $(HANDOFF_BAD_REV1)/ports/; done
	@rm $(HANDOFF_BAD_REV1)/kangaroo_bre.v $(HANDOFF_BAD_REV1)/kangaroo_bre_power.v
	@cp $(HANDOFF_DIR)/eco/kangaroo_bre.v $(HANDOFF_DIR)/eco/kangaroo_bre_power.v $(HANDOFF_BAD_REV1)/
	@if $(call handoff_check,bad_rev1,$(HANDOFF_BAD_REV1)/kangaroo_bre.def) > $(HANDOFF_BAD_REV1)/check.log 2>&1; then \
	  cat $(HANDOFF_BAD_REV1)/check.log; echo "handoff-check-bad: the check passed revision 1's views with the ECO netlists"; exit 1; fi
	@grep '^FAIL\|^check_handoff: FAIL' $(HANDOFF_BAD_REV1)/check.log | cut -c1-200
	@missed=""; for corner in $(HANDOFF_CORNERS); do \
	  grep -q "^FAIL .*/kangaroo_bre_$${corner}.spef: [0-9]* nets that the netlist lacks" $(HANDOFF_BAD_REV1)/check.log \
	    || missed="$$missed $$corner"; done; \
	if [ -n "$$missed" ]; then echo "handoff-check-bad: the check did not report the stale netlist at$$missed"; exit 1; fi
	@if grep '^FAIL' $(HANDOFF_BAD_REV1)/check.log | grep -v 'spef: [0-9]* nets that the netlist lacks'; then \
	  echo "handoff-check-bad: the check failed revision 1's views on more than the ECO netlists"; exit 1; fi
	@echo "handoff-check-bad: the check failed revision 1's views with the ECO set's netlists, as it must"
endif
