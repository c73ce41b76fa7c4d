# SCAN SHIFT, FOUR-STATE RESET AND FLAT TIMING
# The levels' databases are read from SIMS_BUILD at SIMS_STAGE. The simulations take netlists written out of
# them, and flat timing the flow's final netlists and SPEF, or at an earlier stage the written netlists with
# parasitics estimated from placement.
# A functional ECO (FUNC_ECO) or another outline of the top (TOP_OUTLINE) is simulated from a folder that links
# each level's build under the level's name.
SIMS_PARTITION = bow_slice$(if $(REVISION),_$(REVISION),$(if $(METAL_ECO),_$(METAL_ECO),$(if $(SPARES),_spares,$(if $(FUNC_ECO),_$(FUNC_ECO)))))
SIMS_TOP = pisgah_bow$(if $(REVISION),_$(REVISION),$(if $(METAL_ECO),_$(METAL_ECO),$(if $(SPARES),_spares,$(if $(TOP_OUTLINE),_$(TOP_OUTLINE),$(if \
  $(FUNC_ECO),_$(FUNC_ECO))))))
SIMS_SET = $(if $(REVISION),$(REVISION),$(if $(METAL_ECO),$(METAL_ECO),$(if $(SPARES),spares,$(subst $(eval) ,-,$(strip $(FUNC_ECO) $(TOP_OUTLINE))))))
SIMS_OUT ?= build/$(if $(SIMS_SET),$(SIMS_SET)/)sims
SIMS_BUILD ?= build$(if $(SIMS_SET),/$(SIMS_SET)/levels)
ifneq ($(SIMS_SET),)
$(shell mkdir -p build/$(SIMS_SET)/levels && ln -sfn ../../$(SIMS_PARTITION) build/$(SIMS_SET)/levels/bow_slice \
  && ln -sfn ../../$(SIMS_TOP) build/$(SIMS_SET)/levels/pisgah_bow)
endif
SIMS_STAGE ?= 6_final
SIMS_TIMEOUT ?= 3600
SIMS_JOBS ?= 1

# CELL AND MACRO MODELS
# Every flavour, because repair may place SLVT cells.
SIMS_LIBS := $(foreach vt,RVT LVT SLVT,$(wildcard $(KIT_LIB_SOURCE)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
SIMS_LEFS := $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SIMS_MODELS := $(SIMS_OUT)/kit_models.v
SIMS_MACRO_LIBS := $(KIT_LIB_SOURCE)/fakeregfile_64x64.lib $(KIT_LIB_SOURCE)/fakeregfile_128x64.lib
SIMS_MACRO_MODELS := sim/fakeregfile_64x64.sv sim/fakeregfile_128x64.sv

$(SIMS_MODELS): scripts/kit_models.py $(SIMS_LIBS) $(SIMS_LEFS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/kit_models.py --out $@ --lib $(SIMS_LIBS) --lef $(SIMS_LEFS)

sims-models: $(SIMS_MODELS)

# NETLISTS
sims_netlist = $(SIMS_OUT)/netlists/$(1)/$(SIMS_STAGE).v

# The databases are read, never made from here, so that no simulation starts a flow run. A netlist is written
# again whenever its database is newer.
$(SIMS_OUT)/netlists/%.v: FORCE
	@test -f $(SIMS_BUILD)/$*.odb || { echo "$(SIMS_BUILD)/$*.odb is missing"; exit 1; }
	@mkdir -p $(@D)
	if [[ ! -f $@ || $(SIMS_BUILD)/$*.odb -nt $@ || scripts/write_netlist.tcl -nt $@ ]]; then \
	  NETLIST_DB=$(SIMS_BUILD)/$*.odb NETLIST_OUT=$@ $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/write_netlist.tcl; \
	fi

# SCAN SHIFT
# The top runs with the partitions as their own netlists.
scan-shift: scan-shift-bow_slice scan-shift-pisgah_bow

scan-shift-bow_slice: $(SIMS_MODELS) $(call sims_netlist,bow_slice)
	scripts/scan_shift.sh bow_slice $(SIMS_OUT)/scan_shift/bow_slice $(call sims_netlist,bow_slice)

scan-shift-pisgah_bow: $(SIMS_MODELS) $(call sims_netlist,pisgah_bow) $(call sims_netlist,bow_slice)
	scripts/scan_shift.sh pisgah_bow $(SIMS_OUT)/scan_shift/pisgah_bow \
	  $(call sims_netlist,pisgah_bow) $(call sims_netlist,bow_slice)

# FOUR-STATE RESET
SIMS_RTL_bow_slice = $(shell $(PYTHON) flow/py/design_json.py files designs/$(SIMS_PARTITION).json)
SIMS_RTL_pisgah_bow = $(shell $(PYTHON) flow/py/design_json.py files designs/$(SIMS_TOP).json) \
  $(SIMS_MACRO_MODELS)
SIMS_SYNTH_bow_slice = $(SIMS_BUILD)/bow_slice/1_synth.v
SIMS_SYNTH_pisgah_bow = $(SIMS_BUILD)/pisgah_bow/1_synth.v $(SIMS_BUILD)/bow_slice/1_synth.v $(SIMS_MACRO_MODELS)

four-state: four-state-rtl-bow_slice four-state-rtl-pisgah_bow four-state-synth-bow_slice four-state-synth-pisgah_bow

four-state-rtl-%: $(SIMS_MODELS)
	scripts/four_state.sh $* $(SIMS_OUT)/four_state/rtl_$* $(SIMS_RTL_$*)

four-state-synth-%: $(SIMS_MODELS)
	scripts/four_state.sh $* $(SIMS_OUT)/four_state/synth_$* $(SIMS_SYNTH_$*)

# FLAT TIMING
# FLAT_PARASITICS=none times an earlier stage without parasitics. Clocks propagate from the tree stage on.
FLAT_PARASITICS ?= estimate
ifeq ($(SIMS_STAGE),6_final)
# One SPEF a corner where the flow writes them, else the one extraction serves both, since ASAP7 has one set
# of rules.
FLAT_FINAL_SPEF ?= $(if $(wildcard $(SIMS_BUILD)/*/6_final_SS.spef),6_final_{corner}.spef,6_final.spef)
FLAT_NETLISTS = $(SIMS_BUILD)/bow_slice/6_final.v $(SIMS_BUILD)/pisgah_bow/6_final.v
FLAT_SPEF = --top-spef $(SIMS_BUILD)/pisgah_bow/$(FLAT_FINAL_SPEF) \
  --partition-spef $(SIMS_BUILD)/bow_slice/$(FLAT_FINAL_SPEF) --propagated
else
FLAT_NETLISTS = $(call sims_netlist,bow_slice) $(call sims_netlist,pisgah_bow)
ifeq ($(FLAT_PARASITICS),estimate)
FLAT_SPEF_FILES = $(SIMS_OUT)/spef/bow_slice/$(SIMS_STAGE).spef $(SIMS_OUT)/spef/pisgah_bow/$(SIMS_STAGE).spef
FLAT_SPEF = --top-spef $(SIMS_OUT)/spef/pisgah_bow/$(SIMS_STAGE).spef \
  --partition-spef $(SIMS_OUT)/spef/bow_slice/$(SIMS_STAGE).spef
endif
ifneq ($(filter 5_% 6_%,$(SIMS_STAGE)),)
FLAT_SPEF += --propagated
endif
endif
# SLVT too, which repair may use and the flow's copies leave out.
flat_slvt = $(wildcard $(KIT_LIB_SOURCE)/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*)
FLAT_LIBS = --libs SS $(KIT_LIBS_SS) $(call flat_slvt,SS) $(SIMS_MACRO_LIBS) \
  --libs FF $(KIT_LIBS_FF) $(call flat_slvt,FF) $(SIMS_MACRO_LIBS)

# Placement parasitics of one level, from its own database. Both corners share them.
$(SIMS_OUT)/spef/%.spef: FORCE | $(KIT_LIBS_SS)
	@test -f $(SIMS_BUILD)/$*.odb || { echo "$(SIMS_BUILD)/$*.odb is missing"; exit 1; }
	@mkdir -p $(@D)
	if [[ ! -f $@ || $(SIMS_BUILD)/$*.odb -nt $@ || scripts/estimate_spef.tcl -nt $@ ]]; then \
	  SPEF_DB=$(SIMS_BUILD)/$*.odb SPEF_OUT=$@ SPEF_LIBS="$(KIT_LIBS_SS) $(SIMS_MACRO_LIBS) $(wildcard $(SIMS_BUILD)/bow_slice/views/bow_slice_SS.lib)" \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/estimate_spef.tcl; \
	fi

# Clock figures come from the func sessions once the trees are built, with the top's skew schedule.
FLAT_SKEW_SCHEDULE ?= $(firstword $(wildcard flow/$(SIMS_TOP).skew.csv) flow/pisgah_bow.skew.csv)

flat-timing: $(filter $(SIMS_OUT)/%,$(FLAT_NETLISTS)) $(FLAT_SPEF_FILES) $(KIT_LIBS_SS) $(KIT_LIBS_FF)
	$(PYTHON) scripts/flat_timing.py --netlists $(FLAT_NETLISTS) $(FLAT_SPEF) $(FLAT_LIBS) \
	  --clock-map func "clk_slc=clk_slc{index}" --clock-map shift "clk_test=clk_test_slc{index}" --skew-schedule $(FLAT_SKEW_SCHEDULE) \
	  --jobs $(SIMS_JOBS) --timeout $(SIMS_TIMEOUT) --out $(SIMS_OUT)/flat_timing/$(SIMS_STAGE)

# ALL OF THEM
sims: scan-shift four-state flat-timing

# BAD INPUTS
# Each script must fail on its case under tests/cases, with the message that names the fault. One scan case
# must pass instead: chain 0 gains an inversion at its port buffer and must still match.
SIMS_CASES := $(SIMS_OUT)/cases
test-sims: $(SIMS_MODELS) $(call sims_netlist,bow_slice) $(KIT_LIBS_SS)
	scripts/expect_failure.sh $(SIMS_CASES)/sim_scan_enable_tied.log "^chain +0: .* FAIL$$" \
	  env SCAN_CASE=tests/cases/sim_scan_enable_tied/case.sed \
	  scripts/scan_shift.sh bow_slice $(SIMS_CASES)/sim_scan_enable_tied $(call sims_netlist,bow_slice)
	scripts/expect_failure.sh $(SIMS_CASES)/sim_scan_broken_chain.log "SCAN CHAINS FAIL: chain 0 .* breaks after" \
	  env SCAN_CASE=tests/cases/sim_scan_broken_chain/case.sed \
	  scripts/scan_shift.sh bow_slice $(SIMS_CASES)/sim_scan_broken_chain $(call sims_netlist,bow_slice)
	env SCAN_CASE=tests/cases/sim_scan_inverted_end/case.sed scripts/scan_shift.sh bow_slice \
	  $(SIMS_CASES)/sim_scan_inverted_end $(call sims_netlist,bow_slice) > $(SIMS_CASES)/sim_scan_inverted_end.log 2>&1 \
	  || { echo "FAIL sim_scan_inverted_end: a chain with an odd inversion failed"; exit 1; }
	line=$$(grep -m1 -E "^chain +0: .* ok$$" $(SIMS_CASES)/sim_scan_inverted_end.log) \
	  && echo "PASS sim_scan_inverted_end: $$line"
	scripts/expect_failure.sh $(SIMS_CASES)/sim_four_state_unreset.log "^sts_error +unknown" \
	  env FOUR_STATE_REPLACE=rtl/slice/event_crossing.sv=tests/cases/sim_four_state_unreset/event_crossing.sv \
	  FOUR_STATE_SEEDS=1 scripts/four_state.sh bow_slice $(SIMS_CASES)/sim_four_state_unreset $(SIMS_RTL_bow_slice)
	scripts/expect_failure.sh $(SIMS_CASES)/sim_flat_negative.log "FLAT TIMING FAIL: func SS: negative setup slack" \
	  $(PYTHON) scripts/flat_timing.py --modes func --corners SS --libs SS $(KIT_LIBS_SS) \
	  --netlists tests/cases/sim_flat_negative/bow_slice.v tests/cases/sim_flat_negative/pisgah_bow.v \
	  --sdc "tests/cases/sim_flat_negative/pisgah_bow.{mode}.sdc" \
	  --partition-sdc "tests/cases/sim_flat_negative/bow_slice.{mode}.sdc" \
	  --clock-map func "clk_slc=clk_slc{index}" --out $(SIMS_CASES)/sim_flat_negative
	scripts/expect_failure.sh $(SIMS_CASES)/sim_flat_no_paths.log "FLAT TIMING FAIL: func SS: .* no path is timed" \
	  $(PYTHON) scripts/flat_timing.py --modes func --corners SS --libs SS $(KIT_LIBS_SS) \
	  --netlists tests/cases/sim_flat_negative/bow_slice.v tests/cases/sim_flat_negative/pisgah_bow.v \
	  --sdc "tests/cases/sim_flat_no_paths/pisgah_bow.{mode}.sdc" --partition-sdc "" \
	  --out $(SIMS_CASES)/sim_flat_no_paths
	scripts/expect_failure.sh $(SIMS_CASES)/sim_flat_unannotated.log \
	  "FLAT TIMING FAIL: func SS: 27 drivers with loads have no parasitics" \
	  $(PYTHON) scripts/flat_timing.py --modes func --corners SS --libs SS $(KIT_LIBS_SS) \
	  --netlists tests/cases/sim_flat_negative/bow_slice.v tests/cases/sim_flat_negative/pisgah_bow.v \
	  --top-spef tests/cases/sim_flat_unannotated/pisgah_bow.spef \
	  --partition-spef tests/cases/sim_flat_unannotated/bow_slice.spef \
	  --sdc "tests/cases/sim_flat_negative/pisgah_bow.{mode}.sdc" \
	  --partition-sdc "tests/cases/sim_flat_negative/bow_slice.{mode}.sdc" \
	  --clock-map func "clk_slc=clk_slc{index}" --out $(SIMS_CASES)/sim_flat_unannotated
	scripts/expect_failure.sh $(SIMS_CASES)/sim_flat_clock_skew.log \
	  "FLAT TIMING FAIL: func SS: clk_core skew .* beyond the schedule, .* \(at most 100\)" \
	  $(PYTHON) scripts/flat_timing.py --modes func --corners SS --libs SS $(KIT_LIBS_SS) --propagated \
	  --netlists tests/cases/sim_flat_clock_skew/bow_slice.v tests/cases/sim_flat_clock_skew/pisgah_bow.v \
	  --sdc "tests/cases/sim_flat_clock_skew/pisgah_bow.{mode}.sdc" --partition-sdc "" \
	  --skew-schedule tests/cases/sim_flat_clock_skew/skew.csv --out $(SIMS_CASES)/sim_flat_clock_skew
	scripts/expect_failure.sh $(SIMS_CASES)/sim_flat_core_insertion.log \
	  "FLAT TIMING FAIL: func SS: clk_core insertion .* at partition register .* \(at most 600\)" \
	  $(PYTHON) scripts/flat_timing.py --modes func --corners SS --libs SS $(KIT_LIBS_SS) --propagated \
	  --netlists tests/cases/sim_flat_core_insertion/bow_slice.v tests/cases/sim_flat_core_insertion/pisgah_bow.v \
	  --sdc "tests/cases/sim_flat_clock_skew/pisgah_bow.{mode}.sdc" --partition-sdc "" \
	  --out $(SIMS_CASES)/sim_flat_core_insertion
	scripts/expect_failure.sh $(SIMS_CASES)/sim_flat_slice_insertion.log \
	  "FLAT TIMING FAIL: func SS: clk_slc0 insertion .* at partition register .* \(at most 350\)" \
	  $(PYTHON) scripts/flat_timing.py --modes func --corners SS --libs SS $(KIT_LIBS_SS) --propagated \
	  --netlists tests/cases/sim_flat_slice_insertion/bow_slice.v tests/cases/sim_flat_slice_insertion/pisgah_bow.v \
	  --sdc "tests/cases/sim_flat_clock_skew/pisgah_bow.{mode}.sdc" --partition-sdc "" \
	  --out $(SIMS_CASES)/sim_flat_slice_insertion
	scripts/expect_failure.sh $(SIMS_CASES)/sim_flat_clock_unreached.log \
	  "FLAT TIMING FAIL: func SS: clk_core reaches no register of u_slice0" \
	  $(PYTHON) scripts/flat_timing.py --modes func --corners SS --libs SS $(KIT_LIBS_SS) --propagated \
	  --netlists tests/cases/sim_flat_negative/bow_slice.v tests/cases/sim_flat_negative/pisgah_bow.v \
	  --sdc "tests/cases/sim_flat_clock_skew/pisgah_bow.{mode}.sdc" --partition-sdc "" \
	  --out $(SIMS_CASES)/sim_flat_clock_unreached
	scripts/expect_failure.sh $(SIMS_CASES)/sim_flat_schedule_unmatched.log \
	  "FLAT TIMING FAIL: func SS: the schedule group late_core matches no sink" \
	  $(PYTHON) scripts/flat_timing.py --modes func --corners SS --libs SS $(KIT_LIBS_SS) --propagated \
	  --netlists tests/cases/sim_flat_core_insertion/bow_slice.v tests/cases/sim_flat_slice_insertion/pisgah_bow.v \
	  --sdc "tests/cases/sim_flat_clock_skew/pisgah_bow.{mode}.sdc" --partition-sdc "" \
	  --skew-schedule tests/cases/sim_flat_schedule_unmatched/skew.csv --out $(SIMS_CASES)/sim_flat_schedule_unmatched
	@echo "12 passed, 0 failed"

.PHONY: sims sims-models scan-shift scan-shift-bow_slice scan-shift-pisgah_bow four-state flat-timing test-sims
