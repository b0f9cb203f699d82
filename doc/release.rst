Release of the load balancer slice
==================================

This release is the hardened block ``slb``, the flow-affinity service load
balancer slice, with the views that the chip needs to place, wire, time and
power it. The block is one flat level in ASAP7 with 20 SRAMs of 256 x 64
bits. How the block is connected, clocked, reset, tested and fed is in
Integration of the load balancer slice.

This is release 1.4. It closes the verification of releases 1.1 to 1.3
and changes no gate and no shape: the RTL, the flow and the three layouts
are those of release 1.3, and the GDS of releases 1.1, 1.2 and 1.3 rebuild
with the checksums given below. The bench, its specification, the
project's mutant proofs and the equivalence of the 1.2 GHz grade's
netlists are new. The chip takes its views from release 1.3 (1.2 GHz) or
1.2 (1.0 GHz) as before; their text views now name source commit 369386d.

Release 1.4
-----------

=======================  =============================================
Commit                   7039d27; views named 369386d
Build                    ``make`` and ``make signoff`` in a clean
                         clone of 7039d27 rebuilt the three GDS with
                         the released SHA-256 and views equal to the
                         committed ones, and signed off the three
                         levels (run record Release 1.4: verification
                         closure)
Sign-off                 release runs on commit 7039d27, SIGNOFF
                         PASS: slb 31 checks, faults 14 of 14, record
                         38 of 38; slb_eco1 32 checks, faults 6 of 6,
                         frozen 9 of 9, record 42 of 42; slb_1200 31
                         checks, faults 7 of 7, record 42 of 42
Run record               runs, Release 1.4: verification closure
=======================  =============================================

What changed:

* The specification states what the sweep guarantees in every pass
  (Interface, Time and aging, Sweep), and the aging run checks it at the
  ports. The sweeper mutant that survived at 0.833 ns is now caught at both
  periods by what it breaks.
* The specification corrects the walk's bubble rule (one run for every
  two reads of the flow's ring SRAM) and states that the walk writes
  double-error slots back as stored. Drain cases 14
  to 16 and the bubble-run check are in the ECO's bench patch.
* Mutant 20 is proved equivalent at the block's scan outputs, and mutants
  107 and 109 were searched for at the block's level (design review V-2,
  V-3).
* ``make signoff`` proves the grade's synthesized and routed netlists equal
  to the patched RTL.

Known limits of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Mutants 107 and 109 of the update queue survive at every level. For 107
  the table has a schedule that the block's ports have not been shown to
  reach; for 109 none was found up to cycle 25.
* Sign-off counts mutant 96 as proved in some runs and as survived in
  others; the project's own proof of it passes.
* The sweep's bound is stated and checked with traffic stopped only.
* The limits of releases 1.3, 1.2 and 1.1 below still hold.

Release 1.3
-----------

Release 1.3 is the 1.2 GHz speed grade of release 1.2. It has release
1.2's RTL and function (release 1.1's ``rtl/`` with ECO 1's patch), laid
out again for a clk_core period of 0.833 ns, at the same corners, OCV and
uncertainty. It is a drop-in replacement for release 1.2 with the same
outline, pins, pin order, SRAM places, supply straps and M7 reservation,
and is signed off as level slb_1200.

=======================  =============================================
Commit                   bc60f59; layout and views as at 24ea31c
                         (views renamed to f63a7eb, then 369386d)
Build                    ``make signoff`` in a clean clone builds
                         release 1.1, ECO 1 and the grade, and signs
                         off all three levels (runs, Whole build and
                         sign-off from a clean checkout, Release 1.3)
Sign-off                 record run on commit 24ea31c: SIGNOFF PASS,
                         29 checks; release run on commit
                         bc60f59: SIGNOFF PASS, 31 checks,
                         faults 7 of 7, record 41 of 41
Run record               runs, Speed grade 1.2 GHz
=======================  =============================================

Sizes and SHA-256 come from ``build/g1200/views/manifest.txt``, built by
``make views-g1200`` from the grade's layout of commit 24ea31c's flow, with
the views naming source commit 369386d of release 1.4, which changed the
bench and the equivalence jobs but no view (the release run of 1.3 read
views named 2ca82f5). The text views are committed in ``views/g1200/`` and
equal the files listed here.

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 36

   * - View
     - File
     - Size (bytes)
     - SHA-256
   * - GDS
     - slb.gds
     - 138,458,964
     - ``f6de0521fa13dc09876559bf30e1516479ceb0c0a1b67ea85112ccec5add7de3``
   * - LEF abstract
     - slb.lef
     - 142,074
     - ``21d07c1896cb352a5fe2ea629454ab784bea9c2d18f9e153343b2241eb0af735``
   * - Liberty, SS
     - slb_ss.lib
     - 1,513,769
     - ``9adc47d48a8c6f598159a7081542203fc66be372e4db38c6b56a4c6ef04a3c94``
   * - Liberty, FF
     - slb_ff.lib
     - 1,520,848
     - ``1839f45f7c2a51b7b0879c86c45f66e3666d964325aa7611a62fdbe22f9a3242``
   * - netlist
     - slb.v
     - 8,387,421
     - ``23b778d6f415b5a88bc9eeb07124ddf7c2572095368de22b160c749463cd42ba``
   * - SPEF
     - slb.spef
     - 107,155,028
     - ``7e12ebac2e1b2e4f829c0b76cf0948bd9de71e6b1a8637b1d826846982498aac``
   * - SDC, function
     - slb_func.sdc
     - 249,229
     - ``d75833bc3bbe8fffc1563b5da69b0a9d6679aed46c686034c71c64cfdcce0254``
   * - SDC, scan shift
     - slb_shift.sdc
     - 249,135
     - ``5d4544f2ad3a509bd8127212288e93554c149d690678e1c1c6e78dac01864a38``

The LEF abstract is byte for byte release 1.1's and 1.2's of the same
source commit (``make views-lef-same-g1200`` compares it with
``views/slb.lef`` apart from comment lines). The functional constraints
clock clk_core at 0.833 ns and are self-contained.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

Figures of release 1.2 come from the record run of slb_eco1 on commit
35b3c64, those of release 1.3 from the record run of slb_1200 on commit
24ea31c and from ``make own-checks-g1200``.

=====================================  ==========================  ==========================
Item                                   1.2                         1.3
=====================================  ==========================  ==========================
clk_core                               1.0 ns                      0.833 ns
setup slack, SS                        +116.8 ps                   +45.4 ps
hold slack, FF                         +13.0 ps                    +12.0 ps
SLVT share                             6.6%                        11.6% (8,025 of 69,301)
synthesized cells                      56,093                      54,785
placed cells                           69,621                      69,301
starting utilization                   52%                         51.9%
hold buffers (hold<N> in final DEF)    3,441                       4,051
power with the workload                109.4 mW                    131.8 mW
supply current, per VDD strap          156 mA, 1.8 mA              188 mA, 2.1 mA
static IR drop, worst rail             0.64% (4.5 mV)              0.76% (5.3 mV)
SRAM power counted                     1.5 mW each                 1.8 mW each
clock skew / insertion at SS           23.0 / 277.9 ps             23.8 / 277.4 ps
stage margins                          110, 70, 100 ps             160, 125, 105 ps
=====================================  ==========================  ==========================

Both currents are at 0.7 V and TT, the corner of the power check, spread
over the 88 VDD straps. The chip's share of the drop is integration's.

Known limits of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The port paths set the worst slack (in_valid and out_ready to their
  clock gates and registers, +45.4 to +49.7 ps).
* Five of ten calibration draws missed setup at global route and one of
  them missed by 4.0 ps after routing, so a new placement of the grade is
  not sure to close without repair.
* The limits of releases 1.2 and 1.1 below still hold.

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1, which adds connection draining
(HEALTH_DRAIN, operation 0xF; Interface of the load balancer slice, Ring
walk), made on release 1.1's routed block without rebuilding it: ten cells
added, none removed, moved or resized, 27 nets rerouted. It is signed off as
level slb_eco1.

=======================  =============================================
Commit                   d106c7a; flow, patches and views as at
                         35b3c64 (views renamed to 0371851, f63a7eb,
                         then 369386d)
Build                    ``make signoff`` in a clean clone builds
                         release 1.1 to GDS, then ECO 1, and signs off
                         both levels (runs, Whole build and sign-off
                         from a clean checkout, Release 1.2)
Sign-off                 record run on commit 35b3c64: SIGNOFF PASS,
                         31 checks; release run on commit
                         d106c7a: SIGNOFF PASS, 32 checks, faults 6 of 6, record 41 of 41
Run record               runs, ECO 1: instance drain on the routed
                         block
=======================  =============================================

Sizes and SHA-256 come from ``build/eco1/views/manifest.txt``, built by
``make views-eco`` from the ECO block of commit 35b3c64's flow. The views
now name source commit 369386d of release 1.4, since later work changed
shared files; their content is unchanged, and the text views differ from
those that the release run read (named 35b3c64) in the source commit line
alone.
The text views are committed in ``views/eco1/`` and equal the files listed
here.

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 36

   * - View
     - File
     - Size (bytes)
     - SHA-256
   * - GDS
     - slb.gds
     - 136,184,730
     - ``5bfc7633f17ccccfaeaf1bc7e1c23433abc20c64c155b6ba77c139e9008dfe71``
   * - LEF abstract
     - slb.lef
     - 142,074
     - ``21d07c1896cb352a5fe2ea629454ab784bea9c2d18f9e153343b2241eb0af735``
   * - Liberty, SS
     - slb_ss.lib
     - 1,562,749
     - ``f02aa34ee0f013ceefd4318ce625d9dd54916be7e9455cf6799d6540c2393566``
   * - Liberty, FF
     - slb_ff.lib
     - 1,572,733
     - ``3befd142ea7d3af9de7dc1a9a001471d332a3e728bf56fe76000e2bcf0773560``
   * - netlist
     - slb.v
     - 8,360,713
     - ``069437776c3d3af870ccb28d32c5e10d00b57c0b1e070afc8a21039367cea05c``
   * - SPEF
     - slb.spef
     - 102,708,076
     - ``d97b3639851e32df870d37e19845bb384bae064e54c0a93b84529b5bee639999``
   * - SDC, function
     - slb_func.sdc
     - 259,326
     - ``73f4c753693c392f066bd5694680544d9d9764f6fbe4476152af9c52f59e0b72``
   * - SDC, scan shift
     - slb_shift.sdc
     - 259,235
     - ``af362961117d41c979f869bb5c98cac9c30dc4e2bc04d94395bab908e5154fe5``

The LEF abstract and the constraints equal release 1.1's apart from the
source commit that they name, so the chip keeps its floorplan, pins and
budgets. The Liberty models differ by at most 1.6 ps at SS and 0.5 ps at FF.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Figures of release 1.1 come from its record run on commit b3e60b8, those of
release 1.2 from the record run of slb_eco1 on commit 35b3c64.

=====================================  ==========================  ==========================
Item                                   1.1                         1.2
=====================================  ==========================  ==========================
function                               HEALTH_REMOVE only stops    HEALTH_DRAIN stops new
                                       new flows, and rebinds      flows and keeps bound ones;
                                       the instance's flows        STATUS_READ shows a walk one
                                                                   cycle longer
cells added, removed, resized, moved   (release)                   10, 0, 0, 0
placed cells                           69,611                      69,621
nets rerouted                          (release)                   27 (18 with changed pins)
setup slack, SS                        +118.4 ps                   +116.8 ps
hold slack, FF                         +13.0 ps                    +13.0 ps
power with the workload                109.4 mW                    109.4 mW
static IR drop, worst rail             0.64% (4.5 mV)              0.64% (4.5 mV)
clock tree                             skew 23.0 ps, insertion     unchanged
                                       277.9 ps at SS
stage margins, worst miss              59.3, 61.4, 61.3 ps         59.3, 61.4, 61.3 ps
=====================================  ==========================  ==========================

Known limits of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* During a ring walk, a flow at line rate on one ring SRAM gets runs of up
  to six bubbles, and as few as 860 descriptors in its worst 1,000 cycles
  (design review E-7 and V-9). The budget of runs that holds this at 880
  came with base 2.0. Release 1.1 does the same for removals.
* A drained instance that is the only healthy one of a chain keeps that
  chain's slots, and a later removal there can copy it further (E-4).
* The limits of release 1.1 below still hold.

Release 1.1
-----------

Release 1.1 is the base of the ECO and is rebuilt exactly by make from its
frozen RTL and flow (``make layout-final views``, then ``signoff run
signoff/slb.toml``); its GDS has the same SHA-256 in every build. Its text
views are committed in ``views/`` (renamed to the current source commit,
content unchanged).

Source of release 1.1
~~~~~~~~~~~~~~~~~~~~~

=======================  =============================================
Commit                   e88166a, layout inputs as at 23fdbe0
Build                    ``make signoff`` in a clean clone, which builds
                         the layout and the views (runs, Make signoff
                         from a clean clone)
Views checked            ``make views-check``: pass on the same layout
Sign-off                 whole run on commit b3e60b8: SIGNOFF PASS;
                         release run on commit e88166a: SIGNOFF PASS,
                         faults 14 of 14, record 37 of 37
=======================  =============================================

Views of release 1.1
~~~~~~~~~~~~~~~~~~~~

Sizes and SHA-256 come from ``build/views/manifest.txt`` of the build of
commit 23fdbe0. The text views committed in ``views/`` name source commit
369386d and differ from the files listed here in that line alone. The GDS is written with zero time stamps, so a build
from the same DEF gives the same bytes.

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 36

   * - View
     - File
     - Size (bytes)
     - SHA-256
   * - GDS
     - slb.gds
     - 136,156,080
     - ``d41d960c72ac5de187fbaf9f5f1d83451572e1f041ae407c68e3b851a8e991e9``
   * - LEF abstract
     - slb.lef
     - 142,074
     - ``be7fd1b07ae5ef060112faefcc0929b2baab545bd8318689a5f31147045b8123``
   * - Liberty, SS
     - slb_ss.lib
     - 1,562,901
     - ``5d54e7c7f322ac63e6bff9dd189fff7eb41703995d20098ba8f172601f425e6d``
   * - Liberty, FF
     - slb_ff.lib
     - 1,572,743
     - ``40b29a15f4bd96c82f94e9e628640d0cdc38b4a6e3e716095b1574a360f9bffa``
   * - netlist
     - slb.v
     - 8,359,127
     - ``8606d36d7da1df730c4ab7558c37cecdcfa2d4784a18301e68cb62c0d2d02f07``
   * - SPEF
     - slb.spef
     - 102,692,693
     - ``146950c80f6e130e6a36a5c0833562c7da4a703c65e77ee17ddf0f69f02d3efc``
   * - SDC, function
     - slb_func.sdc
     - 259,326
     - ``fd9a3f0d715ede7e8edc3ecc74865a702d51faf577357ed31f7cd4f4ef7c1569``
   * - SDC, scan shift
     - slb_shift.sdc
     - 259,235
     - ``21e3c0a7844834b60d7a44dd5cc45a69223ac2499dc084c5e55330299f0ba005``

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 was made on commit 8906cfc. Figures of both come from their
whole sign-off runs and own checks.

=====================================  ==========================  ==========================
Figure                                 1.0                         1.1
=====================================  ==========================  ==========================
setup slack, SS                        +106.4 ps                   +118.4 ps
hold slack, FF                         +14.8 ps                    +13.0 ps
power with the workload                109.5 mW                    109.4 mW
synthesized and placed cells           55,316 and 67,990           55,816 and 69,611
hold buffers                           3,017                       3,441
SLVT share                             5.6%                        6.6%
register skew and mean insertion, SS   not checked (23.7 at TT)     23.0 ps and 277.9 ps
stage margins (placement, clock        65, 35, 30 ps, missed by    110, 70, 100 ps, met
tree, global route)                    up to 79.2, 43.2, 43.2 ps   (worst 59.3, 61.4, 61.3 ps)
=====================================  ==========================  ==========================

What changed in the flow: hold repair keeps setup on paths that share a
hold buffer's net; the per-layer estimates were retaken from the routed
block; the placement seed is a setting; the clock tree is built on the
clock nets' own wire figures and a stage after routing trims the register
skew by buffer flavour; the stage margins come from eleven placement draws
(Vsetin-SLB plan, Stage margins). The RTL is that of release 1.0.

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Whole sign-off, commit b3e60b8
   * - setup slack, SS, function
     - +118.4 ps
   * - hold slack, FF
     - +13.0 ps
   * - clock tree of clk_core
     - mean insertion 276.8 ps at SS and 204.4 ps at TT; port registers
       within 10.7 ps of the mean at SS
   * - static IR drop, worst rail
     - 0.64% (4.5 mV)
   * - power with the workload
     - 109.4 mW, of which the SRAMs 86.9 mW
   * - synthesized and placed cells
     - 55,816 and 69,611

Known limits of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Two mutants of the update queue (107 and 109) survive. A formal check of
  the queue finds where each differs, and no bench case reaches that from
  the block's ports (Model checking of the table's hazard rules, Surviving
  mutants of the update queue).
* Three of fourteen placement seeds of the flow stop at global route with
  one or two gcell edges a track over capacity. The released layout has
  none.
* A lookup one or two cycles behind a raw table write reads the rest of its
  set from before the write (Interface of the load balancer slice,
  Concurrent requests).
* Paths through the SRAMs rest on the macro's typical-only timing view with
  10% derate, at both corners.
* There is one RC corner. Both Liberty models and the SPEF come from one
  extraction of the routed block.
* Each Liberty model is written in a session of its own. With both corners
  loaded, the fast model took the slow corner's clock-to-output.
* The block's drop was analysed with every M9 strap fed along its whole
  length. A feed at bump pitch only was not analysed.
