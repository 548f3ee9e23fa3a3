signoff-3: route-3 from a clean checkout, with the ECO stage
=============================================================

``make signoff`` ran twice in one fresh clone. The first pass, at commit da86939 with an empty build folder,
built both levels (route-3) and ran ``signoff run`` at each level and the project's own checks. Its findings
changed the flow, and the second pass, started at commit 342885c in the same clone, took the partition's ECO
and a rebuilt top through sign-off again, with ``--record``. The clone took two more commits while that pass
ran, which changed only the ECO script (not run again) and the rows in ``signoff/pending``.

First pass
----------

.. code-block:: text

   pass  flow-pdec_core         7093 s
   fail  signoff-pdec_core      1936 s  SIGNOFF FAIL pdec_core: 21 passed; failed: routing, slack, record;
                                        open: rtl, clocks, electrical
   pass  flow-dory_pdec         1731 s
   fail  signoff-dory_pdec      1428 s  SIGNOFF FAIL dory_pdec: 24 passed; failed: power, drc, record;
                                        open: ir, levels
   pass  scan-pdec_core, scan-dory_pdec, fourstate, clamps, upf
   fail  flat-timing, utilization, ir
   7 passed, 5 failed

The partition's failures and what was done about each:

- rtl: 2 of 9,230 registers differ (196 without a partner in signoff-2). Synthesis now keeps every flop and
  maps arrays element by element. The two left are ``u_ctrl.u_params.n2[1:0]``, which read
  ``k_times8_less[2:0]``. That register's next state is always 111 and it has no reset, so synthesis ties it
  to 1, while the proof leaves the RTL's copy free. The fix is in the RTL (store only the upper bits), which
  needs a new layout, so the row stays open.
- routing: the pending row for the channel memories had nothing left under it (the gap cleared it).
- slack: -16.4 ps at SS from ``u_decoder/u_sequencer/stage_third`` to a path unit's ``penalty4[7]``.
- clocks: 108 ps of slew at TT on two flops of one leaf, 32 um from the leaf buffer (limit 60).
- electrical: five pins at up to 0.3253 ns at SS (limit 0.32).

The ECO stage, run on the routed partition with four threads, split the slow leaf onto a buffer of its own,
repaired slew, setup and hold (7 buffers in 8 nets, one cell swapped to a faster Vt, one hold buffer) and
routed 3,063 nets again, since the nets of cells within 2 um of a changed cell go too. The router started from
10,392 violations and ended at none (1,182, 819, 10, 2, 2, 0), and the stage took 100 minutes at 30 GB. Timed with the flow's libraries and its extracted parasitics at SS,
setup went from -16.4 ps before the ECO (equal to sign-off's figure) to +4.2 ps, no pin was over its slew
limit, and the worst clock slew at TT was 23.5 ps.

The top's power check now ran (the row in pending that had stood for the missing macro had nothing under it).
Its drop was 2.78 percent on VDD_AON and 3.29 percent on VSS at the table, against 2.1, and its DRC found
21,936 markers of M5.AUX.3 ("M5 may not bend") in the strip. Those came from the GDS merge: the top's via
cells and the partition's carry the same names, and KLayout added the partition's shapes to the top's cells,
where a 134 nm wide M5 enclosure stood on the top's 120 nm straps. The partition's via cells are now renamed
in its final GDS. The grid changes for the drop are in floorplan-4. The top was built again from synthesis
with them.

Flat timing of the first pass missed setup by 32.4 ps at SS, from ``u_ingress/llr_valid`` into the partition's
matcher, with 132 ps of skew between the strip's port stage and the partition's boundary flops (target 50).
The partition's flops spread over 118 ps at SS (target 40). The IR sum missed on both of the top's rails. The
utilization script failed to trace the partition's chains, since it followed scan paths through BUF cells only
and the hold repair now uses HB cells; it follows both now.

Second pass
-----------

The partition's views were written from the ECO's database, the top was built again from synthesis with the
reinforced grid (hold buffers 589 at the tree and 10 after global routing, router violations 2,364, 256, 140, 1,
0), and both levels were signed off with ``--record``.

.. code-block:: text

   pass  flow-pdec_core          230 s
   fail  signoff-pdec_core      1500 s  SIGNOFF FAIL pdec_core: 22 passed; failed: routing, lvs, parasitics;
                                        open: rtl
   pass  flow-dory_pdec         1277 s
   fail  signoff-dory_pdec      1244 s  SIGNOFF OPEN dory_pdec: 27 passed; open: levels
   pass  scan-pdec_core, scan-dory_pdec, fourstate, clamps, upf, utilization, ir
   fail  flat-timing
   9 passed, 3 failed

The partition's three failures are one net. The ECO created the net of its new clock buffer before incremental
global routing started, so global routing never saw it, and the router left it open:

.. code-block:: text

   fail opens: 1 of 99130 signal nets open: clkbuf_eco_1_net (u_decoder/g_path[2].u_path/crossbar[42]$_DFF_P_/CLK
        on M1 at 43.983 7.162 um does not reach u_decoder/g_path[0].u_path/crossbar[51]$_DFF_P_/CLK)

The ECO script now starts incremental routing before it adds any buffer. The layout was not built again with
it. With rows for the open net in ``signoff/pending``, a whole run of the same layout, without ``--record``
and in a folder of its own, ended ``SIGNOFF OPEN pdec_core (not signed off): 23 passed; open: rtl, routing,
lvs, parasitics``.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-2
     - signoff-3, first pass
     - signoff-3, second pass
   * - partition setup at SS, hold at FF
     - +5.2 ps, +10.3 ps
     - -16.4 ps, +14.7 ps
     - +4.2 ps, +14.8 ps
   * - partition clock slew at TT
     - 189 ps
     - 108 ps
     - 37 ps
   * - partition pins over 0.32 ns at SS
     - 5
     - 5
     - none
   * - partition RTL proof
     - 196 registers without a partner
     - 2 registers differ
     - 2 registers differ
   * - top setup at SS, hold at FF
     - +15.2 ps, +10.8 ps
     - +49.2 ps, +14.3 ps
     - +26.6 ps, +8.3 ps
   * - top drop VDD_AON, VDD_DEC, VSS
     - not run
     - 2.78%, passed, 3.29%
     - 1.53%, 1.28%, 1.56%
   * - top DRC in the sampled windows
     - none
     - 21,936 markers of M5.AUX.3
     - none
   * - top power (workload, TT)
     - not run
     - 63.0 mW
     - 63.0 mW
   * - flat setup at SS, hold at FF
     - +5.2 ps, +10.7 ps
     - -32.4 ps, +14.3 ps
     - +0.9 ps, +8.3 ps
   * - IR summed over both levels at 1.25 times peak
     - not run
     - VSS 4.43%, VDD_AON 3.48%
     - VDD_DEC 1.86%, VSS 2.26%, VDD_AON 1.92%

The project's own checks in the second pass: every scan chain shifts (14 partition chains of 652 flops, the
top's of 493 and 346), the four-state run and the clamp and UPF checks pass, flat utilization is 51.2 percent
at the start (67.5 in the partition) and 53.7 after routing, and SLVT cells are 23.5 percent of both levels.
Flat timing meets, but finds the open net without parasitics and misses its clock targets (spread 118 ps
against 40, insertion to 388 ps against 300, boundary skew 142 ps against 50), which no change of this
session addressed.
