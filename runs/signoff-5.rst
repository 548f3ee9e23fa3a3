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
