Runs
====

One row per run that decided something. Slack is in ps at the slow corner
for setup and the fast corner for hold; the stage's own figure where
sign-off did not run. Overflow counts global-route edges over capacity,
DRC the router's violations and, where a deck ran, its markers. Area is the
standard-cell area without SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells / area (um2)
     - Record
   * - first synthesis, 1,024 instances
     - synthesis
     - -153 (unbuffered)
     - -10,698
     - 
     - 
     - 
     - 57,873 / 7,205
     - First synthesis and the instance count
   * - first placement
     - detailed placement
     - +76.9 (ideal clocks)
     - 0
     - 
     - 8 (trial route)
     - 
     - 62,921 placed / 22,508 with SRAMs
     - First placement of the full netlist
   * - first routed run, 1,024 instances
     - GDS; sign-off slack, electrical, clocks
     - +91.0
     - 0
     - +7.9
     - 0
     - 0 router
     - 72,118 placed / 23,479 with SRAMs
     - First routed run
   * - first whole sign-off, 512 instances
     - whole sign-off: FAIL (crossings, drc, mutants, record)
     - +63.5
     - 0
     - +3.1
     - 0
     - 0 router, 40 deck (M6.W.2)
     - 68,325 placed / 8,913
     - First whole sign-off
   * - reset bypass and stack fix
     - sign-off drc, crossings, bench: PASS
     - +94.9 (router's extraction)
     - 0
     - +7.0 (router's extraction)
     - 0
     - 0 router, 0 deck
     - 
     - First whole sign-off, after the fixes
   * - whole sign-off, commit db85bed
     - whole sign-off: PASS, 28 checks
     - +116.2
     - 0
     - +7.5
     - 0
     - 0 router, 0 deck
     - 67,790 placed / 8,877
     - Whole sign-off passed
   * - make signoff, clean clone of commit 3be024d
     - whole build and sign-off: PASS, 29 checks; own checks 3 of 5
     - +116.2
     - 0
     - +7.5
     - 0
     - 0 router, 0 deck
     - 67,790 placed / 8,877
     - Whole build and sign-off from a clean checkout
   * - whole sign-off, commit 709de96 (closure)
     - whole sign-off: PASS, 30 checks; own checks 5 of 6
     - +91.8
     - 0
     - +8.1
     - 0
     - 0 router, 0 deck
     - 64,284 placed / 8,535
     - Closure of the own checks
   * - make signoff, clean clone of commit a533024
     - whole build, views and sign-off: PASS, 31 checks; own checks 5 of 6
     - +91.8
     - 0
     - +8.1
     - 0
     - 0 router, 0 deck
     - 64,284 placed / 8,535
     - Whole build and sign-off from a clean checkout
   * - release run, commit 8934cf8
     - whole sign-off with faults at release: FAIL (faults, 12 of 13)
     - +91.8
     - 0
     - +8.1
     - 0
     - 0 router, 0 deck
     - 64,284 placed / 8,535
     - Closure of the own checks
   * - whole sign-off, commit 58ca951 (bench from an all-ones start)
     - whole sign-off: PASS, 30 checks; own checks 5 of 6
     - +91.8
     - 0
     - +8.1
     - 0
     - 0 router, 0 deck
     - 64,284 placed / 8,535
     - Closure of the own checks
   * - calibration run, flow of commit 6a0af05 on the RTL of 861e56f
     - GDS; own stage margins and clock check (stage figures)
     - +80.9
     - 0
     - +4.3
     - 0
     - 0 router
     - 
     - Closure of the own checks, Fourth attempt
   * - whole sign-off, commit 86189bd (layout of 6a0af05, CL-5 RTL)
     - whole sign-off: PASS, 30 checks; own checks 5 of 6
     - +106.4
     - 0
     - +14.8
     - 0
     - 0 router, 0 deck
     - 67,990 placed / 8,992
     - Closure of the own checks, Fourth attempt
   * - release run, commit 8906cfc
     - whole sign-off with faults at release: FAIL (faults, 13 of 14)
     - +106.4
     - 0
     - +14.8
     - 0
     - 0 router, 0 deck
     - 67,990 placed / 8,992
     - Closure of the own checks, Fourth attempt
   * - calibration draws, flow of commit 23fdbe0, seeds 2 to 15
     - GDS on 11 seeds; seeds 6, 10 and 11 stopped at global route
       (one or two edges over); own stage margins
     - 
     - 
     - 
     - 0 on 11 seeds
     - 0 router
     - 
     - Closure of the own checks, Fifth attempt
   * - whole sign-off, commit b3e60b8 (layout of 23fdbe0, seed 1)
     - whole sign-off: PASS, 30 checks; own checks 6 of 6
     - +118.4
     - 0
     - +13.0
     - 0
     - 0 router, 0 deck
     - 69,611 placed / 9,047
     - Closure of the own checks, Fifth attempt
   * - release run, commit e88166a
     - whole sign-off with faults at release: PASS, 31 checks
       (faults 14 of 14, record 37 of 37)
     - +118.4
     - 0
     - +13.0
     - 0
     - 0 router, 0 deck
     - 69,611 placed / 9,047
     - Closure of the own checks, Fifth attempt
   * - ``make signoff``, clean clone of commit e88166a
     - whole build and sign-off: PASS, 30 checks; own checks 6 of 6
     - +118.4
     - 0
     - +13.0
     - 0
     - 0 router, 0 deck
     - 69,611 placed / 9,047
     - Whole build and sign-off from a clean checkout, Release 1.1
   * - ECO 1 first route, flow of commit ee4120b
     - ECO stage; sign-off logic, layout, decks, timing: PASS; own
       stage margins FAIL at 4 endpoints
     - +117.2
     - 0
     - +13.0
     - 0
     - 0 router, 0 deck
     - 69,621 placed
     - ECO 1: instance drain on the routed block, First route and the one change after it
   * - ECO 1 record run, commit 35b3c64 (slb_eco1)
     - whole sign-off: PASS, 31 checks; own checks on the ECO block 6 of 6
     - +116.8
     - 0
     - +13.0
     - 0
     - 0 router, 0 deck
     - 69,621 placed / 9,048
     - ECO 1: instance drain on the routed block
   * - ECO 1 release run, commit d106c7a (slb_eco1)
     - whole sign-off with faults at release: PASS, 32 checks (faults 6 of
       6, record 41 of 41)
     - +116.8
     - 0
     - +13.0
     - 0
     - 0 router, 0 deck
     - 69,621 placed / 9,048
     - ECO 1: instance drain on the routed block
   * - ``make signoff``, clean clone of commit cf597ef (slb and slb_eco1)
     - whole build and both sign-offs: PASS, 30 and 31 checks; own checks
       6 of 6 on each block
     - +118.4 / +116.8
     - 0
     - +13.0
     - 0
     - 0 router, 0 deck
     - 69,611 / 69,621 placed
     - Whole build and sign-off from a clean checkout, Release 1.2
   * - release 1.2's routed block timed at 0.833 ns
     - timing only, flow's extraction
     - -61.9
     - -3,914.2
     - +15.0
     - (release 1.2)
     - (release 1.2)
     - 69,621 placed
     - Release 1.2's routed block timed at 1.2 GHz
   * - grade, first layout (synthesis to 0.833 ns, release 1.1's settings)
     - routed; timing sign-off: port_buffers failed (rst_ts_n)
     - +41.4
     - 0
     - +11.7
     - 0
     - 0 router
     - 72,859 placed
     - Speed grade 1.2 GHz
   * - grade, twelve draws of the first flow (seeds 2 to 13)
     - 4 past global route; 2 over capacity, 5 setup misses, 1 chain tracer stop
     - -10 to -39 at global route
     - 
     - 
     - 1 to 9 edges on 2 seeds
     - 
     - 
     - Speed grade 1.2 GHz
   * - grade, ten calibration draws of commit 75d5fdf's flow (seeds 2 to 11)
     - all routed
     - -4.0 to +50.4 (flow's extraction)
     - 
     - 
     - 0 after repair on every draw
     - 0 router
     - 
     - plan, Stage margins at 1.2 GHz
   * - slb_1200 record run, commit 24ea31c
     - whole sign-off: PASS, 29 checks
     - +45.4
     - 0
     - +12.0
     - 0
     - 0 router, 0 deck
     - 54,785 synthesized / 69,301 placed
     - Speed grade 1.2 GHz
   * - ``make signoff``, clean clone of commit 1a77f73 (three levels)
     - whole build and three sign-offs: PASS, 30, 31 and 29 checks; own
       checks 6, 6 and 7 of them
     - +118.4 / +116.8 / +45.4
     - 0
     - +13.0 / +13.0 / +12.0
     - 0
     - 0 router, 0 deck
     - 55,816 / 56,093 / 54,785 synthesized
     - Whole build and sign-off from a clean checkout, Release 1.3
   * - release 1.4 runs, commit 7039d27 (three levels, ``--release``)
     - whole sign-off at the release bars: PASS, 31, 32 and 31 checks;
       faults 14, 6 and 7 of them
     - +118.4 / +116.8 / +45.4
     - 0
     - +13.0 / +13.0 / +12.0
     - 0
     - 0 router, 0 deck
     - 55,816 / 56,093 / 54,785 synthesized
     - Release 1.4: verification closure
   * - ``make signoff``, clean clone of commit 7039d27 (three levels)
     - whole build and three sign-offs: PASS, 31, 32 and 30 checks; own
       checks 6, 6 and 7 of them
     - +118.4 / +116.8 / +45.4
     - 0
     - +13.0 / +13.0 / +12.0
     - 0
     - 0 router, 0 deck
     - 55,816 / 56,093 / 54,785 synthesized
     - Release 1.4: verification closure
   * - base 2.0, slb, record run on 0f4fcd8
     - sign-off, SIGNOFF PASS
     - +81.8
     - 0
     - +10.4
     - 0
     - 0 router, 0 deck
     - 56,817 synthesized / 9,220
     - Base 2.0: one RTL for both grades
   * - base 2.0, slb_1200, record run on 0f4fcd8
     - sign-off, SIGNOFF PASS
     - +52.0
     - 0
     - +9.8
     - 0
     - 0 router, 0 deck
     - 55,871 synthesized
     - Base 2.0: one RTL for both grades
   * - base 2.0 mended, slb, whole sign-off on 4e97b8d (model before its signed comparison)
     - sign-off, SIGNOFF FAIL
     - +51.7
     - 0
     - +11.0
     - 0
     - 0 router, 0 deck
     - 57,412 synthesized / 9,320
     - Base 2.0 defects (gatesim: aging run from seed 3)
   * - base 2.0 mended, slb, record run on 430c938
     - sign-off, SIGNOFF PASS
     - +51.7
     - 0
     - +11.0
     - 0
     - 0 router, 0 deck
     - 57,412 synthesized / 9,320
     - Base 2.0 defects
   * - base 2.0 mended, slb_1200, record run on 430c938
     - sign-off, SIGNOFF PASS
     - +45.4
     - 0
     - +10.9
     - 0
     - 0 router, 0 deck
     - 57,994 synthesized / 9,388
     - Base 2.0 defects
   * - sweep entries, slb, record run on 15050a5
     - sign-off, SIGNOFF PASS
     - +95.6
     - 0
     - +12.9
     - 0
     - 0 router, 0 deck
     - 57,952 synthesized / 9,630
     - Base 2.0: sweep entries for evictions
   * - sweep entries, slb_1200, record run on 7bf8d34
     - sign-off, SIGNOFF PASS
     - +59.0
     - 0
     - +15.9
     - 0
     - 0 router, 0 deck
     - 56,790 synthesized / 9,281
     - Base 2.0: sweep entries for evictions
   * - sweeper writes first, mend 1 (mask of asked sweeper writes)
     - synthesis, area over the outline's budget
     - 
     - 
     - 
     - 
     - 
     - 58,758 synthesized, 21,049.0 um2 in synthesis
     - Base 2.0: sweeper writes first
   * - sweeper writes first, mend 2 (every eviction in the sweep entry)
     - bench, aging failed (2,564 cycles against 2,048)
     - 
     - 
     - 
     - 
     - 
     - 58,578 synthesized, 21,036.7 um2 in synthesis
     - Base 2.0: sweeper writes first
   * - sweeper writes first, slb, layout of 6cf09f9
     - routing, clock trim
     - +63.8
     - 0
     - +8.7
     - 0
     - 0 router
     - 58,168 synthesized
     - Base 2.0: sweeper writes first
   * - sweeper writes first, slb_1200, layout of 6cf09f9
     - routing, clock trim
     - +58.1
     - 0
     - +14.3
     - 0
     - 0 router
     - 56,897 synthesized
     - Base 2.0: sweeper writes first
   * - sweeper writes first, slb, record run on f2f82a7 (layout of 6cf09f9)
     - sign-off, SIGNOFF PASS
     - +66.5
     - 0
     - +8.0
     - 0
     - 0 router, 0 deck
     - 58,148 synthesized / 9,489
     - Base 2.0: sweeper writes first
   * - sweeper writes first, slb_1200, record run on f2f82a7 (layout of 6cf09f9)
     - sign-off, SIGNOFF PASS
     - +64.8
     - 0
     - +14.0
     - 0
     - 0 router, 0 deck
     - 56,877 synthesized / 9,392
     - Base 2.0: sweeper writes first
   * - sweeper writes first, 5a4a214 before its flag moved to the candidate register
     - synthesis, 1.2 GHz area over the outline's budget (53.10%)
     - 
     - 
     - 
     - 
     - 
     - 59,201 synthesized, 21,074.5 um2 in synthesis (1.2 GHz)
     - Base 2.0: sweeper writes first
   * - sweeper writes first, slb, layout of 5a4a214
     - routing, clock trim
     - +112.3
     - 0
     - +10.3
     - 0
     - 0 router
     - 58,411 synthesized
     - Base 2.0: sweeper writes first
   * - sweeper writes first, slb_1200, layout of 5a4a214
     - routing, clock trim
     - +48.8
     - 0
     - +12.8
     - 0
     - 0 router
     - 57,287 synthesized
     - Base 2.0: sweeper writes first
   * - sweeper writes first, slb, record run on bddd657
     - sign-off, SIGNOFF PASS
     - +113.0
     - 0
     - +9.2
     - 0
     - 0 router, 0 deck
     - 58,391 synthesized / 9,528
     - Base 2.0: sweeper writes first
   * - sweeper writes first, slb_1200, record run on bddd657
     - sign-off, SIGNOFF PASS
     - +50.7
     - 0
     - +12.2
     - 0
     - 0 router, 0 deck
     - 57,267 synthesized / 9,365
     - Base 2.0: sweeper writes first
