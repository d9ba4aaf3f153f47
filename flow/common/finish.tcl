# Procedures that the routing and final stages of both levels share. The caller has loaded the database and set
# ::block.

# Every supply pin on its net, new buffers and fillers too
proc check_supplies {} {
    global block
    global_connect
    set floating 0
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
                incr floating
            }
        }
    }
    if {$floating} {
        error "$floating supply pins are on no net"
    }
}

# Nets that the router left open
proc report_open_nets {} {
    global block
    set open 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
            incr open
        }
    }
    puts "unrouted nets $open"
    return $open
}

# Fill every empty site, in each threshold flavour (L, R, SL) so that the implant of a gap matches its neighbours.
# Fillers only, since decap cells have M1 shapes that could land against the router's wires.
proc fill_rows {flavours} {
    set fillers {}
    foreach tag $flavours {
        lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
    }
    filler_placement $fillers
    check_placement -verbose
    check_supplies
}

# Netlist without taps and fillers
proc write_logical_netlist {path} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $path
}

# GDS from a DEF, with the kit's cell layouts and other GDS merged in. The run-time technology file names every LEF
# by its absolute path, because KLayout takes relative ones from the DEF's folder, which lies behind the build link.
# It also leaves out the placement blockages, which would otherwise be streamed on a layer of their own. The SRAMs
# have no layout in the kit and stay empty cells.
proc stream_gds {design def gds lyt flavours extra_lefs extra_gds} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
    set gds_files {}
    foreach tag $flavours {
        lappend lef_files $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
        lappend gds_files $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
    }
    lappend lef_files $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x256.lef {*}$extra_lefs
    lappend gds_files {*}$extra_gds

    set template [open $platform/KLayout/asap7.lyt]
    set technology [read $template]
    close $template
    set entries ""
    foreach file $lef_files {
        append entries "<lef-files>[file normalize $file]</lef-files>"
    }
    regsub {<lef-files>.*?</lef-files>} $technology $entries technology
    regsub {<produce-placement-blockages>true} $technology {<produce-placement-blockages>false} technology
    set copy [open $lyt w]
    puts -nonewline $copy $technology
    close $copy

    set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
    exec klayout -zz \
        -rd design_name=$design \
        -rd in_def=$def \
        -rd in_files=[join [lmap file $gds_files {file normalize $file}]] \
        -rd seal_file= \
        -rd out_file=$gds \
        -rd tech_file=$lyt \
        -rd layer_map= \
        -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
}

# Extraction with the kit's one set of rules, written once for each corner, then read back one file a corner
proc extract_and_read {stem} {
    global corners
    set platform $::env(FLOW_HOME)/platforms/asap7
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    foreach corner $corners {
        write_spef $stem.$corner.spef
    }
    foreach corner $corners {
        read_spef -corner $corner $stem.$corner.spef
    }
}
