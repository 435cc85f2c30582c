Run 49: the band under the list RAM, and its port 1 address held at the select
=============================================================================

Cause
-----

Short openroad python scripts, not part of the flow, read run 47's global-routed database (run
40's guides), its placement and its congestion report. They count, for a cut across the band or a
channel, the guides that cross it against the free tracks of each layer less the flow's layer
adjustment, with every macro's box taken as fully blocked on met1 to met4. That is an
approximation of the router's own capacity:

=============================================  ==============  ==============  ======
Cut                                            met1 (use/cap)  met3 (use/cap)  Load
=============================================  ==============  ==============  ======
band under the list RAM, west mouth x = 1,684  380 / 238       317 / 287       133%
band under the list RAM, middle x = 1,924      247 / 194       212 / 234       107%
corridor under the keep-out, x = 2,300         141 / 134       104 / 159       84%
corridor under the keep-out, x = 2,700         162 / 134       114 / 159       94%
list RAM's north channel, middle               15 / 62         23 / 56         32%
=============================================  ==============  ==============  ======

The list RAM's north and east channels have tracks to spare, and the band's west mouth is the
choke. Of the 510 nets through that mouth, at least 408 have a driver or a load in the GFEC
corrector, whose 1,763 registers straddle it (x = 1,295 to 2,115 um): its queue entries, queue
counts and fetch state. The four nets with the most overflow in grid cells inside a macro (55,
51, 46 and 34 cells) are bits of the list RAM's port 1 read address. The gfec_rdb_address
registers stand at the macro's west edge with the corrector, the select that drives addr1 (a22o
cells) at its south-east corner beside efec_rdb_address, and the addr1 pins at its east edge, so
each bit crosses the macro and global routing takes it over the top.

Trial
-----

Global placement held the 16 port 1 address registers (gfec_rdb_address and efec_rdb_address)
at the list RAM's south-east corner, 40 um in from its east edge and just below it, by the
placement stage's existing hold at the crossings. Run 47's synthesis, scan netlist, floorplan and
grid were copied into a clone of c022eaf with their stamps, and the trial's global placement and
placement ran at three threads (1,470 s). Both placed databases were then routed globally by
flow/congestion_probe.tcl, and the reports summed by 120 um tiles as in run 41:

==============================================  ==============  ==============
Placed database, probe on placement             Run 47 (= 40)   Run 49
==============================================  ==============  ==============
Setup at ss after placement repair (ns)         +0.031          +0.051
Overflow in the congestion report (tracks)      1,813           2,135
of it in grid cells without capacity            1,085           1,187
x 1,680-1,800, y 1,440-1,560 um                 53              99
x 1,680-1,800, y 1,560-1,680 um                 34              70
x 1,680-1,800, y 1,680-1,800 um                 52              110
x 1,560-1,800, y 2,040-2,160 um                 184             141
==============================================  ==============  ==============

The north-west corner of the list RAM lost a quarter of its overflow, but the three tiles of the
band's west mouth doubled. Moving the address to the select took the address wires off the macro
but put the corrector's wires to the address registers through the mouth instead, since the
corrector still computes the address at the west. The change was not kept.

What it points to: the mouth needs fewer of the corrector's nets, not a shorter path for any one
net. Keeping the corrector's queue west of the mouth, or giving the band more rows by moving the
list RAM's west edge, are the next candidates; neither has been tried. The probe's picture is
r49_probe.png.

Not run: the trial's tree, routing or timing beyond placement.
