# PATCHED SOURCES
# A functional ECO leaves the released RTL, bench and model as they are. Its patch (eco/NAME.patch) is applied to
# a copy of them under build/NAME/src, which the ECO's design files name. The ECOs build on each other, so each
# copy takes every patch up to its own, in the order of their names.
FUNC_ECO_NAMES := $(sort $(basename $(notdir $(wildcard eco/*.patch))))
FUNC_ECO_SOURCES := rtl tb model sim

eco-source:
	@patches=""; \
	for name in $(FUNC_ECO_NAMES); do \
	  patches="$$patches eco/$$name.patch"; \
	  src=build/$$name/src; \
	  sum=$$(cat $$patches $$(find $(FUNC_ECO_SOURCES) -type f | sort) | sha256sum | cut -c1-64); \
	  if [[ -f $$src/.patched && $$(cat $$src/.patched) == $$sum ]]; then continue; fi; \
	  rm -rf $$src; mkdir -p $$src; cp -r $(FUNC_ECO_SOURCES) $$src/; \
	  for patch in $$patches; do patch -s -p1 -d $$src < $$patch || exit 1; done; \
	  echo $$sum > $$src/.patched; \
	  echo "eco-source: $$src patched with$$patches"; \
	done
.PHONY: eco-source

ifneq ($(FUNC_ECO_START),)
# CHANGED REGISTERS, NEW CONES AND ROUTING ON THE RELEASED DATABASE
# The registers whose next-state function differs between the released and the patched synthesis get their
# new cones, placed in free sites beside their logic and routed with every other wire kept. Nets that the
# incremental detailed route leaves with violations are routed again in full. The stage stands in for
# routing, so the ECO rounds of the Makefile follow it.
FUNC_ECO_FILES = $(FUNC_ECO_START) $(FUNC_ECO_NETLIST) $(BUILD)/1_synth.v $(FLOW_SDC) flow/scripts/func_eco_diff.tcl \
  flow/py/func_eco_patch.py flow/py/func_eco_check.py flow/py/flowdb.py flow/scripts/load.tcl \
  flow/scripts/timing_report.tcl flow/scripts/detail_route.tcl flow/scripts/func_eco_reroute.tcl
$(eval $(call stamp_rule,6_2_func_eco,$(BUILD)/1_synth.v $(KIT_LIBS_SS),FUNC_ECO_ ROUTE_ CTS_ KIT_ DESIGN_ FLOW_SDC FLOW_THREADS,$(FUNC_ECO_FILES)))

$(BUILD)/6_2_route.odb: $(BUILD)/6_2_func_eco.stamp
	$(RUN) $(LOGS)/6_2_1_func_eco_diff.log $(YOSYS) -c flow/scripts/func_eco_diff.tcl
	$(RUN) $(LOGS)/6_2_2_func_eco_patch.log $(OR_PY) flow/py/func_eco_patch.py $(FUNC_ECO_START) \
	  $(BUILD)/func_eco_status.txt $(BUILD)/func_eco_netlist.json $(BUILD)/6_2_2_func_eco_patch.odb
	DROUTE_INPUT=$(BUILD)/6_2_2_func_eco_patch.odb DROUTE_OUTPUT=$(BUILD)/6_2_3_func_eco_route.odb \
	  DROUTE_TAG=func_eco_route $(RUN) $(LOGS)/6_2_3_func_eco_route.log $(OR_TCL) flow/scripts/detail_route.tcl
	routed=$(BUILD)/6_2_3_func_eco_route.odb; figures=$(REPORTS)/func_eco_route_figures.txt; \
	if ! grep -qx "func_eco_route_drc_violations 0" $$figures; then \
	  FUNC_ECO_REROUTE_INPUT=$$routed FUNC_ECO_REROUTE_DRC=$(REPORTS)/func_eco_route_drc.rpt \
	    FUNC_ECO_REROUTE_OUTPUT=$(BUILD)/6_2_4_func_eco_cleared.odb \
	    $(RUN) $(LOGS)/6_2_4_func_eco_clear.log $(OR_TCL) flow/scripts/func_eco_reroute.tcl; \
	  DROUTE_INPUT=$(BUILD)/6_2_4_func_eco_cleared.odb DROUTE_OUTPUT=$(BUILD)/6_2_5_func_eco_reroute.odb \
	    DROUTE_TAG=func_eco_reroute $(RUN) $(LOGS)/6_2_5_func_eco_reroute.log $(OR_TCL) flow/scripts/detail_route.tcl; \
	  routed=$(BUILD)/6_2_5_func_eco_reroute.odb; figures=$(REPORTS)/func_eco_reroute_figures.txt; \
	fi; \
	grep -qx "func_eco_[a-z]*_drc_violations 0" $$figures || { echo "6_2_func_eco: $$(cat $$figures)"; exit 1; }; \
	$(RUN) $(LOGS)/6_2_6_func_eco_check.log $(OR_PY) flow/py/func_eco_check.py $(FUNC_ECO_START) $$routed route; \
	cp $$routed $@

# FILL
# The released fillers go back under their own names wherever no new cell took their sites, the rest of the
# free sites get fillers of the ECO's own, and no cell of the released database may have moved.
FUNC_ECO_FILL_FILES = $(BUILD)/6_3_eco.odb $(FUNC_ECO_START) flow/py/func_eco_fill.py flow/py/func_eco_check.py \
  flow/py/flowdb.py flow/scripts/load.tcl flow/scripts/supply_connect.tcl
$(eval $(call stamp_rule,6_4_fill,$(BUILD)/6_3_eco.odb,KIT_ FUNC_ECO_,$(FUNC_ECO_FILL_FILES)))

$(BUILD)/6_4_fill.odb: $(BUILD)/6_4_fill.stamp
	$(RUN) $(LOGS)/6_4_fill.log $(OR_PY) flow/py/func_eco_fill.py $(FUNC_ECO_START) $(BUILD)/6_3_eco.odb \
	  $(BUILD)/6_4_fill.tmp.odb
	$(RUN) $(LOGS)/6_4_fill_check.log $(OR_PY) flow/py/func_eco_check.py $(FUNC_ECO_START) \
	  $(BUILD)/6_4_fill.tmp.odb fill
	mv $(BUILD)/6_4_fill.tmp.odb $@
endif
