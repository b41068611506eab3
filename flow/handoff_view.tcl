source [file join [file dirname [info script]] settings.tcl]

# one mode and one corner in each session, since with several corners loaded a view takes
# clock-to-output delays of the slow corner
regexp {^([a-z]+)_(.+)$} $::env(XRC_VIEW) - mode corner
set corners [dict filter $corners key $corner]
set source_dir [setting_from_env XRC_HANDOFF_SOURCE $build_dir/finish]
set handoff_dir [setting_from_env XRC_HANDOFF_DIR $build_dir/handoff]
set work_dir [setting_from_env XRC_HANDOFF_WORK $build_dir/handoff_work]

read_kit
read_db $source_dir/$design_name.odb
set_thread_count $thread_count
set view_name ${design_name}_${mode}_$corner
set view_spef $source_dir/${design_name}_$corner.spef

# the constraints set global variables of their own
read_sdc $work_dir/view_${design_name}_$mode.sdc
source $platform_dir/setRC.tcl
read_spef $view_spef
write_timing_model -library_name $view_name $handoff_dir/$view_name.lib
