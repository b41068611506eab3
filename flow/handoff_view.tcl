source [file join [file dirname [info script]] handoff_settings.tcl]

# one mode and one corner in each session, since with several corners loaded a view takes
# clock-to-output delays of the slow corner
regexp {^([a-z]+)_(.+)$} $::env(XRC_VIEW) - mode corner
set corners [dict filter $handoff_corners key $corner]

read_kit
read_db $source_dir/$design_name.odb
time_inputs_one_by_one
set view_name ${design_name}_${mode}_$corner

# the constraints set global variables of their own
read_sdc $work_dir/view_${design_name}_$mode.sdc
source $platform_dir/setRC.tcl
read_spef $handoff_dir/${design_name}_$corner.spef
write_timing_model -library_name $view_name $handoff_dir/$view_name.lib
