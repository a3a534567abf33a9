Narrowed bank, gated clock leaves, 2026-12-23
=============================================

The narrowed bank of 2026-12-22 missed sign-off only on clock slew at TT: 64.2 ps against 60 ps on 7 register
clock pins, all on two leaves under the request gates of miss entries 18 and 14. This run changes how the bank's
clock stage cuts a gated net into leaves. The change is in the bank's own clock scripts, so it applies to both
revisions. Synthesis, floorplan and placement are those of the 2026-12-22 run, rebuilt with the same stage keys,
and the clock stage without the change read the same worst estimate as then, 34.6 ps.

Cause
-----

The tree builder clusters the sinks of a clock net only when the net has more than 200 of them. Every gated net of
the bank has fewer (13 to 139 registers, the read port's 264 aside), so its leaves are the regions of its H-tree,
which the builder halves until a region holds 15 sinks or fewer. The 100 registers of a miss entry's request gate
run along 101 um of the bank's height, and a region then takes up to 20 registers from up to 64 um (width plus
height of the registers). No clustering setting reaches these nets: the run of 2026-12-22 tried sizes 8 and 16,
diameters 20 and 30 and the characterization limits.

On placement parasitics such a leaf reads about 35 ps, and routing made 64.2 ps of the worst one in the narrowed
bank and 42.6 ps in the full-width bank, whose leaves are as wide. The same estimate cannot tell the two apart::

   narrowed, 2026-12-22 clock stage      34.6 ps  19 registers  15.2 x 27.3 um  clknet_3_0__leaf_u_miss.g_entry[18].u_request.gated_clk
   full width, reference clock stage     32.5 ps  17 registers  14.0 x 31.9 um  clknet_3_5__leaf_u_miss.g_entry[0].u_request.gated_clk
   full width, routed (6_final.spef)     42.6 ps  13 registers  14.5 x 41.9 um  clknet_3_1__leaf_u_miss.g_entry[10].u_request.gated_clk

A margin had to come from smaller leaves rather than from a better estimate.

Fix
---

``flow/atu_bank/clock_leaves.tcl`` runs first in the clock stage's repair script, once the tree is built. For each
clock gate below 200 registers whose subtree has a leaf over ``CLOCK_LEAF_SIZE`` (8) registers or over
``CLOCK_LEAF_SPAN`` (30 um, width plus height), it groups the gate's registers again into leaves of at most 8.
The groups start from halving the registers across the longer side and are refined by assigning each register to
the nearest centre with room. The script takes the smallest number of groups that keeps every leaf within 30 um,
trying up to four counts, and keeps the old leaves where no count makes the widest leaf smaller. Each group is
driven from its centre by one of the gate's old leaf buffers or by a new BUFx12f, and hangs on the tree buffer
nearest to it among those that fed the old leaves. Legalization and timing repair follow as before.

Clock stage
-----------

Register clock slew at TT on placement parasitics (``make bank-leaves``, clock wires on M5 as in the flow):

.. list-table::
   :header-rows: 1

   * - figure
     - full width, before
     - full width, after
     - narrowed, before
     - narrowed, after
   * - clock gates regrouped
     - none
     - 61
     - none
     - 60
   * - leaf buffers added
     - none
     - 338
     - none
     - 354
   * - clock leaves (of them gated)
     - 483 (418)
     - 821 (756)
     - 484 (418)
     - 838 (772)
   * - largest leaf of the miss queue
     - 20 registers
     - 8 registers
     - 20 registers
     - 8 registers
   * - widest leaf of the regrouped gates (width plus height)
     - 72.2 um
     - 29.9 um
     - 64.4 um
     - 30.3 um
   * - worst register clock slew
     - 32.5 ps
     - 23.9 ps
     - 34.6 ps
     - 23.9 ps
   * - worst clock slew in the miss queue
     - 32.5 ps
     - 16.6 ps
     - 34.6 ps
     - 18.1 ps

The worst pin after the change is on the read port's leaves (u_port.read_clk, 264 registers), which the tree
builder clusters itself and the script leaves alone. The full-width figures after the change come from the script
run on the reference build's clock-stage database; the full-width clock stage of the flow itself gave::

   [INFO FLW-0957] 57 clock gates regrouped, 299 leaf buffers added
   [INFO FLW-0952] slow max worst slack 6.4 ps

with an earlier state of the script, before it tried more than one count of groups.

The narrowed bank's clock stage in the flow::

   [INFO FLW-0956] u_miss.g_entry\[18\].u_request.u_gate.u_cell: 100 registers from 8 leaves into 19 (11 new), largest leaf 19 to 8 registers, widest 50.5 to 22.1 um
   [INFO FLW-0956] u_miss.g_entry\[14\].u_request.u_gate.u_cell: 100 registers from 8 leaves into 19 (11 new), largest leaf 19 to 8 registers, widest 58.9 to 30.3 um
   [INFO FLW-0957] 60 clock gates regrouped, 354 leaf buffers added
   [INFO RSZ-0032] Inserted 1215 hold buffers.
   [INFO FLW-0952] slow max worst slack 0.7 ps
   [INFO FLW-0952] slow min worst slack 10.3 ps
   [INFO FLW-0952] fast max worst slack 127.9 ps
   [INFO FLW-0952] fast min worst slack 9.8 ps

Against the same stage before the change, setup at SS fell from +4.3 to +0.7 ps and hold stayed at its 10 ps
margin, and hold repair inserted 1,215 buffers instead of 919. The scan chains are threaded by clock leaf, and
with 354 more leaves there are more shifts between leaves to hold.

Global routing
--------------

On the global router's parasitics (its guides read back into the database), the same report gives the narrowed
bank's worst register clock slew as 22.0 ps, 17.1 ps in the miss queue, where the full-width reference build reads
34.6 ps on the leaf of entry 20's request gate. That build's routed worst was 42.6 ps, 1.23 times its global-route
figure.

Not finished
------------

Detailed routing of the narrowed bank at 4 threads on the shared machine was too slow for this run. Its first pass
took 48 minutes and left 12,367 violations, the second left 2,043 (2,206 in the full-width reference build), and
the third had reached 90% with 1,507 after 49 minutes when this record was written. The reference build needed
six passes. The routed clock slew, the ECO, the GDS and the views of the narrowed bank are therefore not known, it
was not signed off, and ``runs/signoff.csv`` still holds the figures of 2026-12-22.

The full-width bank changes with the same scripts. Its clock stage was run only with an earlier state of the
script, and it has to be rebuilt from there (``make bank-views``) and signed off again. The added leaf and hold
buffers change cell area, power and IR drop of both revisions, which only sign-off measures.
