# srs_toa

`srs_toa` estimates the time of arrival of up to eight UEs that share one comb of an NR positioning
SRS occasion, for a positioning base-station receiver. It despreads the comb subcarriers of two
antennas by the group's Zadoff-Chu sequence, stores them in one half of a buffer of eight 256x64
SRAMs, ranks the UEs in a coarse ordering pass, and then searches each UE's window of 32 delay
hypotheses with eight correlator lanes, strongest first, cancelling every detected UE from the stored
samples before it searches the next. It is one flat ASAP7 block with a 1.0 GHz core clock, a
synchronous 500 MHz AXI4-Lite control port and full scan, and a speed grade of the same block runs
its core at 1.1 GHz.

![Routed layout of release 1.4](doc/speed_grade_layout.png)

The routed block of release 1.4, signal layers M2 to M5 (`make picture_speed_grade`, from the 1.4
layout of commit 14a9f52): the SRAMs in two rows on the west side with their pin channels, which hold
the macro clock gates, the sample band between the rows, and the lanes, detect and result in the east
part.

## Releases

Each release is signed off as a level of its own, and only SIGNOFF PASS signs a release off. The
newest signed-off release is 1.4. The releases, their figures and their closed and open items are
described in [doc/releases.rst](doc/releases.rst).

| Release | Level | What changed | Sign-off | Run | Commit |
| --- | --- | --- | --- | --- | --- |
| 1.0 | `srs_toa` | the block as specified | SIGNOFF PASS | 07 | 0e77fb3 |
| 1.1 | `srs_toa_bus_error` | SLVERR for an address without a register, as a functional ECO on the routed 1.0 layout | SIGNOFF OPEN (equivalence) | 10 | 4cd2809 |
| 1.2 | `srs_toa_recovery` | the 1.1 RTL laid out again from synthesis, to recover area and power | SIGNOFF OPEN (power goal) | 12 | d95b17e |
| 1.3 | `srs_toa_sram_gating` | the 1.1 RTL with a clock gate for each SRAM macro, laid out again with the 1.2 flow | SIGNOFF PASS | 14, 15 | e560433, 591bb62 |
| 1.4 | `srs_toa_speed_grade` | the 1.3 RTL synthesized and laid out again at 1.1 GHz (908 ps) | SIGNOFF PASS | 17, 18 | ef608c8, fe2abb3 |

Release 1.1 is not signed off, because the sign-off's equivalence check leaves 36 registers of
three lane products undecided (a `tool:` item in `signoff/pending`); the project's own proof stands
in. Release 1.2 is not signed off, because its power is over the goal that it set itself. Release
1.3 meets every target, with nothing pending. Release 1.4 meets every target of its own and every
locked limit, with nothing pending, and is a drop-in for 1.3. Its period is 908 ps, 1 ps under
1.1 GHz, because the locked testbench toggles its clocks at a precision of 1 ps. Run 18, the release
run of all five levels with the bars of the sign-off command, passed 1.0, 1.3 and 1.4 with every
project check and gave the 1.4 layout of run 17. The open items of 1.0 that concern the
SRAM's typical-only views, DRC on part of the die, LVS of the metal only, the kit's lack of antenna
rules and equivalence with `scan_en` at 0 still stand in every release.

## Targets and results, release 1.4 (level `srs_toa_speed_grade`)

Every figure comes from run 17, the record sign-off of the five levels from a clean clone of commit
ef608c8, and from the project's own checks of the same run, unless the row says otherwise. Run 18,
the release sign-off of a clean clone of fe2abb3, found the same figures and layout. Release
1.4 holds the locked limits of 1.0 and its own goals. Its RTL is that of 1.3, and its outline, pins
and abstract are those of 1.0. Figures that involve the SRAM rest on its typical-only timing and
power views and are estimates. The targets and figures of earlier releases are in
[doc/releases.rst](doc/releases.rst).

| Target | Required | Measured | Status |
| --- | --- | --- | --- |
| Core clock `clk`, SS 0.63 V 100 C, 30 ps setup uncertainty, 5% OCV | 1.1 GHz, period at most 0.909 ns, setup at least +10 ps (goals) | 0.908 ns (1,101 MHz), setup slack +31.2 ps (func, SS) | met |
| Hold, 8 ps uncertainty | met at SS and FF, at least +5 ps (goal) | +7.8 ps (FF, both modes), +18.2 ps (SS) | met |
| AXI clock `aclk`, divided and synchronous | period at most 1.818 ns (goal) | 1.816 ns (550 MHz), in the slack above; `aclk` crossing registers 2.0 ps (SS) and 1.6 ps (FF) after `clk`, limit 30 ps | met |
| Scan shift | 100 MHz | setup slack +4,583 ps (shift, SS) | met |
| Modes | func and shift, full scan in 8 chains, clock gating | 8 chains of 985 flops on the clock-tree and final databases, shift simulation passes; 97.8% of 7,888 flops and all 8 macro clock pins gated | met |
| Port budgets | 450 ps `smp_`, 400 ps `res_`, 1.0 ns `s_axi_` and `irq`, at the 1.4 periods | sign-off `sdc`, `slack` and `clocks` checks pass; port skew 13.1 ps | met |
| Reset bounds | `rst_n` within one `clk` cycle, `aresetn` within one `aclk` cycle | 908 and 1,816 ps, from the period of the constraints | met |
| Outline | the 1.0 outline, ports, pins and order | `frozen` passes; die 192.78 x 128.52 um, 60.0% routed; LEF equal to 1.0's | met, frozen |
| Routing layers | signal M1 to M7, M8 and M9 power only | no wire on M8 or M9 | met |
| Power (goal) | at most 42.0 mW at TT on the workload at the 1.4 period (1.3: 35.41 at 1.0 GHz) | 37.28 mW, of which SRAMs 18.87, registers 6.16, logic 9.44 and clock network 2.81 | met |
| Cell area (goal) | at most 8,600 um2 | 8,174.3 um2 | met |
| Vt mix (project check) | SLVT at most 28% of cells | 4.07% | met |
| Hold buffers (project check) | at most 2,500 in all and 200 at scan inputs | 1,344 in all, 44 at scan inputs, none at SRAM inputs | met |
| SRAM clock | macro pins ahead of the launch registers by at least 35 ps at FF, transition within the view's 227 ps at SS | 59.5 to 61.1 ps ahead, at most 60.6 ps | met |
| Macro gating | every macro clock edge with its chip enable asserted or in a stalled cycle | the gating check passes in the workload and stall runs at 908 ps, and catches `sram_gate_stuck_open` | met |
| Static IR drop, 2 mW per SRAM | at most 3% per rail | 0.44% (3.1 mV) on VDD, 0.40% on VSS | met |
| Results, throughput, stall | bit-exact against the model, the cycle counts of 1.1 | all twelve testbench runs pass at 908 ps (`ue_cycles` 6,550, group latency 59,068); gate-level runs pass; the four decode faults of 1.1 are caught | met |
| Size | about 50,000 cells plus eight SRAMs | 54,391 cells in the 1.4 synthesis | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.9% and 99.8%; 30 of 30 and 20 of 20 | met |
| Equivalence | the final netlist against the 1.4 synthesis and the 1.3 RTL | the sign-off's checks pass, and the project's proof of the final netlist against the 1.3 RTL passes, both with `scan_en` at 0 | met |
| DRC, LVS | no class of error beyond a stock block's | 0 violations, LVS passes | met |

The SRAM figures rest on the kit's typical-only view and the fixed 2 mW a macro of the limits, so a
compiled memory must be checked for its cycle time and power at 1.1 GHz. The `cells` setting of the
sign-off limits (100,000) is a ceiling on synthesis, not the planned size.

## Hand-off views

`make views` builds the views of every release from its finished layout, into `build/views/` for 1.0
and `build/NAME/views/` for the later releases (`bus_error`, `recovery`, `sram_gating`,
`speed_grade`):

| View | Files |
| --- | --- |
| Layout | `srs_toa.gds` |
| Abstract | `srs_toa.lef`, M1 to M7 obstructed, supply straps on M8 and M9, the same file in every release |
| Netlist and parasitics | `srs_toa.v`, `srs_toa.spef` |
| Timing models | `srs_toa_SS.lib`, `_TT.lib`, `_FF.lib` for the func mode, and from 1.3 on `srs_toa_shift_SS.lib` and so on for the shift mode, one corner a session |
| Constraints | `srs_toa_func_SS.sdc` and so on, both modes at each corner, port budgets as fixed delays |
| Timing reports | `reports/MODE_CORNER_summary.rpt` and `_paths.rpt`, and `reports/models.rpt`, the corner check of the models |
| Scan chains | `srs_toa_chains.txt` |

The LEF and the timing models are committed under `views/` and its folders of the same names, and
the sign-off compares them with the ones just built. The 1.4 views are timed at 908 ps (`clk`) and
1,816 ps (`aclk`). The integration notes (`doc/integration.rst`) are the reference for the
integrator, with what an integrator of 1.3 must redo for 1.4.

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

It runs the function checks of every level and the flow of the newest level through the clock
tree: the model's self-checks, the SRAM model test, the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks of 1.0, the `lock`, `design` and `bench` checks of 1.1,
1.3 and 1.4, the patched testbench of 1.1 in the project's simulator, the gating check in the
workload and stall runs of 1.3 with its four-state check and of 1.4 at 908 ps, and then the 1.4
synthesis and flow through the clock tree, the proof of the clock-tree netlist against the 1.3 RTL,
the early sign-off on the placed 1.4 layout, and the floorplan and chain check on the 1.4
clock-tree database. Once the patched sources are made, three lanes run side by side: the 1.0
checks, the 1.1 and 1.3 checks, and the 1.4 flow (8 threads, `CI_THREADS`) followed by the 1.4
checks; the function checks take 6 threads (`NUM_THREADS`). Each step prints its time, and the run
ends with a line `N passed, N failed`. A clean clone of 1576459 passed 14 of 14 through `.ci/run`
with an empty HOME in 8 min 56 s on an otherwise idle machine, within the 20-minute aim. Its lanes
took 8 min 29 s (1.0, of which the 1.0 sign-off checks 8 min 21 s), 7 min 32 s (1.1 and 1.3) and
8 min 52 s (1.4).
The 1.4 flow in CI starts from synthesis without the older layouts (`SPG_AFTER=`). The layouts of
1.0 to 1.3 and their release digests, routing and the recovery stage, the views, the sign-off and
the project checks on the final layouts, and the faults are left to `make signoff`.

| Target | Result |
| --- | --- |
| `make` | every layout and the views of every release |
| `make final`, `make bus_error`, `make recovery`, `make sram_gating`, `make speed_grade` | the layout of one release, from synthesis (or from the 1.0 database for 1.1) to the GDS, under `build/`, each after the digest check of the release before |
| `make views`, `make speed_grade_views` | the hand-off views and their committed copies |
| `make signoff` | the five levels in turn: the views, the whole sign-off, then the project's own checks; each level's rebuilt layout is first compared with its release digests (`runs/release_*.sha256`) |
| `make NAME_chains`, `make NAME_hold_buffers`, `make NAME_equiv` | the chain check, the hold-buffer bounds and the proof of the final netlist of a level (`recovery`, `sram_gating`, `speed_grade`) |
| `make sim`, `make bus_error_sim`, `make sram_gating_sim`, `make speed_grade_sim` | the testbench runs of 1.0, of 1.1, and the gating runs of 1.3 and of 1.4 at 908 ps |
| `make test` | the CI steps above |
| `make picture_speed_grade` and the like | the layout pictures under `doc/` |

A stage is redone when the content of its inputs changes. `build/` may be a link to a folder elsewhere.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `phasor12_rom.sv` and `phasor8_rom.sv` are generated by `model/gen_phasor_rom.py` |
| `sim/` | simulation models of the SRAM macro and the clock-gate cells for the project's own simulations |
| `model/` | bit-exact reference model, group latency, physical channel stimulus, case generator and self-checks |
| `tests/cases/` | generated test vectors (configuration, samples, expected result beats and latencies) |
| `tests/faults/` | faults of the release 1.1 decode, of the scan chains and of a 1.3 macro clock gate, planted in a copy |
| `tb/` | top-level testbench, SRAM model test, four-state reset check, scan shift bench |
| `eco/bus_error/` | release 1.1: the RTL and testbench patches and the design file of the level |
| `eco/sram_gating/` | release 1.3: the RTL patch, the design file of the level and the macro gating check |
| `eco/speed_grade/` | release 1.4: the design file of the level, at 908 ps |
| `constraints/` | SDC of the `func` and `shift` modes, and the 1.4 `func` SDC that sets the period of the first |
| `flow/` | floorplan, power grid, placement and scan, clock tree, routing, ECO, finishing, the release 1.1 ECO, hand-off views and picture, one script a stage, for release 1.2 the scan stitch by clock leaf, the sizing of weak inverters and the recovery, for release 1.3 the placement of the macro gates and their spine (in the placement and clock-tree scripts), and for release 1.4 the lead delay of the register trees and the load rules of the recovery |
| `scripts/` | the project's own checks (floorplan and chains, Vt share, clock gating, clock balance, scan chains, hold-buffer bounds), the power and area breakdown, the hold buffer report, the netlist cone comparison, the expected power of release 1.3 and the setup path classes |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `views/` | committed abstract and timing models, written by `make views`, with those of later releases in `views/bus_error/`, `views/recovery/`, `views/sram_gating/` and `views/speed_grade/` |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, integration notes, releases (`releases.rst`) |
| `runs/` | run table and the records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
