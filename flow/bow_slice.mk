# SYNTHESIS
SYNTH_CLOCK_PERIOD_PS := 888
SYNTH_ABC_DRIVER = BUFx2_ASAP7_75t_$(KIT_VT_TAG)
SYNTH_ABC_LOAD_FF := 3.9
SYNTH_BLACKBOXES :=
SYNTH_KEEP_UNITS := 1
# Trial sizes only: the partition is always built with its RTL defaults.
SYNTH_PARAMETERS :=
SYNTH_EXTRA_LIBS :=
SYNTH_EXTRA_FILES :=

# FLOORPLAN
# Outline 1:2 with the long edges west and east, sized from the scan-replaced cell area.
FLOORPLAN_UTILIZATION := 0.62
FLOORPLAN_ASPECT := 2.0
FLOORPLAN_CORE_MARGIN := 1.08
FLOORPLAN_WIDTH_STEP := 0.432
# The outline at RTL freeze (48.816 x 97.632 um), which the limits hold as the die-area goal. Later RTL
# changes fill the same outline, and the utilization check judges the result.
FLOORPLAN_DIE_WIDTH := 48.816
FLOORPLAN_PIN_LAYER := M4
FLOORPLAN_EXTRA_FILES :=
FLOW_EXTRA_LEFS :=

# SCAN
# Four chains on scan_in[3:0] and scan_out[3:0], each in one clock domain.
SCAN_IN := scan_in
SCAN_OUT := scan_out
SCAN_ENABLE := scan_en
SCAN_BITS := 0 1 2 3
# The clock of each chain, as the SDC times its scan ports.
SCAN_BIT_DOMAINS := 0=clk_core 1=clk_slc 2=clk_slc 3=clk_slc
SCAN_SYNC_FIRST := *.meta*
SCAN_CLOCK_PINS := CLK A A1
# The scan ports sit in the south-east corner: each chain takes a column of its domain's flops and runs out
# along its west half and back along its east half, so that it ends at the south edge near its scan output.
SCAN_ORDER := loop

# POWER GRID
PDN_PIN_LAYER := M6
PDN_STRAP_PITCH := 5.4

# ROUTING LAYERS
# The partition routes on M1 to M6, and signals start on M2 as the platform sets.
ROUTE_TOP_LAYER := M6

# PLACEMENT
PLACE_DENSITY := 0.72
PLACE_TIMING_DRIVEN := 1
PLACE_ROUTABILITY_DRIVEN := 1
PLACE_OCV_DERATE := 0.05
PLACE_TIE_SEPARATION := 0

# GDS
FLOW_EXTRA_GDS :=
FINAL_GDS_ALLOW_EMPTY :=

# CLOCK TREE
# The partition has no scheduled offsets.
CTS_SKEW_SCHEDULE :=

# THREADS
FLOW_THREADS ?= 8
