include tools/tools.mk

TOP := shanxi_rlm
MODES := func shift
LAG_LANES ?= 4
# The kit as the flow installs it, also where the environment does not name the flow's folder
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
EQ_DIR := $(BUILD)/equivalence
CLOCK_PORTS := lane_clk0 lane_clk1 lane_clk2 lane_clk3 core_clk hclk

# A grade other than the release one builds from its own design file, constraints, settings and defines.
DESIGN_JSON ?= design.json
CONSTRAINTS_DIR ?= constraints
FLOW_SETTINGS ?= flow/settings.tcl
SYNTH_DEFINES ?=
FLOW_PINS_DEF ?=
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INCLUDES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["inc"] or []))' $(DESIGN_JSON))
SDC_FILES := $(sort $(wildcard constraints/*.sdc $(CONSTRAINTS_DIR)/*.sdc))
# Settings files that a layout's settings source besides the release settings
FLOW_SETTINGS_SOURCED ?=
FLOW_FILES := $(sort flow/settings.tcl $(FLOW_SETTINGS) $(FLOW_SETTINGS_SOURCED)) flow/setup.tcl

.PHONY: all synth floorplan place cts route eco finish gds route-picture final-report views signoff-release-1-3 ci-flow ci-eco-signoff \
	equivalence early check-floorplan check-floorplan-bad picture drop-estimate clean FORCE
SHELL := /bin/bash

all: place

# CONTENT STAMPS
# A stamp file is rewritten only when the content of its inputs or its settings changes, and each stage
# depends on its stamp, so a stage is redone for new content and never for a newer date alone.
define stamp
@mkdir -p $(@D); new=$@.new.$$$$; { echo "$(2)"; md5sum $(1); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $@ changed"; fi
endef

# SYNTHESIS
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.md5: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,LAG_LANES=$(LAG_LANES)$(if $(SYNTH_DEFINES), DEFINES=$(SYNTH_DEFINES)))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.md5
	rm -rf $(SYNTH_DIR)/stages $@
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_SDC=$(CONSTRAINTS_DIR)/$(TOP)_func.sdc SYNTH_SDC_DIR="$(SIGNOFF_SDC_DIR) constraints" \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "$(SYNTH_SUMMARY)" $(SYNTH_DIR)/synth.log || true

# LAYOUT
FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_TOP=$(TOP) FLOW_THREADS=$(PNR_THREADS) FLOW_SETTINGS=$(FLOW_SETTINGS) \
	FLOW_SDC_DIR=$(CONSTRAINTS_DIR) FLOW_PINS_DEF=$(FLOW_PINS_DEF) FLOW_OUT=$(FLOW_DIR)

floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/floorplan.md5: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(SYNTH_DIR)/$(TOP).v $(SDC_FILES) $(FLOW_FILES) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl $(FLOW_PINS_DEF))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.md5
	$(FLOW_ENV) FLOW_NETLIST=$(SYNTH_DIR)/$(TOP).v \
	$(PNR_RUN) flow/floorplan.tcl > $(FLOW_DIR)/2_floorplan.log 2>&1 || { tail -30 $(FLOW_DIR)/2_floorplan.log; exit 1; }

$(FLOW_DIR)/global_place.md5: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(FLOW_DIR)/2_floorplan.odb $(SDC_FILES) $(FLOW_FILES) flow/global_place.tcl flow/enable_tree.tcl flow/pins.tcl flow/scan.tcl $(FLOW_PINS_DEF))

$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/global_place.md5
	$(FLOW_ENV) FLOW_DB=$(FLOW_DIR)/2_floorplan.odb \
	$(PNR_RUN) flow/global_place.tcl > $(FLOW_DIR)/3_1_global_place.log 2>&1 || { tail -30 $(FLOW_DIR)/3_1_global_place.log; exit 1; }

# A layout with spare cells places them in a stage of its own between the two placements (respin/respin.mk).
PLACE_FROM ?= $(FLOW_DIR)/3_1_global_place.odb

$(FLOW_DIR)/detail_place.md5: $(PLACE_FROM) FORCE
	$(call stamp,$(PLACE_FROM) $(SDC_FILES) $(FLOW_FILES) flow/place.tcl)

$(FLOW_DIR)/3_2_detail_place.odb: $(FLOW_DIR)/detail_place.md5
	$(FLOW_ENV) FLOW_DB=$(PLACE_FROM) \
	$(PNR_RUN) flow/place.tcl > $(FLOW_DIR)/3_2_detail_place.log 2>&1 || { tail -30 $(FLOW_DIR)/3_2_detail_place.log; exit 1; }

# PLACEMENT REPORTS
# Timing per clock at SS with derates and uncertainty, in both modes, and a picture of the placed layout.
place: $(FLOW_DIR)/reports/place.done

$(FLOW_DIR)/reports/place.done: $(FLOW_DIR)/3_2_detail_place.odb flow/report.tcl
	@mkdir -p $(@D)
	for mode in $(MODES); do \
	  $(FLOW_ENV) FLOW_DB=$< FLOW_MODE=$$mode FLOW_STAGE=place \
	  $(PNR_RUN) flow/report.tcl > $(FLOW_DIR)/reports/place_$$mode.log 2>&1 || { tail -20 $(FLOW_DIR)/reports/place_$$mode.log; exit 1; }; \
	  cat $(FLOW_DIR)/reports/place_$${mode}_timing.txt; \
	done
	touch $@

picture: $(FLOW_DIR)/place.png

$(FLOW_DIR)/place.png: $(FLOW_DIR)/3_2_detail_place.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FLOW_DIR)/3_2_detail_place.def PICTURE_PNG=$@ PICTURE_WIDTH=1400 \
	$(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

# CLOCK TREES AND ROUTING
# From the tree on, every stage loads the slow and the fast corner and times the clocks as built.
TREE_ENV = $(FLOW_ENV) FLOW_CORNERS="slow fast" FLOW_TREE=1 FLOW_HOOKS=$(FLOW_HOOKS)
TREE_FILES = $(SDC_FILES) $(FLOW_FILES) flow/timing.tcl $(FLOW_HOOK_FILES)

cts: $(FLOW_DIR)/reports/cts.done

$(FLOW_DIR)/cts.md5: $(FLOW_DIR)/3_2_detail_place.odb FORCE
	$(call stamp,$(FLOW_DIR)/3_2_detail_place.odb $(TREE_FILES) flow/cts.tcl)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.md5
	@mkdir -p $(FLOW_DIR)/reports
	$(TREE_ENV) FLOW_TREE=0 FLOW_DB=$(FLOW_DIR)/3_2_detail_place.odb \
	$(PNR_RUN) flow/cts.tcl > $(FLOW_DIR)/4_cts.log 2>&1 || { tail -30 $(FLOW_DIR)/4_cts.log; exit 1; }

$(FLOW_DIR)/reports/cts.done: $(FLOW_DIR)/4_cts.odb flow/report.tcl
	for mode in $(MODES); do \
	  $(TREE_ENV) FLOW_DB=$< FLOW_MODE=$$mode FLOW_STAGE=cts \
	  $(PNR_RUN) flow/report.tcl > $(FLOW_DIR)/reports/cts_$$mode.log 2>&1 || { tail -20 $(FLOW_DIR)/reports/cts_$$mode.log; exit 1; }; \
	  cat $(FLOW_DIR)/reports/cts_$${mode}_timing.txt; \
	done
	cat $(FLOW_DIR)/reports/cts_tree.txt
	touch $@

route: $(FLOW_DIR)/5_2_route.odb

$(FLOW_DIR)/route.md5: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stamp,$(FLOW_DIR)/4_cts.odb $(TREE_FILES) flow/route.tcl)

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/route.md5
	$(TREE_ENV) FLOW_DB=$(FLOW_DIR)/4_cts.odb \
	$(PNR_RUN) flow/route.tcl > $(FLOW_DIR)/5_route.log 2>&1 || { tail -30 $(FLOW_DIR)/5_route.log; exit 1; }
	grep -E "^(global route|route):" $(FLOW_DIR)/5_route.log

# The ECO stage always runs after routing. It repairs what the extracted layout still misses in either mode,
# and passes the layout on unchanged when nothing fails.
eco: $(FLOW_DIR)/6_eco.odb

$(FLOW_DIR)/eco.md5: $(FLOW_DIR)/5_2_route.odb FORCE
	$(call stamp,$(FLOW_DIR)/5_2_route.odb $(TREE_FILES) flow/eco.tcl flow/enable_tree.tcl)

$(FLOW_DIR)/6_eco.odb: $(FLOW_DIR)/eco.md5
	$(TREE_ENV) FLOW_DB=$(FLOW_DIR)/5_2_route.odb \
	$(PNR_RUN) flow/eco.tcl > $(FLOW_DIR)/6_eco.log 2>&1 || { tail -30 $(FLOW_DIR)/6_eco.log; exit 1; }
	grep -E "^(routed|after|eco)" $(FLOW_DIR)/6_eco.log

# FILL AND GDS
finish: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/finish.md5: $(FLOW_DIR)/6_eco.odb FORCE
	$(call stamp,$(FLOW_DIR)/6_eco.odb $(TREE_FILES) flow/finish.tcl)

$(FLOW_DIR)/final.def: $(FLOW_DIR)/finish.md5
	$(TREE_ENV) FLOW_DB=$(FLOW_DIR)/6_eco.odb \
	$(PNR_RUN) flow/finish.tcl > $(FLOW_DIR)/7_finish.log 2>&1 || { tail -30 $(FLOW_DIR)/7_finish.log; exit 1; }

# The memories have no layout of their own and stay empty cells in the GDS.
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS_FILES = $(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_RUN = python3

gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	GDS_LEFS="$(LEF_FILES)" GDS_CELLS="$(CELL_GDS_FILES)" GDS_ALLOW_EMPTY="^fake(ram|regfile)_" \
	$(GDS_RUN) flow/gds.py $< $@ $(PLATFORM_DIR)/KLayout/asap7.lyt

# The picture of the routed block that runs/route.png keeps.
route-picture: $(FLOW_DIR)/route.png

$(FLOW_DIR)/route.png: $(FLOW_DIR)/final.def flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=560 \
	$(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/route_picture.log 2>&1 || { tail -20 $(FLOW_DIR)/route_picture.log; exit 1; }

# FINAL REPORTS
# Timing of both modes on the extracted final layout.
final-report: $(FLOW_DIR)/reports/final.done

$(FLOW_DIR)/reports/final.done: $(FLOW_DIR)/final.def flow/report.tcl
	for mode in $(MODES); do \
	  $(TREE_ENV) FLOW_DB=$(FLOW_DIR)/final.odb FLOW_SPEF=$(FLOW_DIR)/final.spef FLOW_MODE=$$mode FLOW_STAGE=final \
	  $(PNR_RUN) flow/report.tcl > $(FLOW_DIR)/reports/final_$$mode.log 2>&1 || { tail -20 $(FLOW_DIR)/reports/final_$$mode.log; exit 1; }; \
	  cat $(FLOW_DIR)/reports/final_$${mode}_timing.txt; \
	done
	cat $(FLOW_DIR)/reports/final_clocks.txt
	touch $@

# SIGN-OFF OF RELEASES 1.0 TO 1.3
# make signoff-release-1-3 signs off the five earlier configurations, and make signoff (respin/respin.mk) the
# current release.
# Release 1.0: the whole flow from synthesis to GDS with its views, the sign-off command, and then each of the
# project's own checks, named by their make targets. Release 1.1: the ECO layout made on that one, its
# equivalence proof and views, its own sign-off configuration, and the same checks on the ECO layout. The
# 1.25 GHz grade: its own layout of the 1.1 function, its configuration and the same checks. Release 1.3: the
# lane stop ECO on the 1.1 layout and on the grade's layout, each with its configuration and the same checks.
# Every step runs even after a failure, and any failure fails the target. The worst-path report of each
# release reads the extraction of its own sign-off.
SIGNOFF_SCRIPTS ?=
SIGNOFF_THREADS ?= 4
SIGNOFF_ARGS ?= --record -j $(SIGNOFF_THREADS)
SIGNOFF_ECO := $(TOP)_eco
SIGNOFF_ECO_STEPS := eco-layout eco-equivalence eco-views

signoff-release-1-3: $(FLOW_DIR)/final.gds $(FLOW_DIR)/reports/final.done views
	status=0; \
	$(SIGNOFF_TOOL) run signoff/$(TOP).toml $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_SCRIPTS); do $(MAKE) $$check WORST_PATH_SPEF_DIR=$(BUILD)/signoff/$(TOP)/parasitics || status=1; done; \
	for step in $(SIGNOFF_ECO_STEPS); do $(MAKE) $$step || status=1; done; \
	$(SIGNOFF_TOOL) run signoff/$(SIGNOFF_ECO).toml $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) $$check $(ECO_CHECK_ARGS) WORST_PATH_SPEF_DIR=$(BUILD)/signoff/$(SIGNOFF_ECO)/parasitics || status=1; \
	done; \
	$(MAKE) g1250-signoff || status=1; \
	$(MAKE) lane-stop-signoff || status=1; \
	$(MAKE) g1250-lane-stop-signoff || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Through global placement: every mode must have no unconstrained endpoint, no constraint that matches
# nothing, legal memories and a connected grid. Then the netlist of that stage is proved equal to the RTL.
ci-flow: $(FLOW_DIR)/3_1_global_place.odb
	for mode in $(MODES); do \
	  $(FLOW_ENV) FLOW_DB=$< FLOW_MODE=$$mode \
	  $(PNR_RUN) flow/checks.tcl > $(FLOW_DIR)/checks_$$mode.log 2>&1; status=$$?; \
	  grep "^check:" $(FLOW_DIR)/checks_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	$(MAKE) equivalence

# EQUIVALENCE
equivalence: $(EQ_DIR)/passed

$(EQ_DIR)/passed: $(FLOW_DIR)/3_1_global_place.v $(SYNTH_DIR)/$(TOP).v $(EQ_SCRIPT)
	rm -f $@
	EQ_DIR=$(EQ_DIR) EQ_TOP=$(TOP) EQ_NETLIST=$(FLOW_DIR)/3_1_global_place.v EQ_STAGES=$(SYNTH_DIR)/stages \
	EQ_RTL="$(RTL_FILES)" EQ_PARAMETERS="$(SYNTH_PARAMETERS)" EQ_DEFINES="$(SYNTH_DEFINES)" EQ_CLOCKS="$(CLOCK_PORTS)" \
	EQ_LIBS="$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)" $(EQ_RUN)
	touch $@

$(FLOW_DIR)/3_1_global_place.v: $(FLOW_DIR)/3_1_global_place.odb

# EARLY SIGN-OFF
# The constraints and taps of every mode on the placed DEF.
early: $(FLOW_DIR)/3_2_detail_place.odb
	$(SIGNOFF_TOOL) run signoff/$(TOP).toml --early $(FLOW_DIR)/3_2_detail_place.def -j $(PNR_THREADS)

# FLOORPLAN CHECK
check-floorplan: $(FLOW_DIR)/3_2_detail_place.odb
	CHECK_DB=$< FLOW_SETTINGS=$(FLOW_SETTINGS) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | grep -v "^read\|generated-by\|ODB-0227" ; exit $${PIPESTATUS[0]}

# The same check on a damaged copy of the placed design must fail, with each planted fault reported.
check-floorplan-bad: $(FLOW_DIR)/3_2_detail_place.odb
	! CHECK_DB=$< CHECK_DAMAGE=tests/cases/floorplan_damage.tcl FLOW_SETTINGS=$(FLOW_SETTINGS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1
	grep "^FAIL" $(FLOW_DIR)/check_floorplan_bad.log
	for fault in $$(sed -n 's/^# expect: //p' tests/cases/floorplan_damage.tcl); do \
	  grep -q "$${fault//_/ }" $(FLOW_DIR)/check_floorplan_bad.log || { echo "not reported: $$fault"; exit 1; }; \
	done

# DROP ESTIMATE
# A design aid for the grid, not a sign-off figure: the drop of both supply nets on a routed database with the
# instance powers of a sign-off power table, on the database's grid or, with DROP_REBUILD_GRID=1, on a grid
# rebuilt from the settings given (FLOW_SETTINGS). DROP_MACRO_MW sets the memories' power instead, as master and
# milliwatts, such as "fakeram_256x128 4.71 fakeregfile_128x64 2.36" for the grade's figures in the specification.
#   make drop-estimate DROP_POWER=build/signoff/NAME/power/instances.tsv [DROP_DB=...] [DROP_REBUILD_GRID=1]
DROP_DB ?= $(FLOW_DIR)/final.odb
DROP_OUT ?= $(FLOW_DIR)/drop_estimate
DROP_REBUILD_GRID ?= 0
drop-estimate:
	@test -f "$(DROP_POWER)" || { echo "drop-estimate: DROP_POWER must name a power table"; exit 1; }
	@mkdir -p $(DROP_OUT)
	$(FLOW_ENV) FLOW_DB=$(DROP_DB) DROP_POWER=$(DROP_POWER) DROP_OUT=$(DROP_OUT) DROP_REBUILD_GRID=$(DROP_REBUILD_GRID) \
	DROP_MACRO_MW="$(DROP_MACRO_MW)" \
	$(PNR_RUN) flow/drop_estimate.tcl > $(DROP_OUT)/drop.log 2>&1 || { tail -20 $(DROP_OUT)/drop.log; exit 1; }
	grep -E "^drop:|^Net |Worstcase IR drop|Percentage drop" $(DROP_OUT)/drop.log

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQ_DIR) $(VIEWS_DIR)

# SOURCE CHECKS
# The sign-off command's source checks of each release's sources. Continuous integration runs those of the
# current release (respin/respin.mk), and make ci-release-1-3 those of releases 1.0 to 1.3.
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS ?= 12
ci-signoff:
	$(SIGNOFF_TOOL) run signoff/$(TOP).toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(BUILD)/signoff_ci

# The same source checks for release 1.1, on the patched copy of the sources.
ci-eco-signoff: eco-source
	$(SIGNOFF_TOOL) run signoff/$(TOP)_eco.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(BUILD)/signoff_ci_eco

# The same source checks for the 1.25 GHz grade are in grade/g1250.mk, and those of release 1.3 in
# eco/lane_stop.mk. Release 1.3's test command ran those of release 1.0, whose sources are the repository's, and
# of both 1.3 copies, which apply every patch, with the flow checks of release 1.0. The 1.1 and 1.2 copies are the
# same sources with locked patches, and make signoff-release-1-3 runs their whole sign-off.
ci-release-1-3: ci-signoff ci-lane-stop-signoff ci-g1250-lane-stop-signoff lane-stop-seeds \
	g1250-lane-stop-seeds g1250-lane-stop-seeds-bad lane-stop-lock-stops g1250-lane-stop-lock-stops \
	lane-stop-lock-stops-bad g1250-lane-stop-lock-stops-bad ci-flow early check-floorplan check-floorplan-bad

include scripts/checks.mk
include flow/views.mk
include eco/eco.mk
include grade/g1250.mk
include eco/lane_stop.mk
include respin/respin.mk
include respin/id_twins.mk
