`verilator_config
// Unit lint sees only part of the design, and the kit's cell blackboxes are bodiless
lint_off -rule UNUSEDPARAM -file "*fecrx_pkg.sv"
lint_off -file "*sky130_fd_sc_hd__blackbox.v"
