release-3: sign-off under the release bars, and release 1.2
============================================================

``signoff run signoff/NAME.toml --release -j 7 --out build/release/NAME`` at both levels, side by side, in
signoff-11's clone on the databases and netlists that signoff-11 built (``make signoff`` of commit bc53625 from
an empty build folder). The clone was first moved to commit aa3ede4, which differs from bc53625 only in run
records, documents, the unit benches and the pending list, so that the ``record`` check compared with
signoff-11's figures. The runs started at 08:05 and ended at about 08:25 (top) and 08:30 (partition).

.. code-block:: text

   SIGNOFF PASS pdec_core: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dory_pdec: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` was not applicable in the clone, which has no locked copy beside it; ``signoff lock`` in the working
checkout passed. The ``record`` check passed at the top (16 items) and at the partition (15 items) against
``runs/signoff.csv``. The DRC judged a draw of windows as in signoff-11: 46 of the partition's 228 and 66 of the
top's 330.

Release 1.2 is the commit that adds this record. Its hand-off is signoff-11's (``flow/signoff.sh`` ran ``make
handoff RUN=signoff-11``): 36 files and the manifest, every file naming run signoff-11 and commit bc53625. The
read-backs passed: the abstract against the GDS (226 pins, 346 shapes), the Liberty supply pins, and each SDC file
alone in OpenSTA against the helper's and flat timing's slacks, with their negative controls failing as they must.
