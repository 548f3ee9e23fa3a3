eco-need-1: the clock split after global routing and the ECO's verdict, tried on the flow's demo design
========================================================================================================

Why
---

A ``make signoff`` from an empty build folder took about seven and a half hours here, 2 h 26 min of it the
ECO's detailed routing, which redraws the whole partition however small the change (signoff-5,
eco-route-probe-1). On the routed base layout of route-4 the ECO had three things to do: split one register
leaf net whose wire the router had taken round a memory (two clock pins at 96 ps at TT against sign-off's
60 ps), repair 19 signal slews on 8 nets, and one hold buffer that only its own 8 ps margin asked for
(sign-off read +13.0 ps of hold at FF on that layout). Only the first needs new wires by its nature.

Two changes (commit ee30ccc):

- ``flow/scripts/grt_clock_split.tcl``, the partition's ``POST_GLOBAL_ROUTE_TCL``: register clock pins over
  ``GRT_CLOCK_SLEW`` (50 ps at SS) on the global route's parasitics get a buffer of their own, as the ECO did,
  before the one detailed routing, and setup and hold are repaired again with the flow's margins.
- ``flow/scripts/eco_need.tcl``, the ECO stage's first step: it extracts the routed base layout (in a session
  that writes no database) and routes an ECO only for an SRAM clock pin on a leaf net, a clock pin over 60 ps
  at SS, or negative setup or hold slack. Otherwise the base layout goes to the sizing stage as it is; when
  sizing fails there, the routed ECO runs after all and sizing follows on its database.

Trials
------

Both scripts were run on the flow's demo design ``gcd`` (ASAP7, four threads, a build folder outside the
checkout), whose leaf nets are named ``clknet_N_M__leaf_clk`` rather than the partition's ``clknet_leaf_*``:
the trials ran copies of the scripts with that one pattern changed by ``sed``. The thresholds were set low so
that the scripts had work to do.

The split with ``GRT_CLOCK_SLEW`` = 5 ps, in the flow's global-route stage, then detailed routing:

.. code-block:: text

   grt clock: 4 leaf nets, worst leaf pin slew 46.1 ps; 38 pins on 4 leaf nets over 5 ps
   grt clock: 4 leaf nets split, worst slew of their pins now 19.0 ps
   worst slack max -413.24
   worst slack min 5.76
   [INFO DRT-0199]   Number of violations = 0.

The first version stopped in the timing repair after the split:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

The split's buffers are made through the database, and the resizer refused the estimator's state they left,
with or without a global-route estimate after the incremental route. Estimating from placement once before
the global route's estimate cleared it; the script now does so. A first try also crashed in
``odb::dbInst::create`` because that design had no LVT library loaded; ``buffer_clock_pins`` now stops with an
error when ``BUFx12_ASAP7_75t_L`` is missing.

The verdict on the routed demo design (its clock is far too fast for it, so setup is negative), with
``ECO_CLOCK_SLEW`` at 60 and then at 20 ps:

.. code-block:: text

   eco need: route: 0 SRAM clock pins on leaf nets, 0 of the leaf nets' clock pins over 60 ps (worst 0.0), worst setup slack -381.78, worst hold slack 9.81, 0 pins over a slew or capacitance limit
   eco need: route: 0 SRAM clock pins on leaf nets, 8 clock pins over 20 ps (worst 53.9), worst setup slack -381.78, worst hold slack 9.81, 0 pins over a slew or capacitance limit
   eco need: the ECO routes, for 8 clock pins over 20 ps; setup slack -381.78133029872373

The first of these lines read only the tree's leaf nets, whose pins the split had all moved to its own
buffers (worst 0.0); the script now reads every clock net, the split's and the SRAMs' buffers among them,
which gave the second. The ``size`` verdict and the make recipe's fallback were not exercised on this design;
the partition's run in ``make signoff`` is their first use.
