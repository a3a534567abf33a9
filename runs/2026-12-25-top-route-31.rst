Top run 31 routed to the end, 2026-12-25
=========================================

Run 31's global-routed database (record Top run 31) was routed in detail again on 8 threads, this time to the
router's end. Its first two passes repeated those of the stopped attempt exactly (30,428 and 4,238 violations),
so the router is deterministic at this thread count.

Router memory
-------------

The router works the die in four checkerboard batches and keeps every worker of a batch until the whole batch has
finished. On the top's spine a batch holds up to about 38 GB, and the memory falls again when the batch ends. With
the C library's allocator the freed memory stayed with the process, so the stopped attempt started its third pass
at 44.2 GB. A probe of the first pass with jemalloc (Debian package ``libjemalloc2``, preloaded) showed the same
rise within a batch and the fall after it::

   23:47:17  10.1 GB     23:49:47  29.0 GB     23:50:07  6.1 GB     (first pass, between 10% and 20%)

``make top-route`` and ``make top-eco`` now preload jemalloc, and fail with the package's name where it is missing.
The peak is the batch's own, 38.8 GB in the first two passes, so nothing else of size can run beside the top's
router. Two attempts at the narrowed top's routing beside it were stopped at 1.3 GB of free memory (below).

Detailed routing
----------------

.. image:: 2026-12-25-top-route-31.png

The picture is the routed database. The spine's middle rows carry most of the wiring, as the markers of run 31's
second pass had shown.

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - elapsed (min)
     - peak (GB)
   * - 1
     - 30,428
     - 36.3
     - 38.7
   * - 2
     - 4,238
     - 53.6 (beside the narrowed top for 14 minutes)
     - 38.8
   * - 3
     - 2,955
     - 23.6
     - 38.8 (the run's)
   * - 4
     - 93
     - 13.8
     -
   * - 5 to 7 (guide and stubborn tiles)
     - 7, 7, 0
     - 6.3
     -

The route took 2 h 14 min and ended with no violation, 1,650,707 um of wire and 810,311 vias. The third pass's
markers were still mostly M2 end-of-line keep-outs (1,269 of 2,955), as in every pass before it.

On its own extraction (the ECO stage's parasitics) the routed database reads, with propagated clocks::

   setup at SS   worst -198.40 ps   TNS -28.30 ns   823 failing endpoints
   hold at FF    worst  -60.12 ps   TNS  -6.35 ns   701 failing endpoints
   1,178 slew misses, no capacitance miss

Setup lost 48 ps against global routing (-150.3 ps). The worst endpoints are now the walker's read address queue
(``u_walker.g_queue[*].stored_line``, -198.4 ps), ahead of the merge's stored words of source 3 (-151.0 ps). The
enable of the merge's response clock gate is no longer among the twelve worst. The queue's path is the one described in record Top run 31,
launched late by the walker's gated slot state and crossing about 200 um of spine.

ECO stage
---------

``make top-eco`` repaired the routed database on its own extraction. Design repair fixed 347 slew misses with 338
buffers and resized 9 cells, and hold repair inserted 1,034 buffers before it reached its cap (RSZ-0060), with
1,176 endpoints below the 5 ps margin. Legalization moved cells by up to 44.8 um, and 3,185 nets lost their wires.

Its detailed routing was no small patch. The router's first pass rips up and routes again every net of each
worker, so the ECO's routing cost as much as the full route: 18,641 violations after 47.9 minutes and 1,721 after
45.8 more, at a 42.9 GB peak. Ten minutes into the third pass it stopped on a pin of a net that the ECO had not
touched::

   [ERROR DRT-1231] Pin u_merge.g_source\[0\].u_source.g_order\[22\].stored_bank\[1\]$_DFF_P_/D does not have access point

``flow/eco_route.tcl`` now takes the wires off the net of such a pin and routes again, up to three times. That
retry has not run on a full ECO yet. It was checked only on this database, where it finds the pin's net
(``net29386``) from the log line.

Final stage and sign-off
------------------------

With no time left for another ECO of about two hours, ``make top-final-route`` took the routed database through the
final stage without the ECO, so the sign-off below times the routed top as the router left it, with the 1,178 slew
misses and the hold misses that the ECO would have repaired.

``signoff run signoff/atu_top.toml --record`` (-j 14, 45 minutes) on that final database::

   SIGNOFF FAIL atu_top (not signed off): 22 passed; failed: routing, ir, drc, lvs; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - group
     - result on run 31 routed, without the ECO
     - last figures before (run 12 or 14)
   * - slack
     - setup -198.4 ps at SS (825 endpoints, TNS -28.4 ns); hold -60.1 ps at FF, -53.8 ps at TT, -47.7 ps at SS
     - setup -198.1 ps, hold -59.0 ps (run 14)
   * - clocks
     - clock slew passes; port skew over on one register of each clock (core_clk 75.9 ps at SS against 45.45 ps,
       bus_clk 59.6 ps at SS against 41.65 ps)
     - clock slew 256.7 ps at TT on 105 pins (run 14)
   * - electrical
     - slew over 320 ps on 1,060 pins at SS (worst 692.7 ps at the bus reset's gates); scan_out[2] without a buffer
     - 872 pins at SS (run 14)
   * - routing, drc, lvs
     - every check passes (the deck ran on 410 of 2,046 windows, as for every level)
     - 4,761 router violations, 150 DRC markers and 279 shorts after a capped route (run 12)
   * - ir
     - passes: VDD 1.62%, VSS 14.0 mV
     - VDD 2.02% (run 15)

The four failed groups failed only because their rows in ``signoff/pending`` were still there, and the rows are now
removed. Every other group passed, the bench, the mutants (27 of 30, 19 of 20 in control logic) and the
gate-level simulation among them.

Narrowed top
------------

The narrowed top's routing was started twice beside the full-width top, on 6 and then 7 threads, and stopped both
times when the machine had 1.3 GB of memory left, in its first pass (at 40% and at 10%): each router's batches take
up to 39 GB, so the two tops can only be routed one after the other. On global-route parasitics the narrowed top
has 44 slew misses at SS, the worst 736 ps at the bus reset's gates, and 475 ps into bank 7's ``scan_in[0]``
(1,012 ps on the build before the fill repair).

Not done in this run: the ECO's routing to its end (with the retry for DRT-1231), the narrowed top's detailed
routing, ECO, final stage and sign-off, and ``make check-pins`` on final databases.
