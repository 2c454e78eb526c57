source flow/setup.tcl

# Every timing end's worst slack on the final layout's extracted parasitics, in one mode at one corner, for
# scripts/signoff_gap.py. REPORT_STAGE names the stage, REPORT_MODE the mode (func or shift) and
# REPORT_CORNERS the one corner (make runs one session a corner, so that no clock's latency mixes two).
# Writes REPORT_DIR/<stage>_<mode>_<corner>_slacks.tsv: "max" or "min", the slack in ns, the end's name.
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
if {[llength $corners] != 1} { error "endpoint_slacks: one corner a session, not $corners" }
set corner [lindex $corners 0]
read_db $build/$stage.odb
source_parasitics
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $build/$stage.spef

set out [open $::env(REPORT_DIR)/${stage}_${mode}_${corner}_slacks.tsv w]
foreach side {max min} {
    set count 0
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$path is_unconstrained]} continue
        puts $out [format "%s\t%.6f\t%s" $side [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
        incr count
    }
    puts "endpoint_slacks: $stage $mode $corner $side: $count ends"
}
close $out
