# ----------------------------------------------------------------------------
# pdn.tcl  Supply grid with Metal5 and TopMetal1 straps
# ----------------------------------------------------------------------------
source flow/lib.tcl

open_stage scan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap sizes
# ----------------------------------------------------------------------------
# Static drop, taking 80 mW (six SRAM accesses of up to 48 pJ every cycle and
# the logic) as 67 mA at 1.2 V against 36 mV (3%):
#   Metal1 rail   0.135 ohm/sq / 0.44 um = 0.31 ohm/um, each VDD rail feeds 7.56 um
#                 of rows, 0.26 uA/um; fed every 75.6 um: I r L^2 / 8 = 0.06 mV.
#   rail to TopMetal1 via stack, about 10 ohm at 20 uA: 0.2 mV.
#   SRAM          5.6 mA per macro over about 5 VDD straps of Metal5 (2 um,
#                 0.05 ohm/um), drained every 75.6 um by TopMetal1: 0.1 mV.
# The drop is far below the limit at any sensible pitch. The TopMetal1 straps
# are the block's supply pins, so they are made 4 um wide for the chip's
# TopMetal2 via arrays, and the Metal5 straps are kept narrow to leave Metal5
# to signals. Every Metal5 strap sits between two rails so that the Metal1 to
# TopMetal1 stacks never land on it.
set half_row 1.89

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_core_width -pitch $strap_core_pitch \
    -spacing [expr {$strap_core_pitch / 2 - $strap_core_width}] \
    -offset $half_row
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# Metal5 straps cross the upright Metal4 pins VDD!, VDDARRAY! and VSS! of every
# macro, at a pitch that reaches both the periphery and the array supply.
define_pdn_grid -macro -name sram -cells $macro_masters -orient {R0 MX} \
    -voltage_domains CORE -grid_over_boundary -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $strap_macro_width -pitch $strap_macro_pitch \
    -spacing [expr {$strap_macro_pitch / 2 - $strap_macro_width}] -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage pdn
