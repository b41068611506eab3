source [file join [file dirname [info script]] settings.tcl]

set stage [setting_from_env XRC_PICTURE_STAGE place]
set picture_file [setting_from_env XRC_PICTURE $build_dir/$stage/$design_name.png]

kit_copies
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_copy_dir/$master.lef
}
read_def $build_dir/$stage/$design_name.def

save_image -width [setting_from_env XRC_PICTURE_WIDTH 1600] \
    -display_option {Layers/li1 false} \
    -display_option {Layers/met1 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $picture_file
