# Power grid of dpd

source [file join [file dirname [info script]] common.tcl]
load_stage 2_scan_swap
run_hook power_grid

# Connect cell and SRAM supply pins
connect_supplies
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Build rails and straps, the straps being the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# Cross the SRAM supply pins with straps joined to the block straps
define_pdn_grid -name sram -macro -cells $sram_cell -voltage_domains CORE
add_pdn_stripe -grid sram -layer $sram_strap_layer -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram -layers [list $sram_strap_layer $strap_layer]
pdngen

# Check both supplies
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -floorplanning
}

save_stage 3_power_grid
