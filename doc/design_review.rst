Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each finding
below gives the failing case, its severity, the fix that the specification now carries and the test or
run that covers it, and the result of that test or run at the 1.0 release. Bench runs are named by their
``+test`` argument in the top-level testbench, unit benches by their folder under ``tests/unit``. R13 to
R17 come from a second review of the plan, R18 from the first routing of the top and R19 from its first
sign-off.

At the release, sign-off's ``bench`` check ran all twelve ``+test`` runs of the top-level testbench at both
levels, and every run passed (signoff-6). The model tests, the unit benches and the four-state run on the RTL
are steps of CI (``make ci``), which passed in a run of ``.ci/run`` on a clean clone of the release commit.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 26 18 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result at release
   * - R1
     - high
     - A = 533 and E = 8,192 is a two-block UCI (A at least 360 and E at least 1,088). Decoded as one
       codeword of K = 544, the LLRs of two codewords are summed and every such UCI fails its CRC.
     - The block derives C, decodes two codewords of floor(E/2) LLRs, drops the filler bit of an odd A
       and gives one result whose CRC status is the AND of both blocks. Throughput is measured at
       A = 533, E = 1,087 and peak power at A = 359, E = 8,192.
     - bench ``seg`` (odd and even A), bench ``workload``, model tests
     - bench ``seg`` and ``workload`` pass; model tests pass
   * - R2
     - high
     - A traceback store of 32 bits per step needs 17,408 bits for K = 544 against 8,192, and copying
       histories costs 63 cycles against the 3-cycle survivor loop. A stalled result is overwritten by
       the next codeword.
     - Decided bits gather in a register per path that moves with the path. Full registers are
       written as rows of eight words with a row pointer per path. The history memory holds two
       codewords and a half is not reused before its result has left.
     - bench ``stall`` (``res_ready`` low across whole decodes), decoder unit bench
     - bench ``stall`` passes; decoder unit bench passes
   * - R3
     - medium
     - With min(L - 1, M) splits in a rate-1 node the cycle count depends on the list size.
     - Every rate-1 node of M leaves takes min(7, M) splits at every list size. Rate-1 nodes are
       recognized up to 8 leaves, so the count is a function of the mask alone.
     - model test of equal cycles at list sizes 4 and 8, decoder unit bench at both sizes
     - model test and decoder unit bench pass at both list sizes
   * - R4
     - low
     - A punctured codeword with (N - E) mod 8 = 4 spans two channel words per beat and needs two
       read-modify-writes, since the channel memories have no write mask.
     - The matcher realigns the stream in a holding register and writes whole words. Codewords with
       N of 128 or less take a read-modify-write per destination word and still match faster than
       they decode.
     - bench ``ratematch`` (E mod 8 not 0, punctured and shortened, N = 32, 64 and 128), bench
       ``edges``, front-end unit bench
     - benches ``ratematch`` and ``edges`` pass; front-end unit bench passes
   * - R5
     - high
     - ``rst_n`` alone at beat 200 of 512 leaves the rest of the stream with the demultiplexer, and
       beat 201 is taken as the first beat of the next UCI.
     - After a ``clk``-domain reset the ingress stage discards beats until one carries ``in_first``
       (see R15).
     - bench ``rst_core``
     - bench ``rst_core`` passes
   * - R6
     - high
     - A two-flop synchronizer on ``hresetn`` keeps the slave in reset for two edges after the
       master's first NONSEQ write, which completes with OKAY and is lost.
     - ``hresetn`` is a synchronous reset used directly in the ``hclk`` domain. Only its copy into
       the ``clk`` domain is synchronized.
     - bench ``rst_fabric`` (descriptor write in the first cycle after reset)
     - bench ``rst_fabric`` passes
   * - R7
     - medium
     - A bank behind a clock gate whose enable comes from unknown partition state gets no edge during
       reset after power-up, so ``res_valid`` can be unknown when the clamps open.
     - ``core_rst`` forces every partition clock gate open, and every partition output comes from a
       flop reset by ``core_rst``.
     - bench ``power``; four-state run (``tests/fourstate/run.sh``, mutants gate_reset and no_reset)
     - bench ``power`` passes; the four-state run on the RTL passes and rejects both mutants. On signoff-10's routed netlists (commit 61471c3, one ``make signoff``) the run passes: every partition output is known when the clamps open, the top's ``scan_out`` is held at 0 in functional mode by the ``scan_mode`` gate after the clamps, and every partition chain ends on a flop that ``core_rst`` clears (commits eb20459, f74350e). On signoff-8's netlists, before that stitch, it failed on the clamp output of one partition scan output
   * - R8
     - medium
     - A mask built during a table load uses a table that is neither old nor new, and with CRC-6 a
       wrong mask still passes about 12% of the time.
     - A table-valid flag in the ``clk`` domain gates mask builds. A build holds the table until it
       ends, and table writes wait for it.
     - bench ``workload`` (concurrent load), bench ``regs``, top unit bench
     - benches ``workload`` and ``regs`` pass; top unit bench passes
   * - R9
     - high
     - With bumps 100 um apart per rail, the stock grid gives about 3% drop at the top alone.
     - The drop is split 2.1% top and 0.3% partition, M8 and M9 are made dense, bumps are pad-sized
       feed points, and an IR run of the floorplan grid comes before placement.
     - floorplan IR run (run records floorplan-1 and floorplan-2), sign-off ``ir`` at both levels, and
       the drop summed over both levels (``tests/power/ir_sum.py``)
     - sign-off ``ir`` passes at both levels (0.22% and 1.58% at peak); summed at 1.25 times peak VDD_DEC
       2.11%, VSS 2.25%, VDD_AON 1.84% against 3% (signoff-6)
   * - R10
     - medium
     - 52% holds only as a flat figure. The partition starts near 58% and sign-off's figure at the top
       reads about 86%.
     - 52% is the flat figure from the project's own script. The partition's starting figure is
       derived and checked in CI.
     - floorplan check in CI (``tests/flow/check_floorplan.py``)
     - floorplan check passes in CI; flat starting utilization 52.1%, partition 68.9% (signoff-6)
   * - R11
     - medium
     - A hand-built trunk leaves gated branches unbalanced, and skew between the levels was never
       bounded.
     - The tree builder runs from the partition's pin with M5 clock wires and BUFx12, ``clk`` sits
       near the middle of the edge, and 50 ps of skew between the levels is checked by flat timing.
     - flat timing and its clock report (``tests/flow/flat_timing.sh``); 143 ps across the boundary in
       signoff-1 and 142 ps in signoff-3. The top's tree now balances the partition's clock pin to its
       port-facing registers (cts-top-2)
     - boundary skew 26.7 ps at SS and 21.9 ps at FF against 50, met; the partition's register spread is
       40.8 ps at SS against 40 (missed) and 32.3 ps at FF (met), its insertion 282.4 to 323.2 ps at SS, mean
       297.1 ps, against 300 (latest missed); both misses are listed as pending (signoff-10)
   * - R12
     - medium
     - One VDD_AON bump for a 174 um strip reads 3.1 to 4.8% of drop against 2.4%.
     - Two VDD_AON bumps, each a quarter of the strip's length from an end.
     - sign-off ``ir`` at the top and the drop summed over both levels
     - VDD_AON 1.84% at 1.25 times peak against 3%, worst node at the strip's east end (signoff-6)
   * - R13
     - high
     - A = 700 and E = 1,000 is one code block with K = 711. Its 11 history rows spill into the other
       codeword's half and corrupt a stalled result that still shows a passing CRC.
     - A descriptor is out of range when a code block has K above 544, which is A above 533 for one
       block. It gets the failed-UCI result.
     - bench ``illegal``, model tests, front-end unit bench
     - bench ``illegal`` passes; model tests and front-end unit bench pass
   * - R14
     - medium
     - Skipping rate-0 nodes leaves their penalties out of the path metrics, so a wrong path can rank
       first and the list loses the right one on noisy input.
     - After the first information bit each rate-0 node's LLRs are computed and the magnitudes of the
       negative ones are added to the path's metric. Only nodes before the first information bit are
       skipped. The steps are counted in the cycle budget.
     - bench ``noisy`` and ``list``, decoder unit bench, model cycle count
     - benches ``noisy`` and ``list`` pass; decoder unit bench and model cycle count pass
   * - R15
     - high
     - ``rst_n`` pulsed between messages makes the ingress stage discard the whole next message, and
       every later stream is paired with the wrong descriptor.
     - A new port ``in_first`` marks the first beat of every UCI. After reset, beats are discarded
       only until one carries ``in_first``, and that beat is accepted.
     - bench ``rst_core`` (reset in mid-ingest and between messages)
     - bench ``rst_core`` passes
   * - R16
     - medium
     - ``rst_n`` during a table load loses a write in the crossing, and the later load-done still
       marks the table valid.
     - A load-active bit, set by load-start and cleared by a reset of either domain. Load-done sets
       the valid flag only while it is set.
     - bench ``regs``, top unit bench
     - bench ``regs`` and top unit bench pass
   * - R17
     - medium
     - It was open whether a rejected descriptor consumes its stream, and a failed result for small A
       had no last beat.
     - Every descriptor owns a stream consumed through its ``in_last``. A failed UCI returns exactly one
       beat with ``res_last`` high and ``res_crc_ok`` low.
     - bench ``illegal``
     - bench ``illegal`` passes
   * - R18
     - high
     - The table as one 256x64 macro fits the strip only rotated R90, and there its M4 pins have no
       access point (DRT-0073 at the top's global routing).
     - The table stands in R0 at the strip's east end and reaches below the strip, with the
       partition narrowed by the table and a 6.1 um channel. Two 128x64 halves in the strip were
       built first (route-1, route-2), but the specification's power limits name the 256x64 macro,
       and sign-off's power and IR checks stop on a layout without it (signoff-2).
     - floorplan check, the top's routing and sign-off power and IR; benches ``regs`` and
       ``workload``, four-state run
     - the top routed with no violation; sign-off power and IR pass at the top (signoff-6); benches ``regs`` and ``workload`` and the four-state run pass
   * - R19
     - high
     - ``in_valid`` and ``in_first`` pass the ingress acceptance logic before their first register, and
       miss the 375 ps that the ingress budget leaves by 41.6 ps at SS (sign-off of the routed top).
     - The port signals go straight into a register stage. A three-slot buffer keeps full rate, and
       ``in_ready`` is selected by the port signals among five precomputed terms. The queue does not
       drop a descriptor after ``hresetn`` while a beat waits in the stage, since it may start a stream.
     - unit bench ``top`` (full rate, first beat and ``hresetn``); benches ``workload`` and ``regs``;
       sign-off timing of the top
     - unit bench ``top`` and benches pass; the top's setup at SS is +36.2 ps in signoff-6, ingress included
