# PROJECT CHECKS
# Targets that the sign-off command does not measure. Each runs on the routed layout once it exists, and on
# the placed one until then, and fails when that layout is missing rather than building it. Every check has
# a damaged case under tests/cases, whose target passes only when the check fails and reports each planted
# fault.
LAYOUT_CHECKS := check-gray-buses check-clock-targets check-vt-share check-scan-shift check-shift-false-paths
SIMULATION_CHECKS := check-four-state check-random-start
SIGNOFF_SCRIPTS := $(LAYOUT_CHECKS) $(SIMULATION_CHECKS) worst-paths

# LAYOUT UNDER CHECK
# The checks read the layout in CHECK_FLOW_DIR and its views in CHECK_VIEWS_DIR, simulate the sources that
# DESIGN_JSON lists, and write to CHECK_DIR and SIM_DIR. By default that is release 1.0 in the main build folders.
# These names are kept apart from FLOW_DIR and VIEWS_DIR, which the flow's rules build, so pointing the checks
# at another layout never rebuilds one.
CHECK_FLOW_DIR ?= $(FLOW_DIR)
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)
CHECK_DIR := $(BUILD)/checks
SIM_DIR ?= $(BUILD)
DESIGN_JSON ?= design.json
CHECK_DB ?= $(if $(wildcard $(CHECK_FLOW_DIR)/final.odb),$(CHECK_FLOW_DIR)/final.odb,$(CHECK_FLOW_DIR)/3_2_detail_place.odb)
CHECK_SPEF ?=
CHECK_CORNERS := SS FF
SCAN_SIM ?= tools/sim_scan.sh

CHECK_ENV = $(FLOW_ENV) FLOW_DB=$(CHECK_DB) CHECK_OUT=$(CHECK_DIR) CHECK_SPEF=$(CHECK_SPEF) \
	CHECK_CLOCKS="$(CLOCK_PORTS)"
CLOCK_TARGET_RUNS := $(addprefix check-clock-targets-,$(CHECK_CORNERS))

.PHONY: checks checks-bad eco-checks eco-checks-bad $(SIGNOFF_SCRIPTS) $(addsuffix -bad,$(SIGNOFF_SCRIPTS)) $(CLOCK_TARGET_RUNS)

checks: $(SIGNOFF_SCRIPTS)

# ECO LAYOUTS
# The same checks on an ECO layout, with its patched sources and with results under its build folder: release
# 1.1 by default, and the ECOs of release 1.3 by their own make calls. make signoff runs them with each ECO
# sign-off's own extraction for the worst paths.
ECO_DIR ?= $(BUILD)/eco
ECO_FLOW_DIR ?= $(ECO_DIR)/flow
ECO_VIEWS_DIR ?= $(ECO_DIR)/views
eco_check_args = CHECK_FLOW_DIR=$(1)/flow CHECK_VIEWS_DIR=$(1)/views CHECK_DIR=$(1)/checks SIM_DIR=$(1) \
	DESIGN_JSON=$(1)/src/design.json
ECO_CHECK_ARGS = CHECK_FLOW_DIR=$(ECO_FLOW_DIR) CHECK_VIEWS_DIR=$(ECO_VIEWS_DIR) CHECK_DIR=$(ECO_DIR)/checks \
	SIM_DIR=$(ECO_DIR) DESIGN_JSON=$(ECO_DIR)/src/design.json

eco-checks:
	$(MAKE) --no-print-directory checks $(ECO_CHECK_ARGS)

eco-checks-bad:
	$(MAKE) --no-print-directory checks-bad $(ECO_CHECK_ARGS)

checks-bad: $(addsuffix -bad,$(SIGNOFF_SCRIPTS)) worst-paths-bad

# $(call run_check,NAME,ENVIRONMENT,SCRIPT): prints the report, keeps the session in NAME.log, and fails
# unless the script ends well with a PASS line.
define run_check
@mkdir -p $(CHECK_DIR); rm -f $(CHECK_DIR)/$(1).txt; \
	[ -f $(CHECK_DB) ] || { echo "FAIL $(1): no layout at $(CHECK_DB)" | tee $(CHECK_DIR)/$(1).txt; exit 1; }; \
	$(2) CHECK_REPORT=$(CHECK_DIR)/$(1).txt $(PNR_RUN) $(3) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	if [ -s $(CHECK_DIR)/$(1).txt ]; then cat $(CHECK_DIR)/$(1).txt; else tail -20 $(CHECK_DIR)/$(1).log; fi; \
	[ $$status -eq 0 ] && grep -q "^PASS" $(CHECK_DIR)/$(1).txt
endef

# $(call run_bad,NAME,DAMAGE[,REASON]): the damaged case must fail and report every line marked "expect"
# in DAMAGE, or else REASON where one is given.
define run_bad
@report=$(CHECK_DIR)/$(1).txt; \
	grep -q "^FAIL" $$report || { echo "$(1): the check did not fail"; exit 1; }; \
	$(if $(3),if grep -qF "$(3)" $$report; then echo "$(1): failed as it must ($(3))"; exit 0; fi;) \
	sed -n 's/^# expect: //p' $(2) | while IFS= read -r fault; do \
	  grep -qF -- "$$fault" $$report || { echo "$(1): not reported: $$fault"; exit 1; }; \
	done && echo "$(1): failed as it must, with every fault of $(notdir $(2)) reported"
endef

# GRAY BUSES
check-gray-buses:
	$(call run_check,gray_buses,$(CHECK_ENV),scripts/gray_buses.tcl)

check-gray-buses-bad:
	-$(call run_check,gray_buses_bad,$(CHECK_ENV) CHECK_PARASITICS=estimate \
	  CHECK_DAMAGE=tests/cases/gray_buses_damage.tcl,scripts/gray_buses.tcl)
	$(call run_bad,gray_buses_bad,tests/cases/gray_buses_damage.tcl)

# CLOCK TARGETS
check-clock-targets:
	$(MAKE) -k --no-print-directory $(CLOCK_TARGET_RUNS)

$(CLOCK_TARGET_RUNS): check-clock-targets-%:
	$(call run_check,clock_targets_$*,$(CHECK_ENV) CHECK_CORNER=$*,scripts/clock_targets.tcl)

# A layout without trees is a bad input by itself, and the check must then fail because no tree is built.
check-clock-targets-bad:
	-$(call run_check,clock_targets_bad,$(CHECK_ENV) CHECK_CORNER=SS CHECK_PARASITICS=estimate \
	  CHECK_DAMAGE=tests/cases/clock_targets_damage.tcl,scripts/clock_targets.tcl)
	$(call run_bad,clock_targets_bad,tests/cases/clock_targets_damage.tcl,no tree built)

# VT SHARE AND UTILIZATION
check-vt-share:
	$(call run_check,vt_share,$(CHECK_ENV),scripts/vt_share.tcl)

check-vt-share-bad:
	-$(call run_check,vt_share_bad,$(CHECK_ENV) CHECK_DAMAGE=tests/cases/vt_share_damage.tcl,scripts/vt_share.tcl)
	$(call run_bad,vt_share_bad,tests/cases/vt_share_damage.tcl)

# SCAN SHIFT
# The chain list is written when the chains are stitched after global placement.
SCAN_ENV = $(CHECK_ENV) CHECK_CHAINS=$(CHECK_FLOW_DIR)/scan_chains.txt SCAN_SIM=$(SCAN_SIM)

check-scan-shift:
	$(call run_check,scan_shift,$(SCAN_ENV) CHECK_OUT=$(CHECK_DIR)/scan,scripts/scan_shift.tcl)

check-scan-shift-bad:
	-$(call run_check,scan_shift_bad,$(SCAN_ENV) CHECK_OUT=$(CHECK_DIR)/scan_bad \
	  CHECK_DAMAGE=tests/cases/scan_shift_damage.tcl,scripts/scan_shift.tcl)
	$(call run_bad,scan_shift_bad,tests/cases/scan_shift_damage.tcl)

# SHIFT FALSE PATHS
# The shift constraints leave the D pins of synchronizer first stages and held-word registers untimed. This
# shows on the layout that each of them belongs to a scan flop whose SE comes from scan_en through buffers
# only, with scan_en held at 1 in shift.
check-shift-false-paths:
	$(call run_check,shift_false_paths,$(CHECK_ENV) CHECK_OUT=$(CHECK_DIR)/shift_false_paths,scripts/shift_false_paths.tcl)

check-shift-false-paths-bad:
	-$(call run_check,shift_false_paths_bad,$(CHECK_ENV) CHECK_OUT=$(CHECK_DIR)/shift_false_paths_bad \
	  CHECK_DAMAGE=tests/cases/shift_false_paths_damage.tcl,scripts/shift_false_paths.tcl)
	$(call run_bad,shift_false_paths_bad,tests/cases/shift_false_paths_damage.tcl)

# SIMULATION CHECKS
# A short four-state run of the testbench in which no control output may be unknown once the resets have
# acted, and the same test from an all-ones and four random start states of the block. Each damaged case is a
# sed script that the simulation script applies to a copy of one design file.
# A dpd_valid register without its reset makes no damaged case for either run, because it loads the reset
# east_valid on the first edge after the reset, before the smoke test looks at the outputs.
check-four-state:
	SIM_OUT=$(SIM_DIR)/sim_four_state SIM_DESIGN=$(DESIGN_JSON) tools/sim_four_state.sh

check-random-start:
	SIM_OUT=$(SIM_DIR)/sim_random_start SIM_DESIGN=$(DESIGN_JSON) tools/sim_random_start.sh

check-four-state-bad:
	@mkdir -p $(CHECK_DIR)
	-SIM_OUT=$(SIM_DIR)/sim_four_state_bad SIM_DESIGN=$(DESIGN_JSON) SIM_DAMAGE=tests/cases/four_state_damage.sed \
	  tools/sim_four_state.sh \
	  > $(CHECK_DIR)/four_state_bad.txt; cat $(CHECK_DIR)/four_state_bad.txt
	$(call run_bad,four_state_bad,tests/cases/four_state_damage.sed)

check-random-start-bad:
	@mkdir -p $(CHECK_DIR)
	-SIM_OUT=$(SIM_DIR)/sim_random_start_bad SIM_DESIGN=$(DESIGN_JSON) SIM_DAMAGE=tests/cases/random_start_damage.sed \
	  tools/sim_random_start.sh \
	  > $(CHECK_DIR)/random_start_bad.txt; cat $(CHECK_DIR)/random_start_bad.txt
	$(call run_bad,random_start_bad,tests/cases/random_start_damage.sed)

# WORST PATHS
# A report for the run record, not a check: the ten worst setup and hold endpoints of every clock in each mode
# and corner of the final layout, one corner a session, and a summary of the worst slack of each path class. It
# fails only when it cannot run. It reads the layout's own parasitics, or with WORST_PATH_SPEF_DIR the sign-off's
# extraction of each corner (SS.spef, FF.spef), which sets its own via resistances and reads up to 8.5 ps apart.
WORST_PATH_DIR = $(CHECK_DIR)/worst_paths
WORST_PATH_RUNS := $(foreach mode,$(MODES),$(addprefix worst-paths-$(mode)-,$(CHECK_CORNERS)))
WORST_PATH_SUMMARIES = $(foreach mode,$(MODES),$(foreach corner,$(CHECK_CORNERS),$(WORST_PATH_DIR)/$(mode)_$(corner)_summary.txt))

.PHONY: worst-paths worst-paths-bad $(WORST_PATH_RUNS)

worst-paths worst-paths-bad $(WORST_PATH_RUNS): CHECK_DB = $(CHECK_FLOW_DIR)/final.odb
$(WORST_PATH_RUNS): CHECK_SPEF = $(if $(WORST_PATH_SPEF_DIR),$(WORST_PATH_SPEF_DIR)/$(word 2,$(subst -, ,$*)).spef,$(CHECK_FLOW_DIR)/final.spef)

worst-paths:
	@mkdir -p $(WORST_PATH_DIR); rm -f $(WORST_PATH_DIR)/*summary.txt
	@status=0; $(MAKE) -k --no-print-directory $(WORST_PATH_RUNS) || status=1; \
	awk 'FNR > 1 || NR == 1' $(WORST_PATH_SUMMARIES) > $(WORST_PATH_DIR)/summary.txt || status=1; \
	echo; cat $(WORST_PATH_DIR)/summary.txt; exit $$status

$(WORST_PATH_RUNS): worst-paths-%:
	@mkdir -p $(WORST_PATH_DIR)
	$(call run_check,worst_paths/$(subst -,_,$*),$(CHECK_ENV) CHECK_MODE=$(word 1,$(subst -, ,$*)) \
	  CHECK_CORNER=$(word 2,$(subst -, ,$*)),scripts/worst_paths.tcl)

# Without its parasitics file the report must stop and say so.
worst-paths-bad:
	@mkdir -p $(WORST_PATH_DIR)
	-$(call run_check,worst_paths/bad,$(CHECK_ENV) CHECK_SPEF=$(WORST_PATH_DIR)/missing.spef CHECK_MODE=func \
	  CHECK_CORNER=SS,scripts/worst_paths.tcl)
	@grep -q "^FAIL worst paths: no parasitics at $(WORST_PATH_DIR)/missing.spef" $(WORST_PATH_DIR)/bad.txt \
	  && echo "worst-paths-bad: failed as it must (no parasitics)" \
	  || { echo "worst-paths-bad: did not fail on the missing parasitics"; exit 1; }
