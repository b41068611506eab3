set block [ord::get_db_block]
set top_layer met5

# every layer in use is blocked over the die but the keep-out, which the abstract leaves open
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == 0 && [$box yMin] == 0} {
        set keepout_right [microns [$box xMax]]
        set keepout_top [microns [$box yMax]]
    }
}

# met5 holds only the supply straps, which are the block's pins, and the chip routes over the block
# on met5, so that layer is blocked only where a shape of the block lies outside every pin
set pin_boxes {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq $top_layer} {
                lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set top_obstructions {}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $top_layer} {
                continue
            }
            set covered 0
            foreach pin $pin_boxes {
                lassign $pin x1 y1 x2 y2
                if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                lappend top_obstructions [list [microns [$box xMin]] [microns [$box yMin]] \
                    [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
    }
}

write_abstract_lef -bloat_occupied_layers $abstract_file.full
set stream [open $abstract_file.full]
set lines [split [read $stream] \n]
close $stream
set stream [open $abstract_file w]
set obstructions 0
set layer ""
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set obstructions 1
    } elseif {$obstructions && [regexp {^\s*END\s*$} $line]} {
        set obstructions 0
    }
    if {$obstructions && [regexp {^(\s*)LAYER\s+(\S+)\s*;} $line - indent layer]} {
        if {$layer eq $top_layer} {
            if {[llength $top_obstructions]} {
                puts $stream $line
            }
            foreach rect $top_obstructions {
                puts $stream "${indent} RECT  [join $rect] ;"
            }
            continue
        }
    }
    if {!$obstructions || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line - indent x1 y1 x2 y2]} {
        puts $stream $line
        continue
    }
    if {$layer eq $top_layer} {
        continue
    }
    if {$x1 >= $keepout_right || $y1 >= $keepout_top} {
        puts $stream $line
        continue
    }
    if {$x2 > $keepout_right && $y1 < min($y2, $keepout_top)} {
        puts $stream "${indent}RECT  $keepout_right $y1 $x2 [expr {min($y2, $keepout_top)}] ;"
    }
    if {$y2 > $keepout_top} {
        puts $stream "${indent}RECT  $x1 $keepout_top $x2 $y2 ;"
    }
}
close $stream
file delete $abstract_file.full
