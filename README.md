# dory-pdec

dory-pdec is the NR uplink control decoder of the baseband SoC. It takes the channel LLRs of one uplink
control message, undoes the polar rate matching of TS 38.212, builds each codeword's frozen and
parity-check mask from the reliability sequence, and decodes it with a CRC-aided successive-cancellation
list decoder. The decoder and its SRAMs form the partition `pdec_core` on the switched rail VDD_DEC; the
AHB-Lite slave, the descriptor queue, the reliability table and the port stages stay on VDD_AON in a strip
along the north edge of the top `dory_pdec`. It is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts.

![dory_pdec: the always-on strip with its port stages along the north edge and the table at its east end, the partition pdec_core with its eight SRAMs below, cell density per 2 um bin (signoff-12, make layout-map)](runs/layout.png)

## Targets and results

Figures come from signoff-12 (`runs/signoff-12.rst`): `make signoff RUN=signoff-12` of commit 72ac94d in one
invocation, in signoff-11's clone and build folder. The content stamps kept signoff-11's partition up to its
routed ECO database (commit bc53625, the mends at the ports of `runs/ports-1.rst`, built from an empty build
folder); the partition's sizing stage with its clock balance, the whole top, both sign-off runs and the
project's checks ran again. Power and IR figures
rest on the typical-only SRAM views and the specification's SRAM powers, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS | 850 MHz (1.176 ns), no negative slack with OCV | setup: partition +19.6 ps; top +24.9 ps; flat +19.6 ps | signoff-12 |
| Hold | no negative slack at SS and FF | partition +40.0 ps at SS, +15.1 ps at FF; top +35.2 ps at SS, +12.4 ps at FF; flat +35.2 ps at SS, +12.4 ps at FF | signoff-12 |
| Clock `hclk` | 400 MHz (2.5 ns) | endpoints captured by `hclk` in the top's sign-off: setup +361.0 ps at SS (`u_ahb.state[0]`), hold +35.2 ps at SS and +12.4 ps at FF | signoff-12 |
| Shift mode | no negative slack | setup at SS: partition +5.16 ns, top +0.58 ns, flat +0.66 ns; hold at FF: partition +15.1 ps, top +12.4 ps, flat +15.1 ps | signoff-12 |
| Throughput | at most 5,600 cycles a codeword, N = 1,024, K = 544 | 5,238 cycles between results (bench), 5,235 decode cycles (model) | signoff-12 bench, workload |
| Size | about 50,000 cells, list of 4 to 8 | list of 4: 95,587 partition cells in synthesis, 99,201 after routing; 104,388 cells in both levels | signoff-12, list-size |
| SRAMs | 13 at a list of 8 | 9 at a list of 4: in the partition two channel SRAMs (128x64) and six register files (128x64: four path LLR memories, partial sums, history), and the 256x64 table at the top | list-size, signoff-12 |
| Outline | at most 30,310 um2, 3:2 | 212.598 x 141.75 um, 30,135.8 um2 | signoff-12 |
| Starting utilization | 52% flat | 52.2% flat, 68.9% in the partition; 54.7% flat after routing | signoff-12 |
| SLVT share | at most 35% of cells | 23.0% of 104,388 cells in both levels | signoff-12 |
| Static IR drop at 1.25 times peak | 3% per rail, summed over both levels (2.1% top, 0.3% partition) | VDD_DEC 2.11%, VSS 2.25%, VDD_AON 1.85%; at peak alone the partition 0.22% and the top 1.58% (sign-off's `ir`) | signoff-12 |
| Clamp check | every decoder output clamped | 77 of 77 partition outputs through an AND2 clamp to 0, none behind a buffer, enable from the always-on flop `u_power.clamp_en` | signoff-12 |
| Four-state run | no unknown in always-on logic for 2,000 unknown cycles; next codeword equal to the model | RTL: passes. Routed netlists: passes; every output port and always-on flop known after reset, `scan_out` held at 0 in functional mode, every partition output known when the clamps open, next codeword equal to the model | signoff-12 |
| Scan | 16 chains, shift through every chain | all 16 chains shift on sign-off's netlists: 14 partition chains of 652 flops, each ending on a flop that `core_rst` clears, chains 14 and 15 of 494 and 346 flops | signoff-12 |
| Clock tree | 300 ps insertion and 40 ps skew in the partition, 50 ps across the boundary | boundary skew 16.4 ps at SS and 13.0 ps at FF (met); partition register spread 26.0 ps at SS and 26.3 ps at FF (met); partition insertion 288 to 314 ps at SS, mean 302 ps (latest missed) | signoff-12 |
| Mutants | 85% of 30, 70% of 20 | partition 96.7% and 85.0%; top 86.7% and 90.0% | signoff-12 |
| Coverage | 90% lines and branches | partition 99.3% lines, 98.2% branches; top 98.6% lines, 97.3% branches | signoff-12 |

## Status

**SIGNOFF PASS at both levels in signoff-12 (`runs/signoff-12.rst`), one `make signoff` of commit 72ac94d.**
The partition is signoff-11's layout of commit bc53625 (built from an empty build folder, with the five mends at
the ports of `runs/ports-1.rst`) up to its routed ECO database; the sizing stage then balanced its routed clock
tree by threshold voltage (five BUFx12 swapped, no wire changed), and the top was built again against the new
views. Both levels end SIGNOFF PASS, `pdec_core` with 26 checks passed and `dory_pdec` with 28; 14 of the 15
steps of `flow/signoff.sh` pass, the four-state run on the routed netlists and the hand-off's read-backs among
them. The one that fails is flat timing, on the partition's latest clock insertion, the item listed in
`signoff/pending`. Under `--release` on the same databases (release-4, `runs/release-4.rst`) the two levels
passed 27 and 29 checks. The current release is 1.3, the hand-off of that layout.

The partition's tree and hold settings are release 1.1's (BUFx12 tree of the common cell list, hold margin
20 ps, chains as stitched). The settings of probe cts-4 (`runs/cts-4.rst`: an SLVT tree, a hold margin of 9.3 ps
and scan chains reordered by clock leaf) were never carried through the routed ECO, and the clock-tree job they
belonged to has ended; `flow/scripts/scan_reorder.tcl` stays in the flow, unused while `SCAN_REORDER` is unset.

What stays open:

- The partition's clock tree misses its insertion target in flat timing at SS: its latest register is 313.5 ps
  behind the partition's clock pin against 300 (287.5 to 313.5 ps, mean 301.7 ps). The latest registers sit
  behind nine BUFx12 stages, two of them delay buffers that the tree builder put ahead of the free registers'
  tree to balance it against the gated branches. The item is listed in `signoff/pending`, and flat timing
  (`tests/flow/flat_timing.sh`) fails on it. The register spread (40 ps) is met, 26.0 ps at SS and 26.3 ps at
  FF, and so is the boundary skew target (50 ps): 16.4 ps at SS, 13.0 ps at FF.
- Hold at FF is the thinnest margin: +15.1 ps in the partition, +12.4 ps at the top and flat. signoff-10's worst
  partition path, through the clock gate `u_result/g_handoff[1].u_gate`, was traced in cts-4 (about 19 ps of the
  late capture is derate on two clock paths that share nothing below the clock port); signoff-12's worst paths
  were not traced.
- The routed partition holds 7,257 hold buffers, 5,889 of them on scan inputs only, because the hold margin of
  20 ps exceeds the slack of a bare scan hop.
- The ECO's second round (sizing failing on the ECO's routed database starts one more round of repair and
  routing against that database's own extraction) was not needed in signoff-10, signoff-11 or signoff-12. It ran only in
  probe cts-4, on a name clash mended in commit 9b736fc, and the probe's outcome is not recorded.
- Every stage runs again when its inputs' content changes (commit 1bb27b7). signoff-11 ran with the rule from an
  empty build folder, and signoff-12 reran after a change to the sizing stage's scripts, keeping every stage
  ahead of it. No layout with the clock balance has been built from an empty build folder: in one, the routed
  tree ahead of the balance would differ from signoff-11's, and the balance's result with it.
- The clock balance changes only threshold voltages. It was judged by the flow's extraction, and sign-off's
  figures then matched it (register spread 28.2 ps in the flow's report, 26.0 ps in flat timing).
- The queue's mend for a DESC write completed just before `hresetn` falls rests on synchronizer timing at the
  rated clocks and on `hresetn` being held low for at least two `clk` cycles, which no simulation can show
  (`runs/ports-1.rst`). The first DESC write after `hresetn` is kept only while `clk` runs at least as fast as
  `hclk`, a limit that the interface specification states; the lost write with `clk` slower than half of `hclk` was not
  simulated here.
- The gate-level four-state run logs 89 always-on flops unknown in the first 31 ns, during the reset
  handshake: the descriptor queue's read pointers and their synchronizer, which `status_clear` clears at the
  handshake's end. The same line comes from the synthesized netlists; the run's checks start after it
  (signoff-8).
- Sign-off's mutant draw at the top has one survivor in the scan-output gate that no RTL test can reach,
  since the partition's RTL ties its scan outputs to 0 (`runs/mutants.rst`).
- Sign-off's DRC judges a draw of 46 of the partition's 228 windows.
- The ECO stage's detailed routing starts with a pass over the whole partition (1 h 5 min in signoff-11).

The way here, run by run, is in `runs/` (signoff-1 to signoff-12, with the route, clock-tree and ECO records
between them).

**RTL freeze: commit f7d8792.** Its one change after the first sign-off puts the ingress port signals straight
into a register stage (review case R19), which met the ingress budget that signoff-1 missed by 41.6 ps. One
change came after the freeze, at commit ea26b1a, for a reason from sign-off's report: the top's power check of
signoff-2 stopped because the specification's power limits name the table macro `fakeram_256x64`, which the
two 128x64 halves of review case R18 had replaced. The table wrapper instantiates the 256x64 macro again, and
the table stands in R0 at the strip's east end, which is the floorplan's documented fallback. A second change
came after the freeze for a reason from sign-off's `rtl` report of signoff-3: the proof left two registers
unpaired, `u_ctrl.u_params.n2[1:0]`, because they read the low bits of `k_times8_less`, which are always 111,
have no reset, and were tied to 1 by synthesis. The parameter unit now stores k - 1 and appends the three
ones, so every stored bit carries information. The unit and top-level benches passed with it before the
layout was built again. A third change came after the freeze for a failing test: the gate-level four-state run of signoff-6
and signoff-7 read the top's `scan_out[2]` unknown in functional mode, because the partition's chains end on flops
without reset and their clamps open in functional mode. The top now gates `scan_out[13:0]` with `scan_mode`
after the clamps (commit 45b231c); the unit, top-level and four-state benches passed with it before the layout was
built again. A fourth change came after the freeze for five failing tests at the ports (`runs/ports-1.rst`,
commits 1bb59ed and bc53625): a stream after a `pwr_good` loss or a one-cycle `hresetn` could take the
descriptor before its own, a ninth back-to-back DESC write got OKAY, STATUS read 13 entries during `rst_n`, and
a failed UCI kept `core_busy` at 1 until the next table load. Each test failed before the mend and passes after
it, and the layout was built again from the mended RTL. Nothing else in the RTL changed. A later change needs a
reason from a report, a review or a failing test.

**Release 1.3** is the commit that adds `runs/release-4.rst`: signoff-12's layout, which `signoff run --release`
passed at both levels, and its hand-off (`make handoff RUN=signoff-12`, 36 files). `doc/release.rst` lists what
changed: the partition's routed clock tree balanced by threshold voltage (register spread 26.0 ps at SS against
49.0 in 1.2), the timing models' clock arrivals with it, and the stated limit that `clk` runs at least as fast
as `hclk`. The RTL, the pins, the chains and the ports' behaviour are those of 1.2.

**Release 1.2** is the commit that adds `runs/release-3.rst`: signoff-11's layout, which `signoff run --release`
passed at both levels, and its hand-off (`make handoff RUN=signoff-11`, 36 files). `doc/release.rst` lists the
five mends at the ports and what they change for the SoC: `hresetn` must be held low for at least two `clk`
cycles, and scan chain 14 now holds 494 flops and delivers its input as shifted in.

**Release 1.1** is commit a257937 (tag `v1.1`), which adds `runs/release-2.rst`. Its hand-off (`make handoff
RUN=signoff-10`, 36 files) carries signoff-10's layout, netlists and parasitics, SDC files that OpenSTA reads
alone, Liberty views with supply pins, and the read-backs of each. `doc/release.rst` lists what changed since
release 1.0 at the ports, in the netlists, in the layout and in the hand-off. At the ports, `scan_out[13:0]`
read 0 whenever `scan_mode` is 0 (commit 45b231c), which the SoC's test integration must know.

**Release 1.0** is commit 66c5597 (`runs/release-1.rst`), the hand-off of signoff-6's layout.

## Building and testing

The project needs these tools on the machine: the `signoff` command (the project's sign-off: only its
SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.11. The reference model
takes the TS 38.212 polar sequence from the PyPI package py3gpp, which `make venv` installs into
`build/venv`; no copy of the sequence is kept in the repository.

The test command is

    make ci

which runs `tests/ci.sh`: the model tests, the unit benches, the four-state run, the drop sum on its generated
test inputs (one passing, one truncated), the ECO router-log check on its written logs (one passing, two that
must fail), the scan tracer on its written cases (one passing, one that must fail), the hand-off's read-backs of
the SDC, the Liberty supply pins and the abstract against a GDS on their written cases in `tests/cases/handoff`
(one passing each, the damaged ones failing), sign-off's function checks
(lock, design, bench, coverage, mutants) at both levels, the partition through global placement with its
constraint and supply checks, sign-off's early checks at both levels, and the floorplan and scan check.

The project's own checks of what sign-off does not judge, each of which was seen to fail on a broken input:

| Script | Checks |
|---|---|
| `tests/scan/run.sh` | traces and shifts every scan chain of a gate netlist (top with the partition linked in); `tests/scan/cases.sh` runs it on the written cases in `tests/cases/scan` |
| `tests/fourstate/run.sh` | partition unknown for 2,000 cycles: no unknown in always-on flops or outputs, clamps, wake; on the RTL, or with `--netlist TOP PARTITION` on gate netlists |
| `tests/power/check_clamps.py` | every partition output of the routed top reaches only its clamp, enabled from an always-on flop |
| `tests/power/check_upf.py` | every name in `power/dory_pdec.upf` exists in the RTL and the netlist, one clamp per output |
| `tests/flow/flat_timing.sh` | both levels timed flat with their SPEF in both modes at SS and FF, clock arrival and skew |
| `tests/flow/check_floorplan.py` | floorplan and scan targets, utilization and SLVT share of one or both levels |
| `tests/power/ir_sum.py` | each rail's drop over both levels at 1.25 times peak against 3%, maps of each rail with its scale, worst node, feed points and outlines, and a worst-node table |
| `tests/flow/route_log.sh` | the check that the ECO's detailed routing ended its last pass with no violation (`check_route_log`), on written router logs |
| `flow/scripts/handoff_sdc_check.tcl` | one SDC alone in OpenSTA against expected worst and port slacks and flat timing's worst slacks, within 0.5 ps (`make handoff`; `tests/handoff/sdc_cases.sh` on written cases) |
| `flow/scripts/check_liberty_supplies.py` | `pg_pin` groups, `voltage_map` and related supply pins of every signal pin of a Liberty view (`tests/handoff/liberty_cases.sh`) |
| `flow/scripts/check_abstract_gds.py` | every pin shape of an abstract on metal of its layer named by the pin in the GDS, and the outline equal to the GDS's boundary (`tests/handoff/abstract_cases.sh`) |
| `tests/flow/clip_drc.py` | the kit's KLayout deck on a clip around a changed cell: no M1, V1 or M2 marker beside it (for cells that the ECO sizing stage changed, beside sign-off's drawn DRC windows) |

Other targets:

| Target | Result |
|---|---|
| `make vectors` | bench vectors in `build/vectors`, made by the model |
| `make bench` | the top-level testbench outside sign-off |
| `make place-pdec_core`, `make place-dory_pdec` | placed databases of each level under `build/flow` |
| `make final-pdec_core`, `make final-dory_pdec` | routed databases, netlists, SPEF and GDS of each level |
| `make eco-pdec_core` | the partition's final database: the ECO on its routed one, which the views, the top and sign-off read |
| `make views-pdec_core` | the partition's abstract and Liberty views, one corner per session |
| `make lint` | Verilator lint of the RTL with the stand-in models of the SRAMs and kit cells |
| `make handoff RUN=NAME` | after both sign-off runs and flat timing, in `build/handoff`: the merged GDS, netlists and SPEF at SS, TT and FF of both levels, the top's LEF and Liberty at SS, TT and FF with supply pins, SDC of both modes at each corner with the clock arrivals as numbers, UPF, the IR maps, clamp and power-down reports, the read-backs, and `manifest.tsv` naming the run and commit of each file (`RUN_COMMIT=` where the run recorded none) |
| `make check-floorplan` | floorplan and scan targets of the placed design |
| `make tree-reports` | clock arrivals by group (clock gates, registers, SRAM clock pins, port stages) and hold buffers by what they feed (scan inputs, logic) of both levels after the tree and after routing, at SS and FF |
| `make layout-map` | a picture of the routed top with the partition's cells and SRAMs, the table and the north-edge pins |
| `make signoff` | both levels from the checkout to GDS, `signoff run` at each, then the project's own checks (`flow/signoff.sh`), the four-state run on the routed netlists among them; takes hours |
| `SO_DIR=build/signoff/dory_pdec SO_CORNER=SS openroad -no_init -exit tests/flow/slack_by_clock.tcl` | sign-off's endpoint slacks of a level sorted by capture clock (the `hclk` figures above) |

## Documents

- `doc/plan.rst`: the specification (function, microarchitecture, schedule and cycle budget, memory
  maps, floorplan, power, scan, verification plan)
- `doc/interface.rst`: ports, registers and behaviour at the ports
- `doc/physical.rst`: floorplan, partition budgets, power grid and bumps, scan, clock structure
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/release.rst`: release notes, what changed since the previous release
- `doc/integration.rst`: the hard macro for the SoC (abstract and pins, bumps and rails, power sequence,
  resets, clocks and port budgets, scan chains, UPF, placement, open items)
- `runs/`: the run table `runs/runs.csv` and a record of each run that decided something
