# Each via's resistance from the technology LEF, for extraction
#
# The platform's RC settings, sourced by every stage for its estimates, set
# the cut layers to a tenth of the technology LEF's resistance (2 ohms a cut
# on Via1 to Via4, where the LEF gives 20), and the database keeps what was
# set last. Sign-off's extraction takes the LEF's values. Extracted with the
# platform's, the clock tree reached the view check's reference register
# 46 ps early at the fast corner, and the fast timing model asked too little
# hold at the inputs (run V1 in the records). Call this after the last 'source $rc_file' and before
# extract_parasitics.

# Cut layer name -> ohms a cut, from the LAYER blocks of a technology LEF
proc lef_cut_resistances {lef} {
    set found {}
    set layer ""
    set cut 0
    set source [open $lef]
    foreach line [split [read $source] "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set found $layer $ohms
        } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
            set layer ""
            set cut 0
        }
    }
    close $source
    return $found
}

# Set every cut layer of the loaded database to its LEF resistance
proc use_lef_cut_resistance {lef who} {
    set cuts [lef_cut_resistances $lef]
    if {[dict size $cuts] == 0} {
        error "$who: no cut layer resistance in $lef"
    }
    dict for {layer ohms} $cuts {
        set cut_layer [[ord::get_db_tech] findLayer $layer]
        if {$cut_layer eq "NULL" || $cut_layer eq ""} {
            error "$who: cut layer $layer of $lef is not in the database"
        }
        puts "$who: $layer [$cut_layer getResistance] -> $ohms ohms a cut"
        $cut_layer setResistance $ohms
    }
}
