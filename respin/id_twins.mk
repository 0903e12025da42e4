# ID TWIN MOVE
# A metal-only change sets an ID bit by moving its net to the bit's other tie. Neither equivalence nor a read
# of the released netlist shows that the other tie is there, so this check writes one copy of the final
# netlist per tied bit with the net moved, and reads ID from the unchanged copy and every moved one in one
# simulation. The damaged case takes away every bit's other tie.
ID_TWINS_SIM ?= tools/sim_id_twins.sh
ID_TWINS_ENV = $(CHECK_ENV) ID_TWINS_SIM=$(ID_TWINS_SIM) CHECK_MODELS=$(dir $(DESIGN_JSON))sim \
	CHECK_CLOCK_PERIODS="$(shell python3 -c 'import json, sys; print(" ".join("%s %s" % (clock["port"], clock["period_ns"]) for clock in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))"

.PHONY: check-id-twins check-id-twins-bad

check-id-twins:
	$(call run_check,id_twins,$(ID_TWINS_ENV) CHECK_OUT=$(CHECK_DIR)/id_twins,scripts/id_twins.tcl)

check-id-twins-bad:
	-$(call run_check,id_twins_bad,$(ID_TWINS_ENV) CHECK_OUT=$(CHECK_DIR)/id_twins_bad \
	  CHECK_DAMAGE=tests/cases/id_twins_damage.tcl,scripts/id_twins.tcl)
	$(call run_bad,id_twins_bad,tests/cases/id_twins_damage.tcl)
