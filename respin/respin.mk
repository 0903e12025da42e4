# RESPIN LAYOUTS
# The 1.3 function laid out afresh at both grades, with spare cell clusters and tie cells for the ID's grade and
# revision bits. Each layout takes the 1.3 sources with respin/id.patch and respin/reset_edges.patch on top and
# runs the release flow from synthesis in its own build folder, with a spare cell stage between the first and the
# detailed placement. The 941 ps layout has the release constraints and settings, the 800 ps layout those of the
# grade. Both take the signal pins of release 1.1 from a table written once from its final DEF
# (flow/pins_release_1_1.def), so neither needs the 1.0 or the 1.1 layout for its pins.
RESPIN := $(TOP)_respin
RESPIN_DIR := $(BUILD)/respin
G1250_RESPIN := $(TOP)_g1250_respin
G1250_RESPIN_DIR := $(BUILD)/g1250_respin
RESPIN_PATCHES := $(LANE_STOP_PATCHES) respin/id.patch respin/reset_edges.patch
RESPIN_PINS := flow/pins_release_1_1.def

RESPIN_SOURCE_VARS = ECO_DIR=$(RESPIN_DIR) ECO_PATCHES="$(RESPIN_PATCHES)" FLOW_SETTINGS=flow/settings_respin.tcl
RESPIN_VARS = BUILD=$(RESPIN_DIR) DESIGN_JSON=$(RESPIN_DIR)/src/design.json FLOW_SETTINGS=flow/settings_respin.tcl \
	FLOW_SETTINGS_SOURCED=flow/settings_spares.tcl FLOW_PINS_DEF=$(RESPIN_PINS) PLACE_FROM=$(RESPIN_DIR)/flow/3_1_spares.odb
RESPIN_MAKE = $(MAKE) --no-print-directory $(RESPIN_VARS)

G1250_RESPIN_SOURCE_VARS = ECO_DIR=$(G1250_RESPIN_DIR) ECO_PATCHES="$(RESPIN_PATCHES)" \
	ECO_DEFINE=$(G1250_DEFINE) ECO_CORE_PERIOD=$(G1250_CORE_PERIOD) CONSTRAINTS_DIR=$(G1250_CONSTRAINTS) \
	FLOW_SETTINGS=flow/settings_g1250_respin.tcl
G1250_RESPIN_VARS = BUILD=$(G1250_RESPIN_DIR) DESIGN_JSON=$(G1250_RESPIN_DIR)/src/design.json \
	CONSTRAINTS_DIR=$(G1250_CONSTRAINTS) SYNTH_DEFINES=$(G1250_DEFINE) FLOW_SETTINGS=flow/settings_g1250_respin.tcl \
	FLOW_SETTINGS_SOURCED="$(G1250_SETTINGS) flow/settings_spares.tcl" FLOW_PINS_DEF=$(RESPIN_PINS) \
	PLACE_FROM=$(G1250_RESPIN_DIR)/flow/3_1_spares.odb
G1250_RESPIN_MAKE = $(MAKE) --no-print-directory $(G1250_RESPIN_VARS)

# SPARE CELL STAGE
# Reached through PLACE_FROM, which hands its database to the detailed placement.
$(FLOW_DIR)/spares.md5: $(FLOW_DIR)/3_1_global_place.odb FORCE
	$(call stamp,$(FLOW_DIR)/3_1_global_place.odb $(SDC_FILES) $(FLOW_FILES) flow/spares.tcl)

$(FLOW_DIR)/3_1_spares.odb: $(FLOW_DIR)/spares.md5
	$(FLOW_ENV) FLOW_DB=$(FLOW_DIR)/3_1_global_place.odb \
	$(PNR_RUN) flow/spares.tcl > $(FLOW_DIR)/3_1_spares.log 2>&1 || { tail -30 $(FLOW_DIR)/3_1_spares.log; exit 1; }
	grep "^spares:" $(FLOW_DIR)/3_1_spares.log

# The steps of each layout, named respin-STEP and g1250-respin-STEP
RESPIN_STEPS := place layout views checks checks-bad picture ci-flow early check-floorplan check-floorplan-bad \
	check-spares-bad check-final-floorplan check-final-floorplan-bad check-id-twins check-id-twins-bad

.PHONY: respin-source g1250-respin-source $(addprefix respin-,$(RESPIN_STEPS)) $(addprefix g1250-respin-,$(RESPIN_STEPS)) \
	$(addprefix respin-step-,$(RESPIN_STEPS))

respin-source:
	$(MAKE) --no-print-directory $(RESPIN_SOURCE_VARS) eco-source

g1250-respin-source:
	$(MAKE) --no-print-directory $(G1250_RESPIN_SOURCE_VARS) eco-source

$(addprefix respin-,$(RESPIN_STEPS)): respin-%: respin-source
	$(RESPIN_MAKE) respin-step-$*

$(addprefix g1250-respin-,$(RESPIN_STEPS)): g1250-respin-%: g1250-respin-source
	$(G1250_RESPIN_MAKE) respin-step-$*

# Any other target of the project in a layout's make call, such as respin-run-check-four-state
respin-run-%: respin-source
	$(RESPIN_MAKE) $*

g1250-respin-run-%: g1250-respin-source
	$(G1250_RESPIN_MAKE) $*

# STEPS
# Each runs in a make call that has the layout's folders and files.
respin-step-place: place picture

respin-step-layout: $(FLOW_DIR)/final.gds final-report route-picture $(FLOW_DIR)/spares.png

respin-step-views: views

respin-step-checks: checks

respin-step-checks-bad: checks-bad

respin-step-picture: route-picture

respin-step-ci-flow: $(PLACE_FROM) ci-flow

respin-step-early: early

respin-step-check-floorplan: check-floorplan

respin-step-check-floorplan-bad: check-floorplan-bad

respin-step-check-id-twins: check-id-twins

respin-step-check-id-twins-bad: check-id-twins-bad

# The floorplan and scan check on the final database, after the tree, repair and the timing ECO have added and
# moved cells
respin-step-check-final-floorplan:
	CHECK_DB=$(FLOW_DIR)/final.odb CHECK_AFTER_TREE=1 CHECK_CLOCKS="$(CLOCK_PORTS)" FLOW_SETTINGS=$(FLOW_SETTINGS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | grep -v "^read\|generated-by\|ODB-0227" ; exit $${PIPESTATUS[0]}

# The spare and ID tie rules on a damaged copy of a database must fail, with each planted fault reported, and
# on the final database the pin buffer rule too: $(call spares_bad,DATABASE,LOG,DAMAGE,ENVIRONMENT)
define spares_bad
	! CHECK_DB=$(1) CHECK_DAMAGE=$(3) $(4) FLOW_SETTINGS=$(FLOW_SETTINGS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) scripts/check_floorplan.tcl > $(2) 2>&1
	grep "^FAIL" $(2)
	sed -n 's/^# expect: //p' $(3) tests/cases/spares_damage.tcl | while IFS= read -r fault; do \
	  grep -qF -- "$$fault" $(2) || { echo "not reported: $$fault"; exit 1; }; \
	done
	@echo "floorplan rules: failed as they must, with every fault of $(notdir $(3)) reported"
endef

respin-step-check-spares-bad: $(FLOW_DIR)/3_2_detail_place.odb
	$(call spares_bad,$<,$(FLOW_DIR)/check_spares_bad.log,tests/cases/spares_damage.tcl)

respin-step-check-final-floorplan-bad:
	$(call spares_bad,$(FLOW_DIR)/final.odb,$(FLOW_DIR)/check_final_spares_bad.log,tests/cases/final_floorplan_damage.tcl,CHECK_AFTER_TREE=1 CHECK_CLOCKS="$(CLOCK_PORTS)")

# The picture of the whole layout with its memories, spare clusters and ID ties
$(FLOW_DIR)/spares.png: $(FLOW_DIR)/final.gds flow/spare_picture.py
	python3 flow/spare_picture.py $(FLOW_DIR)/final.def $< $@ 560 \
	  $(foreach memory,fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(memory).lef)

# PIN TABLE
# Written once from the 1.1 final DEF and committed, with the sha256 of that DEF in its first line.
.PHONY: respin-pin-table
respin-pin-table:
	test -f $(ECO_FLOW)/final.def || { echo "respin-pin-table: no 1.1 final DEF at $(ECO_FLOW)/final.def"; exit 1; }
	python3 flow/pin_table.py $(ECO_FLOW)/final.def $(RESPIN_PINS)

# SIGN-OFF OF THE CURRENT RELEASE
# Release 1.5: the 1.0 layout and the 1.1 ECO only as far as the respin's frozen start needs them, with both final
# DEFs compared with the released ones, then each respin layout from synthesis with its views, its sign-off with
# --record, and every project check on it. Every step runs even after a failure, and any failure fails the target.
RELEASED_LAYOUTS := signoff/released_layouts.sha256
RESPIN_SIGNOFF_SCRIPTS = $(SIGNOFF_SCRIPTS) respin-step-check-final-floorplan respin-step-check-final-floorplan-bad \
	check-id-twins check-id-twins-bad

.PHONY: signoff released-start layouts-release-1-3 respin-signoff g1250-respin-signoff

signoff:
	status=0; \
	$(MAKE) released-start || status=1; \
	$(MAKE) respin-signoff || status=1; \
	$(MAKE) g1250-respin-signoff || status=1; \
	exit $$status

released-start:
	$(MAKE) $(FLOW_DIR)/final.def eco-layout
	grep -E " $(FLOW_DIR)/final.def$$| $(ECO_FLOW)/final.def$$" $(RELEASED_LAYOUTS) | sha256sum -c

# $(call respin_signoff,MAKE CALL,CONFIGURATION,SIMULATION TARGETS)
define respin_signoff
	status=0; \
	$(1) respin-step-layout views || status=1; \
	$(MAKE) $(3) || status=1; \
	$(SIGNOFF_TOOL) run signoff/$(2).toml $(SIGNOFF_ARGS) || status=1; \
	for check in $(RESPIN_SIGNOFF_SCRIPTS); do \
	  $(1) $$check WORST_PATH_SPEF_DIR=$(BUILD)/signoff/$(2)/parasitics || status=1; \
	done; \
	exit $$status
endef

respin-signoff: respin-source
	$(call respin_signoff,$(RESPIN_MAKE),$(RESPIN),respin-seeds respin-lock-stops respin-lock-stops-bad reset-edges \
	  reset-edges-bad)

g1250-respin-signoff: g1250-respin-source
	$(call respin_signoff,$(G1250_RESPIN_MAKE),$(G1250_RESPIN),g1250-respin-seeds g1250-lane-stop-seeds-bad \
	  g1250-respin-lock-stops g1250-respin-lock-stops-bad)

# EARLIER LAYOUTS
# The five final DEFs of releases 1.0 to 1.3 rebuilt and compared with the released ones, without their sign-off
layouts-release-1-3:
	$(MAKE) $(FLOW_DIR)/final.def eco-layout g1250-layout lane-stop-layout g1250-lane-stop-layout
	sha256sum -c $(RELEASED_LAYOUTS)

# STOPPED-CLOCK SEEDS AND LOCK-SEARCH STOPS
# The runs of release 1.3 on the respin sources at each grade, with the failing copy without the untagged
# boundary after the lock (eco/lane_stop.mk). The 1.2 sources' failing seeds stay as they are.
.PHONY: respin-seeds g1250-respin-seeds respin-lock-stops g1250-respin-lock-stops respin-lock-stops-bad \
	g1250-respin-lock-stops-bad

respin-seeds: respin-source
	SIM_OUT=$(RESPIN_DIR)/sim_seeds SIM_DESIGN=$(RESPIN_DIR)/src/design.json tools/sim_seeds.sh link_errors $(LANE_STOP_SEEDS)

g1250-respin-seeds: g1250-respin-source
	SIM_OUT=$(G1250_RESPIN_DIR)/sim_seeds SIM_DESIGN=$(G1250_RESPIN_DIR)/src/design.json \
	  tools/sim_seeds.sh link_errors $(LANE_STOP_SEEDS)

respin-lock-stops: respin-source
	SIM_OUT=$(RESPIN_DIR)/sim_lock_stops SIM_DESIGN=$(RESPIN_DIR)/src/design.json tools/sim_seeds.sh lock_stops $(LOCK_STOP_SEEDS)

g1250-respin-lock-stops: g1250-respin-source
	SIM_OUT=$(G1250_RESPIN_DIR)/sim_lock_stops SIM_DESIGN=$(G1250_RESPIN_DIR)/src/design.json \
	  tools/sim_seeds.sh lock_stops $(LOCK_STOP_SEEDS)

respin-lock-stops-bad: respin-source
	$(call lock_stops_without_l5,$(RESPIN_DIR))

g1250-respin-lock-stops-bad: g1250-respin-source
	$(call lock_stops_without_l5,$(G1250_RESPIN_DIR))

# RESET EDGES
# The bridge and buffer benches in which each register takes a reset's fall at the first edge or the next, on the
# current sources, and on a copy with respin/reset_edges.patch taken off, which must miss at all three places.
.PHONY: reset-edges reset-edges-bad

reset-edges: respin-source
	tools/sim_reset_edges.sh $(RESPIN_DIR)/src $(RESPIN_DIR)/reset_edges

reset-edges-bad: respin-source
	rm -rf $(RESPIN_DIR)/reset_edges_bad
	mkdir -p $(RESPIN_DIR)/reset_edges_bad
	cp -r $(RESPIN_DIR)/src $(RESPIN_DIR)/reset_edges_bad/src
	patch -R -p1 -d $(RESPIN_DIR)/reset_edges_bad/src --batch --fuzz=0 --no-backup-if-mismatch < respin/reset_edges.patch
	! tools/sim_reset_edges.sh $(RESPIN_DIR)/reset_edges_bad/src $(RESPIN_DIR)/reset_edges_bad/out \
	  > $(RESPIN_DIR)/reset_edges_bad/result.txt
	cat $(RESPIN_DIR)/reset_edges_bad/result.txt
	for place in core host lane; do \
	  grep -q "; $$place reset: [0-9]* reset edges, [0-9]* combinations, [1-9][0-9]* misses" \
	    $(RESPIN_DIR)/reset_edges_bad/result.txt || { echo "reset-edges-bad: no miss at the $$place reset"; exit 1; }; \
	done
	@echo "reset edge benches: missed at the core, host and lane resets on the sources without the change, as they must"

# CONTINUOUS INTEGRATION
# The current release: the source checks at both grades, the stopped-clock seeds and lock-search stops, the reset
# edge benches and their failing copy, and the 941 ps layout through global placement with its spares and
# equivalence proof, the early sign-off and the floorplan and scan check with its damaged cases.
.PHONY: ci ci-respin-signoff ci-g1250-respin-signoff

ci-respin-signoff: respin-source
	$(SIGNOFF_TOOL) run signoff/$(RESPIN).toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(BUILD)/signoff_ci_respin

ci-g1250-respin-signoff: g1250-respin-source
	$(SIGNOFF_TOOL) run signoff/$(G1250_RESPIN).toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(BUILD)/signoff_ci_g1250_respin

CI_TARGETS := ci-respin-signoff ci-g1250-respin-signoff respin-seeds g1250-respin-seeds g1250-lane-stop-seeds-bad \
	respin-lock-stops g1250-respin-lock-stops respin-lock-stops-bad g1250-respin-lock-stops-bad reset-edges \
	reset-edges-bad respin-ci-flow respin-early respin-check-floorplan respin-check-floorplan-bad respin-check-spares-bad

ci: $(CI_TARGETS)
