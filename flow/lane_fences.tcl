# Lane fences of the two-lane derivative, made before global placement and taken off after it

proc create_lane_fences {fence_file} {
    source $fence_file
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach fence $lane_fences {
        lassign $fence name boxes members
        set region [odb::dbRegion_create $block $name]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
        }
        set group [odb::dbGroup_create $region $name]
        set missing 0
        foreach member $members {
            set inst [$block findInst $member]
            if {$inst eq "NULL"} {
                incr missing
                continue
            }
            $group addInst $inst
        }
        # A name that the database lacks means the fences belong to another netlist.
        if {$missing > 0} {
            error "lane fence $name: $missing of [llength $members] cells are not in the design"
        }
        puts "lane fence $name: [llength [$group getInsts]] cells in [llength $boxes] boxes"
    }
}

proc remove_lane_fences {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        if {[string match lane* [$group getName]]} {
            odb::dbGroup_destroy $group
        }
    }
    foreach region [$block getRegions] {
        if {[string match lane* [$region getName]]} {
            odb::dbRegion_destroy $region
        }
    }
    puts "lane fences removed: [llength [$block getGroups]] groups and [llength [$block getRegions]] regions left"
}
