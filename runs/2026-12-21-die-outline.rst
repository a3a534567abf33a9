Die outline from the bank and the planned channels, 2026-12-21
===============================================================

The top's floorplan script derives the die from the bank's abstract, so the outline follows the routed bank of the
second routed run of 2026-12-21 (108.432 x 140.4 um, 49.55% utilization at the start of placement):

.. list-table::
   :header-rows: 1

   * - term
     - width (um)
     - height (um)
   * - banks
     - 2 x 108.432
     - 4 x 140.4
   * - port strips, west and east
     - 2 x 8.0
     -
   * - pin-access gaps on the spine side of each column
     - 2 x 6.0
     -
   * - spine
     - 80.0
     -
   * - channels, one under, over and between the rows
     -
     - 5 x 10.8
   * - margin
     -
     - 0.6
   * - sum
     - 324.864
     - 616.2
   * - die, on the site grid (0.054 um) and row pitch (0.27 um)
     - 324.864
     - 616.41

The die is 324.864 x 616.41 um, 200,249 um\ :sup:`2`, as read from the placed top of run 9. The bank of the first
routed run was 0.864 um wider, which gave 326.592 um. This is the figure offered as the goal on ``die_area_um2``.
