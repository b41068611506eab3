source [file join [file dirname [info script]] settings.tcl]

set corner $::env(XRC_VIEW_CORNER)
set corners [dict filter $corners key $corner]
read_stage finish

# constraints without the port drivers, since the chip drives the block's pins itself and a
# driver would be counted into every arc of the view
set view_dir $build_dir/finish/view_constraints
file mkdir $view_dir
foreach file [glob [file dirname $sdc_file]/*.sdc] {
    set stream [open $file]
    set text [read $stream]
    close $stream
    regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text
    set stream [open $view_dir/[file tail $file] w]
    puts -nonewline $stream $text
    close $stream
}
set sdc_file $view_dir/[file tail $sdc_file]
set ::clock_tree_built 1
read_timing
read_spef $build_dir/finish/${design_name}_$corner.spef

write_timing_model -library_name ${design_name}_$corner -scene $corner $build_dir/finish/${design_name}_$corner.lib
