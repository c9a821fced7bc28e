# overview picture of the routed layout for the README
.PHONY: image-overview

MAGICK ?= magick
OVERVIEW_PARTS = $(B)/final/overview

# every part carries the grey die and core outlines, whose cuts to the macro
# holes would cross the cell area, so only the cells part keeps them.
OVERVIEW_CLEAN = -channel A -fx 'abs(r-0.63)<0.05 && abs(g-0.63)<0.05 && abs(b-0.64)<0.05 ? 0 : a' +channel

# cells dimmed, macros edged, trunk widened to two pixels
image-overview: final
	@mkdir -p $(OVERVIEW_PARTS)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(B)/final/$(TOP).def OVERVIEW_PARTS=$(OVERVIEW_PARTS) \
	  $(OPENROAD) -gui -no_splash -exit scripts/overview_image.tcl > $(OVERVIEW_PARTS)/image.log 2>&1 \
	  || { tail -5 $(OVERVIEW_PARTS)/image.log; exit 1; }
	$(MAGICK) $(OVERVIEW_PARTS)/cells.png -evaluate multiply 0.6 \
	  \( $(OVERVIEW_PARTS)/macros.png $(OVERVIEW_CLEAN) \
	    \( +clone -alpha extract -threshold 50% -morphology EdgeIn Square:1 -background '#b4ccf5' -alpha shape \) \
	    -composite \) -composite \
	  \( $(OVERVIEW_PARTS)/pins.png $(OVERVIEW_CLEAN) \) -composite \
	  \( $(OVERVIEW_PARTS)/trunk.png $(OVERVIEW_CLEAN) -morphology Dilate Rectangle:2x2 \) -composite \
	  -background black -flatten -colors 64 PNG8:$(B)/final/$(TOP)_overview.png
