# HAND-OFF VIEWS
# One session a corner, so each Liberty view holds its own corner's delays. The constraints are read without
# the outside drivers, which the timing model would otherwise count into every arc. The hand-off constraints
# are resolved on the extracted layout in one session a corner and mode.
# The release layout's views go to VIEWS_DIR and the ECO layout's to ECO_VIEWS_DIR, each from its own final
# database. Views of a layout built elsewhere, without rebuilding it:
#   make views FLOW_DIR=DIR VIEWS_DIR=OUT -o DIR/final.gds
#   make eco-views ECO_FLOW_DIR=DIR ECO_VIEWS_DIR=OUT
VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MANIFESTS := $(VIEWS_DIR)/MANIFEST $(ECO_VIEWS_DIR)/MANIFEST
VIEW_LAYOUT = $(VIEW_FLOW_DIR)/final.def $(VIEW_FLOW_DIR)/final.gds $(VIEW_FLOW_DIR)/final.odb
VIEW_LOGS = $*/logs
VIEW_SCRIPTS := flow/views.tcl flow/handoff_sdc.tcl flow/views_manifest.py flow/setup.tcl flow/timing.tcl

SDC_ENV = $(TREE_ENV) FLOW_MODE=$$mode FLOW_DB=$(VIEW_FLOW_DIR)/final.odb FLOW_SPEF=$(VIEW_FLOW_DIR)/final.spef \
	HANDOFF_REFERENCES=$(VIEW_LOGS)/references_$$mode.tcl

.PHONY: views eco-views

views: $(VIEWS_DIR)/MANIFEST

eco-views: $(ECO_VIEWS_DIR)/MANIFEST

$(VIEWS_DIR)/MANIFEST: private VIEW_FLOW_DIR = $(FLOW_DIR)
$(VIEWS_DIR)/MANIFEST: $(FLOW_DIR)/final.gds
$(ECO_VIEWS_DIR)/MANIFEST: private VIEW_FLOW_DIR = $(ECO_FLOW_DIR)
$(ECO_VIEWS_DIR)/MANIFEST: $(ECO_FLOW_DIR)/final.gds

$(VIEW_MANIFESTS): %/MANIFEST: $(VIEW_SCRIPTS) $(SDC_FILES)
	@mkdir -p $(VIEW_LOGS)
	rm -f $@
	for corner in $(VIEW_CORNERS); do \
	  $(TREE_ENV) FLOW_CORNERS=$$corner FLOW_DB=$(VIEW_FLOW_DIR)/final.odb FLOW_SPEF=$(VIEW_FLOW_DIR)/final.spef VIEWS_DIR=$* \
	  $(PNR_RUN) flow/views.tcl > $(VIEW_LOGS)/views_$$corner.log 2>&1 || { tail -20 $(VIEW_LOGS)/views_$$corner.log; exit 1; }; \
	done
	for mode in $(MODES); do \
	  $(SDC_ENV) FLOW_CORNERS=fast \
	  $(PNR_RUN) flow/handoff_sdc.tcl > $(VIEW_LOGS)/sdc_$${mode}_fast.log 2>&1 || { tail -20 $(VIEW_LOGS)/sdc_$${mode}_fast.log; exit 1; }; \
	  $(SDC_ENV) FLOW_CORNERS=slow HANDOFF_SDC=$*/$(TOP)_$$mode.sdc \
	  $(PNR_RUN) flow/handoff_sdc.tcl > $(VIEW_LOGS)/sdc_$${mode}_slow.log 2>&1 || { tail -20 $(VIEW_LOGS)/sdc_$${mode}_slow.log; exit 1; }; \
	done
	cp $(VIEW_FLOW_DIR)/final.v $*/$(TOP).v
	cp $(VIEW_FLOW_DIR)/final.spef $*/$(TOP).spef
	cp $(VIEW_FLOW_DIR)/final.gds $*/$(TOP).gds
	python3 flow/views_manifest.py $* $@ $(VIEW_LAYOUT)

# VIEWS CHECK
# The views are read back in fresh sessions and compared with the final layout: the abstract with the DEF and
# with the GDS, each timing view in a wrapper with the extracted layout under the same budgets at its own
# corner, and the hand-off constraints on the hand-off netlist and SPEF with the block's own constraints on the
# layout. Each session leaves its results in the check's folder, and the last one compares them.
SIGNOFF_SCRIPTS += check-views
VIEWS_CHECK_ENV = $(FLOW_ENV) FLOW_DB=$(CHECK_FLOW_DIR)/final.odb FLOW_SPEF=$(CHECK_FLOW_DIR)/final.spef \
	CHECK_DEF=$(CHECK_FLOW_DIR)/final.def FLOW_TREE=1

# $(call views_sessions,OUT,VIEWS): every session but the comparison. A session that stops leaves no results,
# which the comparison reports as a failure.
define views_sessions
rm -rf $(1); mkdir -p $(1)
$(VIEWS_CHECK_ENV) CHECK_OUT=$(1) CHECK_VIEWS=$(2) CHECK_STEP=pins \
	$(PNR_RUN) scripts/check_views.tcl > $(1)/pins.log 2>&1 || true
$(GDS_RUN) scripts/check_views_gds.py $(TOP) $(2)/$(TOP).lef $(2)/$(TOP).gds $(PLATFORM_DIR)/KLayout/asap7.lyt $(1)/gds.tcl \
	> $(1)/gds.log 2>&1 || true
for corner in $(VIEW_CORNERS); do \
  for step in flat model; do \
    $(VIEWS_CHECK_ENV) CHECK_OUT=$(1) CHECK_VIEWS=$(2) CHECK_STEP=$$step FLOW_MODE=func FLOW_CORNERS=$$corner \
      $(PNR_RUN) scripts/check_views.tcl > $(1)/$${step}_func_$$corner.log 2>&1 || true; \
  done; \
done
for corner in slow fast; do \
  $(VIEWS_CHECK_ENV) CHECK_OUT=$(1) CHECK_VIEWS=$(2) CHECK_STEP=flat FLOW_MODE=shift FLOW_CORNERS=$$corner \
    $(PNR_RUN) scripts/check_views.tcl > $(1)/flat_shift_$$corner.log 2>&1 || true; \
  for mode in $(MODES); do \
    $(VIEWS_CHECK_ENV) CHECK_OUT=$(1) CHECK_VIEWS=$(2) CHECK_STEP=handoff FLOW_MODE=$$mode FLOW_CORNERS=$$corner \
      $(PNR_RUN) scripts/check_views.tcl > $(1)/handoff_$${mode}_$$corner.log 2>&1 || true; \
  done; \
done
endef

.PHONY: check-views check-views-bad

check-views:
	@[ -f $(CHECK_VIEWS_DIR)/MANIFEST ] || { echo "FAIL views: no views at $(CHECK_VIEWS_DIR)"; exit 1; }
	$(call views_sessions,$(CHECK_DIR)/views,$(CHECK_VIEWS_DIR))
	$(call run_check,views,$(VIEWS_CHECK_ENV) CHECK_OUT=$(CHECK_DIR)/views CHECK_VIEWS=$(CHECK_VIEWS_DIR) \
	  CHECK_STEP=compare,scripts/check_views.tcl)

# A damaged copy of the views, made from the real ones at run time, goes through the same sessions. The GDS
# is damaged in a second step, by a script that reads it as the check does.
DAMAGED_VIEWS = $(CHECK_DIR)/views_damaged

check-views-bad:
	@[ -f $(CHECK_VIEWS_DIR)/MANIFEST ] || { echo "FAIL views: no views at $(CHECK_VIEWS_DIR)"; exit 1; }
	rm -rf $(DAMAGED_VIEWS); mkdir -p $(DAMAGED_VIEWS)
	VIEWS_DIR=$(CHECK_VIEWS_DIR) DAMAGE_DIR=$(DAMAGED_VIEWS) $(PNR_RUN) tests/cases/views_damage.tcl \
	  > $(CHECK_DIR)/views_damage.log 2>&1 || { tail -20 $(CHECK_DIR)/views_damage.log; exit 1; }
	$(GDS_RUN) tests/cases/views_damage_gds.py $(CHECK_VIEWS_DIR)/$(TOP).gds $(DAMAGED_VIEWS)/$(TOP).gds \
	  >> $(CHECK_DIR)/views_damage.log 2>&1 || { tail -20 $(CHECK_DIR)/views_damage.log; exit 1; }
	$(call views_sessions,$(CHECK_DIR)/views_bad,$(DAMAGED_VIEWS))
	-$(call run_check,views_bad,$(VIEWS_CHECK_ENV) CHECK_OUT=$(CHECK_DIR)/views_bad CHECK_VIEWS=$(DAMAGED_VIEWS) \
	  CHECK_STEP=compare,scripts/check_views.tcl)
	$(call run_bad,views_bad,tests/cases/views_damage.tcl)
	$(call run_bad,views_bad,tests/cases/views_damage_gds.py)

checks: check-views
checks-bad: check-views-bad
