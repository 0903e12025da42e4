# LOCAL PEAKS ECO
# Release 1.1 is made on the release 1.0 layout in build/flow, which the rules here read and never write.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH := $(ECO_DIR)/synth
ECO_FLOW := $(ECO_DIR)/flow
ECO_EQ_DIR := $(ECO_DIR)/equivalence
ECO_PATCH := eco/local_peaks.patch
# The grade setting goes on top of the local peaks. Without a grade's define it leaves the 1.1 values in place.
GRADE_SETTING_PATCH := grade/setting.patch
ECO_PATCHES := $(ECO_PATCH) $(GRADE_SETTING_PATCH)
ECO_SOURCE_DIRS := rtl model tb sim
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)
ECO_RTL_INCLUDES := $(addprefix $(ECO_SRC)/,$(RTL_INCLUDES))

.PHONY: eco-source eco-synth eco-layout eco-gds eco-picture eco-equivalence eco-all

eco-all: eco-gds eco-picture eco-equivalence

# PATCHED SOURCES
eco-source: $(ECO_SRC)/design.json

$(ECO_DIR)/source.md5: FORCE
	$(call stamp,$(ECO_PATCHES) design.json $(shell find $(ECO_SOURCE_DIRS) -type f | sort))

# A hunk that needs fuzz counts as not applying, so a patch written against other sources stops here.
$(ECO_SRC)/design.json: $(ECO_DIR)/source.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCE_DIRS) design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || \
	    { echo "eco: $$patch does not apply to the sources"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1] + "/design.json")); p = sys.argv[1] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["inc"] = [p + f for f in d["inc"] or []]; \
	  b = d["bench"]; b["files"] = [p + f for f in b["files"]]; b["inc"] = [p + f for f in b["inc"] or []]; \
	  b["data"] = [p + f for f in b["data"] or []]; d["model"] = p + d["model"]; \
	  print(json.dumps(d, indent=2))' $(ECO_SRC) > $@.new
	mv $@.new $@

# SYNTHESIS
# The 1.0 script and settings on the patched RTL. The stamp reads the patched RTL alone, so a change to the
# patch's model or testbench part leaves the netlist and the layout as they are.
eco-synth: $(ECO_SYNTH)/$(TOP).v

$(ECO_SYNTH)/inputs.md5: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,LAG_LANES=$(LAG_LANES))

$(ECO_SYNTH)/$(TOP).v: $(ECO_SYNTH)/inputs.md5
	rm -rf $(ECO_SYNTH)/stages $@
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(ECO_SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_INCLUDES="$(ECO_RTL_INCLUDES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_DEFINES= SYNTH_SDC=constraints/$(TOP)_func.sdc SYNTH_SDC_DIR="$(SIGNOFF_SDC_DIR) constraints" \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	$(SYNTH_RUN) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH)/synth.log; exit 1; }
	grep -E "$(SYNTH_SUMMARY)" $(ECO_SYNTH)/synth.log || true

# LAYOUT
# Every stage starts from the database of the one before and writes its own. The first reads the 1.0
# layout, its parasitics and chain list, which make never rebuilds from here.
ECO_START := $(FLOW_DIR)/final.odb
ECO_FILES := $(FLOW_FILES) flow/timing.tcl flow/eco_local_peaks_settings.tcl flow/eco_local_peaks_common.tcl \
	$(FLOW_HOOK_FILES) $(ECO_HOOK)
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_TOP=$(TOP) FLOW_THREADS=$(PNR_THREADS) FLOW_SDC_DIR=constraints \
	FLOW_OUT=$(ECO_FLOW) FLOW_CORNERS="slow fast" FLOW_TREE=1 FLOW_HOOKS=$(FLOW_HOOKS) ECO_HOOK=$(ECO_HOOK)

$(ECO_FLOW)/netlist.md5: $(ECO_SYNTH)/$(TOP).v FORCE
	$(call stamp,$(FLOW_DIR)/final.v $(ECO_SYNTH)/$(TOP).v flow/eco_local_peaks_netlist.py flow/eco_local_peaks_settings.tcl)

# The edit lists the new cells and nets, the rewired 1.0 pins and the 1.0 cells that no longer drive anything.
$(ECO_FLOW)/netlist_edit.tcl: $(ECO_FLOW)/netlist.md5
	python3 flow/eco_local_peaks_netlist.py --old $(FLOW_DIR)/final.v --new $(ECO_SYNTH)/$(TOP).v \
	  --edit $@.new --report $(ECO_FLOW)/netlist_edit.txt \
	  --settings flow/eco_local_peaks_settings.tcl \
	  --lef $(LEF_FILES) --liberty $(SYNTH_CELL_LIBS)
	mv $@.new $@

$(ECO_FLOW)/place.md5: $(ECO_FLOW)/netlist_edit.tcl FORCE
	$(call stamp,$(ECO_START) $(FLOW_DIR)/final.spef $(FLOW_DIR)/scan_chains.txt $(ECO_FLOW)/netlist_edit.tcl \
	  $(SDC_FILES) $(ECO_FILES) flow/eco_local_peaks_place.tcl)

$(ECO_FLOW)/eco_1_place.odb: $(ECO_FLOW)/place.md5
	@mkdir -p $(ECO_FLOW)/reports
	$(ECO_ENV) FLOW_DB=$(ECO_START) ECO_START_SPEF=$(FLOW_DIR)/final.spef ECO_START_CHAINS=$(FLOW_DIR)/scan_chains.txt \
	ECO_EDIT=$(ECO_FLOW)/netlist_edit.tcl \
	$(PNR_RUN) flow/eco_local_peaks_place.tcl > $(ECO_FLOW)/eco_1_place.log 2>&1 || { tail -30 $(ECO_FLOW)/eco_1_place.log; exit 1; }
	grep "^eco:" $(ECO_FLOW)/eco_1_place.log

$(ECO_FLOW)/route.md5: $(ECO_FLOW)/eco_1_place.odb FORCE
	$(call stamp,$(ECO_FLOW)/eco_1_place.odb $(SDC_FILES) $(ECO_FILES) flow/eco_local_peaks_route.tcl)

$(ECO_FLOW)/eco_2_route.odb: $(ECO_FLOW)/route.md5
	$(ECO_ENV) FLOW_DB=$(ECO_FLOW)/eco_1_place.odb \
	$(PNR_RUN) flow/eco_local_peaks_route.tcl > $(ECO_FLOW)/eco_2_route.log 2>&1 || { tail -30 $(ECO_FLOW)/eco_2_route.log; exit 1; }
	grep "^eco:" $(ECO_FLOW)/eco_2_route.log

# Timing of both modes at SS and FF on the extracted layout, and a repair round in each mode that misses.
$(ECO_FLOW)/timing.md5: $(ECO_FLOW)/eco_2_route.odb FORCE
	$(call stamp,$(ECO_FLOW)/eco_2_route.odb $(SDC_FILES) $(ECO_FILES) flow/eco_local_peaks_timing.tcl)

$(ECO_FLOW)/eco_3_timing.odb: $(ECO_FLOW)/timing.md5
	$(ECO_ENV) FLOW_DB=$(ECO_FLOW)/eco_2_route.odb \
	$(PNR_RUN) flow/eco_local_peaks_timing.tcl > $(ECO_FLOW)/eco_3_timing.log 2>&1 || { tail -30 $(ECO_FLOW)/eco_3_timing.log; exit 1; }
	grep -E "^(eco|routed|after)" $(ECO_FLOW)/eco_3_timing.log

# Fill, the final database, DEF, netlist and parasitics, and the clock arrivals against release 1.0
$(ECO_FLOW)/finish.md5: $(ECO_FLOW)/eco_3_timing.odb FORCE
	$(call stamp,$(ECO_FLOW)/eco_3_timing.odb $(SDC_FILES) $(ECO_FILES) flow/eco_local_peaks_finish.tcl)

$(ECO_FLOW)/final.def: $(ECO_FLOW)/finish.md5
	$(ECO_ENV) FLOW_DB=$(ECO_FLOW)/eco_3_timing.odb \
	$(PNR_RUN) flow/eco_local_peaks_finish.tcl > $(ECO_FLOW)/eco_4_finish.log 2>&1 || { tail -30 $(ECO_FLOW)/eco_4_finish.log; exit 1; }
	grep "^eco:" $(ECO_FLOW)/eco_4_finish.log

# CHANGE LISTS
# Cells added, removed, moved and resized and nets rerouted against the 1.0 layout without its fill. The
# script fails when an unchanged cell moved.
$(ECO_FLOW)/changes/summary.txt: $(ECO_FLOW)/final.def flow/eco_local_peaks_changes.py
	python3 flow/eco_local_peaks_changes.py $(ECO_FLOW)/eco_0_start.def $< $(ECO_FLOW)/changes \
	  $$(sed -n 's/^set eco_prefix //p' flow/eco_local_peaks_settings.tcl)

# FROZEN TABLE
# The sign-off configuration's frozen table names the removed 1.0 cells. After a change to the ECO, make
# eco-frozen writes the table anew, and the result is committed as signoff/shanxi_rlm_eco_frozen.toml.
.PHONY: eco-frozen

eco-frozen: $(ECO_FLOW)/changes/summary.txt flow/eco_local_peaks_frozen.py
	python3 flow/eco_local_peaks_frozen.py $(ECO_FLOW)/changes/cells_removed.txt signoff/$(TOP)_eco_frozen.toml

# GDS
# The same merge as release 1.0's, on the ECO's DEF.
eco-gds: $(ECO_FLOW)/final.gds

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def flow/gds.py
	GDS_LEFS="$(LEF_FILES)" GDS_CELLS="$(CELL_GDS_FILES)" GDS_ALLOW_EMPTY="^fake(ram|regfile)_" \
	$(GDS_RUN) flow/gds.py $< $@ $(PLATFORM_DIR)/KLayout/asap7.lyt

eco-layout: $(ECO_FLOW)/final.gds $(ECO_FLOW)/changes/summary.txt $(ECO_FLOW)/reports/final.done

# REPORTS
# Timing per clock of both modes on the final layout and its own extraction, as for release 1.0.
$(ECO_FLOW)/reports/final.done: $(ECO_FLOW)/final.def flow/report.tcl
	for mode in $(MODES); do \
	  $(ECO_ENV) FLOW_DB=$(ECO_FLOW)/final.odb FLOW_SPEF=$(ECO_FLOW)/final.spef FLOW_MODE=$$mode FLOW_STAGE=final \
	  $(PNR_RUN) flow/report.tcl > $(ECO_FLOW)/reports/final_$$mode.log 2>&1 || { tail -20 $(ECO_FLOW)/reports/final_$$mode.log; exit 1; }; \
	  cat $(ECO_FLOW)/reports/final_$${mode}_timing.txt; \
	done
	touch $@

# PICTURE
# The routed block from its GDS, with the ECO's cells drawn over it.
eco-picture: $(ECO_FLOW)/eco.png

$(ECO_FLOW)/eco.png: $(ECO_FLOW)/final.gds $(ECO_FLOW)/changes/summary.txt flow/eco_local_peaks_picture.py
	python3 flow/eco_local_peaks_picture.py $(ECO_FLOW)/final.def $(ECO_FLOW)/changes/cells_added.txt \
	  $(ECO_FLOW)/final.gds $@ 1400 > $(ECO_FLOW)/picture.log 2>&1 || { tail -20 $(ECO_FLOW)/picture.log; exit 1; }

# EQUIVALENCE
# The routed ECO netlist against the patched RTL, by the same job as release 1.0's placed netlist.
eco-equivalence: $(ECO_EQ_DIR)/passed

$(ECO_EQ_DIR)/passed: $(ECO_FLOW)/final.def $(ECO_SYNTH)/$(TOP).v $(EQ_SCRIPT)
	rm -f $@
	EQ_DIR=$(ECO_EQ_DIR) EQ_TOP=$(TOP) EQ_NETLIST=$(ECO_FLOW)/final.v EQ_STAGES=$(ECO_SYNTH)/stages \
	EQ_RTL="$(ECO_RTL_FILES)" EQ_PARAMETERS="$(SYNTH_PARAMETERS)" EQ_DEFINES= EQ_CLOCKS="$(CLOCK_PORTS)" \
	EQ_LIBS="$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)" $(EQ_RUN)
	touch $@

# PATHS THROUGH THE CHANGE
# For the run record: the ten worst setup and hold paths into the ECO's registers and into the 1.0 registers
# around the new cells, in the functional mode at SS and FF, on the sign-off's extraction of each corner.
ECO_PATH_RUNS := $(addprefix eco-paths-,$(CHECK_CORNERS))
ECO_SIGNOFF_SPEF_DIR ?= $(BUILD)/signoff/$(TOP)_eco/parasitics

.PHONY: eco-paths $(ECO_PATH_RUNS)

eco-paths: $(ECO_PATH_RUNS)

$(ECO_PATH_RUNS): CHECK_DIR = $(ECO_DIR)/checks
$(ECO_PATH_RUNS): CHECK_DB = $(ECO_FLOW)/final.odb
$(ECO_PATH_RUNS): eco-paths-%:
	$(call run_check,eco_paths_$*,$(ECO_ENV) FLOW_DB=$(ECO_FLOW)/final.odb CHECK_OUT=$(ECO_DIR)/checks \
	  CHECK_MODE=func CHECK_CORNER=$* CHECK_SPEF=$(ECO_SIGNOFF_SPEF_DIR)/$*.spef ECO_ADDED=$(ECO_FLOW)/changes/cells_added.txt,flow/eco_local_peaks_paths.tcl)
