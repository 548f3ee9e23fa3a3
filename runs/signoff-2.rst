signoff-2: both levels of route-2
=================================

``signoff run`` ran on the routed partition and then on the routed top (both with ``--record``), in the
functional and shift modes at SS, TT and FF, after every row that the run before had left with nothing to
judge was taken out of ``signoff/pending``.

.. code-block:: text

   SIGNOFF OPEN pdec_core (not signed off): 23 passed; open: rtl, routing, clocks, electrical
   SIGNOFF OPEN dory_pdec (not signed off): 26 passed; open: power, ir, levels

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - signoff-1
     - signoff-2
   * - partition setup at SS, hold at FF
     - -29.9 ps, -2.5 ps
     - +5.2 ps, +10.3 ps
   * - top setup at SS, hold at FF
     - -41.6 ps (24 endpoints), +4.1 ps
     - +15.2 ps, +10.8 ps
   * - partition slew over 0.32 ns at SS
     - 154 pins, worst 0.404 ns
     - 5 pins, worst 0.464 ns
   * - partition clock slew at TT
     - 11 pins, 75.9 ps
     - 3 pins, 189 ps
   * - top slew over 0.32 ns at SS
     - 25 clamp inputs, worst 0.425 ns
     - none (worst 0.229 ns)
   * - top port buffers
     - 2 scan outputs without
     - all buffered
   * - top DRC in the sampled windows
     - 510 markers of M4.W.3
     - none
   * - partition router violations
     - 1
     - 1, at the same pin
   * - partition IR at peak, VDD_DEC and VSS
     - 0.19% worst
     - 0.22% and 0.29% against 0.3%
   * - partition power (workload, TT)
     - 57.9 mW
     - 58.0 mW
   * - rtl proof
     - partition open, top open
     - partition open, top passes

The partition's clock slew got worse while the count fell: the SRAMs now have clock buffers of their own,
but three flops of path unit 2 ended 14 to 16 um from their leaf buffer after the tree stage's hold buffers
were legalized. Its five slew pins lie in the same unit, beside its path memory. The VSS drop rose to 0.29%,
with the worst node at the SRAM clock buffers, close to the 0.3% limit.

The top's power and IR stop at the locked power limit for the table, which names ``fakeram_256x64``:

.. code-block:: text

   power error power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

Every open item has its row and figure in ``signoff/pending``. The top's early run on its second layout
(four pins up to 0.328 ns) and its electrical run on the third are kept in ``build/signoff/top-early`` and
``build/signoff/top-elec``; only the third layout was signed off.
