# ----------------------------------------------------------------------------
# power_grid.tcl  Rails, straps and the M8/M9 supply mesh
# ----------------------------------------------------------------------------
source flow/settings.tcl
open_stage [stage_db 2_4_keepout]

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
# M5 to M7 straps are kept sparse to leave signal tracks. The M8 and M9
# mesh is the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072  -pitch 10.8 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096  -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 9.200  -pitch 21.6 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 9.200  -pitch 21.6 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the cut spacing rules of V6 and V8, so their
# cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the macro, reached from the M5
# straps above them.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# The followpin rails take the extent of the rows as they stand when the grid
# is drawn. Rows closer than the halo to a macro are therefore cut here, ahead
# of the grid, and not only when the taps go in: drawn over whole rows, the M1
# and M2 rails ran through every SRAM (run 9: 44 shorts of M2 rails to the
# counter banks' obstructions in sign-off's routing check).
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

pdngen

save_stage 2_5_power_grid
