# ASAP7 VIEWS
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir [expr {[info exists ::env(KIT_LIB_DIR)] ? $::env(KIT_LIB_DIR) : "$kit_dir/lib/NLDM"}]

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set tap_distance 25.0
set row_height 0.27

# Vt tag of each flavour in file and cell names
array set vt_tag {LVT L RVT R SLVT SL}

proc kit_cell_lef {vt} {
    global kit_dir vt_tag
    return $kit_dir/lef/asap7sc7p5t_28_$vt_tag($vt)_1x_220121a.lef
}

# Liberty of one flavour at one corner (SS, TT or FF)
proc kit_liberty {vt corner} {
    global kit_lib_dir
    set files {}
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set base asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
        if {[file exists $kit_lib_dir/$base]} {
            lappend files $kit_lib_dir/$base
        } else {
            lappend files $kit_lib_dir/$base.gz
        }
    }
    return $files
}

proc kit_macro_lef {name} {
    global kit_dir
    return $kit_dir/lef/$name.lef
}

proc kit_macro_liberty {name} {
    global kit_dir
    return $kit_dir/lib/NLDM/$name.lib
}

# Cells the tools may not pick: the platform's congestion list, scan and clock-gate
# cells (placed by hand), and DFFHQx4, which has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
