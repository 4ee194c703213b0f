# Procedures of the timing ECO's two sessions (flow/stages/eco.tcl edits, flow/stages/eco_route.tcl routes)

# Extraction changes the database's wires (it drops the router's patches, and the detailed router then meets
# wires it cannot read), so a session extracts only after its database is written.
proc extract {tag corners} {
    define_process_corner -ext_model_index 0 X
    foreach corner $corners {
        extract_parasitics -ext_model_file [extraction_rules $corner]
        write_spef $::build/${tag}_$corner.spef
    }
}

# Timing on a stage's parasitics, read on both sides of the constraints: a load set after the parasitics is
# timed wrongly until they are read again.
proc time_on {tag} {
    foreach corner $::session_corners {
        read_spef -corner $corner $::build/${tag}_$corner.spef
    }
    set ::clock_tree_built 1
    read_constraints func
    foreach corner $::session_corners {
        read_spef -corner $corner $::build/${tag}_$corner.spef
    }
}

proc slack_line {} {
    set line ""
    foreach corner $::session_corners {
        append line [format " %s setup %.3f (tns %.3f) hold %.3f (tns %.3f)" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    append line [format ", %d slew and %d capacitance violations" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
    return $line
}

proc worst {side} {
    return [tcl::mathfunc::min {*}[lmap corner $::session_corners {worst_slack -$side -corner $corner}]]
}

# Gates of nets that break an antenna rule, from the checker's report
proc antenna_gates {report} {
    set gates {}
    set file [open $report]
    set net ""
    set pins {}
    set violated 0
    foreach line [split "[read $file]\nNet: end" \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            if {$net ne "" && $violated} {
                lappend gates {*}$pins
            }
            set net $name
            set pins {}
            set violated 0
        } elseif {[regexp {^\s+Pin:\s+(\S+)/\S+\s} $line -> inst]} {
            lappend pins $inst
        } elseif {[string match "*VIOLATED*" $line]} {
            set violated 1
        }
    }
    close $file
    return [lsort -unique $gates]
}

# Gate pins (inst/pin) that break an antenna rule, from the checker's report
proc antenna_gate_pins {report} {
    set pins {}
    set file [open $report]
    set pin ""
    foreach line [split "[read $file]\nNet: end" \n] {
        if {[regexp {^\s+Pin:\s+(\S+)\s} $line -> name]} {
            set pin $name
        } elseif {[regexp {^Net:} $line]} {
            set pin ""
        } elseif {$pin ne "" && [string match "*VIOLATED*" $line]} {
            lappend pins $pin
        }
    }
    close $file
    return [lsort -unique $pins]
}

# Router markers in a detailed route report
proc router_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $markers
}
