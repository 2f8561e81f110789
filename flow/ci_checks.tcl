# Checks of the CI run: constraints, macros and supplies of the placed design
#
# Every miss is listed, and the report is written only when there is none.

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set failures {}

# constraints of one mode: each must match something, and every endpoint must be timed
set sdc $::env(FLOW_CHECK_SDC)
with_output_to_variable messages { read_sdc $sdc }
foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend failures "[file tail $sdc]: $line"
    }
}
source [file join [file dirname [info script]] rc.tcl]
estimate_parasitics -placement
with_output_to_variable messages { check_setup -verbose }
foreach line [split $messages \n] {
    if {[string trim $line] ne ""} {
        lappend failures "check_setup: $line"
    }
}
with_output_to_variable messages { report_checks -unconstrained -format end -group_path_count 20 }
set unconstrained [regexp -all -line {\(unconstrained\)|unconstrained$} $messages]
if {$unconstrained > 0} {
    lappend failures "report_checks: $unconstrained unconstrained paths"
}

# Macros: placed, fixed in R0 or MY, inside the core, on the site and M4 track grids,
# and a halo apart.
set core [$block getCoreArea]
set site_width 54
set track_pitch 48
set halo 2160
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || [$box yMin] % $track_pitch != 0} {
        lappend failures "macro $name at [$box xMin] [$box yMin] is off the site or M4 track grid"
    }
}
foreach first $macros {
    foreach second $macros {
        lassign $first name x0 y0 x1 y1
        lassign $second other u0 v0 u1 v1
        if {[string compare $name $other] < 0 && $x0 < $u1 + $halo && $u0 < $x1 + $halo && $y0 < $v1 + $halo && $v0 < $y1 + $halo} {
            lappend failures "macros $name and $other are closer than the halo"
        }
    }
}
# Cells are not in rows yet, so the halo is held by the rows: none may enter it.
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        lassign $macro name x0 y0 x1 y1
        if {[$box xMax] > $x0 - $halo && [$box xMin] < $x1 + $halo && [$box yMax] > $y0 - $halo && [$box yMin] < $y1 + $halo} {
            lappend failures "row [$row getName] enters the halo of $name"
        }
    }
}

# supplies: every supply pin on its net, and each net's grid joined up
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$open_supplies > 10} {
    lappend failures "[expr {$open_supplies - 10}] more supply pins are not connected"
}
# Cells are not yet in rows here, so the grid is checked as a floorplan; the placement
# stage checks it again with the cells on their rails.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(FLOW_DIR)/reports/power_grid_$net.rpt} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

if {[llength $failures] > 0} {
    puts "CI checks: [llength $failures] misses"
    set shown [dict create]
    foreach failure $failures {
        set kind [lindex $failure 0]
        dict incr shown $kind
        if {[dict get $shown $kind] <= 20} {
            puts "  $failure"
        }
    }
    exit 1
}
set report [open $::env(FLOW_OUT) w]
puts $report "CI checks passed: constraints of [file tail $sdc], [llength $macros] macros, supplies VDD and VSS"
close $report
