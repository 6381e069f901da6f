# srs_toa

Release 1.2.

`srs_toa` estimates the time of arrival of up to eight UEs that share one comb of an NR positioning
SRS occasion, for a positioning base-station receiver. It despreads the comb subcarriers of two
antennas by the group's Zadoff-Chu sequence, stores them in one half of a buffer of eight 256x64
SRAMs, ranks the UEs in a coarse ordering pass, and then searches each UE's window of 32 delay
hypotheses with eight correlator lanes, strongest first, cancelling every detected UE from the stored
samples before it searches the next. It is one flat ASAP7 block with a 1.0 GHz core clock, a
synchronous 500 MHz AXI4-Lite control port and full scan.

Release 1.1 answers an AXI access to an address without a register with SLVERR, where release 1.0
answered OKAY (interface, section Release 1.1). It is a functional ECO on the routed 1.0 layout. The
1.0 RTL, bench and scripts are unchanged and still rebuild the 1.0 layout with the digests of the
release. The RTL and bench changes are patches in `eco/bus_error/`. A layout script adds 24 cells in a
window along the north edge, where it replaces filler and decap, and moves, resizes or removes no other
1.0 cell. Outline, pins and abstract are those of 1.0. The two releases are signed off as two levels,
`srs_toa` (1.0) and `srs_toa_bus_error` (1.1).

Release 1.2 lays the 1.1 RTL out again from synthesis, as a drop-in for 1.1 with the outline, pins,
abstract, arcs and budgets of 1.1, to recover area and power. Its scan chains are stitched by clock
leaf after the clock tree, its hold repair may use the kit's delay cells, and a recovery stage after
routing returns cells to LVT and to smaller drives. It is the level `srs_toa_recovery`, built in
`build/recovery/`.

![Routed layout](doc/layout.png)

The routed block, signal layers M2 to M5 (`make picture`): the SRAMs in two rows on the west side with
their pin channels, the sample band between the rows, and the lanes, detect and result in the east part.
The 1.2 layout is drawn in the same way in `doc/recovery_layout.png` (`make picture_recovery`).

## Targets and results, release 1.0 (level `srs_toa`)

Every figure comes from run 07, the release sign-off of commit 0e77fb3 with the sign-off command's
release bars, which ended in **SIGNOFF PASS**, and from the project's own checks of the same run, unless
the row says otherwise. Run 06 (54af36d), the closure run, run 08 (94d8b18), the record run of release
1.1, run 09 (56e8d7c), the release run of 1.1 from a clean clone, and run 10 (4cd2809), the record run
of the 1.1 reference, gave the same figures from the same layout, and runs 09 and 10 again ended in
**SIGNOFF PASS** for this level, run 09 with the release bars. The RTL is
frozen at commit 3b2ac1e and the outline at 761fe93. Figures that involve the SRAM rest on its
typical-only timing and power views and are estimates.

| Target | Required | Measured | Status |
| --- | --- | --- | --- |
| Core clock `clk`, SS 0.63 V 100 C, 30 ps setup uncertainty, 5% OCV | 1.0 GHz | setup slack +40.0 ps (func, SS) | met |
| Hold, 8 ps uncertainty | met at SS and FF | +7.1 ps (FF, both modes), +21.7 ps (SS) | met |
| AXI clock `aclk`, divided and synchronous | 500 MHz | in the slack above; `aclk` crossing registers 0.3 ps (SS) and 0.6 ps (FF) after `clk`, limit 30 ps | met |
| Scan shift | 100 MHz | setup slack +4,655 ps (shift, SS) | met |
| Modes | func and shift, full scan in 8 chains, clock gating | 8 chains of 985 flops, shift simulation passes; 97.8% of 7,888 flops clock gated | met |
| Port budgets | 450 ps `smp_`, 400 ps `res_`, 1.0 ns `s_axi_` and `irq` | sign-off `sdc`, `slack` and `clocks` checks pass; port skew 11 ps | met |
| Outline | 3:2 from 56% at the start, 2 um SRAM halos | die 192.78 x 128.52 um (24,776 um2, the die-area goal), core 186.30 x 124.20 um, 55.4% at the start (floorplan of 761fe93), 60.8% routed | met, frozen |
| Routing layers | signal M1 to M7, M8 and M9 power only | no wire on M8 or M9 | met |
| Static IR drop, 2 mW per SRAM | at most 3% per rail | 0.65% (4.5 mV) on VDD, 0.61% on VSS, at 55.55 mW (TT, workload) | met |
| Vt mix | SLVT at most 28% of cells | 5.2% | met |
| Loop turnaround | at most 32 cycles | an RTL assertion holds every pass of every testbench run to 32 cycles (24 at `LANES` = 8 in RTL simulation at the freeze, 3b2ac1e) | met |
| Throughput per UE, M = 816 | 6,560 cycles | `ue_cycles` 6,550 | met |
| Group time | well inside the 0.5 ms slot (500,000 cycles) | exact group latency 59,068 cycles from the last sample, 59,054 queued; `group_cycles` 116,490 with the next occasion queued | met |
| Stall | each stalled cycle adds exactly one, results bit-exact | every stalled cycle added one in every run, 56 (M = 816) and 218 (M = 22) at 10% random with seed 1, 6,319 and 4,215 directed; seeds 2 and 3 give 85 and 34, 172 and 292 (commit 8478e5c) | met |
| Results | bit-exact against the model | all twelve testbench runs pass; gate-level runs pass on both netlists | met |
| Size | about 50,000 cells plus eight SRAMs | 54,480 cells at `LANES` = 8, the nearest of 6 to 10 that meets throughput | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.9% and 99.8%; 30 of 30 and 20 of 20 | met |
| DRC, LVS | no class of error beyond a stock block's | 0 violations, LVS passes | met |

The `cells` setting of the sign-off limits (100,000) is a ceiling on synthesis, not the planned size
(specification, section Passes and throughput).

## Targets and results, release 1.1 (level `srs_toa_bus_error`)

Every figure comes from run 10, the record run of commit 4cd2809, in which this level ended in
**SIGNOFF OPEN**: every check passed except equivalence, which stands open as a fault of the sign-off
command (below). Runs 08 (94d8b18) and 09 (56e8d7c, the release run from a clean clone) gave the same
layout and figures, and in run 09 the release bars made the same open item **SIGNOFF FAIL**. **Release
1.1 is therefore not signed off.** The level includes the locked limits of 1.0, so every target of the
table above applies, and only the rows that the ECO moves or adds are listed. The other rows were
measured again in run 10 and read as for release 1.0, except the size: the 1.1 reference for
equivalence, the patched RTL synthesized with the operator choices of the 1.0 synthesis, has 54,385
cells, while the layout keeps the 1.0 netlist with 24 cells added.

| Target | Required | Measured | Status |
| --- | --- | --- | --- |
| Response of an address without a register | SLVERR, no register changed, read data 0 | the twelve patched testbench runs pass in the sign-off's two-state build and in the project's four-state simulator; the four-state check of the responses passes | met |
| Faults of the decode | each caught by the testbench | the sign-off's `faults` check caught all four (a hole answered OKAY, a UE write aliased from a hole, RECIP answered SLVERR, the write response decoded from the read address) | met |
| Core clock, setup | 1.0 GHz | +40.0 ps (func, SS), as 1.0 | met |
| Hold | met at SS and FF | +7.0 ps (FF, both modes); worst output port +22.7 ps (`s_axi_bresp[1]`, FF) | met |
| Added cells (goal) | at most 26 | 24 | met |
| Removed 1.0 cells (goal) | 0 | 0, and none resized or moved | met |
| Rerouted nets (goal) | at most 50 | 48 | met |
| Freeze | ports, pins, pin order, outline, placement, clock tree | `frozen` passes with 0 changes on each | met |
| Abstract | equal to 1.0's | the `rebuilt` check passes against the committed 1.0 LEF | met |
| Scan | 8 chains | 8 chains of 985 flops, as 1.0; shift simulation passes | met |
| Static IR drop, power | at most 3% per rail | 0.65% on VDD at 55.55 mW (TT, workload) | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.9% and 99.8%; 30 of 30 and 20 of 20 | met |
| DRC, LVS | no class of error beyond a stock block's | 0 violations in the deck's 52 windows, which cover the ECO window only from x = 115.7 to 154.0 um; LVS passes | met |
| Equivalence | the final netlist proved against the synthesized patched RTL | 36 of the 7,889 registers that the check compares stay undecided, in three lane products that the reference builds with 60 full adders for the 71 of the layout; the project's proof against the patched RTL passes with `scan_en` at 0 | open, `tool:` |

## Targets and results, release 1.2 (level `srs_toa_recovery`)

Every figure comes from run 12, the record run of commit d95b17e on a clean clone, in which this level
ended in **SIGNOFF OPEN**: every check passed except the power goal, which stands open in
`signoff/pending`. **Release 1.2 is therefore not signed off.** The level includes the locked limits
of 1.0, so every target of the 1.0 table applies, and only the rows of its own targets and those that
it moves are listed. Run 11 records the trial layouts that led to it.

| Target | Required | Measured | Status |
| --- | --- | --- | --- |
| Function | the 1.1 RTL and testbench, unchanged | the twelve patched testbench runs pass in the sign-off, the gate-level runs pass on the 1.2 netlist, and the four decode faults of 1.1 are caught | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.9% and 99.8%; 30 of 30 and 20 of 20 | met |
| Core clock, setup (goal) | at least +15 ps (func, SS) | +28.9 ps (func, SS) | met |
| Hold (goal) | at least +5 ps (FF, both modes) | +6.9 ps (FF, both modes), +22.3 ps (SS) | met |
| Cell area (goal) | at most 8,200 um2 (1.0: 8,366) | 8,159.3 um2 | met |
| Power (goal) | at most 55.0 mW at TT on the workload (1.0: 55.55) | 55.433 mW: SRAMs 38.62, registers 5.42, logic 8.57, clock network 2.83 | open |
| Hold buffers (project check) | at most 2,500 in all and 200 at scan inputs (1.0: 4,235 and 1,905) | 1,426 in all, 17 at scan inputs, none at SRAM inputs (project check) | met |
| SRAM clock | ahead of the launch registers by the 35 ps aim at FF | 43.6 to 46.0 ps (1.0: 15.8 to 19.3 ps) | met |
| Scan | 8 chains within one flop, a lockup latch at each change of clock, `aclk` flops in one run | 8 chains of 985 flops on the clock-tree and final databases, the 307 `aclk` flops at the head of chain 0, followed by its one lockup latch; the shift simulation passes through every chain; both chain faults are caught | met |
| Drop-in | ports, pins, pin order and outline of 1.0; abstract equal to 1.0's | `frozen` passes with 0 changes on each; the `rebuilt` check finds the 1.2 LEF equal to the committed 1.0 one | met |
| Equivalence | the final netlist against the 1.2 synthesis | passes, with `scan_en` at 0 | met |
| Size | about 50,000 cells plus eight SRAMs | 54,529 cells in the 1.2 synthesis (the sign-off's count) | met |
| Vt mix | SLVT at most 28% of cells | 2.6% | met |
| Static IR drop | at most 3% per rail | 0.65% (4.5 mV) on VDD, 0.61% on VSS, at 55.43 mW (TT, workload) | met |
| DRC, LVS | no class of error beyond a stock block's | 0 violations in the deck's 52 windows; LVS passes | met |

## Closed and open

Release 1.2, with the figures of runs 11 and 12:

- The scan chains are stitched after the clock tree by clock leaf, with hops between leaves ordered by
  the fast corner's hold slack, and the hold repair may use the kit's delay cells. The hold buffers
  fell from 4,235 to 1,426, and from 1,905 to 17 at scan inputs.
- The SRAM spine with one repeater leads the launch registers by 43.6 to 46.0 ps at FF in the final
  layout, and no hold buffer remains at an SRAM input.
- A recovery stage after routing returns cells to LVT and to smaller drives where setup keeps 25 ps by
  the stage's extraction. Cell area fell from 8,365.6 to 8,159.3 um2.
- The rebuilt 1.1 layout is compared with the release 1.1 digests before the 1.1 sign-off and the 1.2
  build, and `make signoff` builds and judges all three levels from a clean checkout (run 12).
- The chain check runs on the clock-tree and final databases, and the level's faults show it catches a
  chain one flop longer and a missing lockup latch.
- The worst setup path of 1.0, through an INVx1 of 11 loads in a lane product, came from synthesis,
  which leaves the smallest inverter wherever its own estimate meets the clock, while setup repair
  never visits paths that meet. The 1.2 clock-tree stage sizes such inverters on the paths within
  50 ps of the worst slack, which took the flow's final setup from +33.6 to +40.7 ps before the
  recovery (run 11). The worst path of 1.2 runs through `u_cancel`, with no INVx1 of 8 loads or more.
  The synthesis script is that of 1.0.

Open in release 1.2:

- Power is 55.433 mW at TT on the workload, over the goal of 55.0 mW, and stands in `signoff/pending`.
  The SRAMs draw 38.62 mW of it, 16.00 mW of that fixed by the limits, so the goal asks 3.3% of the
  rest. The cut of the hold buffers gave 0.10 mW, the recovery 0.11 mW in the logic, and the longer
  scan hops cost 0.08 mW in the registers. The best figure within the other targets was 55.411 mW, with
  the recovery's smaller drives left out (run 11, trial 11m), and a clock tree of smaller buffers gave
  55.323 mW with hold at +2.2 ps, under the target.
- The trial figures of run 11 come from the flow's extraction, and the sign-off judged five of its
  layouts for power and slack only.

Release 1.1, with the figures of runs 08 and 10:

- An access to an address without a register is answered with SLVERR (interface, section Release 1.1).
  No port, clock, budget or register changes, and the response timing in cycles is that of 1.0.
- The ECO adds 24 cells (decode, an AND gate and four hold buffers for each response) in a window of
  83.73 x 2.16 um, freed of filler and decap and refilled, and reroutes 48 nets. The 1.0 layout is
  rebuilt from unchanged scripts and compared with the release digests before the ECO starts.
- The timing models gain an `aclk` arc and an `aresetn` arc on `s_axi_bresp[1]` and `s_axi_rresp[1]`
  and are reissued in `views/bus_error/`. The LEF is that of 1.0.

Open in release 1.1:

- Equivalence of the 1.1 netlist with the synthesized patched RTL (the sign-off's `equiv`) leaves 36
  registers undecided. The reference is synthesized with the operator choices of a rerun of the 1.0
  synthesis (`make choices`), whose netlist must equal the 1.0 one. It follows 152 of its 157
  operators: two are new in the register slave, and the three others are the 11 x 8 products behind the
  36 registers, built with 60 full adders where the layout has 71 (`make reference_report`). Seventeen
  trial builds, listed in the record of run 10, did not keep them. The check's solver stops at a fixed conflict limit, so the
  item is listed in `signoff/pending` as a fault of the sign-off command. The project's own proof (`make
  bus_error_equiv`, guided by the 1.0 synthesis) passed in run 10 with `scan_en` at 0, and the
  sign-off's `rtl` check, which rests partly on random simulation, passed too.
- No mutant of the sign-off's draw falls in the new decode, so the level lists four faults of its own,
  which the sign-off saw caught in run 10 (Testbench, section Release 1.1). They run against the
  testbench only, not against the four-state check.
- The sign-off DRC of runs 08 and 10 did not cover the write decode or the read hold buffers, and 1.1 adds one
  stock marker (`V5.M6.AUX.2`) on the new wire from `write_addr[0]`.

Closed in release 1.0, with the figures of run 07:

- The SRAMs are clocked from a spine of their own ahead of their launch registers. With the narrower
  hold repair this took the hold buffers from 6,228 (run 04) to 4,235 (runs 06 and 07, run record
  Closure at the frozen outline).
- A post-route ECO stage runs on every build.
- Every testbench run holds each group to its exact latency, which catches the last control mutant.
- The project's SRAM model has a directed access test.
- The hand-off views are compared with committed copies by the sign-off.

Open since release 1.0, none of them a miss of a target:

- The SRAM figures (read path, power, drop) rest on the kit's typical-only views, and the GDS holds the
  SRAMs as empty cells, so DRC and LVS took them as black boxes.
- The DRC deck covers 52 of the die's 260 windows, LVS traces metal without extracting devices, and the
  kit has no antenna rules.
- The SRAMs lead their launch registers by 16 to 19 ps at the fast corner, short of the 35 ps that the
  clock tree script aims at, because the clock port sits at the south edge. 69 hold buffers remain at
  SRAM inputs.
- Equivalence and the sign-off RTL check compare with `scan_en` at 0 only. In the RTL check of run 07,
  1,093 of 24,374 compare points rest on random simulation.
- The exact group latency is fitted to the frozen RTL (three depths measured in RTL simulation), and
  groups whose occasion ends while the previous group is finishing are not held to it (testbench notes,
  section Placing the stalls).
- There is no timing model of the `shift` mode.

## Hand-off views

`make views` builds the views from the finished layout into `build/views/`:

| View | Files |
| --- | --- |
| Layout | `srs_toa.gds` |
| Abstract | `srs_toa.lef`, M1 to M7 obstructed, supply straps on M8 and M9 |
| Netlist and parasitics | `srs_toa.v`, `srs_toa.spef` |
| Timing models | `srs_toa_SS.lib`, `srs_toa_TT.lib`, `srs_toa_FF.lib`, one corner a session |
| Constraints | `srs_toa_func_SS.sdc` and so on, both modes at each corner, port budgets as fixed delays |
| Timing reports | `reports/MODE_CORNER_summary.rpt` and `_paths.rpt`, and `reports/models.rpt`, the corner check of the models |
| Scan chains | `srs_toa_chains.txt` |

The LEF and the three timing models are committed under `views/` and the sign-off compares them with
the ones just built. `make views` also builds the same set for release 1.1 into `build/bus_error/views/`,
whose timing models are committed under `views/bus_error/` and whose LEF is compared with the 1.0 one,
and for release 1.2 into `build/recovery/views/`, with its timing models under `views/recovery/` and
its LEF compared with the 1.0 one too.
The integration notes (`doc/integration.rst`) are the reference for the integrator.

## Tools needed

- The `signoff` command, which is the project's sign-off. Only SIGNOFF PASS signs the block off.
- The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`.
- OpenROAD, in which the project's checks can also run, KLayout for the GDS merge and the layout
  picture, and Verilator.
- The ASAP7 platform of OpenROAD-flow-scripts, found through `FLOW_HOME` (default `/opt/orfs/flow`).
- Python 3 with NumPy for the model.

## Building and testing

The test command, which CI runs on a clean checkout through `.ci/run`:

    make test

It runs the model's self-checks, the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` checks, the SRAM model test, synthesis and the flow through placement, equivalence of the
placed netlist with the RTL, the early sign-off on the placed layout, the floorplan and scan check, and
for release 1.1 the `lock`, `design` and `bench` checks, the patched testbench in the project's simulator
and the early sign-off on its synthesized netlist, and for release 1.2 the 1.0 and 1.1 layouts with their
release digests, the 1.2 synthesis and flow through the clock tree, with the chain check on the
clock-tree database. It ends with a line `N passed, N failed`. The rest of release 1.2 (routing, the
recovery stage, the views, the sign-off and the project checks on the final layout, and the faults) is
left to `make signoff`.

| Target | Result |
| --- | --- |
| `make final` | synthesis, floorplan, power grid, placement with scan, clock tree, routing, ECO, finishing and the GDS, in `build/` |
| `make` | `make final`, `make bus_error`, `make recovery` and `make views` |
| `make views` | the hand-off views of the three releases in `build/views/`, `build/bus_error/views/` and `build/recovery/views/`, and the committed copies in `views/`, `views/bus_error/` and `views/recovery/` |
| `make bus_error` | the patched copy of the sources, its synthesis, the release digest check of the 1.0 layout, the ECO stage and the 1.1 GDS, in `build/bus_error/` |
| `make recovery` | the 1.2 synthesis of the patched copy, its layout with scan by clock leaf and the recovery stage, and the 1.2 GDS, in `build/recovery/`, after the digest checks of 1.0 and 1.1 |
| `make recovery_chains`, `make recovery_hold_buffers` | the chain check on the 1.2 clock-tree and final databases, and the hold-buffer bounds of 1.2 |
| `make signoff` | the three levels, 1.0, 1.1 and 1.2 in turn: the views, the whole sign-off, then the project's own checks |
| `make bus_error_sim`, `make bus_error_xcheck`, `make bus_error_equiv` | the patched testbench, the four-state check and the equivalence proof of release 1.1 |
| `make choices`, `make reference_report` | the rerun of the 1.0 synthesis with its operator choices in `build/choices/`; the operators that the 1.1 reference does not build as 1.0, and its lane products against the 1.0 netlist |
| `make sim`, `make sram_model` | every testbench run in the project's simulator, the SRAM model test |
| `make equiv`, `make early` | equivalence of the placed netlist, early sign-off of the placed layout |
| `make picture`, `make picture_bus_error` | `doc/layout.png` from the GDS, `doc/bus_error_window.png` of the ECO window |

A stage is redone when the content of its inputs changes. `build/` may be a link to a folder elsewhere.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `phasor12_rom.sv` and `phasor8_rom.sv` are generated by `model/gen_phasor_rom.py` |
| `sim/` | simulation models of the SRAM macro and the clock-gate cell for the project's own simulations |
| `model/` | bit-exact reference model, group latency, physical channel stimulus, case generator and self-checks |
| `tests/cases/` | generated test vectors (configuration, samples, expected result beats and latencies) |
| `tests/faults/` | faults of the release 1.1 decode, and of the 1.2 scan chains, that the sign-off plants in a copy |
| `tb/` | top-level testbench, SRAM model test, four-state reset check, scan shift bench |
| `eco/bus_error/` | release 1.1: the RTL and testbench patches and the design file of the level |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, power grid, placement and scan, clock tree, routing, ECO, finishing, the release 1.1 ECO, hand-off views and picture, one script a stage, and for release 1.2 the scan stitch by clock leaf, the sizing of weak inverters and the recovery |
| `scripts/` | the project's own checks (floorplan and chains, Vt share, clock gating, clock balance, scan chains, hold-buffer bounds), the power and area breakdown, the hold buffer report and the netlist cone comparison |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `views/` | committed abstract and timing models, written by `make views`, with those of release 1.1 in `views/bus_error/` and of release 1.2 in `views/recovery/` |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, integration notes |
| `runs/` | run table and the records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
