checks-2: the project's own checks on the layouts of route-2
============================================================

Each script ran on the routed layouts of route-2 and on the netlists and parasitics that signoff-2 exported
from them (the partition's sign-off output, and the top's from a run of its parasitics and electrical groups
on the same layout). The output is kept in ``build/checks-2``.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figures
   * - scan shift, partition
     - pass
     - 14 chains of 644 to 645 flops, 1,967 shift cycles, every bit compared
   * - scan shift, top with the partition linked in
     - pass
     - 16 chains of 344 to 645 flops (chain 14 has 493 flops now that the ingress has its port stage)
   * - four-state run
     - pass
     - 2,000 unknown cycles, 885 always-on flop bits and every output known, two codewords equal to the model
   * - clamp check on the routed top, no buffer allowed ahead of a clamp
     - pass
     - 77 AND2 clamps, enable from ``u_power.clamp_en``, each clamp within 4 um of its partition pin
   * - UPF names
     - pass
     - 156 names checked against the routed top netlist and the RTL
   * - utilization and SLVT
     - pass
     - 52.4% flat and 61.4% in the partition after global placement, 54.8% flat after routing; SLVT 22.1%
   * - flat timing, both modes, SS and FF
     - pass
     - func setup +5.2 ps at SS, hold +10.7 ps at FF; shift hold +13.7 ps at FF
   * - clock report
     - miss
     - partition arrivals 353 to 459 ps at SS (spread 105.7 ps against 40), insertion 279 to 385 ps against 300,
       boundary skew 113.7 ps at ``u_core/core_rst`` against 50
   * - IR sum over both levels
     - miss
     - partition 1.53 mV (VDD_DEC) and 2.05 mV (VSS) at peak; the top's drop is not measured (see signoff-2)

.. code-block:: text

   timing func  slow setup WNS       5.2 ps  TNS         0.0 ps  pass
   timing func  fast hold  WNS      10.7 ps  TNS         0.0 ps  pass
     pdec_core clk    9018   353.2   458.9   380.6  105.7  miss
   boundary skew slow: worst 113.7 ps at u_core/core_rst (31 pins without registers on both sides) against 50  miss
   scan shift dory_pdec: PASS, 16 chains of 344 to 645 flops, 1967 shift cycles

The partition's IR maps, drawn on a scale that ends at the drop that would use the whole 3% budget at 1.25
times peak, are ``runs/ir-pdec_core-VDD_DEC.png`` and ``runs/ir-pdec_core-VSS.png``. The worst nodes are the
new clock buffers beside the SRAMs.

Not run: the IR maps of the top, since sign-off does not run the top's IR (signoff-2).
