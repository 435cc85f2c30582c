# Timing of one stage's database in one mode: setup at the slow corner, hold at the fast one

source flow/setup.tcl
source flow/reports.tcl
set stage $::env(FECRX_STAGE)
set mode $::env(FECRX_MODE)
load_stage $stage
if {$stage ni {floorplan pdn global place}} {
    set ::clock_tree_built 1
}
read_constraints [expr {$mode eq "shift" ? "constraints/fecrx_shift.sdc" : "constraints/fecrx.sdc"}]
# Parasitics: the stage's own extraction where flow/extract.tcl wrote one
if {[file exists $build/${stage}_slow.spef] && [file exists $build/${stage}_fast.spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $build/${stage}_$corner.spef
    }
    puts "Parasitics: extracted ($build/${stage}_slow.spef, ${stage}_fast.spef)"
} elseif {$stage in {grt route final eco eco2 eco3 eco4 checked}} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
puts "Mode $mode, stage $stage"
report_timing_summary slow
puts "Hold at corner fast:"
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# Worst endpoints with their start points and logic depth
# Depth counts the cells on the path other than buffers and inverters, the start register
# excluded.
puts "Worst endpoints (slack, levels, cells, start, end):"
set worst {}
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set levels 0
    set cells 0
    set previous ""
    set pins [[$path_end path] pins]
    foreach pin $pins {
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq "" || [get_property $pin direction] ne "output"} {
            continue
        }
        if {[get_name $inst] eq $previous} {
            continue
        }
        set previous [get_name $inst]
        set master [get_property $inst ref_name]
        if {[regexp {__(s?df|dl)} $master] || [string match sky130_sram* $master]} {
            continue
        }
        incr cells
        if {![regexp {__(buf|clkbuf|inv|clkinv)_} $master]} {
            incr levels
        }
    }
    # The path's pins run from the end point back to the clock source.
    set start [get_full_name [lindex $pins end]]
    if {$start in $clock_sources} {
        set start [get_full_name [lindex $pins end-1]]
    }
    lappend worst [list [expr {[$path_end slack] * 1e9}] $levels $cells $start [get_full_name [$path_end pin]]]
}
foreach entry [lrange [lsort -real -index 0 $worst] 0 9] {
    puts [format "  %8.3f %3d %3d  %s -> %s" {*}$entry]
}
