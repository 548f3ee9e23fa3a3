signoff-8: the scan-output gate, SIGNOFF PASS at both levels after two top-level fixes
======================================================================================

``make signoff RUN=signoff-8`` in a fresh clone with an empty build folder, three invocations on this machine.
The first, of commit 45b231c (the AND with ``scan_mode`` after the clamps of the partition's scan outputs),
ran from 17:56 to 21:12 and built both levels from empty; its top failed sign-off on one item (below). Two
fixes to the top's placement hook followed (commits 4630c42 and cbd5f3c). For the second and third invocations
the top's build folder was deleted by hand and the partition's databases of the first were kept: make found
them up to date, wrote the partition's views again and ran its sign-off again. So the partition comes from
empty in one invocation, and the top from empty in another; this is not the single run from an empty build
folder that issue 10 asks for. Fourteen threads for the partition's flow, eight for the top's, six jobs for
each sign-off run.

Partition (first invocation, commit 45b231c)
--------------------------------------------

The partition's RTL and flow are those of signoff-7, and the run repeated it: synthesis 2 min 54 s, global
placement 4 min 57 s, clock tree 5 min 35 s, global routing 8 min 27 s, detailed routing 55 min 27 s (0
violations), the same clock split after global routing (641 leaf nets, 1 split, 102.5 ps to 13.4 ps), the same
ECO verdict (route, for 21 clock pins over 60 ps), 9 slew nets with 7 buffers and 1 resize, 1,539 nets
rerouted, ECO detailed routing 44 min 36 s to 0 violations, and the same two cells from the sizing stage.
``flow-pdec_core`` took 8,725 s. Sign-off (each invocation) gives the same verdict and figures as signoff-7:

.. code-block:: text

   SIGNOFF PASS pdec_core: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The 21 clock pins of the ECO's verdict
--------------------------------------

signoff-7 left open which pins made the ECO route. A probe session on the base layout (its ``6_1_fill``
database with the ECO's extraction ``base.spef``, the flow's SS views, the same loop as ``eco_need.tcl``
printing each clock pin over 60 ps) lists them: all 21 are inputs of ``BUFx12`` leaf buffers of the register
tree, on four nets of the tree's fifth level, not register or SRAM clock pins:

.. code-block:: text

   clknet_5_7__leaf_clk_regs    11 leaf buffers   67.1 to 92.9 ps
   clknet_5_5__leaf_clk_regs     6 (one the SRAM clock buffer of path 2's LLR memory)   70.5 to 78.7 ps
   clknet_5_28__leaf_clk_regs    4                60.1 to 60.9 ps
   clknet_5_21__leaf_clk_regs    1                60.0 ps

The ECO splits register leaf nets only (``clknet_leaf_*``), so it cannot mend these, and sign-off's clock slew
limit (60 ps at TT) passes them. The verdict's clock criterion should count only the pins that the ECO can
repair, or judge at sign-off's corner; not changed in this run, since the routing was needed for the 9 slew
nets anyway.

Top (three invocations)
-----------------------

First invocation (45b231c, 17:56 to 21:12): the top failed sign-off on one item.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 32 s
           fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 9 more
   SIGNOFF FAIL dory_pdec (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Cause: the flow SDC holds ``scan_mode`` at 0, so the new AND gates' outputs are constant during placement, and
the flow's ``buffer_ports`` put no buffer on those 14 output ports (68 output buffers against 82 before). Fix
(4630c42, then cbd5f3c): ``flow/dory_pdec/port_buffers.tcl`` after the scan stitch in the top's global placement
hook buffers every output port that is still driven by logic, and stops if one is left. The first version used
``insert_buffer`` and stopped the hook on EST-0104 after the stitch's database edits (second invocation, 21:23);
the second makes the buffer through the database, as the scan stitch makes its own. A probe on the stitched
placement buffered the 14 ports and ran repair_design and detailed placement clean, and the check alone
stopped on the unbuffered database (``port buffers: scan_out[0] is still driven by AND2x2_ASAP7_75t_R``).

Third invocation (cbd5f3c, 21:50 to 22:39, 49 min): the top from an empty folder, the partition's views and
sign-off again. The second invocation's last steps were still running when the third started and wrote into the
same log folder; every one of those step results was written again by the third, whose summary is:

.. code-block:: text

   pass  flow-pdec_core          177 s
   pass  signoff-pdec_core      1192 s  SIGNOFF PASS pdec_core: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   pass  flow-dory_pdec         1073 s
   pass  signoff-dory_pdec       950 s  SIGNOFF PASS dory_pdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   pass  scan-pdec_core          214 s
   pass  scan-dory_pdec          237 s
   pass  fourstate                15 s
   fail  fourstate-gl            415 s
   pass  clamps                    1 s
   pass  upf                       1 s
   fail  flat-timing             111 s
   pass  utilization              11 s
   pass  ir                        4 s
   pass  tree                    197 s
   pass  handoff                   2 s
   13 passed, 2 failed

The top's global placement hook logged ``port buffers: 14 output ports buffered here: scan_out[0] ...
scan_out[9]``. The top's detailed routing took 9 min 11 s.

Figures
-------

From each level's ``report.json`` (worst slack in ps; shift hold is the same endpoint as func hold):

.. list-table::
   :header-rows: 1

   * - Level
     - setup func SS
     - hold func SS
     - hold func FF
     - setup shift SS
     - hold shift FF
   * - pdec_core
     - +35.9
     - +35.1
     - +14.6
     - +5,109.9
     - +14.6
   * - dory_pdec
     - +33.2
     - +40.9
     - +14.5
     - +527.8
     - +14.5

The top's endpoints by capture clock (``tests/flow/slack_by_clock.tcl`` on sign-off's tables): ``hclk`` setup
+527.8 ps at SS (``u_ahb.u_status_sync/stage1[3]``, the synchronizer of ``core_busy`` under its max delay), hold
+40.9 ps at SS and +14.5 ps at FF; ``clk`` setup +33.2 ps at SS (``u_ingress/port_beat[46]``), hold +46.6 ps at
SS and +14.5 ps at FF.

Flat timing (``tests/flow/flat_timing.sh``): func setup +17.0 ps at SS, hold +36.7 ps at SS and +11.1 ps at FF
(``u_core/u_maskgen/tbl_rd_addr[4]`` to the table's address pin); shift setup +752.0 ps at SS, hold +44.3 ps at
SS and +11.1 ps at FF. The clock targets: partition register spread 45.4 ps at SS and 41.7 ps at FF against 40,
insertion 281.4 to 326.8 ps (mean 295.9) against 300, both missed as in signoff-7; boundary skew 23.6 ps at SS and
20.3 ps at FF against 50, met.

Other checks: flat starting utilization 52.1%, partition 68.9%, flat 54.6% after routing; SLVT 23.5% of
103,836 cells in both levels; drop sum at 1.25 times peak VDD_DEC 2.11%, VSS 2.25%, VDD_AON 1.84% against 3%;
77 of 77 partition outputs clamped, none through buffers, enable ``u_power.clamp_en``; every scan chain shifts
at both levels; coverage and mutants as in ``runs/mutants.rst`` (top 86.7% and 90.0%, partition 96.7% and 85.0%).

Four-state run on the routed netlists
-------------------------------------

The top's ``scan_out`` ports are now known throughout: no failing line names ``scan_out``. The run still fails
on the clamp of the partition's scan output 2 itself, the AND2 whose output now reaches only the new gate:

.. code-block:: text

   [10287.648 ns, cycle 8748, first codeword] FAIL clk: unknown at clamped=000...00011111111111x1100000000
   [10287.648 ns, cycle 8748, first codeword] FAIL partition outputs unknown as the clamps open: 000...00011111111111x1100000000

The bench requires every clamp output to be known when the clamps open, and that chain ends on a flop without
reset. It stays a listed miss; the fix at its cause is a stitch that ends every partition chain on a flop that
``core_rst`` resets, which needs a new partition layout and was not tried.

The line ``reset handshake: unknown outputs in 17 samples up to 30.576 ns`` (89 always-on flops) was traced in
this session. The same line comes from the synthesized netlists of both levels (``tests/fourstate/run.sh
--netlist`` on the two ``1_2_yosys.v``, which passed, 205 s), so the layout does not cause it, and powerdown-1
already reported it (signoff-7's record said it did not; that was wrong). The flops are the descriptor queue's
read pointers and their ``hclk`` synchronizer, which are cleared by ``status_clear``, the end of the four-phase
reset handshake of ``pdec_reset_ctrl``; until then ``clk_reset`` holds the logic that reads them. The bench only
logs this window, and its checks start at 32.928 ns, the end of the ``clk``-side reset, when every always-on flop
is known.
