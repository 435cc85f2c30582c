# Libraries, corners and shared settings for every OpenROAD stage of fecrx

# Eight threads, or FECRX_THREADS where two runs share the machine. Runs are recorded with it.
set_thread_count [expr {[info exists ::env(FECRX_THREADS)] ? $::env(FECRX_THREADS) : 8}]

set build build/flow
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
file mkdir $build/views

# SRAM views at run time
# The LEFs carry no antenna data, so nets into the macros could break the antenna rule in the GDS
# while check_antennas passes: every input pin gets a gate area for the router's repair to see.
# The Liberty asks for 0.04 ns on address and mask pins, which stops repair at the slow corner;
# the copy drops that limit and the SDC holds those pins instead.
foreach sram $srams {
    set source [open $kit/sky130_sram_macros/lef/$sram.lef]
    set text [read $source]
    close $source
    set copy [open $build/views/$sram.lef w]
    foreach line [split $text \n] {
        puts $copy $line
        if {[regexp {^(\s*)DIRECTION INPUT ;} $line -> indent]} {
            puts $copy "${indent}ANTENNAGATEAREA 0.06 ;"
        }
    }
    close $copy

    set source [open $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib]
    set text [read $source]
    close $source
    # The 0.04 ns limit on the address and mask pins, which no cell meets, becomes 0.75 ns, half
    # the cells' own limit at the slow corner, so that repair holds those pins to it.
    regsub -all {(\n\s*max_transition\s*:\s*)0\.04(\s*;)} $text {\10.75\2} text

    # One copy a corner, each with its own library name, since OpenSTA reads a library name once.
    foreach corner {slow fast} {
        regsub {^library \((\w+)\)} $text "library (\\1_$corner)" named
        set copy [open $build/views/${sram}_$corner.lib w]
        puts -nonewline $copy $named
        close $copy
    }
}

proc read_physical {} {
    global platform build srams
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach sram $srams {
        read_lef $build/views/$sram.lef
    }
}

# Corners
# Slow with maximum RC, fast with minimum RC. The SRAMs have only a typical view, read at both.
proc read_timing {} {
    global kit build srams
    define_corners slow fast
    read_liberty -corner slow $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner fast $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
    foreach sram $srams {
        read_liberty -corner slow $build/views/${sram}_slow.lib
        read_liberty -corner fast $build/views/${sram}_fast.lib
    }
}

# Wire estimates before extraction
# The platform's per-layer values are nominal. The extraction rules' maximum and minimum sets lie
# about 5% either side in both R and C, which is applied here; routed timing uses the rules.
proc set_wire_estimates {} {
    set layers {
        li1  7.176e-02 1.499e-04
        met1 8.929e-04 1.72375e-04
        met2 8.929e-04 1.36233e-04
        met3 1.567e-04 2.14962e-04
        met4 1.567e-04 1.48128e-04
        met5 1.781e-05 1.54087e-04
    }
    set vias {mcon 9.249146e-3 via 4.5e-3 via2 3.368786e-3 via3 0.376635e-3 via4 0.00580e-3}
    foreach {corner scale} {slow 1.05 fast 0.95} {
        foreach {layer resistance capacitance} $layers {
            set_layer_rc -corner $corner -layer $layer \
                -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
        }
        foreach {via resistance} $vias {
            set_layer_rc -corner $corner -via $via -resistance [expr {$resistance * $scale}]
        }
        set_wire_rc -corner $corner -signal -layers {met2 met3}
        set_wire_rc -corner $corner -clock -layers {met3 met4}
    }
}

# Routing layers
# Signals stay on met1 to met4, since met4 and met5 carry the chip's grid above the block.
proc set_layers {} {
    set_routing_layers -signal met1-met4 -clock met3-met4
}

proc load_stage {stage} {
    global build
    read_timing
    read_db $build/$stage.odb
    set_wire_estimates
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_layers
    }
}

proc read_constraints {{sdc constraints/fecrx.sdc}} {
    read_sdc $sdc
}

# Test inputs free for repair
# The SDC holds scan_en and scan_mode by case analysis. Left free, repair sees the shift paths
# too (scan output to the next flop's scan input), whose hold it then fixes. Paths that start at
# the two ports themselves get no repair here: in the functional modes they are constant, and in
# shift they have 20 ns of a 40 ns cycle, which the shift mode's timing checks. Timed against the
# functional budget of 6 ns instead, the scan_en tree to 25,000 scan-enable pins made most of the
# 14,000 failing endpoints after placement.
proc free_test_inputs {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_false_path -from [get_ports {scan_en scan_mode}]
}

# Cells the flow never adds
# Probe cells carry shapes on every layer, the lpflow cells serve other power domains, and the
# enable and dual-output flops have no matching scan flop in the swap.
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_*
    sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfbbn_*
    sky130_fd_sc_hd__sedfxtp_* sky130_fd_sc_hd__sedfxbp_* sky130_fd_sc_hd__sdfxbp_* sky130_fd_sc_hd__sdfrbp_*
    sky130_fd_sc_hd__sdfsbp_* sky130_fd_sc_hd__sdfbbp_* sky130_fd_sc_hd__sdfbbn_*
    sky130_fd_sc_hd__dlxbn_* sky130_fd_sc_hd__dlxbp_* sky130_fd_sc_hd__dlrbn_* sky130_fd_sc_hd__dlrbp_*
}

proc apply_dont_use {} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

# Cells added by repair get their supplies before every save.
proc stage_done {stage} {
    global build
    global_connect
    write_db $build/$stage.odb
}
