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
