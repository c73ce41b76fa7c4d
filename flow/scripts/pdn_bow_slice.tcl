# Rails on M1 and M2 under the rows, straps on M5 and M6, and the M6 straps are the supply pins
# that the top's M7 straps join.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)

# RAILS
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# STRAPS
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_STRAP_PITCH) -offset 0.513

# VIAS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
