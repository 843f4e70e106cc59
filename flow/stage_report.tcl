# ----------------------------------------------------------------------------
# stage_report.tcl : stage-balance timing report of the sample pipeline
# ----------------------------------------------------------------------------

# Stage balance: the worst path into every register of a pipeline stage, which
# the checking script groups by the stage number in the register's name. A
# register whose D is tied, behind buffers or inverters, has no path and is
# listed as constant.
proc write_stage_balance {report_path} {
    global clock_period setup_corner
    set block [ord::get_db_block]
    set stage_pattern {_s([0-9])(_reg)?((\[[0-9]+\])*)(\$[^.]*)?(_clone_[0-9]+)?$}
    set stage_pins {}
    set stage_kind {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set d_pin [$inst findITerm D]
        if {$d_pin eq "NULL" || ![regexp $stage_pattern [lindex [split $name .] end]]} {
            continue
        }
        set kind timed
        set net  [$d_pin getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[string match sg13g2_tie* $master]} {
                set kind constant
            }
            if {![regexp {^sg13g2_(buf|inv)_} $master]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        lappend stage_pins [get_pins "[$inst getName]/D"]
        lappend stage_kind $kind
    }
    set stage_report [open $report_path w]
    puts $stage_report "stage_balance period $clock_period corner $setup_corner endpoints [llength $stage_pins]"
    foreach pin $stage_pins kind $stage_kind {
        puts $stage_report "endpoint [get_full_name $pin] $kind"
    }
    close $stage_report
    if {[llength $stage_pins] > 0} {
        report_checks -path_delay max -scenes $setup_corner -to $stage_pins -endpoint_path_count 1 \
            -group_path_count [llength $stage_pins] -format full -digits 3 -no_line_splits >> $report_path
    }
}
