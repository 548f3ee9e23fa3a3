signoff-12: the partition's routed tree balanced by threshold voltage, SIGNOFF PASS at both levels
=================================================================================================

``make signoff RUN=signoff-12`` of commit 72ac94d in signoff-11's clone and build folder, from 11:30 to 12:39 on
this machine (1 h 9 min), empty HOME, one invocation. Commit 72ac94d adds a clock balance to the partition's
sizing stage (``flow/scripts/eco_clock_vt.tcl``) and changes nothing ahead of it, so the content stamps kept
every stage of signoff-11 up to the partition's routed ECO database (synthesis, placement, tree, routing and
the ECO's routing of bc53625); the sizing stage and everything after it ran again: the partition's GDS and
views, the whole top, both sign-off runs, the project's checks and the hand-off. Fourteen threads for the
partition's flow, eight for the top's, six jobs for each sign-off run, as in signoff-11.

Cause
-----

signoff-11's routed and extracted partition spread its registers' clock arrivals over 49.4 ps at SS (276.9 to
326.3 ps, flow's extraction, late derate), where its tree stage had left 23.5 ps. A dump of every register's
arrival by the tree cell above it showed where: the earliest registers all hang on the gated branches of
``u_result/g_handoff[1]`` and ``u_decoder/g_path[1..3].u_path/history_clock``, behind ``clkbuf_eco_3`` and
``clkbuf_leaf_7_clk`` (389 registers at 276.9 to 291.6 ps), and the latest on free leaves behind
``clkbuf_5_0__f_clk_regs``, ``clkbuf_5_4__f_clk_regs`` and ``clkbuf_5_12__f_clk_regs`` (up to 326.3 ps). Whole
branches were early or late, not single pins on long leaf wires.

Change
------

The sizing stage now balances the tree after its limit repair, with no new wire: a tree cell above registers
outside a window of 34 ps takes the next slower (early side) or faster (late side) threshold voltage of its
footprint. A trial is kept only if the spread shrinks, no register passes the latest or earliest arrival, the
worst setup and hold slack do not fall, and the cell's worst slew stays within 60 ps at SS. Probes on
signoff-11's routed ECO database, before the commit:

.. list-table::
   :header-rows: 1

   * - Probe
     - Floors
     - Swaps kept
     - SS spread
     - latest
     - setup
     - hold
   * - fixed 3 ps step, window 36
     - 10 ps
     - 4 (root to RVT)
     - 35.8
     - 324.5
     - 19.6
     - 12.6
   * - measured trials, window 34
     - 10 ps
     - 6
     - 27.9
     - 320.0
     - 13.2
     - 12.6
   * - measured trials, window 34
     - slack before the stage
     - 5
     - 28.2
     - 320.2
     - 19.6
     - 15.1

The flow uses the last: floors at the slack after sizing. In signoff-12's sizing stage:

.. code-block:: text

   eco size: 0 pins over a limit, worst setup slack 19.618973191149614, worst hold slack 12.570847191244157
   clock vt: 9128 registers, 1050 tree cells, SS 276.9 to 326.3 ps (spread 49.4), FF 142.4 to 176.7 (spread 34.3), window 34.0
   clock vt: clkbuf_2_1_0_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL (1052 registers): spread 49.3, setup 13.2, hold 12.6, slew 37.2, rejected
   clock vt: clkbuf_eco_3 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R (1097 registers): spread 37.7, setup 19.6, hold 12.6, slew 44.8
   clock vt: clkbuf_leaf_7_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R (389 registers): spread 34.3, setup 19.6, hold 12.6, slew 44.7
   clock vt: clkbuf_4_6_0_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL (297 registers): spread 34.2, setup 19.6, hold 12.6, slew 40.8
   clock vt: clkbuf_5_4__f_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL (232 registers): spread 33.8, setup 19.6, hold 15.1, slew 45.4
   clock vt: clkbuf_5_0__f_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL (117 registers): spread 28.2, setup 19.6, hold 15.1, slew 54.2
   clock vt: 5 cells changed, SS 292.0 to 320.2 ps (spread 28.2), FF spread 25.3, setup 19.6, hold 15.1
   eco size: 0 pins over a limit after extraction; worst setup slack 19.640622540216313, worst hold slack 15.115825318549442

Verdicts
--------

.. code-block:: text

   pass  flow-pdec_core          611 s
   pass  signoff-pdec_core      1400 s  SIGNOFF PASS pdec_core: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   pass  flow-dory_pdec         1157 s
   pass  signoff-dory_pdec      1147 s  SIGNOFF PASS dory_pdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   pass  scan-pdec_core          330 s
   pass  scan-dory_pdec          249 s
   pass  fourstate                15 s
   pass  fourstate-gl            445 s
   pass  clamps                    0 s
   pass  upf                       1 s
   fail  flat-timing             108 s
   pass  utilization               9 s
   pass  ir                        4 s
   pass  tree                    183 s
   pass  handoff                 223 s
   14 passed, 1 failed

Flat timing fails on the partition's latest insertion alone, the item left in ``signoff/pending``.

Figures
-------

From each level's ``report.json`` (worst slack in ps), with signoff-11's in parentheses:

.. list-table::
   :header-rows: 1

   * - Level
     - setup func SS
     - hold func SS
     - hold func FF
     - setup shift SS
     - hold shift FF
   * - pdec_core
     - +19.6 (+19.6)
     - +40.0 (+35.1)
     - +15.1 (+12.6)
     - +5,161.0 (+5,146.0)
     - +15.1 (+12.6)
   * - dory_pdec
     - +24.9 (+20.4)
     - +35.2 (+35.3)
     - +12.4 (+12.5)
     - +584.1 (+585.5)
     - +12.4 (+12.5)

Power 57.9 mW in the partition and 62.8 mW for the macro (each partition counted with its own run), as in
signoff-11. Cells after routing: 99,201 in the partition (unchanged: the swaps keep every cell) and 5,187 at the
top; SLVT share 23.0% of 104,388 cells in both levels (three of the five swaps are to SLVT). IR drop summed over
both levels at 1.25 times peak: VDD_DEC 2.11%, VSS 2.25%, VDD_AON 1.85% against 3%. All 16 chains shift on
sign-off's netlists (14 of 652 flops, 494 and 346); the four-state run passes on the RTL and on the routed
netlists; 77 of 77 partition outputs clamped. Coverage and mutants as in signoff-11 (partition 99.3% and 98.2%,
96.7% and 85.0%; top 98.6% and 97.3%, 86.7% and 90.0%).

The top's endpoints by capture clock (``tests/flow/slack_by_clock.tcl``): ``clk`` setup +24.9 ps at SS
(``u_ingress/port_beat[31]`` from ``in_valid``), hold +46.1 ps at SS and +19.0 ps at FF; ``hclk`` setup
+361.0 ps at SS (``u_ahb.state[0]``, signoff-11 +410.2 ps), hold +35.2 ps at SS and +12.4 ps at FF
(``u_queue/g_slot[7].value[21]``, a scan input). The ``hclk`` setup change was not traced.

Flat timing (``tests/flow/flat_timing.sh``): func setup +19.6 ps at SS, hold +35.2 ps at SS and +12.4 ps at FF;
shift setup +663.0 ps at SS, hold +43.6 ps at SS and +15.1 ps at FF. The clock targets:

.. code-block:: text

   pdec_core clk    9128   366.3   392.2   380.4   26.0  pass        (slow: registers, min, max, mean, spread against 40)
   pdec_core clk    9128   214.0   240.2   226.7   26.3  pass        (fast)
   insertion in u_core slow from clkbuf_1_0__f_clk/Y: min 287.5 max 313.5 mean 301.7 ps, first clock cell inside at 7.4, against 300  miss
   boundary skew slow: worst 16.4 ps at u_core/tbl_rd_data[54] (32 pins without registers on both sides) against 50  pass
   boundary skew fast: worst 13.0 ps at u_core/core_rst (32 pins without registers on both sides) against 50  pass

Against signoff-11 the spread at SS fell from 49.0 to 26.0 ps (target 40, met) and at FF from 36.1 to 26.3 ps,
and the latest insertion from 319.4 to 313.5 ps (target 300, still missed; mean 301.7 ps). The partition's own
tree report after routing: registers 292.0 to 320.2 ps at SS (28.2 ps) and 172.7 to 199.5 ps at FF (26.8 ps);
the 37 clock gates 127.0 to 233.1 ps at SS. Hold buffers: 7,257, as in signoff-11.
