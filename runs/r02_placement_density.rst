==========================================
r02: placement density and the split lane
==========================================

Commit 0efc3bc with the flow's default placement density of 0.60, on an
earlier netlist of the same RTL. Global placement spread lane 6 around the
inner east codebook bank. Its accumulator's carry chain then crossed the bank,
and the worst slack at SS was -103.6 ps. The same result came twice.

With ``PLACE_DENSITY`` at 0.75 each lane stays in one piece inside the lane
array, and the same netlist placed at +44.2 ps with no negative total. The
flow now uses 0.75. A trial global route of that placement ended with no
overflow and 12.9% usage.

.. list-table::
   :header-rows: 1

   * - Density
     - Worst slack (ps)
     - Total negative slack (ps)
   * - 0.60
     - -103.6
     - not kept
   * - 0.75
     - +44.2
     - 0
