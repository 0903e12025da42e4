# HAND-OFF VIEWS
# One session a corner, so each Liberty view holds its own corner's delays. The constraints are read without
# the outside drivers, which the timing model would otherwise count into every arc.
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow typical fast

views: $(VIEWS_DIR)/$(TOP).gds

$(VIEWS_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	for corner in $(VIEW_CORNERS); do \
	  $(TREE_ENV) FLOW_CORNERS=$$corner FLOW_DB=$(FLOW_DIR)/final.odb FLOW_SPEF=$(FLOW_DIR)/final.spef VIEWS_DIR=$(VIEWS_DIR) \
	  $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(FLOW_DIR)/final.spef $(VIEWS_DIR)/$(TOP).spef
	cp $(FLOW_DIR)/final.gds $@
