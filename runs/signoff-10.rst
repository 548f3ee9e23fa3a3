signoff-10: one make signoff from an empty build folder, SIGNOFF PASS at both levels
====================================================================================

``make signoff RUN=signoff-10`` of commit 61471c3 (the ECO's buffer halfway along a wire and its second round,
``runs/eco-wire-1.rst``), in a fresh clone with an empty build folder and an empty HOME, in one invocation, from
05:43 to 09:15 on this machine (3 h 32 min). Fourteen threads for the partition's flow, eight for the top's, six
jobs for each sign-off run. The partition's detailed routing was held stopped (SIGSTOP) from 06:23:34 to
06:36:07, while the probe of eco-wire-1 finished its own detailed routing, because two detailed routings of
the partition do not fit in the machine's 47 GB together; a stopped process resumes where it stood, so the
result is the same. The local CI (``.ci/run`` in a fresh clone, empty HOME) ran at low priority beside the
ECO's detailed routing and passed 17 of 17 on commit c935df4, which adds only the run record eco-wire-1.

Verdicts
--------

.. code-block:: text

   pass  flow-pdec_core        10113 s
   pass  signoff-pdec_core      1105 s  SIGNOFF PASS pdec_core: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   pass  flow-dory_pdec          950 s
   pass  signoff-dory_pdec       917 s  SIGNOFF PASS dory_pdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   pass  scan-pdec_core          238 s
   pass  scan-dory_pdec          214 s
   pass  fourstate                14 s
   pass  fourstate-gl            340 s
   pass  clamps                    0 s
   pass  upf                       0 s
   fail  flat-timing              97 s
   pass  utilization               8 s
   pass  ir                        4 s
   pass  tree                    169 s
   pass  handoff                   1 s
   14 passed, 1 failed

The one failing step is the listed miss of ``signoff/pending``: flat timing meets setup and hold in both modes
and the boundary skew target, and misses the partition's register spread at SS by 0.8 ps and its latest
insertion by 23.2 ps (below).

Partition
---------

Synthesis 3 min 33 s, global placement 8 min 8 s, clock tree 8 min 54 s, global routing 14 min 4 s (with the
clock split after it: 641 leaf nets, 2 pins on 1 leaf net over 50 ps, worst 200.6 ps, 14.3 ps after the
split), detailed routing 1 h 7 min 11 s of wall time including the 12 min 33 s stop, 0 violations. The flow up to
routing is signoff-9's, at the same thread count, and the ECO's verdict on the base layout repeats signoff-9's
figure for figure (the databases themselves were not compared):

.. code-block:: text

   route: 0 SRAM clock pins on leaf nets, 37 clock pins over 60 ps (worst 172.4), worst setup slack 8.26, worst hold slack 16.05, 61 pins over a slew or capacitance limit

The ECO then did what the probe of eco-wire-1 did on the same database: 5 clock nets split, 11 nets whose slew
grew along the wire split halfway, 1 cell resized and 2 buffers by ``repair_design``, 25 hold buffers, 6,551
nets rerouted. Its detailed routing took 41 min 52 s to 0 violations (41,821 after the first pass), and the
sizing stage had nothing to do:

.. code-block:: text

   eco size: 0 pins over a limit, worst setup slack 12.55395792341456, worst hold slack 10.418166371257714
   eco size: 0 cells changed
   eco size: 0 pins over a limit after extraction; worst setup slack 12.55395792341456, worst hold slack 10.418166371257714

The second ECO round did not run. ``flow-pdec_core`` took 10,113 s, views included.

Figures
-------

From each level's ``report.json`` (worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Level
     - setup func SS
     - hold func SS
     - hold func FF
     - setup shift SS
     - hold shift FF
   * - pdec_core
     - +12.6
     - +29.8
     - +9.3
     - +5,172.5
     - +9.3
   * - dory_pdec
     - +31.9
     - +39.2
     - +13.1
     - +530.4
     - +13.1

The partition's worst setup path is ``u_decoder/u_sequencer/current[3]`` to
``u_decoder/g_path[3].u_path/op_b[28]``, its worst hold path at FF ``u_decoder/cw_rows[3]`` to
``u_result/g_handoff[1].row_count[3]``. The top's endpoints by capture clock (``tests/flow/slack_by_clock.tcl``
on sign-off's tables): ``hclk`` setup +530.4 ps at SS (``u_ahb.u_status_sync/stage1[3]``, the synchronizer of
``core_busy`` under its max delay), hold +47.7 ps at SS and +16.3 ps at FF; ``clk`` setup +31.9 ps at SS
(``u_ingress/port_beat[4]`` from ``in_valid``), hold +39.2 ps at SS and +13.1 ps at FF.

Flat timing (``tests/flow/flat_timing.sh``): func setup +12.6 ps at SS, hold +31.1 ps at SS and +9.0 ps at FF;
shift setup +740.1 ps at SS, hold +35.6 ps at SS and +12.7 ps at FF. The clock targets:

.. code-block:: text

   pdec_core clk    9128   361.0   401.8   375.7   40.8  miss        (slow: registers, min, max, mean, spread against 40)
   pdec_core clk    9128   215.0   247.3   225.3   32.3  pass        (fast)
   insertion in u_core slow from clkbuf_1_0__f_clk/Y: min 282.4 max 323.2 mean 297.1 ps, first clock cell inside at 8.7, against 300  miss
   boundary skew slow: worst 26.7 ps at u_core/core_rst (32 pins without registers on both sides) against 50  pass
   boundary skew fast: worst 21.9 ps at u_core/core_rst (32 pins without registers on both sides) against 50  pass

Against signoff-8: the spread at SS went from 45.4 to 40.8 ps and at FF from 41.7 to 32.3 ps, the latest
insertion from 326.8 to 323.2 ps. Both the base layout (the new scan stitch) and the ECO (five clock nets above
the leaves split) differ from signoff-8's, and the change was not traced to either. The partition's own tree report (``make tree-reports``, 6_final, extracted) gives the registers 284.2 to
330.2 ps at SS (spread 46.0 ps) and 171.8 to 205.3 ps at FF, the 37 clock gates 111.2 to 250.4 ps at SS, and
6,579 hold buffers in the database (6,456 after the tree stage).

Sign-off's electrical and clock checks of the partition: worst signal slew 298.7 ps at SS against 320
(``u_decoder/g_path[3].u_path/_15639_/B``), worst clock pin slew 34.4 ps at TT against 60, port skew 21.0 ps at
SS against 58.8; coverage and mutants as in signoff-8 (partition 99.5% lines, 98.3% branches, 96.7% and 85.0% of
mutants; top 98.8%, 97.4%, 86.7% and 90.0%).

Other checks: flat starting utilization 52.1%, partition 68.9%, flat 54.7% after routing; SLVT 23.5% of 104,105
cells in both levels (24.2% of 98,915 in the partition); drop sum at 1.25 times peak VDD_DEC 2.12%, VSS 2.25%,
VDD_AON 1.84% against 3%; 77 of 77 partition outputs clamped, none through buffers, enable
``u_power.clamp_en``; all 16 chains shift at the top (14 of 652 flops, 493 and 346), the partition's 14 chains
of 652 alone.

Four-state run on the routed netlists
-------------------------------------

It passes, for the first time in a recorded run: the stitch of commits eb20459 and f74350e ends every partition
chain on a flop that ``core_rst`` clears, and the clamp output of partition scan output 2, unknown in signoff-6
to signoff-8, is now known when the clamps open.

.. code-block:: text

   first power-up: clamps open at power-up edge 17: partition outputs known, 37 of 37 partition clock gates open, 4607 of 9128 partition registers still unknown
   wake: clamps open at power-up edge 17: partition outputs known, 37 of 37 partition clock gates open, 4607 of 9128 partition registers still unknown
   codeword after wake: UCI 3, 4 result beats and DEC_CYCLES equal to the model
   result: PASS, 340 s

Open after this run
-------------------

- The partition's clock targets in flat timing (``signoff/pending``): spread 40.8 ps at SS against 40,
  latest insertion 323.2 ps against 300 (mean 297.1 ps). Three attempts at the tree are in cts-3; none was made
  in this session.
- The partition's hold at FF is +9.3 ps at sign-off and +9.0 ps flat, against +14.6 and +11.1 in signoff-8.
  Sign-off's path (``timing/func/FF/hold.rpt``): ``u_decoder/cw_rows[3]`` launches at 175.9 ps from leaf
  ``clkbuf_leaf_288_clk_regs``, one ``INVx1`` follows (data at 225.5 ps), and
  ``u_result/g_handoff[1].row_count[3]`` captures at 202.1 ps through the clock gate
  ``u_result/g_handoff[1].u_gate`` and ``clktrim_8``, 26.2 ps later; uncertainty 8.0 ps and hold time 6.1 ps
  leave 9.3 ps. Why it grew since signoff-8 was not traced.
- The routed ECO reruns by the dates of the base layout's files, not their content.
