# SPARE PICTURES
# doc/images/spares_lane.png and doc/images/spares_strip.png show each level of release 1.2 with its spare groups
# marked. They are drawn from the level's final DEF and change list by flow/scripts/spare_picture.py, and
# committed with it.
SPARE_PICTURE_DIR := $(BUILD)/eco2/pictures
SPARE_PICTURE_SCRIPTS := flow/scripts/spare_picture.py flow/scripts/eco_picture.py flow/scripts/picture.py
SPARE_PICTURE_LANE_DEF := $(BUILD)/eco2/lane/final/spmv_lane.def
SPARE_PICTURE_LANE_CHANGES := $(BUILD)/eco2/lane/route/changes.txt
SPARE_PICTURE_LANE_WIDTH := 800
SPARE_PICTURE_STRIP_DEF := $(BUILD)/eco2/strip/final/spmv.def
SPARE_PICTURE_STRIP_CHANGES := $(BUILD)/eco2/strip/route/changes.txt
SPARE_PICTURE_STRIP_WIDTH := 1600

.PHONY: spare-pictures

# $(call spare_picture,LEVEL), with the level's own SPARE_PICTURE_ARGS
define spare_picture
	mkdir -p $(SPARE_PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen $(PICTURE_PYTHON) flow/scripts/spare_picture.py $(SPARE_PICTURE_ARGS) \
		--png $(SPARE_PICTURE_DIR)/spares_$(1).png > $(SPARE_PICTURE_DIR)/spares_$(1).log 2>&1 \
		|| (tail $(SPARE_PICTURE_DIR)/spares_$(1).log; exit 1)
	grep "^picture:" $(SPARE_PICTURE_DIR)/spares_$(1).log
	convert $(SPARE_PICTURE_DIR)/spares_$(1).png -colors 64 -strip $@
endef

# LANE
$(SPARE_PICTURE_DIR)/lane.sha: $(BUILD)/eco2/lane/final/spmv_lane.gds FORCE
	@$(STAMP) $@ $(SPARE_PICTURE_LANE_DEF) $(SPARE_PICTURE_LANE_CHANGES) $(PICTURE_LEFS) $(SPARE_PICTURE_SCRIPTS) \
		--value "$(SPARE_PICTURE_LANE_WIDTH)"

doc/images/spares_lane.png: SPARE_PICTURE_ARGS = --def $(SPARE_PICTURE_LANE_DEF) \
	--changes $(SPARE_PICTURE_LANE_CHANGES) --width $(SPARE_PICTURE_LANE_WIDTH) $(addprefix --lef ,$(PICTURE_LEFS))
doc/images/spares_lane.png: $(SPARE_PICTURE_DIR)/lane.sha
	$(call spare_picture,lane)

# STRIP
# The strip's DEF places the lane's abstract, which the 1.2 lane keeps from release 1.0.
$(SPARE_PICTURE_DIR)/strip.sha: $(BUILD)/eco2/strip/final/spmv.gds FORCE
	@$(STAMP) $@ $(SPARE_PICTURE_STRIP_DEF) $(SPARE_PICTURE_STRIP_CHANGES) $(PICTURE_LEFS) $(TOP_LANE_LEF) \
		$(SPARE_PICTURE_SCRIPTS) --value "$(SPARE_PICTURE_STRIP_WIDTH)"

doc/images/spares_strip.png: SPARE_PICTURE_ARGS = --def $(SPARE_PICTURE_STRIP_DEF) \
	--changes $(SPARE_PICTURE_STRIP_CHANGES) --width $(SPARE_PICTURE_STRIP_WIDTH) \
	$(addprefix --lef ,$(PICTURE_LEFS) $(TOP_LANE_LEF))
doc/images/spares_strip.png: $(SPARE_PICTURE_DIR)/strip.sha
	$(call spare_picture,strip)

spare-pictures: doc/images/spares_lane.png doc/images/spares_strip.png
