# Shared steps of the layout stages

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

proc read_libraries {} {
    foreach lib $::lib_files {
        read_liberty $lib
    }
}

proc load_stage {stage} {
    read_db $::build_dir/$stage.odb
    read_libraries
}

proc read_constraints {} {
    source $::rc_file
    read_sdc $::sdc_file
}

proc run_hook {stage} {
    if {$::hook_dir eq ""} {
        return
    }
    set hook [file join $::hook_dir $stage.tcl]
    if {[file exists $hook]} {
        puts "hook: $hook"
        source $hook
    }
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
    puts "saved $::build_dir/$stage.odb and .def"
}

proc microns {dbu} {
    return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc connect_supplies {} {
    add_global_connection -net $::power_net -pin_pattern {^VDD$} -power
    add_global_connection -net $::ground_net -pin_pattern {^VSS$} -ground
    add_global_connection -net $::power_net -pin_pattern {^VDD!$}
    add_global_connection -net $::power_net -pin_pattern {^VDDARRAY!$}
    add_global_connection -net $::ground_net -pin_pattern {^VSS!$}
    global_connect
}

proc report_line {file text} {
    puts $text
    puts $file $text
}
