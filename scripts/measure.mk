# LAYOUT MEASUREMENTS
# The newest database of the level, unless MEASURE_DB names another on make's command line. The level's
# settings are plain assignments, not ?=: every variable is exported, so a value computed for one level would
# otherwise pass through the environment into a sub-make of another (own-checks measured the partition's
# database twice that way).
MEASURE_DB = $(firstword $(wildcard $(BUILD)/6_final.odb $(BUILD)/6_route.odb $(BUILD)/5_cts.odb \
  $(BUILD)/4_place.odb) $(BUILD)/4_place.odb)
MEASURE_OUT = $(REPORTS)
MEASURE_SDC = constraints/$(LEVEL).func.sdc
MEASURE_CORNERS = SS FF
MEASURE_HOLD_PREFIXES = hold eco_hold load_hold
MEASURE_PARTITIONS = bow_slice
MEASURE_PARTITION_CLOCKS = clk_core clk_slc
MEASURE_PARTITION_REPORTS = build/bow_slice$(if $(REVISION),_$(REVISION),$(if $(METAL_ECO),_$(METAL_ECO),$(if $(SPARES),_spares,$(if \
  $(FUNC_ECO),_$(FUNC_ECO)))))/reports
LAYOUT_CASE_OUT = build/layout_cases

# The skew schedule belongs to the top. A level with a schedule file set must have it.
MEASURE_SKEW_SCHEDULE = $(if $(filter pisgah_bow,$(LEVEL)),$(CTS_SKEW_SCHEDULE))
# A partition with spare cells has its floorplan measured too, on its legal placement, with the items that apply
# to a partition. Utilization is a target before repair, which CI measures on the scan-stitched placement.
MEASURE_SPARE_PARTITION := $(and $(filter bow_slice,$(LEVEL)),$(SPARES_KINDS))
MEASURE_STEPS := hold slvt utilization clock $(if $(filter pisgah_bow,$(LEVEL)),channels floorplan) \
  $(if $(MEASURE_SPARE_PARTITION),floorplan)
# A metal-only fix keeps its base revision's placement, which it names as MEASURE_PLACE_DB.
MEASURE_FLOORPLAN_ARGS = $(if $(MEASURE_SPARE_PARTITION),FLOORPLAN_CHECK_DB=$(or $(MEASURE_PLACE_DB),$(BUILD)/4_place.odb) \
  CHECK_LIST="taps pins chains layers spares")

.PHONY: measure measure-hold measure-slvt measure-utilization measure-channels measure-clock measure-floorplan \
  test-layout-checks

measure-database:
	@test -f $(MEASURE_DB) || { echo "FAIL $(MEASURE_DB) is missing, so $(LEVEL) cannot be measured"; exit 1; }
.PHONY: measure-database

measure-hold: measure-database
	$(RUN) $(MEASURE_OUT)/hold_buffers.log $(OR_PY) scripts/layout_figures.py hold_buffers $(MEASURE_DB)

measure-slvt: measure-database
	$(RUN) $(MEASURE_OUT)/slvt_share.log $(OR_PY) scripts/layout_figures.py slvt_share $(MEASURE_DB)

measure-utilization: measure-database
	$(RUN) $(MEASURE_OUT)/utilization.log $(OR_PY) scripts/layout_figures.py utilization $(MEASURE_DB)

measure-channels: measure-database
	$(RUN) $(MEASURE_OUT)/channels.log $(OR_PY) scripts/layout_figures.py channels $(MEASURE_DB)

# The top's floorplan and scan chains against the plan, on its legal placement. CI has no partition abstract to
# build the top with, so the check runs here.
measure-floorplan:
	$(MAKE) -s floorplan-check $(MEASURE_FLOORPLAN_ARGS)

# One session a corner. Every corner runs before a miss stops the target.
measure-clock: measure-database $(KIT_LIBS_SS) $(KIT_LIBS_FF)
	@failed=0; for corner in $(MEASURE_CORNERS); do \
	  FLOW_CORNER=$$corner $(RUN) $(MEASURE_OUT)/clock_$$corner.log $(OR_TCL) scripts/clock_figures.tcl \
	    || failed=$$((failed + 1)); \
	done; \
	test $$failed = 0

measure:
	@failed=""; for step in $(MEASURE_STEPS); do \
	  $(MAKE) -s measure-$$step || failed="$$failed $$step"; \
	done; \
	if [[ -n "$$failed" ]]; then echo "$(LEVEL) misses:$$failed"; exit 1; fi; \
	echo "$(LEVEL): every layout measurement passed"

# Every measurement must fail on its bad input.
LAYOUT_CASES := $(sort $(wildcard tests/cases/layout_*))
test-layout-checks: $(KIT_LIBS_SS)
	@mkdir -p $(LAYOUT_CASE_OUT)
	for case in $(LAYOUT_CASES); do scripts/run_layout_case.sh $$case $(LAYOUT_CASE_OUT); done
	@echo "$(words $(LAYOUT_CASES)) passed, 0 failed"

# SKEW SCHEDULE CANDIDATES
# Setup at SS and hold at FF on both sides of each group that a schedule could move, on the final
# database with its extraction. A report for choosing targets, with no limit of its own.
measure-skew-candidates: measure-database $(KIT_LIBS_SS) $(KIT_LIBS_FF)
	for corner in SS FF; do \
	  FLOW_CORNER=$$corner $(RUN) $(MEASURE_OUT)/skew_candidates_$$corner.log $(OR_TCL) scripts/skew_candidates.tcl; \
	done
.PHONY: measure-skew-candidates

# PATHS ACROSS THE PARTITION PINS
# Setup and hold slack through every partition pin at the top, in both modes at SS and FF, to compare the top
# around an ECO'd partition with the release (scripts/partition_pin_slack.py).
measure-partition-pins: measure-database $(KIT_LIBS_SS) $(KIT_LIBS_FF)
	for mode in func shift; do for corner in SS FF; do \
	  PIN_SLACK_MODE=$$mode FLOW_CORNER=$$corner $(RUN) $(MEASURE_OUT)/partition_pin_slack_$${mode}_$$corner.log \
	    $(OR_TCL) scripts/partition_pin_slack.tcl; \
	done; done
.PHONY: measure-partition-pins
