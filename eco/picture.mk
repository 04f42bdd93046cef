# Revision 1 picture and cell table

# Picture of revision 1's routed layout with its spare groups and patch
# marked, committed as doc/layout_rev1.png
# Each mark: cell name pattern (its first capture names the group), colour,
# mark, size and legend.
REV1_IMAGE_MARKS := \
  {^(kb_spare_[0-9]+_[0-9]+)_} white ■ 11 spares \
  {^(rev1_.*)$$} orange ● 5 patch \
  {^u_ring\.(revision)_bit[0-9]_(hi|lo)$$} yellow ▲ 14 {revision ties}

.PHONY: image-rev1

image-rev1: IMAGE_FILE := doc/layout_rev1.png
image-rev1: IMAGE_LOG_DIR := $(REV1_LAYOUT_DIR)/logs
image-rev1: export IMAGE_MARKS = $(REV1_IMAGE_MARKS)
image-rev1: flow/image.tcl eco/picture.mk
	@test -f $(REV1_LAYOUT_DIR)/final.def || { echo "image-rev1: no $(REV1_LAYOUT_DIR)/final.def, build it with make rev1"; exit 1; }
	@$(call draw_image,image-rev1,$(REV1_LAYOUT_DIR)/final.def,Metal1,Revision 1 routed layout of run $(RUN))

# Table of the spare groups and revision tie cells for the integration notes,
# committed as doc/rev1_cells.inc
REV1_CELL_TABLE = $(PYTHON) scripts/spare_table.py --settings flow/settings.tcl \
  --tile $(SPARE_TILE) --logic-min $(SPARE_TILE_LOGIC_MIN) --run '$(RUN)'

.PHONY: rev1-cell-table rev1-cell-table-bad

rev1-cell-table: $(SPARES_DEF) scripts/spare_table.py scripts/check_spares.py
	$(REV1_CELL_TABLE) --target rev1-cell-table --def $(SPARES_DEF) --output doc/rev1_cells.inc

# The script must fail on a copy without one spare cell, without a whole
# group and without one revision tie cell, and name each of them
REV1_TABLE_BAD_DIR = $(REV1_CHECK_DIR)/cell_table
REV1_TABLE_BAD_TIE := u_ring.revision_bit2_lo

rev1-cell-table-bad: $(SPARES_DEF) scripts/spare_table.py scripts/check_spares.py
	@mkdir -p $(REV1_TABLE_BAD_DIR)
	@groups=($$(grep -o '^ *- kb_spare_[0-9]*_[0-9]*_flop ' $(SPARES_DEF) | sed 's/^ *- //; s/_flop $$//' | sort | head -2)); \
	test $${#groups[@]} -eq 2 || { echo "rev1-cell-table-bad: $(SPARES_DEF) holds fewer than two spare groups"; exit 1; }; \
	echo "rev1-cell-table-bad: copy without $${groups[0]}_flop, group $${groups[1]} and $(REV1_TABLE_BAD_TIE)"; \
	sed -e "/^ *- $${groups[0]}_flop /d" -e "/^ *- $${groups[1]}_[a-z0-9_]* /d" \
	  -e '/^ *- $(subst .,\.,$(REV1_TABLE_BAD_TIE)) /d' $(SPARES_DEF) > $(REV1_TABLE_BAD_DIR)/damaged.def; \
	if $(REV1_CELL_TABLE) --target rev1-cell-table-bad --def $(REV1_TABLE_BAD_DIR)/damaged.def \
	    --output $(REV1_TABLE_BAD_DIR)/damaged.inc > $(REV1_TABLE_BAD_DIR)/damaged.log 2>&1; then \
	  echo "rev1-cell-table-bad: the script wrote a table for the damaged copy"; exit 1; fi; \
	grep 'FAIL' $(REV1_TABLE_BAD_DIR)/damaged.log; \
	tile=$${groups[1]#kb_spare_}; \
	grep -q "FAIL $${groups[0]}_flop (sg13g2_sdfrbpq_1) is missing" $(REV1_TABLE_BAD_DIR)/damaged.log \
	  && grep -q "FAIL tile $$tile needs a group and holds none" $(REV1_TABLE_BAD_DIR)/damaged.log \
	  && grep -q "FAIL $(REV1_TABLE_BAD_TIE) (sg13g2_tielo) is missing" $(REV1_TABLE_BAD_DIR)/damaged.log \
	  && test ! -e $(REV1_TABLE_BAD_DIR)/damaged.inc \
	  || { echo "rev1-cell-table-bad: the script failed without naming every missing cell, or wrote a table"; exit 1; }; \
	echo "rev1-cell-table-bad: the script failed the copy without $${groups[0]}_flop, group $${groups[1]} and $(REV1_TABLE_BAD_TIE), as it must"
