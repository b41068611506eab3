source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set def_file [setting_from_env XRC_CHECK_DEF $build_dir/route/$design_name.def]
set netlist_out [setting_from_env XRC_EQUIV_NETLIST $build_dir/equiv_layout/$design_name.v]
set outputs_off [setting_from_env XRC_OUTPUTS_OFF {}]

kit_copies
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_copy_dir/$master.lef
}
if {![file readable $def_file]} {
    puts "equiv_netlist: no layout at $def_file"
    exit 1
}
read_def $def_file

# outputs taken off stay as nets inside the block
set block [ord::get_db_block]
foreach port $outputs_off {
    set bterms [lmap bterm [$block getBTerms] {
        expr {[regsub {\[[0-9]+\]$} [$bterm getName] ""] eq $port ? $bterm : [continue]}
    }]
    if {[llength $bterms] == 0} {
        puts "equiv_netlist: the layout has no port $port"
        exit 1
    }
    foreach bterm $bterms {
        if {[$bterm getIoType] ne "OUTPUT"} {
            puts "equiv_netlist: [$bterm getName] is not an output"
            exit 1
        }
        odb::dbBTerm_destroy $bterm
    }
    puts "equiv_netlist: $port taken off, [llength $bterms] bits"
}

file mkdir [file dirname $netlist_out]
write_verilog $netlist_out
puts "equiv_netlist: [file tail $def_file] written as $netlist_out"
