source [file join [file dirname [info script]] settings.tcl]

set folder $::env(XRC_EXTRACT_DIR)
set corner $::env(XRC_EXTRACT_CORNER)

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_copy_dir/$master.lef
}
read_def $folder/$design_name.def

# the technology LEF has no cut resistance
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
}

if {[info exists ::env(XRC_EXTRACT_RULES)]} {
    set rules $::env(XRC_EXTRACT_RULES)
} else {
    set rules [dict get $extraction_rules $corner]
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef [setting_from_env XRC_EXTRACT_SPEF $folder/${design_name}_$corner.spef]
