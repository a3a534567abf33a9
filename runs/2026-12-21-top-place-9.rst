Top placement run 9, 2026-12-21
===============================

The top was synthesized and placed with ``make top-place`` (NUM_CORES=6) on the views of the second routed bank of
the day (record of the second routed bank), with the RTL in which the fence broadcast is registered at the bank's
pins and the merge and ingress cones are shortened (records of the fence register and of the spine's logic depth).
Timing was read with ``make top-timing``: SS, 5% OCV, 27.3 ps setup uncertainty, scan flops and clock gates in,
ideal clocks and placement parasitics.

.. image:: 2026-12-21-top-place-9.png
   :alt: placed top: eight banks in two columns, the spine logic between them, the two bus stage bands

The picture shows the eight banks in grey, flops in green, gates in blue, buffers in purple and clock gates in orange.
The spine logic gathers in its middle half, between the bus stage bands.

Constraints of the placement stage
----------------------------------

With ideal clocks, OpenSTA takes a bank's internal insertion off its setup checks (the ``min_clock_tree_path`` of
its model, shown as "macro clock tree delay"), but not off its clock-to-output arcs. Placement on the routed bank's
views (run 8) therefore lost about 200 ps on every path that starts in a bank. The placement constraints now give
the bank clock pins the slow view's insertion (215.8 ps) as a negative latency in the late analysis only, which is
what the launch of a setup path uses. The first try gave it in both, which counted the insertion twice at the
bank's inputs: ``walk_req_ready`` read -111.9 ps there and +106.9 ps once the capture side was left alone. The
flow sets this only with ideal clocks. The built tree and sign-off see the real arrivals.

Result
------

::

   [INFO FLW-0940] placement repair
       final |      20 |    2150 |       81 |     11 |    53 |    +0.0% |  -44.529 |     -822.0 |    -4603.1 |    334 | g_stream\[3\].u_ingress.direct_target\[0\]$_SDFF_PP0_
   == summary
   wns max -44.93
   tns max -4647.82
   worst slack min 11.31

The worst path runs from ``req_hdr[338]`` (360 ps input budget) through about 230 ps of wire from the west pins and
the page hash to the bank register of a header offered straight from the pins. Response registers of the merge
follow at -41.6 ps and ``scan_out[4]`` at -35.6 ps. The fence pins of the banks, which set run 7's worst path, no
longer appear.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7 (placed bank's views)
     - run 8 (routed bank's views)
     - run 9
   * - WNS at SS (ps)
     - -65.4
     - -199.1
     - -44.9
   * - TNS at SS (ps)
     - -4,586.6
     - not recorded
     - -4,647.8
   * - worst hold, ideal clocks (ps)
     - not recorded
     - not recorded
     - +11.3
   * - top's own cells after synthesis
     - 47,162
     - 47,162
     - 47,058
   * - worst endpoint
     - bank fence pins
     - ingress offer, from bank outputs
     - ingress bank register, from req_hdr

The placed WNS is within the 45 ps (5% of the period) that the plan allows before the clock tree.
