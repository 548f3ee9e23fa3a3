eco-route-probe-1: the detailed router on the final partition with one net freed
================================================================================

Why the ECO's detailed routing takes as long as a full route (2 h 26 min in signoff-5) was not known. The
router has an incremental mode: when nets already carry wires, its first three passes skip them and route
only the others. This probe asked whether it holds on this partition when nothing but one net changes.

Run: a copy of signoff-6's final partition database (``eco/6_1_fill.odb``), six threads, one session:
``global_route -start_incremental``, ``odb::dbWire_destroy`` on the wire of ``u_decoder/net15946`` (seven pins),
``global_route -end_incremental``, ``detailed_route -droute_end_iter 64``. No ``pin_access`` call and no cell
changed. The script stood in the session's scratch folder.

.. code-block:: text

   [INFO DRT-0166] Complete pin access.                     (every instance, about 8 minutes)
   [INFO DRT-0184] Done with 466705 vertical wires in 7 frboxes and 329924 horizontal wires in 4 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:28, memory = 12826.30 (MB).
   [ERROR DRT-1231] Pin u_decoder/u_mask_store/g_buffer\[1\].bank_info\[499\]$_SDFFE_PP0P_/SE does not have access point
       Completing 20% with 0 violations.
       elapsed time = 00:06:30, memory = 23003.59 (MB).
   Error: incr.tcl, 9 DRT-1231

What it shows:

- The router computes access points for every instance and assigns tracks to the guides of every net, and
  its first pass visits the whole die (about 2.5 minutes for each tenth at six threads, 23 GB), even with one
  net to route. No violation was counted in the first fifth, so the nets that kept their wires were not
  routed again there.
- DRT-1231 stopped it on the scan-enable pin of a flop that had not changed and is far from the freed net,
  as in signoff-4 and signoff-5, here without the ``pin_access`` call that the ECO stage makes. The cause lies
  in how the router's own access points meet the routed database, not in the ECO's changes.

So a metal-only change to the routed partition costs at least a full first pass and can stop on DRT-1231
anywhere. Not tried for lack of session time: holding the unchanged nets as special wires in a scratch
session (the closing notes' DEF method), or freeing only the DRT-1231 nets and passing once more.
