# LANE STOP ECOS
# Release 1.3 makes one functional change, a lane clock that stops never pairing words from different blocks,
# on two released layouts: on the 1.1 ECO layout at 1.0625 GHz, and on the 1.25 GHz grade's layout with the
# grade's define, constraints and settings. Both take the 1.1 sources with the grade setting and then
# eco/lane_stop.patch, and each runs the ECO rules of eco/eco.mk by a make call with its own folders and files.
# Neither rebuilds its base layout, which release 1.1 or 1.2 made.
LANE_STOP := $(TOP)_lane_stop
LANE_STOP_DIR := $(BUILD)/lane_stop
LANE_STOP_PATCHES := eco/local_peaks.patch grade/setting.patch eco/lane_stop.patch
LANE_STOP_SETTINGS := flow/eco_lane_stop_settings.tcl
LANE_STOP_VARS = ECO_DIR=$(LANE_STOP_DIR) ECO_BASE=eco/flow ECO_PATCHES="$(LANE_STOP_PATCHES)" \
	ECO_SETTINGS=$(LANE_STOP_SETTINGS) ECO_CONFIG=$(LANE_STOP) ECO_TARGET=lane-stop
LANE_STOP_MAKE = $(MAKE) --no-print-directory $(LANE_STOP_VARS)

G1250_LANE_STOP := $(TOP)_g1250_lane_stop
G1250_LANE_STOP_DIR := $(BUILD)/g1250_lane_stop
G1250_LANE_STOP_VARS = ECO_DIR=$(G1250_LANE_STOP_DIR) ECO_BASE=g1250/flow ECO_PATCHES="$(LANE_STOP_PATCHES)" \
	ECO_SETTINGS=$(LANE_STOP_SETTINGS) ECO_CONFIG=$(G1250_LANE_STOP) ECO_TARGET=g1250-lane-stop \
	ECO_DEFINE=$(G1250_DEFINE) ECO_CORE_PERIOD=$(G1250_CORE_PERIOD) \
	CONSTRAINTS_DIR=$(G1250_CONSTRAINTS) FLOW_SETTINGS=$(G1250_SETTINGS)
G1250_LANE_STOP_MAKE = $(MAKE) --no-print-directory $(G1250_LANE_STOP_VARS)

# The ECO steps of each, under the names of release 1.1's, such as lane-stop-layout for eco-layout
LANE_STOP_STEPS := source synth layout gds equivalence views picture frozen paths leaf-slew checks checks-bad

.PHONY: $(addprefix lane-stop-,$(LANE_STOP_STEPS)) $(addprefix g1250-lane-stop-,$(LANE_STOP_STEPS)) \
	lane-stop-signoff g1250-lane-stop-signoff ci-lane-stop-signoff ci-g1250-lane-stop-signoff

$(addprefix lane-stop-,$(LANE_STOP_STEPS)): lane-stop-%:
	$(LANE_STOP_MAKE) eco-$*

$(addprefix g1250-lane-stop-,$(LANE_STOP_STEPS)): g1250-lane-stop-%:
	$(G1250_LANE_STOP_MAKE) eco-$*

# SIGN-OFF
# The layout, its equivalence proof and views, the ECO's own sign-off configuration, and every project check
# on its layout with its own sources, with the sign-off's extraction for the worst paths. Every step runs even
# after a failure.
lane-stop-signoff:
	status=0; \
	$(LANE_STOP_MAKE) eco-layout eco-equivalence eco-views || status=1; \
	$(MAKE) lane-stop-seeds || status=1; \
	$(MAKE) lane-stop-lock-stops || status=1; \
	$(MAKE) lane-stop-lock-stops-bad || status=1; \
	$(SIGNOFF_TOOL) run signoff/$(LANE_STOP).toml $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_SCRIPTS); do \
	  $(LANE_STOP_MAKE) $$check $(call eco_check_args,$(LANE_STOP_DIR)) \
	    WORST_PATH_SPEF_DIR=$(BUILD)/signoff/$(LANE_STOP)/parasitics || status=1; \
	done; \
	exit $$status

g1250-lane-stop-signoff:
	status=0; \
	$(G1250_LANE_STOP_MAKE) eco-layout eco-equivalence eco-views || status=1; \
	$(MAKE) g1250-lane-stop-seeds g1250-lane-stop-seeds-bad || status=1; \
	$(MAKE) g1250-lane-stop-lock-stops || status=1; \
	$(MAKE) g1250-lane-stop-lock-stops-bad || status=1; \
	$(SIGNOFF_TOOL) run signoff/$(G1250_LANE_STOP).toml $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_SCRIPTS); do \
	  $(G1250_LANE_STOP_MAKE) $$check $(call eco_check_args,$(G1250_LANE_STOP_DIR)) \
	    WORST_PATH_SPEF_DIR=$(BUILD)/signoff/$(G1250_LANE_STOP)/parasitics || status=1; \
	done; \
	exit $$status

# STOPPED-CLOCK SEEDS
# The seeds of link_errors at which the stopped-clock case of release 1.2 streamed wrong data at 800 ps, which
# are not among the sign-off's runs. Each 1.3 copy must pass them at its own grade, and the 1.2 sources must
# fail every one with wrong words.
LANE_STOP_SEEDS := 3 4 9 14 16

.PHONY: lane-stop-seeds g1250-lane-stop-seeds g1250-lane-stop-seeds-bad

lane-stop-seeds: lane-stop-source
	SIM_OUT=$(LANE_STOP_DIR)/sim_seeds SIM_DESIGN=$(LANE_STOP_DIR)/src/design.json \
	  tools/sim_seeds.sh link_errors $(LANE_STOP_SEEDS)

g1250-lane-stop-seeds: g1250-lane-stop-source
	SIM_OUT=$(G1250_LANE_STOP_DIR)/sim_seeds SIM_DESIGN=$(G1250_LANE_STOP_DIR)/src/design.json \
	  tools/sim_seeds.sh link_errors $(LANE_STOP_SEEDS)

g1250-lane-stop-seeds-bad: g1250-source
	@mkdir -p $(G1250_DIR)/sim_seeds_bad
	! SIM_OUT=$(G1250_DIR)/sim_seeds_bad SIM_DESIGN=$(G1250_SRC)/design.json \
	  tools/sim_seeds.sh link_errors $(LANE_STOP_SEEDS) > $(G1250_DIR)/sim_seeds_bad/result.txt
	cat $(G1250_DIR)/sim_seeds_bad/result.txt
	test $$(grep -c "^FAIL: link_errors seed .*, [1-9][0-9]* misses" $(G1250_DIR)/sim_seeds_bad/result.txt) -eq $(words $(LANE_STOP_SEEDS))

# STOPS IN THE LOCK SEARCH
# Each lane clock stops at counts 24 to 31 of both multiblocks of a lane's lock search, for 1, 5 and 16 words
# and 32k + d words (k = 1, 2, d = -3 to 3), in a run of its own beside the sign-off's twelve. Each 1.3 copy
# must pass it at its own grade. A copy of the 1.3 sources without the untagged boundary after the lock
# (eco/lane_stop_without_l5.patch) must fail it with wrong words, and it is made beside the 1.3 sources so
# that these stay as the layout was built from them.
LOCK_STOP_SEEDS := 1

.PHONY: lane-stop-lock-stops g1250-lane-stop-lock-stops lane-stop-lock-stops-bad g1250-lane-stop-lock-stops-bad

lane-stop-lock-stops: lane-stop-source
	SIM_OUT=$(LANE_STOP_DIR)/sim_lock_stops SIM_DESIGN=$(LANE_STOP_DIR)/src/design.json \
	  tools/sim_seeds.sh lock_stops $(LOCK_STOP_SEEDS)

g1250-lane-stop-lock-stops: g1250-lane-stop-source
	SIM_OUT=$(G1250_LANE_STOP_DIR)/sim_lock_stops SIM_DESIGN=$(G1250_LANE_STOP_DIR)/src/design.json \
	  tools/sim_seeds.sh lock_stops $(LOCK_STOP_SEEDS)

# $(1) is the folder of a 1.3 copy. Every seed must fail, and the runs must show wrong words.
define lock_stops_without_l5
	rm -rf $(1)/without_l5
	mkdir -p $(1)/without_l5
	cp -r $(1)/src $(1)/without_l5/src
	patch -p1 -d $(1)/without_l5/src --batch --forward --fuzz=0 --no-backup-if-mismatch < eco/lane_stop_without_l5.patch
	sed 's#$(1)/src/#$(1)/without_l5/src/#g' $(1)/src/design.json > $(1)/without_l5/src/design.json
	! SIM_OUT=$(1)/without_l5/sim_lock_stops SIM_DESIGN=$(1)/without_l5/src/design.json \
	  tools/sim_seeds.sh lock_stops $(LOCK_STOP_SEEDS) > $(1)/without_l5/result.txt
	cat $(1)/without_l5/result.txt
	grep -h "^lock stops with wrong words" $(1)/without_l5/sim_lock_stops/lock_stops_*.log
	test $$(grep -c "^FAIL: lock_stops seed .*, [1-9][0-9]* misses" $(1)/without_l5/result.txt) -eq $(words $(LOCK_STOP_SEEDS))
	test $$(grep -l "^lock stops with wrong words: [1-9]" $(1)/without_l5/sim_lock_stops/lock_stops_*.log | wc -l) -eq $(words $(LOCK_STOP_SEEDS))
endef

lane-stop-lock-stops-bad: lane-stop-source
	$(call lock_stops_without_l5,$(LANE_STOP_DIR))

g1250-lane-stop-lock-stops-bad: g1250-lane-stop-source
	$(call lock_stops_without_l5,$(G1250_LANE_STOP_DIR))

# CONTINUOUS INTEGRATION
ci-lane-stop-signoff: lane-stop-source
	$(SIGNOFF_TOOL) run signoff/$(LANE_STOP).toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(BUILD)/signoff_ci_lane_stop

ci-g1250-lane-stop-signoff: g1250-lane-stop-source
	$(SIGNOFF_TOOL) run signoff/$(G1250_LANE_STOP).toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(BUILD)/signoff_ci_g1250_lane_stop
