# PICTURES
# doc/images/layout.png is made here from the top's latest DEF, with the lanes drawn from their LEF view.
PICTURE_PLATFORM := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(PICTURE_PLATFORM)/asap7_tech_1x_201209.lef $(PICTURE_PLATFORM)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PICTURE_PLATFORM)/asap7sc7p5t_28_SL_1x_220121a.lef $(PICTURE_PLATFORM)/fakeram_256x64.lef \
	$(PICTURE_PLATFORM)/fakeram7_256x32.lef $(BUILD)/spmv_lane/views/spmv_lane.lef
PICTURE_DEF ?= $(firstword $(wildcard $(BUILD)/spmv/final/spmv.def $(BUILD)/spmv/route/spmv.def $(BUILD)/spmv/place/spmv.def))

.PHONY: picture
picture:
	@test -n "$(PICTURE_DEF)" || (echo "no top DEF to draw"; exit 1)
	mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(PICTURE_DEF) PICTURE_RESOLUTION=0.5 \
		PICTURE_PNG=$(BUILD)/pictures/layout.png openroad -exit -no_splash flow/spmv_lane/picture.tcl \
		> $(BUILD)/pictures/layout.log 2>&1 || (tail $(BUILD)/pictures/layout.log; exit 1)
	convert $(BUILD)/pictures/layout.png -resize 800x -colors 32 -strip doc/images/layout.png
