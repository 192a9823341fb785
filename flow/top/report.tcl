# ----------------------------------------------------------------------------
# report.tcl : placed timing by interface and region use
# ----------------------------------------------------------------------------

source flow/platform.tcl
read_db $::env(BUILD)/3_place.odb
read_corners SS
foreach lib $::env(PARTITION_LIBS_SS) {
    read_liberty -corner SS $lib
}

set mode    $::env(MODE)
set reports $::env(BUILD)/reports
file mkdir $reports

read_sdc constraints/duskwing.$mode.sdc

set_wire_models
set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement

# ============================================================================
# Timing
# ============================================================================

set timing $reports/3_place.$mode.timing.txt
report_wns -digits 1                                                        > $timing
report_tns -digits 1                                                       >> $timing
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1                                    >> $timing
report_checks -path_delay min -group_path_count 3 -digits 1                >> $timing

set checks $reports/3_place.$mode.checks.txt
check_setup -verbose                                                        > $checks
report_check_types -max_slew -max_capacitance -max_fanout -violators       >> $checks

if {$mode ne "func"} {
    exit
}

# ============================================================================
# Interfaces
# ============================================================================

# A group with no timed path, such as ports under a bare set_max_delay, reads
# as "none".
proc worst {args} {
    if {[catch {find_timing_paths -path_delay max -group_path_count 1 {*}$args} paths] || ![llength $paths]} {
        return [list none "" ""]
    }
    set path [lindex $paths 0]
    return [list [format %.1f [get_property $path slack]] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set reference_pins [get_pins u_reference/* -filter "name !~ scan_*"]
set slice_pins     [get_pins u_slice*/* -filter "name !~ scan_*"]
set axi_inputs     [get_ports axi_* -filter "direction == input"]
set axi_outputs    [get_ports axi_* -filter "direction == output"]

set interfaces [list \
    "transmit input"      [list -from [get_ports tx_*]] \
    "receive input"       [list -from [get_ports rx*]] \
    "cancelled output"    [list -to [get_ports cancel*]] \
    "AXI input"           [list -from $axi_inputs] \
    "AXI output"          [list -to $axi_outputs] \
    "AXI clock enable"    [list -from [get_ports clk_axi_en]] \
    "scan input"          [list -from [get_ports scan_in*]] \
    "scan output"         [list -to [get_ports scan_out*]] \
    "resets"              [list -from [get_ports rst_*]] \
    "reference bus"       [list -from $reference_pins -to [all_registers -data_pins]] \
    "into slices"         [list -to $slice_pins] \
    "out of slices"       [list -from $slice_pins] \
    "into reference"      [list -to $reference_pins] \
    "top registers"       [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]

set channel [open $reports/3_place.interfaces.txt w]
puts $channel [format "%-18s %9s  %-44s %s" interface "slack, ps" startpoint endpoint]
foreach {name selection} $interfaces {
    lassign [worst {*}$selection] slack start end
    puts $channel [format "%-18s %9s  %-44s %s" $name $slack $start $end]
}
close $channel

# ============================================================================
# Regions
# ============================================================================

set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die   [$block getDieArea]
set die_x [expr {[$die xMax] * $scale}]
set die_y [expr {[$die yMax] * $scale}]

set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend partition_boxes [list [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
                                     [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
    }
}
set partition_boxes [lsort -real -index 0 $partition_boxes]
lassign [lindex $partition_boxes 0] west_x south_y
lassign [lindex $partition_boxes end] - - east_x north_y

set regions [list \
    "south corridor" [list 0 0 $east_x $south_y] \
    "north corridor" [list 0 $north_y $east_x $die_y] \
    "east region"    [list $east_x 0 $die_x $die_y] \
    "west margin"    [list 0 $south_y $west_x $north_y] \
    "channels"       {}]

proc region_of {x y} {
    global regions
    foreach {name box} $regions {
        if {![llength $box]} {
            return $name
        }
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
}

foreach {name box} $regions {
    set used($name)  0.0
    set cells($name) 0
}
set count(cell) 0
set count(slvt) 0
foreach unit {monitor station} {
    foreach name [dict keys $regions] {
        set found($unit,$name) 0
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [region_of [expr {0.5 * ([$box xMin] + [$box xMax]) * $scale}] \
                        [expr {0.5 * ([$box yMin] + [$box yMax]) * $scale}]]
    if {[string match {gen_monitor*u_monitor.*} [$inst getName]]} {
        incr found(monitor,$name)
    } elseif {[string match {gen_monitor*u_residual_station.*} [$inst getName]]} {
        incr found(station,$name)
    }
    set used($name) [expr {$used($name) + [$master getWidth] * [$master getHeight] * $scale * $scale}]
    incr cells($name)
    if {[$master getType] ne "CORE_WELLTAP"} {
        incr count(cell)
        if {[string match *_SL [$master getName]]} {
            incr count(slvt)
        }
    }
}

set free(channels) 0.0
for {set i 0} {$i < [llength $partition_boxes] - 1} {incr i} {
    lassign [lindex $partition_boxes $i] - y0 x0 y1
    set x1 [lindex [lindex $partition_boxes [expr {$i + 1}]] 0]
    set free(channels) [expr {$free(channels) + ($x1 - $x0) * ($y1 - $y0)}]
}

set channel [open $reports/3_place.regions.txt w]
puts $channel [format "%-16s %8s %11s %11s %8s" region cells "used, um2" "area, um2" "use, %"]
foreach {name box} $regions {
    if {[llength $box]} {
        lassign $box x0 y0 x1 y1
        set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    } else {
        set area $free(channels)
    }
    puts $channel [format "%-16s %8d %11.1f %11.1f %8.1f" $name $cells($name) $used($name) $area \
                      [expr {100.0 * $used($name) / $area}]]
}
puts $channel ""
puts $channel [format "%-16s %8s %8s" region monitors stations]
foreach name [dict keys $regions] {
    puts $channel [format "%-16s %8d %8d" $name $found(monitor,$name) $found(station,$name)]
}
puts $channel ""
puts $channel [format "%-16s %8d" "standard cells" $count(cell)]
puts $channel [format "%-16s %8d" "SLVT cells" $count(slvt)]
puts $channel [format "%-16s %8.1f" "SLVT share, %" [expr {100.0 * $count(slvt) / $count(cell)}]]
puts $channel [format "%-16s %8.1f x %.1f um" "die" $die_x $die_y]
close $channel

# ============================================================================
# Outlines for the picture
# ============================================================================

set outlines [open $::env(BUILD)/3_place.outlines w]
set die [$block getDieArea]
puts $outlines "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        puts $outlines "reserved [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set kind [expr {[$blockage isSoft] ? "channel" : "keepout"}]
    puts $outlines "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -glob -- [$master getName] {
        SDFH* - DFF* { set kind flop }
        ICG*         { set kind gate }
        BUF*         { set kind buffer }
        TAPCELL*     { set kind tap }
        default      { set kind [expr {[$master isBlock] ? "partition" : "logic"}] }
    }
    set box [$inst getBBox]
    puts $outlines "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        set box [$pin getBBox]
        puts $outlines "pin [expr {[$box xMin] - 400}] [expr {[$box yMin] - 400}] \
            [expr {[$box xMax] + 400}] [expr {[$box yMax] + 400}]"
    }
}
close $outlines
