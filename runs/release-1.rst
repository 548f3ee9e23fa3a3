release-1: sign-off under the release bars, and release 1.0
============================================================

``signoff run signoff/NAME.toml --release -j N --out build/release/NAME`` at both levels, in signoff-6's clone
on its databases and netlists (commit 0b51a64), after signoff-6's runs had ended; five threads for the
partition, four for the top, side by side. Without ``--record``: the figures recorded are signoff-6's, and the
release's ``record`` check compared its figures with them.

.. code-block:: text

   SIGNOFF PASS pdec_core: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dory_pdec: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` was not applicable because that clone does not stand beside the locked copy of the limits; in the
working checkout, ``signoff lock`` compared the repository's limits files with it: ``pass files: 0 of 2 locked
files are missing or changed``, ``LOCK PASS``. As in signoff-6, the DRC judged a draw of the partition's
windows (``note: the deck ran on 46 of the die's 228 windows; --seed draws others``).

Release 1.0
-----------

The tag ``v1.0`` stands on the commit that adds this record. Its scripts that build the layout (RTL,
constraints, flow configuration, the ECO and sizing stages) are those of commit 0b51a64; it adds the records,
the documents, the gate-level four-state step in ``flow/signoff.sh`` and that run's report in the hand-off. The hand-off was built by ``make handoff RUN=signoff-6`` from signoff-6's databases and
sign-off runs, in its clone at commit 5549997 (the hand-off's own fix of the manifest, after a first try on
8b25583 stopped there with a shell syntax error from two report files in one pattern). It holds 29 files, and
its read-back of the views passed:

.. code-block:: text

   views: .../dory_pdec.lef: dory_pdec, 223 signal pins, supplies VSS VDD_AON VDD_DEC
   views: .../dory_pdec_slow.lib: library dory_pdec_slow, cell dory_pdec, supplies listed as inputs: VSS VDD_AON VDD_DEC
   views: .../dory_pdec_typ.lib: library dory_pdec_typ, cell dory_pdec, supplies listed as inputs: VSS VDD_AON VDD_DEC
   views: .../dory_pdec_fast.lib: library dory_pdec_fast, cell dory_pdec, supplies listed as inputs: VSS VDD_AON VDD_DEC
   views: PASS
   handoff: 29 files in .../build/handoff, manifest.tsv

Its reports are the drop maps of each rail and level and of each rail over both levels, the worst-node
table, the clamp check of the routed top, the power-down run on the RTL (``fourstate.log``) and on the routed
netlists (``report.txt``, powerdown-1), and the read-back.

What the release leaves open is listed in the README's status and in the integration notes: the partition's
clock spread and insertion (pending), the top's ``scan_out[2]`` unknown in functional mode on the routed
netlists (powerdown-1), and one ``make signoff`` from an empty build folder, which was not run on this commit.
