# ============================================================================
# pdn.tcl : power grid from the rails to the M9 straps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $flow_dir/2_floorplan.odb
read_kit
set_kit_parasitics

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Widths and pitches in um. They hold the static drop to about half of the 3%
# budget on the placed design. Each layer's VDD and VSS straps are spread
# evenly, so the spacing inside a pair is half the pitch less the width.
#
#   layer  width  pitch
#   M5     0.120   5.40
#   M6     0.288  10.80
#   M7     0.544  21.60
#   M8     1.600  21.60
#   M9     1.600  21.60

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.40  -spacing 2.580 -offset 1.350
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.80 -spacing 5.112 -offset 2.700
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 21.60 -spacing 10.256 -offset 5.400
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 21.60 -spacing 9.200 -offset 5.400
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 21.60 -spacing 9.200 -offset 5.400

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between the wide straps break the cut spacing of V6
# and V8, so their cut pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the whole macro. Denser M5 straps
# over each macro take them up to the M6 straps of the core grid.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram_256x128} -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram -layer M5 -width 0.120 -pitch 2.16 -spacing 0.960 -offset 1.080
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ----------------------------------------------------------------------------
# Build and database
# ----------------------------------------------------------------------------

pdngen

write_db $flow_dir/3_pdn.odb
