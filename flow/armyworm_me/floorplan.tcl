# Armyworm-ME top floorplan: the L, the partition slots, the spine and the pins

read_db $::env(TOP_SYNTH)/1_synth.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Partition size, from its abstract
set partition_master [[ord::get_db] findMaster search_partition]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# Outline
# The notch is the northeast quarter, so W/2 is the west margin, a partition and the spine, and the east margin
# (W/2 less a partition) is the spine plus the west margin. Both channels may be 12 um at most, so with the full
# 12 um spine the west column stands on the west edge and W = 2 (partition width + 12). H takes six slots, five
# 4 um gaps and 12 um margins, which puts the inner corner in the middle of the gap between slots 2 and 3.
set spine 12.0
set gap 4.0
set margin 12.0
set die_width [expr {2 * ($partition_width + $spine)}]
set die_height [expr {2 * $margin + 6 * $partition_height + 5 * $gap}]
set half_width [expr {$die_width / 2}]
set half_height [expr {$die_height / 2}]
puts [format "Die %.3f x %.3f um, partition %.3f x %.3f um, inner corner at (%.3f, %.3f)" \
    $die_width $die_height $partition_width $partition_height $half_width $half_height]

# Rows start one site height inside the north edge, so that their outer rail is not cut at the die edge, and three
# inside the south edge, so that the first rail lies 0.31 um clear of the south edge's 0.5 um M5 pins. With the rows
# one site in, the grid left the first VSS rail without its via stacks over the 96 um of pins round the spine's foot
# (they would have met the pins on M5), and sign-off read 2.95% of VSS drop there.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0.81 $die_width [expr {$die_height - 0.27}]] -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Partitions in index order
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "search_partition"} {
        regexp {g_partition\\?\[(\d+)\\?\]} [$inst getName] -> index
        lappend partitions [list $index $inst]
    }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 8} {
    error "expected 8 instances of search_partition, found [llength $partitions]"
}

# Slots
# The west column has six slots from south to north. Slot 3, just north of the inner corner, holds the top logic.
# The southeast column holds three partitions mirrored so that their ports face the spine.
set slot_pitch [expr {$partition_height + $gap}]
set west_slots {0 1 2 4 5}
foreach entry $partitions {
    lassign $entry index inst
    if {$index < 5} {
        set x 0.0
        set slot [lindex $west_slots $index]
        set orientation R0
    } else {
        set x $half_width
        set slot [expr {$index - 5}]
        set orientation MY
    }
    set y [expr {$margin + $slot * $slot_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}
set slot3_bottom [expr {$margin + 3 * $slot_pitch}]

# Notch for the mode-decision block
# No rows, cells, wires or straps in the northeast quarter.
set notch [list $half_width $half_height $die_width $die_height]
create_blockage -region $notch
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} {
    create_obstruction -region $notch -layer $layer
}
# Rows that reach the notch, or end on its south edge, are cut back to the notch's west edge. A rail on the notch
# edge itself would lose its vias to the notch's obstruction.
set notch_x [expr {round($half_width * $dbu)}]
set notch_y [expr {round($half_height * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] + [$box dy] <= $notch_y || [$box xMax] <= $notch_x} {
        continue
    }
    set site [$row getSite]
    set origin [$row getOrigin]
    set sites [expr {($notch_x - [lindex $origin 0]) / [$site getWidth]}]
    set name [$row getName]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites [$site getWidth]
}

# Rows cut around the partitions, taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1 -halo_width_y 1

# Pins
# One pin every six tracks, in interface order, from the first track at or after the given position along the edge.
# M4's and M5's tracks across the pins start at 12 nm and stand 48 nm apart (the platform's make_tracks.tcl); rows
# that started off the grid left 617 ports without an access point in the global route's pin access (DRT-0421), and
# the detailed-route stage moved them by up to 18 nm.
proc place_pin_row {names layer edge start step} {
    upvar half_width half_width
    set pin_length 0.5
    set offset 12
    set pitch 48
    set position [expr {($offset + int(ceil((round($start * 1000.0) - $offset) / double($pitch))) * $pitch) / 1000.0}]
    if {abs(round($step * 1000.0) % $pitch) != 0} {
        error "pin step $step is not a multiple of the track pitch"
    }
    foreach name $names {
        switch $edge {
            west {
                place_pin -pin_name $name -layer $layer -location [list [expr {$pin_length / 2}] $position] \
                    -pin_size [list $pin_length 0.024]
            }
            south {
                place_pin -pin_name $name -layer $layer -location [list $position [expr {$pin_length / 2}]] \
                    -pin_size [list 0.024 $pin_length]
            }
            notch {
                place_pin -pin_name $name -layer $layer -location [list [expr {$half_width - $pin_length / 2}] $position] \
                    -pin_size [list $pin_length 0.024]
            }
        }
        set position [expr {$position + $step}]
    }
    return $position
}

proc port_bits {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            set index 0
            regexp {\[(\d+)\]} $name -> index
            lappend bits [list $index $name]
        }
        foreach entry [lsort -integer -index 0 $bits] {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

# West edge at slot 3: clock and reset nearest the inner corner, then the fetch port
set west_pins [port_bits {clk rst_n m_axi_rvalid m_axi_rready m_axi_rlast m_axi_rresp[*] m_axi_rdata[*]
    m_axi_arvalid m_axi_arready m_axi_arlen[*] m_axi_araddr[*]}]
place_pin_row $west_pins M4 west [expr {$slot3_bottom + 4.0}] 0.288

# South edge: scan west of the spine, source pixels under it, registers east of it
set scan_pins [port_bits {scan_en test_mode scan_in[*] scan_out[*]}]
set source_pins [port_bits {src_valid src_ready src_sof src_data[*]}]
set register_pins [port_bits {axil_clk axil_rst_n s_axil_awvalid s_axil_awready s_axil_awaddr[*] s_axil_wvalid
    s_axil_wready s_axil_wstrb[*] s_axil_wdata[*] s_axil_bvalid s_axil_bready s_axil_bresp[*] s_axil_arvalid
    s_axil_arready s_axil_araddr[*] s_axil_rvalid s_axil_rready s_axil_rresp[*] s_axil_rdata[*] irq}]
set spine_centre [expr {$half_width - $spine / 2}]
set source_start [expr {$spine_centre - [llength $source_pins] * 0.288 / 2}]
place_pin_row $scan_pins M5 south [expr {$source_start - [llength $scan_pins] * 0.288}] 0.288
set next [place_pin_row $source_pins M5 south $source_start 0.288]
place_pin_row $register_pins M5 south $next 0.288

# Notch edge, just above the inner corner
set result_pins [port_bits {res_valid res_ready res_data[*]}]
place_pin_row $result_pins M4 notch [expr {$half_height + 4.0}] 0.288

set unplaced {}
foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$port getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}

# Report
set cells 0
set flops 0
set cell_area 0.0
array set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
        continue
    }
    incr cells
    incr flavours([lindex [split $name _] end])
    if {[string match DFF* $name] || [string match SDF* $name]} {
        incr flops
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Top cells %d, flops %d, LVT %.1f%% RVT %.1f%% SLVT %.1f%%" $cells $flops \
    [expr {100.0 * $flavours(L) / $cells}] [expr {100.0 * $flavours(R) / $cells}] [expr {100.0 * $flavours(SL) / $cells}]]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
puts [format "Top cell area %.1f um2 in %.1f um2 of rows" $cell_area $row_area]
foreach entry $partitions {
    lassign $entry index inst
    set box [$inst getBBox]
    puts [format "partition %d %s at (%.3f, %.3f) %s" $index [$inst getName] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

write_db $::env(TOP_BUILD)/floorplan.odb
