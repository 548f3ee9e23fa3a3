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

Routing the trial top
---------------------

Run C's top was then routed (four threads). Its router stopped at 27 violations that ten further passes did not
change, all ``Metal Spacing`` on M5 between a net into one of the partition's north-edge pins and VSS, at
y = 113.507 to 113.560 um:

.. code-block:: text

   pdn: 0 strap pieces at the partition's edge removed or trimmed (0, 0)
   [INFO DRT-0199]   Number of violations = 27.
   srcs: net:core_tbl_rd_addr\[2\] net:VSS  bbox = (152.3520, 113.5070) - (152.3760, 113.5600) on Layer M5

On the new outline the strip's first row starts at the partition's edge (113.4 um), so the edge script, which
cuts the strip's M5 straps back to the first row, found nothing to cut, and the straps ended 0.16 um above the
edge on their via to the M6 strap there, beside the router's M5 wires into the pins. The script now makes each
M5 strap piece within 0.5 um of such a pin start 1.08 um above the edge and removes its vias below that height;
the M6 strap at the edge stays joined to the other M5 straps and to M7. Routed again from the same global
route (three threads):

.. code-block:: text

   pdn: 71 M5 strap pieces beside the partition's pins start 1.08 um above its edge, 71 vias below that removed
   0th 2035, 1st 229, 2nd 130, 3rd 1, 4th 1, 5th 0 violations

The top's timing, drop and the rest were not judged on this trial; signoff-5 builds the top anew.
