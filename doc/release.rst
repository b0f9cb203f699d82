Release of the load balancer slice
==================================

This release is the hardened block ``slb``, the flow-affinity service load
balancer slice, with the views that the chip needs to place, wire, time and
power it. The block is one flat level in ASAP7 with 20 SRAMs of 256 x 64
bits, built from the RTL, constraints and flow of the commit below. How the
block is connected, clocked, reset, tested and fed is in Integration of the
load balancer slice.

Every entry marked *to be filled from the release run* is taken from that
run and from nowhere else.

Source
------

=======================  =============================================
Commit                   *to be filled from the release run*
Build                    ``make layout-final``, then ``make views``
Views checked            ``make views-check``: *to be filled from the
                         release run*
Sign-off                 ``signoff run signoff/slb.toml --release``:
                         *to be filled from the release run*
=======================  =============================================

Views
-----

Sizes and SHA-256 come from ``build/views/manifest.txt`` of the release
run. The text views are also committed in ``views/`` and must equal the
files listed here.

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 36

   * - View
     - File
     - Size (bytes)
     - SHA-256
   * - GDS
     - slb.gds
     - *to be filled from the release run*
     - *to be filled from the release run*
   * - LEF abstract
     - slb.lef
     - *to be filled from the release run*
     - *to be filled from the release run*
   * - Liberty, SS
     - slb_ss.lib
     - *to be filled from the release run*
     - *to be filled from the release run*
   * - Liberty, FF
     - slb_ff.lib
     - *to be filled from the release run*
     - *to be filled from the release run*
   * - netlist
     - slb.v
     - *to be filled from the release run*
     - *to be filled from the release run*
   * - SPEF
     - slb.spef
     - *to be filled from the release run*
     - *to be filled from the release run*
   * - SDC, function
     - slb_func.sdc
     - *to be filled from the release run*
     - *to be filled from the release run*
   * - SDC, scan shift
     - slb_shift.sdc
     - *to be filled from the release run*
     - *to be filled from the release run*

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release run
   * - setup slack, SS, function and shift
     - *to be filled from the release run*
   * - hold slack, FF, function and shift
     - *to be filled from the release run*
   * - static IR drop, worst rail
     - *to be filled from the release run*
   * - power with the workload
     - *to be filled from the release run*
   * - synthesized and placed cells
     - *to be filled from the release run*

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
* Open items at release: *to be filled from the release run*.
