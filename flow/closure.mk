# Paths that set the slack, and the one-cycle loops on the routed layout

# Timing folder of a sign-off run, where make signoff leaves it
ifeq ($(GRADE),133)
CLOSURE_DIR := build/closure_133
SIGNOFF_TIMING ?= build/signoff/kangaroo_bre_133/timing
else ifeq ($(GRADE),320)
CLOSURE_DIR := build/closure_320
SIGNOFF_TIMING ?= build/signoff/kangaroo_bre_320/timing
else
CLOSURE_DIR := build/closure
SIGNOFF_TIMING ?= build/signoff/kangaroo_bre/timing
endif
# Loop figures that make loops wrote for the same routed layout
LOOP_FIGURES ?= $(CLOSURE_DIR)/loops.txt
CLOSURE_PATHS = $(PYTHON) scripts/closure_paths.py --settings flow/settings.tcl --loops $(LOOP_FIGURES)

.PHONY: closure-paths closure-paths-bad loops

closure-paths: scripts/closure_paths.py
	@mkdir -p $(CLOSURE_DIR)
	$(CLOSURE_PATHS) $(SIGNOFF_TIMING) > $(CLOSURE_DIR)/closure_paths.rst
	@echo "closure-paths: tables in $(CLOSURE_DIR)/closure_paths.rst"

# The script must fail on a copy of the folder with one report cut short, on
# one with a report left empty, on one with a report deleted, and on a loops
# file without the winding counter's figure
CLOSURE_BAD_DIR := $(CLOSURE_DIR)/bad
CLOSURE_BAD_TABLE := func/slow_1p08V_125C/sta.tsv
CLOSURE_BAD_REPORT := shift/fast_1p32V_m40C/hold.rpt
CLOSURE_GONE_REPORT := func/slow_1p08V_125C/setup.rpt

closure-paths-bad: scripts/closure_paths.py
	@rm -rf $(CLOSURE_BAD_DIR) && mkdir -p $(CLOSURE_BAD_DIR)
	@test -s $(LOOP_FIGURES) || { echo "closure-paths-bad: no loops file $(LOOP_FIGURES), run make loops"; exit 1; }

# Cut the table of func at the slow corner short
	@cp -rs $(abspath $(SIGNOFF_TIMING)) $(CLOSURE_BAD_DIR)/cut
	@rm $(CLOSURE_BAD_DIR)/cut/$(CLOSURE_BAD_TABLE)
	@head -c 4000000 $(SIGNOFF_TIMING)/$(CLOSURE_BAD_TABLE) > $(CLOSURE_BAD_DIR)/cut/$(CLOSURE_BAD_TABLE)
	@if $(CLOSURE_PATHS) $(CLOSURE_BAD_DIR)/cut > /dev/null 2> $(CLOSURE_BAD_DIR)/cut.log; then \
	  echo "closure-paths-bad: the script passed a report cut short"; exit 1; fi
	@grep -q 'FAIL .*sta.tsv ends in the middle of a line' $(CLOSURE_BAD_DIR)/cut.log \
	  || { echo "closure-paths-bad: the script failed without naming the cut report"; exit 1; }

# Leave the hold report of shift at the fast corner empty
	@cp -rs $(abspath $(SIGNOFF_TIMING)) $(CLOSURE_BAD_DIR)/empty
	@rm $(CLOSURE_BAD_DIR)/empty/$(CLOSURE_BAD_REPORT) && touch $(CLOSURE_BAD_DIR)/empty/$(CLOSURE_BAD_REPORT)
	@if $(CLOSURE_PATHS) $(CLOSURE_BAD_DIR)/empty > /dev/null 2> $(CLOSURE_BAD_DIR)/empty.log; then \
	  echo "closure-paths-bad: the script passed an empty report"; exit 1; fi
	@grep -q 'FAIL .*hold.rpt is empty' $(CLOSURE_BAD_DIR)/empty.log \
	  || { echo "closure-paths-bad: the script failed without naming the empty report"; exit 1; }

# Delete the setup report of func at the slow corner
	@cp -rs $(abspath $(SIGNOFF_TIMING)) $(CLOSURE_BAD_DIR)/gone
	@rm $(CLOSURE_BAD_DIR)/gone/$(CLOSURE_GONE_REPORT)
	@if $(CLOSURE_PATHS) $(CLOSURE_BAD_DIR)/gone > /dev/null 2> $(CLOSURE_BAD_DIR)/gone.log; then \
	  echo "closure-paths-bad: the script passed a folder without $(CLOSURE_GONE_REPORT)"; exit 1; fi
	@grep -q 'FAIL no .*/$(CLOSURE_GONE_REPORT)$$' $(CLOSURE_BAD_DIR)/gone.log \
	  || { echo "closure-paths-bad: the script failed without naming the deleted report"; exit 1; }

# Drop the winding counter's line from the loops file
	@grep -v '^loop_winding_counter_ns ' $(LOOP_FIGURES) > $(CLOSURE_BAD_DIR)/loops.txt
	@if $(PYTHON) scripts/closure_paths.py --settings flow/settings.tcl --loops $(CLOSURE_BAD_DIR)/loops.txt \
	  $(SIGNOFF_TIMING) > /dev/null 2> $(CLOSURE_BAD_DIR)/loops.log; then \
	  echo "closure-paths-bad: the script passed a loops file without the winding counter"; exit 1; fi
	@grep -q 'FAIL .*loops.txt has no loop_winding_counter_ns' $(CLOSURE_BAD_DIR)/loops.log \
	  || { echo "closure-paths-bad: the script failed without naming the loops file"; exit 1; }

	@grep -h FAIL $(CLOSURE_BAD_DIR)/cut.log $(CLOSURE_BAD_DIR)/empty.log $(CLOSURE_BAD_DIR)/gone.log \
	  $(CLOSURE_BAD_DIR)/loops.log
	@echo "closure-paths-bad: the script failed the cut, the empty and the deleted report and the loops file without a loop, as it must"

# Time the loops at the slow corner on the routed layout, extracted with the
# kit's rules, or with the slow corner SPEF that LOOP_SPEF names
# The database is not a prerequisite, so that the target reads the frozen
# layout as it stands and never rebuilds it.
LOOP_DATABASE ?= $(FLOW_DIR)/final.odb
LOOP_RCX_RULES ?= $(if $(RCX_RULES),$(RCX_RULES),$(KIT_DIR)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules)
# Sign-off's slow corner takes the rules' capacitance times 1.12
LOOP_CAPACITANCE_SCALE ?= 1.12
LOOP_SPEF ?=

loops: flow/report_loops.tcl flow/settings.tcl
	@test -f $(LOOP_DATABASE) || { echo "loops: no routed database $(LOOP_DATABASE)"; exit 1; }
	@mkdir -p $(CLOSURE_DIR) && rm -f $(CLOSURE_DIR)/loops.txt
	LOOP_DIR=$(abspath $(CLOSURE_DIR)) LOOP_DATABASE=$(abspath $(LOOP_DATABASE)) \
	LOOP_RCX_RULES=$(LOOP_RCX_RULES) LOOP_CAPACITANCE_SCALE=$(LOOP_CAPACITANCE_SCALE) \
	LOOP_SPEF=$(if $(LOOP_SPEF),$(abspath $(LOOP_SPEF))) \
	$(FLOW_RUN) flow/report_loops.tcl 2>&1 | tee $(CLOSURE_DIR)/loops.log | awk '/^report_loops|^Error/'
	@test "$$(grep -c '^loop_' $(CLOSURE_DIR)/loops.txt)" = 2 \
	  || { echo "loops: the session ended without both loops, see $(CLOSURE_DIR)/loops.log"; exit 1; }
