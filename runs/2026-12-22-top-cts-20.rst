Top run 20: offered-entry copies and the read address queue, 2026-12-22
=======================================================================

Run 20 was built from commit c47f165 in an empty build with ``make top-place`` (NUM_CORES=8) and ``make top-hold``
(NUM_CORES=8) on the views of the routed bank of the same bank RTL. Against run 19 it returns the read address
channel to its two-entry queue, with an inverted copy of the output pointer for the address select, selects
dispatch's offered header in quarters by four copies of the offered entry, and ends each top scan chain at its flop
nearest its scan_out pin. The east pins' capture registers stay fenced at their mouths.

.. image:: 2026-12-22-top-place-20.png

The picture is run 20's placement: the east fences show as the small blocks at the spine's east edge level with the
channels, and the two bus stage bands lie across the spine 150 um from its ends.

Results
-------

Placed with ideal clocks, setup at SS was -17.7 ps on 23 endpoints (TNS -0.18 ns), the best placement of the top so
far. The worst endpoints are spread over the merge, dispatch and configuration units, none of them a long chain of a
single cause::

   u_merge.pull_seq[4]/D                  859.23  876.95  -17.73
   u_dispatch.bank_req_offset[46]/D       858.61  875.64  -17.03
   u_config.walk_contained/D              858.08  874.57  -16.48
   u_dispatch.bank_req_slot[16]/D         824.29  840.37  -16.08
   u_bank_7/scan_in[0]                    803.66  819.58  -15.92
   cfg_ack_data[5] (output)               431.70  443.76  -12.06

.. list-table::
   :header-rows: 1

   * - figure at SS
     - run 17
     - run 18
     - run 19
     - run 20
   * - placed WNS, ideal clocks (ps)
     - -97.6
     - -49.7
     - -102.7
     - -17.7
   * - placed TNS (ns)
     - not recorded
     - -0.9
     - -18.7
     - -0.18
   * - register arrival after the balance (ps)
     - 417.8 to 464.5
     - 421.9 to 497.8
     - 503.0 to 557.9
     - 410.3 to 449.8
   * - setup after the clock stage's setup repair (ps)
     - -91.0
     - -91.7
     - not reached
     - -66.8

At the clock stage the register tree reached 345.6 to 449.8 ps before the balance and 410.3 to 449.8 ps after 1,283
balance buffers, the narrowest spread so far, and 16 clock gates were delayed by 46 buffers. The setup repair ended
at -66.8 ps (502 endpoints, TNS -1.55 ns), the worst at ``u_walker.queue_out``, the read address queue's output
pointer, which takes m_axi_arready from the southern mouth.

The clock stage's second repair, for setup and hold together, had reached 3,650 passes with the setup worst at
-70.6 ps on a scan input of the merge's buffer (``u_merge.g_source[1].u_source.g_buffer[3].stored_word[48]/SI``,
timed with scan free as the flow does) when the run was recorded, so the stage's end, the hold stage and their hold
figures are not part of this record.

Next
----

The pointer's miss from m_axi_arready is the first to read on the clock stage database: the pointer flop is fenced at
the southern mouth, so the path from the pin is short, and the cause may lie in its clock arrival there or in the
read of the queue's valid flops from the walker. The merge's pull sequence and dispatch's far banks follow.

Unchecked
---------

Run 20 was not routed, its hold stage did not run and no sign-off group ran on it.
