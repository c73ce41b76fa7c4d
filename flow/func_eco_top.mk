# LEVEL KEPT AROUND AN ECO'D PARTITION
# The top keeps its released routed database, because the partition's ECO changes neither its pins nor its
# abstract, and the top's own synthesis of the patched copy must equal the released one. Fill, final, views and
# hand-off then run as for the release, with the ECO'd partition's timing views and GDS. The database holds the
# partition's master, so an abstract that differs stops the stage.
ifneq ($(FUNC_ECO_KEEP),)
FUNC_ECO_KEEP_FILES = $(FUNC_ECO_KEEP) $(FUNC_ECO_KEEP_SYNTH) $(BUILD)/1_synth.v $(FUNC_ECO_RELEASE_LEF) $(PARTITION_LEF)
$(eval $(call stamp_rule,6_3_eco,$(BUILD)/1_synth.v $(FUNC_ECO_KEEP),FUNC_ECO_,$(FUNC_ECO_KEEP_FILES)))

$(BUILD)/6_3_eco.odb: $(BUILD)/6_3_eco.stamp
	@cmp -s $(FUNC_ECO_KEEP_SYNTH) $(BUILD)/1_synth.v \
	  || { echo "6_3_eco: $(BUILD)/1_synth.v differs from the released $(FUNC_ECO_KEEP_SYNTH)"; exit 1; }
	@cmp -s $(FUNC_ECO_RELEASE_LEF) $(PARTITION_LEF) \
	  || { echo "6_3_eco: $(PARTITION_LEF) differs from the released $(FUNC_ECO_RELEASE_LEF)"; exit 1; }
	cp $(FUNC_ECO_KEEP) $@
endif

# LEVEL KEPT WITH ECO ROUNDS
# A top kept around a partition that was laid out again takes its released routed database, before fill, as its
# routed stage (KEEP_ROUTED), with its own synthesis compared as above. The new abstract must have the released
# pins and outline, and its obstructions, which follow the partition's own layout, must lie inside the released
# ones, which the database keeps in its master, so that every wire of the kept routing stays clear of the
# partition. The ECO rounds then repair and trim it with the new partition's timing views.
ifneq ($(KEEP_ROUTED),)
KEEP_ROUTED_FILES = $(KEEP_ROUTED) $(KEEP_ROUTED_SYNTH) $(BUILD)/1_synth.v $(KEEP_ROUTED_LEF) $(PARTITION_LEF) \
  scripts/compare_lef.py
$(eval $(call stamp_rule,6_2_route,$(BUILD)/1_synth.v $(KEEP_ROUTED),KEEP_ROUTED,$(KEEP_ROUTED_FILES)))

$(BUILD)/6_2_route.odb: $(BUILD)/6_2_route.stamp
	@cmp -s $(KEEP_ROUTED_SYNTH) $(BUILD)/1_synth.v \
	  || { echo "6_2_route: $(BUILD)/1_synth.v differs from the released $(KEEP_ROUTED_SYNTH)"; exit 1; }
	$(PYTHON) scripts/compare_lef.py kept $(KEEP_ROUTED_LEF) $(PARTITION_LEF) > $(REPORTS)/kept_abstract.txt \
	  || { cat $(REPORTS)/kept_abstract.txt; echo "6_2_route: $(PARTITION_LEF) cannot stand in for $(KEEP_ROUTED_LEF)"; exit 1; }
	@cat $(REPORTS)/kept_abstract.txt
	cp $(KEEP_ROUTED) $@
endif
