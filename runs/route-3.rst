route-3: the table at the strip's east end, from a clean checkout
=================================================================

Both levels were built by ``make signoff`` in a fresh clone of commit da86939, with an empty build folder,
the partition at twelve threads and the top at eight. The RTL differs from the freeze only in the table
wrapper, which instantiates one ``fakeram_256x64`` again. The table stands in R0 at the strip's east end, as
the floorplan's fallback allows, and the partition is 191.322 um wide instead of 214.65. The outline was
written again by ``die_size.py`` from route-2's synthesis reports. This run's synthesis gives the same
outline.

Three flow changes went in with it. Hold repair may use the kit's HB delay cells, which the platform's list
of barred cells took out with the other xp cells. Synthesis maps arrays to flops element by element and keeps
every flop, so that opt_merge no longer folds a register into its twin. Channel memory bank 1 stands 1.08 um
below bank 0, and the partition's slew margin is 30 percent.

.. code-block:: text

   synthesis        95,536 cells, 9,201 flops (95,439 and 9,081 in route-2)
   placement        Design area 14425 um^2 68% utilization
   tree stage       [INFO RSZ-0032] Inserted 3754 hold buffers.      (10,351 in route-2)
   global routing   [INFO RSZ-0032] Inserted 154 hold buffers.       (563 in route-2)
                    M2 69.48%  M3 57.05%  M4 49.65%  M5 25.77%  M6 25.95%, no overflow
   detailed route   41771. 9532. 8688. 276. 15. 11. 11. 1. 1. 0.   75 minutes, 31.8 GB

The HB cells cut the tree stage's hold buffers to 36 percent of route-2's, which is what let the narrowed
partition route with no violation left. The one violation of route-2 at the channel memories is gone with the
gap. The partition's flow took 118 minutes and the top's 29.

A trial of the top against an abstract of the new partition's floorplan (views of route-2 for timing, two
threads) placed, built its tree with 167 hold buffers and routed with no violation (1,988, 281, 171, 0 in 33
minutes). The table's pins, in the channel between the partition and the table, had router access.

What the first sign-off of these layouts found (signoff-3, first pass) led to three more changes, made after
the clean run: the ECO stage joined the sign-off chain, the top's grid was reinforced around the table, and
the partition's via cells are renamed in its GDS. The top was rebuilt from synthesis with them.

.. list-table::
   :header-rows: 1

   * - Level
     - run
     - cells in synthesis
     - hold buffers, tree and global route
     - router violations
   * - partition
     - route-2
     - 95,439
     - 10,351 and 563
     - 1
   * - partition
     - route-3
     - 95,536
     - 3,754 and 154
     - 0
   * - top
     - route-2
     - 4,765
     - 870 and 41
     - 0
   * - top
     - route-3 (first top)
     - 4,647
     - 589 and 10
     - 0
