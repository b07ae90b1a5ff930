# Placed layout with a flop moved to the end of its scan chain

# Usage: openroad -exit tests/scan/end_chain_on_stage.tcl with BAD_INPUT_DEF set
# to the placed DEF, BAD_OUTPUT_DEF to the copy to write and BAD_LAST_FLOP to
# the flop's name without the DEF's backslashes
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/settings.tcl
set wanted $::env(BAD_LAST_FLOP)

# Read the placed design
puts "end_chain_on_stage: reading $::env(BAD_INPUT_DEF)"
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(BAD_INPUT_DEF)
set block [ord::get_db_block]

proc is_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL"}]
}

proc is_repeater {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && ![is_flop $inst]}]
}

# Follow a net through repeaters to its one scan load, a flop's SCD pin or a scan_out port
proc next_scan_load {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $iterm]
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "end_chain_on_stage: [$net getName] reaches [llength $found] scan loads, not one"
    }
    return [lindex $found 0]
}

# Find the flop
set moved ""
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $wanted} {
        set moved $inst
    }
}
if {$moved eq "" || ![is_flop $moved]} {
    error "end_chain_on_stage: no scan flop $wanted"
}

# Find its successor and the end of its chain
lassign [next_scan_load [[$moved findITerm Q] getNet]] kind successor
if {$kind eq "port"} {
    error "end_chain_on_stage: $wanted already ends chain [$successor getName]"
}
set load [list $kind $successor]
while {[lindex $load 0] eq "flop"} {
    set last [[lindex $load 1] getInst]
    set load [next_scan_load [[$last findITerm Q] getNet]]
}
set port [lindex $load 1]
set successor_name [string map {\\ {}} [[$successor getInst] getName]]
set last_name [string map {\\ {}} [$last getName]]
puts "end_chain_on_stage: $wanted is followed by $successor_name, and $last_name ends the chain at [$port getName]"

# Close the gap, then put the flop between the old last flop and the port
set moved_input [$moved findITerm SCD]
set gap_net [$moved_input getNet]
set successor_net [$successor getNet]
set port_net [$port getNet]
$successor disconnect
$successor connect $gap_net
$port disconnect
$port connect $successor_net
$moved_input disconnect
$moved_input connect $port_net
puts "end_chain_on_stage: [$port getName] now follows $wanted"

write_def $::env(BAD_OUTPUT_DEF)
puts "end_chain_on_stage: wrote $::env(BAD_OUTPUT_DEF)"
