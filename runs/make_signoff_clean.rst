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
