Register file view
==================

Each bank holds four ``fakeregfile_128x64``. Their signal pins lie on M4 at the west edge of the macro (x = 0 to 0.024 um in R0), three tracks apart, and their 88 M4 supply bars start at x = 0.048 um. Of the 210 signal pins, 52 lie within the height of a bar (``rdata_out[0]`` at y = 0.048 to 0.072 um beside the VSS bar at y = 0.000 to 0.096 um), 208 in a bank.

Until commit 2609eef the layout, the GDS merge and the sign-off read a copy of the kit's view in which every bar started at x = 0.144 um. The wires into those 208 pins were therefore routed and checked against metal that the macro does not have. That copy and its rules are gone, and every level now reads ``$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef``, which sign-off also takes when a ``[[macro]]`` names no LEF.

Router against the kit's bars
-----------------------------

The bank was routed again from the released synthesis with the flow's settings unchanged. In its early iterations the router met the bars at the two mirrored (MY) register files, whose pins it reached with vias from M5. The route stage was repeated with a report of each iteration, on the same input and thread count, and ended equally with no violation.

============ ========== ========================================= ==============
iteration    all        M4 spacing to fixed metal at the pins     of them corner
============ ========== ========================================= ==============
1            679        231 (229 at the MY register files)        70
3            377        260 (245 at the MY register files)        90
5            259        227 (all at the MY register files)        69
6            4          0                                         0
end          0          0                                         0
============ ========== ========================================= ==============

The markers of iterations 1 to 5 lay between a bar's end and the M4 pad of a V4 on the pin, for example::

    violation type: Fixed Spacing
        srcs: net:_02430_ net:
        bbox = (74.0740, 40.3200) - (74.1350, 40.3440) on Layer M4

In the final layout no routed M4 of those nets enters the 24 nm gap between a pin and its bar. At the R0 register files the wires come in along the pin's track from the logic side and end on the pin's inner edge. At the MY ones the V4 pad stays 3 nm clear of that edge, 27 nm from the bar, and reaches out past the pin. A one-off trace of the final DEF, which is not kept in the project, found no routed M4 past a pin's inner edge at any of the 208 pins of either bank, and found 294 shapes when it was given an edge 20 nm further out. The 24 nm between each pin and its bar belongs to the macro's own view, and no rule is checked there on the router's side or at sign-off.

The 1.15 GHz bank, built the same way on the released pins, routed from 2,863 violations to 0, and its timing ECO and decap stages left none.

Results
-------

The timing figures below are the flow's reports (``make reports-wgs_bank``), not sign-off's. Sign-off ran the drc, lvs and routing checks alone.

============================== ================== ==================
figure                         wgs_bank           wgs_bank_1150
============================== ================== ==================
router violations, at the end  0                  0
route stage                    96 s               49 s
pins beside a bar, per bank    208                208
sign-off drc                   PASS               PASS
sign-off lvs                   PASS               PASS
sign-off routing               PASS               PASS
wire length (sign-off)         237,795 um         237,557 um
wire length, released record   237,744 um         237,458 um
setup slack, SS                +33.7 ps           +17.8 ps
hold slack, FF                 +7.1 ps            +9.9 ps
utilization                    59.6%              59.7%
============================== ================== ==================

Synthesis ran again for both banks and gave netlists equal byte for byte to the released ones. The released records in ``runs/signoff.csv`` were routed against the copy, and the routes against the kit's bars are 51 um and 99 um longer.

Not checked
-----------

The sign-off DRC cannot judge the gap between a pin and its bar. It takes a black box as its LEF pins and sets aside every marker that lies within the bounding box of the macro's pins on that layer, which on M4 covers the whole register file. It also ran on 58 of the die's 289 windows. The spacing of wires into these pins is judged only by the router's own check, which sign-off's routing check runs again afresh. That check skips a marker whose gap holds no routed metal, so the pins' own 24 nm to the bars is never flagged.

The tops (``wgs_top``, ``wgs_top_1150``), the key ECO bank and the metal-only ECO configurations were not rebuilt or signed off with the kit's view. Their configurations no longer name the copy, and their next build takes the kit's view through the bank.
