make signoff-top from an empty build folder
===========================================

Command and inputs
------------------

A clean clone of commit c3e2043, with ``build/`` empty and ``NUM_CORES``
at its default of 8::

    make -j2 signoff-top SIGNOFF_CORES=7

It started at 03:50 and ended with exit 0 after 12,397 s (206.6 minutes).
From the make log, in this order: the partition's flow to its repaired
layout, its three views, the digest of what the partition's sign-off
judges, the partition's sign-off (beside the top's placement, under -j2),
its stamp ``build/signoff/rdr_head.judged``, the top's flow, and then the
top's sign-off.

Stages (from the make log)
--------------------------

=========================  ==========  =========================================
Stage                      Seconds     Result
=========================  ==========  =========================================
rdr_head synthesis to ECO  1,387       run head-c16 (timed stages; ECO stage
                                       536; eco final not timed by the log)
rdr_head views             (3 runs)    slow, fast and typical, one corner a session
rdr_head sign-off          (beside     signoff-head-fifteenth: SIGNOFF PASS
                           the top)    rdr_head, 29 passed; not applicable:
                                       lock, frozen, rebuilt, levels, faults
rdr_top synthesis          87
rdr_top floorplan          17
rdr_top global placement   73
rdr_top placement          1,684
rdr_top clock tree         508
rdr_top global route       1,086       overflow 641 (run top-c16-grt)
rdr_top detailed route     3,272       router 77 after 8 iterations (top-c16-route)
rdr_top final              273
rdr_top ECO stage          1,295       router 0; its own timing of the repaired
                                       layout setup -0.663 ns, one capacitance
                                       miss, 26 antenna nets (top-c16-eco)
rdr_top ECO final          262
rdr_top sign-off           about 2,320 signoff-top-fifteenth
=========================  ==========  =========================================

The router's violation counts after each of the 8 iterations (58,309,
19,533, 17,460, 1,848, 474, 174, 112, 77) and the global route overflow
per layer equal those of top-c15 and top-c14.

Sign-off (signoff-head-fifteenth, signoff-top-fifteenth)
--------------------------------------------------------

``SIGNOFF PASS rdr_head: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults``. The clone lay in a folder with no lock folder
beside it, so the partition's lock check had nothing to compare; the lock
folder was then put in place, and ``signoff run signoff/rdr_head.toml
--only lock`` on the same clone passed (2 of 2 items), as did the top's
lock check below.

``SIGNOFF OPEN rdr_top (not signed off): 27 passed; open: mutants,
antenna, slack, electrical; not applicable: frozen, rebuilt, faults``.
The checks that read the partition's run pass:

- levels: 1 of 1 items passed;
- lvs: 12 of 12 items passed;
- power: 9 of 9 items passed, with the note ``each rdr_head counts with
  the 9.383 mW of its own run``; power_mw 104.99;
- record: 20 of 20 items passed.

The four open checks fail only on items under their rows in
``signoff/pending``, with the figures there: setup -0.49346 ns at the
slow corner (119 of 18,860 endpoints, 22.06 ns in all), one capacitance
miss of 312.8 fF at hold19389/X, 26 antenna nets, mutants 25 of 30 (bar
26). Every figure that ``runs/signoff.csv`` holds for either level equals
this run's figure to the six digits recorded there.

The partition's sign-off made again
-----------------------------------

On the same build folder, after the run: ``make -j2 signoff-head`` ran
nothing and printed nothing (0.6 s). After ``touch`` of
``signoff/rdr_head.toml``, ``rtl/rdr_head.sv`` and the partition's GDS,
which changes their dates and not their content, it again ran nothing.

``make -n`` can't show this, since it prints the digest recipes without
running them and then lists every stage below them; it lists the
partition's sign-off and its stamp before the top's sign-off.

Make order check
----------------

``scripts/check_make_order.py`` on the Makefile of 7211d62 (before this
order) fails with two misses: ``signoff-top runs the top's sign-off
without the partition's sign-off among its prerequisites`` and
``signoff-head runs the partition's sign-off without its gds
build/rdr_head/eco/results/6_final.gds among its prerequisites``. On
c3e2043 it passes, and its self-test passes (its two edited copies of the
Makefile fail).

Not run here
------------

The project's own checks (four-state, scan flush, geometry, timing) are
not part of ``signoff-top`` and were not run on this build; the layout's
router counts and sign-off figures equal those of top-c15, on which they
were run (``runs/make-signoff-clean.rst``).
