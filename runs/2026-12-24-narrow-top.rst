Narrowed top on the narrowed bank's routed views, 2026-12-24
============================================================

The narrowed top was built from synthesis to global routing on 6 threads (``make top-grt REVISION=narrow``), with
the flow of top run 30, on the views of the narrowed bank signed off the same day. It has not been routed in detail.

Clock and hold stages
---------------------

::

   [INFO FLW-0980] 11 of 689 register leaves over 474.8 ps at SS, 34.0 ps after the leaves' percentile target
   [INFO FLW-0982] 10 leaves pulled in with 19 tree buffers; latest leaf now 478.0 ps at SS
   after 1122 balance buffers: 10106 registers under 1257 leaves, arrival at SS 419.9 to 494.9 ps, middle 90% 421.8 to 439.5 ps
   before hold repair: slow max worst slack -154.4 ps, fast max worst slack -53.8 ps, fast min worst slack -55.0 ps
   functional hold repair: 986 buffers (the cap), fast min -44.3 ps
   shift mode: 2,946 nets kept for functional setup, 999 buffers (the cap)

Global routing
--------------

No overflow (1,664,712 um; M3 at 38.5%, M5 at 29.7%). ``make top-grt-timing REVISION=narrow``:

.. list-table::
   :header-rows: 1

   * - global-route parasitics
     - narrowed top
   * - setup at SS, WNS / TNS, failing endpoints
     - -133.4 ps / -3.24 ns, 207
   * - setup at SS, next worst
     - -45.6 ps (``u_walker.g_queue[0].stored_line[26]``), then the dispatch's bank requests (-44.2 ps)
   * - hold at FF, WNS / TNS, failing endpoints
     - -45.3 ps / -3.86 ns, 629

The worst path, and the only one past -46 ps, ends on bank 7's scan input, which is timed in the functional mode
against the bank's own setup of 86 ps. Its last net (``net36338``, not dont-touch) is driven by a BUFx16f wire
buffer at the die's west edge (5.6, 317.1 um) and runs to the pin at (197.3, 530.6 um), about 400 um, with 70.3 fF
and 1,012 ps of slew at the pin (336.2 ps of wire), so the design repair at global routing left a slew far over
the 320 ps limit on it. The same net is the fast corner's setup miss (-53.8 ps) in the hold stage. Why the repair
left it is not yet known; it is open with the top's electrical row.
