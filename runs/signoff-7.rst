signoff-7: one make signoff from an empty build folder, SIGNOFF PASS at both levels
===================================================================================

``make signoff RUN=signoff-7`` of commit ee30ccc, in a fresh clone with an empty build folder, one
invocation, started at 11:56 and ended at 14:59 (3 h 03 min) on a machine laid anew this session. Fourteen
threads for the partition's flow, eight for the top's, six jobs for each sign-off run.

Partition flow (``flow-pdec_core``, 8,370 s)
---------------------------------------------

Stage times from the flow's logs: synthesis 2 min 45 s, global placement 4 min 22 s, clock tree 4 min 58 s,
global routing 7 min 56 s, detailed routing 52 min 38 s (0 violations). This host ran each stage about three
times faster than the one of route-4 (detailed routing 143.6 min there at twelve threads).

The clock split after global routing (``grt_clock_split.tcl``) found the case that route-4's ECO had mended:

.. code-block:: text

   grt clock: 641 leaf nets, worst leaf pin slew 102.5 ps; 2 pins on 1 leaf nets over 50 ps
   grt clock: 1 leaf nets split, worst slew of their pins now 13.4 ps
   worst slack max 22.80
   worst slack min 20.00

The ECO's verdict on the routed base layout was to route:

.. code-block:: text

   eco need: route: 0 SRAM clock pins on leaf nets, 21 clock pins over 60 ps (worst 92.9), worst setup slack 29.56, worst hold slack 14.43, 61 pins over a slew or capacitance limit
   eco need: the ECO routes, for 21 clock pins over 60 ps
   eco: 0 leaf nets with clock pins over 60 ps split
   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0038] Inserted 7 buffers in 9 nets.
   eco: 1539 nets rerouted

A weakness of the verdict: it counts every clock net, while the ECO splits only register leaf nets, so the 21
pins that made it route were not repaired by the ECO (none was on a leaf net), and sign-off's ``clocks``
check then passed at TT. Which nets they are was not read. The ECO's detailed routing started from 8,380
violations (42,202 in signoff-5) and ended clean in 44 min 51 s; the sizing stage then changed two cells
(``load_slew15948`` HB1xp67_SL to BUFx2_R, ``wire15724`` BUFx6f_R to BUFx6f_SL) and its final extraction found
no pin over a limit (setup +27.4 ps, hold +16.4 ps in the flow's session).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pdec_core: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dory_pdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

From ``runs/signoff.csv`` (this run): partition setup +35.9 ps, hold +14.6 ps (worst over its corners), power
58.0 mW, 95,444 cells in synthesis; top setup +19.2 ps, hold +17.5 ps, power 62.9 mW. The per-corner split of
hold (SS and FF), the ``hclk`` figures and the shift-mode figures of this run were not read out before this
record was written; the README's targets table still gives signoff-6's for those and says so.

The project's checks
--------------------

.. code-block:: text

   pass  flow-pdec_core   8370 s        pass  scan-pdec_core    202 s
   pass  signoff-pdec_core 1125 s       pass  scan-dory_pdec    199 s
   pass  flow-dory_pdec   1071 s        pass  fourstate          15 s
   pass  signoff-dory_pdec 952 s        fail  fourstate-gl      337 s
   pass  clamps              1 s        fail  flat-timing        99 s
   pass  upf                 1 s        pass  utilization        10 s
   pass  ir                  4 s        pass  tree              170 s
   pass  handoff             1 s
   13 passed, 2 failed

Flat timing fails on the partition's clock targets only, as in signoff-6 (listed in ``signoff/pending``):

.. code-block:: text

   pdec_core clk    9128   364.1   409.6   378.6   45.4  miss      (SS: registers, min, max, mean, spread)
   pdec_core clk    9128   214.8   256.4   226.3   41.7  miss      (FF)
   insertion in u_core slow from clkbuf_1_0__f_clk/Y: min 283.0 max 328.4 mean 297.4 ps ... against 300  miss
   boundary skew slow: worst 19.3 ps at u_core/llr_data[17] ... against 50  pass
   boundary skew fast: worst 16.7 ps at u_core/llr_data[17] ... against 50  pass

The gate-level four-state run fails on the top's ``scan_out[2]`` in functional mode, as in powerdown-1, and
its log also holds a line that powerdown-1 did not show:

.. code-block:: text

   reset handshake: unknown outputs in 17 samples up to 30.576 ns, first at 17.870 ns: 89 always-on flops: u_queue/rptr[0]$_SDFFE_PP0P_ ...

That line (always-on flops unknown in the first 31 ns of the reset handshake) was not traced in this session;
it stands as an open finding beside the ``scan_out[2]`` miss.
