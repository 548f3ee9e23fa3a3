eco-size-1: drivers sized on the routed ECO database, without new wires
=======================================================================

Why
---

signoff-5's partition failed on the electrical class alone: 14 signal pins on two nets over the 0.32 ns slew
limit, up to 0.3528 ns. The ECO stage had repaired slew against the base route's parasitics, and its detailed
routing then drew the nets anew (signoff-5), so the final wires of these two nets were longer than the ones it
had repaired against. Another ECO with routing would draw them anew again, and cost a full detailed route
(2 h 26 min in signoff-5). The repair therefore has to be made against the final wires and keep them.

The nets, read with OpenSTA on signoff-5's database and sign-off's own SS parasitics:

.. code-block:: text

   u_decoder/net15946           driver u_decoder/load_slew15947 HB1xp67_ASAP7_75t_SL
                                wire 17.55 fF, pins 2.52 fF, 6 loads, worst 0.3528 ns at u_copy_mux/_12463_/B
   u_decoder/g_path[2].u_path/net15723
                                driver u_decoder/g_path[2].u_path/wire15724 BUFx6f_ASAP7_75t_R
                                wire 33.40 fF, pins 3.31 fF, 7 loads, worst 0.3241 ns at _14487_/B2

The flow's own extraction of the same database (its final report's SPEF) gave the same 14 pins with the same
slews to the hundredth of a picosecond, so a check inside the flow sees what sign-off will see.

The stage
---------

``flow/scripts/eco_size.tcl`` runs after the ECO's detailed routing (which now writes ``6_1_routed``) and
writes the variant's ``6_1_fill``. It extracts the routed database, reads every pin over a slew or capacitance
limit from ``report_check_types`` (a line it does not understand stops it), and for each driver tries, in this
order:

- the same cell in another threshold voltage, with the same footprint and the same M1 shapes, so that every
  wire stays as it is;
- a larger cell of the same function (from the resizer's equivalence table), in the free span of its row with
  fillers taken out, at a position where each via that lands on the old cell overlaps a shape of the same
  terminal of the new cell and stands the M1 spacing (0.018 um) from every other shape of it.

A candidate is taken when the worst slew on every net of the cell is 3 percent under the limit, no pin of
those nets is over any limit, and the worst setup and hold slack stay at or above the lower of their value
before and 10 ps. A driver with no such candidate stops the stage, and so does any pin over a limit after a
fresh extraction at the end. Fillers are then placed again, and placement legality and the route check (every
signal net routed) run before the database is written. The stage runs again when the content of the routed
database or of its scripts changes (a stamp of their hashes), not their dates.

Trial on signoff-5's database
-----------------------------

The stage on a copy of signoff-5's routed ECO database, eight threads, 5 min 41 s:

.. code-block:: text

   eco size: 14 pins over a limit, worst setup slack 27.87, worst hold slack 15.61
   eco size: u_decoder/load_slew15947 HB1xp67_ASAP7_75t_SL -> HB1xp67_ASAP7_75t_R: worst slew 495.3 (target 310.4), setup 27.9, hold 15.6, rejected
   eco size: u_decoder/load_slew15947 HB1xp67_ASAP7_75t_SL -> HB1xp67_ASAP7_75t_L: worst slew 405.8 (target 310.4), setup 27.9, hold 15.6, rejected
   eco size: u_decoder/load_slew15947: HB2xp67_ASAP7_75t_R fits no position that keeps its wires
   eco size: u_decoder/load_slew15947 HB1xp67_ASAP7_75t_SL -> BUFx2_ASAP7_75t_R: worst slew 192.8 (target 310.4), setup 27.9, hold 15.6
   eco size: u_decoder/g_path\[2\].u_path/wire15724 BUFx6f_ASAP7_75t_R -> BUFx6f_ASAP7_75t_L: worst slew 313.3 (target 310.4), setup 27.9, hold 15.6, rejected
   eco size: u_decoder/g_path\[2\].u_path/wire15724 BUFx6f_ASAP7_75t_R -> BUFx6f_ASAP7_75t_SL: worst slew 306.7 (target 310.4), setup 27.9, hold 15.6
   eco size: 2 cells changed; 0 pins over a limit; worst setup slack 27.87, worst hold slack 15.61
   [INFO DPL-0001] Placed 82852 filler instances.
   route check: every signal net with two or more pins is routed

(slack and slew in ps, from the flow's session with both corners loaded; the figures of the first and last
line are printed there with more digits.)

The first driver is a hold-delay cell already in the fastest threshold voltage; a BUFx2 at the same origin,
one site wider into the decap beside it, keeps both landings: the input via sits on the same input shapes, and
the output via, on the old cell's output bar, now overlaps the lower bar of BUFx2's output. Its worst slew falls
from 352.8 to 192.8 ps. The second driver keeps its cell and footprint in the fastest threshold voltage (324.1
to 306.7 ps); larger buffers have their output elsewhere and were refused. The worst setup and hold slack did
not move.

The stage's checks seen to fail
-------------------------------

- With a margin of 5 percent (target 304.0 ps) the second driver had no candidate, and the stage stopped:
  ``eco size: no cell for u_decoder/g_path\[2\].u_path/wire15724 (BUFx6f_ASAP7_75t_R) meets the slew target
  304.0 without new wires``. The margin of 3 percent was set after this; the flow's extraction equals sign-off's
  on this database, so the margin covers rounding only.
- The final check, run alone on the database before sizing, stopped with ``eco size: pins still over a limit:
  u_decoder/u_copy_mux/_12463_/B ...`` (14 pins) and a non-zero exit.

The extractor drops the wires' patches
--------------------------------------

The first version of the stage extracted the parasitics in the session that sized the drivers and wrote the
database. In signoff-6's first try, its final DEF then held no wire patch at all (``grep -c "RECT ("``: 0,
against 182,065 in the base variant's DEF), and its routing was written as ordered paths: OpenRCX orders every
wire of the block in memory before extracting, and the patches did not survive. The run was stopped before
sign-off started. The stage now runs in three sessions: ``eco_size_extract.tcl`` extracts the routed database
into a SPEF file and writes no database, ``eco_size.tcl`` reads that file into each corner, sizes and writes
``6_1_fill``, and ``eco_size_check.tcl`` extracts the written database afresh for the final check and writes
no database either. The trial above ran the first version, so its figures are those of the same wires and
cells.

In signoff-6
------------

The stage ran in its three sessions in signoff-6 on the same routed database, with the same two changes and
no pin over a limit after extraction; the final DEF holds 182,675 patch rectangles. Sign-off of the partition
then passed every check, ``electrical``, ``drc`` and ``lvs`` among them (signoff-6).

Layout rules around the changed cells
-------------------------------------

The overlap rule for a moved landing is the stage's own. Sign-off's DRC judged a draw of 46 of the
partition's 228 windows (``note: the deck ran on 46 of the die's 228 windows; --seed draws others``), which
need not hold the two changed cells. ``tests/flow/clip_drc.py`` cuts a clip of about 6 x 6 um around a cell
out of the GDS, runs the kit's KLayout deck on it, and fails on any M1, V1 or M2 marker within 0.3 um of the
cell; markers of other rules are listed only, since the deck marks the stock cells, the grid and the clip's
edge everywhere. On signoff-6's partition GDS:

.. code-block:: text

   load_slew15947 (BUFx2_ASAP7_75t_R at 101.628, 36.72), clip 98.6,33.7 to 104.9,39.9:
   clip drc: 1081 markers in the clip; within 0.3 um of the cell: {'M4.S.5': 6, 'V2.M3.AUX.2': 8, 'V5.M6.AUX.2': 4, 'V6.M7.AUX.2': 20}
   clip drc: pass, no M1, V1 or M2 marker beside the cell
   wire15724 (BUFx6f_ASAP7_75t_SL at 88.83, 49.14), clip 85.8,46.1 to 92.4,52.3:
   clip drc: 1744 markers in the clip; within 0.3 um of the cell: {'ACTIVE.LUP.1': 2, 'M4.S.5': 2, 'M5.S.5': 2, 'V2.M3.AUX.2': 10, 'V5.M6.AUX.2': 4, 'V6.M7.AUX.2': 12}
   clip drc: pass, no M1, V1 or M2 marker beside the cell

The two ``ACTIVE.LUP.1`` markers cover the whole clip (no substrate contact inside it); they stayed the same on
a clip of 20 x 20 um. Seen to fail: the first clip with one M1 rectangle added 9 nm beside the moved output
landing (``--add-m1 101.781,36.74,101.799,36.80``):

.. code-block:: text

   clip drc: 1084 markers in the clip; within 0.3 um of the cell: {'(unnamed)': 1, 'M1.S.6': 1, 'M4.S.5': 6, 'V0.M1.AUX.3': 1, 'V2.M3.AUX.2': 8, 'V5.M6.AUX.2': 4, 'V6.M7.AUX.2': 20}
   clip drc: FAIL M1, V1 or M2 markers beside the cell: {'M1.S.6': 1}

Commands, from the clone of signoff-6 (``G`` its partition GDS,
``build/flow/pdec_core/results/asap7/pdec_core/eco/6_final.gds``):

.. code-block:: text

   $PYTHON_EXE tests/flow/clip_drc.py $G --box 98.6,33.7,104.9,39.9 --cell 101.628,36.72,101.898,36.99 --out OUT
   $PYTHON_EXE tests/flow/clip_drc.py $G --box 85.8,46.1,92.4,52.3 --cell 88.83,49.14,89.37,49.41 --out OUT
