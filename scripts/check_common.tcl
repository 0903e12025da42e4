# RESULTS
set report [open $::env(CHECK_REPORT) w]
set failures {}
proc say {text} { puts $text; puts $::report $text }
proc fail {text} { lappend ::failures $text }
proc finish {check passed} {
    if {[llength $::failures] > 0} {
        say "FAIL $check: [join $::failures {; }]"
        close $::report
        exit 1
    }
    say "PASS $check: $passed"
    close $::report
}

# PARASITICS
# A routed layout is extracted, unless a SPEF is given. A placed one is estimated, and its figures are a
# preview. The kit has one set of extraction rules for all corners. Returns how the parasitics were had.
proc load_parasitics {spef_name} {
    set parasitics estimate
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        set parasitics spef
    } elseif {![info exists ::env(CHECK_PARASITICS)] || $::env(CHECK_PARASITICS) ne "estimate"} {
        foreach net [$::block getNets] {
            if {[$net getWire] ne "NULL"} { set parasitics extract; break }
        }
    }
    switch $parasitics {
        spef {
            read_spef $::env(CHECK_SPEF)
        }
        extract {
            file mkdir $::env(CHECK_OUT)
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
            write_spef $::env(CHECK_OUT)/$spef_name.spef
            read_spef $::env(CHECK_OUT)/$spef_name.spef
        }
        estimate {
            estimate_parasitics -placement
        }
    }
    return $parasitics
}
