================
Chip integration
================

dory-pdec is delivered to the SoC as the hard macro ``dory_pdec``, 212.598 x 141.75 um in ASAP7. It holds
the switched partition ``pdec_core`` (the decoder and its eight SRAMs on VDD_DEC) and an always-on strip along
its north edge (host port, descriptor queue, reliability table, port stages, power controller and clamps on
VDD_AON). Both rails are 0.7 V and share VSS. All 223 signal pins are on the north edge, and the supplies are
reached through the macro's own bumps on its M9 straps.

Figures in this manual come from signoff-12, the run of release 1.3: one ``make signoff`` of commit 72ac94d on
signoff-11's partition (commit bc53625, built from an empty build folder) up to its routed database, SIGNOFF PASS
at both levels, and under the release bars in release-4. A figure of
another run names it. Pin positions, straps and bumps were read from the floorplan databases of signoff-6,
whose floorplan, pin and grid scripts are those of 1.3. The scan chains' lengths were confirmed by the scan
shift on signoff-12's netlists. Figures of the earlier 214.65 x 143.1 um layout are named by its run,
signoff-3. Changes since release 1.0 are listed in the release notes.


Hand-off
========

``make handoff RUN=NAME`` writes the hand-off into ``build/handoff`` after both levels' sign-off runs and the
project's own checks. GDS and views come from the flow, netlists and parasitics from the sign-off run of
each level. The target reads everything back and fails on a file that does not pass:

- the abstract and every Liberty view into OpenROAD: every pin, its direction, the supplies on M9 and as
  ``pg_pin`` groups;
- the Liberty views' ``voltage_map``, ``pg_pin`` groups and the related supply pins of every signal pin;
- every pin shape and the outline of the abstract against the GDS: each shape lies on metal of its layer
  that carries the pin's name, either on the shape itself or through the vias between M5 and M9;
- each SDC alone in OpenSTA, with the hand-off's netlists and SPEF and the kit's Liberty: the worst setup
  and hold slacks must equal flat timing's, and every port's worst slacks those with the sign-off
  constraints, within 0.5 ps.

Each of these read-backs is also run on a damaged copy (a signal pin without its related power pin, a pin
moved by one M5 track, an SDC that sources a missing helper) and must fail on it. ``manifest.tsv`` lists
every file with its content, the run, the commit that built it and its SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``dory_pdec.gds``
     - layout of the macro with the partition merged in. The SRAM cells (``fakeram_256x64``,
       ``fakeram7_128x64``, ``fakeregfile_128x64``) are empty, because the kit has no layout for them.
   * - ``dory_pdec.lef``
     - abstract, pins as below, an obstruction over the whole outline on M1 to M9
   * - ``dory_pdec_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at SS, TT and FF, each written in a session with that corner alone. VDD_AON, VDD_DEC
       and VSS are ``pg_pin`` groups, and every signal pin is related to VDD_AON and VSS.
   * - ``dory_pdec.v``, ``pdec_core.v``
     - netlists of both levels. The top instantiates the partition as ``u_core``.
   * - ``dory_pdec_slow.spef`` and so on, ``pdec_core_slow.spef`` and so on
     - parasitics of both levels at SS, TT and FF. The partition's are read under the instance ``u_core``.
   * - ``dory_pdec_func_slow.sdc`` and so on, ``dory_pdec_shift_slow.sdc`` and so on
     - constraints of the functional and the scan shift mode at SS, TT and FF, each readable alone
   * - ``dory_pdec.upf``
     - power intent (IEEE 1801-2013)
   * - ``reports/``
     - drop maps of each rail and level, the worst node of each, the clamp check (each partition output, its
       clamp instance and the enable's always-on flop), the power-down run with the partition unknown on the
       RTL (``fourstate.log``) and on the routed netlists (``report.txt``), and the read-backs


Abstract and pins
=================

Every signal pin is a 0.024 x 0.084 um M5 rectangle on the north edge (y = 141.666 to 141.75), centred on an
M5 track. Each group of ports spreads evenly over its share of the edge in the order below. The closest pins
are 0.624 um apart. The west, south and east edges carry no signal pin.

.. list-table:: Signal pins on the north edge, from west to east
   :header-rows: 1
   :widths: 14 18 8 20 40

   * - Group
     - Share of the edge
     - Pins
     - Pin centres (um)
     - Order
   * - ingress
     - 0.01 to 0.17
     - 52
     - 2.460 to 35.820
     - ``in_valid``, ``in_first``, ``in_last``, ``in_llr[0]`` to ``[47]``, ``in_ready``
   * - AHB-Lite
     - 0.19 to 0.48
     - 96
     - 40.716 to 101.724
     - control and address, ``ahb_hwdata[15:0]``, ``hclk`` (68.316), ``hresetn``, ``ahb_hwdata[31:16]``,
       ``ahb_hready``, ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
   * - power
     - 0.49 to 0.51
     - 5
     - 104.604 to 108.012
     - ``rst_n``, ``pwr_req``, ``clk`` (106.284), ``pwr_good``, ``pwr_ack``
   * - scan
     - 0.53 to 0.68
     - 34
     - 113.148 to 144.108
     - ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``
   * - result
     - 0.70 to 0.88
     - 36
     - 149.340 to 186.540
     - ``res_ready``, ``res_valid``, ``res_data[0]`` to ``[31]``, ``res_last``, ``res_crc_ok``

The supply pins are the macro's M9 straps, 1.6 um wide and vertical. VDD_AON or VDD_DEC straps are centred
at x = 2 + 8k um and VSS straps at x = 6 + 8k um. Every M9 strap of the three nets is a pin, and no supply
pin lies on another layer. The table below gives the straps of the floorplan database.

.. list-table:: Supply pins on M9
   :header-rows: 1
   :widths: 14 30 26 30

   * - Net
     - Strap centres, x (um)
     - Extent, y (um)
     - Region
   * - VDD_DEC
     - 2 to 186, 24 straps
     - 0 to 107
     - over the partition
   * - VSS
     - 6 to 182, 23 straps
     - 0 to 114.4
     - over the partition, joined to the strip's
   * - VDD_AON
     - 2 to 186, 24 straps
     - 114.4 to 141.759
     - strip
   * - VSS
     - 6 to 190, 24 straps
     - 114.4 to 141.759
     - strip
   * - VDD_AON
     - 194, 202, 210
     - -0.009 to 141.759
     - east end, over the table and its channel
   * - VSS
     - 198, 206
     - -0.009 to 141.759
     - east end

M8 carries horizontal supply straps (2.0 um, a pair every 8 um) under the M9 pins, and M1 to M7 carry the
grids of both levels. write_timing_model writes the supplies as plain inputs, so the hand-off's script
``flow/scripts/liberty_supplies.py`` turns them into ``pg_pin`` groups with a ``voltage_map`` at the corner's
voltage (0.63, 0.70 and 0.77 V) and relates every signal pin to VDD_AON and VSS.


Supplies and bumps
==================

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 40

   * - Rail
     - Voltage
     - Serves
     - Switching
   * - VDD_AON
     - 0.7 V
     - strip logic, clamps, reliability table
     - always on while the macro is used
   * - VDD_DEC
     - 0.7 V
     - partition ``u_core``
     - switched off chip by the SoC's power manager. The macro contains no power switch.
   * - VSS
     - 0 V
     - both, one piece of metal
     -

The macro is fed through its own bumps on a 50 um pitch with 16 um square pads. The strip's row runs 8 um
below the north edge with one VDD_AON bump for each 100 um of width, evenly spaced, and a VSS bump halfway
between each two. Over the partition VDD_DEC and VSS alternate in rows 50 um apart, on columns 50 um apart
centred on the die. Each pad feeds the grid at the crossings of its net's M8 and M9 straps under it. The
coordinates below, from the die's south-west corner, are those that ``make ir-floorplan`` wrote for the
floorplan of the build under way.

.. list-table:: Bump pad centres
   :header-rows: 1
   :widths: 22 18 60

   * - Row, y (um)
     - Net
     - x (um)
   * - 133.75 (strip)
     - VDD_AON
     - 53.150, 159.449
   * - 133.75 (strip)
     - VSS
     - 106.299
   * - 83.75
     - VSS
     - 31.299, 131.299
   * - 83.75
     - VDD_DEC
     - 81.299, 181.299
   * - 33.75
     - VDD_DEC
     - 31.299, 131.299
   * - 33.75
     - VSS
     - 81.299, 181.299

The strip's bumps do not lie on the partition's 50 um columns, so the SoC's bump map must take the macro's
plan as it stands.

The static drop is budgeted at 3% of each rail at 1.25 times the peak load of the sign-off workload, from the
pads to the cells of both levels, 2.1% for the top and 0.3% for the partition. Resistance outside the pads
(package, bump and the SoC's redistribution) is not included, and the drop was judged with these pads as the
only feed. Sign-off's power at its workload is 57.9 mW for the partition and 62.8 mW for the whole macro
(the SRAMs' figures are the specification's, so these are estimates). The drops summed over both levels at
1.25 times peak are 2.11% (VDD_DEC, 14.80 mV), 2.25% (VSS, 15.73 mV) and 1.85% (VDD_AON, 12.92 mV), against
3%. The maps of each rail and the worst nodes are in the hand-off.


Power-down and wake
===================

The power manager drives ``pwr_req`` and ``pwr_good`` from ``clk`` (each is sampled by a plain flop) and
reads ``pwr_ack``. Edge 0 below is the rising edge of ``clk`` at which the port flops first capture the new
value. The clamps and ``core_rst`` are inside the macro and are listed for reference. ``clk`` must run
throughout.

.. list-table:: Wake, with ``pwr_req`` = 1 and ``pwr_good`` = 1 captured at edge 0
   :header-rows: 1
   :widths: 14 16 16 14 40

   * - Edge
     - Clamps
     - ``core_rst``
     - ``pwr_ack``
     - Note
   * - 0
     - closed
     - asserted
     - 0
     -
   * - 1 to 16
     - closed
     - asserted
     - 0
     - 16 cycles of partition reset with the clock running and the rail good
   * - 17
     - open
     - asserted
     - 0
     - every partition output is known, because each comes from a flop that ``core_rst`` resets
   * - 18
     - open
     - released
     - 1
     - ``in_ready`` may rise at this edge

Wake therefore takes 18 ``clk`` cycles (21.2 ns at 850 MHz) from the capture of ``pwr_good``. VDD_DEC must be
in regulation before ``pwr_good`` is driven high. If either input is captured low before edge 18, the
partition stays clamped and in reset, and the sequence restarts from edge 0 when both are high again.

Power-down starts when ``pwr_req`` = 0 is captured at edge 0 while ``pwr_ack`` is 1. From edge 1 no new
stream starts, and descriptors not yet claimed stay in the always-on queue. Every stream that has started is
taken in full and its UCIs are decoded and delivered into the result port stage. At the first edge D at which
the partition has been idle for two cycles the clamps close, and at edge D+1 ``core_rst`` is asserted and
``pwr_ack`` falls. VDD_DEC may be removed only after ``pwr_ack`` is seen at 0. D has no fixed bound, because
the drain waits for the ingress source to finish every started stream, for the result port to accept the
results and, when a started UCI's mask is not yet built while table_valid is 0 (after ``hresetn`` or during a
load), for the next completed load. A ``pwr_req`` that returns to 1 before edge D cancels the power-down.

``pwr_good`` = 0 captured while the partition is on or waking closes the clamps, asserts ``core_rst`` and
drops ``pwr_ack`` together at edge 1. UCIs inside the partition are lost with their descriptors, and a result
message that had begun is completed by one beat with ``res_data`` = 0, ``res_last`` = 1 and ``res_crc_ok`` =
0. This is the path for a rail that fails, and for a power manager that cannot wait for D.

While the partition is off its outputs are held at 0, so ``in_ready`` is 0, no result beat is offered from the
partition and STATUS.core_busy reads 0. ``pwr_req``, ``pwr_good`` and ``pwr_ack`` have a 470 ps budget
against ``clk``.


Resets
======

``rst_n`` is asynchronous and passes a two-flop synchronizer. It must be held low for at least two ``clk``
cycles. ``hresetn`` is a synchronous reset of the ``hclk`` domain with the AHB-Lite budget. It must be held
low for at least two ``clk`` cycles (one ``hclk`` cycle at the rated clocks). Each side completes its reset
through the other, so both clocks must run while either reset is applied. At power-on both resets are
asserted together. After ``rst_n`` rises, STATUS.clk_in_reset clears 6 to 8 ``hclk`` cycles later, and the
wake sequence follows if ``pwr_req`` and ``pwr_good`` are high.

.. list-table:: Effect of each reset applied alone
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``rst_n``
     - ``hresetn``
   * - queued descriptors
     - all discarded
     - discarded, except those claimed by streams that had started
   * - UCIs inside the partition
     - lost, no result
     - decoded and delivered
   * - result port stage
     - emptied, ``res_valid`` falls
     - unaffected
   * - ingress stream
     - abandoned, the port discards beats until one carries ``in_first``
     - unaffected
   * - partition
     - clamped, held in ``core_rst``, ``pwr_ack`` = 0
     - unaffected
   * - table contents
     - kept
     - kept
   * - table_valid, load_active
     - cleared, so the table must be loaded again
     - cleared, so the table must be loaded again
   * - DEC_CYCLES, REJECTS
     - kept
     - cleared
   * - TABLE or TBL_CTRL transfer in wait states
     - ends with ERROR, and a TABLE write may or may not be stored
     - abandoned, and carried out later on the ``clk`` side

The partition's own reset ``core_rst`` is a power controller flop. It is asserted whenever the ``clk``
domain is in reset, the rail is off or the partition is waking, and it is not a port.


Clocks and port budgets
=======================

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.176 ns (850 MHz)
     - decoder, port stages, table, power controller
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - AHB-Lite slave and register file, asynchronous to ``clk``
   * - scan clock
     - 10 ns (100 MHz)
     - on both clock pins in shift mode

Setup uncertainty is 35 ps and hold uncertainty 8 ps. Every crossing between ``clk`` and ``hclk`` is
synchronized inside the macro, so the SoC needs no phase relation between the two clocks, but ``clk`` must
run at least as fast as ``hclk``.

A budget is the delay outside the macro that the macro allows, counted from the mean arrival of the port's
clock at the macro's own registers. An input budget is the latest arrival of the input after that edge, an
output budget the time the SoC's receiving register needs before the next edge. Minimum delays are 0 at every
port. An input must therefore not change before that clock edge, and a register outside that takes an output
may need no hold time after it. Inputs are timed with a
``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF load.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 44 12 22 22

   * - Ports
     - Clock
     - Input budget
     - Output budget
   * - ``in_valid``, ``in_llr``, ``in_first``, ``in_last``, ``in_ready``
     - clk
     - 765 ps
     - 765 ps
   * - ``res_ready``, ``res_valid``, ``res_data``, ``res_last``, ``res_crc_ok``
     - clk
     - 530 ps
     - 530 ps
   * - ``pwr_req``, ``pwr_good``, ``pwr_ack``
     - clk
     - 470 ps
     - 470 ps
   * - ``hresetn`` and every ``ahb_*`` port
     - hclk
     - 1,250 ps
     - 1,250 ps
   * - ``scan_en``, ``scan_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - clk
     - 470 ps
     - 470 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - hclk
     - 1,000 ps
     - 1,000 ps
   * - ``rst_n``
     - none
     - 1,176 ps to the synchronizers' first stages
     -

In shift mode every port has a 4,000 ps budget against the 10 ns clock of its domain, and ``scan_mode`` and
``scan_en`` are held at 1. ``scan_mode`` must be 0 in functional operation.

The timing models include the clock insertion inside the macro. From the macro's clock pins at SS (flat
timing): the strip's ``clk`` registers at 368.4 to 394.2 ps (mean 381.4 ps), the partition's registers at
366.3 to 392.2 ps (mean 380.4 ps), and the ``hclk`` registers at 154.3 to 166.9 ps (mean 161.1 ps); at FF
215.7 to 236.7, 214.0 to 240.2 and 87.9 to 95.9 ps. The strip's port stages and the partition's boundary
registers stand at most 16.4 ps apart at SS and 13.0 ps at FF.

The project's SDC counts each budget from the register nearest the mean arrival of the strip's registers, by
a helper of the sign-off tool. The hand-off's SDC files give the same delays as numbers from the edge at the
clock port: each adds that register's arrival at its corner, the late one to a maximum and the early one to
a minimum delay (``clk`` at SS: 405.8 and 357.0 ps; ``hclk`` at SS: 174.7 and 147.5 ps). Where the SoC's
registers see the clock later than the macro's clock port by L, L must be added to every input delay and
subtracted from every output delay of that clock.


Scan
====

The macro has 16 chains, each of one clock and one rail. Every scan flop is the kit's SDFH, whose only output
is inverting, so a chain of n flops delivers its input inverted when n is odd. Clamps and buffers on the path
do not invert. The partition's flops are split over chains 0 to 13 by count. The counts below were confirmed by
the scan shift through all 16 chains on signoff-12's sign-off netlists.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 22 36

   * - Chain
     - Level
     - Shift clock
     - Flops
     - Output
   * - 0 to 13
     - partition
     - ``clk``
     - 652 each
     - as shifted in
   * - 14
     - top
     - ``clk``
     - 494
     - as shifted in
   * - 15
     - top
     - ``hclk``
     - 346
     - as shifted in

In shift mode both clock pins carry the 100 MHz scan clock with ``scan_en`` and ``scan_mode`` at 1. ``scan_en``
opens every clock gate, and ``scan_mode`` holds the clamps transparent, so chains 0 to 13 reach
``scan_out[13:0]`` through them and through an AND with ``scan_mode`` after each clamp, which holds those
outputs at 0 in functional mode. VDD_DEC must be on to shift chains 0 to 13. The project's scan check shifts
the chains without delays and without a capture cycle, so capture and ATPG patterns are the SoC's. Every
partition chain ends on a flop that ``core_rst`` clears.


Power intent
============

``dory_pdec.upf`` names objects of the top's netlist, in which the RTL's hierarchy
``u_clamps/g_and[i]/u_clamp`` is flattened to the instance ``u_clamps.g_and[i].u_clamp``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - UPF object
     - Netlist and abstract
   * - supply ports VDD_AON, VDD_DEC, VSS
     - the abstract's M9 pins of the same names
   * - PD_AON (elements ``.``), supply set SS_AON
     - every instance of ``dory_pdec`` but ``u_core``, the table ``fakeram_256x64`` included
   * - PD_DEC (elements ``u_core``), supply set SS_DEC
     - the instance ``u_core`` of ``pdec_core``, its SRAMs included
   * - iso_dec_out, clamp value 0, location parent
     - 77 cells ``u_clamps.g_and[0].u_clamp`` to ``[76]``, each ``AND2x2_ASAP7_75t_R`` on VDD_AON, one on
       every output of ``u_core`` (``scan_out[13:0]`` included)
   * - isolation signal ``u_clamps.pass``, active low
     - the clamps' B input, low while the power controller clamps, held high by ``scan_mode``
   * - iso_dec_in, no isolation
     - inputs of ``u_core``, all driven from VDD_AON
   * - ls_dec, no shift
     - no level shifter, both rails 0.7 V
   * - power states ON and OFF of SS_DEC, RUN and DEC_OFF of PD_AON
     - VDD_DEC on or off with VDD_AON on
   * - no retention, no switch
     - the partition restarts from ``core_rst``, and VDD_DEC is switched off chip


Placing four instances
======================

The abstract obstructs M1 to M9 over the whole outline, so the SoC routes nothing across a macro and
reaches its signal pins from the north on M5. When four macros share a die, each needs a routing channel
along its north edge wide enough for its 223 nets, and no macro may stand with another's north edge
against it. The rows of the SoC should stop 2 um from each macro, the halo that the macro keeps around its
own SRAMs. The full-height M9 straps at the east end reach 9 nm beyond the south and north edges, and the
obstruction runs from 9 nm below the south edge to 23 nm above the north edge, so an instance must not abut
another's north or south edge.

Each instance needs its eleven pads at the positions above, on its own M9 straps, and its drop was judged
with those pads alone. Each instance has its own ``pwr_req``, ``pwr_good`` and ``pwr_ack``. If the instances
share one VDD_DEC, the power manager may remove it only while all four ``pwr_ack`` are 0, and every
``pwr_good`` follows that one rail. The macro was built
and signed off in R0 only. A mirrored instance (MY) reverses the order of its pins and its bumps, and the
timing views are unchanged.

The SoC must balance its ``clk`` and ``hclk`` trees to each instance's clock pins with the insertion inside
the macro, which the timing models include, so that the port budgets above hold at every instance.


Open items and checks not run
=============================

Both levels end SIGNOFF PASS in signoff-12 (commit 72ac94d, on signoff-11's partition of commit bc53625 up to
its routed database) and under the release bars on the same databases (release-4). The items below are open or outside every check
that was run.

- Flat timing meets setup and hold in both modes, the strip's port stages stand within 16.4 ps of the
  partition's boundary registers at SS and 13.0 ps at FF (target 50), and the partition's registers spread over
  26.0 ps at SS and 26.3 ps at FF (target 40). The partition's insertion target is missed at SS: its registers
  arrive 287.5 to 313.5 ps after its clock pin against 300 (mean 301.7 ps). The item is listed as pending.
- The thinnest margin is hold at FF: +15.1 ps at the partition's sign-off, +12.4 ps at the top's and flat.
- The partition holds 7,257 hold buffers, 5,889 of them on scan inputs only, which toggle with the data in
  functional mode and count in its power.
- Sign-off's DRC judged a draw of 46 of the partition's 228 windows and 66 of the top's 330.
- Power and drop rest on the SRAMs' typical-only views and the specification's SRAM powers, so they are
  estimates. Current density and electromigration were not judged.
- No tool on this machine reads the whole UPF. Only the names in it, one clamp on every partition output and
  the four-state run (partition unknown for 2,000 cycles) were checked. Power-aware simulation, leakage with
  VDD_DEC off and current from the always-on drivers into the unpowered partition's inputs were not analysed.
  The Liberty views' related supply pins were not judged by any power-aware tool.
- The SRAMs are the kit's abstract models with no layout, so the GDS holds empty cells for them and no
  check has seen their contents.
- The timing views carry the flow's own extraction at each corner, not sign-off's. The hand-off's SDC files
  and SPEF are sign-off's.
- The SDC files' delays include the clock arrival of this layout's reference registers. They must be made
  again with any new layout, which ``make handoff`` does. The TT files were compared with a session that
  reads the sign-off constraints as flat timing does, since flat timing runs at SS and FF only.
- 95 of the abstract's 346 pin shapes are supply straps that the GDS labels only through the vias to M5,
  because the view script makes them pins after the GDS is written. The check accepts a label anywhere on
  the strap's net between M5 and M9 for them.
- Scan shift was simulated without delays and without capture, and shift hold rests on timing in the shift
  mode. No ATPG was run.
- ASAP7 has no antenna rules, so antennas were not checked.
