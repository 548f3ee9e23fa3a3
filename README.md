# dory-pdec

dory-pdec is the NR uplink control decoder of the baseband SoC. It takes the channel LLRs of one uplink
control message, undoes the polar rate matching of TS 38.212, builds each codeword's frozen and
parity-check mask from the reliability sequence, and decodes it with a CRC-aided successive-cancellation
list decoder. The decoder and its SRAMs form the partition `pdec_core` on the switched rail VDD_DEC; the
AHB-Lite slave, the descriptor queue, the reliability table and the port stages stay on VDD_AON in a strip
along the north edge of the top `dory_pdec`. It is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts.

![routed top level, the partition as its abstract](runs/layout-routed.png)

![routed partition](runs/layout-partition.png)

## Targets and results

Figures come from the runs named in the last column; `runs/` keeps their records. Sign-off figures are
`signoff run` at both levels (signoff-2) on the layouts of route-2, built from the RTL of commit f7d8792, with
extracted parasitics at SS, TT and FF. Flat timing, the scan shift simulation, the four-state run, the clamp
check and the utilization and SLVT script ran on the same layouts (checks-2). Power and IR figures rest on the
typical-only SRAM views and the specification's SRAM powers, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS | 850 MHz (1.176 ns), no negative slack with OCV | partition +5.2 ps; top +15.2 ps; flat +5.2 ps | signoff-2, checks-2 |
| Hold at FF | no negative slack | partition +10.3 ps; top +10.8 ps; flat +10.7 ps | signoff-2, checks-2 |
| Clock `hclk` | 400 MHz | met | signoff-2 |
| Throughput | at most 5,600 cycles a codeword, N = 1,024, K = 544 | 5,238 cycles between results (bench), 5,235 decode cycles (model) | sign-off bench, workload |
| Size | about 50,000 cells, list of 4 to 8 | list of 4: 95,439 partition cells in synthesis; 102,596 placed | signoff-2, list-size |
| SRAMs | 13 at a list of 8 | 9 in the partition at a list of 4, and the table as two 128x64 halves | list-size, route-1 |
| Starting utilization | 52% flat | 52.4% flat, 61.4% in the partition; 54.8% flat after routing | checks-2 |
| SLVT share | at most 35% of cells | 22.1% of both levels after routing | checks-2 |
| Static IR drop at 1.25 times peak | 3% per rail (2.1% top, 0.3% partition) | partition 0.22% (VDD_DEC) and 0.29% (VSS) at peak against 0.3%; top not measured, because the locked power limit names the table macro that R18 replaced | signoff-2 |
| Clamp check | every decoder net clamped | 77 of 77 partition outputs through an AND2 clamp within 4 um of its pin, no buffer ahead of a clamp, enable from `u_power.clamp_en` | checks-2 |
| Four-state run | no unknown in always-on logic for 2,000 unknown cycles; next codeword equal to the model | passes (885 always-on flop bits, 77 clamped bits) | checks-2, CI |
| Scan | 16 chains, shift through every chain | all 16 chains shift on sign-off's netlists: 14 partition chains of 644 and 645 flops, chains 14 and 15 of 493 and 344 flops | checks-2 |
| Clock tree | 300 ps insertion and 40 ps skew in the partition, 50 ps across the boundary | partition 279 to 385 ps (mean 307 ps) and 106 ps spread at SS; boundary 114 ps | checks-2 |
| Mutants | 85% of 30, 70% of 20 | partition 96.7% and 85%; top 90.0% and 90.0% | signoff-2 |
| Coverage | 90% lines and branches | partition 99.5% lines, 98.3% branches; top 98.8% lines, 97.4% branches | signoff-2 |

## Status

**Not signed off.** Both levels were rebuilt from synthesis and routed to GDS (route-2), and each had a whole
`signoff run` in both modes (signoff-2). Both end SIGNOFF OPEN: every miss is in `signoff/pending` with its
figure. Setup and hold are met at every corner of both levels and in flat timing. What stays open:

- partition slew: 5 pins over 0.32 ns at SS (worst 0.464 ns) in path unit 2, and 3 clock pins at 189 ps
  against 60 ps at TT on one register leaf, whose flops were moved 14 to 16 um from the leaf buffer when the
  tree stage's 10,351 hold buffers were legalized;
- one M4 spacing violation in the partition, where channel memory bank 0 stands on bank 1 with no gap and
  the wire into bank 0's lowest pin meets bank 1's obstruction;
- the RTL proof of the partition cannot pair 196 registers, mostly ones that drive a module's output port and
  two-dimensional arrays (the top's proof passes; equiv and gatesim pass at both levels);
- the top's power and IR do not run: the locked power limit gives 1.2 mW to the 256x64 table macro, which
  the layout no longer holds (review case R18), so the per-rail IR sum over both levels is open too. A trial
  of the floorplan's fallback, the 256x64 macro in R0 at the strip's east end with the partition narrowed to
  189.3 um, routed globally without overflow at 72.5% (floorplan-3).

The project's own checks ran on the same layouts (checks-2): the scan shift through all 16 chains, the
four-state run, the clamp check on the routed top, the UPF name check, flat utilization and the SLVT share
pass; flat timing meets in both modes, and its clock report misses the partition's working targets (106 ps
spread and 385 ps latest insertion against 40 and 300) and the 50 ps between the strip's port stages and the
partition's boundary (114 ps).

The ECO stage for the partition (`make eco-pdec_core`) is written but has not completed on a routed
database, and is not part of the sign-off chain. `make signoff` is written but has not been run from a clean
checkout end to end: this session's layouts were built by its make targets, the partition at twelve threads
and the top at eight, from snapshots of the same RTL.

**RTL freeze: commit f7d8792.** Its one change after the first sign-off puts the ingress port signals straight
into a register stage (review case R19), which met the ingress budget that signoff-1 missed by 41.6 ps. One
change came after the freeze, at commit ea26b1a, for a reason from sign-off's report: the top's power check of
signoff-2 stopped because the specification's power limits name the table macro `fakeram_256x64`, which the
two 128x64 halves of review case R18 had replaced. The table wrapper instantiates the 256x64 macro again, and
the table stands in R0 at the strip's east end, which is the floorplan's documented fallback. Nothing else in
the RTL changed. A later change needs a reason from a report, a review or a failing test.

## Building and testing

The project needs these tools on the machine: the `signoff` command (the project's sign-off: only its
SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.11. The reference model
takes the TS 38.212 polar sequence from the PyPI package py3gpp, which `make venv` installs into
`build/venv`; no copy of the sequence is kept in the repository.

The test command is

    make ci

which runs `tests/ci.sh`: the model tests, the unit benches, the four-state run, sign-off's function checks
(lock, design, bench, coverage, mutants) at both levels, the partition through global placement with its
constraint and supply checks, sign-off's early checks at both levels, and the floorplan and scan check.

The project's own checks of what sign-off does not judge, each of which was seen to fail on a broken input:

| Script | Checks |
|---|---|
| `tests/scan/run.sh` | traces and shifts every scan chain of a gate netlist (top with the partition linked in) |
| `tests/fourstate/run.sh` | partition unknown for 2,000 cycles: no unknown in always-on flops or outputs, clamps, wake |
| `tests/power/check_clamps.py` | every partition output of the routed top reaches only its clamp, enabled from an always-on flop |
| `tests/power/check_upf.py` | every name in `power/dory_pdec.upf` exists in the RTL and the netlist, one clamp per output |
| `tests/flow/flat_timing.sh` | both levels timed flat with their SPEF in both modes at SS and FF, clock arrival and skew |
| `tests/flow/check_floorplan.py` | floorplan and scan targets, utilization and SLVT share of one or both levels |
| `tests/power/ir_sum.py` | each rail's drop over both levels at 1.25 times peak against 3%, and a map of each rail |

Other targets:

| Target | Result |
|---|---|
| `make vectors` | bench vectors in `build/vectors`, made by the model |
| `make bench` | the top-level testbench outside sign-off |
| `make place-pdec_core`, `make place-dory_pdec` | placed databases of each level under `build/flow` |
| `make final-pdec_core`, `make final-dory_pdec` | routed databases, netlists, SPEF and GDS of each level |
| `make views-pdec_core` | the partition's abstract and Liberty views, one corner per session |
| `make handoff` | GDS, netlists, SPEF, LEF, Liberty, SDC and UPF in `build/handoff` |
| `make check-floorplan` | floorplan and scan targets of the placed design |
| `make signoff` | both levels from the checkout to GDS, `signoff run` at each, then the project's own checks (`flow/signoff.sh`); takes hours |

## Documents

- `doc/plan.rst`: the specification (function, microarchitecture, schedule and cycle budget, memory
  maps, floorplan, power, scan, verification plan)
- `doc/interface.rst`: ports, registers and behaviour at the ports
- `doc/physical.rst`: floorplan, partition budgets, power grid and bumps, scan, clock structure
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the run table `runs/runs.csv` and a record of each run that decided something
