Whole build and sign-off from a clean checkout
==============================================

We ran ``make signoff`` in a fresh clone of commit a533024, with a build
folder of its own. It rebuilt the technology set-up, synthesis, every layout
stage to GDS and the hand-off views, ran the project's own checks and then
the whole sign-off, in 30 minutes on the shared machine (284 CPU minutes),
while a CI run went on beside it.

The sign-off reproduced the figures recorded on commit 709de96 exactly, so
its record check passed too, and the rebuilt views equal the committed
ones::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS slb: 31 passed; not applicable: frozen, antenna, levels

The own checks gave the same result as on the working build::

    own-scan-shift: passed in 133 s
    own-reset-xcheck: passed in 2 s
    own-reset-xcheck-final: passed in 2 s
    own-rc-correlation: passed in 59 s
    own-stage-margins: FAILED in 78 s
    own-clock-check: passed in 0 s
    own checks: 5 passed, 1 failed

The target therefore ended with an error, as it must while an own check
fails. The stage margins gave the same spread (placement 95.8 / 60.8 ps,
clock tree 41.6 / 25.4, global route 39.2 / 23.3, worst and 95th
percentile). Setup +91.8 ps at SS, hold +8.1 ps at FF, 55,659 synthesized
and 64,284 placed cells, 108.5 mW.

``make views`` in the same clone wrote LEF, Liberty and SDC views equal byte
for byte to those committed in ``views/``, and a netlist and SPEF equal to
those of the main checkout's build. The GDS had the same size and differed
only in the time stamps of its library and cells.

The commits after a533024 change the documents and run records only.

Release 1.0
-----------

We ran ``make signoff`` again in a fresh clone of commit 8906cfc, outside
the project's working folder, with a build folder of its own. It rebuilt
the technology set-up, synthesis, every layout stage to GDS and the
hand-off views, ran the own checks and the whole sign-off, in 28 minutes
while a CI run went on beside it. The sign-off reproduced the recorded
figures of commit 86189bd, and the rebuilt views equal the committed ones::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS slb: 30 passed; not applicable: lock, frozen, antenna, levels

The lock check did not apply there, because the clone stood outside the
folder that holds the locked limits; it passed in the whole sign-off of the
working checkout. The own checks gave the same result as on the working
build, the stage margins with the same spread (placement 79.2 / 49.1 ps,
clock tree 43.2 / 27.9, global route 43.2 / 28.0), so the target ended with
an error::

    own-scan-shift: passed in 126 s
    own-stage-margins: FAILED in 75 s
    own-clock-check: passed in 1 s
    own checks: 5 passed, 1 failed

The views' manifest equals that of the working build in every size and
checksum but the GDS's, whose time stamps differ. Setup +93.0 ps and hold
+15.3 ps by the router's extraction, as in the working build.


Release 1.1
-----------

``make signoff`` ran in a fresh clone of commit e88166a, outside the
project's working folder, with an empty build folder of its own and nothing
else running on the machine. It rebuilt the technology set-up, synthesis,
every layout stage to GDS and the hand-off views, ran the own checks and the
whole sign-off, in 18 minutes (1,064 s). The sign-off reproduced the figures
recorded on commit b3e60b8, and the rebuilt views equal the committed ones::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS slb: 30 passed; not applicable: lock, frozen, antenna, levels

As for release 1.0, the lock check does not apply outside the working
folder; it passed in the release run of the working checkout. Setup
+118.4 ps at SS, hold +13.0 ps at FF, 55,816 synthesized cells, 109.37 mW.
All six own checks passed, with the same figures as on the working build::

    stage          margin  worst miss  95th pct   ps, prediction less extracted slack
    placement         110        59.3      46.9
    clock tree         70        61.4      45.9
    global route      100        61.3      46.0
    own checks: 6 passed, 0 failed

``make views`` afterwards had nothing left to do, since ``make signoff``
builds the views. Every size and SHA-256 of the clone's
``build/views/manifest.txt`` equals those in Release of the load balancer
slice, the GDS included
(``d41d960c72ac5de187fbaf9f5f1d83451572e1f041ae407c68e3b851a8e991e9``, now
written with zero time stamps), and the clone's ``views/`` equal the
committed files byte for byte.

The commits after e88166a change the documents and run records only.

Release 1.2
-----------

``make signoff`` ran in a fresh clone of commit cf597ef, outside the
project's working folder, with an empty build folder of its own. It rebuilt
release 1.1 to GDS and its views, then ECO 1 (the patched copy, the patched
RTL's synthesis, the ECO stage on release 1.1's routed block, its GDS, its
equivalence to the patched RTL and its views), ran the own checks of both
blocks and the whole sign-off of both levels, one after the other, in 40
minutes (2,404 s; a CI dry run shared the machine for its first 11 minutes).
Both sign-offs reproduced their records, and the rebuilt views equal the
committed ones::

    PASS  rebuilt      5 of 5 items passed
    PASS  record       37 of 37 items passed
    SIGNOFF PASS slb: 30 passed; not applicable: lock, frozen, antenna, levels
    PASS  rebuilt      5 of 5 items passed
    PASS  frozen       9 of 9 items passed
    PASS  goals        10 of 10 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       41 of 41 items passed
    SIGNOFF PASS slb_eco1: 31 passed; not applicable: lock, antenna, levels
    make signoff: own checks 0, slb 0, slb_eco1 0 (0 passes)

The lock check does not apply outside the working folder; it passed in the
release run of the working checkout. Level slb: setup +118.4 ps at SS, hold
+13.0 ps at FF, 55,816 synthesized cells. Level slb_eco1: setup +116.8 ps,
hold +13.0 ps, 56,093 synthesized cells of the patched RTL, 10 cells added
and 27 nets rerouted. The own checks passed 6 of 6 on each block. Both
manifests equal those of the working build, so both GDS streams came out
byte for byte (release 1.1 ``d41d960c…``, release 1.2 ``5bfc7633…``), and
the clone's ``views/`` and ``views/eco1/`` equal the files that it built.

Release 1.3
-----------

``make signoff`` ran in a fresh clone of commit 1a77f73, outside the
project's working folder, with an empty build folder of its own. It rebuilt
release 1.1 to GDS and its views, ECO 1 with its equivalence and views, and
the 1.2 GHz grade (its synthesis at 0.833 ns, layout to GDS and views), ran
the own checks of the three blocks and the whole sign-off of the three
levels, one after the other, in 62 minutes (3,742 s; a CI dry run shared the
machine for about 30 of them). Every sign-off reproduced its record, and the
rebuilt views equal the committed ones::

    SIGNOFF PASS slb: 30 passed; not applicable: lock, frozen, antenna, levels
    PASS  frozen       9 of 9 items passed
    PASS  record       41 of 41 items passed
    SIGNOFF PASS slb_eco1: 31 passed; not applicable: lock, antenna, levels
    PASS  rebuilt      5 of 5 items passed
    PASS  record       41 of 41 items passed
    SIGNOFF PASS slb_1200: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    make signoff: own checks 0, slb 0, slb_eco1 0, slb_1200 0 (0 passes)

Level slb: setup +118.4 ps, hold +13.0 ps, 55,816 synthesized cells. Level
slb_eco1: setup +116.8 ps, hold +13.0 ps, 56,093 cells. Level slb_1200:
setup +45.4 ps at 0.833 ns, hold +12.0 ps, 54,785 cells. The own checks
passed 6 of 6 on releases 1.1 and 1.2 and 7 of 7 on the grade. The three
view manifests equal those of the working build, so the GDS streams came out
byte for byte (``d41d960c…``, ``5bfc7633…``, ``f6de0521…``).
