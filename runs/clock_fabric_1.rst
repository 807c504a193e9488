fab_clk insertion of the top: cause and repair (run rel11-3)
=============================================================

Run rel11-2's top read 355.7 ps of fab_clk insertion in full mode at SS in
the project's clock check (``make top-clocks``), over the plan's budget of
350 ps (Architecture, Budgets). Run rel11-1 had read 330.8 ps with the same
tree settings.

What was read
-------------

A trace of the latest fabric registers on run rel11-2's routed top (flat,
both netlists, SS, full) showed the tree built by ``clock_tree_synthesis``
12 levels deep (CTS-0017), about 25 to 35 ps a stage: the fab_clk port
buffer at 25 ps, the fabric test mux (OA222x2, LVT) at 74 ps, then ten
buffers, the last two BUFx8 at 35 ps each. 1,226 registers lay over 350 ps.
The tree's leaves aimed at the libraries' slew of 35.7 ps at the registers
(LPN-0154), which keeps leaves small (about 26 registers) and the tree deep.

Trials at the clock tree stage
------------------------------

Each trial rebuilt the tree stage from run rel11-2's placed database
(``5_detail_place.odb``) in a scratch session, and read the fabric
registers' arrivals with the placement estimate and the 5% late derate
(so above the routed figures; run rel11-2's own tree read 388.8 ps there
against 355.7 ps routed). Latest and mean register arrival, ps:

=====  ==========================================================  ======  =====
trial  change to the tree stage                                    latest  mean
=====  ==========================================================  ======  =====
D      none (run rel11-2's stage)                                   388.8  363.8
A      fabric test mux SLVT                                         384.0  356.8
B      A, and leaves aim at -max_slew 50 ps                         378.5  336.8
C      A, and -max_slew 60 ps                                       375.9  336.6
E      A, and inverters INVx8/11/13 SLVT in the tree's cells        407.6  381.8
F      E, and -max_slew 50 ps                                       376.2  342.3
G      A, and BUFx24 SLVT in the tree's cells                       420.2  387.2
J      B, and late leaves moved up the tree one at a time           373.0  336.8
=====  ==========================================================  ======  =====

Inverters and the larger buffer gave 13 levels in place of 12. The slew
aim of 50 ps took the tree to 10 levels; 60 ps gave 11 levels and clock-pin
slews of 59 ps at SS, too near sign-off's 60 ps limit at TT to keep. A
first form of the leaf moves, all at once and aimed at the mean, loaded a
few tree nets with ten leaves each and made the latest register later; the
kept form moves one leaf at a time, past 99% of the registers, and keeps a
move only if the tree's tail shrinks and its latest register comes no later
(3 moves kept, 9 undone in run rel11-3).

Repair (flow/top/6_cts.tcl, flow/top/clocks.tcl, flow/top/7_scan_clock.tcl)
------------------------------------------------------------------------------

Trial J: the fabric test mux is SLVT (kept from repair once the scan clock's
stage has wired it), the tree's leaves aim at a 50 ps slew, and late leaves
move up the tree (``retap_late_branches``).

Result on run rel11-3 (the routed top, ``make top-clocks``, every mode and
corner CLOCKS PASS)::

    fabric    registers earliest  latest    skew sram_first  sram_last
    fab_clk       15187    237.6   319.4    67.4      207.7      347.9

in full mode at SS: 319.4 ps of insertion against 350 (355.7 on run
rel11-2) and 67.4 ps of skew against 80 (75.3). The slew aim reaches the
PLL trees of the lane clocks too: the DAC flops' insertion rose by about
13.5 ps in every lane (lane 0: 302.7 ps against 345, was 289.2).
