release-2: sign-off under the release bars, and release 1.1
============================================================

``signoff run signoff/NAME.toml --release -j 7 --out build/release/NAME`` at both levels, side by side, in
signoff-10's clone on the databases and netlists that signoff-10 built (``make signoff`` of commit 61471c3
from an empty build folder). The clone was first moved to commit b01ab18, which differs from 61471c3 only in
run records, documents and the pending list, so that the ``record`` check compared with signoff-10's
figures. The runs started at 15:01 and ended at 15:15 (top) and 15:19 (partition).

.. code-block:: text

   SIGNOFF PASS pdec_core: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dory_pdec: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

What was compared:

- Every input that sign-off hashes (RTL, constraints, the bench, the synthesized netlists, the final
  databases and GDS of both levels, the partition's views) has the same SHA-256 in the release runs'
  ``report.json`` as in signoff-10's: 42 of 42 at the partition and 48 of 48 at the top. No file of the
  build folder was written after signoff-10 ended, except the layout picture.
- The release bars judged the same figures as signoff-10. Of all figures in ``report.json``, only the RTL
  simulation time differs (2.25 against 2.57 s at the partition). The ``record`` check passed at both levels
  (15 and 16 items) against ``runs/signoff.csv``.
- ``lock`` was not applicable in the clone, which has no locked copy beside it. ``signoff lock`` in the
  working checkout passed.
- The DRC judged a draw of windows as in signoff-10: 46 of the partition's 228 and 66 of the top's 330.

Between 61471c3 and the release commit, the files that build the layout (RTL, constraints, flow
configuration, the floorplan, tree, ECO and sizing scripts) are unchanged. ``git diff --stat 61471c3`` over
``rtl``, ``constraints``, ``flow``, ``designs``, ``power``, ``signoff`` and ``tb`` lists the ``handoff``
target of ``flow/flow.mk``, the hand-off's new scripts (``handoff_sdc.*``, ``liberty_supplies.py``,
``check_liberty_supplies.py``, ``check_abstract_gds.py``), its read-back ``read_views.tcl``, the line of
``flow/signoff.sh`` that records the run's commit, and ``signoff/pending``.

Hand-off
--------

``make handoff RUN=signoff-10 RUN_COMMIT=61471c3`` in the same clone at commit 3327414, whose hand-off
scripts equal the release commit's, from signoff-10's databases, sign-off runs, flat timing and reports. It
took 4 min 24 s and wrote 36 files: the 29 of release 1.0, with each mode's SDC now given as three
stand-alone files (one per corner) in place of one, and three new read-back reports.

.. code-block:: text

   views: PASS
   liberty: .../dory_pdec_slow.lib: 223 signal pins, pg_pins VDD_AON VDD_DEC VSS, related VDD_AON/VSS
   liberty: PASS
   control: a copy of dory_pdec_slow.lib with one related_power_pin taken out fails, as it must:
   liberty: FAIL .../no_related_power.lib: 1 signal pin without related_power_pin: ahb_hmastlock
   abstract: 226 pins, 346 shapes on the GDS, outline 212.598x141.75 um equals the GDS boundary (DIEAREA 235/0 of dory_pdec)
   abstract: PASS
   control: a copy of the abstract with ahb_haddr[0] moved by one M5 track fails, as it must:
   abstract: FAIL pin ahb_haddr[0] M5 41.376 141.666 41.4 141.75: not on M5 (50/0 or 50/251), 0.002016 of 0.002016 um2 uncovered
   sdc: dory_pdec_func_slow.sdc SS setup WNS 12.6 ps (expected 12.6, flat 12.6)
   sdc: dory_pdec_func_fast.sdc FF hold WNS 9.0 ps (expected 9.0, flat 9.0)
   sdc: dory_pdec_func_fast.sdc FF 371 port slacks within 0.00 ps of the expected ones
   sdc: the read-back fails on a file that sources a missing helper, as it must:
   sdc: FAIL sources_missing_helper.sdc cannot be read alone: Error: sources_missing_helper.sdc, 1 couldn't read file ...
   sdc: PASS
   handoff: 36 files in .../build/handoff, manifest.tsv

After the release commit, commit 33b63da moved the kit's Liberty list of flat timing and of the SDC scripts
into one procedure. Flat timing on signoff-10's files gave the same four summaries, line for line, and
``make handoff`` at 33b63da gave the same 36 files: every SHA-256 in the manifest is equal, except that of
``reports/abstract_gds.log``, whose run-time line differs.

Each stand-alone SDC was read by a plain ``sta`` in an empty environment with the hand-off's two netlists
and SPEF and the kit's Liberty. Its worst slacks equal flat timing's (same SPEF) and the slacks with the
helper, and every port's worst setup and hold slack equals the one with the helper to 0.01 ps:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Flat timing (ps)
     - Ports compared
   * - func
     - SS
     - 12.6
     - 31.1
     - 12.6 / 31.1
     - 371
   * - func
     - TT
     - 126.6
     - 20.7
     - not run at TT
     - 371
   * - func
     - FF
     - 176.6
     - 9.0
     - 176.6 / 9.0
     - 371
   * - shift
     - SS
     - 740.1
     - 35.6
     - 740.1 / 35.6
     - 319
   * - shift
     - TT
     - 858.0
     - 22.7
     - not run at TT
     - 319
   * - shift
     - FF
     - 924.6
     - 12.7
     - 924.6 / 12.7
     - 319

At TT the files are compared with the slacks of the generator's own session, which reads the source SDC
with the helper as flat timing does; flat timing itself runs at SS and FF only.

The abstract check names 251 pin shapes by a label on their own GDS shape and 95 through the vias between
M5 and M9. Those 95 are supply straps (26 of VDD_AON, 69 of VSS) that the view script made pins after the
GDS was written, so the GDS carries no label on them. A strict reading (``--labels-on-shape``) fails on
them, and the hand-off uses the via rule.

Release 1.1
-----------

Release 1.1 is commit a257937, which adds this record, with the tag ``v1.1``. Its hand-off is the one above. What changed
since release 1.0 is in ``doc/release.rst``. What it leaves open is in the README's status and in the
integration notes: the partition's clock spread and insertion (pending), the thinnest hold margin at FF, the
DRC draw of windows and the 6,579 hold buffers.
