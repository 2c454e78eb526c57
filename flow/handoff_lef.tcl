source flow/handoff.tcl

# LEF ABSTRACT
# The final database's abstract, as write_abstract_lef gives it with each layer in use blocked over the whole
# block, then narrowed to what the chip may use:
# - signal pins as written: each a rectangle on M4 to M7 at the block's edge;
# - power pins only on M9, the straps the chip feeds; the rails and stacks below them lie under obstructions;
# - obstructions over the whole block on M1 to M7, the block's routing layers, and on its implant layers;
# - on M8 only the block's own shapes (the via stacks' landing pads under the straps), merged as
#   write_abstract_lef merges them by default, so that the chip's M8 stays off them;
# - nothing on M9 but the straps.
read_db $build/8_eco.odb
write_abstract_lef -bloat_occupied_layers $work/abstract_blocked.lef
write_abstract_lef $work/abstract_shapes.lef

set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set pad_layer M8
set supply_layer M9

# Rectangles of each layer in a LEF's OBS section: {layer {rect ...}}
proc obstruction_rects {path} {
    set in [open $path]
    set rects {}
    set inside 0
    set layer ""
    foreach line [split [read $in] \n] {
        set words [string map {; ""} [string trim $line]]
        if {[string trim $line] eq "OBS"} { set inside 1; continue }
        if {!$inside} continue
        if {[string trim $line] eq "END"} break
        if {[lindex $words 0] eq "LAYER"} { set layer [lindex $words 1] }
        if {[lindex $words 0] eq "RECT"} { dict lappend rects $layer [lrange $words 1 4] }
    }
    close $in
    return $rects
}

set pad_rects [obstruction_rects $work/abstract_shapes.lef]
if {![dict exists $pad_rects $pad_layer]} {
    error "handoff_lef: the abstract shows no $pad_layer shapes, though the grid's via stacks land there"
}
set pad_rects [dict get $pad_rects $pad_layer]

set in [open $work/abstract_blocked.lef]
set lines [split [read $in] \n]
close $in
set out [open $views/$top.lef w]
set pin ""
set use ""
set layer ""
set section ""
foreach line $lines {
    set words [string map {; ""} [string trim $line]]
    set first [lindex $words 0]
    if {[string match "# generated-by*" $line]} {
        puts $out $line
        puts $out "# Revelry-SCE abstract from the final layout (flow/handoff_lef.tcl): signal pins on M4 to M7 at the edges,"
        puts $out "# supply pins on the M9 straps, obstructions over M1 to M7 and on the M8 pads under the straps."
        continue
    }
    switch -- $first {
        PIN { set section pin; set pin [lindex $words 1]; set use "" }
        USE { if {$section eq "pin"} { set use [lindex $words 1] } }
        OBS { set section obs }
        END {
            if {$section eq "pin" && [lindex $words 1] eq $pin} { set section "" }
            if {$section eq "obs" && [llength $words] == 1} {
                # M8: the block's own shapes, then the end of the section
                puts $out "    LAYER $pad_layer ;"
                foreach rect $pad_rects { puts $out "     RECT  [join $rect { }] ;" }
                set section ""
            }
        }
        LAYER { set layer [lindex $words 1] }
    }
    # Supply pins keep only their M9 shapes.
    if {$section eq "pin" && $use in {POWER GROUND} && $first in {LAYER RECT} && $layer ne $supply_layer} continue
    # Obstructions: the whole block on the routing and implant layers; M8 as above; none on M9.
    if {$section eq "obs" && $first in {LAYER RECT} && $layer in [list $pad_layer $supply_layer]} continue
    puts $out $line
}
close $out
puts "handoff_lef: wrote $views/$top.lef with [llength $pad_rects] $pad_layer obstructions"
