release-4: sign-off under the release bars, and release 1.3
============================================================

``signoff run signoff/NAME.toml --release -j 7 --out build/release/NAME`` at both levels, side by side, in
signoff-12's clone on the databases and netlists that signoff-12 built (``make signoff`` of commit 72ac94d). The
clone was first moved to commit 15b6d96, which differs from 72ac94d only in run records, documents and the
pending list, so that the ``record`` check compared with signoff-12's figures. The runs started at 14:20 and
ended at 14:39 (top) and 14:44 (partition). The local CI (``.ci/run`` in a fresh clone of 15b6d96, empty HOME)
ran beside them and passed 18 of 18.

.. code-block:: text

   SIGNOFF PASS pdec_core: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dory_pdec: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` was not applicable in the clone, which has no locked copy beside it; ``signoff lock`` in the working
checkout passed. The ``record`` check passed at the top (16 items) and at the partition (15 items) against
``runs/signoff.csv``. The DRC judged a draw of windows as in signoff-12: 46 of the partition's 228 and 66 of the
top's 330.

Release 1.3 is the commit that adds this record. Its hand-off is signoff-12's (``flow/signoff.sh`` ran ``make
handoff RUN=signoff-12``): 36 files and the manifest, every file taken from the run naming run signoff-12. The
read-backs passed: the abstract against the GDS, the Liberty supply pins, and each SDC file alone in OpenSTA
against the helper's and flat timing's slacks, with their negative controls failing as they must.
