# ECO RULES
# One set of rules makes a functional ECO on a released layout. The change's patches, its base layout, its
# build folder and its settings are variables, and their values here make release 1.1, the local peaks on the
# release 1.0 layout in build/flow. Another ECO reaches the same rules by a make call with its own values
# (eco/lane_stop.mk). The rules read the base layout and never write it.
ECO_DIR := $(BUILD)/eco
# The base layout's folder within the build folder
ECO_BASE := flow
ECO_BASE_DIR = $(BUILD)/$(ECO_BASE)
# The grade setting goes on top of the local peaks. Without a grade's define it leaves the 1.1 values in place.
ECO_PATCHES := eco/local_peaks.patch grade/setting.patch
ECO_SETTINGS := flow/eco_local_peaks_settings.tcl
# The ECO's sign-off configuration, and the first word of its make targets
ECO_CONFIG := $(TOP)_eco
ECO_TARGET := eco
# A grade's define and core_clk period in ns, which its design file takes (grade/grade_design.py)
ECO_DEFINE :=
ECO_CORE_PERIOD :=

ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH = $(ECO_DIR)/synth
ECO_FLOW = $(ECO_DIR)/flow
ECO_EQ_DIR = $(ECO_DIR)/equivalence
ECO_SOURCE_DIRS := rtl model tb sim
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)
ECO_RTL_INCLUDES = $(addprefix $(ECO_SRC)/,$(RTL_INCLUDES))

.PHONY: eco-source eco-synth eco-layout eco-gds eco-picture eco-equivalence eco-all

eco-all: eco-gds eco-picture eco-equivalence

# PATCHED SOURCES
eco-source: $(ECO_SRC)/design.json

$(ECO_DIR)/source.md5: FORCE
	$(call stamp,$(ECO_PATCHES) design.json $(shell find $(ECO_SOURCE_DIRS) -type f | sort)$(if $(ECO_DEFINE), grade/grade_design.py),$(if $(ECO_DEFINE),DEFINE=$(ECO_DEFINE) CORE_PERIOD=$(ECO_CORE_PERIOD)))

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
	$(if $(ECO_DEFINE),python3 grade/grade_design.py $@.new --from-dir $(ECO_SRC) --to-dir $(ECO_SRC) \
	  --define $(ECO_DEFINE) --core-period $(ECO_CORE_PERIOD) --settings $(FLOW_SETTINGS) \
	  --sdc $(CONSTRAINTS_DIR)/$(TOP)_func.sdc > $@.grade && mv $@.grade $@.new)
	mv $@.new $@

# SYNTHESIS
# The release script and the base layout's constraints and defines on the patched RTL. The stamp reads the
# patched RTL alone, so a change to the patch's model or testbench part leaves the netlist and the layout as
# they are.
eco-synth: $(ECO_SYNTH)/$(TOP).v

$(ECO_SYNTH)/inputs.md5: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,LAG_LANES=$(LAG_LANES)$(if $(ECO_DEFINE), DEFINES=$(ECO_DEFINE)))

$(ECO_SYNTH)/$(TOP).v: $(ECO_SYNTH)/inputs.md5
	rm -rf $(ECO_SYNTH)/stages $@
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(ECO_SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_INCLUDES="$(ECO_RTL_INCLUDES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_DEFINES="$(ECO_DEFINE)" SYNTH_SDC=$(CONSTRAINTS_DIR)/$(TOP)_func.sdc SYNTH_SDC_DIR="$(SIGNOFF_SDC_DIR) constraints" \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	$(SYNTH_RUN) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH)/synth.log; exit 1; }
	grep -E "$(SYNTH_SUMMARY)" $(ECO_SYNTH)/synth.log || true

# LAYOUT
# Every stage starts from the database of the one before and writes its own. The first reads the base
# layout, its parasitics and chain list, which make never rebuilds from here.
ECO_START = $(ECO_BASE_DIR)/final.odb
ECO_FILES = $(FLOW_FILES) flow/timing.tcl $(ECO_SETTINGS) flow/eco_common.tcl $(FLOW_HOOK_FILES) $(ECO_HOOK)
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_TOP=$(TOP) FLOW_THREADS=$(PNR_THREADS) FLOW_SETTINGS=$(FLOW_SETTINGS) \
	FLOW_SDC_DIR=$(CONSTRAINTS_DIR) FLOW_OUT=$(ECO_FLOW) FLOW_CORNERS="slow fast" FLOW_TREE=1 FLOW_HOOKS=$(FLOW_HOOKS) \
	ECO_HOOK=$(ECO_HOOK) ECO_SETTINGS=$(ECO_SETTINGS)

$(ECO_FLOW)/netlist.md5: $(ECO_SYNTH)/$(TOP).v FORCE
	$(call stamp,$(ECO_BASE_DIR)/final.v $(ECO_SYNTH)/$(TOP).v flow/eco_netlist.py $(ECO_SETTINGS))

# The edit lists the new cells and nets, the rewired base pins and the base cells that no longer drive anything.
$(ECO_FLOW)/netlist_edit.tcl: $(ECO_FLOW)/netlist.md5
	python3 flow/eco_netlist.py --old $(ECO_BASE_DIR)/final.v --new $(ECO_SYNTH)/$(TOP).v \
	  --edit $@.new --report $(ECO_FLOW)/netlist_edit.txt --settings $(ECO_SETTINGS) \
	  --lef $(LEF_FILES) --liberty $(SYNTH_CELL_LIBS)
	mv $@.new $@

$(ECO_FLOW)/place.md5: $(ECO_FLOW)/netlist_edit.tcl FORCE
	$(call stamp,$(ECO_START) $(ECO_BASE_DIR)/final.spef $(ECO_BASE_DIR)/scan_chains.txt $(ECO_FLOW)/netlist_edit.tcl \
	  $(SDC_FILES) $(ECO_FILES) flow/eco_place.tcl)

$(ECO_FLOW)/eco_1_place.odb: $(ECO_FLOW)/place.md5
	@mkdir -p $(ECO_FLOW)/reports
	$(ECO_ENV) FLOW_DB=$(ECO_START) ECO_START_SPEF=$(ECO_BASE_DIR)/final.spef ECO_START_CHAINS=$(ECO_BASE_DIR)/scan_chains.txt \
	ECO_EDIT=$(ECO_FLOW)/netlist_edit.tcl \
	$(PNR_RUN) flow/eco_place.tcl > $(ECO_FLOW)/eco_1_place.log 2>&1 || { tail -30 $(ECO_FLOW)/eco_1_place.log; exit 1; }
	grep "^eco:" $(ECO_FLOW)/eco_1_place.log

$(ECO_FLOW)/route.md5: $(ECO_FLOW)/eco_1_place.odb FORCE
	$(call stamp,$(ECO_FLOW)/eco_1_place.odb $(SDC_FILES) $(ECO_FILES) flow/eco_route.tcl)

$(ECO_FLOW)/eco_2_route.odb: $(ECO_FLOW)/route.md5
	$(ECO_ENV) FLOW_DB=$(ECO_FLOW)/eco_1_place.odb \
	$(PNR_RUN) flow/eco_route.tcl > $(ECO_FLOW)/eco_2_route.log 2>&1 || { tail -30 $(ECO_FLOW)/eco_2_route.log; exit 1; }
	grep "^eco:" $(ECO_FLOW)/eco_2_route.log

# Timing of both modes at SS and FF on the extracted layout, and a repair round in each mode that misses.
$(ECO_FLOW)/timing.md5: $(ECO_FLOW)/eco_2_route.odb FORCE
	$(call stamp,$(ECO_FLOW)/eco_2_route.odb $(SDC_FILES) $(ECO_FILES) flow/eco_timing.tcl)

$(ECO_FLOW)/eco_3_timing.odb: $(ECO_FLOW)/timing.md5
	$(ECO_ENV) FLOW_DB=$(ECO_FLOW)/eco_2_route.odb \
	$(PNR_RUN) flow/eco_timing.tcl > $(ECO_FLOW)/eco_3_timing.log 2>&1 || { tail -30 $(ECO_FLOW)/eco_3_timing.log; exit 1; }
	grep -E "^(eco|routed|after)" $(ECO_FLOW)/eco_3_timing.log

# Fill, the final database, DEF, netlist and parasitics, and the clock arrivals against the base layout
$(ECO_FLOW)/finish.md5: $(ECO_FLOW)/eco_3_timing.odb FORCE
	$(call stamp,$(ECO_FLOW)/eco_3_timing.odb $(SDC_FILES) $(ECO_FILES) flow/eco_finish.tcl)

$(ECO_FLOW)/final.def: $(ECO_FLOW)/finish.md5
	$(ECO_ENV) FLOW_DB=$(ECO_FLOW)/eco_3_timing.odb \
	$(PNR_RUN) flow/eco_finish.tcl > $(ECO_FLOW)/eco_4_finish.log 2>&1 || { tail -30 $(ECO_FLOW)/eco_4_finish.log; exit 1; }
	grep "^eco:" $(ECO_FLOW)/eco_4_finish.log

# CHANGE LISTS
# Cells added, removed, moved and resized and nets rerouted against the base layout without its fill. The
# script fails when an unchanged cell moved.
$(ECO_FLOW)/changes/summary.txt: $(ECO_FLOW)/final.def flow/eco_changes.py
	python3 flow/eco_changes.py $(ECO_FLOW)/eco_0_start.def $< $(ECO_FLOW)/changes \
	  $$(sed -n 's/^set eco_prefix //p' $(ECO_SETTINGS))

# FROZEN TABLE
# The sign-off configuration's frozen table names the new registers and the removed base cells, against the
# base layout's DEF as the configuration names it. After a change to the ECO, make eco-frozen (or the ECO's
# own frozen target) writes the table anew, and the result is committed as signoff/NAME_frozen.toml.
.PHONY: eco-frozen

eco-frozen: $(ECO_FLOW)/changes/summary.txt flow/eco_frozen.py
	python3 flow/eco_frozen.py --settings $(ECO_SETTINGS) --added $(ECO_FLOW)/changes/cells_added.txt \
	  --removed $(ECO_FLOW)/changes/cells_removed.txt --start build/$(ECO_BASE)/final.def --target $(ECO_TARGET)-frozen \
	  --out signoff/$(ECO_CONFIG)_frozen.toml

# GDS
# The same merge as the release flow's, on the ECO's DEF.
eco-gds: $(ECO_FLOW)/final.gds

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def flow/gds.py
	GDS_LEFS="$(LEF_FILES)" GDS_CELLS="$(CELL_GDS_FILES)" GDS_ALLOW_EMPTY="^fake(ram|regfile)_" \
	$(GDS_RUN) flow/gds.py $< $@ $(PLATFORM_DIR)/KLayout/asap7.lyt

eco-layout: $(ECO_FLOW)/final.gds $(ECO_FLOW)/changes/summary.txt $(ECO_FLOW)/reports/final.done

# REPORTS
# Timing per clock of both modes on the final layout and its own extraction, as for the release flow.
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

$(ECO_FLOW)/eco.png: $(ECO_FLOW)/final.gds $(ECO_FLOW)/changes/summary.txt flow/eco_picture.py
	python3 flow/eco_picture.py $(ECO_FLOW)/final.def $(ECO_FLOW)/changes/cells_added.txt \
	  $(ECO_FLOW)/final.gds $@ 1400 > $(ECO_FLOW)/picture.log 2>&1 || { tail -20 $(ECO_FLOW)/picture.log; exit 1; }

# EQUIVALENCE
# The routed ECO netlist against the patched RTL, by the same job as the release flow's placed netlist.
eco-equivalence: $(ECO_EQ_DIR)/passed

$(ECO_EQ_DIR)/passed: $(ECO_FLOW)/final.def $(ECO_SYNTH)/$(TOP).v $(EQ_SCRIPT)
	rm -f $@
	EQ_DIR=$(ECO_EQ_DIR) EQ_TOP=$(TOP) EQ_NETLIST=$(ECO_FLOW)/final.v EQ_STAGES=$(ECO_SYNTH)/stages \
	EQ_RTL="$(ECO_RTL_FILES)" EQ_PARAMETERS="$(SYNTH_PARAMETERS)" EQ_DEFINES="$(ECO_DEFINE)" EQ_CLOCKS="$(CLOCK_PORTS)" \
	EQ_LIBS="$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)" $(EQ_RUN)
	touch $@

# PATHS THROUGH THE CHANGE
# For the run record: the ten worst setup and hold paths into the ECO's registers and into the base registers
# around the new cells, in the functional mode at SS and FF, on the sign-off's extraction of each corner.
# CLOCK LEAVES
# A report for the run record: each new leaf's flops, their spread, its routed length and the worst slew at a
# flop at TT, with the leaf's own size and with each other size in its place.
ECO_LEAF_SIZES ?= BUFx6f BUFx8 BUFx12f BUFx16f BUFx24
.PHONY: eco-leaf-slew

eco-leaf-slew:
	@mkdir -p $(ECO_DIR)/checks
	$(ECO_ENV) FLOW_DB=$(ECO_FLOW)/final.odb CHECK_OUT=$(ECO_DIR)/checks CHECK_SPEF=$(ECO_FLOW)/final.spef \
	  CHECK_REPORT=$(ECO_DIR)/checks/leaf_slew.txt LEAF_PREFIX=$$(sed -n 's/^set eco_prefix //p' $(ECO_SETTINGS)) \
	  LEAF_SIZES="$(ECO_LEAF_SIZES)" $(PNR_RUN) scripts/leaf_slew.tcl > $(ECO_DIR)/checks/leaf_slew.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/checks/leaf_slew.log; exit 1; }
	cat $(ECO_DIR)/checks/leaf_slew.txt

ECO_PATH_RUNS := $(addprefix eco-paths-,$(CHECK_CORNERS))
ECO_SIGNOFF_SPEF_DIR ?= $(BUILD)/signoff/$(ECO_CONFIG)/parasitics

.PHONY: eco-paths $(ECO_PATH_RUNS)

eco-paths: $(ECO_PATH_RUNS)

$(ECO_PATH_RUNS): CHECK_DIR = $(ECO_DIR)/checks
$(ECO_PATH_RUNS): CHECK_DB = $(ECO_FLOW)/final.odb
$(ECO_PATH_RUNS): eco-paths-%:
	$(call run_check,eco_paths_$*,$(ECO_ENV) FLOW_DB=$(ECO_FLOW)/final.odb CHECK_OUT=$(ECO_DIR)/checks \
	  CHECK_MODE=func CHECK_CORNER=$* CHECK_SPEF=$(ECO_SIGNOFF_SPEF_DIR)/$*.spef ECO_ADDED=$(ECO_FLOW)/changes/cells_added.txt,flow/eco_paths.tcl)
