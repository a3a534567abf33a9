Fence broadcast registered at the bank's pins, 2026-12-21
=========================================================

The routed bank missed setup by 40.3 ps from ``fence_size[5]`` through the range compare of all 24 miss entries to
``u_miss.answer_fenced``, and the placed top missed by 65.4 ps from the configuration unit's broadcast register to
``u_bank_0/fence_ctx``, because the bank asked for about 595 ps of setup on its fence pins. Every ``fence_*`` input
of the bank now goes into a flop at the pins (valid bits reset, payload loaded every cycle), and the fence table,
the range compare, the scanner and the fill's race check take the registered copy. The race check and the hit
latency are unchanged relative to that copy.

The walker and the merge were moved by the same cycle, so that they stay in step with the banks. The walker's range
copy and its fence ready, and the merge's drain start, are loaded from the configuration unit's own registers one
cycle after the broadcast register. Two return paths had to change with them:

- The merge reported the drain as a level, which the configuration unit masked for exactly one cycle after its
  drain start. With the drain start one cycle later the idle level would have been read as the end of the drain.
  The drain end is now a pulse, collected like ``scan_done``.
- The configuration unit took a walk fence request in its second cycle, relying on the walker seeing ready and the
  broadcast one cycle after the decision. The walker now sees them two cycles after, so no request is taken while
  either ready stage is set or in the cycle after a broadcast leaves the configuration unit.

Each of the three delays and guards was checked by a copy of the RTL with it removed, which the bench fails:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - copy
     - bench result
   * - drain end as the old level, masked one cycle
     - ``test=invalidate`` and ``test=races`` fail: ``INVALIDATE of cycle 349 acknowledged before the response of
       stream 0's request of cycle 275``
   * - no guard after a broadcast on taking a walk fence request
     - ``test=races`` case 7 fails: a request gets FENCED where only PAGE_FAULT or INVALIDATED is allowed
   * - walker's ready not delayed
     - six runs fail with FENCED in place of PAGE_FAULT, because the walker marks its own failed walk

Results
-------

The bench of ``signoff run signoff/atu_top.toml --only lock,design,bench`` passes all 16 items before and after,
and ``make reset-xcheck`` passes. The figures are unchanged.

.. list-table:: Bench figures
   :header-rows: 1

   * - run
     - before
     - after
   * - ``test=workload`` translations_per_kcycle
     - 4000
     - 4000
   * - ``test=hashed`` translations_per_kcycle
     - 3387
     - 3387
   * - ``test=latency`` hit_latency_cycles
     - 8
     - 8
   * - ``test=sweep`` cycles
     - 19,593
     - 21,648

The sweep run is 2,055 cycles longer because its 2,048 walks fail with a full fence table, and a walk fence request
now takes four cycles in the configuration unit instead of three. The other runs moved by less than 100 cycles.

.. list-table:: Synthesis (``make bank-synth``, ``make top-synth``, NUM_CORES=4)
   :header-rows: 1

   * - level
     - cells before
     - cells after
     - flops after
   * - atu_bank
     - 22,870
     - 22,008
     - 5,740 (61 more)
   * - atu_top, own cells
     - 47,162
     - 47,095
     - 9,592

The bank has 862 fewer cells, 55 of them buffers, although it gained 61 flops. The cause was not analysed.

Timed at synthesis, with ideal clocks, no wire and no SRAM timing views, the range compare now starts at the
registered copy and keeps 333 ps of slack. This is an estimate only::

   broadcast_ctx[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_miss.answer_fenced$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  333.40

Not checked
-----------

The bank has not been placed or routed with the change, so the new worst path of the bank and the top's timing
on the new views are not known. The top's placement and the flat timing have not run. The Murphi models were not
run again: the bank pipeline model takes a broadcast as an input of any cycle from its environment, and that input
now stands for the bank's registered copy, with the walker in step.
