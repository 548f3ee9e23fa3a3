cts-4: the partition's tree and hold repair from signoff-10's measured figures
=============================================================================

signoff-10 left the partition with 7,133 hold buffers (6,579 in its tree report, which missed those inside
modules) and a tree that routing spread from 43.7 to 46.0 ps at SS. This probe took signoff-10's placed
partition (``3_place.odb`` of commit 61471c3) and rebuilt the tree stage and everything after it with three
changes, each from a figure of signoff-10.

Causes
------

**Hold margin.** The hold slack that each endpoint lost between the tree stage (placement parasitics) and
sign-off's extraction of the routed partition, at FF, matched by pin name over all 18,887 endpoints:

.. list-table:: Hold lost from the tree stage to sign-off at FF, signoff-10 (ps)
   :header-rows: 1

   * - Endpoints
     - Count
     - Median
     - p90
     - p99
     - p99.9
     - Max
   * - scan inputs
     - 9,128
     - -0.3
     - 1.3
     - 9.4
     - 15.8
     - 25.1
   * - functional
     - 9,759
     - -0.4
     - 0.6
     - 9.2
     - 17.9
     - 41.2
   * - all
     - 18,887
     - -0.3
     - 1.1
     - 9.3
     - 17.5
     - 41.2

The flow's margin of 20 ps covered more than the 99.9th percentile at every repair, and most scan hops
have less than 20 ps of slack of their own, so 6,315 of the 6,886 buffers of the tree stage fed a scan input.
The probe sets ``HOLD_SLACK_MARGIN`` to the 99th percentile, 9.3 ps, and leaves the tail to the repair at
global route (with the same margin) and to the ECO's hold repair on the extracted routed database.

**Scan hops across leaves.** The chains are stitched by location before the tree, so that before the tree
was built only 175 to 291 of each chain's 651 hops joined two flops on one leaf net. A hop across leaves
carries the skew of two leaves; a hop within one leaf has the flop's own slack, 15.2 ps with ideal clocks at
FF (cts-3). ``flow/scripts/scan_reorder.tcl`` now reorders each chain by leaf after the tree: the chain keeps
its flops, its last flop (one that ``core_rst`` clears) and its scan input, the flops of one leaf follow each
other, and the leaves follow the mean place of their flops in the stitched order.

**Stage delay of the tree.** cts-3's fourth tree (the latency trim with SLVT BUFx12) had its latest register
at 279 ps at SS at the tree stage, and was never carried through routing. The probe sets ``CTS_BUF_LIST`` to
``BUFx12_ASAP7_75t_SL``.

Tree stage
----------

.. code-block:: text

   scan reorder: chain 0, 74 leaves, 577 of 651 hops within a leaf (228 before)
   scan reorder: chain 13, 82 leaves, 569 of 651 hops within a leaf (175 before)
   [INFO RSZ-0046] Found 1012 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1027 hold buffers.

Every chain now has 548 to 577 hops within a leaf. A first probe with the same tree and margin but without
the reordering found 3,365 endpoints and inserted 3,317 buffers (2,555 of them on scan inputs alone); it was
stopped in detailed routing to make room for this one.

.. list-table:: Tree stage of the partition, ``flow/scripts/tree_report.tcl`` (placement parasitics, ps)
   :header-rows: 1

   * - Group
     - signoff-10 SS
     - cts-4 SS
     - signoff-10 FF
     - cts-4 FF
   * - registers (9,128)
     - 292.5 to 336.2 (43.7)
     - 252.3 to 277.5 (25.2)
     - 174.6 to 203.2 (28.5)
     - 161.0 to 184.3 (23.3)
   * - port-stage registers (407)
     - 300.3 to 319.6
     - 258.3 to 273.7
     - 178.8 to 196.0
     - 167.0 to 181.3
   * - SRAM clock pins (8)
     - 322.0 to 346.9
     - 285.1 to 310.5
     - 195.4 to 211.1
     - 183.8 to 201.9
   * - hold buffers
     - 6,886
     - 1,027
     -
     -

Of cts-4's 1,027 buffers, 319 feed scan inputs alone, 13 scan inputs and logic, and 695 logic alone.

Routing
-------

``make eco-pdec_core FLOW_CORES=14`` in the probe's clone, from that tree stage. Global routing ended
without overflow (M2 at 69.4 percent), and its repair added 176 hold buffers (171 endpoints). The base
layout's detailed routing ended with 0 violations. The ECO's verdict on it, from the flow's extraction:

.. code-block:: text

   route: 0 SRAM clock pins on leaf nets, 16 clock pins over 60 ps (worst 75.8), worst setup slack 33.83, worst hold slack 6.12, 2 pins over a slew or capacitance limit

The ECO split two leaf nets of ``clk_regs`` and three signal nets along their wires, added 9 hold buffers and
rerouted 3,929 nets. On its routed database the sizing stage found setup +38.0 ps and hold +6.6 ps, and two
pins over a limit, and stopped on ``u_decoder/g_path[0].u_path/place8374``, a ``BUFx2`` that no cell of its
footprint brought under the 310.4 ps target. The ECO's second round, which repairs that database against its
own extraction, then started, the first time that the round ran on a layout, and stopped at once:

.. code-block:: text

   Error: eco.tcl, 77 invalid command name "NULL"

The first round's clock buffer ``clkbuf_eco_1`` was already in the database, so that creating it again gave no
instance. The ECO now numbers its clock and wire buffers from the first free number, and the clock-buffer
procedure stops with the name when it cannot create one. The second round was started again by hand on the
first round's database with those scripts: it split ``clknet_5_28__leaf_clk_regs`` and three signal nets
(among them ``u_decoder/u_mask_store/net5962``, 32 of 94 loads over 288 ps), added 10 hold buffers and
rerouted 2,805 nets. When this record was written, its detailed routing had not ended, so no figure after
routing comes from sign-off yet: the tree after routing, the hold buffers after routing by kind, power, cell
count, SLVT share and the slacks at both levels and flat are still open.

What was not tried: clock nets routed ahead of the signal nets with a non-default rule, and a balance of the
gated branches on the routed database. The analysis of signoff-10 found that about 19 ps of the 26.2 ps by
which the capture of ``u_result/g_handoff[1]`` trails its launch at FF is the 5 percent derate on two clock
paths that share nothing below the clock port: the free registers hang on the ``clk_regs`` tree and the clock
gates on the ``clk`` tree, so that no reconvergence credit applies. The other 10.8 ps came after the tree
stage, most of it from the ECO's clock split on ``clknet_1_1_0_clk``, which raised the slew at
``clkbuf_leaf_6_clk`` from 20.7 to 38.8 ps.
