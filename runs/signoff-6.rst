signoff-6: SIGNOFF PASS at both levels after the sizing stage
==============================================================

``make signoff RUN=signoff-6`` of commit 0b51a64, in the folder of signoff-4 and signoff-5 (a fresh clone
whose build folder signoff-4 had filled from empty), twelve threads for the partition's flow, eight for the
top's, six for each sign-off run. Make found the partition's base stages (synthesis to the routed
``6_1_fill``, from signoff-4) up to date, and the ECO's routed database of signoff-5 was kept by hand: it was
renamed from ``6_1_fill`` to ``6_1_routed``, the name that commit 119b5ec gives the output of the ECO's
detailed routing, so that the recipe did not route it again. From there everything ran anew: the sizing
stage (eco-size-1), the partition's final report, GDS and views, the top from synthesis to GDS, both
sign-off runs and the project's checks. It is therefore not the single run from an empty build folder that
closure asks for.

A first start of this run on commit 119b5ec was stopped during the partition's views, before sign-off: its
sizing stage had extracted in the session that wrote the database, and the extractor had dropped every wire
patch (eco-size-1). Commit 0b51a64 moves extraction into sessions of their own; the final DEF of this run
holds 182,675 patch rectangles.

The sizing stage
----------------

.. code-block:: text

   eco size: 14 pins over a limit, worst setup slack 27.87, worst hold slack 15.61
   eco size: u_decoder/load_slew15947 HB1xp67_ASAP7_75t_SL -> BUFx2_ASAP7_75t_R: worst slew 192.8 (target 310.4), setup 27.9, hold 15.6
   eco size: u_decoder/g_path\[2\].u_path/wire15724 BUFx6f_ASAP7_75t_R -> BUFx6f_ASAP7_75t_SL: worst slew 306.7 (target 310.4), setup 27.9, hold 15.6
   eco size: 2 cells changed
   eco size: 0 pins over a limit after extraction; worst setup slack 27.87, worst hold slack 15.61

(The rejected candidates are as in eco-size-1; the slacks are printed there with more digits.)

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pdec_core: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dory_pdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable because the clone stands where no locked copy of the limits is found beside it;
the repository's limits files are the locked ones (CI's lock check compares them). signoff-5's one failure,
``electrical`` at the partition, passes: ``PASS  electrical   13 of 13 items passed``. Worst slacks (ns):

.. list-table::
   :header-rows: 1

   * - Level
     - setup func SS
     - hold func SS
     - hold func FF
     - setup shift SS
     - hold shift FF
   * - pdec_core
     - +0.0281
     - +0.0373
     - +0.0139
     - +5.1108
     - +0.0139
   * - dory_pdec
     - +0.0362
     - +0.0406
     - +0.0176
     - +0.5241
     - +0.0176

The top's endpoint slacks from sign-off's own table (``timing/func/CORNER/sta.tsv``), sorted by the clock that
captures each endpoint (read from the endpoint register's clock pin on the same database,
``tests/flow/slack_by_clock.tcl``):

.. code-block:: text

   SS  clk   setup  36.2 ps  u_ingress/port_beat[39]/D      hold  40.6 ps  u_ingress/llr_data[37]/SI
   SS  hclk  setup 524.1 ps  u_ahb.u_status_sync/stage1[3]/D hold 47.1 ps  u_ahb.ahb_hrdata[2]/SI
   FF  clk   setup 187.2 ps                                   hold  18.7 ps  u_ingress/slot2[46]/SI
   FF  hclk  setup 823.3 ps                                   hold  17.6 ps  u_status.u_toggle_sync/stage1/SI

The worst ``hclk`` setup endpoint is the first stage of ``core_busy``'s synchronizer, under the crossing's
max delay of 1.176 ns. A separate read of the same database with plain OpenSTA (same libraries, SPEF and SDC,
on-chip variation, without sign-off's own wrappers) found an ``hclk`` hold endpoint at FF that sign-off's table
does not list, ``u_table.hold_wdata[18]/SI`` at +16.9 ps; it is positive, and the difference was not traced.

Figures: partition 95,444 cells in synthesis and 98,658 placed, power 58.0 mW, drop 0.22% at peak; top power
62.9 mW with the partition, drop 1.58% at peak; mutants 96.7% and 85.0% (partition), 90.0% and 90.0% (top);
coverage 99.5% lines and 98.3% branches (partition), 98.8% and 97.4% (top). Sign-off's DRC judged a draw of 46
of the partition's 228 windows; the cells that the sizing stage changed were checked on clips with the kit's
deck (eco-size-1).

The project's checks
--------------------

Summary of ``flow/signoff.sh``:

.. code-block:: text

   pass  flow-pdec_core          875 s
   pass  signoff-pdec_core      2232 s  SIGNOFF PASS pdec_core: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   pass  flow-dory_pdec         2654 s
   pass  signoff-dory_pdec      2015 s  SIGNOFF PASS dory_pdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   pass  scan-pdec_core          438 s
   pass  scan-dory_pdec          400 s
   pass  fourstate                31 s
   pass  clamps                    1 s
   pass  upf                       2 s
   fail  flat-timing             194 s
   pass  utilization              18 s
   pass  ir                       10 s
   pass  tree                    325 s
   pass  handoff                   6 s
   13 passed, 1 failed

Flat timing met setup and hold in both modes and corners (func: setup +28.1 ps at SS, hold +38.7 ps at SS and
+13.8 ps at FF; shift: setup +705.3 ps at SS, hold +15.9 ps at FF) and fails on the partition's clock targets,
as in signoff-5:

.. code-block:: text

   pdec_core clk    9128   361.5   406.9   375.7   45.3  miss      (SS: min, max, mean, spread against 40)
   pdec_core clk    9128   212.9   255.1   225.0   42.2  miss      (FF)
   insertion in u_core slow from clkbuf_1_0__f_clk/Y: min 282.4 max 327.7 mean 296.6 ps, ... against 300  miss
   boundary skew slow: worst 21.1 ps at u_core/core_rst (32 pins without registers on both sides) against 50  pass
   boundary skew fast: worst 15.7 ps at u_core/llr_data[13] (32 pins without registers on both sides) against 50  pass

The drop summed over both levels at 1.25 times peak:

.. code-block:: text

   VDD_DEC  sum                   11.82 mV  x1.25 = 14.77 mV (2.11%) against 21.0 mV (3.0%)  pass
   VSS      sum                   12.58 mV  x1.25 = 15.72 mV (2.25%) against 21.0 mV (3.0%)  pass
   VDD_AON  sum                   10.32 mV  x1.25 = 12.90 mV (1.84%) against 21.0 mV (3.0%)  pass

Its maps are ``runs/ir-rail-VDD_DEC.png``, ``runs/ir-rail-VDD_AON.png`` and ``runs/ir-rail-VSS.png``.
Utilization: flat starting 52.1% (target 50 to 54%), partition starting 68.9%, flat after routing 54.5%;
SLVT 23.7% of 103,788 cells. Scan: all 16 chains shift on sign-off's netlists (14 of 652 flops, 493 and 346).
Clamps: 77 of 77 partition outputs through an AND2 clamp, enable from ``u_power.clamp_en``. The four-state run
on the RTL passes; on the routed netlists it is recorded in powerdown-1.

The layout picture ``runs/layout.png`` is ``make layout-map`` on this run's databases.
