# srs_toa

`srs_toa` estimates the time of arrival of up to eight UEs that share one comb of an NR positioning
SRS occasion, for a positioning base-station receiver. It despreads the comb subcarriers of two
antennas by the group's Zadoff-Chu sequence, stores them in one half of a buffer of eight 256x64
SRAMs, ranks the UEs in a coarse ordering pass, and then searches each UE's window of 32 delay
hypotheses with eight correlator lanes, strongest first, cancelling every detected UE from the stored
samples before it searches the next. It is one flat ASAP7 block with a 1.0 GHz core clock, a
synchronous 500 MHz AXI4-Lite control port and full scan.

![Routed layout of release 1.0](doc/layout.png)

The routed block of release 1.0, signal layers M2 to M5 (`make picture`, from the 1.0 layout of run 07
rebuilt with its release digests): the SRAMs in two rows on the west side with their pin channels, the
sample band between the rows, and the lanes, detect and result in the east part.

## Releases

Each release is signed off as a level of its own, and only SIGNOFF PASS signs a release off. The
newest signed-off release is 1.0. The releases, their figures and their closed and open items are
described in [doc/releases.rst](doc/releases.rst).

| Release | Level | What changed | Sign-off | Run | Commit |
| --- | --- | --- | --- | --- | --- |
| 1.0 | `srs_toa` | the block as specified | SIGNOFF PASS | 07 | 0e77fb3 |
| 1.1 | `srs_toa_bus_error` | SLVERR for an address without a register, as a functional ECO on the routed 1.0 layout | SIGNOFF OPEN (equivalence) | 10 | 4cd2809 |
| 1.2 | `srs_toa_recovery` | the 1.1 RTL laid out again from synthesis, to recover area and power | SIGNOFF OPEN (power goal) | 12 | d95b17e |
| 1.3 | `srs_toa_sram_gating` | SRAM clock gating | in progress | | |

Release 1.0 meets every target. Its open items, none of them a miss of a target, are the SRAM's
typical-only views and empty layout, the partial DRC and LVS and the kit's lack of antenna rules, the
short lead of the SRAM clock at the fast corner, equivalence with `scan_en` at 0 only, the fit of the
exact group latency and the missing timing model of the `shift` mode.

Release 1.1 is not signed off. Equivalence of its netlist with the synthesized patched RTL leaves 36
registers undecided, and the item is listed in `signoff/pending` as a fault of the sign-off command
(a `tool:` item). The project's own proof (`make bus_error_equiv`, guided by the 1.0 synthesis)
passed in run 10 with `scan_en` at 0, and the sign-off's `rtl` check, which rests partly on random
simulation, passed too.

Release 1.2 is not signed off. Its power at TT on the workload is over the goal that the release set
itself, and the item stands in `signoff/pending`. Every other check of the level passed in run 12.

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
Release 1.3 adds timing models of the `shift` mode (`srs_toa_shift_SS.lib` and so on, written from the
resolved shift SDC), and its six models are committed under `views/sram_gating/`. Note that the
kit's scan flops keep an unconditional setup and hold arc on D, so `scan_en` at 1 removes no
functional path, and shift models written once from the 1.2 layout differ from the func ones in a
few lines only (minimum periods by under 0.01 ps).
The integration notes (`doc/integration.rst`) are the reference for the integrator.

## Tools needed

- The `signoff` command, which is the project's sign-off. Only SIGNOFF PASS signs the block off.
- The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`.
- OpenROAD, in which the project's checks can also run, KLayout for the GDS merge and the layout
  picture, and Verilator.
- The ASAP7 platform of OpenROAD-flow-scripts, found through `FLOW_HOME` (default `/opt/orfs/flow`).
- Python 3 with NumPy for the model.

Everything that is specific to the synthesis, layout, simulation and equivalence tools (the make
include with their command lines, the synthesis scripts, the equivalence job and the log excerpts) is
in `tools/`.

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
| `make sram_gating_sim`, `make sram_gating_bench`, `make sram_gating_xcheck` | the workload and stall runs and all runs of the 1.1 testbench on the 1.3 copy with the macro gating check, and the four-state check of release 1.3 |
| `make choices`, `make reference_report` | the rerun of the 1.0 synthesis with its operator choices in `build/choices/`; the operators that the 1.1 reference does not build as 1.0, and its lane products against the 1.0 netlist |
| `make sim`, `make sram_model` | every testbench run in the project's simulator, the SRAM model test |
| `make equiv`, `make early` | equivalence of the placed netlist, early sign-off of the placed layout |
| `make picture`, `make picture_recovery`, `make picture_bus_error` | `doc/layout.png` from the GDS, `doc/recovery_layout.png` of the 1.2 layout in the same way, `doc/bus_error_window.png` of the ECO window |

A stage is redone when the content of its inputs changes. `build/` may be a link to a folder elsewhere.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `phasor12_rom.sv` and `phasor8_rom.sv` are generated by `model/gen_phasor_rom.py` |
| `sim/` | simulation models of the SRAM macro and the clock-gate cells for the project's own simulations |
| `model/` | bit-exact reference model, group latency, physical channel stimulus, case generator and self-checks |
| `tests/cases/` | generated test vectors (configuration, samples, expected result beats and latencies) |
| `tests/faults/` | faults of the release 1.1 decode, of the 1.2 scan chains and of a 1.3 macro clock gate, planted in a copy |
| `tb/` | top-level testbench, SRAM model test, four-state reset check, scan shift bench |
| `eco/bus_error/` | release 1.1: the RTL and testbench patches and the design file of the level |
| `eco/sram_gating/` | release 1.3: the RTL patch, the design file of the level and the macro gating check |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, power grid, placement and scan, clock tree, routing, ECO, finishing, the release 1.1 ECO, hand-off views and picture, one script a stage, and for release 1.2 the scan stitch by clock leaf, the sizing of weak inverters and the recovery |
| `scripts/` | the project's own checks (floorplan and chains, Vt share, clock gating, clock balance, scan chains, hold-buffer bounds), the power and area breakdown, the hold buffer report, the netlist cone comparison and the expected power of release 1.3 |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `views/` | committed abstract and timing models, written by `make views`, with those of release 1.1 in `views/bus_error/` and of release 1.2 in `views/recovery/` |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, integration notes, releases (`releases.rst`) |
| `runs/` | run table and the records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
