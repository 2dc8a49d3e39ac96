# LAYOUT PICTURES
# The routed layout by unit, its core clock tree and its global-route congestion, each
# drawn in OpenROAD's viewer with a caption (.txt) beside the PNG. The congestion map
# comes from a global route of the final placement in the picture's own session.
LAYOUT_PICTURES := $(addprefix $(LAYOUT_DIR)/,units.png clock.png congestion.png)
PICTURE_THREADS ?= 4
README_IMAGES ?= doc/images

.PHONY: layout-pictures readme-pictures

layout-pictures: $(LAYOUT_PICTURES)

$(LAYOUT_PICTURES): $(LAYOUT_DIR)/%.png: scripts/picture_%.tcl scripts/picture_common.tcl flow/settings.tcl \
    $(LAYOUT_DIR)/final.def
	DEF=$(LAYOUT_DIR)/final.def PICTURE=$@ THREADS=$(PICTURE_THREADS) $(PICTURE) -gui scripts/picture_$*.tcl \
	    > $(LAYOUT_DIR)/picture_$*.log 2>&1 || (tail -20 $(LAYOUT_DIR)/picture_$*.log; exit 1)
	cat $(@:.png=.txt)

$(LAYOUT_DIR)/congestion.png: $(CONSTRAINTS)

# The README's copies, shrunk (ImageMagick). Without dithering, and with 128 colours,
# the legends keep every swatch apart.
readme-pictures: $(LAYOUT_PICTURES)
	mkdir -p $(README_IMAGES)
	for picture in $(LAYOUT_PICTURES); do \
	    convert $$picture -resize 480x +dither -colors 128 -strip $(README_IMAGES)/$$(basename $$picture) || exit 1; \
	done
