source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set def_file [setting_from_env XRC_CHECK_DEF $build_dir/place/$design_name.def]
set netlist_out [setting_from_env XRC_SCAN_NETLIST $build_dir/checks/scan/$design_name.v]

kit_copies
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_copy_dir/$master.lef
}
if {![file readable $def_file]} {
    puts "scan_netlist: no layout at $def_file"
    exit 1
}
read_def $def_file

file mkdir [file dirname $netlist_out]
write_verilog $netlist_out
puts "scan_netlist: [file tail $def_file] written as $netlist_out"
