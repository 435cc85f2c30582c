Runs
====

One row a run that decided something. Slack is at the slow corner (ss, 1.60 V, 100 C) with 360 ps
of setup uncertainty; hold at the fast corner. Slack is that of the last stage that reported
timing, which for runs 10 to 28 is the clock tree on placement parasitics and from run 29 the
whole sign-off run on extracted parasitics (run 30, whose sign-off results were lost, gives the
clock tree's). Run 23 was the tree
built on run 22's placement without the builder's clock-net repair (r19_wire_length.rst). Overflow is global
routing's total in tracks, DRC the detailed router's count of violations. A dash is a figure the run did not reach.

=====  ========  ============================  ========  =========  =========  =========  ========  ==========  ===================================
Run    Commit    Stage reached                 WNS (ns)  TNS (ns)   Hold (ns)  Overflow   DRC       Cell area   Record
=====  ========  ============================  ========  =========  =========  =========  ========  ==========  ===================================
1      65134c8   bench                         --        --         --         --         --        --          r01_bench_first.rst
2      c23f2d4   bench, coverage, mutants      --        --         --         --         --        --          r02_mutants.rst
3      65134c8   synthesis (four mappings)     --        --         --         --         --        1.07 mm2    r03_synthesis_trials.rst
4      202cec3   global placement (CI)         --        --         --         --         --        1.10 mm2    r04_ci_first.rst
5      d456357   global placement (CI)         --        --         --         --         --        1.11 mm2    r05_ci_pass.rst
6      9956bed   placement with repair         -1.466    -14.81     +0.140     --         --        1.50 mm2    r06_placement.rst
7      6ae8203   placement with repair         -0.372    -6.938     +0.152     --         --        1.51 mm2    r07_placement_met.rst
8      6ae8203   clock tree                    -0.450    -3.455     +0.068     --         --        --          r08_clock_tree.rst
9      030420b   bench, coverage, mutants      --        --         --         --         --        --          r09_solver_d_zero.rst
10     5443f3c   clock tree, global route      -0.623    -31.33     +0.032     stopped    --        --          r10_clock_branches.rst
11     1b0a437   clock tree, global route      -0.019    -0.019     +0.070     stopped    --        --          r11_density.rst
12     8077e00   global route                  -0.099    -0.099     +0.059     102,291    --        --          r12_first_pass.rst
13     283f41c   bench, coverage, mutants      --        --         --         --         --        --          r13_cut_frames.rst
14     5655970   global route                  -0.082    -0.082     +0.067     70,593     --        --          r14_stack_crossings.rst
14 B0  22cf233   B0 ECO on run 14's tree       -0.097    -0.191     +0.039     --         --        --          r14_b0_eco_trial.rst
15     c1d6132   global placement (stopped)    --        --         --         --         --        --          r14_stack_crossings.rst
16     0c9ff83   clock tree, global route      +0.007    0          +0.076     68,532     --        --          r14_stack_crossings.rst
17     d554c46   global route                  -0.000    -0.000     +0.077     64,891     --        --          r17_channels.rst
18     7e32af9   global route                  -0.004    -0.004     +0.066     58,981     --        --          r17_channels.rst
19     0f22f64   clock tree (global route      -0.004    -0.004     +0.066     --         --        --          r19_wire_length.rst
                 stopped)
20     667596f   global route                  -0.749    -1.461     +0.070     23,355     --        --          r19_wire_length.rst
21     --        placement (stopped)           --        --         --         --         --        --          r19_wire_length.rst
22     a7f59a1   global route                  -0.380    -7.822     +0.074     20,418     --        --          r19_wire_length.rst
24     3120773   global route, antennas        -0.380    -7.822     +0.074     12,834     --        --          r24_first_route.rst
                 (stopped)
25     de0b632   detailed route (stopped       -0.251    -0.497     +0.040     7,746      40,202    --          r24_first_route.rst
                 after 3 passes)
26     ca9a3f6   global route                  -0.332    -0.342     +0.062     8,778      --        --          r24_first_route.rst
27     2808e76   global route                  -0.156    -0.820     +0.074     10,406     --        --          r24_first_route.rst
28     1b9aa5b   clock tree                    -0.251    -0.497     +0.040     --         --        --          r24_first_route.rst
29     5710e7c   sign-off (run 25's global     -8.301    -209.1     -1.702     7,746      5,168     1.58 mm2    r29_first_gds.rst
                 routes, 8 router passes)
30     5bc7207   GDS (10 router passes;        -0.933    -13.06     +0.075     5,348      2,316     --          r29_first_gds.rst
                 sign-off lost)
31     718bc13   sign-off (finish stage again  -3.926    -141.3     -0.354     5,125      2,409     1.58 mm2    r31_rebuild.rst
                 at 2ed7a0e)
32     c55f4bb   sign-off (run 31's global     -4.075    -140.2     -0.325     5,135      2,182     1.58 mm2    r32_ungated_ports.rst
                 placement, finish a7c396b)
33     5384b71   detailed route, 10 passes;    -1.692    -23.45     -0.572     8,236      3,323     --          r33_readout_registers.rst
                 ECO stopped in its route
34     e29fa75   sign-off (ECO of fe8f17d)     -2.274    -53.1      -0.287     3,248      735       1.59 mm2    r34_stack_crossings.rst
35     880278e   clock tree (databases lost)   -0.16     -0.227     +0.066     --         --        --          r36_clock_on_guides.rst
36     6caf710   global route, clock           -7.633    -1,267     -5.110     5,986      --        --          r36_clock_on_guides.rst
                 balanced on the guides
39     a53edca,  global route (balancing       -7.031    -308.1     -0.374     2,124      560       --          r39_balancing_kept_or_not.rst
       d02bebe   not kept), detailed route
40     ca93ae5   sign-off (make signoff from   -25.314    -508.8     -0.087     2,124      281       1.58 mm2    r40_clean_checkout.rst
                 a clean checkout)
41     ca93ae5   placement, congestion probe   +0.022     --         +0.155     3,025      --        --          r41_north_channel.rst
                 (trial: list RAM 6.9 um
                 lower)
42     b0bf657   sign-off (run 40's route,     -9.655     -207.6     -0.077     2,124      269       --          r42_list_ram_nets_kept.rst
                 ECO again; in two parts)
42 B0  4d9a50b   B0 ECO on run 42's final      --         --         --         --         249       --          r42_list_ram_nets_kept.rst
                 database; base layers FAIL
43     4d9a50b   placement, congestion probe   -0.084     --         +0.154     6,954      --        --          r43_corridor.rst
                 (trial: keep-out 50 um
                 higher)
44     8824833   sign-off (run 40's route,     -13.202    -268.7     -0.090     2,124      236       1.58 mm2    r44_eco_extraction_b0_held_nets.rst
                 ECO on corner extraction)
44 B0  83ba7ab   B0 trials on run 42's final   --         --         --         --         25        --          r44_eco_extraction_b0_held_nets.rst
                 database, A0's nets held;
                 base layers FAIL (18 li1
                 polygons)
45     e85f572   detailed route, via-in-pin    --         --         --         --         21,683    --          r44_eco_extraction_b0_held_nets.rst
                 on li1 (stopped after three
                 passes)
46     45eb36e   ECO (stopped in its route)    --         --         --         --         --        --          r44_eco_extraction_b0_held_nets.rst
47     372dc60   sign-off (run 44's ECO        -9.313     -321.5     +0.014     2,124      151       1.58 mm2    r44_eco_extraction_b0_held_nets.rst
                 database, second ECO round)
47 B0  e85f572   B0 on run 47's final          --         --         --         --         18        --          r44_eco_extraction_b0_held_nets.rst
                 database; base layers FAIL
                 (18 li1 polygons)
48     c022eaf   sign-off (make release from   -6.897     -173.0     -0.002     2,124      189       1.58 mm2    r48_clean_checkout_via_in_pin.rst
                 a clean checkout; sign-off
                 runs apart)
48 B0  c022eaf   B0 on run 48's final          --         --         --         --         29        --          r48_clean_checkout_via_in_pin.rst
                 database; base layers PASS
49     c022eaf   placement, congestion probe   +0.051     --         +0.154     2,135      --        --          r49_list_ram_address.rst
                 (trial: list RAM's port 1
                 address held at its select)
50     157c914   ECO round 1, stopped          -7.550     --         -0.488     2,878      867       --          r50_repaired_rtl.rst
                 (repaired RTL, 268 spare
                 groups in the channels)
51     c3b5f77   placement, congestion probe   -0.006     --         --         1,920      --        --          r50_repaired_rtl.rst
                 (trial: run 48's 230 spare
                 groups outside the stack)
52     4f525fa   sign-off (run 50's route;     -6.816    -108.3     -0.148     2,878      556       1.58 mm2    r52_repaired_layout.rst
                 ECO routes in sessions of
                 their own); rtl and
                 crossings FAIL
52 B0  ec4419f   B0 on run 52's final          -6.816    -108.4     -0.148     --         566       --          r52_repaired_layout.rst
                 database; base layers PASS
53     0e9cbd4   detailed route (AXI reset     -7.358    -177.1     -1.169     8,463      4,235     --          r53_global_route_iterations.rst
                 mend; ECO stopped)
54     eb14972   global route, twenty          --        --         --         22,390     --        --          r53_global_route_iterations.rst
                 iterations (stopped)
55     afc35e0   sign-off (global route of     -15.507    -43.86     +0.037     3,893      898       1.59 mm2    r55_layout.rst
                 ten iterations; ECO routes
                 capped at ten passes,
                 20919ea); rtl and crossings
                 PASS
55 B0  de80587   B0 on run 55's final          -15.507    -44.08     +0.037     --         899       --          r55_layout.rst
                 database; base layers PASS
56     7927183   third ECO round on run 55's   -1.538     -14.59     +0.050     --         829       --          r56_third_eco_round.rst
                 second, by hand (probe;
                 extraction, gfec mode)
57     a4e8c85   bench, coverage, mutants;     --        --         --         --         --        --          r57_row_change_sweep.rst
                 GFEC row-change sweep (A0,
                 B0, LOCATORS 6 and 8)
58     d342a3b   detailed route (six-entry     -1.102     -116.3     -0.806     3,340      1,164     --          r58_row_change_layout.rst
                 list queue, 08eb147; clock
                 balancing floor; slack on
                 the global route's guides,
                 hold at ss; ECO not reached)
59     6323179   A0 sign-off (repaired RTL,    -0.465     -14.6      +0.046     3,340      956       1.62 mm2    r59_layout.rst
                 08eb147; route check mended
                 12 detours); B0 built and
                 route-checked; no sign-off
60     492a3c3   A0 to GDS again; macro deck   --         --         --         3,340      881       --          r60_macro_deck.rst
                 (607 markers); no sign-off
61     d59ec3e   A0 from run 60's tree,        -0.484     -16.55     +0.045     3,340      236       1.62 mm2    r61_routes_off_macros.rst
                 guides round the SRAMs; B0;
                 both sign-offs
62     b37eb58   A0 to GDS; list RAM corners   -0.738     -2.953     -0.054     5,140      368       1.63 mm2    r62_list_ram_corners.rst
                 cleared (9d3182c); A0
                 sign-off; B0 stopped at its
                 route check
=====  ========  ============================  ========  =========  =========  =========  ========  ==========  ===================================
