source [file join [file dirname [info script]] settings.tcl]

read_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# a scan flop keeps the name, nets and guide of the flop it replaces,
# with SCE on scan_en and SCD open until the chains are stitched
set swapped [dict create]
set unmapped [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)_([0-9]+)$} $master_name - family drive]} {
        continue
    }
    if {![dict exists $scan_flop_map $family]} {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match *dl* $family] && ![string match *clkp* $family]} {
            dict incr unmapped $master_name
        }
        continue
    }
    set scan_family [dict get $scan_flop_map $family]
    set scan_master [$db findMaster ${scan_family}_$drive]
    if {$scan_master eq "NULL"} {
        set scan_master [$db findMaster ${scan_family}_1]
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    dict incr swapped [$scan_master getName]
}

dict for {master count} $swapped {
    puts [format "scan flops %-32s %6d" $master $count]
}
dict for {master count} $unmapped {
    puts [format "left without scan %-32s %6d" $master $count]
}
if {[dict size $unmapped] > 0} {
    error "flops of [join [dict keys $unmapped] {, }] have no scan twin in the map"
}

write_stage scan_insert
