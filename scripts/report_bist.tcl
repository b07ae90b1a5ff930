# BIST drivers and SRAM clock branch of dpd

source [file join [file dirname [info script]] .. flow common.tcl]
set stage $::env(REPORT_STAGE)
set report_file $::env(REPORT_FILE)
puts "report_bist: $stage"
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set report [open $report_file w]
report_line $report "BIST drivers and SRAM clock branch, $stage"
report_line $report ""
set failures 0

proc check {passed text} {
    set text [string trimright $text]
    if {$passed} {
        report_line $::report "ok    $text"
    } else {
        report_line $::report "FAIL  $text"
        incr ::failures
    }
}

proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}]
}

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getIoType] eq $direction && [$iterm getSigType] ni {POWER GROUND CLOCK}} {
            lappend found $iterm
        }
    }
    return $found
}

proc is_repeater {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![is_register $inst] && [llength [signal_iterms $inst INPUT]] == 1
        && [llength [signal_iterms $inst OUTPUT]] == 1}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Distance from each place to the nearest of a set, as mean and maximum
proc nearest {places targets} {
    set distances [lmap place $places {tcl::mathfunc::min {*}[lmap target $targets {distance $place $target}]}]
    return [list [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
}

# Registers behind a pin, through repeaters and up to three levels of logic
proc registers_behind {net depth} {
    set source [driver $net]
    if {$source eq ""} {
        return {}
    }
    set inst [$source getInst]
    if {[is_register $inst]} {
        return [list $inst]
    }
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        return {}
    }
    set next [expr {[is_repeater $inst] ? $depth : $depth - 1}]
    if {$next < 0} {
        return {}
    }
    set found {}
    foreach input [signal_iterms $inst INPUT] {
        lappend found {*}[registers_behind [$input getNet] $next]
    }
    return [lsort -unique $found]
}

# Registers whose data input a net reaches through repeaters
proc registers_ahead {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[is_repeater $inst]} {
            lappend found {*}[registers_ahead [[lindex [signal_iterms $inst OUTPUT] 0] getNet]]
        }
    }
    return $found
}

# Combinational cells between two sets of registers
proc cone {starts stops} {
    set ahead [dict create]
    set queue {}
    foreach inst $starts {
        lappend queue {*}[lmap iterm [signal_iterms $inst OUTPUT] {$iterm getNet}]
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [is_register $inst] || [[$inst getMaster] isBlock]} {
                continue
            }
            if {![dict exists $ahead [$inst getName]]} {
                dict set ahead [$inst getName] $inst
                lappend queue {*}[lmap output [signal_iterms $inst OUTPUT] {$output getNet}]
            }
        }
    }
    set behind [dict create]
    set queue {}
    foreach inst $stops {
        lappend queue {*}[lmap iterm [signal_iterms $inst INPUT] {$iterm getNet}]
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set source [driver $net]
        if {$source eq ""} {
            continue
        }
        set inst [$source getInst]
        if {[is_register $inst] || [[$inst getMaster] isBlock] || [dict exists $behind [$inst getName]]} {
            continue
        }
        dict set behind [$inst getName] $inst
        lappend queue {*}[lmap input [signal_iterms $inst INPUT] {$input getNet}]
    }
    set cells {}
    dict for {name inst} $ahead {
        if {[dict exists $behind $name]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Follow the SRAM branch from its root buffer to its sinks
set branch_nets [dict create]
set branch_sinks {}
set root ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match sram_clock_root* [[$iterm getInst] getName]]} {
        set root [$iterm getInst]
    }
}
if {$root eq ""} {
    report_line $report "SRAM branch: no tree at this stage"
} else {
    set queue [list [[lindex [signal_iterms $root OUTPUT] 0] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        dict set branch_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                lappend queue [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
            } else {
                lappend branch_sinks $iterm
            }
        }
    }
    set foreign {}
    foreach iterm $branch_sinks {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $sram_cell || [[$iterm getMTerm] getName] ni $sram_clock_pins} {
            lappend foreign "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    check [expr {[llength $foreign] == 0}] "SRAM branch: [llength $branch_sinks] sinks behind [$root getName],\
        [llength $foreign] of them not SRAM clock pins [lrange $foreign 0 4]"
}

# Report each SRAM's capture and BIST registers
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $sram_cell ? $inst : [continue]}}]]
set bist_registers {}
set sram_rows {}
set off_branch {}
foreach sram $srams {
    # Find the SRAM's clock pins off the branch
    foreach name $sram_clock_pins {
        set net [[$sram findITerm $name] getNet]
        if {$net eq "NULL" || ![dict exists $branch_nets [$net getName]]} {
            lappend off_branch "[$sram getName]/$name"
        }
    }

    # Find the registers that capture B_DOUT
    set captures {}
    foreach iterm [$sram getITerms] {
        if {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend captures {*}[registers_ahead [$iterm getNet]]
        }
    }
    set captures [lsort -unique $captures]

    # Find the registers behind the driven BIST inputs, with the pins that each drives
    set pin_count 0
    set driven [dict create]
    foreach iterm [$sram getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match *_BIST_* $name] || $name in $sram_clock_pins || [$iterm getNet] eq "NULL"} {
            continue
        }
        set behind [registers_behind [$iterm getNet] 3]
        if {[llength $behind] > 0} {
            incr pin_count
        }
        foreach inst $behind {
            dict lappend driven [$inst getName] [iterm_centre $iterm]
        }
    }
    set registers [lmap name [dict keys $driven] {$block findInst $name}]
    lappend bist_registers {*}$registers
    dict set sram_rows [$sram getName] [list $pin_count $registers $captures $driven]
}

set undriven [lmap sram $srams {expr {[llength [lindex [dict get $sram_rows [$sram getName]] 1]] == 0 ? [$sram getName] : [continue]}}]
check [expr {[llength $undriven] == 0}] "BIST inputs: registers drive those of [expr {[llength $srams] - [llength $undriven]}]\
    of [llength $srams] SRAMs [lrange $undriven 0 3]"
if {$root ne ""} {
    check [expr {[llength $off_branch] == 0}] "SRAM branch: [expr {[llength $srams] * [llength $sram_clock_pins]}] SRAM clock pins\
        ($sram_clock_pins), [llength $off_branch] of them off it [lrange $off_branch 0 4]"
}

# Split the compare logic behind each SRAM's capture registers into the cells
# that serve that SRAM alone, its compare tree, and those that several SRAMs share
set own_registers [lmap inst [$block getInsts] {expr {[is_register $inst] && [string match $bist_register_pattern [$inst getName]] ? $inst : [continue]}}]
set served [dict create]
set compare_cells [dict create]
dict for {name row} $sram_rows {
    foreach inst [cone [lindex $row 2] $own_registers] {
        dict lappend served [$inst getName] $name
        dict set compare_cells [$inst getName] $inst
    }
}
set shared [lmap cell [dict keys $served] {expr {[llength [dict get $served $cell]] > 1 ? [dict get $compare_cells $cell] : [continue]}}]

# Measure each SRAM's BIST registers from the pins they drive, and its
# compare tree from the capture registers
report_line $report ""
report_line $report "Distances in um from each BIST register to the nearest pin that it drives, and from each"
report_line $report "cell of the SRAM's own compare tree to its nearest capture register, as mean and maximum"
report_line $report [format "%-28s %6s %6s %15s %6s %6s %15s" SRAM "BIST" "BIST" "registers" "capture" "tree" "tree cells"]
report_line $report [format "%-28s %6s %6s %7s %7s %6s %6s %7s %7s" "" pins regs mean max regs cells mean max]
dict for {name row} $sram_rows {
    lassign $row pin_count registers captures driven
    set capture_places [lmap inst $captures {centre $inst}]
    if {[llength $registers] == 0} {
        report_line $report [format "%-28s %6d %6d %15s %6d" $name 0 0 "none" [llength $captures]]
        continue
    }
    set register_distances [lmap inst $registers {tcl::mathfunc::min {*}[lmap pin [dict get $driven [$inst getName]] {distance [centre $inst] $pin}]}]
    set register_mean [expr {[tcl::mathop::+ {*}$register_distances] / [llength $register_distances]}]
    set register_max [tcl::mathfunc::max {*}$register_distances]
    set tree [lmap cell [dict keys $served] {expr {[dict get $served $cell] eq [list $name] ? [dict get $compare_cells $cell] : [continue]}}]
    if {[llength $tree] > 0 && [llength $captures] > 0} {
        lassign [nearest [lmap inst $tree {centre $inst}] $capture_places] tree_mean tree_max
        set tree_text [format "%6d %7.1f %7.1f" [llength $tree] $tree_mean $tree_max]
    } else {
        set tree_text [format "%6d %15s" 0 none]
    }
    report_line $report [format "%-28s %6d %6d %7.1f %7.1f %6d %s" $name $pin_count [llength $registers] \
        $register_mean $register_max [llength $captures] $tree_text]
}

# Report the failure logic that the SRAMs share, which belongs with the controller
if {[llength $shared] > 0} {
    lassign [mean_point [lmap inst $shared {centre $inst}]] x y
    report_line $report [format "shared failure logic: %d cells about (%.1f, %.1f) um" [llength $shared] $x $y]
}

# Report the controller's registers, which no SRAM's BIST inputs take directly
set controller {}
foreach inst $own_registers {
    if {$inst ni $bist_registers} {
        lappend controller $inst
    }
}
report_line $report ""
set core [$block getCoreArea]
report_line $report [format "self-test registers (%s): %d, %d of them BIST registers" $bist_register_pattern \
    [llength $own_registers] [llength [lmap inst $bist_registers {expr {$inst in $own_registers ? 1 : [continue]}}]]]
if {[llength $controller] > 0} {
    lassign [mean_point [lmap inst $controller {centre $inst}]] x y
    report_line $report [format "controller: %d registers about (%.1f, %.1f) um, core %.1f to %.1f by %.1f to %.1f um" \
        [llength $controller] $x $y [microns [$core xMin]] [microns [$core xMax]] [microns [$core yMin]] [microns [$core yMax]]]
}

# Check that no BIST register hangs on the SRAM branch
if {$root ne ""} {
    set early {}
    foreach inst $bist_registers {
        if {[dict exists $branch_nets [[[$inst findITerm CLK] getNet] getName]]} {
            lappend early [$inst getName]
        }
    }
    check [expr {[llength $early] == 0}] "clocks: [llength $bist_registers] BIST registers, [llength $early] of them on the SRAM branch [lrange $early 0 4]"
}

close $report
if {$failures > 0} {
    error "report_bist: $failures failures, see $report_file"
}
puts "report_bist: wrote $report_file"
