Top run 19: the east port registers, 2026-12-22
===============================================

Run 19 was built from commit bb0559c in an empty build with ``make top-hold`` (NUM_CORES=8) on the views of the
routed bank of the same RTL. Against run 18 it carries the configuration unit's take and acknowledgement flops, a
read address output register with a spare register behind it, the walker's split beat check, and the fences that
hold the capture registers of the east pins at the spine's east edge, level with their mouths (53, 9, 54, 54 and 35
registers in mouths 3, 0, 2, 1 and 4). It was stopped during the clock stage's repair.

Results
-------

Placed with ideal clocks, setup at SS was -102.7 ps on 2,443 endpoints (TNS -18.7 ns). The paths behind the east
pins that run 18 missed now pass by wide margins, and the misses moved inwards:

.. list-table::
   :header-rows: 1

   * - endpoints at SS, placed
     - run 18 (ps)
     - run 19 (ps)
   * - u_walker.check_status
     - -29.3
     - +132.8
   * - u_config.state, decode registers
     - -6.4
     - +165.1
   * - configuration inputs (cfg_in_*, cfg_ack_ready)
     - -19.2
     - +19.8
   * - read data and read address inputs
     - met
     - +9.8
   * - read address registers (u_walker.out_line, was the queue's stored_line)
     - -21.2
     - -91.7
   * - read address and configuration outputs
     - -49.7
     - -28.4 and -50.5
   * - scan_out[4] in the functional mode
     - met
     - -102.7
   * - dispatch request registers
     - -9.7
     - -90.0

The worst dispatch path starts at stream 0's ``offer_entry[1]``, which drives 108 select loads through three
buffers (310 ps) before the header reaches the far banks' request registers. The worst scan output path leaves
chain 4's last flop at the bottom of the spine's east half, 500 um from its pin. The read address output registers
took their input from the walk slot select 240 um away.

At the clock stage the register tree reached 340.6 to 557.9 ps before the balance and 503.0 to 557.9 ps after
1,110 balance buffers, about 60 ps later than run 18, since the fenced registers lie at the die's far ends. The
repair stood at -322.0 ps at the enable of the read address output register's clock gate, which takes m_axi_arready
from the southern mouth, when the run was stopped.

Changes for run 20
------------------

- The read address channel returns to its two-entry queue, with an inverted copy of the output pointer for the
  address select.
- Dispatch's offered header is selected in quarters by four copies of the offered entry.
- Each top scan chain ends at its flop nearest its scan_out pin.

Unchecked
---------

Run 19 was not routed, its hold stage did not run and no sign-off group ran on it.
