powerdown-1: the four-state run on the routed netlists
======================================================

``bash tests/fourstate/run.sh --netlist TOP PARTITION`` on the netlists of signoff-6's sign-off runs
(``build/signoff/dory_pdec/layout/final.v`` with ``build/signoff/pdec_core/layout/final.v`` linked in), Icarus
with the kit's cell models from the installed platform and the project's SRAM models, outside CI. The run
holds the partition's flops, clock gates, memory outputs and output ports unknown for 2,000 cycles while
``core_rst`` and the clamps hold, checks every always-on flop and clock gate at each falling ``clk`` and
``hclk`` edge after reset, every output port, and the 77 clamped partition outputs in the cycle the clamps
open, and compares the codeword after wake with the model. 611 s.

Result: FAIL, on one partition scan output
------------------------------------------

.. code-block:: text

   fourstate: partition 9128 flops (9967 scan flops in both levels), 37 clock gates, 0 latches, 8 memories of 1024 words, 77 output bits (77 not tied off)
   fourstate: always-on 839 flops, 11 clock gates, 0 latches, 1 memory
   fourstate: 77 of 77 partition output bits reach a clamp, 0 with another load or no single clamp
   [10287.648 ns, cycle 8748, first codeword] FAIL clk: unknown at scan_out=1011111111111x11 clamped=000...00011111111111x1100000000
   [10287.648 ns, cycle 8748, first codeword] FAIL partition outputs unknown as the clamps open: 000...00011111111111x1100000000
   clamps open at power-up edge 17: partition outputs unknown, 37 of 37 partition clock gates open, 4607 of 9128 partition registers still unknown
   middle of the unknown window: 77 of 77 functional partition output bits unknown
   partition state at release: 9128 of 9128 registers and latches, 1024 of 1024 memory words unknown
   [13865.040 ns, cycle 11790, power-up] FAIL clk: unknown at scan_out=1011111111111x11 clamped=000...00011111111111x1100000000
   [13865.040 ns, cycle 11790, power-up] FAIL partition outputs unknown as the clamps open: 000...00011111111111x1100000000
   after wake: UCI 3, 4 result beats, 1053 decoder cycles
   unknown checks: 4 misses
   codeword after wake: UCI 3, 4 result beats and DEC_CYCLES equal to the model
   result: FAIL, 611 s

The one unknown bit of the clamped vector is the clamp ``u_clamps.g_and[65]``, the partition's
``scan_out[2]`` (the vector lists the clamps' outputs; bits 63 to 76 of the clamps' input are the partition's 14
scan outputs), and it reaches the top's ``scan_out[2]``. The partition's scan chains end on flops without
reset, and the scan outputs' clamps open with the others, so in functional mode that output carries the chain's
last flop until the logic writes it. Every functional partition output is known when the clamps open, no
always-on flop became unknown, all 87 output bits other than ``scan_out[2]`` stayed known, and the codeword
after wake equals the model. The same miss was seen on the placed netlists (doc/integration.rst, open items);
it stays a listed miss. A user who needs known scan outputs in functional mode gates them with ``scan_mode``.
Before the end of the ``clk``-side reset (32.9 ns) the run reports unknown always-on flops in 17 samples; the
checks start after it.

Seen to fail on a bypassed clamp
--------------------------------

``FOURSTATE_MUTANT=clamp_bypass`` copies the top netlist with the clamp of ``res_valid`` bypassed and runs the
same bench on it (956 s). Beyond the ``scan_out[2]`` miss above, it fails on the clamp structure and on the
always-on logic during the unknown window:

.. code-block:: text

   fourstate: copy build/fourstate-gl/mutant-clamp_bypass/bypass.v with clamp u_clamps.g_and[60].u_clamp bypassed, iso_res_valid tied to u_core/res_valid
   fourstate: clamp problem at res_valid: 1 clamps, other loads assign to iso_res_valid
   [11487.168 ns, cycle 9768, partition unknown] FAIL clk: unknown at res_valid/res_last/res_crc_ok res_data=xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx 36 always-on flops: u_result.message_open$_SDFFE_PP0P_ ...
   problem: codeword after wake
   fourstate: FAIL gate level, see build/fourstate-gl/mutant-clamp_bypass/report.txt, 956 s (mutant clamp_bypass)

The run on the RTL in the same sign-off passed (``fourstate: PASS 2000 unknown cycles, partition outputs known
as the clamps open, 2 codewords as the model, 884 always-on flop bits and every output known``).
