# The worst path through the copy interval ECO's gates on the ECO'd layout, on its extraction, in one mode
# (REPORT_MODE) at one corner (REPORT_CORNERS: setup at slow, hold at fast), one session each as sign-off
# times them. Every path through the change passes one of the hand-written gates (cells named *.eco_*), since
# the new flops feed and are fed by them alone. Writes $REPORT_DIR/8_eco_new_logic_MODE_CORNER.rpt and
# prints one line.
source flow/setup.tcl
read_db $build/8_eco.odb
source_parasitics
set ::clock_tree_built 1
set mode $::env(REPORT_MODE)
set corner [lindex $corners 0]
set check [dict get {slow max fast min} $corner]
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $build/8_eco.spef

set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *.eco_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] }
    }
}
if {![llength $pins]} {
    puts "new logic: FAIL no ECO gate in $build/8_eco.odb"
    exit 1
}
report_checks -through $pins -path_delay $check -corner $corner -format full_clock_expanded -digits 1 \
    > $::env(REPORT_DIR)/8_eco_new_logic_${mode}_$corner.rpt
set path [lindex [find_timing_paths -through $pins -path_delay $check -corner $corner -sort_by_slack] 0]
puts [format "new logic %s %s %s: slack %.1f ps, from %s to %s (%d gates of the change)" $mode $corner \
    [dict get {max setup min hold} $check] [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]] [llength $pins]]
