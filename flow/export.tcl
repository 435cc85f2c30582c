# Netlist and GDS export of a finished database

# Fill, tap and spacer cells have no function and stay out of the netlist.
proc write_netlist {file} {
    set physical_cells {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match sky130_fd_sc_hd__fill_* [$master getName]]} {
                lappend physical_cells [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_cells $file
}

# The keep-out's routing obstructions would stream out as blockage shapes, so they leave the DEF.
# KLayout finds the LEFs relative to the DEF's folder, as written into its technology file.
proc write_gds {folder} {
    global platform build srams
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    write_def $folder/final.def

    set lefs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef]
    foreach sram $srams {
        lappend lefs $build/views/$sram.lef
    }
    set relative_lefs [lmap lef $lefs {
        exec realpath --relative-to=[file normalize $folder] [file normalize $lef]
    }]
    set template [open $platform/sky130hd.lyt]
    set technology [read $template]
    close $template
    regsub {<lef-files>.*?</lef-files>} $technology [join [lmap lef $relative_lefs {string cat <lef-files> $lef </lef-files>}] ""] technology
    set handle [open $folder/klayout.lyt w]
    puts -nonewline $handle $technology
    close $handle

    set gds_files [list $platform/gds/sky130_fd_sc_hd.gds]
    foreach sram $srams {
        lappend gds_files $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram.gds
    }
    exec klayout -zz -rd design_name=fecrx -rd in_def=$folder/final.def -rd in_files=[join $gds_files " "] \
        -rd tech_file=$folder/klayout.lyt -rd layer_map= -rd seal_file= -rd out_file=$folder/final.gds \
        -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
}

# Abstract with the keep-out open
# write_abstract_lef -bloat_occupied_layers obstructs the whole outline on every layer it uses, the
# process monitor's corner included. Each of those obstructions is cut to the outline less the
# keep-out, which leaves the corner to the chip below met5 and between the met5 supply straps, which
# stay in the abstract as pins.
proc write_abstract {file} {
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($microns)}]
    set height [expr {[$die yMax] / double($microns)}]
    lassign [[odb::dbStringProperty_find $block fecrx_keepout] getValue] keep_x1 keep_y1 keep_x2 keep_y2
    if {$keep_x2 != $width || $keep_y2 != $height} {
        error "abstract: the keep-out ($keep_x1 $keep_y1 $keep_x2 $keep_y2) is not at the outline's north-east corner"
    }

    write_abstract_lef -bloat_occupied_layers $file.full
    set handle [open $file.full]
    set lines [split [read $handle] \n]
    close $handle
    file delete $file.full

    set outline [format "RECT 0 0 %g %g ;" $width $height]
    set south [format "RECT 0 0 %g %.3f ;" $width $keep_y1]
    set west [format "RECT 0 %.3f %.3f %g ;" $keep_y1 $keep_x1 $height]
    set text {}
    set in_obstructions 0
    set cut 0
    foreach line $lines {
        set words [string trim [regsub -all {\s+} $line " "]]
        if {$words eq "OBS"} {
            set in_obstructions 1
        } elseif {$in_obstructions && $words eq "END"} {
            set in_obstructions 0
        } elseif {$in_obstructions && [string match RECT* $words]} {
            if {$words ne $outline} {
                error "abstract: obstruction '$words' is not the whole outline"
            }
            set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
            lappend text "$indent$south" "$indent$west"
            incr cut
            continue
        }
        lappend text $line
    }
    if {!$cut} {
        error "abstract: no obstruction found in $file.full"
    }
    set handle [open $file w]
    puts -nonewline $handle [join $text \n]
    close $handle
    puts "abstract: $cut obstructions cut to the outline less the keep-out"
}
