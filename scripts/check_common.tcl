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

# LIBRARIES
# Cells of one corner and the memories' typical view, so that no session mixes two corners.
proc load_libraries {corner} {
    set platform_dir $::platform_dir
    read_lef $::tech_lef
    foreach vt $::vt_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach memory $::memory_masters {
        read_lef $platform_dir/lef/$memory.lef
    }
    foreach vt $::vt_flavours {
        set tag [dict get {R RVT L LVT SL SLVT} $vt]
        foreach group {AO OA SIMPLE} {
            read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_211120.lib.gz
        }
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    }
    foreach memory $::memory_masters {
        read_liberty $platform_dir/lib/NLDM/$memory.lib
    }
}
