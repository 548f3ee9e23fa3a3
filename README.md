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

Figures come from the runs named in the last column; `runs/` keeps their records. Sign-off figures are the
second pass of signoff-3: `signoff run` at both levels with `--record`, on the partition of route-3 after its
ECO stage and on the top rebuilt against it, with extracted parasitics at SS, TT and FF. Both layouts were
built by `make signoff` in a fresh clone (route-3). The project's own checks ran in the same pass. Power and
IR figures rest on the typical-only SRAM views and the specification's SRAM powers, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS | 850 MHz (1.176 ns), no negative slack with OCV | partition +4.2 ps; top +26.6 ps; flat +0.9 ps | signoff-3 |
| Hold at FF | no negative slack | partition +14.8 ps; top +8.3 ps; flat +8.3 ps | signoff-3 |
| Clock `hclk` | 400 MHz | met | signoff-3 |
| Throughput | at most 5,600 cycles a codeword, N = 1,024, K = 544 | 5,238 cycles between results (bench), 5,235 decode cycles (model) | sign-off bench, workload |
| Size | about 50,000 cells, list of 4 to 8 | list of 4: 95,536 partition cells in synthesis; 99,162 placed | signoff-3, list-size |
| SRAMs | 13 at a list of 8 | 9 in the partition at a list of 4, and the 256x64 table at the top | list-size, route-3 |
| Starting utilization | 52% flat | 51.2% flat, 67.5% in the partition; 53.7% flat after routing | signoff-3 |
| SLVT share | at most 35% of cells | 23.5% of both levels after routing (partition 24.1%, top 12.6%) | signoff-3 |
| Static IR drop at 1.25 times peak | 3% per rail (2.1% top, 0.3% partition) | at peak: partition 0.25%; top 1.53% (VDD_AON), 1.28% (VDD_DEC), 1.56% (VSS); summed over both levels at 1.25 times peak: VDD_DEC 1.86%, VSS 2.26%, VDD_AON 1.92% against 3% | signoff-3 |
| Clamp check | every decoder net clamped | 77 of 77 partition outputs through an AND2 clamp, no buffer ahead of a clamp, enable from `u_power.clamp_en` | signoff-3 |
| Four-state run | no unknown in always-on logic for 2,000 unknown cycles; next codeword equal to the model | passes (884 always-on flop bits, 77 clamped bits) | signoff-3, CI |
| Scan | 16 chains, shift through every chain | all 16 chains shift on sign-off's netlists: 14 partition chains of 652 flops, chains 14 and 15 of 493 and 346 flops | signoff-3 |
| Clock tree | 300 ps insertion and 40 ps skew in the partition, 50 ps across the boundary | partition 270 to 388 ps (mean 308 ps) and 118 ps spread at SS; boundary 142 ps | signoff-3 |
| Mutants | 85% of 30, 70% of 20 | partition 96.7% and 85%; top 90.0% and 90.0% | signoff-3 |
| Coverage | 90% lines and branches | partition 99.5% lines, 98.3% branches; top 98.8% lines, 97.4% branches | signoff-3 |

## Status

**Not signed off.** The figures below and in the targets table are those of signoff-3, on the earlier
214.65 x 143.1 um outline. Since then the outline was redrawn within the 30,310 um2 goal (212.598 x 141.75 um),
the parameter unit's RTL was changed so that the proof pairs every register, the ECO stage legalises only new
and resized cells and fails on an unrouted net, and the partition's clock gates get a latency trim after the
tree (cts-3). A full `make signoff` of commit da82242 from a fresh clone (signoff-4) routed the partition with
no violation (route-4) but stopped in the partition's ECO stage on DRT-1231, a flop's scan-enable pin without
an access point, so no final partition, no top and no project check was built or run. Sign-off of the
partition's routed base layout, outside the recorded run, passed every check with something to judge except
`electrical` (19 signal slews) and `clocks` (2 clock pins at 96 ps), which are what the ECO stage repairs; its
`rtl` proof pairs every register, and setup at SS is +35.0 ps, hold +33.8 ps at SS and +13.0 ps at FF.

signoff-5 (runs/signoff-5.rst) continues in signoff-4's folder from its routed base layout. Its first ECO
attempt routed again in the same session after DRT-1231 and was left with 5,293 violations that no pass
repaired. The ECO stage now computes access points before global routing, routes in sessions of its own that
restart from the globally routed database after DRT-1231, and fails on violations left after the last pass;
its second attempt ended with no violation and every net routed, though in effect it routed the whole
partition again (2 h 26 min). Two changes for the top came out of a trial top on the base layout's views: its
clock tree balances the partition's clock pin to the partition's port-facing registers, not to its latest
register (cts-top-2), and the strip's M5 straps beside the partition's north-edge pins are cut back, which had
left 27 spacing violations unrepaired on the new outline.

signoff-5's sign-off (commit 0a590b0, runs/signoff-5.rst): the partition fails only `electrical`, 14 signal
pins up to 0.3528 ns against 0.32 ns, since the ECO's full reroute changed the wires that its slew repair was
judged on; the top fails only `levels`. Setup at SS +28.1 ps (partition) and +36.2 ps (top), hold +37.3 / +40.6
ps at SS and +13.9 / +17.6 ps at FF; flat timing meets setup and hold, and the boundary skew (R11) now meets
its target, 21.1 ps at SS and 15.7 ps at FF against 50. The partition's register spread (45.3 ps at SS against
40) and latest insertion (327.7 ps against 300) still miss. Scan, four-state (RTL), clamps, UPF, utilization,
IR and the clock reports passed. The gate-level four-state run on the routed netlists, the release runs and the
1.0 tag have not been made. The targets table below still gives signoff-3's figures.

The signoff-3 layout: both levels were built from a fresh clone by `make signoff` (route-3), the partition went
through its ECO stage, and each level had whole `signoff run`s in both modes (signoff-3). The top ends
SIGNOFF OPEN with 27 checks passed and only `levels` open, because the partition is not signed off. The
partition's second pass ended SIGNOFF FAIL on one open net, which then stood in `signoff/pending`; a whole run
with that row in place (without `--record`, in a folder of its own) ended SIGNOFF OPEN (23 passed; open: rtl,
routing, lvs, parasitics). The ECO stage joined the chain after the first pass had started, so it was run once
by hand with its recipe's commands on that pass's layout; the second `make signoff` then found it up to date.
What stayed open in that layout:

- the partition's RTL proof: 2 of 9,230 registers differ, `u_ctrl.u_params.n2[1:0]`. They read
  `k_times8_less[2:0]`, whose next state is always 111 and which has no reset, so synthesis ties it to 1 while
  the proof leaves the RTL's register free. The parameter unit now stores k - 1, and the proof of signoff-4's
  base layout pairs every register;
- one open net in the partition, `clkbuf_eco_1_net`: the ECO stage gave two flops (108 ps of clock slew before
  it) a clock buffer of their own, but created the net before incremental global routing started, so the net
  had no guides and the router left it open. The script now starts incremental routing first and fails on an
  unrouted net;
- the top's `levels`, which follows the partition.

The project's own checks: the scan shift through all 16 chains, the four-state run, the clamp check on the routed top,
the UPF name check, flat utilization, the SLVT share and the per-rail IR sum pass. Flat timing meets in both
modes (setup +0.9 ps at SS), but finds the open ECO net without parasitics and misses its clock targets: the
partition's flops spread over 118 ps at SS against 40, its insertion reaches 388 ps against 300, and the strip's
port stages stand 142 ps from the partition's boundary flops against 50.

The partition's setup miss of the first pass (-16.4 ps), its clock slew (108 ps against 60) and its five signal
slews over 0.32 ns were cleared by the ECO stage. The top's drop, which the first pass measured at 2.78 and 3.29
percent with the table at the strip's east end, is 1.53 and 1.56 percent with the reinforced grid
(floorplan-4), and the top's DRC markers that the GDS merge had made are gone.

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
layout was built again. Nothing else in the RTL changed. A later change needs a reason from a report, a review
or a failing test.

## Building and testing

The project needs these tools on the machine: the `signoff` command (the project's sign-off: only its
SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.11. The reference model
takes the TS 38.212 polar sequence from the PyPI package py3gpp, which `make venv` installs into
`build/venv`; no copy of the sequence is kept in the repository.

The test command is

    make ci

which runs `tests/ci.sh`: the model tests, the unit benches, the four-state run, the drop sum on its generated
test inputs (one passing, one truncated), sign-off's function checks
(lock, design, bench, coverage, mutants) at both levels, the partition through global placement with its
constraint and supply checks, sign-off's early checks at both levels, and the floorplan and scan check.

The project's own checks of what sign-off does not judge, each of which was seen to fail on a broken input:

| Script | Checks |
|---|---|
| `tests/scan/run.sh` | traces and shifts every scan chain of a gate netlist (top with the partition linked in) |
| `tests/fourstate/run.sh` | partition unknown for 2,000 cycles: no unknown in always-on flops or outputs, clamps, wake; on the RTL, or with `--netlist TOP PARTITION` on gate netlists |
| `tests/power/check_clamps.py` | every partition output of the routed top reaches only its clamp, enabled from an always-on flop |
| `tests/power/check_upf.py` | every name in `power/dory_pdec.upf` exists in the RTL and the netlist, one clamp per output |
| `tests/flow/flat_timing.sh` | both levels timed flat with their SPEF in both modes at SS and FF, clock arrival and skew |
| `tests/flow/check_floorplan.py` | floorplan and scan targets, utilization and SLVT share of one or both levels |
| `tests/power/ir_sum.py` | each rail's drop over both levels at 1.25 times peak against 3%, maps of each rail with its scale, worst node, feed points and outlines, and a worst-node table |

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
| `make handoff RUN=NAME` | after both sign-off runs, in `build/handoff`: the merged GDS, netlists and SPEF at SS, TT and FF of both levels, the top's LEF and Liberty at SS, TT and FF, read back into OpenROAD, SDC of both modes, UPF, the IR maps, clamp and power-down reports, and `manifest.tsv` |
| `make check-floorplan` | floorplan and scan targets of the placed design |
| `make tree-reports` | clock arrivals by group (clock gates, registers, SRAM clock pins, port stages) of both levels after the tree and after routing, at SS and FF |
| `make layout-map` | a picture of the routed top with the partition's cells and SRAMs, the table and the north-edge pins |
| `make signoff` | both levels from the checkout to GDS, `signoff run` at each, then the project's own checks (`flow/signoff.sh`); takes hours |

## Documents

- `doc/plan.rst`: the specification (function, microarchitecture, schedule and cycle budget, memory
  maps, floorplan, power, scan, verification plan)
- `doc/interface.rst`: ports, registers and behaviour at the ports
- `doc/physical.rst`: floorplan, partition budgets, power grid and bumps, scan, clock structure
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: the hard macro for the SoC (abstract and pins, bumps and rails, power sequence,
  resets, clocks and port budgets, scan chains, UPF, placement, open items)
- `runs/`: the run table `runs/runs.csv` and a record of each run that decided something
