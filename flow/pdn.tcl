# ==============================================================================
# pdn.tcl    power grid of miastko_ilb
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The parent reaches the block's M7 straps at points 24 um apart. M7 carries
# the current north-south and M6 east-west between those points, so both are
# at the widest strap the layers allow; the 0.12 um M5 straps only join M6 to
# the rails.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 array puts cuts 34 nm apart, under the 45 nm that the rules ask.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Each macro's supply pins are M4 bars across its width. M5 straps every
# 1.08 um take a bar's current within half a micron of where it enters,
# instead of the two core straps that cross an 8.36 um macro. The grid's halo
# is zero north and south, where the rows keep theirs. A halo there cuts the
# straps of the other macro in each abutting pair short of the shared edge,
# and above a count macro it stops the core straps 0.24 um short of the first
# row's rail, which then has no via up.
set halo [list $::env(MACRO_ROWS_HALO_X) 0 $::env(MACRO_ROWS_HALO_X) 0]
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY} -halo $halo

add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
