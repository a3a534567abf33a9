Top runs 28 and 29: hold repair against setup, and the clock tree's late leaves, 2026-12-24
==========================================================================================

Runs 28 and 29 built the top from synthesis to global routing on 6 threads, on views written from the bank's clock
tree database (``4_cts.odb``) of the bank rebuilt on 2026-12-23, because the routed bank was not yet done. That
database's clock insertion is later than the routed bank's, so these runs judge the two changes against each other,
not the top's final figures. Both share one placement (run 29's clock stage started from run 28's ``3_place.odb``).
Timing after global routing is ``make top-grt-timing``: one corner a session, global-route parasitics, the
functional constraints as sign-off reads them.

Hold repair with both corners (run 28)
--------------------------------------

Run 27's hold stage timed the fast corner alone and put ten hold buffers on the path from ``m_axi_arready``, which
then missed setup at SS by 113.2 ps. Run 28's stage loads the slow corner too (``flow/atu_top/hold.tcl``), so that
the repair sees setup at SS. It stopped at its cap as before::

   before hold repair: fast min worst slack -133.6 ps       (12,240 endpoints under the 30 ps margin)
   [INFO RSZ-0032] Inserted 1003 hold buffers.
   after hold repair: slow max worst slack -106.5 ps        (unchanged)
   after hold repair: fast min worst slack -122.9 ps

After global routing the same path was the worst again, through eleven hold buffers::

   m_axi_arready (in)                                      998.0
   hold43180/Y ... hold43183/Y   (4 buffers of the shift-mode session)
   hold41842/Y ... hold41872/Y   (7 buffers of the functional session)
   u_walker.queue_out_inverted$_SDFFE_PP1P_/D             1561.7
   slack                                                  -138.0

Seven buffers came from the functional session, which timed the path on placement parasitics with setup to spare,
and four from the shift-mode session, which times the fast corner in shift mode alone and sees no functional
setup. The capturing register was clocked 606 ps after the edge at SS, in the tree's late tail, so the input needed
that much hold delay.

Late leaves pulled in (run 29)
------------------------------

``make top-clock-tail`` on run 28's trees listed the latest register leaves. The walker's read beat registers and
the merge's pull sequence, in the spine's south quarter, were clocked at 606 ps at SS against a median of 489 ps.
The tree builder's regions centre on the spine's middle, so their level-5 buffer stood at y = 248 um, and its net
reached them at y = 11 to 84 um through two wire buffers with 19 and 7 loads::

   clkbuf_leaf_242_core_clk_regs at 201,15   in 613.6 ps, 5 loads
   max_length39823               at 184,142  in 522.5 ps, 7 loads
   wire39824                     at 204,214  in 427.0 ps, 19 loads
   clkbuf_5_9_0_core_clk_regs    at 205,248  in 399.0 ps

The clock stage now pulls such leaves in ahead of the balance (``flow/atu_top/clock_pull.tcl``): a leaf that drives
registers alone, in an ungated subtree, more than two balance steps (34 ps) later than the balance's target is hung
on the nearest ancestor of its chain that reaches it by the target, through new tree buffers every 60 um. The
balance then delays it to its target like any early leaf. In run 29::

   [INFO FLW-0980] 26 of 750 register leaves over 500.8 ps at SS, 34.0 ps after the leaves' percentile target
   [INFO FLW-0982] 21 leaves pulled in with 26 tree buffers; latest leaf now 559.2 ps at SS

The five leaves left late are under the merge's response and skid gates of streams 0 and 3, whose registers lie up
to 175 um from their gate; a gated subtree is not pulled.

.. list-table::
   :header-rows: 1

   * - clock stage, register arrival at SS
     - run 28
     - run 29
   * - before the balance, all (middle 90%)
     - 400.7 to 576.7 ps (411.1 to 471.8)
     - 400.7 to 559.3 ps (411.1 to 467.1)
   * - after the balance
     - 451.6 to 578.0 ps, 1,826 balance buffers
     - 449.5 to 559.3 ps, 1,644 balance buffers
   * - hold at FF before the hold stage
     - -133.6 ps
     - -74.3 ps
   * - hold at FF after the hold stage (cap of about 1,000 buffers)
     - -122.9 ps
     - -58.2 ps

Results after global routing
----------------------------

Both routed globally with no overflow (1,703,714 and 1,704,603 um; M3 at 36.5%, M5 at 29%).

.. list-table::
   :header-rows: 1

   * - global-route parasitics
     - run 28
     - run 29
   * - setup at SS, WNS / TNS, failing endpoints
     - -138.0 ps / -3.26 ns, 211
     - -62.2 ps / -2.58 ns, 207
   * - worst setup endpoint
     - ``u_walker.queue_out_inverted`` from m_axi_arready
     - ``cfg_ack_data[4]`` (output)
   * - hold at FF, WNS / TNS, failing endpoints
     - -90.0 ps / -8.87 ns, 971
     - -62.5 ps / -3.94 ns, 571
   * - worst hold endpoints
     - scan inputs of the walker (-90.0 ps); on a D pin ``u_merge.push_data[292]`` (-56.6 ps)
     - the 30 worst are all scan inputs (-62.5 ps at ``u_walker.offer_ctx[37]/SI``)

Run 29's worst setup path is the configuration block's packet register ``u_config.packet[60]``, whose output reaches
``cfg_ack_data[4]`` over a wire with two 100 ps wire buffers: that register is not placed at the east edge. Then come
``u_config.cfg_ack_valid`` and ``ack_taken`` from ``cfg_ack_ready`` (-54.2 and -50.4 ps) and stream 2's ingress
select registers (-37.5 ps).

The next run adds a setup margin of 50 ps to the hold repair and keeps the shift-mode session off every net of a
functional path within 60 ps of failing setup at SS, on the routed bank's views.
