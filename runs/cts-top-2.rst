cts-top-2: the top's tree balanced to the partition's port-facing registers
=========================================================================

Review finding R11 asks for 50 ps of skew between the strip's port stages and the partition's boundary flops.
signoff-3 measured 142 ps. This run looked for the cause at the top's clock-tree stage and tried one fix, on
the partition's routed base layout of signoff-4 (route-4) and a top synthesized and placed against its views,
three threads a run, outside ``make signoff``.

Cause
-----

The tree builder gives a macro's clock pin the insertion delay of its Liberty view, the mean of the rise and
fall ``max_clock_tree_path``, and balances the pin so that this insertion ends with the other sinks. The view
that ``write_timing_model`` writes puts there the latest register's arrival (348.3 ps rise, 380.5 ps fall at
SS), while the partition's registers that face its ports arrive at 291.1 to 313.7 ps, mean 303.0 ps
(``tree_report.tcl`` on the routed base layout, extracted). The strip's port stages were therefore balanced
about 60 ps after the partition's boundary flops.

Fix
---

``write_views.tcl`` writes, beside each corner's view, a copy for the top's clock tree alone
(``pdec_core_CORNER_tree.lib``), whose ``max_clock_tree_path`` is the mean rising arrival of the partition's
port-facing registers, rise and fall alike, since they are all rising-edge registers. The top's clock-tree
stage reads the copies (``make cts-dory_pdec`` passes ``PARTITION_TREE=_tree``); every other stage and
sign-off read the views. The copies differ from the views only in that attribute, and timing does not read
it. The registers are those of ``port_stage_cells`` in ``flow/scripts/clock_util.tcl``, which the clock report
uses too.

Figures
-------

From ``4_cts.odb`` of each run, placement parasitics and the clock wires on M5, arrivals of the rising edge in
ps. The partition's boundary flops are estimated as the arrival at ``u_core/clk`` plus their arrival inside the
partition (291.1 to 313.7 at SS, 172.6 to 191.3 at FF). Flat timing measures the skew itself once the top is
routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion the builder read at SS
     - ``u_core/clk`` at SS
     - strip port stages at SS, mean / latest
     - estimated skew at SS
     - strip port stages at FF, mean / latest
     - hold buffers at the tree stage
   * - A, the views
     - 364.4 (latest register)
     - 71.9
     - 434.9 / 445.7
     - about 83
     - 263.3 / 270.8
     - 317
   * - B, copy with the mean rise and fall arrival
     - 317.8
     - 71.9
     - 388.2 / 398.8
     - about 36
     - 235.2 / 242.6
     - 216
   * - C, copy with the mean rise arrival (adopted)
     - 303.0
     - 71.9
     - 385.8 / 398.8
     - about 36
     - 233.8 / 242.6
     - 256

The view lines of run C:

.. code-block:: text

   views: tree copy at slow, the port-facing registers' mean rising arrival 302.98756 ps (403 clock pins)
   views: tree copy at fast, the port-facing registers' mean rising arrival 182.92827 ps (403 clock pins)

The builder's delay steps left runs B and C with the same latest strip stage, 12 ps over the target of
run C (375 ps). Run C was adopted since its target is the one the boundary needs; its estimated skew is under
the 50 ps target at SS, against about 83 ps for the views. The first attempt at run B wrote the fall arrival
from the clock's falling edge (920.6 ps) and was stopped; the script now counts arrivals from the clock
port's own.
