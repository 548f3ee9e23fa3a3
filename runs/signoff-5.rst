signoff-5: the partition's ECO stage in sessions of its own, the top on the new outline
=====================================================================================

signoff-5 continued in the folder of signoff-4 (a fresh clone whose build folder signoff-4 had filled from
empty), so the partition's base stages (synthesis to the routed and filled ``6_1_fill``) are those of
signoff-4 and route-4: their inputs did not change, and make found them up to date. What follows that stage
ran again: the ECO stage, the views, the top, both sign-off runs and the project's checks. It is therefore
not the single ``make signoff`` from an empty folder that closure asks for.

First ECO attempt: a second router call in one session
------------------------------------------------------

``make views-pdec_core`` of commit ad61d01 (twelve threads). The stage repaired what signoff-4's ECO had:

.. code-block:: text

   eco: 1 leaf nets with clock pins over 60 ps split
   [INFO RSZ-0034] Found 8 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 6 buffers in 8 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 1555 nets rerouted
   [ERROR DRT-1231] Pin u_decoder/g_path\[0\].u_path/gs\[41\]$_DFFE_PP_/SE does not have access point
   eco: routing again after DRT-1231, 5 nets freed
   [INFO DRT-0199]   Number of violations = 12486.
   [INFO DRT-0199]   Number of violations = 6152.
   [INFO DRT-0199]   Number of violations = 5957.
   [INFO DRT-0199]   Number of violations = 5328.
   [INFO DRT-0199]   Number of violations = 5295.
   ...
   [INFO DRT-0199]   Number of violations = 5293.
   route check: every signal net with two or more pins is routed

The router's first call stopped on the same pin as in signoff-4, with 5,293 violations counted at that point.
The second call in the same session freed the flop's five nets and routed, but ended its 64 passes with
exactly those 5,293 violations (shorts, end-of-line and spacing between signal nets), which no pass changed.
The stage then wrote its database, since it checked only for unrouted nets; the run was stopped and the
database deleted.

The flop itself had not moved and no changed cell stood within 4.9 um of it; its scan-enable net has 60 pins.
The router takes a pin into a routing window from the global route's guides and then finds none of the pin's
access points inside that window: the ECO's global routing had drawn the changed nets to the access points
stored from the base route, while the router computes them anew for the new placement.

Changes to the ECO stage (commit 717c9b3)
-----------------------------------------

- ``pin_access`` runs after the legalisation and before ``global_route -end_incremental``, so that global
  routing draws to the access points that the router will use.
- ``eco.tcl`` ends after global routing and writes ``6_1_eco_grt.odb``. Detailed routing runs in
  ``eco_route.tcl``, a session of its own, at most three times, each from that database; after DRT-1231 the
  named cells go into a list, and the next session first takes the wires off all their nets.
- The stage fails when the router's last count of violations is not zero, or when the log holds no count.

Second ECO attempt
------------------

``make eco-pdec_core`` of commit 717c9b3, twelve threads; a trial top and a CI run shared the machine for most
of it. The repair was the same as in the first attempt (1 clock leaf split, 8 slews, 1 hold buffer, 1,555 nets
without their wires; worst slack +22.6 ps setup and +14.7 ps hold on the ECO's own estimate). Detailed
routing, in its own session, met no DRT-1231 and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 42202.
   [INFO DRT-0199]   Number of violations = 9219.
   [INFO DRT-0199]   Number of violations = 7922.
   [INFO DRT-0199]   Number of violations = 262.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 24:46:40, elapsed time = 02:26:31, memory = 26106.22 (MB), peak = 30298.52 (MB)
   eco route: no violation left
   route check: every signal net with two or more pins is routed

The router's passes follow those of the base route (42,057, 9,118, 7,990, 275, ...), so in effect it routed the
whole partition again rather than the changed nets, and took 2 h 26 min. The likely cause, not checked, is that
``pin_access`` gave many unchanged cells access points other than those the base route's wires end on.
Routing only what the change needs would take access points that match those wires; the stored ones led to
DRT-1231 twice, so the full pass stands for now, and the stage's time is a known cost.

Sign-off and the project's checks
---------------------------------

``make signoff RUN=signoff-5`` of commit 0a590b0 in the same folder, after the ECO stage (the partition's
stages up to the ECO were up to date). Summary lines of ``flow/signoff.sh``:

.. code-block:: text

   pass  flow-pdec_core          431 s
   fail  signoff-pdec_core      2574 s  SIGNOFF FAIL pdec_core (not signed off): 25 passed; failed: electrical
   pass  flow-dory_pdec         3065 s
   fail  signoff-dory_pdec      2293 s  SIGNOFF FAIL dory_pdec (not signed off): 27 passed; failed: levels
   pass  scan-pdec_core          485 s
   pass  scan-dory_pdec          464 s
   pass  fourstate                32 s
   pass  clamps                    1 s
   pass  upf                       2 s
   fail  flat-timing             227 s
   pass  utilization              24 s
   pass  ir                        9 s
   pass  tree                    399 s
   pass  handoff                   6 s
   11 passed, 3 failed

The partition's one failed check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 813 s
     fail slew/func/SS: 14 pins over; worst u_decoder/u_copy_mux/_12463_/B 0.3528 ns (at most 0.32)
     fail slew/shift/SS: 14 pins over; worst u_decoder/u_copy_mux/_12463_/B 0.3528 ns (at most 0.32)

The ECO repaired the base layout's slews (19 pins, worst 0.599 ns) against the base route's parasitics, but
its detailed routing routed the whole partition again, so the final wires differ and 14 pins end up to 33 ps
over; the clock pins now pass. The top fails only ``levels``, which follows the partition.

Worst slacks from the two sign-off runs (ns):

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

Flat timing met setup and hold in both corners (func setup +28.1 ps at SS, hold +13.8 ps at FF), and fails
on two clock targets:

.. code-block:: text

   pdec_core clk    9128   361.5   406.9   375.7   45.3  miss      (SS: min, max, mean, spread against 40)
   pdec_core clk    9128   212.9   255.1   225.0   42.2  miss      (FF)
   insertion in u_core slow from clkbuf_1_0__f_clk/Y: min 282.4 max 327.7 mean 296.6 ps, ... against 300  miss
   boundary skew slow: worst 21.1 ps at u_core/core_rst (32 pins without registers on both sides) against 50  pass
   boundary skew fast: worst 15.7 ps at u_core/llr_data[13] (32 pins without registers on both sides) against 50  pass

The boundary skew (R11), 142 ps in signoff-3, now meets its target at both corners with the top's tree
balanced to the partition's port-facing registers (cts-top-2). The partition's spread (45.3 ps against 40) and
latest insertion (327.7 ps against 300) still miss.

Not run after this sign-off for lack of time in the session: the gate-level four-state run on the routed
netlists, ``signoff run --release`` at both levels, the layout picture, and ``make handoff`` from a signed-off
database (the step above ran on this unsigned one). The figures were not recorded in ``runs/signoff.csv``
(the clone's copy was not carried over).
