floorplan-3: partition narrowed for the 256x64 table (trial to global routing)
================================================================================

The reliability table is two 128x64 halves since review case R18, but the specification's power limits give
1.2 mW to one ``fakeram_256x64``, and sign-off stops on that name while the layout lacks the macro, so the
top's power and IR checks cannot run. The floorplan's fallback puts the 256x64 macro in R0 at the east end
of the strip, 42 um tall, reaching into the partition's rectangle, and narrows the partition.

This trial ran the partition of route-2 (same netlist and settings, commit f7d8792) from the floorplan to
global routing with the partition 189.324 um wide instead of 212.652 um, which leaves 6.1 um of channel
between the partition and a table standing 0.5 um from the die's east edge. Three threads; nothing else
changed, so its pins keep their fractions of the edge.

.. list-table::
   :header-rows: 1

   * - After global routing
     - full width (route-2)
     - narrowed (trial)
   * - core area
     - 23,415 um2
     - 20,820 um2
   * - utilization (cells and SRAMs)
     - 64.3%
     - 72.5%
   * - hold buffers at the tree and after global routing
     - 10,351 and 563
     - 10,955 and 776
   * - overflow
     - 0
     - 0
   * - M2, M3, M4 use
     - 65%, 51%, 48%
     - 70%, 59%, 51%
   * - wire length
     - 765,150 um
     - 746,292 um
   * - setup slack after repair (SS, flow's estimate)
     - +29.8 ps
     - +22.5 ps

The narrowed partition routes globally without overflow and keeps positive setup slack at global routing.
Detailed routing was not run, so whether the router clears a partition at 72.5% in reasonable time is not
known. Neither the table in the strip nor the top was built.
