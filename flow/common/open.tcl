source [file dirname [info script]]/platform.tcl

set level $::env(LEVEL)
set dir $root/[level_dir $level]
file mkdir $dir/reports

# Eight threads at most for one flow run on the shared machine (THREADS may lower it when runs go side by side);
# the count is pinned so that runs repeat exactly.
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

proc load_stage {odb {corners {slow fast}} {mode func}} {
    global level
    read_db $odb
    read_corners $level $corners
    read_sdc [sdc_file $level $mode]
    set_rc
}

proc block {} {
    return [ord::get_db_block]
}

proc insts_of {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc um {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

# Parasitics of a stage: estimated from placement up to the clock tree, from the global routes after global
# routing, and extracted with the platform's OpenRCX rules once the design is detail-routed.
proc parasitics {stage} {
    global platform_dir
    if {[regexp {^[345]_(place|place_gp|pdn|floorplan|cts)} $stage]} {
        estimate_parasitics -placement
    } elseif {[string match "5_1_*" $stage]} {
        estimate_parasitics -global_routing
    } else {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    }
}
