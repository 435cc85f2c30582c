Run 3: synthesis trials on the whole design
===========================================

Yosys with read_slang on the RTL of commit 65134c8 (LOCATORS = 6), mapped to sky130_fd_sc_hd at
ss_100C_1v60. Four mappings were compared. Slack is from OpenSTA on the unplaced netlist with
ideal clocks and no wires, so it only ranks the trials.

=====  ===================  ============  =======  ===============  ==========  ========
Trial  ABC mapping          Clock gates   Cells    Without buffers  Area (um2)  core_clk
                                                   and ties                     WNS (ns)
=====  ===================  ============  =======  ===============  ==========  ========
a      delay script         256 from RTL  151,808  142,685          1,166,276   +4.28
b      ABC's own, -D 12003  256           121,000  111,762          1,110,747   +0.22
ac     delay script         256 + 211     138,751  130,616          1,123,925   +4.42
bc     ABC's own, -D 12003  256 + 211     114,346  105,830          1,073,607   -0.95
=====  ===================  ============  =======  ===============  ==========  ========

The delay script mapped every select into two or three NAND cells and left most units with
several nanoseconds of slack, so trial bc was taken. It is the first synthesis count that the
plan records (114,346 cells), and it fixed LOCATORS at 6, since each further locator adds about
3,750 cells. In all four trials axi_clk failed by 1.1 to 1.3 ns on a path from s_axi_awvalid to
s_axi_wready, which the port budgets (12 ns in, 12 ns out of 24) cannot hold. The AXI ready
signals were made to depend on registers alone (commit 9956bed).

A fifth mapping gave ABC a copy of the Liberty with 6 um2 added to every cell's area, so that it
counts cells as well as area. On the same RTL it gave 99,261 cells and 1.10 mm2 (2.7% more area
than bc), and the flow took it with the smaller GFEC hand-off bank.
