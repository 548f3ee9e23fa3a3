=============
Release notes
=============

Release 1.3
===========

Release 1.3 hands over the layout that signoff-12 built with commit 72ac94d, which ``signoff run --release``
passed at both levels (release-4). The RTL, the netlists up to the partition's routed database, the outline,
the pins, the power grid, the bumps and the scan chains are those of release 1.2.

Changes at the ports
--------------------

No port was added, removed or renamed, no budget changed and no port behaves otherwise. The interface
specification and the integration manual now state that ``clk`` must run at least as fast as ``hclk``: with
``clk`` slower than half of ``hclk``, a DESC write completed in the first ``hclk`` cycles after ``hresetn`` rises
can be lost. This holds for release 1.2 as well; at the rated 850 and 400 MHz the margin is more than one
``hclk`` period.

Changes in the layout
---------------------

The partition's sizing stage balances its routed clock tree by threshold voltage, without new wires: two
BUFx12 above the early gated branches became RVT and three above late free leaves SLVT. The top was placed and
routed again against the partition's new views. Sign-off's figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.2 (signoff-11)
     - 1.3 (signoff-12)
     - Target
   * - partition setup at SS
     - +19.6 ps
     - +19.6 ps
     - 0
   * - partition hold at FF
     - +12.6 ps
     - +15.1 ps
     - 0
   * - top setup at SS
     - +20.4 ps
     - +24.9 ps
     - 0
   * - top hold at FF
     - +12.5 ps
     - +12.4 ps
     - 0
   * - partition register spread at SS (flat)
     - 49.0 ps
     - 26.0 ps
     - 40 ps
   * - partition register spread at FF (flat)
     - 36.1 ps
     - 26.3 ps
     - 40 ps
   * - partition latest insertion at SS (flat)
     - 319.4 ps
     - 313.5 ps
     - 300 ps
   * - boundary skew at SS (flat)
     - 26.6 ps
     - 16.4 ps
     - 50 ps
   * - macro power at the workload
     - 62.8 mW
     - 62.8 mW
     -

The hand-off holds the same files as in 1.2, made by ``make handoff`` from signoff-12. The timing models carry
the new clock arrivals inside the macro (partition registers 366.3 to 392.2 ps at SS from the clock pin, against
351.2 to 400.2 ps), and the SDC files signoff-12's reference arrivals (``clk`` at SS 405.8 and 357.0 ps,
``hclk`` 174.7 and 147.5 ps).

Release 1.2
===========

Release 1.2 hands over the layout of commit bc53625, which signoff-11 built from an empty build folder and
signed off at both levels, and which ``signoff run --release`` passed at both levels (release-3). It mends
five faults at the ports of release 1.1 (ports-1). The outline, the pin positions, the power grid, the bumps
and the floorplan are those of release 1.1, and so are the tree and hold settings.

Changes at the ports
--------------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Behaviour
     - Commit
     - Change and reason
   * - ``pwr_good`` loss
     - 1bb59ed
     - A stream whose first beat is taken at edge 1 is counted as started, so its descriptor is removed. In
       1.1 the descriptor stayed queued and every later stream was decoded with the descriptor before its
       own until the next ``rst_n``.
   * - ``hresetn``
     - 1bb59ed, bc53625
     - A DESC write whose data phase meets ``hresetn`` low is not queued. In 1.1 a one-cycle ``hresetn``
       could leave that write queued on the ``clk`` side only, with the same effect as above. ``hresetn``
       must be held low for at least two ``clk`` cycles.
   * - DESC
     - 1bb59ed
     - A DESC write pipelined behind the eighth gets ERROR. In 1.1 it got OKAY and STATUS read 9 entries.
   * - STATUS
     - 1bb59ed
     - entries and full read 0 while STATUS.clk_in_reset is 1. In 1.1 they could read 13 and 1.
   * - ``core_busy``, ``pwr_ack``
     - 1bb59ed
     - A failed UCI no longer waits for a table load, so ``core_busy`` falls once its failed beat has left
       and a power-down goes on. In 1.1 both waited for the next completed load while table_valid was 0.
   * - ``scan_in[14]``, ``scan_out[14]``
     - bc53625
     - Chain 14 holds 494 flops instead of 493, so it delivers its input as shifted in, no longer inverted.

No port was added, removed or renamed, and no budget changed.

Changes in the netlists and the layout
--------------------------------------

The top gained the flop that holds the queue's copy of ``hresetn`` one more cycle, and 4,722 cells after
synthesis against 4,677. The partition's mask generator leaves its wait for the table on a failed UCI:
95,587 cells after synthesis against 95,444. Both levels were placed and routed again. Sign-off's figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.1 (signoff-10)
     - 1.2 (signoff-11)
     - Target
   * - partition setup at SS
     - +12.6 ps
     - +19.6 ps
     - 0
   * - partition hold at FF
     - +9.3 ps
     - +12.6 ps
     - 0
   * - top setup at SS
     - +31.9 ps
     - +20.4 ps
     - 0
   * - top hold at FF
     - +13.1 ps
     - +12.5 ps
     - 0
   * - partition cells after routing
     - 98,915
     - 99,201
     -
   * - partition power at the workload
     - 58.0 mW
     - 57.9 mW
     -
   * - macro power at the workload
     - 62.9 mW
     - 62.8 mW
     -
   * - partition register spread at SS (flat)
     - 40.8 ps
     - 49.0 ps
     - 40 ps
   * - partition latest insertion at SS (flat)
     - 323.2 ps
     - 319.4 ps
     - 300 ps
   * - boundary skew at SS (flat)
     - 26.7 ps
     - 26.6 ps
     - 50 ps

The hand-off holds the same files as in 1.1, made by ``make handoff`` from signoff-11, and its SDC files carry
signoff-11's reference arrivals (``clk`` at SS 408.3 and 358.9 ps, ``hclk`` 173.2 and 146.1 ps).

Release 1.1
===========

Release 1.1 hands over the layout of commit 61471c3, which signoff-10 built from an empty build folder and
signed off at both levels, and which ``signoff run --release`` passed at both levels (release-2). Release 1.1
is commit a257937, tagged ``v1.1``, which adds release-2's record. Release 1.0
(commit 66c5597) handed over signoff-6's layout of commit 0b51a64.

The outline (212.598 x 141.75 um), the pin positions, the power grid, the bumps and the floorplan of both
levels are those of release 1.0: the scripts that place them did not change between 0b51a64 and 61471c3.
The two abstracts were not compared file against file.

Changes at the ports
--------------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Port
     - Commit
     - Change and reason
   * - ``scan_out[13:0]``
     - 45b231c
     - Read 0 whenever ``scan_mode`` is 0. Each passes an AND with ``scan_mode`` after its clamp. In release
       1.0 these outputs followed the last flop of each partition chain whenever the clamps were open, so
       they toggled in functional mode and ``scan_out[2]`` was unknown after wake (the four-state run on
       signoff-6's netlists). The SoC's test integration must drive ``scan_mode`` to 1 before it reads
       chains 0 to 13. Chains 14 and 15 are unchanged.

No port was added, removed or renamed, and no budget changed.

Changes in the netlists
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Level
     - Commit
     - Change and reason
   * - top
     - 45b231c
     - Fourteen AND gates after the clamps on ``scan_out[13:0]``, as above. 4,677 cells after synthesis
       against 4,647 in 1.0.
   * - top
     - 4630c42, cbd5f3c
     - The output buffers of ``scan_out[13:0]`` are placed by the project's port script, because the flow's
       ``buffer_ports`` skips outputs that are constant under its case analysis, as these are since the AND
       gates. The script stops if any output port is still driven by logic.
   * - partition
     - eb20459, f74350e
     - Every one of the 14 chains ends on a flop that ``core_rst`` clears, so the partition's scan outputs
       are known when the clamps open. The chains keep 652 flops each, and the order within them changed.
   * - partition
     - ee30ccc
     - Clock pins that the global route takes round an SRAM get a buffer of their own before detailed
       routing.
   * - partition
     - f7b1922
     - The ECO gives every clock pin over 60 ps a buffer beside it on any clock net, where 1.0 split leaf
       nets only, and keeps the HB delay cells out of slew and setup repair.
   * - partition
     - 61471c3
     - The ECO moves signal load pins over 288 ps behind a buffer halfway along their wire, where the
       driver's own pin is within the limit.

The RTL of the partition is unchanged, and so are its synthesized cell count (95,444), its SRAMs and its
clock gates.

Changes in the layout
---------------------

Both levels were placed and routed again from the changed netlists. Sign-off's figures of the two layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.0 (signoff-6)
     - 1.1 (signoff-10)
     - Target
   * - partition setup at SS
     - +28.1 ps
     - +12.6 ps
     - 0
   * - partition hold at FF
     - +13.9 ps
     - +9.3 ps
     - 0
   * - top setup at SS
     - +36.2 ps
     - +31.9 ps
     - 0
   * - top hold at FF
     - +17.6 ps
     - +13.1 ps
     - 0
   * - partition cell area
     - 12,597.5 um2
     - 12,622.0 um2
     -
   * - partition power at the workload
     - 58.0 mW
     - 58.0 mW
     -
   * - macro power at the workload
     - 62.9 mW
     - 62.9 mW
     -
   * - partition register spread at SS (flat)
     - 45.3 ps
     - 40.8 ps
     - 40 ps
   * - partition latest insertion at SS (flat)
     - 327.7 ps
     - 323.2 ps
     - 300 ps
   * - boundary skew at SS (flat)
     - 21.1 ps
     - 26.7 ps
     - 50 ps

Power and drop rest on the SRAMs' typical-only views and the specification's SRAM powers, so they are
estimates.

Changes in the hand-off
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Files
     - Change
   * - ``dory_pdec_func_slow.sdc`` and five more
     - Replace ``dory_pdec.func.sdc`` and ``dory_pdec.shift.sdc``, which sourced the sign-off tool's helper for
       the mean clock arrival. There is one file for each mode and corner. Each gives its port delays as
       numbers from the clock edge at the clock port, and its comments name the run and the register
       whose arrival they include. Each was read by OpenSTA alone and gave flat timing's worst slacks.
   * - ``dory_pdec_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - VDD_AON, VDD_DEC and VSS are ``pg_pin`` groups with a ``voltage_map`` (0.63, 0.70 and 0.77 V), and
       every signal pin has ``related_power_pin : VDD_AON`` and ``related_ground_pin : VSS``. In 1.0 the
       supplies were plain inputs.
   * - ``reports/liberty.log``, ``abstract_gds.log``, ``sdc.log``
     - New read-backs: the Liberty supply pins, the abstract's pins and outline against the GDS, and each SDC
       alone.
   * - ``manifest.tsv``
     - The commit column names the run's commit for files taken from the run, and the hand-off's commit for
       files that the hand-off writes.
   * - ``reports/report.txt``
     - The four-state run on the routed netlists now passes. In 1.0 it listed ``scan_out[2]`` unknown after
       wake.

Release 1.0
===========

Release 1.0 is commit 66c5597 (release-1), the hand-off of signoff-6's layout of commit 0b51a64.
