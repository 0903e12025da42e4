# HAND-OFF VIEWS
# One session a corner, so each Liberty view holds its own corner's delays. The constraints are read without
# the outside drivers, which the timing model would otherwise count into every arc. The hand-off constraints
# are resolved on the extracted layout at SS and FF together, one session a mode.
# Views of a layout built elsewhere, without rebuilding it:
#   make views FLOW_DIR=DIR VIEWS_DIR=OUT -o DIR/final.gds
VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_LAYOUT := $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.odb
VIEW_SCRIPTS := flow/views.tcl flow/handoff_sdc.tcl flow/views_manifest.py flow/setup.tcl flow/timing.tcl

.PHONY: views

views: $(VIEWS_DIR)/MANIFEST

$(VIEWS_DIR)/MANIFEST: $(FLOW_DIR)/final.gds $(VIEW_SCRIPTS) $(SDC_FILES)
	@mkdir -p $(VIEWS_DIR)
	rm -f $@
	for corner in $(VIEW_CORNERS); do \
	  $(TREE_ENV) FLOW_CORNERS=$$corner FLOW_DB=$(FLOW_DIR)/final.odb FLOW_SPEF=$(FLOW_DIR)/final.spef VIEWS_DIR=$(VIEWS_DIR) \
	  $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	for mode in $(MODES); do \
	  $(TREE_ENV) FLOW_MODE=$$mode FLOW_DB=$(FLOW_DIR)/final.odb FLOW_SPEF=$(FLOW_DIR)/final.spef \
	  HANDOFF_SDC=$(VIEWS_DIR)/$(TOP)_$$mode.sdc \
	  $(PNR_RUN) flow/handoff_sdc.tcl > $(VIEWS_DIR)/sdc_$$mode.log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc_$$mode.log; exit 1; }; \
	done
	cp $(FLOW_DIR)/final.v $(VIEWS_DIR)/$(TOP).v
	cp $(FLOW_DIR)/final.spef $(VIEWS_DIR)/$(TOP).spef
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds
	python3 flow/views_manifest.py $(VIEWS_DIR) $@ $(VIEW_LAYOUT)
