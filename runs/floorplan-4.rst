floorplan-4: the top's grid around the table at the east end
=============================================================

The first sign-off of the top with the table at the strip's east end (signoff-3, first pass) measured a drop
of 2.78 percent on VDD_AON and 3.29 percent on VSS against the top's 2.1, both worst at the table.

.. code-block:: text

   fail drop/VDD_AON: 2.7837 % (at most 2.1), 19.5 mV at u_table.u_table/u_mem (205.784, 121.776)
   fail drop/VSS: 3.2911 % (at most 2.1), 23 mV at u_table.u_table/u_mem (205.784, 121.392)

The floorplan's drop analysis (``flow/dory_pdec/ir.tcl``, the table at 1.2 mW and the strip's logic at
1.6 W/mm2 spread over its taps) was run on a trial floorplan of the top with the new partition's abstract, and
gave 20.4 and 23.3 mV for the same grid, close to sign-off's 19.5 and 23.0 mV. The channel rows beside the
table stood at 12 and 19 mV, so a part of the drop was the table's own connection and a part the distance from
the bumps: the nearer VDD_AON bump is 45 um away, and the strip had no VSS bump at all.

Each change below was added to the one before, and the grid was built and analysed again.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD_AON
     - VSS
     - VDD_DEC at the top
   * - as in route-3's first top
     - 20.4 mV (2.91%)
     - 23.3 mV (3.33%)
     - 5.2 mV
   * - M5 straps over the table, joined to its M4 rails and the strip's M6
     - 13.2 mV (1.89%)
     - 18.1 mV (2.59%)
     - 5.2 mV
   * - a VSS bump in the strip, halfway between the two VDD_AON bumps
     - 13.2 mV
     - 16.1 mV (2.30%)
     - 5.2 mV
   * - the strip's M8 straps 2.0 um wide instead of 1.6 (2.4 is over the layer's maximum)
     - 11.4 mV (1.63%)
     - 14.8 mV (2.11%)
     - 5.2 mV
   * - the partition's M8 straps at the top 2.0 um wide too
     - 11.4 mV
     - 14.1 mV (2.01%)
     - 4.7 mV
   * - the partition's VSS M8 straps joined to the strip grid across the partition's east edge (14 joins)
     - 11.4 mV (1.63%)
     - 10.3 mV (1.47%)
     - 4.7 mV

The architecture places VSS bumps in the strip as well as over the decoder, and the floorplan script had left
them out. With the four changes the estimate leaves about a quarter of the top's share free on each rail. The
sign-off feed points in ``signoff/dory_pdec.toml`` were written again from the script's output, since the die
had grown with route-3's outline and the bump grid had moved with it. The DRC of these straps was not checked
on the trial, only in the rebuilt top's sign-off.
