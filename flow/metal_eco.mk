ifneq ($(METAL_ECO_START),)
# METAL-ONLY FIX ON THE BASE REVISION'S FINAL DATABASE
# The fix is wired from spares found by query (flow/py/metal_eco.py), the touched nets lose their wires, and
# global and detailed routing route them again with every other wire kept. No cell, filler or tap moves, so
# the stage stands in for routing, repair and fill, and the final stage follows it.
# An attempt whose detailed route stops on a pin without access clears that pin's net as well
# (flow/scripts/metal_eco_clear.tcl) and routes again.
METAL_ECO_ATTEMPTS := 6
METAL_ECO_FILES = $(METAL_ECO_START) $(FLOW_SDC) $(FLOW_SHIFT_SDC) flow/py/metal_eco.py flow/py/func_eco_check.py \
  flow/py/flowdb.py flow/scripts/load.tcl flow/scripts/global_route.tcl flow/scripts/detail_route.tcl \
  flow/scripts/metal_eco_clear.tcl \
  flow/scripts/eco_check.tcl flow/scripts/timing_report.tcl
$(eval $(call stamp_rule,6_4_metal_eco,$(METAL_ECO_START) $(KIT_LIBS_FF),METAL_ECO ROUTE_ CTS_ ECO_ KIT_ FLOW_SDC FLOW_SHIFT_SDC FLOW_THREADS,$(METAL_ECO_FILES)))

$(BUILD)/6_4_fill.odb: $(BUILD)/6_4_metal_eco.stamp
	$(RUN) $(LOGS)/6_4_1_metal_eco_wire.log $(OR_PY) flow/py/metal_eco.py $(METAL_ECO) $(METAL_ECO_START) \
	  $(BUILD)/6_4_1_metal_eco_wired.odb $(REPORTS)/metal_eco_changes.txt
	rm -f $(REPORTS)/metal_eco_cleared_pins.txt; input=$(BUILD)/6_4_1_metal_eco_wired.odb; routed=0; \
	for attempt in $$(seq 1 $(METAL_ECO_ATTEMPTS)); do \
	  GROUTE_INPUT=$$input GROUTE_OUTPUT=$(BUILD)/6_4_2_metal_eco_groute.odb GROUTE_REPAIR=0 \
	    GROUTE_KEEP_WIRES=1 FLOW_CORNERS="$(REPAIR_CORNERS)" \
	    $(RUN) $(LOGS)/6_4_2_metal_eco_groute_$$attempt.log $(OR_TCL) flow/scripts/global_route.tcl; \
	  if DROUTE_INPUT=$(BUILD)/6_4_2_metal_eco_groute.odb DROUTE_OUTPUT=$(BUILD)/6_4_3_metal_eco_route.odb \
	      DROUTE_TAG=metal_eco_route $(RUN) $(LOGS)/6_4_3_metal_eco_route_$$attempt.log $(OR_TCL) \
	      flow/scripts/detail_route.tcl; then routed=1; break; fi; \
	  sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' \
	    $(LOGS)/6_4_3_metal_eco_route_$$attempt.log >> $(REPORTS)/metal_eco_cleared_pins.txt; \
	  test -s $(REPORTS)/metal_eco_cleared_pins.txt || { echo "6_4_metal_eco: the detailed route failed"; exit 1; }; \
	  METAL_ECO_CLEAR_INPUT=$(BUILD)/6_4_1_metal_eco_wired.odb METAL_ECO_CLEAR_OUTPUT=$(BUILD)/6_4_1_metal_eco_cleared.odb \
	    METAL_ECO_CLEAR_PINS=$(REPORTS)/metal_eco_cleared_pins.txt \
	    $(RUN) $(LOGS)/6_4_1_metal_eco_clear_$$attempt.log $(OR_TCL) flow/scripts/metal_eco_clear.tcl; \
	  input=$(BUILD)/6_4_1_metal_eco_cleared.odb; \
	done; \
	test $$routed = 1 || { echo "6_4_metal_eco: $(METAL_ECO_ATTEMPTS) attempts left pins without access"; exit 1; }
	grep -qx "metal_eco_route_drc_violations 0" $(REPORTS)/metal_eco_route_figures.txt \
	  || { echo "6_4_metal_eco: $$(cat $(REPORTS)/metal_eco_route_figures.txt)"; exit 1; }
	$(RUN) $(LOGS)/6_4_4_metal_eco_report.log $(OR_PY) flow/py/metal_eco.py report $(METAL_ECO_START) \
	  $(BUILD)/6_4_3_metal_eco_route.odb $(REPORTS)/metal_eco_frozen.txt
	for mode in func shift; do \
	  ECO_MODE=$$mode ECO_INPUT=$(BUILD)/6_4_3_metal_eco_route.odb ECO_ROUND=metal FLOW_CORNERS="$(REPAIR_CORNERS)" \
	    $(RUN) $(LOGS)/6_4_5_metal_eco_check_$$mode.log $(OR_TCL) flow/scripts/eco_check.tcl; \
	done
	cp $(BUILD)/6_4_3_metal_eco_route.odb $@
endif

# Sign-off proves the fixed layout against synthesis of the patched copy and simulates that netlist, which the
# layout itself never reads, so the level's flow builds it.
ifneq ($(METAL_ECO_START),)
final: $(BUILD)/1_synth.v
endif

# The layout picture rings the spares that the fix used.
ifneq ($(METAL_ECO_START),)
IMAGE_MARKED = $(shell awk '$$1 == "spare_used" { print $$2 }' $(REPORTS)/metal_eco_changes.txt 2>/dev/null)
endif
