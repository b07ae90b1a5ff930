# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan
run_hook scan_swap
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
    error "scan swap: no port $scan_enable_port"
}
set enable_net [$enable_port getNet]

# Replace each flop by its scan twin, keeping name and nets
# The twin has two more pins, so dbInst::swapMaster refuses it and the
# instance is made anew. This must run before the power grid exists.
set swapped [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    dict incr swapped "$master_name -> [$twin getName]"
}
dict for {pair count} $swapped {
    puts [format "%6d  %s" $count $pair]
}

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain > 0} {
    error "scan swap: $plain flops without scan"
}

save_stage 2_scan_swap
