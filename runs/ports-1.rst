ports-1: five faults at the ports, before and after the mends
==============================================================

Five inputs that the interface specification allows gave wrong results at the ports of the frozen RTL.
Each got a test in the unit benches, and each test was run on a copy of the RTL from before the mends
(commit 9b736fc) and on the mended RTL (commits 1bb59ed and bc53625). The top's tests run the real top
RTL with the partition stub, at 1.176 ns on ``clk`` and 2.5 ns on ``hclk``; the partition's test runs
``pdec_core`` with the project's SRAM models.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Fault
     - Cause
     - Mend
   * - First beat taken at edge 1 of a ``pwr_good`` loss: its descriptor stays queued, and the next
       stream takes it
     - The discard count loaded ``claims``, which leaves out the stream that the beat in the port
       register starts in that cycle, and the flush drops the beat
     - The count loads ``claims_next``
   * - DESC write cut by a one-cycle ``hresetn``: the write is stored on the ``hclk`` side and left
       undrained on the ``clk`` side
     - ``push`` had no ``hresetn`` term. The drain target and the reset reach ``clk`` through
       separate synchronizers
     - ``push`` qualified with ``hresetn``; the target follows the pointer for one cycle beyond
       the reset's copy
   * - Ninth back-to-back DESC write gets OKAY, STATUS reads 9 entries
     - ``full`` and ``space`` were taken from the committed write pointer, which misses the write
       completing at the same edge
     - The queue counts a push from the cycle it completes
   * - STATUS reads 13 entries and full during ``rst_n``
     - The write pointer clears before the ``hclk`` copy of the read pointer
     - entries, full and space read 0 while ``clk_busy_h`` is 1
   * - A failed UCI keeps ``core_busy`` at 1 while ``table_valid`` is 0, and a power-down waits for
       the next table load
     - The mask build begun for the UCI waited for the table grant, and the abort acted only on a
       built buffer
     - The mask generator leaves its Lock state without the grant when its UCI has failed

Runs of ``tests/unit/top/run.sh`` (``RTL_DIR`` selects the copy):

.. code-block:: text

   before the mends   149 passed, 38 failed
   after the mends    187 passed, 0 failed

Every failure before the mends came from the four new tests. The cut DESC write is tried at 8 phases of
``hclk`` against ``clk``; before the mends 7 of them kept the write (entries 1, ``in_ready`` 1, then one
failed beat for the next stream). A sweep over 294 phases in 4 ps steps, run once and not kept in the bench,
found the old RTL keeping the write at 269 phases and the mended RTL at none. The ninth DESC write read back
``00001905`` before the mends. The STATUS read during ``rst_n`` read ``00001d10``.

Runs of ``tests/unit/front/run.sh``, test ``tb_core_abort`` (A = 100, E = 400, the stream cut at beat 40 of
50, the table never granted):

.. code-block:: text

   before  failed UCI: core_busy still 1 33 cycles after its result beat, tbl_lock 1
           tb_core_abort: 1 passed, 1 failed
   after   failed UCI: result beat taken at edge 75, core_busy 0 from edge 76
           tb_core_abort: 2 passed, 0 failed

The bound of 32 cycles stands far below a table load, which takes 512 TABLE writes of at least 5 ``hclk``
cycles each. With a valid table the build is not cut short and runs to its end.

Not shown by a test: the second side of the queue's reconvergence, a DESC write completed just before
``hresetn`` falls. It fails only when a synchronizer resolves late, which a simulation does not model. The
mend gives about one ``clk`` period of margin there at the rated clocks, with ``hresetn`` held low for at
least two ``clk`` cycles. A stream that fails before its mask build reaches the Lock state is not driven
either; the abort stays set for the whole build, so the build ends there too.

``make bench`` (the top-level testbench with its twelve runs) and ``make lint`` passed on the mended RTL.
The layout that carries the mends is signoff-11.
