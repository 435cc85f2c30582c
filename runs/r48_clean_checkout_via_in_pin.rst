Run 48: both steppings from a clean checkout, with A0's access vias inside their pins
=====================================================================================

Cause
-----

Run 47's B0 changed li1 in 18 places. Each was the li1 enclosure of an A0 access via that stood
5 nm outside its pin, on a net that B0's route took again. B0 routes with via-in-pin on li1, so
it could not put such a via back. From commit c022eaf the route stage and both ECO rounds of A0
route with the same rule (-via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1), so that no
A0 via leaves its pin.

Run
---

A clone of c022eaf with an empty build folder ran `make release` at twelve threads (09:40 to
12:34 for the flow). The flow built A0 to GDS with its views, ran the floorplan script, the
four-state check, the scan shift and the clock report, built B0 with its views, and compared the
base layers. Both sign-off runs stopped at once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since the Makefile passed --release together with --record. The two sign-off runs were then started
on their own on the same build with --record alone, A0 first and B0 after it (a B0 run started
beside A0's was stopped by a memory guard at 4.1 GB free). The Makefile now passes --record by
default and --release alone for `make release`.

Global routing was that of runs 39 and 40 to the track (2,124 tracks of overflow, -7.582 ns on
its estimate). The rule cost the route stage little:

=============================  ==========================  ==========================
Detailed route                 Run 40 (no via-in-pin)      Run 48 (via-in-pin on li1)
=============================  ==========================  ==========================
passes 1, 2, 3                 68,713 / 22,530 / 20,092    71,050 / 25,080 / 21,683
after ten passes               560                         540
ECO round 1 (twenty passes)    236 (run 44)                267
ECO round 2 (twenty passes)    151 (run 47)                189
=============================  ==========================  ==========================

The first ECO round saw -11.265 ns of setup and -0.514 ns of hold on its extraction, put in 22
buffers by repair_design and 1,082 hold buffers, and routed 3,121 nets again. The second round
saw -12.490 and -0.078 ns, put in 6 buffers and 21 hold buffers, and routed 382 nets again.

Results
-------

A0's sign-off gave SIGNOFF OPEN with 22 checks passed. Every open check is listed in
signoff/pending.

=====================================  ============================  ============================
Check                                  Run 47                        Run 48
=====================================  ============================  ============================
setup at ss                            -9.313 ns (111, TNS -321.5)   -6.897 ns (87, TNS -173)
setup at tt                            -1.809 ns                     -0.043 ns (2)
hold, worst corner                     +0.014 ns at tt, met          -0.002 ns at tt (1)
port skew at ss                        0.585 ns                      0.574 ns
clock slew at tt                       952 ps (26 pins)              939 ps (26 pins)
slew / capacitance pins over at ss     222 / 72                      216 / 72
router's faults / shorts               180 / 16                      195 / 15
DRC by the deck                        75                            49 (m1.2 26, m2.2 15)
LVS shorts / wires at SRAM edges       3 / 234                       1 / 239
antenna nets                           1,266                         1,239
IR drop, VPWR                          0.52% (9.42 mV)               0.52% (9.39 mV)
power (bench workload)                 223.7 mW                      223.7 mW
=====================================  ============================  ============================

The worst setup path is the egress's count of ones again (u_egress.count3_ones[3] to
frame_ones[17]). The new hold miss is 1.9 ps at tt, from u_frame_buffer.wb3_flip[21] to macro
5's din0[21]. The ECO repairs hold at the slow and fast corners only, which both meet it (+0.062
and +0.047 ns). The routing faults, DRC and LVS misses still sit over and round the list RAM.

The project's own checks passed: the floorplan script (utilization 47.3% at the floorplan, spare
reach 95.4 um, pins on their sides), the four-state check (no unknown control output in 392
cycles) and the scan shift through all 16 chains. The clock report ran on the final database and
gives the 68 core_clk port registers 7.115 to 8.395 ns at ss about a mean of 7.780 ns, where
sign-off measures 0.574 ns of port skew. It printed its estimator's EST-0026 warning (a missing
route to a pin) up to the message limit of 1,000, so it times some nets without their routes;
that was noticed and not followed up.

B0 on run 48
------------

The ECO used 22 spare gates for the eight-error readout and 10 for the stage-two status, and
routed its 98 nets with A0's other wiring held. The route ended at 29 violations (18 on run
47). The base-layer comparison passed on all 27 layers through li1 that both files carry
(154 s)::

    PASS 67/20 li1.drawing: 14853557 shapes, 0 polygons differ, 0.0000 um2
    BASE LAYERS PASS: all 27 layers present match (154 s)

B0's sign-off gave SIGNOFF OPEN with 23 checks passed: frozen 6 of 6, equiv 6 of 6 against the
patched RTL, bench 16 of 16 (latency 2,048 and 4,544 cycles), gatesim 24 of 24. Its misses are
A0's and those of the ECO's own nets:

=====================================  ============================  ============================
Check                                  A0, run 48                    B0, run 48
=====================================  ============================  ============================
setup at ss / hold at tt               -6.897 / -0.002 ns            -6.897 / -0.002 ns
router's faults / shorts               195 / 15                      213 / 25
DRC by the deck                        49                            53 (m1.2 30)
LVS shorts                             1                             6
antenna nets                           1,239                         1,241
slew / capacitance pins over at ss     216 / 72                      233 / 74
=====================================  ============================  ============================

The ECO's new faults lie between its nets and A0's held wires near the spare groups in the
corrector's area (b0_correction_enable_15, u_rs_corrector.codeword_solved_count[19]).

Not run
-------

The release bars (`signoff run --release`) were not applied to either stepping. The hand-off
views of both steppings were built by make but not read beyond their presence.

The picture is r48_final.png (make image STAGE=final on the clone).
