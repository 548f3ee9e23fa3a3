signoff-9: the partition's chains end on reset flops; the run stopped in the partition's ECO sizing stage
========================================================================================================

``make signoff RUN=signoff-9`` of commit f74350e in a fresh clone with an empty build folder, one invocation,
00:23 to 02:46 on this machine, four threads for the flow. It did not get past the partition's flow: the
sizing stage after the routed ECO stopped on one driver, and every later step failed for want of the
partition's layout. A first invocation of commit eb20459 was stopped by hand at 00:20, in the partition's
global routing, because CI's floorplan check failed on that commit (below).

.. code-block:: text

   fail  flow-pdec_core         7938 s
   fail  signoff-pdec_core       273 s  SIGNOFF FAIL pdec_core (not signed off): 5 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   fail  flow-dory_pdec          170 s
   fail  signoff-dory_pdec       309 s  SIGNOFF FAIL dory_pdec (not signed off): 4 passed; failed: gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, goals; not applicable: lock, frozen, rebuilt, faults, record
   fail  scan-pdec_core            0 s
   fail  scan-dory_pdec            0 s
   pass  fourstate                13 s
   fail  fourstate-gl              0 s
   fail  clamps                    0 s
   fail  upf                       0 s
   fail  flat-timing               0 s
   fail  utilization               1 s
   fail  ir                        0 s
   fail  tree                     25 s
   fail  handoff                   0 s
   1 passed, 14 failed

The two sign-off verdicts are those of a level without a layout; no sign-off figure comes from this run, and
``runs/signoff.csv`` gets no row from it.

What changed since signoff-8
----------------------------

Only the partition's scan stitch (``flow/scripts/scan_stitch.tcl``, commits eb20459 and f74350e). signoff-8's
gate-level four-state run read the clamp output of the partition's scan output 2 unknown when the clamps
opened, because chain 2 ended on ``u_matcher/block_offset[15]``, an enable flop without reset. With
``SCAN_RESET = core_rst`` every partition chain now ends on a flop that ``core_rst`` clears: one whose register
has a synchronous reset over its enable (``$_SDFF_`` or ``$_SDFFE_`` in its name) and whose D input is at most
six cells from the reset's buffer tree. The criterion was read against a dump of signoff-8's gate-level run (a
copy of the bench that prints each partition register's state when the clamps open, not committed): 3,727 flops
meet it and all were known, while the name alone would have let in 408 unknown flops.

The first version (eb20459) let a column without such a flop take one from the columns further east. Chain 0,
the western column of matcher lanes, did so, and the chains came out at 651 to 653 flops; CI's floorplan check
failed on it (``FAIL pdec_core: clk chains balanced, 651 to 653 flops``). The second (f74350e) hands the
column's easternmost flop to the next column in exchange. In this run:

.. code-block:: text

   scan: 3727 flops cleared by core_rst can end a chain
   scan: chain 0 ends on u_matcher/beat_read$_SDFFE_PP0P_ from a column further east, which the reset clears, and hands u_decoder/g_path\[2\].u_path/gs\[70\]$_DFFE_PP_ to the next column

Every chain holds 652 flops and ends on a ``$_SDFF_`` or ``$_SDFFE_`` flop (``scan_chains.txt``), and local CI
passed 17 of 17 on f74350e.

Partition flow
--------------

Synthesis 3 min 13 s, global placement 7 min 20 s, clock tree 5 min 35 s, global routing 9 min 4 s (worst
slack +30.3 ps setup, +20.0 ps hold with the flow's margins), detailed routing 47 min 45 s to 0 violations,
6,456 hold buffers in the database. The layout differs from signoff-8's only through the stitch, but placement
and routing follow from it, and two things came out differently.

The ECO's verdict (``eco_need.tcl`` on the extracted base layout) was ``route``, for 37 clock pins over 60 ps
at SS, worst 172.4 ps, against 21 pins up to 92.9 ps in signoff-8. A probe session on the base layout with the
ECO's extraction lists them: all are inputs of leaf buffers, SRAM clock buffers and clock gates on five nets
above the leaves. The worst net, ``clknet_5_5__leaf_clk_regs`` (a fifth-level net, driver at x 76.5 um, 18
loads), carries 26.6 fF and 4.2 kOhm of wire against 20.3 fF in signoff-8; its pins to the west read 56 to
98 ps, its seven pins to the east (x 91 to 97 um, among them the clock buffers of the LLR memories of paths 2
and 3) 154 to 172 ps. The ECO split only ``clknet_leaf_*`` nets, so it split none of them
(``eco: 0 leaf nets with clock pins over 60 ps split``). Sign-off's limit is 60 ps at TT; the run did not reach
it.

The routed ECO (repair, 2,081 nets rerouted, detailed routing 46 min to 0 violations) was followed by the
sizing stage, which stopped:

.. code-block:: text

   eco size: 13 pins over a limit, worst setup slack 5.44397862300252, worst hold slack 16.51946641640389
   ...
   Error: eco_size.tcl, 164 eco size: no cell for u_decoder/load_slew16170 (HB1xp67_ASAP7_75t_SL) meets the slew target 310.4 without new wires

``u_decoder/load_slew16170`` is not in the base layout: the ECO's ``repair_design`` made it, an HB1xp67 delay
cell used as a slew buffer in front of six loads spread over 41 by 22 um (four OA21 cells of the copy
multiplexer and two OR3 cells of path 0). After routing its output stayed over the stage's target of 310.4 ps
at SS in every threshold voltage (385.5 ps in LVT, 470.0 ps in RVT), and no larger cell fits its row without
moving a neighbour. The HB cells are free in the flow for hold repair; the ECO left them free for
``repair_design`` as well.

Fixes, tried by probe on this run's base layout
-----------------------------------------------

Both in ``flow/scripts/eco.tcl``:

* clock pins over 60 ps on any clock net, not only on leaf nets, get a buffer of their own beside them,
  driven from the net above their driver, so that they keep their depth in the tree (what
  ``buffer_clock_pins`` already did for leaf nets). This also brings the verdict's criterion and what the ECO
  repairs together, a mismatch that signoff-8 recorded;
* the HB delay cells are barred while ``repair_design`` and setup repair run, and freed again for hold repair.

The probe ran ``eco.tcl`` of commit f7b1922 on copies of this run's base layout and its extraction
(``6_1_fill.odb``, ``base.spef``), then ``eco_route.tcl`` and the sizing stage, each as the flow calls it, in
a work folder of its own:

.. code-block:: text

   eco: 0 SRAMs given a clock buffer of their own
   eco: 5 clock nets with pins over 60 ps split: delaynet_4_clk delaynet_3_clk clknet_5_6__leaf_clk_regs clknet_5_5__leaf_clk_regs clknet_5_3__leaf_clk_regs
   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0038] Inserted 9 buffers in 14 nets.
   [INFO RSZ-0046] Found 22 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 25 hold buffers.
   eco: 5977 nets rerouted

Against the database before it, the ECO added five ``BUFx12`` clock buffers (``clkbuf_eco_1`` to ``_5``),
25 ``HB4xp67`` hold buffers, nine slew buffers (BUFx2 to BUFx16f, no HB cell; ``u_decoder/load_slew16170``
is now a ``BUFx2_ASAP7_75t_L``) and resized one inverter. Its global routing reported worst slack +8.26 ps
setup and +8.22 ps hold. The run's own ECO rerouted 2,081 nets; the new clock buffers' nets and their
neighbours bring the count to 5,977. A first detailed routing at four threads was stopped after its first
iteration (29 min 15 s, 41,692 violations, the same CPU time as the run's own first iteration at 14 threads)
and started again at 14 threads: first iteration 10 min 50 s to 41,692 violations, against 9 min 33 s to
42,518 in the run's ECO.

Its detailed routing converged as the run's had: 41,692, 9,172, 314, 20, 4, 4 and 0 violations, 48 min 28 s
at 14 threads (the run's: 43 min 12 s). The sizing stage then stopped again, on another driver:

.. code-block:: text

   eco size: 12 pins over a limit, worst setup slack 16.642909339447655, worst hold slack 10.956999240624796
   eco size: u_decoder/g_path\[3\].u_path/wire15882 BUFx3_ASAP7_75t_R -> BUFx3_ASAP7_75t_SL: worst slew 301.0 (target 310.4), setup 16.6, hold 11.0
   eco size: u_decoder/g_path\[0\].u_path/place8331 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL: worst slew 314.9 (target 310.4), setup 16.6, hold 11.0, rejected
   Error: eco_size.tcl, 164 eco size: no cell for u_decoder/g_path\[0\].u_path/place8331 (BUFx5_ASAP7_75t_L) meets the slew target 310.4 without new wires

``place8331`` is a placement buffer of the base layout, not a cell that the ECO made; its SLVT form misses the
stage's target by 4.5 ps, and no larger buffer fits its row. So the HB fix removed the first stop, and the
ECO's slew repair (10% margin against global-route parasitics) still leaves pins that only new wires can mend
after detailed routing. The probe's layout was not signed off, and the clock slews of the split nets were not
read after routing. Both ECO changes stay in the flow; whether a whole run passes the sizing stage is open.

Four-state run on the new stitch
--------------------------------

``tests/fourstate/run.sh --netlist`` with signoff-8's top netlist (the top is unchanged, and it sees the
partition only through its ports) and a netlist of this run's routed partition (written by ``write_verilog``
from the ECO's routed database ``6_1_routed.odb``, fillers included), 322 s:

.. code-block:: text

   clamps open at power-up edge 17: partition outputs known, 37 of 37 partition clock gates open, 4607 of 9128 partition registers still unknown
   unknown checks: 0 misses
   BENCH PASS
   fourstate: PASS gate level, report build/fourstate-gl/report.txt, 322 s

This is the run that failed in signoff-6, signoff-7 and signoff-8 on the clamp output of scan output 2. It is a
probe, not ``fourstate-gl`` of a sign-off run: the partition netlist is not sign-off's, and the sizing stage that
would follow did not complete.

Not done
--------

No layout of commit f74350e or later has been signed off. The README's figures stay those of signoff-8, whose
partition is of commit 45b231c and whose stitch is the old one.
