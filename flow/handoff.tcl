source [file join [file dirname [info script]] handoff_settings.tcl]
file mkdir $handoff_dir $work_dir

read_kit
read_db $source_dir/$design_name.odb

# physical netlist for LVS, with fill, tap and decap cells and the supply connections
write_verilog -include_pwr_gnd $handoff_dir/${design_name}_physical.v

# abstract
set abstract_file $handoff_dir/$design_name.lef
source $flow_dir/handoff_abstract.tcl

# clock arrivals of every corner, from the sessions of flow/handoff_corner.tcl
set mode_files [dict create func $sdc_file shift $shift_sdc_file]
set arrivals [dict create]
foreach corner [dict keys $handoff_corners] {
    source $work_dir/arrivals_$corner.tcl
}

# hand-off constraints
# the flow's constraints, with the reference pins of the sign-off SDC procedures replaced by the arrivals above, so that a
# timing session needs nothing but the netlist, the parasitics and the Liberty views
dict for {mode file} $mode_files {
    set stream [open $file]
    set text [read $stream]
    close $stream

    while {[regexp -line {^source \[file join \[file dirname \[info script\]\] (\S+)\][ \t]*$} $text line included]} {
        set stream [open [file join [file dirname $file] $included]]
        set inline "[string trimright [read $stream]]\n"
        close $stream
        set text [string map [list $line $inline] $text]
    }

    set table "# clock arrival at the register nearest the mean arrival, early and late in ns, on the routed\n"
    append table "# block with its extracted parasitics; the port budgets count from it\n"
    append table "set arrival_by_corner \{\n"
    dict for {corner clocks} [dict get $arrivals $mode] {
        append table "    $corner \{[join [lmap {clock times} $clocks {list $clock $times}]]\}\n"
    }
    append table "\}\n\n"
    append table "# the corner is the one that xrc_corner names, or the one whose standard-cell library is loaded\n"
    append table "if {!\[info exists ::xrc_corner\]} {\n"
    append table "    set ::xrc_corner {}\n"
    append table "    foreach library_corner \[dict keys \$arrival_by_corner\] {\n"
    append table "        if {\[llength \[get_libs -quiet sky130_fd_sc_hd__\$library_corner\]\]} {\n"
    append table "            lappend ::xrc_corner \$library_corner\n"
    append table "        }\n"
    append table "    }\n"
    append table "}\n"
    append table "if {!\[dict exists \$arrival_by_corner \$::xrc_corner\]} {\n"
    append table "    error \"set xrc_corner to one of \[dict keys \$arrival_by_corner\], or load the library of one corner only\"\n"
    append table "}\n"
    append table "set arrival \[dict get \$arrival_by_corner \$::xrc_corner\]"
    if {[regsub -line {^source \S*/signoff/sdc\.tcl[ \t]*$} $text $table text] != 1} {
        error "$file does not source the sign-off SDC procedures once"
    }

    regsub -all -line {^set outside \[at_mean_arrival (\S+)\][ \t]*$} $text \
        "set outside \[list -clock \\1\]\nlassign \[dict get \$arrival \\1\] early late" text
    set delays [regsub -all -line {^(set_input_delay \{\*\}\$outside -max) (\S+)} $text {\1 [expr {\2 + $late}]} text]
    incr delays [regsub -all -line {^(set_input_delay \{\*\}\$outside -min) (\S+)} $text {\1 [expr {\2 + $early}]} text]
    incr delays [regsub -all -line {^(set_output_delay \{\*\}\$outside -max) (\S+)} $text {\1 [expr {\2 - $early}]} text]
    incr delays [regsub -all -line {^(set_output_delay \{\*\}\$outside -min) (\S+)} $text {\1 [expr {\2 - $late}]} text]
    if {$delays != [regexp -all {\{\*\}\$outside} $text]} {
        error "$file has a port delay against the mean arrival in a form that the hand-off does not convert"
    }

    # the hand-off is routed, so its clocks are always propagated
    regsub -line {^# propagated once the tree is built$} $text "# propagated, on the routed block" text
    regsub {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*(set_propagated_clock [^\n]*)\n\}} \
        $text {\1} text
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|/opt/signoff} $text]} {
        error "$file keeps a reference to the sign-off SDC procedures or to the flow"
    }

    set name ${design_name}_$mode.sdc
    set stream [open $handoff_dir/$name w]
    puts $stream "# written by flow/handoff.tcl from constraints/[file tail $file] for the routed block\n"
    puts -nonewline $stream $text
    close $stream

    # the timing views are written without the port drivers, since the chip drives the block's pins
    # itself and a driver would be counted into every arc of the view
    regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text
    set stream [open $work_dir/view_$name w]
    puts -nonewline $stream $text
    close $stream
}

# layout and netlist copied as the last stage wrote them
foreach name [list $design_name.gds $design_name.v] {
    file copy -force $source_dir/$name $handoff_dir/$name
}
