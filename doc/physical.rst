===============
Physical design
===============

dory-pdec is built in ASAP7 with OpenROAD-flow-scripts in two levels. The partition ``pdec_core`` is
hardened first on the switched rail VDD_DEC and joins the top ``dory_pdec`` as a macro. The top holds the
always-on strip on VDD_AON. Both levels share VSS. The scripts are in ``flow/``, the constraints in
``constraints/``, and ``make`` runs them through the targets of ``flow/flow.mk``.

Synthesis
=========

Each level is synthesized by the project's Yosys script at the slow corner from the LVT, RVT and SLVT
libraries. LVT comes first, so flops and clock buffers are LVT, and RVT brings the kit's clock gate. The
hierarchy is kept for modules above 1,000 gate equivalents, and the clock-gate and synchronizer wrappers are
always kept whole, so that reports and scripts find them by name. Carry chains map to a Kogge-Stone lookahead.
``DFFHQx4``, which has no scan twin, is barred, so every flop maps to ``DFFHQNx1`` to ``x3``. Yosys infers no
clock gates: the RTL instantiates them, with ``scan_en`` on their test enable. At the top the partition is a
black box without parameters. SLVT cells are 31 percent of the partition and 19 percent of the top after
synthesis, and 25 and 12 percent after placement, against a limit of 35 percent.

Floorplan
=========

Outline
-------

The outline follows from synthesis. The standard cells of both levels, with every flop counted at the size of
its scan twin, and the SRAMs of both levels need a core of 30,310 um2 at 52 percent (the flat starting
utilization of the requirements), and that area is the outline's upper bound. The top's core is its whole die,
and the die is the largest 3:2 rectangle within the bound whose height is a whole number of five-row steps,
so that both the partition and the strip end on a row boundary. Its width is rounded down to the site.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Value
     - Source
   * - partition cells with scan flops
     - 11,987 um2
     - signoff-4, 95,691 cells, 9,201 flops
   * - top cells with scan flops
     - 648 um2
     - signoff-4, 4,647 cells, 839 flops
   * - SRAMs (six 8.36 x 33.6, two 16.72 x 21.6, one 16.72 x 42.0)
     - 3,110 um2
     - kit LEF
   * - core at 52 percent, the outline's bound
     - 30,310 um2
     - frozen design's cell and SRAM areas, 15,761 um2
   * - die and top core
     - 212.598 x 141.75 um
     - 30,136 um2, flat utilization 52.2 percent
   * - partition (south four fifths, west of the table)
     - 189.27 x 113.4 um
     - its core 1.08 um inside its edges
   * - always-on strip (north fifth)
     - 212.598 x 28.35 um
     -
   * - table and its channel (east end)
     - 23.328 um wide
     - 0.5 um to the die's edge, 16.72 um of macro, 6.1 um of channel

The partition starts at (11,987 + 2,408) / 20,814 um2 = 69.2 percent of its own core, and its placement
density target is 0.68. ``flow/scripts/die_size.py`` prints the outline from the two synthesis reports, and
``flow/floorplan.mk`` holds it. The floorplan check fails when a later synthesis moves the flat figure out of
50 to 54 percent or the partition's figure out of 64 to 70 percent, and the outline is then redrawn. The
partition's range was 58 to 64 percent at full width, and moved with the table's fallback.

The first synthesis, at a list of eight paths, gave 188,407 cells against the plan's estimate of 50,000. At the
accepted list of four the partition holds four path memories, so the block has nine SRAMs, and both levels come
to 97,684 cells. The run records synth-1 and list-size give the figures.

Always-on strip
---------------

All ports are on the north edge on M5, in groups over the logic they serve. Each group spreads its pins
evenly over its share of the edge.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Group
     - Share of the edge
     - Order within the group
   * - ingress
     - 0.01 to 0.17
     - ``in_valid``, ``in_first``, ``in_last``, ``in_llr[0]`` to ``[47]``, ``in_ready``
   * - AHB-Lite
     - 0.19 to 0.48
     - control and address, ``ahb_hwdata[15:0]``, ``hclk``, ``hresetn``, ``ahb_hwdata[31:16]``,
       ``ahb_hready``, ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
   * - power
     - 0.49 to 0.51
     - ``rst_n``, ``pwr_req``, ``clk``, ``pwr_good``, ``pwr_ack``
   * - scan
     - 0.53 to 0.68
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
   * - result
     - 0.70 to 0.88
     - ``res_ready``, ``res_valid``, ``res_data``, ``res_last``, ``res_crc_ok``

``clk`` is at the middle of the edge and ``hclk`` at the middle of its group, so that both trees start close
to their loads. The reliability table (``fakeram_256x64``) stands in R0 against the north-east corner, 0.5 um
from both edges, and reaches 14 um below the strip. Its pins, on its west edge, face a 6.1 um channel between
the table and the partition, and the rows of that channel below the strip carry a placement blockage, so that
the strip's logic stays in the strip. The table controller and the partition's table port lie west of the
table. The power controller and the clamps lie under the power group, which keeps ``clk`` in the middle.
After global placement each clamp is moved straight above the partition
pin that it clamps, and the detailed placer takes it to the nearest free site, because the nets from the
partition's outputs to the clamps carry no buffer. The table's first pin is on the M5 tracks in x and the M4
tracks in y.

Partition
---------

The partition's signal pins are all on its north edge on M5, under the strip logic at their other end:
ingress beats at the west end, then descriptors, scan, ``clk`` and ``core_rst`` under the top's ``clk`` pin,
the result and status outputs, and the table port at the east end next to the table's channel. Its supply
pins are its M7 straps.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - SRAMs
     - Orientation
     - Placement
   * - channel memories (two ``fakeram7_128x64``)
     - MY
     - stacked at the north-west corner under the ingress stage, 3 um below the core's top for the port
       buffers and 1.08 um apart, pins facing the matcher to the east
   * - path memories (one ``fakeregfile_128x64`` for each path, four at ``LIST_SIZE`` = 4)
     - MY, R0
     - a row along the south edge in mirrored pairs, each pair's pins facing a shared 10.8 um channel, pairs
       spread evenly over the width
   * - partial-sum and history memories
     - MY, R0
     - the last pair of the row, at the east end beside the result assembly

Every SRAM is placed by a query on its master and instance name, then shifted so that its pins sit on the M5
tracks in x and the M4 tracks in y. Rows within 2 um of a macro are cut, which keeps cells out of that halo.
The path units, the crossbar and the sorter are left to the placer in the middle of the partition, above the
memory row.

Routing layers
--------------

The partition routes signals on M1 to M6 and uses M7 for supply only. The top routes signals on M1 to M7 and
uses M8 and M9 for supply only. Global routing of the partition reduces M2 by 45 percent, M3 by 35, M4 by 25
and the layers above by 15, where the platform reduces all by 25 percent. With the flat reduction the partition
used M2 at 60 percent and M5 and M6 at under 20, and detailed routing started from 51,097 violations. The
reduction is set just ahead of global routing, so that placement still sees the platform's figure.

Partition budgets
=================

The partition's ports are timed against the mean clock arrival at its registers, as the top's ports are. Every
port of the partition faces a register stage of the strip, so its budget is the strip's part of a
register-to-register path, taken at the slow corner with on-chip variation.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Segment in the strip
     - Partition input
     - Partition output
   * - clock to output of the strip's register (LVT, 5 fF)
     - 86 ps
     -
   * - clamp (AND2)
     -
     - 25 ps
   * - wire and one buffer across the strip (up to 40 um)
     - 40 ps
     - 40 ps
   * - setup of the strip's register
     -
     - 30 ps
   * - skew between the strip's port registers and the partition's boundary registers
     - 50 ps
     - 50 ps
   * - total
     - 176 ps
     - 145 ps
   * - budget
     - 250 ps
     - 250 ps

The budget leaves 74 ps on inputs and 105 ps on outputs for a longer route or a weaker driver, and 891 ps
(1,176 - 35 - 250) inside the partition. Minimum delays are 0, so hold at the boundary rests on the 50 ps
skew target, which flat timing checks. Scan ports take 40 percent of the period (470 ps in functional mode,
4,000 ps in shift mode). Inputs are driven by a ``BUFx4`` and outputs load 4 fF, the clamp's input and its wire.

The top's ports keep the budgets of the requirements with a ``BUFx4`` driver and a 10 fF load. ``clk`` and
``hclk`` are asynchronous. Every crossing ends in a synchronizer or in the descriptor queue behind its
Gray-coded pointers, so it is bounded by one ``clk`` period (1,176 ps) without clock latency and has no hold
check. ``rst_n`` has the same bound to the first stage of its synchronizers.

Both levels have a functional and a shift mode. In shift mode both clock ports carry the 10 ns scan clock and
``scan_en`` and ``scan_mode`` are held at 1. The implementation flow reads the functional constraints without
driving cells (``constraints/*.flow.sdc``), so that the partition's timing views carry no driver in their
arcs. The partition's flow constraints leave ``scan_en`` and ``scan_mode`` free, so that shift paths get hold
repair. The top's flow constraints hold ``scan_mode`` at 0 and take ``scan_en`` out of setup, so that paths
from ``scan_en`` are repaired for hold alone. Cells and nets are derated by 5 percent both ways, and the SRAMs,
which have a typical view only, by 10 percent.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 12 18 35 35

   * - Layer
     - Direction
     - Partition (VDD_DEC, VSS)
     - Top (strip: VDD_AON, VSS; over the partition: VDD_DEC, VSS)
   * - M1, M2
     - rails
     - 18 nm on every row
     - 18 nm on every row of the strip
   * - M5
     - vertical
     - 0.216 um, a pair every 2.16 um
     - 0.12 um, a pair every 2.16 um
   * - M6
     - horizontal
     - 0.288 um, a pair every 4.32 um
     - 0.288 um, a pair every 4.32 um
   * - M7
     - vertical
     - 0.544 um every 2.88 um, the partition's supply pins
     - 0.544 um, a pair every 8.64 um, in the strip
   * - M8
     - horizontal
     -
     - 2.0 um, a pair every 8 um
   * - M9
     - vertical
     -
     - 1.6 um, a pair every 8 um

The stock ASAP7 grid ends on M6. M8 and M9 carry nothing but supply, so each net covers a fifth of both
layers. Over the partition they carry VDD_DEC and VSS and land on the partition's M7 pins, and over the strip
VDD_AON and VSS. VSS is one piece of metal: each M9 VSS strap of the partition is carried across the edge to
the strip's strap above it, and each M8 VSS strap across the partition's east edge to the strip grid's strap
beside it, which also lets the table's ground reach the partition's VSS bumps. M8 is at its maximum width of
2.0 um. The table's M4 rails meet the strip's M6 straps only where the two overlap, so a grid of its own puts
0.12 um M5 straps over it every 1.08 um, starting 2 um from its pin edge, and joins them to both. The partition's M5 straps are twice the stock width, because the SRAMs draw their
current through them. Vias between M6 and M7 and between M7 and M8 use a cut pitch of 0.078 um and those
between M8 and M9 one of 0.114 um, which the kit's spacing rules need. The SRAMs' supply rails are M4
shapes 96 nm tall, and the grid generator draws each M4 to M5 via over them with a bottom enclosure of the
same height, which the kit's rule M4.W.3 forbids (no M4 shape whose vertical width is an even multiple of the
minimum). After the grid is built each such via is replaced by a copy whose M4 shape is 94 nm tall.

Bumps
-----

Bumps are on a 50 um pitch with 16 um pads. The strip's row runs 8 um below the north edge with one VDD_AON
bump for each 100 um of its length, evenly spaced, and a VSS bump halfway between each two. Over the partition VDD_DEC and VSS alternate on a grid
centred on the die, its first row 50 um below the strip's. Each pad feeds the grid at the crossings of its
net's M8 and M9 straps under it. ``make ir-floorplan`` writes these feed points for the sign-off
configuration's power sources.

Static drop of the floorplan grid
---------------------------------

Before placement the drop is analysed on the floorplan grid with the SRAMs at the powers of the requirements
(1.4 mW for each two-port, 1.0 mW for each single-port 128x64, 1.2 mW for the table) and the logic at the rest
of 1.6 W/mm2 over each level's area, spread evenly over the tap cells. The partition is fed at its M7 pins and
the top at its bumps, with the partition as one load on its pins. The figures are estimates, since the logic's
power is assumed and the SRAMs' views are typical only.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Net
     - Load
     - Drop
     - Share
   * - ``pdec_core``
     - VDD_DEC
     - 38.6 mW
     - 0.19 %
     - 0.3 %
   * - ``pdec_core``
     - VSS
     - 38.6 mW
     - 0.19 %
     - 0.3 %
   * - ``dory_pdec``
     - VDD_DEC
     - 38.6 mW
     - 0.78 %
     - 2.1 %
   * - ``dory_pdec``
     - VDD_AON
     - 9.6 mW
     - 1.09 %
     - 2.1 %
   * - ``dory_pdec``
     - VSS
     - 48.2 mW
     - 1.77 %
     - 2.1 %

The partition's worst nodes are the SRAMs' pins, which draw five times the average density. With the stock
0.12 um M5 straps its drop was 0.26 percent, so the wider straps leave 0.11 percent of the share free. On this
die the strip's row has two VDD_AON bumps, a quarter of its length from each end, a VSS bump between them, and
the partition four VDD_DEC and four VSS bumps in two rows. The table figures above are from the full-width
partition with the table's two halves in the middle of the strip.

With the table at the strip's east end, 45 um from the nearer VDD_AON bump, the first top (signoff-3) dropped
2.78 percent on VDD_AON and 3.29 percent on VSS at the table, against 2.1. The floorplan estimate of the same
grid gave 2.91 and 3.33 percent. The table's M5 grid took VDD_AON to 1.89 and VSS to 2.59 percent, the VSS bump
in the strip VSS to 2.30, the 2.0 um M8 straps both to 1.63 and 2.01, and the M8 VSS joins at the partition's
east edge VSS to 1.47 percent (floorplan estimates of the trial top, floorplan-4).

Scan
====

Every flop is replaced by its scan twin after the floorplan (SDFH for DFFHQN, same drive and the same
inverting output), with ``scan_en`` on its scan enable. Every clock gate must already have ``scan_en`` on its
test enable. After global placement the flops of each clock are sorted from west to east into as many columns
as that clock has chains, of equal count, and each column is stitched south on its west half and north again
on its east half. The chain's scan output takes over the port from the tie cell of the RTL, through the
port's buffer, and a port that the flow left without one (it buffers no port that a tie cell drives) gets a
``BUFx2`` of its own.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Level
     - Flops
   * - 0 to 13
     - partition
     - all of the partition's, balanced by count
   * - 14
     - top
     - the strip's ``clk`` flops
   * - 15
     - top
     - the strip's ``hclk`` flops

No chain ends on the first stage of a synchronizer (the register ``stage1`` of ``pdec_sync``). In the
partition every chain ends on a flop that ``core_rst`` clears (``SCAN_RESET``), because its scan outputs pass
the clamps, which open while that reset still holds: the flop nearest the chain's end in its order whose
register has a synchronous reset over its enable (``$_SDFF_`` or ``$_SDFFE_`` in the name that the flow keeps
from synthesis) and whose D input is at most six cells from the reset's buffer tree. A dump of signoff-8's
gate-level four-state run found all 3,727 such flops known when the clamps opened; by the name alone, 408
unknown flops would have counted. A column without such a flop takes the nearest one of the columns further
east and hands them its easternmost flop, so that the chains stay balanced: chain 0, the western column of
matcher lanes, ends on ``u_matcher/beat_read`` that way. The kit's scan
flop has an inverting output only, so each flop of a chain inverts the bit that it passes on, and a chain of n
flops delivers a bit inverted n times. The order of each chain is written beside the placed database
(``scan_chains.txt``, first flop first). The flow can also reorder the partition's chains by clock leaf once
the tree is built (``SCAN_REORDER``), which the layout does not use.

Clock tree
==========

The tree builder runs from each clock port with ``BUFx12`` buffers, and its wires are estimated on M5
instead of the platform's average layer. SRAM clock pins leave their nets while the tree is built, so that the
builder does not give them a macro tree of their own, and each joins afterwards the leaf net of the nearest
register behind the same port or clock gate. Once the tree exists the constraints are read again, so that the
port budgets count from the mean arrival at the registers, and setup and hold are repaired. Hold repair may
use the kit's HB delay cells, which the platform's list of barred cells otherwise takes out with the other xp
cells. With ``BUFx2`` alone it placed 10,351 buffers at the partition's tree stage (route-2), mostly on SRAM
inputs, and their legalization moved flops away from their leaf buffers. The top's tree
needs the partition's views from its own tree's database, because before that tree the partition's clock port
carries the load of all its registers.

The tree builder balances the partition's clock pin by the insertion delay of its view, the mean of the rise
and fall ``max_clock_tree_path``, which ``write_timing_model`` sets to the latest register's arrival. That put
the strip's port stages about 60 ps after the partition's port-facing registers (cts-top-2). ``views-pdec_core``
therefore writes beside each view a copy for the top's clock tree alone, ``pdec_core_CORNER_tree.lib``, whose
``max_clock_tree_path`` is the mean rising arrival of the partition's port-facing registers, and only the top's
clock-tree stage reads it (``PARTITION_TREE=_tree``). The copies are build files, not part of the hand-off.

Flow
====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``synth-pdec_core``, ``synth-dory_pdec``
     - synthesized netlists
   * - ``floorplan-pdec_core``, ``floorplan-dory_pdec``
     - outline, pins, SRAMs, scan flops, taps and grid
   * - ``place-pdec_core``, ``place-dory_pdec``
     - scan chains, placement and repair
   * - ``route-pdec_core``
     - the partition routed, with one step after global routing (``grt_clock_split.tcl``): register clock pins
       whose leaf wire the global route takes round a memory, over 50 ps at SS on the global route's
       parasitics, get a buffer of their own beside them, driven from the leaf buffer's input net, and setup
       and hold are repaired again, before the one detailed routing. The tree builder clusters sinks by
       distance and sees no memory; before this step only the ECO's split and its second full detailed routing
       mended such pins (two at 96 ps at TT in route-4)
   * - ``eco-pdec_core``
     - the partition's final database. ``eco_need.tcl`` first extracts the routed base layout and judges what
       it needs: an SRAM clock pin on a register leaf net, a clock pin over 60 ps at SS or negative setup or
       hold slack needs new cells and wires, and so the ECO's repair and detailed routing; otherwise the base
       layout goes to the sizing stage as it is. The ECO gives clock pins over 60 ps of slew on any clock net
       a buffer of their own beside them, driven from the net above their driver; moves signal load pins over
       288 ps (90 percent of the library's 320 ps limit, behind a driver inside it) behind a buffer halfway
       along their wire, since repair_design leaves slew that grows along a wire as it is; repairs slew,
       capacitance, setup and hold against the extracted parasitics (the HB delay cells for hold only); routes
       again the nets it touched and their neighbours'. Access points are computed before global routing
       draws the changed nets, detailed routing runs in a session of its own that starts again from the
       globally routed database after DRT-1231 (at most three times), and the stage fails on a net left
       unrouted or a violation left after the router's last pass. Its detailed routing redraws the whole
       partition (2 h 26 min in signoff-5), which is why it runs only when needed.
       The sizing stage then extracts the routed database in a session of its own, changes the cell of each
       driver of a net over its slew or capacitance limit without new wires (the same footprint in another
       threshold voltage, or a larger cell whose pins keep every via landing, in the free span of its row),
       checks setup and hold, and then balances the routed clock tree without new wires
       (``eco_clock_vt.tcl``): buffers and clock gates above registers that lie outside a window of 34 ps at
       SS take another threshold voltage, one step slower above early registers and one step faster above late
       ones, each kept only if the spread shrinks, no register moves past the latest or ahead of the earliest,
       the worst setup and hold slack do not fall and the cell's worst slew stays within 60 ps. It fails on any
       pin over a limit after a fresh extraction (eco-size-1). When it
       fails on the unrepaired base layout, the ECO with its routing runs after all and sizing follows on its
       database. When it fails on the routed ECO's database, one more round of the ECO repairs that database
       against its own extraction and routes again, and sizing follows once more. The ECO and its routing run
       again when the content of the base layout, of their scripts or of the partition's settings changes; the
       sizing stage, which prefixes the via cells of its GDS, when the content of the routed database or of its
       scripts changes
   * - ``views-pdec_core``
     - the partition's LEF and one Liberty view for each of the slow, typical and fast corners, each written in
       a session of its own with its copy for the top's clock tree, from the database of ``VIEW_STAGE`` (the ECO's final database by default; 4_cts
       before the top's clock tree, which must see the partition's own tree on its clock port)
   * - ``ir-floorplan``
     - static drop of both floorplan grids and the bumps' feed points
   * - ``ci-place``
     - the partition through global placement, with its constraint, macro and supply checks
   * - ``timing-pdec_core``, ``timing-dory_pdec``
     - setup and hold of the placed level, and its failing paths by module
   * - ``check-floorplan``
     - the floorplan and scan targets, by default on the partition at global placement;
       ``CHECK_STAGE=3_place CHECK_LEVELS="pdec_core dory_pdec"`` checks both placed levels

Each stage of both levels keeps a stamp of its inputs' content (settings, constraints, hooks, and for the
top the partition's views) beside its result, and is cleared by ORFS's clean target of that stage when the
stamp differs, so that a change of content reruns it and every later stage in a kept build folder. ORFS
itself reruns a stage by the dates of its own inputs.

A run uses four threads unless ``FLOW_CORES`` gives another count. ``make signoff`` builds the partition with
fourteen, since its flow runs alone on the machine's fifteen cores, and the top with eight, beside the
partition's sign-off; the counts are fixed because the router repeats exactly only at a fixed count. The ECO
runs at the count it is given. After the top's sign-off the project's checks run side by side, each in a
folder of its own.
The RTL is read from ``rtl/files.f``, or from every file under ``rtl/`` but the
SRAM models while that list does not exist, and ``RTL_ROOT`` points the flow at a copy of the checkout.
