# SYNTHESIS
SYNTH_THREADS ?= 4
SYNTH_TOOL = gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# PLACE AND ROUTE
PNR_THREADS ?= 4
PNR_TOOL = laypnr
PNR_RUN = $(PNR_TOOL) -exit -no_init

# EQUIVALENCE
EQ_TOOL = eqcheck
EQ_THREADS ?= 4
EQ_WALL ?= 1800
EQ_SCRIPT = tools/eqcheck_job.sh

# PICTURES
PICTURE_TOOL = openroad
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_init -no_splash

# SIGN-OFF
SIGNOFF_TOOL = signoff

# LIBRARIES FOR SYNTHESIS
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SYNTH_VT ?= RVT LVT
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VT),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))
SYNTH_MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib
SIGNOFF_SDC_DIR = /opt/signoff
SYNTH_PARAMETERS ?= $(if $(filter 2,$(LAG_LANES)),LAG_LANES=2,)
SYNTH_SUMMARY = FLOW-040|SLVT

# EQUIVALENCE JOB
EQ_RUN = EQ_THREADS=$(EQ_THREADS) EQ_WALL=$(EQ_WALL) $(EQ_SCRIPT)

# LAYOUT HOOKS
# Options that only the installed router takes, sourced by the stage of the same name.
FLOW_HOOKS = tools/hooks
FLOW_HOOK_FILES = $(wildcard $(FLOW_HOOKS)/*.tcl)
# The ECOs have a hook of their own outside that folder, so the release stages keep their stamps.
ECO_HOOK = tools/eco_hook.tcl

# TOOLS PRESENT
# Every command that a make target runs, checked before continuous integration starts.
SIM_TOOL = poppy
REQUIRED_TOOLS = make patch python3 verilator yosys klayout z3 $(PICTURE_TOOL) $(SIGNOFF_TOOL) $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQ_TOOL)

.PHONY: tools-present
tools-present:
	@missing=""; for tool in $(REQUIRED_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "missing tools:$$missing"; exit 1; fi; echo "tools present: $(REQUIRED_TOOLS)"
