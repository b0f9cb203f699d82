Release of the load balancer slice
==================================

This release is the hardened block ``slb``, the flow-affinity service load
balancer slice, with the views that the chip needs to place, wire, time and
power it. The block is one flat level in ASAP7 with 20 SRAMs of 256 x 64
bits, built from the RTL, constraints and flow of the commit below. How the
block is connected, clocked, reset, tested and fed is in Integration of the
load balancer slice.

This is release 1.0. The block is not signed off. The whole sign-off passes
(SIGNOFF PASS, 30 checks), but one project limit stays open: the stage
setup margins (see Known limits). ``signoff run signoff/slb.toml --release``
on commit 8906cfc therefore ended SIGNOFF FAIL on its faults check alone,
because the stage-margin fault cannot be shown while its check fails
without it (13 of 14 faults caught). Every other check passed at the
release bars, the record included (37 of 37 figures).

Source
------

=======================  =============================================
Commit                   8906cfc, layout inputs as at 6a0af05
Build                    ``make signoff`` in a clean clone, which builds
                         the layout and the views (runs, Whole build and
                         sign-off from a clean checkout)
Views checked            ``make views-check``: pass on the same layout
Sign-off                 whole run on commit 86189bd: SIGNOFF PASS;
                         release run on commit 8906cfc: SIGNOFF FAIL,
                         faults 13 of 14
=======================  =============================================

Views
-----

Sizes and SHA-256 come from ``build/views/manifest.txt`` of the build of
commit 86189bd. The text views are also committed in ``views/`` and equal
the files listed here. The GDS differs between builds only in the time
stamps of its library and cells, so its checksum changes from build to
build while its size does not.

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 36

   * - View
     - File
     - Size (bytes)
     - SHA-256
   * - GDS
     - slb.gds
     - 128,929,410
     - ``34e3eaca041e59322b991545bfb42bb859c8f9ec48d317d030bb74be7533a0ae``
   * - LEF abstract
     - slb.lef
     - 142,112
     - ``417b1e5ed7f633a2a17af0a4a0fe2613cf2c92592b030422227556aa6041adfa``
   * - Liberty, SS
     - slb_ss.lib
     - 1,630,566
     - ``eab669b842f0ad8b4cdd751827a799b6934752e1ee3f73ec7692c56e7a5a64b4``
   * - Liberty, FF
     - slb_ff.lib
     - 1,629,490
     - ``77330956e75dd832f75785055b2e850047ad6b154fb7f3b318b129c5196e0ae1``
   * - netlist
     - slb.v
     - 8,210,688
     - ``f09f721fbba4e5260f6549e14eaeb731b5cb78118a67ceeee844ee36b690673c``
   * - SPEF
     - slb.spef
     - 98,711,116
     - ``bff0bfa9847836af70d00c853ed0fb60ba945e8e5e09e77125920542d36dfc4e``
   * - SDC, function
     - slb_func.sdc
     - 250,346
     - ``ab7d43fa9f69119f9f7c4c51186336ab8016fe990c07520008430d98062c7b85``
   * - SDC, scan shift
     - slb_shift.sdc
     - 250,255
     - ``b481e3534d4d5500e236cc75cae44e49d2fb247617ddb289f4c5a2d75ee892c1``

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Whole sign-off, commit 86189bd
   * - setup slack, SS, function and shift
     - +106.4 ps and +816.4 ps
   * - hold slack, FF, function and shift
     - +14.8 ps in both
   * - clock tree of clk_core
     - insertion 211.0 ps and skew 23.7 ps at TT, 289.5 ps at SS
   * - static IR drop, worst rail
     - 0.64% (4.5 mV)
   * - power with the workload
     - 109.5 mW, of which the SRAMs 86.9 mW
   * - synthesized and placed cells
     - 55,316 and 67,990

Known limits
------------

* The stage setup margins are open. Against margins of 65, 35 and 30 ps
  calibrated on another layout of the same flow, 7, 6 and 8 of the 200
  worst endpoints miss (by up to 79.2, 43.2 and 43.2 ps). The technology
  set-up's margin table is released with its measured spread, not as met
  margins (Vsetin-SLB plan, Stage margins).
* Two mutants of the update queue's wait logic (entries 7 and 9) survive
  the mutant check. No input was found that reaches them, and no proof
  shows that none does.
* A lookup one or two cycles behind a raw table write reads the rest of its
  set from before the write (Interface of the load balancer slice,
  Concurrent requests).
* Paths through the SRAMs rest on the macro's typical-only timing view with
  10% derate, at both corners.
* There is one RC corner. Both Liberty models and the SPEF come from one
  extraction of the routed block. On this layout the extracted M6
  capacitance is 9.3% over the estimate that the stages before routing use.
* Each Liberty model is written in a session of its own. With both corners
  loaded, the fast model took the slow corner's clock-to-output.
* The block's drop was analysed with every M9 strap fed along its whole
  length. A feed at bump pitch only was not analysed.
