# Yosys synthesis of fecrx at the slow corner

yosys -import

set build build/flow
if {[info exists ::env(FECRX_BUILD)]} {
    set build $::env(FECRX_BUILD)
}
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cells $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set files $::env(FECRX_RTL)
set period_ps 12003

# Kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cells
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty -overwrite -setattr liberty_cell -lib $build/views/${sram}_slow.lib
}

read_slang --top fecrx --ignore-assertions -D SYNTHESIS {*}$files
setattr -unset init
hierarchy -check -top fecrx

# Arrays
# Each element of an unpacked array becomes a register of its own, named array[element], before
# the coarse passes run. Left to them, memory sharing merged the 32 elements of a stage-one
# syndrome bank into two 160-bit words, named bank1[0] and bank1[1], which no reading of the RTL
# pairs with its elements. The RTL is flattened first so that a register keeps the name that a
# flat reading of the RTL gives it.
yosys proc -norom
flatten -noscopeinfo
opt_expr -keepdc
opt_clean
memory_collect
memory_map
opt_clean

# Coarse synthesis
# The stock full-adder map gives slow ripple chains on sky130hd at this size, so adders use
# Yosys's own lookahead carry.
synth -top fecrx -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top fecrx -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Registers keep their RTL names, which the equivalence check and the scan swap read.
renames -wire

# Clock gates
# Registers that share a load enable, eight or more, get one clock gate in place of a feedback
# mux each. The test enable is tied low here and joined to scan_en in the scan step.
clockgate -pos sky130_fd_sc_hd__sdlclkp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8

# Flip-flops
# Only plain, reset and set flops are mapped, each of which has a scan twin for the swap.
set flop_dont_use {}
foreach pattern {*edfxtp* *edfxbp* *dfxbp* *dfrbp* *dfsbp* *dfbbp* *dfbbn* *sdf* *sedf* *dlx* *dlr* *lpflow*} {
    lappend flop_dont_use -dont_use $pattern
}
dfflibmap -liberty $cells {*}$flop_dont_use
opt
setundef -zero

# Logic mapping
# ABC's own script with the clock period as its delay target. The units have several nanoseconds
# of slack, and a script tuned for delay gave a third more cells for paths that did not need it.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $constraints "set_load 5"
close $constraints
set abc_dont_use {}
foreach pattern {*probe* *lpflow* *dlygate* *clkdly* *clkbuf* *clkinv*} {
    lappend abc_dont_use -dont_use $pattern
}
# ABC sees every cell's area plus a fixed cost (scripts/abc_liberty.py), so at equal area it
# prefers one complex cell to several simple ones: a mux2 rather than three NAND2 cells.
abc -liberty $build/views/abc_cells_slow.lib -D $period_ps -constr $build/abc.constr {*}$abc_dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# Reports and netlist
tee -o $build/synth_check.txt check
tee -o $build/synth_stat.txt stat -liberty $cells
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
