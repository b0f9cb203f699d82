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
extracts the routed block of commit db85bed with the platform's rules
(``rcx_patterns.rules``), one RC segment per wire shape, so that every
resistance and capacitance belongs to one layer. For each layer we sum the
resistance, the ground and coupling capacitance and the routed length, and
divide. The totals stand in ``techsetup.py`` (``EXTRACTED_RC``) with that
source run.

=====  ==========  ================  ===========  =================
Layer  Length um   R (kilohm/um)     C (fF/um)    Platform's R, C
=====  ==========  ================  ===========  =================
M2     92,966      0.03219           0.1684       0.04623, 0.1845
M3     126,667     0.03294           0.1503       0.03633, 0.1540
M4     157,727     0.01848           0.1740       0.02031, 0.1894
M5     97,765      0.01939           0.1633       0.01930, 0.1716
M6     102,232     0.01213           0.1481       0.01186, 0.1761
M7     48,753      0.01277           0.1601       0.01253, 0.1470
=====  ==========  ================  ===========  =================

For ``set_wire_rc`` we take, for signals, M2 to M7 weighted by their routed
length (0.0221 kilohm/um, 0.1614 fF/um), since a placed net's estimate has
no layer of its own. For the clock we take M5, since the tree is routed from
M4 up with its trunks on M5 and M6. The platform's own clock figure
(0.051 kilohm/um) is close to its M2 and overstates the tree's delay by
about a third.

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
(commit 6a0af05) every layer lies within 10% of the estimate, and all but
the M6 capacitance within 3%:

=====  ==========  ========  ========
Layer  Length um   R ratio   C ratio
=====  ==========  ========  ========
M2     94,760      1.000     1.012
M3     143,004     0.994     0.969
M4     168,513     0.997     1.027
M5     121,312     0.994     1.028
M6     85,961      0.999     1.093
M7     31,771      1.002     0.981
=====  ==========  ========  ========

On the layout of commit 709de96 every layer lay within 3%. The final layout
has 16% less M6 and 38% less M7 than that one, and its M6 carries 9.3%
more capacitance per um than the figure taken from the earlier block. Why
was not looked into, and the figures were not taken again.

With the platform's fitted figures, the layout of commit db85bed gave an M2
resistance of 0.696 and an M6 capacitance of 0.841 of the estimate, and M3
and M4 resistance of 0.907 and 0.910.

The stage margins in the plan (Stage margins) are the other half of what
this set-up hands on: they say how far each stage's prediction on these
values strayed from extracted slack on this block. They come from a
calibration run (the flow of commit 6a0af05 on the RTL before the CL-5
change) and are checked on the final run of commit 6a0af05:

===============  ======  =====================  =================
Stage            Margin  Calibration worst, ps  Final run worst, ps
===============  ======  =====================  =================
placement        65 ps   63.4                   79.2
clock tree       35 ps   34.8                   43.2
global route     30 ps   34.9 (bound 30)        43.2
===============  ======  =====================  =================

Each margin is the calibration's worst miss plus its repeat spread, rounded
up to 5 ps and bounded by 8, 5 and 3% of the period. The final run misses
them, so a block that reuses them should expect misses of that size on
layouts that the calibration did not see.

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
