signoff-3: route-3 from a clean checkout, with the ECO stage
=============================================================

``make signoff`` ran twice in one fresh clone. The first pass, at commit da86939 with an empty build folder,
built both levels (route-3) and ran ``signoff run`` at each level and the project's own checks. Its findings
changed the flow, and the second pass, at commit 342885c in the same clone, took the partition's ECO and a
rebuilt top through sign-off again, with ``--record``.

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
