mutants: first mutant draws at both levels
==========================================

The first draw at the top could not run: with no mutant on, the workload run failed on the RTL as
Yosys reads it.

.. code-block:: text

   ERROR mutants  with no mutant on, run test=workload of dory_pdec_tb does not pass on the RTL as
   Yosys reads it: BENCH FAIL (115), after: [16374.624 ns, cycle 13924] FAIL UCI 0 (A 359, E 8192):
   result beat expected 06c04854d, seen 00ae2854d

The cause was five variable part-selects in ``pdec_path_unit`` whose offset can go negative (the
pointer writes for levels below the first stored level). Yosys reads such a select as an out-of-range
select of the constant, which gave three of four paths a don't-care in their own pointer fields. The
writes became guarded loops over the fields, and arrays read with a variable index were declared
descending. The source RTL's register traces did not change.

The second draw caught 25 of 30 at the top. Two runs were added to the bench (``list``: 100 noisy
codewords where the list and the CRC decide; ``edges``: rate-matching edge cases) and a bound on
TBL_CTRL wait states.

=========  =======  ==================  ==================  ====
Level      Draw     First               Now                 Bar
=========  =======  ==================  ==================  ====
top        all      25 of 30, 83.3 %    27 of 30, 90.0 %    85 %
top        control  16 of 20, 80.0 %    18 of 20, 90.0 %    70 %
partition  all      24 of 30, 80.0 %    29 of 30, 96.7 %    85 %
partition  control  15 of 20, 75.0 %    17 of 20, 85.0 %    70 %
=========  =======  ==================  ==================  ====

Survivors that no port-level test reaches, with the reason found for each:

- top, ``mode[1]`` cleared in the hold path of ``pdec_uci_params``: the mode is copied one cycle after it
  is written, and the hold path acts only once the next derivation starts.
- top, the sorter's compare of candidates 5 and 4 (both of slot 2): it differs only while slot 2 is
  invalid, when candidate 4 cannot be selected.
- top, ``pend_rejects[7]`` in ``pdec_status_sync``: 128 failed UCIs would have to wait between two
  crossings, and at most about 12 can.
- top, slot 3's ``rate1_flip``: the split leaf and ranks do not change between a rate-1 split's compare
  and rank cycles.
- top, the mask generator's FIFO cleared in Idle instead of Setup: nothing enters the FIFO in either state.
- partition, the clock of mask-generator FIFO entry 3 inverted: the entry captures the same data half a
  cycle early, in a cycle where it is never read.
- partition, the matcher's hazard on the read in flight: an enumeration of every N, mode and E_r (51,162
  configurations) found no two consecutive memory operations on one word.
- partition, the matcher's ``busy``: ``core_busy`` already covers it.
- partition, ``res_data`` changing while ``res_valid`` is low: the top's result stage takes the data only
  with valid and ready.

These reasons were worked out by reading the RTL and, for the matcher hazard, by an enumeration script
under build/; they are not proofs by the tool.

After the scan-output gate (commit 45b231c)
-------------------------------------------

Commit 45b231c adds an AND with ``scan_mode`` after the clamps of the partition's scan outputs. Sign-off's
draw at the top on that commit (``signoff run signoff/dory_pdec.toml --only lock,design,bench,coverage,mutants``)
passes with 26 of 30 (86.7 %) and 18 of 20 (90.0 %) caught. The new survivor is in the new gate:

.. code-block:: text

   survivor 30 (all): rtl/dory_pdec.sv:340: u_clamps.scan_mode stuck at 1 in 'iso_scan_out & {14{scan_mode}}',
   in the logic of scan_out (Yosys's $and, pin B, bit 10 of 14)

No test of the RTL can catch it: the partition's RTL ties its ``scan_out`` to 0 until the flow stitches the
chains, so the gate's other input is 0 in every RTL run, and the top-level bench, which the draw runs, has the
partition's RTL inside. The top's unit bench, whose partition stub drives its scan outputs, fails on this
mutant: its check "scan outputs at 0 in functional mode with the clamps open" failed on the RTL before the gate
(which behaves as the mutant), and the gate-level four-state run reads ``scan_out`` on the stitched netlists.
