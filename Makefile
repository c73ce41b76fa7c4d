SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.EXPORT_ALL_VARIABLES:

LEVEL ?= bow_slice
# A functional ECO of a level (FUNC_ECO=eco1) builds in a folder of its own from the patched copy of the sources.
FUNC_ECO ?=
# Another outline of the top (TOP_OUTLINE=compact) builds in a folder of its own around the partition of the
# functional ECO that FUNC_ECO names, with its own settings. The partition ignores it.
TOP_OUTLINE ?=
LEVEL_OUTLINE := $(if $(filter pisgah_bow,$(LEVEL)),$(TOP_OUTLINE))
# A base revision with spare cells (SPARES=1) lays out both levels again from synthesis of the functional ECO's
# patched copy, the top on the compact outline, in folders of their own.
SPARES ?=
# A metal-only fix of that base revision (METAL_ECO=eco2, with SPARES=1) builds in a folder of its own from the
# patched copy that it names and the base revision's final databases.
METAL_ECO ?=
# A revision (REVISION=eco3 or eco4) builds each level in a folder of its own from the patched copy that it
# names, with the settings of flow/LEVEL_REVISION.mk: releases 1.6 and 1.7 lay the partition out again from
# synthesis with spare cells, and keep release 1.4's routed top around it.
REVISION ?=
VARIANT := $(LEVEL)$(if $(REVISION),_$(REVISION),$(if $(METAL_ECO),_$(METAL_ECO),$(if $(SPARES),_spares,$(if \
  $(LEVEL_OUTLINE),_$(LEVEL_OUTLINE),$(if $(FUNC_ECO),_$(FUNC_ECO))))))
BUILD := build/$(VARIANT)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
STA ?= sta
KLAYOUT ?= klayout

ifeq ($(wildcard flow/$(LEVEL).mk),)
$(error flow/$(LEVEL).mk is missing: LEVEL names a design with its own settings)
endif
include flow/platform.mk
include flow/$(LEVEL).mk
ifneq ($(REVISION)$(METAL_ECO)$(SPARES)$(LEVEL_OUTLINE)$(FUNC_ECO),)
include flow/$(VARIANT).mk
endif
# Each level pins its thread count, because the router's result depends on it.
FLOW_THREADS ?= 6

# DESIGN
DESIGN_JSON := designs/$(VARIANT).json
DESIGN_TOP := $(shell $(PYTHON) flow/py/design_json.py top $(DESIGN_JSON))
RTL_FILES := $(shell $(PYTHON) flow/py/design_json.py files $(DESIGN_JSON))
ifeq ($(DESIGN_TOP),)
$(error $(DESIGN_JSON) gives no top module)
endif

# Until the level's committed functional SDC exists, a hand-kept one under build/ stands in.
FLOW_SDC ?= $(firstword $(wildcard constraints/$(LEVEL).func.sdc) $(BUILD)/fallback.sdc)

# TOOLS
RUN := flow/scripts/run_step.sh
OR_TCL = $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit
OR_PY = $(OPENROAD) -python -no_splash -threads $(FLOW_THREADS) -exit
STAMP := flow/scripts/stamp.sh

# Values of every variable with one of the given prefixes, one a line, for a stage's stamp.
define newline


endef
# A make of one level called from another starts from the environment that the caller was given, without
# the caller's own level settings: every variable is exported, and a ?= default such as FLOW_SDC or
# FLOW_THREADS would otherwise take the first level's value into the second.
level_variables = $(foreach v,$(.VARIABLES),$(if $(filter file override,$(origin $(v))),$(v)))
SUBMAKE = env $(addprefix -u ,$(filter-out SHELL MAKEFLAGS MAKELEVEL,$(level_variables))) $(MAKE)
stage_settings = $(foreach v,$(sort $(filter $(addsuffix %,$(1)),$(.VARIABLES))),$(v)=$($(v))$(newline))
tool_versions := $(shell $(OPENROAD) -version 2>/dev/null; $(YOSYS) -V 2>/dev/null)

# A stage's stamp holds the hash of its input files and settings, and is rewritten only when that
# hash changes, so that a fresh checkout with new file dates redoes nothing. Every stage after synthesis loads
# the level's extra abstracts and Liberty (at the top the register files' and the partition's views), so their
# content counts in each such stamp: a partition rebuilt with other views redoes the top's stages. The
# partition has none, so its stamps are as before.
$(shell mkdir -p $(BUILD) $(LOGS) $(REPORTS))
FLOW_VIEW_INPUTS = $(sort $(FLOW_EXTRA_LEFS) $(FLOW_EXTRA_LIBS_SS) $(FLOW_EXTRA_LIBS_TT) $(FLOW_EXTRA_LIBS_FF))
define stamp_rule
$(BUILD)/$(1).stamp: FORCE | $(2)
	$$(file >$$@.settings,$$(call stage_settings,$(3))tools=$(tool_versions))
	@$(STAMP) $$@ $$@.settings $(4) $(if $(filter 1_synth,$(1)),,$$(FLOW_VIEW_INPUTS))
endef

.PHONY: help synth floorplan pdn global place cts groute route fill eco final views handoff image flow all ci-flow test-flow-checks clean-level FORCE
FORCE:

help:
	@echo "make synth|floorplan|pdn|global|place|views|image LEVEL=$(LEVEL)"
	@echo "make flow LEVEL=...      every stage of the level from committed files"
	@echo "make ci-flow             bow_slice through global placement, with the flow checks"
	@echo "make test-flow-checks    each flow check on its bad input under tests/cases"
	@echo "make signoff [RELEASE=$(RELEASE)]  a release from committed files, with sign-off and the own checks"
	@echo "make handoff [RELEASE=$(RELEASE)]  the hand-off files of both levels of that release"

# KIT COPIES
$(KIT_LIB_COPY)/%.lib:
	@mkdir -p $(@D)
	@if [[ -f $(KIT_LIB_SOURCE)/$*.lib.gz ]]; then gzip -dc $(KIT_LIB_SOURCE)/$*.lib.gz > $@.tmp; \
	else cp $(KIT_LIB_SOURCE)/$*.lib $@.tmp; fi
	@mv $@.tmp $@

kit-libs: $(KIT_LIBS_SS) $(KIT_LIBS_TT) $(KIT_LIBS_FF)
.PHONY: kit-libs

# SYNTHESIS
# The design JSON counts through the top and RTL list that it gives, so bench edits redo nothing.
SYNTH_FILES = flow/scripts/synth.tcl flow/scripts/synth_report.tcl $(RTL_FILES) $(SYNTH_EXTRA_FILES)
$(eval $(call stamp_rule,1_synth,$(KIT_LIBS_SS),SYNTH_ KIT_ DESIGN_ RTL_,$(SYNTH_FILES)))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL file that exists"; exit 1; }
	TMPDIR=/tmp TERM=xterm $(RUN) $(LOGS)/1_synth.log $(YOSYS) -c flow/scripts/synth.tcl
	$(if $(SYNTH_RELEASED),cmp -s $(SYNTH_RELEASED) $(BUILD)/1_synth.tmp.v \
	  || { echo "1_synth: the netlist differs from the released $(SYNTH_RELEASED)"; exit 1; })
	mv $(BUILD)/1_synth.tmp.v $@

synth: $(BUILD)/1_synth.v

# FLOORPLAN
# Link, scan replacement, outline with rows and taps, then pins.
FLOORPLAN_FILES = $(BUILD)/1_synth.v flow/scripts/load.tcl flow/scripts/link.tcl flow/py/scan_replace.py \
  flow/py/flowdb.py flow/scripts/floorplan.tcl flow/scripts/floorplan_$(LEVEL).tcl flow/py/pins.py flow/py/pins_$(LEVEL).py \
  $(FLOORPLAN_EXTRA_FILES)
$(eval $(call stamp_rule,2_floorplan,$(BUILD)/1_synth.v,FLOORPLAN_ SCAN_ KIT_ DESIGN_ FLOW_THREADS,$(FLOORPLAN_FILES)))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(RUN) $(LOGS)/2_1_link.log $(OR_TCL) flow/scripts/link.tcl
	$(RUN) $(LOGS)/2_2_scan_replace.log $(OR_PY) flow/py/scan_replace.py $(BUILD)/2_1_link.odb $(BUILD)/2_2_scan.odb
	$(RUN) $(LOGS)/2_3_floorplan.log $(OR_TCL) flow/scripts/floorplan.tcl
	$(RUN) $(LOGS)/2_4_pins.log $(OR_PY) flow/py/pins_$(LEVEL).py $(BUILD)/2_3_floorplan.odb $(BUILD)/2_4_pins.odb
	mv $(BUILD)/2_4_pins.odb $@

floorplan: $(BUILD)/2_floorplan.odb

# POWER GRID
PDN_FILES = $(BUILD)/2_floorplan.odb flow/scripts/load.tcl flow/scripts/pdn.tcl flow/scripts/supply_connect.tcl \
  flow/scripts/pdn_$(LEVEL).tcl
$(eval $(call stamp_rule,3_pdn,$(BUILD)/2_floorplan.odb,PDN_ KIT_ FLOW_THREADS,$(PDN_FILES)))

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.stamp
	$(RUN) $(LOGS)/3_pdn.log $(OR_TCL) flow/scripts/pdn.tcl
	mv $(BUILD)/3_pdn.tmp.odb $@

pdn: $(BUILD)/3_pdn.odb

# PLACEMENT
# Global placement, then scan chains by location, then repair and legal placement.
GLOBAL_FILES = $(BUILD)/3_pdn.odb $(FLOW_SDC) $(SCAN_PARTITION_REPORT) flow/scripts/load.tcl flow/scripts/global_place.tcl \
  flow/py/scan_stitch.py flow/py/flowdb.py
$(eval $(call stamp_rule,4_global,$(BUILD)/3_pdn.odb,PLACE_ ROUTE_ SCAN_ KIT_ FLOW_SDC FLOW_THREADS,$(GLOBAL_FILES)))

ifeq ($(SPARES_KINDS),)
$(BUILD)/4_2_scan.odb: $(BUILD)/4_global.stamp
	$(RUN) $(LOGS)/4_1_global.log $(OR_TCL) flow/scripts/global_place.tcl
	$(RUN) $(LOGS)/4_2_scan_stitch.log $(OR_PY) flow/py/scan_stitch.py $(BUILD)/4_1_global.odb $(BUILD)/4_2_scan.tmp.odb
	mv $(BUILD)/4_2_scan.tmp.odb $@
else
# SPARE CELLS
# Groups of spare gates, flip-flops and ties placed by script on the global placement, a stage of its own, so
# that the chains take the spare flip-flops in.
$(BUILD)/4_1_global.odb: $(BUILD)/4_global.stamp
	$(RUN) $(LOGS)/4_1_global.log $(OR_TCL) flow/scripts/global_place.tcl

SPARES_REPORT = $(REPORTS)/spares.txt
SPARES_FILES = $(BUILD)/4_1_global.odb flow/py/spares.py flow/py/flowdb.py flow/scripts/supply_connect.tcl
$(eval $(call stamp_rule,4_spares,$(BUILD)/4_1_global.odb,SPARES_ SCAN_CLOCK_PINS KIT_ FLOORPLAN_HALO FLOW_THREADS,$(SPARES_FILES)))

$(BUILD)/4_1_spares.odb: $(BUILD)/4_spares.stamp
	$(RUN) $(LOGS)/4_1_spares.log $(OR_PY) flow/py/spares.py $(BUILD)/4_1_global.odb $(BUILD)/4_1_spares.tmp.odb
	mv $(BUILD)/4_1_spares.tmp.odb $@

SCAN_FILES = $(BUILD)/4_1_spares.odb flow/py/scan_stitch.py flow/py/flowdb.py $(SCAN_PARTITION_REPORT)
$(eval $(call stamp_rule,4_scan,$(BUILD)/4_1_spares.odb,SCAN_ KIT_ FLOW_THREADS,$(SCAN_FILES)))

$(BUILD)/4_2_scan.odb: $(BUILD)/4_scan.stamp
	$(RUN) $(LOGS)/4_2_scan_stitch.log $(OR_PY) flow/py/scan_stitch.py $(BUILD)/4_1_spares.odb $(BUILD)/4_2_scan.tmp.odb
	mv $(BUILD)/4_2_scan.tmp.odb $@

spares: $(BUILD)/4_1_spares.odb
.PHONY: spares
endif

global: $(BUILD)/4_2_scan.odb

PLACE_FILES = $(BUILD)/4_2_scan.odb $(FLOW_SDC) flow/scripts/load.tcl flow/scripts/place.tcl flow/scripts/timing_report.tcl \
  $(wildcard flow/scripts/place_$(LEVEL).tcl)
$(eval $(call stamp_rule,4_place,$(BUILD)/4_2_scan.odb,PLACE_ REPEATER_ ROUTE_ KIT_ SCAN_ENABLE FLOW_SDC FLOW_THREADS,$(PLACE_FILES)))

$(BUILD)/4_place.odb: $(BUILD)/4_place.stamp
	$(RUN) $(LOGS)/4_3_place.log $(OR_TCL) flow/scripts/place.tcl
	mv $(BUILD)/4_place.tmp.odb $@

place: $(BUILD)/4_place.odb

# CLOCK TREE
# The tree and its repair at SS and FF in the functional SDC, then the chains' hold in the shift SDC.
FLOW_SHIFT_SDC ?= constraints/$(LEVEL).shift.sdc
REPAIR_CORNERS := SS FF
CTS_FILES = $(BUILD)/4_place.odb $(FLOW_SDC) $(FLOW_SHIFT_SDC) flow/scripts/load.tcl flow/scripts/cts.tcl \
  flow/scripts/shift_hold.tcl flow/scripts/timing_report.tcl flow/scripts/skew_schedule.tcl \
  flow/scripts/load_hold.tcl $(wildcard flow/scripts/cts_$(LEVEL).tcl) $(CTS_SKEW_SCHEDULE)
$(eval $(call stamp_rule,5_cts,$(BUILD)/4_place.odb $(KIT_LIBS_FF),CTS_ PLACE_ ROUTE_ KIT_ FLOW_SDC FLOW_SHIFT_SDC FLOW_THREADS,$(CTS_FILES)))

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.stamp
	FLOW_CORNERS="$(REPAIR_CORNERS)" $(RUN) $(LOGS)/5_1_cts.log $(OR_TCL) flow/scripts/cts.tcl
	mv $(BUILD)/5_1_cts.tmp.odb $(BUILD)/5_1_cts.odb
	FLOW_CORNERS="$(REPAIR_CORNERS)" $(RUN) $(LOGS)/5_2_shift_hold.log $(OR_TCL) flow/scripts/shift_hold.tcl
	mv $(BUILD)/5_2_shift.tmp.odb $@

cts: $(BUILD)/5_cts.odb

# ROUTING
GROUTE_FILES = $(BUILD)/5_cts.odb $(FLOW_SDC) flow/scripts/load.tcl flow/scripts/global_route.tcl flow/scripts/timing_report.tcl
$(eval $(call stamp_rule,6_1_groute,$(BUILD)/5_cts.odb,ROUTE_ CTS_ KIT_ FLOW_SDC FLOW_THREADS,$(GROUTE_FILES)))

$(BUILD)/6_1_groute.odb: $(BUILD)/6_1_groute.stamp
	FLOW_CORNERS="$(REPAIR_CORNERS)" $(RUN) $(LOGS)/6_1_groute.log $(OR_TCL) flow/scripts/global_route.tcl
	mv $(BUILD)/6_1_groute.tmp.odb $@

groute: $(BUILD)/6_1_groute.odb

# A functional ECO takes its routed database from its own stage (flow/func_eco.mk), and a level kept with ECO
# rounds its released one (flow/func_eco_top.mk).
ifeq ($(FUNC_ECO_START)$(KEEP_ROUTED),)
DROUTE_FILES = $(BUILD)/6_1_groute.odb flow/scripts/load.tcl flow/scripts/detail_route.tcl
$(eval $(call stamp_rule,6_2_route,$(BUILD)/6_1_groute.odb,ROUTE_ KIT_ FLOW_THREADS,$(DROUTE_FILES)))

$(BUILD)/6_2_route.odb: $(BUILD)/6_2_route.stamp
	$(RUN) $(LOGS)/6_2_route.log $(OR_TCL) flow/scripts/detail_route.tcl
	mv $(BUILD)/6_2_route.tmp.odb $@
endif

route: $(BUILD)/6_2_route.odb

# ECO ON THE ROUTED DATABASE
# A round is one repair session a mode on the routed database's extracted parasitics, in the order of
# ECO_MODES, then one reroute of the repaired placement (ECO_REROUTE: full takes every wire off, incremental
# keeps the wires of nets that no repair touched), then a check session a mode that times the rerouted,
# extracted database at SS and FF. The stage ends at the first round that passes its check and fails when
# ECO_ROUNDS rounds leave a miss.
# A level with the mode clock in ECO_MODES trims its clock's leaves on each round's extracted parasitics after
# the repairs (flow/scripts/eco_clock.tcl); the round's check times the functional and shift modes.
# A level that a functional ECO leaves as it is keeps its released database instead (flow/func_eco_top.mk).
ifeq ($(FUNC_ECO_KEEP),)
# A trim that judges the scheduled pins at more corners than SS (ECO_CLOCK_OFFSET_CORNERS) reads the partition's
# clock figures at each of them, beside its SS report.
CLOCK_OFFSET_REPORTS = $(foreach corner,$(filter-out SS,$(ECO_CLOCK_OFFSET_CORNERS)),$(dir \
  $(ECO_CLOCK_PARTITION_REPORT))clock_$(corner).txt)
CLOCK_TRIM_FILES = $(if $(filter clock,$(ECO_MODES)),flow/scripts/eco_clock.tcl $(CTS_SKEW_SCHEDULE) \
  $(ECO_CLOCK_PARTITION_REPORT)$(if $(CLOCK_OFFSET_REPORTS), $(CLOCK_OFFSET_REPORTS)))
ECO_FILES = $(BUILD)/6_2_route.odb $(FLOW_SDC) $(FLOW_SHIFT_SDC) flow/scripts/load.tcl flow/scripts/eco.tcl \
  flow/scripts/eco_check.tcl flow/scripts/load_hold.tcl flow/scripts/global_route.tcl flow/scripts/detail_route.tcl \
  flow/scripts/supply_connect.tcl flow/scripts/timing_report.tcl$(if $(CLOCK_TRIM_FILES), $(CLOCK_TRIM_FILES))$(if \
  $(ECO_CHECK_CLOCK), scripts/clock_figures.tcl $(CTS_SKEW_SCHEDULE))$(if \
  $(FUNC_ECO_REPAIR), $(FUNC_ECO_REPAIR) $(FUNC_ECO_EXTRACT) $(FUNC_ECO_START))
$(eval $(call stamp_rule,6_3_eco,$(BUILD)/6_2_route.odb $(KIT_LIBS_FF) $(ECO_CLOCK_PARTITION_REPORT) $(CLOCK_OFFSET_REPORTS),ECO_ ROUTE_ CTS_ KIT_ FLOW_SDC FLOW_SHIFT_SDC FLOW_THREADS,$(ECO_FILES)))

# The partition's clock figures at SS, and at the trim's other corners, for the trim's partition pins. A
# partition whose own clock figures miss a limit still writes them; the own checks report that miss.
ifneq ($(ECO_CLOCK_PARTITION_REPORT),)
# PARTITION_SETTINGS names the partition's variant that the level is built around.
CLOCK_PARTITION_CORNERS = $(strip SS $(filter-out SS,$(ECO_CLOCK_OFFSET_CORNERS)))
$(ECO_CLOCK_PARTITION_REPORT): build/bow_slice$(PARTITION_SUFFIX)/6_final.odb
	rm -f $@ $(CLOCK_OFFSET_REPORTS)
	@echo "make measure-clock LEVEL=bow_slice $(PARTITION_SETTINGS) MEASURE_CORNERS=\"$(CLOCK_PARTITION_CORNERS)\""; \
	$(SUBMAKE) measure-clock LEVEL=bow_slice $(PARTITION_SETTINGS) MEASURE_CORNERS="$(CLOCK_PARTITION_CORNERS)" \
	  || test -s $@

ifneq ($(CLOCK_OFFSET_REPORTS),)
$(CLOCK_OFFSET_REPORTS): $(ECO_CLOCK_PARTITION_REPORT)
	@test -s $@ || { echo "$@ is missing: the partition's clock figures did not run at every corner"; exit 1; }
endif
endif

ECO_CHANGES := $(BUILD)/6_3_eco_changes.txt
# The round's reroute moves clock sinks that its trim had placed, by up to 11 ps beyond the trim's window on the
# base revision's top. A level may therefore check the rerouted round with the project's clock figures at SS
# (ECO_CHECK_CLOCK, on the func check's extraction), and also at the other corners at which its trim judges the
# scheduled pins (ECO_CLOCK_OFFSET_CORNERS), so that a miss starts the next round, whose trim works on the
# rerouted extraction.
# A round that changes no cell goes on from its routed input: the ECO sessions write their database after the
# extraction, which drops the router's patches (thousands of Min_Area misses at sign-off).
# A level may go on past an ECO that leaves misses (FLOW_ECO_MISSES = continue), so that its layout reaches
# sign-off, which then reports each miss; the misses are listed in reports/eco_misses.txt.
FLOW_ECO_MISSES ?= stop
$(BUILD)/6_3_eco.odb: $(BUILD)/6_3_eco.stamp
	input=$(BUILD)/6_2_route.odb; passed=0; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  rm -f $(ECO_CHANGES); round_input=$$input; \
	  for mode in $(ECO_MODES); do \
	    script=$(or $(FUNC_ECO_REPAIR),flow/scripts/eco.tcl); if [[ $$mode = clock ]]; then script=flow/scripts/eco_clock.tcl; fi; \
	    $(if $(FUNC_ECO_EXTRACT),ECO_MODE=$$mode ECO_INPUT=$$input \
	      $(RUN) $(LOGS)/6_3_eco_$${round}_$${mode}_extract.log $(OR_TCL) $(FUNC_ECO_EXTRACT);) \
	    ECO_MODE=$$mode ECO_INPUT=$$input ECO_OUTPUT=$(BUILD)/6_3_eco_$${round}_$$mode.odb ECO_CHANGES=$(ECO_CHANGES) \
	      FLOW_CORNERS="$(REPAIR_CORNERS)" $(RUN) $(LOGS)/6_3_eco_$${round}_$$mode.log $(OR_TCL) $$script; \
	    input=$(BUILD)/6_3_eco_$${round}_$$mode.odb; \
	  done; \
	  changed=0; \
	  if awk '$$2 > 0 { changed = 1 } END { exit !changed }' $(ECO_CHANGES); then \
	    changed=1; \
	    GROUTE_INPUT=$$input GROUTE_OUTPUT=$(BUILD)/6_3_eco_$${round}_groute.odb GROUTE_REPAIR=0 \
	      GROUTE_KEEP_WIRES=$(if $(filter incremental,$(ECO_REROUTE)),1,0) \
	      FLOW_CORNERS="$(REPAIR_CORNERS)" $(RUN) $(LOGS)/6_3_eco_$${round}_groute.log $(OR_TCL) flow/scripts/global_route.tcl; \
	    DROUTE_INPUT=$(BUILD)/6_3_eco_$${round}_groute.odb DROUTE_OUTPUT=$(BUILD)/6_3_eco_$${round}_route.odb \
	      DROUTE_TAG=eco_route_$$round $(RUN) $(LOGS)/6_3_eco_$${round}_route.log $(OR_TCL) flow/scripts/detail_route.tcl; \
	    input=$(BUILD)/6_3_eco_$${round}_route.odb; \
	  else \
	    input=$$round_input; \
	  fi; \
	  failed=0; \
	  for mode in $(filter-out clock,$(ECO_MODES)); do \
	    ECO_MODE=$$mode ECO_INPUT=$$input ECO_ROUND=$$round FLOW_CORNERS="$(REPAIR_CORNERS)" \
	      $(RUN) $(LOGS)/6_3_eco_$${round}_check_$$mode.log $(OR_TCL) flow/scripts/eco_check.tcl || failed=1; \
	  done; \
	  $(if $(ECO_CHECK_CLOCK),cp $(BUILD)/6_3_eco_check_func_$$round.spef $${input%.odb}.spef; \
	    for corner in SS $(filter-out SS,$(ECO_CLOCK_OFFSET_CORNERS)); do \
	      MEASURE_DB=$$input MEASURE_OUT=$(BUILD)/6_3_eco_$${round}_clock_check FLOW_CORNER=$$corner \
	        $(RUN) $(LOGS)/6_3_eco_$${round}_check_clock_$$corner.log $(OR_TCL) scripts/clock_figures.tcl \
	        || { echo "ECO CHECK FAIL clock round $$round: the clock figures miss at $$corner" \
	          | tee -a $(LOGS)/6_3_eco_$${round}_check_clock_$$corner.log; failed=1; }; \
	    done; ) \
	  if [[ $$failed = 0 ]]; then passed=1; break; fi; \
	  if [[ $$changed = 0 ]]; then break; fi; \
	done; \
	cp $$input $(BUILD)/6_3_eco_last.odb; \
	if [[ $$passed = 0 ]]; then \
	  grep -h "ECO CHECK FAIL" $(LOGS)/6_3_eco_$${round}_check_*.log > $(REPORTS)/eco_misses.txt || true; \
	  echo "6_3_eco: misses remain on the rerouted database (logs/6_3_eco_*_check_*.log, reports/eco_misses.txt)"; \
	  if [[ "$(FLOW_ECO_MISSES)" != continue ]]; then exit 1; fi; \
	  echo "6_3_eco: the level goes on with its last round (FLOW_ECO_MISSES = continue), for sign-off to judge"; \
	else \
	  rm -f $(REPORTS)/eco_misses.txt; \
	fi; \
	cp $$input $(BUILD)/6_3_eco.tmp.odb
	mv $(BUILD)/6_3_eco.tmp.odb $@
endif

eco: $(BUILD)/6_3_eco.odb

# FILL
# A functional ECO puts back the released fillers instead (flow/func_eco.mk), and a metal-only fix keeps them
# (flow/metal_eco.mk).
ifeq ($(FUNC_ECO_START)$(METAL_ECO_START),)
FILL_FILES = $(BUILD)/6_3_eco.odb flow/scripts/load.tcl flow/scripts/fill.tcl flow/scripts/supply_connect.tcl
$(eval $(call stamp_rule,6_4_fill,$(BUILD)/6_3_eco.odb,KIT_,$(FILL_FILES)))

$(BUILD)/6_4_fill.odb: $(BUILD)/6_4_fill.stamp
	$(RUN) $(LOGS)/6_4_fill.log $(OR_TCL) flow/scripts/fill.tcl
	mv $(BUILD)/6_4_fill.tmp.odb $@
endif

fill: $(BUILD)/6_4_fill.odb

# FINAL DATABASE, NETLIST, PARASITICS AND GDS
# The GDS merge is the platform's own script, and the fake register files have no layout.
FINAL_FILES = $(BUILD)/6_4_fill.odb flow/scripts/load.tcl flow/scripts/final.tcl $(FLOW_EXTRA_GDS)
$(eval $(call stamp_rule,6_final,$(BUILD)/6_4_fill.odb,KIT_ FLOW_EXTRA_GDS FINAL_,$(FINAL_FILES)))

$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	$(RUN) $(LOGS)/6_5_final.log $(OR_TCL) flow/scripts/final.tcl
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_LAYOUT_TECH) \
	  --output $(BUILD)/klayout.lyt --reference-dir $(BUILD) \
	  --lef-files $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(FLOW_EXTRA_LEFS)
	GDS_ALLOW_EMPTY='$(FINAL_GDS_ALLOW_EMPTY)' $(RUN) $(LOGS)/6_6_gds.log $(KLAYOUT) -zz \
	  -rd design_name=$(DESIGN_TOP) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(KIT_GDS) $(FLOW_EXTRA_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(BUILD)/6_final.gds -rd tech_file=$(BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py
	mv $(BUILD)/6_final.tmp.odb $@

$(BUILD)/6_final.spef $(BUILD)/6_final.gds $(BUILD)/6_final.v: $(BUILD)/6_final.odb

final: $(BUILD)/6_final.odb

# VIEWS FOR THE LEVEL ABOVE
# One session a corner, because a session with several corners gives every view the slow clock-to-output.
VIEWS := $(BUILD)/views
VIEWS_STAGE ?= 6_final
VIEWS_SPEF = $(if $(filter 6_final,$(VIEWS_STAGE)),$(BUILD)/6_final.spef)
VIEWS_FILES = $(BUILD)/$(VIEWS_STAGE).odb $(VIEWS_SPEF) $(FLOW_SDC) flow/scripts/load.tcl flow/scripts/views.tcl
$(eval $(call stamp_rule,7_views,$(BUILD)/$(VIEWS_STAGE).odb $(KIT_LIBS_TT) $(KIT_LIBS_FF),VIEWS_ KIT_ FLOW_SDC,$(VIEWS_FILES)))

$(VIEWS)/$(DESIGN_TOP).lef: $(BUILD)/7_views.stamp
	@mkdir -p $(VIEWS)
	for corner in $(KIT_CORNERS); do \
	  FLOW_CORNER=$$corner $(RUN) $(LOGS)/5_views_$$corner.log $(OR_TCL) flow/scripts/views.tcl; \
	done
	mv $(VIEWS)/$(DESIGN_TOP).tmp.lef $@

views: $(VIEWS)/$(DESIGN_TOP).lef

# LAYOUT PICTURE
# Cells coloured by unit from the placed DEF, with blocks outlined and ports marked at the die edge. The small
# copy has no text, for the README.
IMAGE_STAGE ?= 6_final
IMAGE_WIDTH := 900
IMAGE_HEIGHT := 1800
IMAGE_SMALL_WIDTH := 300
IMAGE_PNG := $(BUILD)/$(DESIGN_TOP)_$(IMAGE_STAGE).png
IMAGE_SMALL_PNG := $(BUILD)/$(DESIGN_TOP)_$(IMAGE_STAGE)_small.png
IMAGE_FILES = $(BUILD)/$(IMAGE_STAGE).odb flow/scripts/write_def.tcl flow/py/layout_image.py
$(eval $(call stamp_rule,8_image,$(BUILD)/$(IMAGE_STAGE).odb,KIT_ FLOW_EXTRA_LEFS IMAGE_,$(IMAGE_FILES)))

# A metal fix rings the spares that it used (IMAGE_MARKED).
IMAGE_MARKED ?=
IMAGE_ARGS = -rd def_file=$(BUILD)/$(IMAGE_STAGE).image.def -rd tech_lef=$(KIT_TECH_LEF) -rd marked="$(IMAGE_MARKED)" \
  -rd cell_lefs="$(KIT_CELL_LEFS) $(FLOW_EXTRA_LEFS)"
$(IMAGE_PNG): $(BUILD)/8_image.stamp
	IMAGE_DB=$(BUILD)/$(IMAGE_STAGE).odb IMAGE_DEF=$(BUILD)/$(IMAGE_STAGE).image.def \
	  $(RUN) $(LOGS)/8_image_def.log $(OR_TCL) flow/scripts/write_def.tcl
	$(RUN) $(LOGS)/8_image.log $(KLAYOUT) -zz -r flow/py/layout_image.py $(IMAGE_ARGS) \
	  -rd png=$@.tmp.png -rd width=$(IMAGE_WIDTH) -rd height=$(IMAGE_HEIGHT)
	$(RUN) $(LOGS)/8_image_small.log $(KLAYOUT) -zz -r flow/py/layout_image.py $(IMAGE_ARGS) \
	  -rd png=$(IMAGE_SMALL_PNG).tmp.png -rd width=$(IMAGE_SMALL_WIDTH) -rd bare=1
	mv $(IMAGE_SMALL_PNG).tmp.png $(IMAGE_SMALL_PNG)
	mv $@.tmp.png $@

$(IMAGE_SMALL_PNG): $(IMAGE_PNG)

image: $(IMAGE_PNG)

# HAND-OFF VIEWS
# GDS, abstract, Liberty per corner, netlist, SPEF and the SDC of each mode, gathered in one folder under the
# design's name. The kit has one extraction rule set, which sign-off also uses at every corner, so each level
# has one SPEF, named after that set.
HANDOFF := $(BUILD)/handoff
HANDOFF_RCX := $(basename $(notdir $(KIT_RCX_RULES)))
HANDOFF_NETLIST = $(HANDOFF)/$(DESIGN_TOP).v
HANDOFF_SPEF = $(HANDOFF)/$(DESIGN_TOP).$(HANDOFF_RCX).spef

# The SDC of each mode is written in plain SDC from the final database and the committed SDC, read at SS and FF
# together, with the registers that at_mean_arrival picks on this layout (flow/scripts/handoff_sdc.tcl). A plain
# OpenSTA session then reads it with the hand-off netlist, SPEF and Liberty, and the file joins the folder only
# when it reads without a message and times as the committed SDC did (flow/scripts/handoff_sdc_check.tcl).
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS FF
# Both sessions only time, so every level takes four threads here.
HANDOFF_THREADS := 4
HANDOFF_LIBS_SS = $(KIT_LIBS_SS) $(HANDOFF_EXTRA_LIBS_SS)
HANDOFF_LIBS_FF = $(KIT_LIBS_FF) $(HANDOFF_EXTRA_LIBS_FF)
handoff-level: final views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/6_final.gds $(HANDOFF)/$(DESIGN_TOP).gds
	cp $(BUILD)/6_final.v $(HANDOFF_NETLIST)
	cp $(BUILD)/6_final.spef $(HANDOFF_SPEF)
	cp $(VIEWS)/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP).lef
	for corner in $(KIT_CORNERS); do cp $(VIEWS)/$(DESIGN_TOP)_$$corner.lib $(HANDOFF)/; done
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode FLOW_CORNERS="$(HANDOFF_CORNERS)" FLOW_THREADS=$(HANDOFF_THREADS) \
	    $(RUN) $(LOGS)/9_handoff_sdc_$$mode.log $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
	    flow/scripts/handoff_sdc.tcl; \
	  HANDOFF_CHECK_SDC=$(REPORTS)/handoff_$$mode.sdc HANDOFF_CHECK_REFERENCE=$(REPORTS)/handoff_$${mode}_source.txt \
	    HANDOFF_CHECK_FIGURES=$(REPORTS)/handoff_$${mode}_figures.txt \
	    $(RUN) $(LOGS)/9_handoff_check_$$mode.log $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
	    flow/scripts/handoff_sdc_check.tcl; \
	  cp $(REPORTS)/handoff_$$mode.sdc $(HANDOFF)/$(DESIGN_TOP).$$mode.sdc; \
	done
	cd $(HANDOFF) && sha256sum -- * > SHA256SUMS
	@ls -l $(HANDOFF)

# Asked for alone, with no LEVEL given, the hand-off covers both levels of the release that RELEASE names, the
# partition first, because the top's GDS and views are built from the partition's.
ifeq ($(origin LEVEL)$(MAKECMDGOALS),filehandoff)
handoff:
	@echo "make handoff-level LEVEL=bow_slice $(RELEASE_SETTINGS)"; \
	$(SUBMAKE) handoff-level LEVEL=bow_slice $(RELEASE_SETTINGS)
	@echo "make handoff-level LEVEL=pisgah_bow $(RELEASE_SETTINGS)"; \
	$(SUBMAKE) handoff-level LEVEL=pisgah_bow $(RELEASE_SETTINGS)
else
handoff: handoff-level
endif
.PHONY: handoff handoff-level

# WHOLE LEVEL
flow all: final views handoff image

# SIGN-OFF
# The release that RELEASE names from committed files to GDS, the sign-off command on the release's
# configurations side by side (each log under build/signoff) and the project's own scripts on the release's
# databases beside them. Release 1.7, the default, builds release 1.4 first and lays its own partition out
# again beside release 1.4's top, then keeps that top with ECO rounds around the new partition. Release 1.6
# builds releases 1.4 and 1.5 first in the same way. Release 1.5 lays release 1.4 out from the patched sources
# with spare cells and then wires its metal fix; release 1.4 alone builds no earlier release. Releases 1.1 to
# 1.3 build every level of release 1.1, the partition first, then what the release adds to it (the partition's
# functional ECO on its released database, the top kept around it in release 1.2 or built again on the compact
# outline in release 1.3). Sub-makes are announced by one short line each, because their environment options
# would bury the log.
RELEASE ?= 1.7
RELEASE_SETTINGS_1.1 :=
RELEASE_SETTINGS_1.2 := FUNC_ECO=eco1
RELEASE_SETTINGS_1.3 := FUNC_ECO=eco1 TOP_OUTLINE=compact
RELEASE_SETTINGS_1.4 := SPARES=1
RELEASE_SETTINGS_1.5 := SPARES=1 METAL_ECO=eco2
RELEASE_SETTINGS_1.6 := REVISION=eco3
RELEASE_SETTINGS_1.7 := REVISION=eco4
RELEASE_CONFIGS_1.1 := bow_slice pisgah_bow
RELEASE_CONFIGS_1.2 := bow_slice_eco1 pisgah_bow_eco1
RELEASE_CONFIGS_1.3 := bow_slice_eco1 pisgah_bow_compact
RELEASE_CONFIGS_1.4 := bow_slice_spares pisgah_bow_spares
RELEASE_CONFIGS_1.5 := bow_slice_eco2 pisgah_bow_eco2
RELEASE_CONFIGS_1.6 := bow_slice_eco3 pisgah_bow_eco3
RELEASE_CONFIGS_1.7 := bow_slice_eco4 pisgah_bow_eco4
# Release 1.4 is a base revision laid out from synthesis, so it needs no database of release 1.1. Release 1.5
# is a metal fix on release 1.4's final databases, which it builds first. Release 1.6 keeps release 1.4's routed
# top and is frozen against release 1.5's final databases, so it builds both first. Release 1.7 keeps the same
# top and is frozen against release 1.4's databases, whose ports, pins and outlines releases 1.5 and 1.6 kept.
# RELEASE_BASE lists the earlier builds in order, the settings of each joined by '+'.
RELEASE_ON_1.1 := $(if $(filter 1.4 1.5 1.6 1.7,$(RELEASE)),,1)
RELEASE_BASE_1.5 := SPARES=1
RELEASE_BASE_1.6 := SPARES=1 SPARES=1+METAL_ECO=eco2
RELEASE_BASE_1.7 := SPARES=1
ifeq ($(RELEASE_CONFIGS_$(RELEASE)),)
$(error RELEASE=$(RELEASE) names no release: 1.1 to 1.7)
endif
RELEASE_BASE = $(RELEASE_BASE_$(RELEASE))
RELEASE_SETTINGS = $(RELEASE_SETTINGS_$(RELEASE))
RELEASE_CONFIGS = $(RELEASE_CONFIGS_$(RELEASE))
SIGNOFF_OUT := build/signoff
# A revision's partition is laid out from synthesis and needs no earlier database, so it starts beside the last
# earlier build's top, which takes four threads against its eight (its log in build/signoff).
RELEASE_EARLY_PARTITION = $(if $(filter REVISION=%,$(RELEASE_SETTINGS)),$(if $(RELEASE_BASE),1))
# Flags for both sign-off runs: --release, or --record after a change that moves the recorded figures (sign-off
# refuses the two together).
SIGNOFF_FLAGS ?=
signoff:
	@if [[ -n "$(RELEASE_ON_1.1)" ]]; then \
	  echo "make flow LEVEL=bow_slice"; $(SUBMAKE) flow LEVEL=bow_slice || exit 1; \
	  echo "make flow LEVEL=pisgah_bow"; $(SUBMAKE) flow LEVEL=pisgah_bow || exit 1; \
	fi
	@mkdir -p $(SIGNOFF_OUT); partition_pid=""; last=$(lastword $(RELEASE_BASE)); \
	for base in $(RELEASE_BASE); do \
	  settings=$${base//+/ }; \
	  echo "make eco-source"; $(SUBMAKE) eco-source || exit 1; \
	  echo "make flow LEVEL=bow_slice $$settings"; $(SUBMAKE) flow LEVEL=bow_slice $$settings || exit 1; \
	  if [[ $$base == "$$last" && -n "$(RELEASE_EARLY_PARTITION)" ]]; then \
	    echo "make flow LEVEL=bow_slice $(RELEASE_SETTINGS) (beside the next step, log $(SIGNOFF_OUT)/flow_bow_slice.log)"; \
	    $(SUBMAKE) flow LEVEL=bow_slice $(RELEASE_SETTINGS) > $(SIGNOFF_OUT)/flow_bow_slice.log 2>&1 & \
	    partition_pid=$$!; \
	  fi; \
	  echo "make flow LEVEL=pisgah_bow $$settings"; \
	  if ! $(SUBMAKE) flow LEVEL=pisgah_bow $$settings; then \
	    [[ -z $$partition_pid ]] || wait $$partition_pid; exit 1; \
	  fi; \
	done; \
	if [[ -n $$partition_pid ]]; then \
	  wait $$partition_pid; partition_status=$$?; \
	  tail -n 5 $(SIGNOFF_OUT)/flow_bow_slice.log; \
	  if [[ $$partition_status != 0 ]]; then \
	    echo "make flow LEVEL=bow_slice $(RELEASE_SETTINGS) failed, see $(SIGNOFF_OUT)/flow_bow_slice.log"; exit 1; \
	  fi; \
	fi
	@if [[ -n "$(RELEASE_SETTINGS)" ]]; then \
	  echo "make eco-source"; $(SUBMAKE) eco-source || exit 1; \
	  if [[ -z "$(RELEASE_EARLY_PARTITION)" ]]; then \
	    echo "make flow LEVEL=bow_slice $(RELEASE_SETTINGS)"; $(SUBMAKE) flow LEVEL=bow_slice $(RELEASE_SETTINGS) || exit 1; \
	  fi; \
	  echo "make flow LEVEL=pisgah_bow $(RELEASE_SETTINGS)"; $(SUBMAKE) flow LEVEL=pisgah_bow $(RELEASE_SETTINGS) || exit 1; \
	fi
	@status=0; pids=""; mkdir -p $(SIGNOFF_OUT); \
	for name in $(RELEASE_CONFIGS); do \
	  echo "signoff run signoff/$$name.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$name"; \
	  signoff run signoff/$$name.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$name \
	    > $(SIGNOFF_OUT)/$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	echo "make own-checks $(RELEASE_SETTINGS) (log $(SIGNOFF_OUT)/own-checks.log)"; \
	$(SUBMAKE) own-checks $(RELEASE_SETTINGS) > $(SIGNOFF_OUT)/own-checks.log 2>&1 & own_pid=$$!; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	wait $$own_pid || { status=1; echo "make own-checks failed, see $(SIGNOFF_OUT)/own-checks.log"; }; \
	for name in $(RELEASE_CONFIGS); do tail -n 1 $(SIGNOFF_OUT)/$$name.log; done; \
	tail -n 15 $(SIGNOFF_OUT)/own-checks.log; \
	exit $$status
.PHONY: signoff

# CONTINUOUS INTEGRATION
# The partition through global placement with the committed SDC, then the flow checks.
ci-flow:
	@test -f constraints/bow_slice.func.sdc || { echo "ci-flow: constraints/bow_slice.func.sdc is missing"; exit 1; }
	$(MAKE) global LEVEL=bow_slice FLOW_SDC=constraints/bow_slice.func.sdc
	$(MAKE) flow-checks LEVEL=bow_slice FLOW_SDC=constraints/bow_slice.func.sdc

# The base revision's partition through global placement, its spare stage and the chains.
ci-flow-spares: eco-source
	$(MAKE) global LEVEL=bow_slice SPARES=1
	$(MAKE) flow-checks LEVEL=bow_slice SPARES=1
.PHONY: ci-flow-spares

flow-checks:
	CHECK_DB=$(BUILD)/4_2_scan.odb CHECK_SDC=$(FLOW_SDC) \
	  $(RUN) $(LOGS)/ci_checks.log $(OR_TCL) flow/scripts/check_flow.tcl
.PHONY: flow-checks

# Every flow check must fail on its bad input.
FLOW_CASES := $(sort $(wildcard tests/cases/flow_*))
test-flow-checks: $(KIT_LIBS_SS)
	@mkdir -p build/flow_cases
	for case in $(FLOW_CASES); do flow/scripts/run_flow_case.sh $$case build/flow_cases; done
	@echo "$(words $(FLOW_CASES)) passed, 0 failed"

# The project's own floorplan and scan check, with the flow's settings of the level.
FLOORPLAN_CHECK_DB ?= $(BUILD)/4_2_scan.odb
floorplan-check:
	$(RUN) $(LOGS)/floorplan_check.log $(OR_PY) scripts/check_floorplan.py $(FLOORPLAN_CHECK_DB)
.PHONY: floorplan-check

# Every floorplan check must fail on its bad input, with the settings of the case's level.
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_*))
test-floorplan-checks:
	for case in $(FLOORPLAN_CASES); do \
	  level=$$(sed -n 's/^LEVEL=//p' $$case/case.env); \
	  $(SUBMAKE) -s floorplan-case LEVEL=$$level FLOORPLAN_CASE=$$case; \
	done
	@echo "$(words $(FLOORPLAN_CASES)) passed, 0 failed"

floorplan-case:
	flow/scripts/run_floorplan_case.sh $(FLOORPLAN_CASE) build/floorplan_cases
.PHONY: test-floorplan-checks floorplan-case

# BENCH BAD INPUTS
# Each case under tests/cases breaks one RTL file, and the bench run that it names must fail. Outside CI,
# because every case builds a bench of its own.
test-bench-cases: eco-source
	bash tests/bench_cases/run.sh
.PHONY: test-bench-cases

# A functional ECO's bench cases must fail on the RTL that it mends, in the runs that eco/NAME.release-fails lists.
test-eco-cases: eco-source
	bash tests/eco_cases/run.sh $(or $(FUNC_ECO),eco1)
.PHONY: test-eco-cases

# Each ECO configuration must say what its release's says, apart from its [frozen] table and its goals; the
# script also runs on bad copies, each of which must fail (in CI).
test-eco-config:
	bash tests/eco_config/run.sh
.PHONY: test-eco-config

# The hand-off SDC check must pass each case's plain SDC and fail its bad copy (in CI).
test-handoff-sdc: $(KIT_LIBS_SS)
	bash tests/handoff_sdc/run.sh
.PHONY: test-handoff-sdc

# FUNCTIONAL ECO
include flow/func_eco.mk flow/func_eco_top.mk flow/metal_eco.mk

# REFERENCE MODEL AND PROTOCOL MODELS
vectors:
	$(PYTHON) model/gen_vectors.py
.PHONY: vectors

-include model/murphi/model.mk

# OWN LAYOUT MEASUREMENTS AND SIMULATIONS
include scripts/measure.mk scripts/sims.mk

# The project's own checks on the final databases of both levels, the partition first.
own-checks:
	@status=0; \
	echo "make measure LEVEL=bow_slice"; $(SUBMAKE) measure LEVEL=bow_slice || status=1; \
	echo "make measure LEVEL=pisgah_bow"; $(SUBMAKE) measure LEVEL=pisgah_bow || status=1; \
	echo "make sims"; $(SUBMAKE) sims || status=1; \
	if [[ -n "$(SPARES)$(REVISION)" ]]; then \
	  echo "make check-interface LEVEL=bow_slice"; $(SUBMAKE) check-interface LEVEL=bow_slice || status=1; \
	  echo "make check-interface LEVEL=pisgah_bow"; $(SUBMAKE) check-interface LEVEL=pisgah_bow || status=1; \
	fi; \
	exit $$status
.PHONY: own-checks

# INTERFACE
# The base revision keeps release 1.3's ports, pin shapes and outlines, recorded from that release's hand-off
# abstracts (flow/interface, written by scripts/compare_lef.py write). The check reads the level's own abstract
# and fails on any difference, and on its bad input.
INTERFACE_RECORD := flow/interface/$(DESIGN_TOP)-1.3.txt
check-interface:
	@test -f $(VIEWS)/$(DESIGN_TOP).lef || { echo "FAIL $(VIEWS)/$(DESIGN_TOP).lef is missing"; exit 1; }
	$(PYTHON) scripts/compare_lef.py compare $(INTERFACE_RECORD) $(VIEWS)/$(DESIGN_TOP).lef

test-interface:
	@if $(PYTHON) scripts/compare_lef.py compare tests/cases/interface_pin_moved/record.txt \
	  tests/cases/interface_pin_moved/tiny.lef > build/interface_case.log 2>&1; then \
	  echo "FAIL tests/cases/interface_pin_moved passed the interface check"; exit 1; fi
	@grep -q "FAIL  interface" build/interface_case.log && echo "PASS tests/cases/interface_pin_moved: \
	  $$(grep 'FAIL  interface' build/interface_case.log)"
	@if $(PYTHON) scripts/compare_lef.py kept tests/cases/kept_obstruction_beyond/released.lef \
	  tests/cases/kept_obstruction_beyond/new.lef > build/kept_case.log 2>&1; then \
	  echo "FAIL tests/cases/kept_obstruction_beyond passed the kept-abstract check"; exit 1; fi
	@grep -q "FAIL  kept" build/kept_case.log && grep -q "lies outside" build/kept_case.log \
	  && echo "PASS tests/cases/kept_obstruction_beyond: $$(grep 'lies outside' build/kept_case.log)"
.PHONY: check-interface test-interface

# A Tcl script of one's own in the level's settings, for looking into a stage's database.
run-script:
	@test -n "$(SCRIPT)" || { echo "run-script: give SCRIPT=file.tcl"; exit 1; }
	$(OR_TCL) $(SCRIPT)
.PHONY: run-script

# LANDING CHECKS
ci:
	bash scripts/ci.sh
.PHONY: ci

clean-level:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.v $(BUILD)/*.stamp $(BUILD)/*.settings $(BUILD)/logs $(BUILD)/reports $(VIEWS)
