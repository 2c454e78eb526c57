# BAD MODELS FOR THE LIBERTY CHECK
# Writes two models that scripts/check_liberty.tcl must refuse, into CHECK_DIR:
#   ff_mixed.lib   the FF model written in a session with SS and FF loaded, as a flow with both corners
#                  would write it;
#   ss_scaled.lib  a copy of the SS model (CHECK_LIB) whose fwd_valid delays are 3% shorter.
source flow/handoff.tcl
set dir $::env(CHECK_DIR)
file mkdir $dir

# Two corners in one session
define_corners ss ff
foreach corner {ss ff} {
    set process [dict get $process_of_corner $corner]
    set lib_dir $kit/lib/NLDM
    foreach vt {L SL} {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group ${vt}VT $process]
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}
read_db $build/8_eco.odb
foreach corner {ss ff} {
    read_spef -corner $corner $build/final/$top.spef
}
set view_corner ff
read_sdc $work/view_func.sdc
write_timing_model -corner ff -library_name ${top}_ff -cell_name $top $dir/ff_mixed.lib

# A copy with one output's delays 3% short
set in [open $::env(CHECK_LIB)]
set lines [split [read $in] \n]
close $in
set out [open $dir/ss_scaled.lib w]
set inside 0
set scaled 0
foreach line $lines {
    if {[string match {*pin("fwd_valid")*} $line]} { set inside 1 }
    if {$inside && [regexp {^\s*pin\("} $line] && ![string match {*fwd_valid*} $line]} { set inside 0 }
    if {$inside && [regexp {^(\s*(?:values\()?")([-0-9.,]+)(".*)$} $line -> head numbers tail]} {
        set line $head[join [lmap value [split $numbers ,] {format %.2f [expr {$value * 0.97}]}] ,]$tail
        incr scaled
    }
    puts $out $line
}
close $out
if {!$scaled} { error "check_liberty_faults: no fwd_valid table in $::env(CHECK_LIB)" }
puts "check_liberty_faults: wrote $dir/ff_mixed.lib and $dir/ss_scaled.lib ($scaled rows scaled)"
