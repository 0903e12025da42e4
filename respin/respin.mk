# RELEASE 1.4 RESPIN
# The 1.3 function laid out afresh at both grades, with spare cell clusters and tie cells for the ID's grade and
# revision bits. Each layout takes the 1.3 sources with respin/id.patch on top and runs the release flow from
# synthesis in its own build folder, with a spare cell stage between the first and the detailed placement. The
# 941 ps layout has the release constraints and settings, the 800 ps layout those of the grade. Both take the
# signal pins of release 1.1 from a table written once from its final DEF (flow/pins_release_1_1.def), so
# neither needs the 1.0 or the 1.1 layout.
RESPIN := $(TOP)_respin
RESPIN_DIR := $(BUILD)/respin
G1250_RESPIN := $(TOP)_g1250_respin
G1250_RESPIN_DIR := $(BUILD)/g1250_respin
RESPIN_PATCHES := $(LANE_STOP_PATCHES) respin/id.patch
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
	check-spares-bad check-final-floorplan check-final-floorplan-bad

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

# STEPS
# Each runs in a make call that has the layout's folders and files.
respin-step-place: place picture

respin-step-layout: $(FLOW_DIR)/final.gds final-report route-picture

respin-step-views: views

respin-step-checks: checks

respin-step-checks-bad: checks-bad

respin-step-picture: route-picture

respin-step-ci-flow: $(PLACE_FROM) ci-flow

respin-step-early: early

respin-step-check-floorplan: check-floorplan

respin-step-check-floorplan-bad: check-floorplan-bad

# The floorplan and scan check on the final database, after the tree, repair and the timing ECO have added and
# moved cells
respin-step-check-final-floorplan:
	CHECK_DB=$(FLOW_DIR)/final.odb FLOW_SETTINGS=$(FLOW_SETTINGS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | grep -v "^read\|generated-by\|ODB-0227" ; exit $${PIPESTATUS[0]}

# The spare and ID tie rules on a damaged copy of a database must fail, with each planted fault reported:
# $(call spares_bad,DATABASE,LOG)
define spares_bad
	! CHECK_DB=$(1) CHECK_DAMAGE=tests/cases/spares_damage.tcl FLOW_SETTINGS=$(FLOW_SETTINGS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) scripts/check_floorplan.tcl > $(2) 2>&1
	grep "^FAIL" $(2)
	sed -n 's/^# expect: //p' tests/cases/spares_damage.tcl | while IFS= read -r fault; do \
	  grep -qF -- "$$fault" $(2) || { echo "not reported: $$fault"; exit 1; }; \
	done
	@echo "spare and ID tie rules: failed as they must, with every fault of spares_damage.tcl reported"
endef

respin-step-check-spares-bad: $(FLOW_DIR)/3_2_detail_place.odb
	$(call spares_bad,$<,$(FLOW_DIR)/check_spares_bad.log)

respin-step-check-final-floorplan-bad:
	$(call spares_bad,$(FLOW_DIR)/final.odb,$(FLOW_DIR)/check_final_spares_bad.log)

# PIN TABLE
# Written once from the 1.1 final DEF and committed, with the sha256 of that DEF in its first line.
.PHONY: respin-pin-table
respin-pin-table:
	test -f $(ECO_FLOW)/final.def || { echo "respin-pin-table: no 1.1 final DEF at $(ECO_FLOW)/final.def"; exit 1; }
	python3 flow/pin_table.py $(ECO_FLOW)/final.def $(RESPIN_PINS)
