# Paths that set the slack

CLOSURE_DIR := build/closure
# Timing folder of a sign-off run, where make signoff leaves it
SIGNOFF_TIMING ?= build/signoff/kangaroo_bre/timing
CLOSURE_PATHS = $(PYTHON) scripts/closure_paths.py --settings flow/settings.tcl

.PHONY: closure-paths closure-paths-bad

closure-paths: scripts/closure_paths.py
	@mkdir -p $(CLOSURE_DIR)
	$(CLOSURE_PATHS) $(SIGNOFF_TIMING) > $(CLOSURE_DIR)/closure_paths.rst
	@echo "closure-paths: tables in $(CLOSURE_DIR)/closure_paths.rst"

# The script must fail on a copy of the folder with one report cut short and
# on one with a report left empty
CLOSURE_BAD_DIR := $(CLOSURE_DIR)/bad
CLOSURE_BAD_TABLE := func/slow_1p08V_125C/sta.tsv
CLOSURE_BAD_REPORT := shift/fast_1p32V_m40C/hold.rpt

closure-paths-bad: scripts/closure_paths.py
	@rm -rf $(CLOSURE_BAD_DIR) && mkdir -p $(CLOSURE_BAD_DIR)
	@cp -rs $(abspath $(SIGNOFF_TIMING)) $(CLOSURE_BAD_DIR)/cut
	@rm $(CLOSURE_BAD_DIR)/cut/$(CLOSURE_BAD_TABLE)
	@head -c 4000000 $(SIGNOFF_TIMING)/$(CLOSURE_BAD_TABLE) > $(CLOSURE_BAD_DIR)/cut/$(CLOSURE_BAD_TABLE)
	@if $(CLOSURE_PATHS) $(CLOSURE_BAD_DIR)/cut > /dev/null 2> $(CLOSURE_BAD_DIR)/cut.log; then \
	  echo "closure-paths-bad: the script passed a report cut short"; exit 1; fi
	@grep -q 'FAIL .*sta.tsv ends in the middle of a line' $(CLOSURE_BAD_DIR)/cut.log \
	  || { echo "closure-paths-bad: the script failed without naming the cut report"; exit 1; }
	@cp -rs $(abspath $(SIGNOFF_TIMING)) $(CLOSURE_BAD_DIR)/empty
	@rm $(CLOSURE_BAD_DIR)/empty/$(CLOSURE_BAD_REPORT) && touch $(CLOSURE_BAD_DIR)/empty/$(CLOSURE_BAD_REPORT)
	@if $(CLOSURE_PATHS) $(CLOSURE_BAD_DIR)/empty > /dev/null 2> $(CLOSURE_BAD_DIR)/empty.log; then \
	  echo "closure-paths-bad: the script passed an empty report"; exit 1; fi
	@grep -q 'FAIL .*hold.rpt is empty' $(CLOSURE_BAD_DIR)/empty.log \
	  || { echo "closure-paths-bad: the script failed without naming the empty report"; exit 1; }
	@grep -h FAIL $(CLOSURE_BAD_DIR)/cut.log $(CLOSURE_BAD_DIR)/empty.log
	@echo "closure-paths-bad: the script failed the cut and the empty report, as it must"
