#!/bin/sh
# Unit synthesis check: Yosys to sky130hd at ss 100C 1.60V, then reg-to-reg timing in OpenSTA (unplaced)
# usage: synth_check.sh rtl_dir build_dir module
set -e
rtl=$1
build=$2
top=$3
lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
mkdir -p $build
cd $build

# assertions are simulation-only, and lpflow cells are kept out as in the block flow
cat > $top.ys <<EOT
read_liberty -lib $lib
read_slang $rtl/fecrx_pkg.sv $rtl/fecrx_gf1024_pkg.sv $rtl/fecrx_clock_gate.sv $rtl/$top.sv --top $top
chformal -remove
synth -top $top -flatten
dfflibmap -liberty $lib
abc -liberty $lib -dont_use sky130_fd_sc_hd__lpflow_* -dont_use sky130_fd_sc_hd__probe_* -D 9000 -script +strash;dch,-f;map,-D,9000;buffer,-p,-N,10;upsize,-D,9000;dnsize,-D,9000;stime,-p
opt_clean -purge
setundef -zero
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
stat -liberty $lib
write_verilog -noattr $top.netlist.v
EOT
yosys -q -l $top.yosys.log $top.ys

cat > $top.sta.tcl <<EOT
read_liberty $lib
read_verilog $top.netlist.v
link_design $top
create_clock -name core_clk -period 12.003 [get_ports clock]
set_clock_uncertainty 0.36 [get_clocks core_clk]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -format full -digits 3
report_worst_slack -max -digits 3
EOT
sta -no_init -exit $top.sta.tcl > $top.sta.log 2>&1

echo "$top: $(awk '/Printing statistics/{f=1} f' $top.yosys.log | grep -E '^ +[0-9]+ +[0-9.E+]+ +cells' | awk '{print $1}') cells, $(grep 'Chip area' $top.yosys.log | awk '{print $NF}') um2, worst reg-to-reg arrival $(grep 'data arrival time' $top.sta.log | head -1 | awk '{print $1}') ns, $(grep 'worst slack' $top.sta.log)"
