Top run 18: reading the placed top before the east port registers, 2026-12-22
============================================================================

Run 18 was built from commit 7f684ff in an empty build with ``make top-place``, ``make top-timing`` and
``make top-hold`` (NUM_CORES=4). It started while the bank was still being routed, so its bank views came from the
bank's clock stage database (``4_cts.odb``), whose clock latency is close to the routed bank's. It served to read the
worst paths of the current RTL, since run 17's databases were not kept.

Results
-------

Placed with ideal clocks, setup at SS was -49.7 ps on 23 endpoints (TNS -0.9 ns), against -97.6 ps for run 17. The
placements differ in where the spine's units land, and every miss was at the east pins or behind them::

   m_axi_arid[1] (output)                431.70  481.43  -49.73  u_walker.queue_out -> pointer buffer tree -> AOI21
   u_walker.check_status[0]/D            853.65  882.92  -29.27  beat_id -> slot half -> 64-bit select -> fault
   u_walker.g_queue[1].stored_line[27]/D 859.67  880.88  -21.21
   u_config.ack_status[0]/D              858.74  877.99  -19.25  cfg_in_last, 200 ps of wire, eight gates
   req_ready[0] (output)                 521.70  537.35  -15.65
   u_config.cfg_in_ready/D               852.87  862.80   -9.94  cfg_in_last, 200 ps of wire, seven gates

The read address outputs left a two-entry queue through a mux on its output pointer, whose 40 loads took a buffer
tree, and the mux's AOI21 then drove 22 fF of wire to the southern mouth (231 ps slew). The configuration unit's
state took cfg_in_valid and cfg_in_last from pins 200 ps of wire away through its next-state logic. The walker's
check of a beat selected 64 bits by the slot's half before comparing them, so the half's lookup from the beat's id
led the whole compare.

At the clock stage the repair ended at -91.7 ps at SS (383 endpoints, TNS -1.1 ns), the worst at the enable of the
merge's response clock gate of stream 0, while the read data registers, placed by the walker, missed their input
budget by 82.9 ps. The register tree reached 421.9 to 497.8 ps after 1,547 balance buffers. The hold stage inserted
13,055 buffers, the resizer's limit, and left -53.6 ps at FF, the worst on the read data inputs.

Changes for run 19
------------------

- The read address channel is driven by an output register with a spare register behind it, so the pins see flops.
- The configuration unit records a taken beat and a transferred acknowledgement in flops, so the pins reach only
  registers and one gate in front of cfg_in_ready and cfg_ack_valid.
- The walker checks both halves of a beat and picks the result by the slot's half.
- The capture registers of the east pins are fenced at the spine's east edge, level with their mouth.

Unchecked
---------

Run 18 was not routed and no sign-off group ran on it. Its bank views predate the routed bank.
