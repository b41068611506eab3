source [file join [file dirname [info script]] settings.tcl]
source [setting_from_env XRC_HANDOFF_HOOKS $root_dir/tools/handoff_hooks.tcl]

set source_dir [setting_from_env XRC_HANDOFF_SOURCE $build_dir/finish]
set handoff_dir [setting_from_env XRC_HANDOFF_DIR $build_dir/handoff]
set work_dir [setting_from_env XRC_HANDOFF_WORK $build_dir/handoff_work]
set kit_copy_dir $work_dir/kit

# corners
# the layout stages time the slow and fast corners only, and the hand-off adds the typical one,
# whose parasitics it extracts itself with the kit's nominal rules
set typical_corner tt_025C_1v80
set handoff_corners [dict create \
    ss_100C_1v60 [dict get $corners ss_100C_1v60] \
    $typical_corner sky130_fd_sc_hd__$typical_corner.lib \
    ff_n40C_1v95 [dict get $corners ff_n40C_1v95]]
dict set extraction_rules $typical_corner \
    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
