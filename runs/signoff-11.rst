signoff-11: the layout of the mends at the ports, SIGNOFF PASS at both levels
==============================================================================

``make signoff RUN=signoff-11`` of commit bc53625 (the five mends at the ports of ``runs/ports-1.rst``, with
release 1.1's tree and hold settings), in a fresh clone with an empty build folder and an empty HOME, in one
invocation, from 03:47 to 08:05 on this machine (4 h 18 min). Fourteen threads for the partition's flow,
eight for the top's, six jobs for each sign-off run. The local CI (``.ci/run`` in a fresh clone, empty HOME) ran
beside the partition's synthesis and placement and passed 18 of 18 on commit 9237eb0, which adds only tests
and documents to bc53625. Every stage ran with the content stamps of commit 1bb27b7, here from an empty folder.

Verdicts
--------

.. code-block:: text

   pass  flow-pdec_core        11845 s
   pass  signoff-pdec_core      1351 s  SIGNOFF PASS pdec_core: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   pass  flow-dory_pdec         1153 s
   pass  signoff-dory_pdec      1144 s  SIGNOFF PASS dory_pdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   pass  scan-pdec_core          279 s
   pass  scan-dory_pdec          286 s
   pass  fourstate                18 s
   pass  fourstate-gl            543 s
   pass  clamps                    1 s
   pass  upf                       1 s
   fail  flat-timing             139 s
   pass  utilization              15 s
   pass  ir                        4 s
   pass  tree                    252 s
   pass  handoff                 273 s
   14 passed, 1 failed

The failing step is the listed miss of ``signoff/pending``, the partition's clock targets at SS (below).

Partition
---------

Synthesis 4 min 23 s (95,587 cells against 95,444 in signoff-10), global placement 9 min 13 s, clock tree
6 min 12 s with 6,941 hold buffers, global routing 11 min 20 s (643 leaf nets, one pin over 50 ps, split to
12.8 ps), detailed routing 1 h 8 min to 0 violations. The ECO's verdict on the base layout:

.. code-block:: text

   eco need: route: 0 SRAM clock pins on leaf nets, 18 clock pins over 60 ps (worst 134.5), worst setup slack 13.61, worst hold slack 15.01, 45 pins over a slew or capacitance limit

The ECO split 3 clock nets (``clknet_5_7__leaf_clk_regs``, ``clknet_5_5__leaf_clk_regs``, ``clknet_1_1_0_clk``)
and 3 wires halfway, repaired setup from -27.2 ps after the splits to +8.6 ps and hold from -12.0 ps to +8.1 ps
with 125 hold buffers, and rerouted 9,792 nets. Its detailed routing took 1 h 5 min to 0 violations (42,465
after the first pass, 9,674 and 8,583 after the next two). Sizing had nothing to do:

.. code-block:: text

   eco size: 0 pins over a limit, worst setup slack 19.618973191149614, worst hold slack 12.570847191244157
   eco size: 0 cells changed

Figures
-------

From each level's ``report.json`` (worst slack in ps), with signoff-10's in parentheses:

.. list-table::
   :header-rows: 1

   * - Level
     - setup func SS
     - hold func SS
     - hold func FF
     - setup shift SS
     - hold shift FF
   * - pdec_core
     - +19.6 (+12.6)
     - +35.1 (+29.8)
     - +12.6 (+9.3)
     - +5,146.0 (+5,172.5)
     - +12.6 (+9.3)
   * - dory_pdec
     - +20.4 (+31.9)
     - +35.3 (+39.2)
     - +12.5 (+13.1)
     - +585.5 (+530.4)
     - +12.5 (+13.1)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-10
     - signoff-11
   * - partition power (workload)
     - 58.0 mW
     - 57.9 mW
   * - top power, each partition counted with its own run
     - 62.9 mW
     - 62.8 mW
   * - partition cells after routing
     - 98,915
     - 99,201
   * - top cells after routing
     - 5,190
     - 5,173
   * - SLVT share, both levels
     - 23.5% of 104,105
     - 23.0% of 104,374
   * - flat utilization after routing
     - 54.7%
     - 54.7%

The top's endpoints by capture clock (``tests/flow/slack_by_clock.tcl``): ``clk`` setup +20.4 ps at SS
(``u_ingress/port_beat[43]`` from its input port), hold +38.0 ps at SS and +13.8 ps at FF; ``hclk`` setup +410.2 ps
at SS (``u_ahb.state[0]``), hold +35.3 ps at SS and +12.5 ps at FF (``u_queue/g_slot[0].value[23]``, a scan input).
The top's ``clk`` setup fell from +31.9 to +20.4 ps. The worst path moved from ``in_valid`` to an ``in_llr`` bit
into the same port register, and was not traced further.

Flat timing (``tests/flow/flat_timing.sh``): func setup +19.6 ps at SS, hold +35.1 ps at SS and +12.5 ps at FF;
shift setup +747.4 ps at SS, hold +35.1 ps at SS and +12.6 ps at FF. The clock targets:

.. code-block:: text

   pdec_core clk    9128   351.2   400.2   381.4   49.0  miss        (slow: registers, min, max, mean, spread against 40)
   pdec_core clk    9128   207.4   243.5   227.4   36.1  pass        (fast)
   insertion in u_core slow from clkbuf_1_0__f_clk/Y: min 270.4 max 319.4 mean 300.7 ps, first clock cell inside at 7.6, against 300  miss
   boundary skew slow: worst 26.6 ps at u_core/core_rst (32 pins without registers on both sides) against 50  pass
   boundary skew fast: worst 16.2 ps at u_core/core_rst (32 pins without registers on both sides) against 50  pass

Against signoff-10 the spread at SS grew from 40.8 to 49.0 ps and the latest insertion fell from 323.2 to 319.4
ps. The partition's own tree report (``make tree-reports``) gives the registers 298.3 to 321.9 ps at SS at the
tree stage (23.5 ps of spread) and 276.9 to 326.3 ps after routing (49.4 ps), and the 37 clock gates 127.0 to
221.4 ps after routing: routing undoes the balance, as in signoff-10. Hold buffers in the routed partition:
7,257 (5,889 on scan inputs only, 715 on scan and logic, 653 on logic only), against 6,941 at the tree stage.

The other checks: all 16 chains shift on sign-off's netlists; the four-state run passes on the RTL and on the
routed netlists (every partition output known when the clamps open, the next codeword equal to the model);
77 of 77 partition outputs clamped; IR drop summed over both levels at 1.25 times peak: VDD_DEC 2.11%, VSS
2.25%, VDD_AON 1.84% against 3%. Coverage: partition 99.3% lines and 98.2% branches, top 98.6% and 97.3%.
Mutants: partition 96.7% and 85.0%, top 86.7% and 90.0%.
