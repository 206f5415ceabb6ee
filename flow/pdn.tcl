# Power grid

source [file join [file dirname [info script]] platform.tcl]
read_db $::env(INPUT_DB)

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M7 straps are the block's supply pins. The parent feeds them from M8
# straps that cross every 21.6 um, so M7 runs at half that pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts at 78 nm, because the default 34 nm array breaks the
# via spacing rule of the sign-off deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Memory grids
# The memories' supply pins are M4 bars, reached by the core's M5 straps.
define_pdn_grid -name memory -voltage_domains CORE -macro -default \
  -halo $::env(MACRO_HALO)

# Strap the memories densely on M5, because each memory draws its current
# through thin M4 bars and the core's 5.4 um strap pitch left the narrow
# register file with the worst drop of the block.
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

# Straps that straddle a memory edge miss its bars there and warn, though
# every bar is reached by the straps over the memory.
suppress_message PDN 110
pdngen

# Check the supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(OUTPUT_DB)
