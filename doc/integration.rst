Integration of the load balancer slice
======================================

This note holds for base 2.0 in both grades. Its views are in ``views/``
(1.0 GHz) and ``views/g1200/`` (1.2 GHz). Each LEF equals release 1.1's
apart from the source commit that its comment lines name, so base 2.0
drops into the place of releases 1.2 and 1.3 with the same outline, pins,
pin order, SRAM places, supply straps and M7 tracks. The function is
release 1.2's with five defects mended, each stated in the Interface of the
load balancer slice: configuration traffic never holds a ring walk, the
walk's runs of bubbles are five long at most and held to 24 in any 1,000
cycles, a bank's sweep falls behind schedule early enough that no idle
entry wraps, young refreshes never ask for a bubble, and the time count's
restart gives no extra tick. Bubbles, walk lengths and counter 14 differ
from release 1.2's at the ports accordingly. For the chip the timing
models change too, since they come from new layouts, and so does the
supply current (Power). The block now carries 48 islands of spare cells, 96 of them flops
on clk_core outside the scan chains, for a later metal-only ECO.

The slice is one flat hardened block, ``slb``, in ASAP7: a die of 240.408 x
171.720 um with 20 SRAMs in a north and a south row and the standard cells in
the band between them. Descriptors enter on the west edge and leave on the
east edge, and the clocks, resets and test ports stand on the south edge. The
chip's wiring may cross the block on every third M7 track, and the supply
comes in on M9 straps over the whole block.

.. image:: layout.png
   :width: 100%

Figures below come from the whole sign-off of commit 86189bd, on the
layout built by the flow of commit 6a0af05 (see Closure of the own checks),
where no other run is named. The port functions, formats
and operations are in the Interface of the load balancer slice.

Ports and budgets
-----------------

======  ===========================================  =======  ================================
Edge    Ports                                        Layers   Place
======  ===========================================  =======  ================================
west    in_valid, in_ready, in_data[255:0]           M4, M6   spread over the band, clear of
                                                              the SRAM rows
east    out_valid, out_ready, out_data[255:0],       M4, M6   spread over the band, clear of
        out_instance[10:0], out_status[2:0]                   the SRAM rows
south   clk_core, clk_ts, rst_core_n, rst_ts_n,      M5       in the pin channels of the five
        scan_en, test_mode, scan_in[15:0],                    south SRAM pairs (table below)
        scan_out[15:0]
north   none
======  ===========================================  =======  ================================

The LEF abstract gives every pin's exact place. The south pins share the
channels as follows, from the west.

=======  ===========================================================
Channel  Ports
=======  ===========================================================
1        scan_in[2:0], scan_out[2:0]
2        scan_in[5:3], scan_out[5:3]
3        clk_core, rst_core_n, scan_en, test_mode, scan_in[8:6],
         scan_out[8:6]
4        clk_ts, rst_ts_n, scan_in[15,11:9], scan_out[15,11:9]
5        scan_in[14:12], scan_out[14:12]
=======  ===========================================================

Each budget below is the time that the chip may spend outside the block,
counted from the mean clock arrival at the block's port registers. The
minimum delay outside is 0 for every port. The sign-off holds the block to
these budgets with every input driven by a BUFx2_ASAP7_75t_R and every
output loaded with 10 fF, so a weaker driver or a larger load at the chip
must be timed again. The port registers stood
within 9.5 ps of the mean arrival.

==========================================  =====  ========  ===========
Ports                                       Dir    Clock     Outside
==========================================  =====  ========  ===========
in_valid, in_data                           in     clk_core  450 ps
in_ready                                    out    clk_core  450 ps
out_valid, out_data, out_instance,          out    clk_core  400 ps
out_status
out_ready                                   in     clk_core  400 ps
scan_in[14:0], scan_en, test_mode           in     clk_core  450 ps
scan_out[14:0]                              out    clk_core  400 ps
scan_in[15]                                 in     clk_ts    450 ps
scan_out[15]                                out    clk_ts    400 ps
==========================================  =====  ========  ===========

The minimum of 0 counts from the same mean arrival, not from the block's
clock pin, so an input that a clock edge launches must not change at the
block's pin before that edge's mean arrival at the block's registers. The
flow's hold repair and the sign-off time it alike. Each launches the input
at the register nearest the mean (the reference pin of its input delay), at
that register's early clock arrival, and captures it at the late arrival of
its own register. The hold buffers on the input paths (758 of the block's
2,854, in front of 263 input endpoints) pad the difference between the two
arrivals, which carries 5% OCV on both clock paths, together with the 8 ps
hold uncertainty, the library's hold time and the flow's 20 ps hold margin.
For in_data[130], timed at FF in OpenSTA on the routed netlist and SPEF of
commit 709de96 with the functional constraints:

==========================================  ========
Hold check of in_data[130] at FF            ps
==========================================  ========
launch at the reference register, early     140.6
port and input buffer                       13.4
four hold buffers                           50.8
capture register clock, late                164.5
hold uncertainty                            8.0
library hold time                           4.1
slack                                       28.2
==========================================  ========

The resets have no budget. Inside the block each reaches its endpoints
within one clk_core period (1 ns in function, 10 ns in scan shift), and it
has no hold check, because its release is timed by the synchronisers.

Clocks
------

==========  ==========  ===========================  =====================================
Clock       Period      Source                       Inside the block
==========  ==========  ===========================  =====================================
clk_core    1,000 ps    the chip's core clock        every core register and the 20 SRAM
                                                     clock pins, one balanced tree
clk_ts      6,400 ps    the chip's time base,        the time base and its reset
                        asynchronous to clk_core     synchroniser only
==========  ==========  ===========================  =====================================

Both clocks are timed with 30 ps of setup and 8 ps of hold uncertainty and
5% OCV on cells and nets. The SRAM carries 10%. The tree of clk_core had
211.0 ps of insertion and 23.7 ps of skew at TT. The chip should balance the
block's clock pin as a leaf with that insertion. The Liberty models time
every port from the block's clock pin, so they hold the insertion at each
corner.

The two clocks need no relation at the chip. The only crossings are the
Gray-coded time count, timed with a 1 ns maximum delay and no hold check,
and the resets. In scan shift both clocks run at 10 ns, and they must stand
still while test_mode changes.

Resets
------

Both resets are active low and asynchronous at the pin, and each has its
own synchroniser (two stages and one register).

rst_core_n alone
    The synchronised reset rises at the first clk_core edge after the pin
    falls and falls at the third edge after the pin rises, so clk_core must
    run while rst_core_n is applied. in_ready and out_valid fall at the edge
    at which the reset takes effect, and descriptors accepted earlier are
    lost. After release the core clears all 20 SRAMs with in_ready low. The
    bench measured 257 cycles for the clear. The time base keeps counting,
    and the core time restarts from 0.

rst_ts_n alone
    The time count stops within two clk_ts cycles and holds while rst_ts_n
    is low, so nothing ages. Traffic goes on, and no port is affected. After
    release the count restarts from zero, and the restart gives no extra
    tick.

In test mode (test_mode high) both resets bypass their synchronisers and
drive the registers straight from the pins, so the tester controls them.

Scan
----

The block has 16 scan chains, chain k from scan_in[k] to scan_out[k]. The
own checks on the routed block of commit 6a0af05 (see Own checks, Results)
counted 10,480 scan flops:

=========  ========  =================================
Chains     Clock     Flops
=========  ========  =================================
0 to 14    clk_core  14 chains of 697 and 1 of 696
15         clk_ts    26
=========  ========  =================================

The reset synchronisers stay out of the chains. Scan shift needs test_mode
and scan_en high, capture test_mode high and scan_en low, and functional
operation both low. scan_en also opens every clock gate. Each scan flop
passes its inverted output, and a chain of odd length ends in an inverter,
so scan_out repeats scan_in after as many cycles as the chain has flops.
The flop order of each chain is written to ``build/layout/scan_chains.txt``
by the clock-tree stage, which reorders the chains by clock leaf.

Each chain end passes through an AND gate with test_mode, so scan_out is
held low while test_mode is low, from reset on.

Scan enable
~~~~~~~~~~~

scan_en is timed as a signal in scan shift only, with both clocks at 10 ns
and clk_ts in step with clk_core. Its budget is that of the table above,
450 ps to clk_core from the mean clock arrival, with a minimum of 0. It
reaches the SE pins of all 10,480 scan flops and of the 65 clock gates
through its own buffer tree. Functional timing holds it at 0.

Between the last shift edge and the capture edge, and again between the
capture edge and the next shift, scan_en must therefore change as follows:

* no earlier than the mean clock arrival of a clk_core edge
* settled at the block's pin no later than 450 ps after that arrival
* with the next edge of either clock at least 10 ns after that edge

Capture with a shorter gap, such as an at-speed capture at 1 ns after the
scan_en change, is not timed and must not be used. The flow's timing of
scan_en in shift mode on the global-routed block of commit 6a0af05 gave
these worst slacks over the 10,545 SE pins (``flow/scan_enable.tcl``):

=========  ==========  =========
Corner     Setup, ps   Hold, ps
=========  ==========  =========
SS         8,533.5     88.7
FF         9,003.3     44.3
=========  ==========  =========

On the routed block of commit 709de96 sign-off's slack check in shift mode
gave 8,883 and 108.4 ps at SS, 9,089 and 79.1 ps at TT, and 9,196 and
62.8 ps at FF.

Routing over the block
----------------------

We keep every third M7 track free over the whole block for the chip's
wiring. M7 runs vertically with tracks every 0.064 um from x = 0.016 um
(block coordinates). The reserved tracks are track 1 and every third track
after it, at x = 0.080 + k * 0.192 um, 1,252 of them across the die. Inside
the block each carries an obstruction one wire wide (32 nm) over the die
height, so the block's router keeps off it and off its spacing.

In the LEF abstract M7 is one obstruction over the block, except for a gap
over each reserved track that holds the wire and its spacing on both sides.
Every layer below M7, and M8, is obstructed over the whole block. The chip's
router can therefore read the free tracks from the abstract alone, and the
chip's signals cross the block only there, north to south. The block must be
placed so that the chip's M7 tracks fall on the block's own. With the
platform's track grid that means an origin on a multiple of 0.064 um and an
orientation of N or FS, because a block flipped east to west would put its
gaps off the chip's tracks.

Power
-----

The supply pins are the M9 straps, VDD and VSS in turn, 0.8 um wide with one
pair every 2.688 um across the whole die. Each strap is a pin along its
whole length, and the chip's grid should join every strap. The block drew
108.5 mW with the workload, of which the SRAMs took 86.8 mW.

Static drop adds up over the levels, from the bumps through the chip's grid
to the block's M9 pins and on through the block to the cells, and the limit
of 2% per rail covers the whole path. The block's share is its measured
drop, 0.64% of the supply (4.5 mV) on the worst rail. That leaves the chip's
grid at most 1.36% of the supply on each rail, up to any point of the
block's M9 straps.

The 0.64% was measured with the workload's activity, 1.5 mW added to each
SRAM, and each net fed on all its M9 straps along their whole length, as a
grid that joins every strap would feed it.

Base 2.0 draws 112.6 mW at 1.0 GHz (161 mA from the 0.7 V supply, 1.8 mA
for each of the 88 VDD straps on average, worst rail 0.64%) and 135.8 mW at
1.2 GHz (194 mA, 2.2 mA per VDD strap, with 1.8 mW counted for each SRAM,
worst rail 0.77%, 5.4 mV), against 109.4 and 131.8 mW for releases 1.2 and
1.3 (record runs of slb and slb_1200 on commit 430c938). At 1.2 GHz the
chip's grid keeps at most 1.23% of the supply on each rail up to the
block's straps. A feed at bump pitch only was not
analysed and would read more inside the block. Any such excess comes out of
the chip's 1.36%, so a chip grid that feeds fewer points must have the block
analysed again with those points.

Views
-----

``make layout-final`` builds the routed block in ``build/layout``, and
``make views`` then writes the views to ``build/views``. ``make
views-check`` checks the abstract against the routed DEF and the timing
models against flat timing of the routed block. The text views are
committed in ``views/``, each with a header that names its generator and
source commit. ``build/views/manifest.txt`` gives the size and SHA-256 of
every view. Release 1.3's block is built by ``make g1200-final`` in
``build/g1200/layout``, and ``make views-g1200`` writes its views to
``build/g1200/views`` (``views/g1200/`` when committed).

=================  ========================  =========  ==============================
View               File                      Committed  Contents
=================  ========================  =========  ==============================
GDS                slb.gds                   no         the stream that sign-off checks
LEF abstract       slb.lef                   yes        pins, obstructions, M7 gaps
Liberty, SS        slb_ss.lib                yes        timing model at SS 0.63 V 100 C
Liberty, FF        slb_ff.lib                yes        timing model at FF
netlist            slb.v                     no         routed, with scan, without
                                                        tap, fill and decap cells
SPEF               slb.spef                  no         extraction of the routed block
SDC, function      slb_func.sdc              yes        resolved constraints
SDC, scan shift    slb_shift.sdc             yes        resolved constraints
=================  ========================  =========  ==============================

The SDC views are self-contained. The project's own constraints source a
helper of the sign-off command and are not meant for the chip.

Limits of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Paths through the SRAMs rest on the macro's typical-only timing view with
  10% derate, at both corners.
* There is one RC corner. Both models and the SPEF come from one extraction
  of the routed block.
* Each corner's model must be written in a session of its own. With both
  corners loaded, the fast model took the slow corner's clock-to-output,
  which would hide hold misses at the chip.
* The models are written from constraints without driving cells, which the
  model would otherwise count into every arc, and without case analysis, so
  they cover the functional and the scan paths.
* A model is no flat timing. Timing across the block's edge with the chip's
  own wires needs the netlist and the SPEF.

Open items
----------

The Status section of the README lists what is open for each release.
