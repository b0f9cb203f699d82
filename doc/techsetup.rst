Technology set-up
=================

The block uses the ASAP7 kit as the OpenROAD flow installs it, and we never
copy or edit its files. At build time ``flow/tech/techsetup.py`` reads the kit
and writes our restrictions of it into ``build/tech``. Synthesis, layout and
the Vt check read only those files, so a change of policy is one edit in the
script.

=========================  ====================================================
File in build/tech         Contents
=========================  ====================================================
``cells.tsv``              every cell of the kit with its Vt, status and the
                           reason for an exclusion
``approved_cells.txt``     the logic cells that we use
``dont_use.txt``           patterns barred in synthesis and layout
``dont_use_synth.txt``     the same, plus the scan flops
``libs_slow.txt``          SS Liberty files at LVT, RVT and SLVT, macro last
``libs_fast.txt``          the same at FF
``lefs.txt``               technology LEF, cell LEFs and the SRAM's LEF
``vt_policy.json``         Vt suffixes and the SLVT limit
``m7_reserve.tcl``         M7 track figures for the reservation
``layer_rc.tcl``           per-layer R and C for estimation before routing
``layer_rc_check.txt``     those values beside the extraction rules
=========================  ====================================================

``make tech`` writes them, and ``make tech-test`` runs the Vt check on the two
cases in ``tests/cases``.

Approved cells
--------------

The libraries are the five groups (AO, INVBUF, OA, SIMPLE, SEQ) that the
platform's configuration lists for its worst and best corners, at LVT, RVT and
SLVT. Of these we exclude the groups below, in every Vt. The patterns in
``dont_use.txt`` are checked against the cell table when they are written, and
a pattern that matches no cell stops the set-up.

==================  ==============================  ===========================
Group               Cells                           Reason
==================  ==============================  ===========================
no scan twin        DFFHQx4                         Its Q output has no scan
                                                    flop to swap to, since
                                                    SDFH has QN only.
falling edge        DFFLQN, DFFLQx4, SDFL           All registers are
                                                    rising-edge, and a
                                                    falling-edge flop in a
                                                    chain needs a lockup latch.
latch               DHL, DLL                        The design holds no latch
                                                    and no chain crosses a
                                                    clock, so none is needed.
delay cell          HB1xp67 to HB4xp67              Long intrinsic delay.
                                                    Hold repair pads with
                                                    BUFx2.
weakest drive       all xp2, xp25 and xp33 cells    A third of x1 drive or
                                                    less. At SS they are the
                                                    slowest arcs under any
                                                    wire, and most have no
                                                    larger twin to resize to.
adder cell          FAx1, HAxp5                     Inverted outputs and weak
                                                    drive. Our few sums map
                                                    better to plain gates.
clock-gate variant  ICGx2p67DC to ICGx8DC           Not described by the kit.
                                                    ICGx1 to ICGx5 cover every
                                                    drive.
==================  ==============================  ===========================

The SRAM-Vt flavour and the multi-bit flops, whose timing is made up at one
corner and which have no layout, are not loaded at all. Synthesis also bars the
scan flops (SDFH), because the layout swaps them in after the floorplan. The
asynchronous-reset flop DFFASRHQNx1 has no scan twin either, but only the reset
synchronisers use it and they stay out of the chains. Tap, fill and decap cells
come from the cell LEFs and are approved for the layout.

This leaves 411 logic cells, 137 at each Vt, and the 12 scan flops for the
layout.

Vt policy
---------

LVT and RVT are free. SLVT may be at most 28% of the standard cells.
``flow/tech/vt_share.py`` counts the cells of a gate netlist or DEF by their Vt
suffix and fails when SLVT is above the limit that ``vt_policy.json`` gives.
Tap, fill and decap cells are not counted, because they would dilute the
share, and neither are the SRAM macros. A kit cell of another Vt flavour also
fails the check. The synthesis rule runs it on the netlist, and it takes the
DEF that each layout stage saves in the same way.

``tests/cases/vt_share_slvt_heavy.v`` has 4 SLVT cells of 10 and must fail.
``tests/cases/vt_share_mixed.def`` has 1 of 7 and must pass.

M7 reservation
--------------

A third of the M7 tracks, evenly spread, is held free for the chip's wiring
over the block. M7 runs vertically with a pitch of 64 nm and a wire of 32 nm
(technology LEF), and the platform's track definition puts the first track
16 nm from the die's left edge. We reserve track 1 and
every third track after it, so the reserved wires stand at

   x = 0.080 + k * 0.192 um, for k = 0, 1, 2 ...

The layout places an obstruction one wire wide (32 nm) on each, over the whole
height of the die. The next track then lies 32 nm from the obstruction's edge,
which is the M7 minimum spacing, so the router keeps both neighbours. The
figures are in ``m7_reserve.tcl`` (``m7_reserve_offset``,
``m7_reserve_pitch``, ``m7_reserve_width``), and the set-up stops if the track
pitch and the LEF pitch disagree.

Layer resistance and capacitance
--------------------------------

Before routing, the flow estimates wires with one resistance and capacitance
per um for each layer. The first build took M2 to M7 from the platform's wire
parasitics file (``setRC.tcl``), whose values were fitted to OpenRCX
extraction of other designs. On our routed block they missed by up to 30%
(M2 resistance) and 16% (M6 capacitance), so the set-up now takes each
layer's figures from extraction of our own routed block. Vias V1 to V6 keep
the platform's values. Units are those of the Liberty files (kilohm and fF
per um).

The method is the one the own check ``rc_correlation.py`` uses. OpenRCX
extracts the routed block of commit e5dfbbd with the platform's rules
(``rcx_patterns.rules``), one RC segment per wire shape, so that every
resistance and capacitance belongs to one layer. For each layer we sum the
resistance, the ground and coupling capacitance and the routed length, and
divide. The totals stand in ``techsetup.py`` (``EXTRACTED_RC``) with that
source run.

=====  ==========  ================  ===========  =================
Layer  Length um   R (kilohm/um)     C (fF/um)    Platform's R, C
=====  ==========  ================  ===========  =================
M2     94,760      0.03218           0.1705       0.04623, 0.1845
M3     143,004     0.03273           0.1456       0.03633, 0.1540
M4     168,513     0.01843           0.1788       0.02031, 0.1894
M5     121,312     0.01928           0.1678       0.01930, 0.1716
M6     85,961      0.01211           0.1619       0.01186, 0.1761
M7     31,771      0.01279           0.1570       0.01253, 0.1470
=====  ==========  ================  ===========  =================

The first set came from the routed block of commit db85bed. On the final
run of Release 1.0 its M6 capacitance came out 9.3% low and the rest within
3%, and the values above replaced it.

For ``set_wire_rc`` we take, for signals, M2 to M7 weighted by their routed
length (0.0227 kilohm/um, 0.1648 fF/um), since a placed net's estimate has
no layer of its own. The router's estimates give clock nets these signal
figures too, whatever ``set_wire_rc -clock`` says. Clock nets alone,
extracted on the routed block of commit 185e107 (42,052 um, a fifth of it on
M2 and M3 at the register pins), carry 0.0210 kilohm/um and 0.1364 fF/um,
17% less capacitance than the signal mix because they run sparser. The
tree builder runs with these as its signal figures (``clock_wire_rc`` in
``layer_rc.tcl``), and the signal figures come back after it.

``layer_rc_check.txt`` lists each layer's figures beside the platform's
fitted values and the extraction rules' values for a minimum-width wire with
both neighbours at minimum spacing. The M2 resistance the platform fitted
holds the vias and jogs of short wires, which our long M2 runs in the band
do not have. Its M6 capacitance is that of denser M6 than the block has.

Correlation on the routed block
-------------------------------

The own check ``rc_correlation.py`` compares these values with OpenRCX
extraction of the routed block, layer by layer, as extracted R and C over
the estimate times the routed length. It must hold on the run that signs
off, not only on the run that the values came from. On the final layout
(commit 23fdbe0, Release 1.1) every layer lies within 10% of the
estimate, and all but
the M5 capacitance within 3%:

=====  ==========  ========  ========
Layer  Length um   R ratio   C ratio
=====  ==========  ========  ========
M2     100,214     0.998     1.009
M3     146,702     1.001     1.004
M4     157,282     1.004     0.974
M5     113,069     1.005     0.969
M6     98,904      1.006     1.011
M7     50,981      1.001     1.011
=====  ==========  ========  ========

The final run of Release 1.0 (commit 6a0af05) had M6 capacitance at 1.093 of
the values then in use, which came from an earlier block with 16% less M6
wire in the band.

With the platform's fitted figures, the layout of commit db85bed gave an M2
resistance of 0.696 and an M6 capacitance of 0.841 of the estimate, and M3
and M4 resistance of 0.907 and 0.910.

The stage margins in the plan (Stage margins) are the other half of what
this set-up hands on: they say how far each stage's prediction on these
values strayed from extracted slack on this block. They come from eleven
placement draws of the flow of commit 23fdbe0 and are checked on the final
layout, whose seed no draw used:

===============  =============  ==============  ==============  ===================
Stage            Margin         Draws, worst    Draws, mean+3sd  Final layout worst
===============  =============  ==============  ==============  ===================
placement        110 ps (11%)   82.4 ps         106.3 ps        59.3 ps
clock tree       70 ps (7%)     51.9 ps         67.1 ps         61.4 ps
global route     100 ps (10%)   52.7 ps         67.6 ps         61.3 ps
===============  =============  ==============  ==============  ===================

Each margin is the larger of the draws' worst miss and their mean worst
miss plus three standard deviations, plus the stage's repeat spread (27.7 ps
at global route, from port budgets that count from the register nearest the
mean clock arrival), rounded up to 5 ps. The plan gives every draw's seed
and figures. A block that reuses them should expect misses of this size:
one layout's misses say little, since the worst placement miss ranged from
23.4 to 82.4 ps over the draws.

For another block
-----------------

Another block runs ``make tech`` with its own policy by changing the
constants at the head of ``techsetup.py``: the excluded groups
(``EXCLUDED``), the SLVT limit (``SLVT_MAX_SHARE``) and the M7 reservation
(``M7_RESERVE_EVERY``, ``M7_RESERVE_FIRST``). It should keep our layer
figures for its first layout, then measure its own with ``make
rc-extraction`` and replace ``EXTRACTED_RC`` once its layers move by more
than a few percent. Its stage margins start from ours and are calibrated on
its own routed block in the same way.

These figures do not cover:

* other blocks' wiring. They come from one block, whose band of logic
  between two rows of SRAMs sets the mix of long and short wires.
* other RC corners. The kit has one set of extraction rules, and both
  timing corners use it.
* SRAM paths in detail. The SRAM has a typical-only timing view with 10%
  derate, so every path into or out of it is an estimate.
