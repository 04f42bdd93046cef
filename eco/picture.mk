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
