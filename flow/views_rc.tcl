# ----------------------------------------------------------------------------
# views_rc.tcl : nominal extraction of the finished layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build_dir/final.def

# Read afresh from the LEF, each via has its cut layer's resistance (20 ohms on Via1 to Via4), as in sign-off.
foreach layer {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    puts "views_rc: $layer [[[ord::get_db_tech] findLayer $layer] getResistance] ohms a cut"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/views_nominal.spef
