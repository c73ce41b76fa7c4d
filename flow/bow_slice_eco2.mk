# Release 1.5: the partition of release 1.4 with the training status fix of eco2 wired in metal alone from its
# spares. Synthesis of the patched copy takes release 1.4's settings, and the layout starts from release 1.4's
# final database.
include flow/bow_slice_spares.mk
METAL_ECO_START := build/bow_slice_spares/6_final.odb
# Its placement is release 1.4's, which the fix keeps.
MEASURE_PLACE_DB := build/bow_slice_spares/4_place.odb
