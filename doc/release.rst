Release of the load balancer slice
==================================

This release is the hardened block ``slb``, the flow-affinity service load
balancer slice, with the views that the chip needs to place, wire, time and
power it. The block is one flat level in ASAP7 with 20 SRAMs of 256 x 64
bits. How the block is connected, clocked, reset, tested and fed is in
Integration of the load balancer slice.

This is release 1.3: the 1.2 GHz speed grade of release 1.2. It has
release 1.2's RTL and function (release 1.1's ``rtl/`` with ECO 1's patch),
laid out again for a clk_core period of 0.833 ns, at the same corners, OCV
and uncertainty. It is a drop-in replacement for release 1.2 with the same
outline, pins, pin order, SRAM places, supply straps and M7 reservation.
The grade is signed off as level slb_1200. ``signoff run
signoff/slb_1200.toml --release`` on commit bc60f59 passed every check
at the release bars (SIGNOFF PASS, 31 checks, faults 7 of 7,
record 41 of 41), with an empty pending list. Levels slb (release 1.1) and
slb_eco1 (release 1.2) still pass as they stand, and both rebuild byte for
byte.

Release 1.3
-----------

=======================  =============================================
Commit                   bc60f59; layout and views as at 24ea31c
                         (views renamed to f63a7eb)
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
the views naming source commit f63a7eb, which changed only the tools' notes
after the release run (which read views named 2ca82f5). The text views are
committed in ``views/g1200/`` and equal the files listed here.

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
     - ``1b783fe884fe99389d054c4daa3e16728c420b8a9d2df49db65136e84ff0e69b``
   * - Liberty, SS
     - slb_ss.lib
     - 1,513,769
     - ``1359392d785a2e8efff48aee2687d62381c18a05b9cb07fd8cbf72cd1a62e36e``
   * - Liberty, FF
     - slb_ff.lib
     - 1,520,848
     - ``0102f834f2294d61123c4096fddf940ef76008594c2b78d6d8179a21752c5e40``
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
     - ``8940605548dfd0b98103a144da753b95f729135c4476f0b1364464aab5eef321``
   * - SDC, scan shift
     - slb_shift.sdc
     - 249,135
     - ``cb0b9ecc3fd13e7d1651f147a3dfbd1f9486e028d35bdd5f9b9918def3912318``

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
                         35b3c64 (views renamed to 0371851, then f63a7eb)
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
now name source commit f63a7eb, since the grade's flow changed shared
files; their content is unchanged, and the text views differ from those
that the release run read (named 35b3c64) in the source commit line alone.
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
     - ``1b783fe884fe99389d054c4daa3e16728c420b8a9d2df49db65136e84ff0e69b``
   * - Liberty, SS
     - slb_ss.lib
     - 1,562,749
     - ``df47533a0162e57ac09be495c4a8fc1cb531d7e63f006abbbc819a25fd565423``
   * - Liberty, FF
     - slb_ff.lib
     - 1,572,733
     - ``b8bd12ea74c3362c82c453e30fae041ac79051792085e0dc0deefaecefb7c676``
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
     - ``27509c0bdec9c4bc94b4aba2c98a7266fcc7f5dc468dffb3bf54fedffb7c9ceb``
   * - SDC, scan shift
     - slb_shift.sdc
     - 259,235
     - ``38cd9f36c720eda16d57db117a9da7e42f6b7741c0447cc8b05c0325edff6b33``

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

* During a ring walk, a flow at line rate on one ring SRAM gets five bubbles
  for each walk access to its SRAM, about 885 descriptors per 1,000 cycles
  (design review E-7). Release 1.1 does the same for removals.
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
commit 23fdbe0. The text views are also committed in ``views/`` and equal
the files listed here. The GDS is written with zero time stamps, so a build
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
