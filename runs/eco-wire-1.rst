eco-wire-1: slew that grows along a wire, and the ECO's buffer halfway
====================================================================

A probe of the partition's ECO of commit 61471c3 on signoff-9's routed base layout (its ``6_1_fill`` database
and the ECO's extraction of it, ``base.spef``), outside any recorded run. It answers why the sizing stage
stopped after the ECO probe of commit f7b1922 (``runs/signoff-9.rst``), and judges the fix before the single
run of signoff-10.

Cause
-----

Two probe sessions read the worst slew at SS on the load pins of every signal net, one on the base layout with
``base.spef`` and one on the ECO's routed database of the f7b1922 probe with its own extraction. The driver
that the sizing stage stopped on, ``u_decoder/g_path[0].u_path/place8331`` (``BUFx5_ASAP7_75t_L``, a buffer
from placement), drives 14 loads: nine lie near it and one group of five lies at the far end of its wire.

.. code-block:: text

   place8331, base layout:       own pin 103.6 ps, 9 loads 104.6 to 105.1 ps, 5 loads 338.9 to 342.0 ps
   place8331, after the ECO:     own pin 106.2 ps, 9 loads 107.1 to 107.6 ps, 5 loads 321.1 to 324.4 ps

   signal nets by the worst slew on a load pin (ps, 10 ps bins from 290):
   base layout:     290: 0   300: 1   320: 2   330: 3   340: 1   380: 1   510: 1    (9 nets)
   after the ECO:   290: 2   300: 1   320: 2   330: 1   380: 1   510: 1             (5 nets over 320)

The driver's own pin is far inside the limit; the slew grows along the wire. The ECO's ``repair_design``
(``-slew_margin 10``) left these nets as they were, with the base layout's extraction loaded, and five were
still over the library's 320 ps after the ECO. The sizing stage can only swap the driver, which does little
for a wire's own RC: the best cell for ``place8331`` read 314.9 ps against its target of 310.4.

Fix (commit 61471c3)
--------------------

Before ``repair_design``, the ECO takes each signal net whose driver's pin is at most 288 ps (90 percent of
the library's 320 ps, the margin that ``repair_design`` keeps) and which has load pins over 288 ps, and moves
those loads behind a ``BUFx4_ASAP7_75t_L`` placed halfway between the driver and their centre
(``insert_buffer -load_pins``), which splits the wire in two; ``repair_design`` and timing repair then see the
new nets. When sizing still fails on the ECO's routed database, the flow runs one more round of the ECO from
that database against its own extraction (``flow/flow.mk``). That round's shell logic was run against a mock
of the flow's calls in five cases (verdict route or size, sizing failing 0, 1 or 2 times): each reached the
GDS step or failed as intended; it has not run on a layout.

Result on signoff-9's base layout
---------------------------------

ECO session (14 threads):

.. code-block:: text

   eco: 5 clock nets with pins over 60 ps split: delaynet_4_clk delaynet_3_clk clknet_5_6__leaf_clk_regs clknet_5_5__leaf_clk_regs clknet_5_3__leaf_clk_regs
   eco: wire slew on u_decoder/g_path\[0\].u_path/net8330, 5 of 14 loads over 288 ps, buffer at (85.54, 32.29)
   eco: 11 nets with load pins over 288 ps split halfway
   [INFO RSZ-0038] Inserted 2 buffers in 3 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 25 hold buffers.
   eco: 6551 nets rerouted

Detailed routing in its own session, 14 threads: 41,821 violations after the first pass, 0 after the ninth (the router counts them 0 to 8),
53 min 50 s, 31.3 GB at its peak. The machine also ran signoff-10's placement, clock tree and global routing
during its first 45 minutes. Then came the sizing stage and its check:

.. code-block:: text

   eco size: 0 pins over a limit, worst setup slack 12.55395792341456, worst hold slack 10.418166371257714
   eco size: 0 cells changed
   eco size: 0 pins over a limit after extraction; worst setup slack 12.55395792341456, worst hold slack 10.418166371257714

A probe session on the routed database with its extraction read every clock pin at SS: none over 60 ps, the
worst 59.9 ps (``clknet_5_28__leaf_clk_regs``). The five new clock nets read 16.0 to 57.3 ps at their worst pin
(``clkbuf_eco_4_net``, 16 pins, 57.3 ps). Sign-off did not judge this database; signoff-10 runs the same
scripts from an empty build folder.
