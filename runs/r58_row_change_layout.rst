Run 58: layout of the six-entry list queue (under way)
======================================================

Cause
-----

Commit 08eb147 changed the GFEC readout (runs/r57_row_change_sweep.rst), so A0 is laid out again
from synthesis, and B0 and both sign-offs follow on its final database.

Run
---

A clone of commit 08eb147 with an empty build folder ran ``make final`` at twelve threads
(FECRX_THREADS=12) from 15:23. Synthesis gave 102,808 cells (run 55: 101,144). The stages through
the clock tree ran at 08eb147:

==============================  ==========================  ==========================
Stage                           Run 55                      Run 58
==============================  ==========================  ==========================
placement: setup at ss          +0.033 ns                   -0.082 ns, TNS -0.741
placement: west strip, north    48.4%, 45.9%                49.1%, 46.3%
clock tree: setup after repair  -0.040 ns                   -0.630 ns, TNS -25.93
clock tree: hold after repair   +0.066 ns                   +0.074 ns (4,042 hold buffers)
global route: overflow          3,893 (ten iterations)      3,340 (ten iterations)
==============================  ==========================  ==========================

The clock tree's worst path after repair is the RS solver's discrepancy chain,
u_rs_solver.syndrome[15][6] to previous[18], 11.5 ns of logic, launched 0.72 ns after its capture
register's clock.

The first global route
----------------------

The global-route stage measures the clock branches on the guides and balances them
(flow/clock_rebalance.tcl). Its first leaf step tapped three free leaves (clknet_leaf_975, 978 and
984, 17 registers) on core_clk_input_net_16287, the clock input buffer's net ahead of the root's
delay chain: the nearer tree nets had their four taps a round already, and the search took the
latest pin below the target without a floor. The leaves arrived 4.6 to 4.8 ns early. The step
lowered the summed lateness from 3,258 to 2,793 register-ns, so it was kept, and the stage timed
at -4.518 ns of setup and -4.675 ns of hold at ss (run 55's stage: -1.328 and -0.395). The run was
stopped in its detailed route at 17:55.

Commit d342a3b takes a tap pin only when its estimated arrival is within 0.5 ns below the
branch's target, and undoes a step, or the whole balancing, that raises the largest offset by more
than 0.5 ns. The global-route stage ran again at d342a3b from 18:00:

==============================  ==========================  ==========================
Global route                    First (08eb147)             Second (d342a3b)
==============================  ==========================  ==========================
balancing: spread               3,258 to 2,776 reg-ns       3,258 to 2,213 reg-ns
balancing: largest offset       1.296 to 4.752 ns           1.296 to 1.303 ns
taps: arrival after estimate    0.31 to 0.71 ns (mean)      0.12 to 0.16 ns (mean)
setup at ss (guides)            -4.518 ns, TNS -137.9       -1.102 ns, TNS -116.3
hold at ss (guides)             -4.675 ns                   -0.806 ns
==============================  ==========================  ==========================

Detailed route
--------------

The route stage ran from 18:23 to 20:29 on the second global route: pin access and the initial
pass, then ten optimization passes, 1 h 52 min in the router (run 55: 2 h 02 min).

==============================  ==========================  ==========================
Detailed route                  Run 55 (afc35e0)            Run 58 (d342a3b)
==============================  ==========================  ==========================
violations after the first      73,447                      74,985
passes 1 to 5                   26,638 / 23,539 / 5,518 /   26,088 / 23,014 / 5,349 /
                                2,709 / 2,100               2,466 / 1,951
passes 6 to 10                  1,912 / 1,802 / 1,535 /     1,775 / 1,601 / 1,414 /
                                1,271 / 1,079               1,390 / 1,164
wire length                     7,421,098 um                7,481,194 um
antenna nets (not repaired on   1,264                       1,263
a route with violations)
==============================  ==========================  ==========================

The picture after detailed routing, supplies hidden, is r58_route.png (flow/image.tcl on
route.odb); the global route's congestion map is r58_congestion.png.

Not yet run
-----------

The ECO's first round began at 20:29. The extraction of route.odb at both corners (route_slow.spef,
route_fast.spef) read, in the round's opening timing summary, -1.261 ns of setup (TNS -57.20 ns)
and -0.876 ns of hold, the worst hold endpoint u_rs_locator[4].locator.entry[29] on its scan input.
The round was stopped at 20:36 in its repair, before it had written anything; no database after
route.odb exists. From commit 77d2adc
the first two ECO rounds' routes stop after five passes and the third's after ten. The three ECO
rounds, the finish, B0, the hand-off views, the base-layer comparison and both sign-offs remain.
The build folder holds every stage through route.odb; a clone of any later commit whose stage
inputs are unchanged goes on from there with ``make final``.
