Release of the load balancer slice
==================================

This release is the hardened block ``slb``, the flow-affinity service load
balancer slice, with the views that the chip needs to place, wire, time and
power it. The block is one flat level in ASAP7 with 20 SRAMs of 256 x 64
bits, built from the RTL, constraints and flow of the commit below. How the
block is connected, clocked, reset, tested and fed is in Integration of the
load balancer slice.

Release 1.0 has not been made. ``signoff run signoff/slb.toml --release``
needs nothing open, and the stage setup margins are open (see Known
limits). On commit 8934cf8 the release run passed every check but the
faults, where the stage-margin fault could not be shown because its check
fails without it (SIGNOFF FAIL, 30 passed). The entries below come from the build of a clean clone of commit
a533024 with ``make signoff``, which rebuilt every stage and the views and
ran the own checks and the whole sign-off. They are the candidate for the
release and are taken from that run and from nowhere else.

Source
------

=======================  =============================================
Commit                   a533024 (layout inputs as at 6f2c3a4)
Build                    ``make signoff``, which builds the layout and
                         the views
Views checked            ``make views-check``: pass in the main
                         checkout on the same layout
Sign-off                 whole run: SIGNOFF PASS (runs, Whole build
                         and sign-off of the closure); no release run
=======================  =============================================

Views
-----

Sizes and SHA-256 come from ``build/views/manifest.txt`` of that run. The
text views are also committed in ``views/`` and equal the files listed
here; the netlist and SPEF were the same in the main checkout's build. The
GDS differs between builds only in the time stamps of its library and
cells, so its checksum changes from build to build while its size does
not.

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 36

   * - View
     - File
     - Size (bytes)
     - SHA-256
   * - GDS
     - slb.gds
     - 129,492,500
     - ``2ee0a0fcc7a8e190bb7bdcf867b41fe2c7732f02767fb0f4e080446cdd578f84``
   * - LEF abstract
     - slb.lef
     - 142,221
     - ``a4cd468f6bf002368e7887106e1dba26deae74aa7c2828ca964b18c4bb2076f5``
   * - Liberty, SS
     - slb_ss.lib
     - 1,633,761
     - ``e5d0ccb70a62b8e566edbd52390e2b1bf775ee2aeb8be1d0393012eb62f9bbad``
   * - Liberty, FF
     - slb_ff.lib
     - 1,678,006
     - ``7e0ad67f53f109805bb3a1a7cc92195ce97b7c4cf24c65983d46b5a848008fa9``
   * - netlist
     - slb.v
     - 7,925,981
     - ``f617ff6b1ea0d81eb90d7d96424f9162a9243cc662b82754a554a4baa6b7bc41``
   * - SPEF
     - slb.spef
     - 95,506,497
     - ``b6cb8461020c5792e8a22283a342304e8013bfa27ee5b9d0a33dc491efe1bc82``
   * - SDC, function
     - slb_func.sdc
     - 250,350
     - ``f203fe78ea45a40f3e567aff73e50ed59149b7ebe330dba1d0195f1b47f0ad20``
   * - SDC, scan shift
     - slb_shift.sdc
     - 250,373
     - ``3c09a103f6b36f9d5612daade1c8428c9fa438f50ce44371e921c74ee8270750``

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Clean build
   * - setup slack, SS, function and shift
     - +91.8 ps and +805.1 ps
   * - hold slack, FF, function and shift
     - +8.1 ps in both
   * - static IR drop, worst rail
     - 0.64% (4.5 mV)
   * - power with the workload
     - 108.5 mW, of which the SRAMs 86.8 mW
   * - synthesized and placed cells
     - 55,659 and 64,284

Known limits
------------

* Paths through the SRAMs rest on the macro's typical-only timing view with
  10% derate, at both corners.
* There is one RC corner. Both Liberty models and the SPEF come from one
  extraction of the routed block.
* Each Liberty model is written in a session of its own. With both corners
  loaded, the fast model took the slow corner's clock-to-output.
* The block's drop was analysed with every M9 strap fed along its whole
  length. A feed at bump pitch only was not analysed.
* Open at this build: the stage setup margins (placement 11, clock tree 1
  and global route 9 of the 200 worst endpoints short of their margin),
  so the technology set-up's margin table is released with its measured
  spread and not as met margins.
