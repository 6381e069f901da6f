# srs_toa

`srs_toa` estimates the time of arrival of up to eight UEs that share one comb of an NR positioning
SRS occasion, for a positioning base-station receiver. It despreads the comb subcarriers of two
antennas by the group's Zadoff-Chu sequence, stores them in one half of a buffer of eight 256x64
SRAMs, ranks the UEs in a coarse ordering pass, and then searches each UE's window of 32 delay
hypotheses with eight correlator lanes, strongest first, cancelling every detected UE from the stored
samples before it searches the next. It is one flat ASAP7 block with a 1.0 GHz core clock, a
synchronous 500 MHz AXI4-Lite control port and full scan.

![Routed layout of release 1.3](doc/sram_gating_layout.png)

The routed block of release 1.3, signal layers M2 to M5 (`make picture_sram_gating`, from the 1.3
layout of run 14): the SRAMs in two rows on the west side with their pin channels, which hold the
macro clock gates, the sample band between the rows, and the lanes, detect and result in the east
part.

## Releases

Each release is signed off as a level of its own, and only SIGNOFF PASS signs a release off. The
newest signed-off release is 1.3. The releases, their figures and their closed and open items are
described in [doc/releases.rst](doc/releases.rst).

| Release | Level | What changed | Sign-off | Run | Commit |
| --- | --- | --- | --- | --- | --- |
| 1.0 | `srs_toa` | the block as specified | SIGNOFF PASS | 07 | 0e77fb3 |
| 1.1 | `srs_toa_bus_error` | SLVERR for an address without a register, as a functional ECO on the routed 1.0 layout | SIGNOFF OPEN (equivalence) | 10 | 4cd2809 |
| 1.2 | `srs_toa_recovery` | the 1.1 RTL laid out again from synthesis, to recover area and power | SIGNOFF OPEN (power goal) | 12 | d95b17e |
| 1.3 | `srs_toa_sram_gating` | the 1.1 RTL with a clock gate for each SRAM macro, laid out again with the 1.2 flow | SIGNOFF PASS | 14, 15 | e560433, 591bb62 |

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

Release 1.3 meets every target and every locked limit, with nothing pending. Its power is 35.41 mW
at TT on the workload against 55.43 mW for 1.2 and the goal of 40.0 mW. The saving is measured
against the kit's typical-only SRAM view, which charges the macro clock pin at every edge, so a
compiled memory that gates its own clock would save less. The open items of 1.0 that concern the
SRAM views, DRC, LVS, antenna rules and equivalence with `scan_en` at 0 still stand.

## Targets and results, release 1.3 (level `srs_toa_sram_gating`)

Every figure comes from run 14, the record sign-off of the four levels from a clean clone of commit
e560433, which ended in **SIGNOFF PASS** for this level, and from the project's own checks of the same
run, unless the row says otherwise. Release 1.3 holds the locked limits of 1.0 and its own goals. Its
RTL is that of 1.1 with the macro clock gates, and its outline, pins and abstract are those of 1.0.
Figures that involve the SRAM rest on its typical-only timing and power views and are estimates. The
targets and figures of earlier releases are in [doc/releases.rst](doc/releases.rst).

| Target | Required | Measured | Status |
| --- | --- | --- | --- |
| Core clock `clk`, SS 0.63 V 100 C, 30 ps setup uncertainty, 5% OCV | 1.0 GHz, setup at least +15 ps (goal) | setup slack +29.2 ps (func, SS) | met |
| Hold, 8 ps uncertainty | met at SS and FF, at least +5 ps (goal) | +6.2 ps (FF, both modes), +20.9 ps (SS) | met |
| AXI clock `aclk`, divided and synchronous | 500 MHz | in the slack above; `aclk` crossing registers 2.0 ps (SS) after and 0.4 ps (FF) before `clk`, limit 30 ps | met |
| Scan shift | 100 MHz | setup slack +4,597 ps (shift, SS) | met |
| Modes | func and shift, full scan in 8 chains, clock gating | 8 chains of 985 flops on the clock-tree and final databases, shift simulation passes; 97.8% of 7,888 flops and all 8 macro clock pins gated | met |
| Port budgets | 450 ps `smp_`, 400 ps `res_`, 1.0 ns `s_axi_` and `irq` | sign-off `sdc`, `slack` and `clocks` checks pass; port skew 12.7 ps | met |
| Outline | the 1.0 outline, ports, pins and order | `frozen` passes; die 192.78 x 128.52 um (24,776 um2, the die-area goal), 59.5% routed; LEF equal to 1.0's | met, frozen |
| Routing layers | signal M1 to M7, M8 and M9 power only | no wire on M8 or M9 | met |
| Power (goal) | at most 40.0 mW at TT on the workload (1.2: 55.43) | 35.41 mW, of which SRAMs 18.70, registers 5.40, logic 8.50 and clock network 2.82 | met |
| Cell area (goal) | at most 8,200 um2 | 8,054.0 um2 | met |
| Hold buffers (project check) | at most 2,500 in all and 200 at scan inputs | 1,358 in all, 25 at scan inputs, none at SRAM inputs | met |
| SRAM clock | macro pins ahead of the launch registers by the 35 ps aim at FF, transition within the view's 227 ps at SS | 47.9 to 50.9 ps ahead, at most 60.7 ps | met |
| Macro gating | every macro clock edge with its chip enable asserted or in a stalled cycle | the gating check passes in the workload and stall runs (0.602 edges per cycle on the workload), and catches `sram_gate_stuck_open` | met |
| Static IR drop, 2 mW per SRAM | at most 3% per rail | 0.39% (2.7 mV) on VDD, 0.38% on VSS, at 35.41 mW (TT, workload) | met |
| Vt mix | SLVT at most 28% of cells | 3.5% | met |
| Results, throughput, stall | bit-exact against the model, the cycle counts of 1.1 | all twelve testbench runs pass with the figures of 1.0 (`ue_cycles` 6,550, group latency 59,068); gate-level runs pass; the four decode faults of 1.1 are caught | met |
| Size | about 50,000 cells plus eight SRAMs | 53,410 cells in the 1.3 synthesis | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.9% and 99.8%; 30 of 30 and 20 of 20 | met |
| Equivalence | the final netlist against the 1.3 synthesis and RTL | the sign-off's check passes, and the project's proof of the final netlist against the 1.3 RTL passes, both with `scan_en` at 0 | met |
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
and the early sign-off on its synthesized netlist, and for release 1.3 the `lock`, `design` and `bench`
checks, the gating check in the workload and stall runs with the four-state check of the 1.3 copy,
and the 1.0, 1.1 and 1.2 layouts with their release digests followed by the 1.3 synthesis and flow
through the clock tree, with the chain check on the 1.2 and 1.3 clock-tree databases. It ends with a
line `N passed, N failed` and took 23 min 33 s on a clean clone of e560433, beside another run of 8
threads. The rest of releases 1.2 and 1.3 (routing, the recovery stage, the views, the sign-off and
the project checks on the final layouts, the proof of the 1.3 netlist and the faults, among them the
stuck-open macro gate) is left to `make signoff`.

| Target | Result |
| --- | --- |
| `make final` | synthesis, floorplan, power grid, placement with scan, clock tree, routing, ECO, finishing and the GDS, in `build/` |
| `make` | `make final`, `make bus_error`, `make recovery`, `make sram_gating` and `make views` |
| `make views` | the hand-off views of the four releases in `build/views/`, `build/bus_error/views/`, `build/recovery/views/` and `build/sram_gating/views/`, and the committed copies in `views/` and its folders of the same names |
| `make bus_error` | the patched copy of the sources, its synthesis, the release digest check of the 1.0 layout, the ECO stage and the 1.1 GDS, in `build/bus_error/` |
| `make recovery` | the 1.2 synthesis of the patched copy, its layout with scan by clock leaf and the recovery stage, and the 1.2 GDS, in `build/recovery/`, after the digest checks of 1.0 and 1.1 |
| `make recovery_chains`, `make recovery_hold_buffers` | the chain check on the 1.2 clock-tree and final databases, and the hold-buffer bounds of 1.2 |
| `make sram_gating` | the 1.3 copy of the sources, its synthesis and its layout with the macro gates, and the 1.3 GDS, in `build/sram_gating/`, after the digest check of 1.2 |
| `make sram_gating_chains`, `make sram_gating_hold_buffers`, `make sram_gating_equiv` | the chain check and hold-buffer bounds of 1.3, and the proof of its final netlist against the 1.3 RTL |
| `make signoff` | the four levels, 1.0, 1.1, 1.2 and 1.3 in turn: the views, the whole sign-off, then the project's own checks |
| `make bus_error_sim`, `make bus_error_xcheck`, `make bus_error_equiv` | the patched testbench, the four-state check and the equivalence proof of release 1.1 |
| `make sram_gating_sim`, `make sram_gating_bench`, `make sram_gating_xcheck` | the workload and stall runs and all runs of the 1.1 testbench on the 1.3 copy with the macro gating check, and the four-state check of release 1.3 |
| `make choices`, `make reference_report` | the rerun of the 1.0 synthesis with its operator choices in `build/choices/`; the operators that the 1.1 reference does not build as 1.0, and its lane products against the 1.0 netlist |
| `make sim`, `make sram_model` | every testbench run in the project's simulator, the SRAM model test |
| `make equiv`, `make early` | equivalence of the placed netlist, early sign-off of the placed layout |
| `make picture`, `make picture_recovery`, `make picture_sram_gating`, `make picture_bus_error` | `doc/layout.png` from the 1.0 GDS, `doc/recovery_layout.png` and `doc/sram_gating_layout.png` of the 1.2 and 1.3 layouts in the same way, `doc/bus_error_window.png` of the ECO window |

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
| `flow/` | floorplan, power grid, placement and scan, clock tree, routing, ECO, finishing, the release 1.1 ECO, hand-off views and picture, one script a stage, for release 1.2 the scan stitch by clock leaf, the sizing of weak inverters and the recovery, and for release 1.3 the placement of the macro gates and their spine (in the placement and clock-tree scripts) |
| `scripts/` | the project's own checks (floorplan and chains, Vt share, clock gating, clock balance, scan chains, hold-buffer bounds), the power and area breakdown, the hold buffer report, the netlist cone comparison and the expected power of release 1.3 |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `views/` | committed abstract and timing models, written by `make views`, with those of release 1.1 in `views/bus_error/`, of release 1.2 in `views/recovery/` and of release 1.3, both modes, in `views/sram_gating/` |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, integration notes, releases (`releases.rst`) |
| `runs/` | run table and the records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
