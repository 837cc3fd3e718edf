# Power grid: rails on M1 and M2, straps on M5 across the macros' M4 pins,
# then straps on M6 and M7 and a mesh on M8 and M9

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, with the block's supply pins on the M9 straps
# Every strap layer from M5 up carries straps, so that each via joins two
# adjacent layers only. Stacked vias from M5 straight to M8 left M6 pads
# wider than the deck's 640 nm and V7 cuts too near the ends of their M7
# pads (rules M6.W.2 and V7.M7.EN.1).
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 9.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 19.44 -offset 2.0
# The M9 straps run to the die's north and south edges, where the GPU's
# mesh joins them, since the abstract blocks M9 everywhere else.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 19.2 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's default via arrays break the V6 and V8 spacing rules between
# wide straps, so the cuts are spread to the pitches that the deck accepts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The macros' supply pins are M4 stripes, which the M5 straps above them
# join.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

require_supplies
