Run 32: run 31 again from placement, port registers on ungated leaves, patches kept in the GDS
================================================================================================

Run 32 is commit c55f4bb in a clean checkout, built from run 31's global placement (the
placement stage ran again, since flow/clock_gates.tcl had changed). Its tree stage moves late
port registers only to ungated leaves (99a1d1d), and no net takes a cell's name (2ed7a0e). The
stages ran with ten threads and the router stopped after ten passes
(FECRX_ROUTE_ITERATIONS=10). The finish stage was run again at a7c396b, which extracts
parasitics after the GDS is written.

Stage results
-------------

=================  ===========  =============================================================
Stage              Time         Result
=================  ===========  =============================================================
placement          25 min       WNS -0.060 ns on placement parasitics (run 31: -0.060)
clock tree         23 min       WNS -0.986 ns, TNS -13.96 ns, hold +0.074 ns; 24 port
                                registers moved
global route       34 min       5,135 tracks over, 4,071 of them over the SRAMs; WNS -3.831 ns
                                on the router's parasitics
detailed route     113 min      2,182 violations after ten passes (run 31: 2,409): 1,865
                                shorts, 317 spacing
finish             4 min        15,000 patch rectangles in the DEF (run 31: none)
=================  ===========  =============================================================

Patches in the GDS
------------------

Every one of run 31's 2,996 met3 minimum-area violations (m3.6) was at a met4-to-met2 step,
where the router had drawn a patch rectangle. Run 31's routed database holds 15,009 such patches
(6,300 on met3), its DEF and GDS none: the finish stage extracted parasitics before it wrote the
GDS, and extraction orders every wire again without its patches. With extraction last (a7c396b),
the finish stage on run 31's routed database gave the sign-off deck's m3.6 count as 0 and its
total as 1,326 against 4,323, with no shape removed on met1 to met4 (layout XOR, old against
new). Run 32's finish stage ran with that order.

Sign-off
--------

`signoff run signoff/fecrx.toml -j 10 --record` (signoff 1.6d) on run 32, from a checkout of
c55f4bb with a7c396b's finish stage, took 85 minutes, the deck's DRC ending last. The
verdict line::

    SIGNOFF FAIL fecrx (not signed off): 17 passed; failed: gatesim, equiv, rtl, power, ir; open:
    routing, antenna, drc, lvs, slack, clocks, electrical

The equivalence, RTL, gate-simulation, power and IR checks
now pass their own items. Each reports FAIL only because signoff/pending of c55f4bb still lists
it ("nothing fails under the pending row: remove the row"), and those rows are removed here.

=================  ==========================================  ==========================================
Check              Run 31                                      Run 32
=================  ==========================================  ==========================================
equiv, rtl         five client_data registers differ           pass (pending row left over)
gatesim            0 of 12 on the final netlist                24 of 24 (pending row left over)
power, ir          no activity on the final netlist            pass; 222.4 mW; IR drop 9.25 mV on VPWR,
                                                               9.19 mV on VGND (0.51% of 1.8 V)
setup, ss          -3.926 ns, TNS -141.3 ns                    -4.075 ns, TNS -140.2 ns, 163 endpoints
                                                               (readout3_macro[2] to rd_data[17])
hold               -0.848 ss, -0.354 ff                        -0.739 ss (writeback_read_enable[4] to
                                                               macro 4's web0), -0.476 tt, -0.325 ff
                                                               (u_egress.gfec_row[8] to efec_row[8] SCD)
port skew          0.880 ns (client_data[21], gated leaf)      0.765 ns (client_data[0] at 7.601 ns
                                                               against a mean of 6.836 ns)
clock slew, tt     189 ps                                      213 ps (client_data[17])
slew, ss           382 pins, worst 6.84 ns                     360 pins, worst 6.13 ns
capacitance        108 pins, list RAM dout0 369 fF             106 pins, list RAM dout0[3] 456 fF
routing shorts     156                                         137
LVS                3 shorts; 7,621 and 69 macro-edge faults    4 shorts; 8,787 and 286 macro-edge faults
antennas           1,081 nets                                  1,078 nets
DRC by the deck    4,322 (m3.6 2,996, m2.2 687, m1.2 485)      1,962 (m2.2 922, m1.2 872, m3.2 72,
                                                               m1.7 52; m3.6 0)
=================  ==========================================  ==========================================

The client_data port registers now sit on an ungated leaf, but their leaf arrives 0.77 ns after
the core_clk mean at ss and with 213 ps of clock slew at tt. They lie at the east edge
(x = 3,220 um); why their leaf is late was not traced. The setup and routing classes are those of
run 31: the readout select across the stack (run 33 takes it out of the timing report), and
global routing's overflow over the stack.

The project's own checks on run 32 passed: the floorplan script (15 of 15), the four-state check
(no control output unknown in 392 cycles) and the scan shift through all 16 chains. The flow's
clock report of the final database (estimated parasitics) gives core_clk registers a mean of
7.219 ns at ss with a spread of 2.340 ns, and axi_clk registers 7.240 ns.

Not run on run 32: the timing ECO (flow/eco.tcl, trial on run 31's database in its commit
message), the B0 ECO, and the hand-off views.

The five checks whose only failure was a stale pending row (equiv, rtl, gatesim, power, ir) were
run again on run 32's build with the current pending list, six threads:

::

    PASS  equiv        6 of 6 items passed, 142 s
    PASS  rtl          6 of 6 items passed, 1081 s
    PASS  power        4 of 4 items passed, 1143 s
    PASS  gatesim      24 of 24 items passed, 1206 s
    PASS  ir           2 of 2 items passed, 1606 s
    figures: power_mw=222.37

These lines are not in runs/signoff.csv, which holds the whole run with --record.
