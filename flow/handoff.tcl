# HAND-OFF VIEWS
# Procedures shared by the hand-off steps of mk/views.mk. Every view comes from the final routed database
# ($FLOW_DIR/8_eco.odb) and its extraction ($FLOW_DIR/final/TOP.spef). Each timing session loads one corner
# only: with several corners loaded, a view of the fast corner took slow delays.
set kit $::env(KIT)
set top $::env(TOP)
set build $::env(FLOW_DIR)
set views $::env(VIEWS_DIR)
set work $views/work
set macros {fakeram_256x64 fakeram7_64x256 fakeram7_256x32}
set_thread_count $::env(THREADS)
file mkdir $work

# CORNERS
# The kit's process corners as the views name them. The extraction rules hold one model, so one SPEF serves
# all three.
set process_of_corner {ss SS tt TT ff FF}

proc handoff_corner {} {
    global process_of_corner
    set corner $::env(VIEW_CORNER)
    if {![dict exists $process_of_corner $corner]} {
        error "handoff: VIEW_CORNER is '$corner'; it must be one of [dict keys $process_of_corner]"
    }
    return $corner
}

# Liberty of one corner: the LVT and SLVT cells of the flow (setup.tcl) and the memories' typical views
proc read_corner_libraries {corner} {
    global kit macros process_of_corner
    set process [dict get $process_of_corner $corner]
    set lib_dir $kit/lib/NLDM
    set cell_groups {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                     OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
    foreach vt {L SL} {
        foreach group $cell_groups {
            read_liberty $lib_dir/asap7sc7p5t_[format $group ${vt}VT $process]
        }
    }
    # The memories have one typical view, which stands in at every corner.
    foreach macro $macros {
        read_liberty $lib_dir/$macro.lib
    }
}

# The final database with its extraction, at one corner
proc load_final_layout {corner} {
    global build top
    read_corner_libraries $corner
    read_db $build/8_eco.odb
    read_spef $build/final/$top.spef
}

# Constraints after the tree: the budgets count from the built tree's mean clock arrival.
proc read_routed_sdc {path} {
    set ::clock_tree_built 1
    read_sdc $path
    set_propagated_clock [all_clocks]
}
