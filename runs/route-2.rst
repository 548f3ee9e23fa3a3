route-2: both levels rebuilt from synthesis and routed
=====================================================

The partition was synthesized again at commit f7d8792 (synthesis without its FSM pass, flops named after
their registers), placed, given its tree and routed with twelve threads. The flow now repairs with margins
of 20 ps of setup and hold, 20 percent of slew and 15 percent of capacitance, and global routing reduces
M2 and M3 more than the upper layers. The M4-M5 vias over the SRAMs' rails are redrawn with a legal M4
height after the grid is built.

The tree stage found 7,251 hold endpoints against the 20 ps margin and inserted 10,351 hold buffers (6,828
at the 10 ps margin of route-1). Global routing ended without overflow, with less of M2 and more of M4 to M6
than in route-1, and repaired 403 hold endpoints with 563 buffers.

.. code-block:: text

   M2              390473        254468           65.17%             0 /  0 /  0
   M3              514703        262639           51.03%             0 /  0 /  0
   M4              552638        264437           47.85%             0 /  0 /  0
   M5              497527        113591           22.83%             0 /  0 /  0
   M6              431565        110197           25.53%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 765150 um
   [INFO FLW-0009] Clock clk slack 29.752

Detailed routing started from 42,115 violations (51,097 in route-1) and fell to 8,986, 7,760, 347, 23, 8
and then one, which 64 iterations did not clear. It took 98 minutes at twelve threads and 33 GB (117 minutes
at eight threads in route-1). The one violation is at the same place as in route-1: the wire into the lowest
pin of channel memory bank 0, 48 nm above the edge where bank 0 stands on bank 1, meets bank 1's M4
obstruction.

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:u_channel_mem.g_bank\[1\].u_ram/u_mem net:u_channel_mem.bank_rdata\[0\]
   	bbox = (17.7600, 87.6960) - (17.7840, 87.7440) on Layer M4


The top was synthesized from the same commit's RTL, with the ingress port stage of review case R19, and laid
out against the partition's views from its routed database. Its first attempt spent its repair after the tree
on paths from ``scan_en`` into the clock gates' test enables and the partition's ``scan_en`` pin, timed at the
functional period across ``clk`` and ``hclk`` (-308 ps), and on paths from ``scan_mode`` through the clamps.
Neither port moves in a sign-off mode, so the flow's constraints now hold ``scan_mode`` at 0 and leave
``scan_en`` out of setup while keeping it in hold repair. The second attempt routed with no violation but left
four pins up to 0.328 ns after extraction; the third, with a slew margin of 30 percent at the top, is the
layout of signoff-2.

.. code-block:: text

   [INFO RSZ-0032] Inserted 870 hold buffers.                     (tree stage)
   [INFO RSZ-0032] Inserted 41 hold buffers.                      (after global routing)
   [INFO DRT-0199]   Number of violations = 2047.   272.   200.   2.   0.
   place_clamps: 77 clamps moved to their partition pins
   pass slew/func/SS 0 pins over; worst u_ingress/_1733_/A2 0.2285 ns (at most 0.32)

The ingress paths that signoff-1 missed by 41.6 ps now start at the port stage's flops. At placement, with
ideal clocks and scan held off, the worst path from ``in_valid`` had 93.5 ps of slack.

.. list-table::
   :header-rows: 1

   * - Level
     - run
     - setup at SS
     - hold at FF
     - router violations
     - cells (area)
   * - partition
     - route-1
     - -29.9 ps
     - -2.5 ps
     - 1
     - 12,302 um2
   * - partition
     - route-2
     - +5.2 ps
     - +10.3 ps
     - 1
     - 12,643 um2
   * - top
     - route-1
     - -41.6 ps
     - +4.1 ps
     - 0
     - 645 um2
   * - top
     - route-2
     - +15.2 ps
     - +10.8 ps
     - 0
     - 757 um2

Setup and hold are sign-off's (signoff-2). Nothing was run by ECO.
