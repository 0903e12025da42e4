# 1.25 GHZ GRADE
# A new layout of the 1.1 function with core_clk at 800 ps. It copies the patched 1.1 sources, sets the grade's
# define in its own design file, and runs the release flow from synthesis in its own build folder with its own
# constraints and settings. The flow's rules and the checks are those of release 1.0, reached by a make call
# with the grade's folders and files.
G1250 := $(TOP)_g1250
G1250_DIR := $(BUILD)/g1250
G1250_SRC := $(G1250_DIR)/src
G1250_DEFINE := RLM_GRADE_1250
G1250_CORE_PERIOD := 0.8
G1250_SETTINGS := flow/settings_g1250.tcl
G1250_CONSTRAINTS := constraints/g1250
# The grade's pins are those of the 1.1 layout, so that it drops into the same slot.
G1250_VARS = BUILD=$(G1250_DIR) DESIGN_JSON=$(G1250_SRC)/design.json CONSTRAINTS_DIR=$(G1250_CONSTRAINTS) \
	FLOW_SETTINGS=$(G1250_SETTINGS) SYNTH_DEFINES=$(G1250_DEFINE) FLOW_PINS_DEF=$(ECO_FLOW)/final.def
G1250_MAKE = $(MAKE) --no-print-directory $(G1250_VARS)

.PHONY: g1250-source g1250-layout g1250-views g1250-checks g1250-checks-bad g1250-picture g1250-signoff ci-g1250-signoff

# SOURCES
g1250-source: $(G1250_SRC)/design.json

$(G1250_DIR)/source.md5: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(shell find $(ECO_SRC) -type f | sort) grade/grade_design.py grade/g1250.mk)

$(G1250_SRC)/design.json: $(G1250_DIR)/source.md5
	rm -rf $(G1250_SRC)
	mkdir -p $(G1250_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_SOURCE_DIRS)) $(G1250_SRC)/
	python3 grade/grade_design.py $(ECO_SRC)/design.json --from-dir $(ECO_SRC) --to-dir $(G1250_SRC) \
	  --define $(G1250_DEFINE) --core-period $(G1250_CORE_PERIOD) --settings $(G1250_SETTINGS) \
	  --sdc $(G1250_CONSTRAINTS)/$(TOP)_func.sdc > $@.new
	mv $@.new $@

# LAYOUT
g1250-layout: g1250-source
	$(G1250_MAKE) $(G1250_DIR)/flow/final.gds final-report

g1250-views: g1250-layout
	$(G1250_MAKE) views

g1250-checks:
	$(G1250_MAKE) checks

# Each project check on a damaged copy of the grade's layout or views must fail.
g1250-checks-bad:
	$(G1250_MAKE) checks-bad

g1250-picture: g1250-layout
	$(G1250_MAKE) route-picture

# SIGN-OFF
# The layout and its views, the grade's own sign-off configuration, and every project check on its layout, with
# the sign-off's extraction for the worst paths. Every step runs even after a failure.
g1250-signoff: g1250-source
	status=0; \
	$(G1250_MAKE) $(G1250_DIR)/flow/final.gds final-report views || status=1; \
	$(SIGNOFF_TOOL) run signoff/$(G1250).toml $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_SCRIPTS); do \
	  $(G1250_MAKE) $$check WORST_PATH_SPEF_DIR=$(BUILD)/signoff/$(G1250)/parasitics || status=1; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
ci-g1250-signoff: g1250-source
	$(SIGNOFF_TOOL) run signoff/$(G1250).toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(BUILD)/signoff_ci_g1250
