# srs_toa

`srs_toa` estimates the time of arrival of up to eight UEs that share one comb of an NR positioning
SRS occasion, for a positioning base-station receiver. It despreads the comb subcarriers of two
antennas by the group's Zadoff-Chu sequence, stores them in one half of a buffer of eight 256x64
SRAMs, ranks the UEs in a coarse ordering pass, and then searches each UE's window of 32 delay
hypotheses with eight correlator lanes, strongest first, cancelling every detected UE from the stored
samples before it searches the next. It is one flat ASAP7 block with a 1.0 GHz core clock, a
synchronous 500 MHz AXI4-Lite control port and full scan, and a speed grade of the same block runs
its core at 1.1 GHz.

![Routed layout of release 1.5](doc/spares_layout.png)

The routed block of release 1.5, signal layers M2 to M5 with the spare clusters outlined in white
(`make picture_spares`, from the layout of trial 19d): the SRAMs in two rows on the west side with
their pin channels, the sample band between the rows, and the lanes, detect and result in the east
part, with the AXI slave along its north edge.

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
| 1.5 | `srs_toa_spares` | the 1.4 block laid out again with spare cells for metal-only fixes | SIGNOFF OPEN (equivalence, constrained endpoints) | 20, 21 | 7caefa0, 27fdd96 |

Release 1.1 is not signed off, because the sign-off's equivalence check leaves 36 registers of
three lane products undecided (a `tool:` item in `signoff/pending`); the project's own proof stands
in. Release 1.2 is not signed off, because its power is over the goal that it set itself. Release
1.3 meets every target, with nothing pending. Release 1.4 meets every target of its own and every
locked limit, with nothing pending, and is a drop-in for 1.3. Its period is 908 ps, 1 ps under
1.1 GHz, because the locked testbench toggles its clocks at a precision of 1 ps. Run 18, the release
run of all five levels with the bars of the sign-off command, passed 1.0, 1.3 and 1.4 with every
project check and gave the 1.4 layout of run 17. Release 1.5 meets every target of its own and
every project check, but it is not signed off: the sign-off's equivalence and constrained checks
cannot follow the spare flops on the scan chains (two `tool:` items), and the project's own proof,
its shift timing of those flops and its check that no other register input is unconstrained stand
in. The open items of 1.0 that concern the
SRAM's typical-only views, DRC on part of the die, LVS of the metal only, the kit's lack of antenna
rules and equivalence with `scan_en` at 0 still stand in every release.

## Targets and results, release 1.5 (level `srs_toa_spares`)

Every figure comes from run 20, the record sign-off of the six levels from a clean clone of commit
7caefa0, and from the project's own checks of the same run, unless the row says otherwise. Run 21,
the sign-off of the level alone at commit 27fdd96 on the same layout, gave the same figures and
passed the record check against them. Release 1.5 holds the locked limits of
1.0 and the goals of 1.4, unchanged. Its RTL is that of 1.3, and its outline, pins and abstract are
those of 1.0. Figures that involve the SRAM rest on its typical-only timing and power views and are
estimates. The targets and figures of earlier releases are in [doc/releases.rst](doc/releases.rst).

| Target | Required | Measured | Status |
| --- | --- | --- | --- |
| Core clock `clk`, SS 0.63 V 100 C, 30 ps setup uncertainty, 5% OCV | period at most 0.909 ns, setup at least +10 ps (goals) | 0.908 ns (1,101 MHz), setup slack +29.3 ps (func, SS) | met |
| Hold, 8 ps uncertainty | at least +5 ps at FF, both modes (goal) | +6.5 ps (FF, both modes) | met |
| AXI clock `aclk`, divided and synchronous | period at most 1.818 ns (goal) | 1.816 ns, in the slack above; `aclk` crossing registers 8.7 ps (SS) and 6.4 ps (FF) before `clk`, limit 30 ps | met |
| Spare clusters | 20 LVT cells each on a grid of about 15 um east of the SRAMs, two rows in the band, one at the closed end of each pin channel, at least 8 within 20 um of the AXI slave | 74 clusters, 1,480 cells, 200.7 um2: 53 east (5 on `aclk`), 13 in the band, 8 in the channels, 15 near the AXI slave | met |
| Spare coverage | every register within 20 um of a cluster of its own clock | worst 17.95 um (band, `clk`) and 17.79 um (east, `aclk`); the spare check passes on the clock-tree and final databases and catches its three faults | met |
| Spare flops on the chains | chains balanced, no chain ending on a spare, no unknown at a port or functional register after reset | 8 chains of 1,003 and 1,004 flops (7,880 and 148 spare), shift simulation passes, gate-level four-state run passes | met |
| Power (goal) | at most 42.0 mW at TT on the workload at 908 ps | 37.75 mW (1.4: 37.28), of which spare cells 0.03 and the clock network 3.26 (1.4: 2.81) | met |
| Cell area (goal) | at most 8,600 um2 | 8,378.0 um2 (1.4: 8,174.3) | met |
| Vt mix, hold buffers (project checks) | SLVT at most 28%; at most 2,500 hold buffers, 200 at scan inputs | SLVT 4.15%; 1,350 and 37 | met |
| SRAM clock | lead of at least 35 ps at FF, aim at most 50 ps; transition within 227 ps at SS | 39.4 to 41.2 ps; 60.7 ps | met |
| Equivalence | final netlist against the 1.4 synthesis and the 1.3 RTL | the `rtl` check and the project's proof against the 1.3 RTL pass with the spares; the sign-off's `equiv` check leaves 13 spare flops undecided (`tool:` item) | open |
| Constrained endpoints | every register input timed in some mode | the sign-off's timer shuts the spare clock gates in both modes, so the 13 scan inputs that spare flops feed are untimed (`tool:` item); with the gates held shut the project's check finds exactly those 13 and the 148 spare scan inputs unconstrained in each mode and nothing else, and catches the fault `endpoint_unconstrained` (run 21); its shift-mode check times all 161 spare hops, worst hold +11.7 ps | open |
| Outline, pins, abstract, routing layers, IR drop, DRC, LVS, function, cycle counts | as 1.4 | `frozen`, `rebuilt` (LEF equal to 1.0's), `routing`, `ir`, `drc`, `lvs`, `bench` and `gatesim` pass; all twelve testbench runs pass at 908 ps | met |

The spares cost 0.46 mW against 1.4, 0.03 mW of it in their clock gates and 0.45 mW in the 62 more
tree buffers that reach those gates. Release 1.5 is not signed off: the sign-off ends in SIGNOFF OPEN
on the two `tool:` items in `signoff/pending`, and the project's own checks named there stand in.

## Hand-off views

`make views` builds the views of every release from its finished layout, into `build/views/` for 1.0
and `build/NAME/views/` for the later releases (`bus_error`, `recovery`, `sram_gating`,
`speed_grade`, `spares`):

| View | Files |
| --- | --- |
| Layout | `srs_toa.gds` |
| Abstract | `srs_toa.lef`, M1 to M7 obstructed, supply straps on M8 and M9, the same file in every release |
| Netlist and parasitics | `srs_toa.v`, `srs_toa.spef` |
| Timing models | `srs_toa_SS.lib`, `_TT.lib`, `_FF.lib` for the func mode, and from 1.3 on `srs_toa_shift_SS.lib` and so on for the shift mode, one corner a session |
| Constraints | `srs_toa_func_SS.sdc` and so on, both modes at each corner, port budgets as fixed delays |
| Timing reports | `reports/MODE_CORNER_summary.rpt` and `_paths.rpt`, and `reports/models.rpt`, the corner check of the models |
| Scan chains | `srs_toa_chains.txt` |
| Spare list (1.5) | `srs_toa_spares.txt`, each cluster and spare cell with its cell, place, clock and tie net, for the metal fix |

The LEF and the timing models are committed under `views/` and its folders of the same names, and
the sign-off compares them with the ones just built, the 1.5 spare list too. The 1.4 and 1.5 views
are timed at 908 ps (`clk`) and 1,816 ps (`aclk`). The integration notes (`doc/integration.rst`) are
the reference for the integrator, with what an integrator of 1.4 must redo for 1.5.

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
1.3, 1.4 and 1.5, the patched testbench of 1.1 in the project's simulator, the gating check in the
workload and stall runs of 1.3 with its four-state check and at 908 ps, the one run that 1.4 and
1.5 share, and then the 1.5 synthesis and flow through the clock tree with the spare insertion,
the proof of the clock-tree netlist against the 1.3 RTL, the early sign-off on the placed 1.5
layout, and the floorplan and chain check and the spare check on the 1.5 clock-tree database. Once
the patched sources are made, three lanes run side by side: the 1.0 checks, the 1.1, 1.3 and 1.4
checks, and the 1.5 flow (8 threads, `CI_THREADS`) followed by the 1.5 checks; the function checks
take 6 threads (`NUM_THREADS`). Each step prints its time, and the run ends with a line `N passed,
N failed`. A clean clone of 8e173da passed 16 of 16 through `.ci/run` with an empty HOME in
17 min 3 s on an otherwise idle machine, within the 20-minute aim. Its lanes took 12 min 22 s (1.0),
16 min 58 s (1.1, 1.3 and 1.4) and 16 min 3 s (1.5), by the sums of their steps' times. The same
steps took 11 min 4 s at 0b2cb5c on the machine of run 20.
The 1.5 flow in CI starts from synthesis without the older layouts (`SPR_AFTER=`). The layouts of
1.0 to 1.4 and their release digests, routing and the recovery stage, the views, the sign-off and
the project checks on the final layouts, and the faults are left to `make signoff`.

| Target | Result |
| --- | --- |
| `make` | every layout and the views of every release |
| `make final`, `make bus_error`, `make recovery`, `make sram_gating`, `make speed_grade`, `make spares` | the layout of one release, from synthesis (or from the 1.0 database for 1.1) to the GDS, under `build/`, each after the digest check of the release before |
| `make views`, `make spares_views` | the hand-off views and their committed copies |
| `make signoff` | the layouts in order of release, each compared with its release digests (`runs/release_*.sha256`), then the six levels two at a time (`SIGNOFF_JOBS`) with the threads of `SIGNOFF_THREADS` split between them: the views, the whole sign-off, then the project's own checks. Run 20 took 177 min 10 s at 8 and then 15 threads, within four hours. |
| `make NAME_chains`, `make NAME_hold_buffers`, `make NAME_equiv` | the chain check, the hold-buffer bounds and the proof of the final netlist of a level (`recovery`, `sram_gating`, `speed_grade`, `spares`) |
| `make spares_spares`, `make spares_gate_xcheck`, `make spares_spare_hops`, `make spares_unconstrained` | the spare check on the 1.5 clock-tree and final databases, the gate-level four-state run of the final netlist, the shift-mode timing of the spare hops, and the unconstrained endpoints of the final database in each mode with the spare gates shut |
| `make sim`, `make bus_error_sim`, `make sram_gating_sim`, `make speed_grade_sim`, `make spares_sim` | the testbench runs of 1.0, of 1.1, and the gating runs of 1.3 and of 1.4 and 1.5 at 908 ps |
| `make test` | the CI steps above |
| `make picture_spares` and the like | the layout pictures under `doc/` |

A stage is redone when the content of its inputs changes. `build/` may be a link to a folder elsewhere.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `phasor12_rom.sv` and `phasor8_rom.sv` are generated by `model/gen_phasor_rom.py` |
| `sim/` | simulation models of the SRAM macro and the clock-gate cells for the project's own simulations |
| `model/` | bit-exact reference model, group latency, physical channel stimulus, case generator and self-checks |
| `tests/cases/` | generated test vectors (configuration, samples, expected result beats and latencies) |
| `tests/faults/` | faults of the release 1.1 decode, of the scan chains, of a 1.3 macro clock gate, and of the 1.5 spares and register timing, planted in a copy |
| `tb/` | top-level testbench, SRAM model test, four-state reset check, scan shift bench |
| `eco/bus_error/` | release 1.1: the RTL and testbench patches and the design file of the level |
| `eco/sram_gating/` | release 1.3: the RTL patch, the design file of the level and the macro gating check |
| `eco/speed_grade/` | release 1.4: the design file of the level, at 908 ps |
| `eco/spares/` | release 1.5: the gate-level four-state testbench of the final netlist |
| `constraints/` | SDC of the `func` and `shift` modes, and the 1.4 `func` SDC that sets the period of the first |
| `flow/` | floorplan, power grid, placement and scan, clock tree, routing, ECO, finishing, the release 1.1 ECO, hand-off views and picture, one script a stage, for release 1.2 the scan stitch by clock leaf, the sizing of weak inverters and the recovery, for release 1.3 the placement of the macro gates and their spine (in the placement and clock-tree scripts), for release 1.4 the lead delay of the register trees and the load rules of the recovery, and for release 1.5 the spare insertion (`flow/spares.tcl`) |
| `scripts/` | the project's own checks (floorplan and chains, Vt share, clock gating, clock balance, scan chains, hold-buffer bounds), the power and area breakdown, the hold buffer report, the netlist cone comparison, the expected power of release 1.3, the setup path classes, and for release 1.5 the spare check, the timing of the spare hops, the check of the unconstrained endpoints and the model copies of the gate-level four-state run |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `views/` | committed abstract and timing models, written by `make views`, with those of later releases in `views/bus_error/`, `views/recovery/`, `views/sram_gating/`, `views/speed_grade/` and `views/spares/`, which also holds the spare list |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, integration notes, releases (`releases.rst`) |
| `runs/` | run table and the records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
