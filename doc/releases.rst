================
srs_toa releases
================

``srs_toa`` is released as one flat ASAP7 block, and each release is signed
off as a level of its own by the sign-off command. A release is signed off
only when its level ends in SIGNOFF PASS. The levels of releases 1.1 to 1.5
include the locked limits of 1.0, so every target of release 1.0 applies to
them as well, and they keep the outline, pins, pin order and abstract of
1.0.


Release 1.0
===========

Release 1.0 is the level ``srs_toa``, the block as srs_toa specification
describes it, built in ``build/``. The RTL was frozen at commit 3b2ac1e and
the outline at commit 761fe93.

Sign-off
--------

Run 07, the release sign-off of commit 0e77fb3 with the release bars of the
sign-off command, ended in **SIGNOFF PASS**. The released layout has the
digests of ``runs/release_1.0.sha256``, and make compares every rebuilt 1.0
layout with them before it builds the later releases. Runs 08, 09, 10, 12
and 14 ended in SIGNOFF PASS for this level again, run 09 with the release
bars and runs 12 and 14 from a clean clone.

Figures
-------

Every figure comes from run 07, the release sign-off of commit 0e77fb3 with
the sign-off command's release bars, which ended in **SIGNOFF PASS**, and from
the project's own checks of the same run, unless the row says otherwise. Run
06 (54af36d), the closure run, run 08 (94d8b18), the record run of release
1.1, run 09 (56e8d7c), the release run of 1.1 from a clean clone, and run 10
(4cd2809), the record run of the 1.1 reference, gave the same figures from the
same layout, and runs 09 and 10 again ended in **SIGNOFF PASS** for this
level, run 09 with the release bars. The RTL is frozen at commit 3b2ac1e and
the outline at 761fe93. Figures that involve the SRAM rest on its typical-only
timing and power views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 26 40 12

   * - Target
     - Required
     - Measured
     - Status
   * - Core clock ``clk``, SS 0.63 V 100 C, 30 ps setup uncertainty, 5% OCV
     - 1.0 GHz
     - setup slack +40.0 ps (func, SS)
     - met
   * - Hold, 8 ps uncertainty
     - met at SS and FF
     - +7.1 ps (FF, both modes), +21.7 ps (SS)
     - met
   * - AXI clock ``aclk``, divided and synchronous
     - 500 MHz
     - in the slack above; ``aclk`` crossing registers 0.3 ps (SS) and 0.6 ps
       (FF) after ``clk``, limit 30 ps
     - met
   * - Scan shift
     - 100 MHz
     - setup slack +4,655 ps (shift, SS)
     - met
   * - Modes
     - func and shift, full scan in 8 chains, clock gating
     - 8 chains of 985 flops, shift simulation passes; 97.8% of 7,888 flops
       clock gated
     - met
   * - Port budgets
     - 450 ps ``smp_``, 400 ps ``res_``, 1.0 ns ``s_axi_`` and ``irq``
     - sign-off ``sdc``, ``slack`` and ``clocks`` checks pass; port skew 11
       ps
     - met
   * - Outline
     - 3:2 from 56% at the start, 2 um SRAM halos
     - die 192.78 x 128.52 um (24,776 um2, the die-area goal), core 186.30 x
       124.20 um, 55.4% at the start (floorplan of 761fe93), 60.8% routed
     - met, frozen
   * - Routing layers
     - signal M1 to M7, M8 and M9 power only
     - no wire on M8 or M9
     - met
   * - Static IR drop, 2 mW per SRAM
     - at most 3% per rail
     - 0.65% (4.5 mV) on VDD, 0.61% on VSS, at 55.55 mW (TT, workload)
     - met
   * - Vt mix
     - SLVT at most 28% of cells
     - 5.2%
     - met
   * - Loop turnaround
     - at most 32 cycles
     - an RTL assertion holds every pass of every testbench run to 32 cycles
       (24 at ``LANES`` = 8 in RTL simulation at the freeze, 3b2ac1e)
     - met
   * - Throughput per UE, M = 816
     - 6,560 cycles
     - ``ue_cycles`` 6,550
     - met
   * - Group time
     - well inside the 0.5 ms slot (500,000 cycles)
     - exact group latency 59,068 cycles from the last sample, 59,054 queued;
       ``group_cycles`` 116,490 with the next occasion queued
     - met
   * - Stall
     - each stalled cycle adds exactly one, results bit-exact
     - every stalled cycle added one in every run, 56 (M = 816) and 218 (M =
       22) at 10% random with seed 1, 6,319 and 4,215 directed; seeds 2 and 3
       give 85 and 34, 172 and 292 (commit 8478e5c)
     - met
   * - Results
     - bit-exact against the model
     - all twelve testbench runs pass; gate-level runs pass on both netlists
     - met
   * - Size
     - about 50,000 cells plus eight SRAMs
     - 54,480 cells at ``LANES`` = 8, the nearest of 6 to 10 that meets
       throughput
     - met
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 99.9% and 99.8%; 30 of 30 and 20 of 20
     - met
   * - DRC, LVS
     - no class of error beyond a stock block's
     - 0 violations, LVS passes
     - met

.. figure:: layout.png
   :alt: The routed 1.0 block, signal layers M2 to M5

   The routed 1.0 block, drawn by ``make picture`` from the 1.0 layout of run
   07 rebuilt with its release digests.

Closed
------

Closed in release 1.0, with the figures of run 07:

- The SRAMs are clocked from a spine of their own ahead of their launch
  registers. With the narrower hold repair this took the hold buffers from
  6,228 (run 04) to 4,235 (runs 06 and 07, run record Closure at the frozen
  outline).
- A post-route ECO stage runs on every build.
- Every testbench run holds each group to its exact latency, which catches the
  last control mutant.
- The project's SRAM model has a directed access test.
- The hand-off views are compared with committed copies by the sign-off.

Open
----

Open since release 1.0, none of them a miss of a target:

- The SRAM figures (read path, power, drop) rest on the kit's typical-only
  views, and the GDS holds the SRAMs as empty cells, so DRC and LVS took them
  as black boxes.
- The DRC deck covers 52 of the die's 260 windows, LVS traces metal without
  extracting devices, and the kit has no antenna rules.
- The SRAMs lead their launch registers by 16 to 19 ps at the fast corner,
  short of the 35 ps that the clock tree script aims at, because the clock
  port sits at the south edge. 69 hold buffers remain at SRAM inputs.
- Equivalence and the sign-off RTL check compare with ``scan_en`` at 0 only.
  In the RTL check of run 07, 1,093 of 24,374 compare points rest on random
  simulation.
- The exact group latency is fitted to the frozen RTL (three depths measured
  in RTL simulation), and groups whose occasion ends while the previous group
  is finishing are not held to it (Testbench, section Placing the stalls).
- There is no timing model of the ``shift`` mode.


Release 1.1
===========

Release 1.1 is the level ``srs_toa_bus_error``, built in ``build/bus_error/``.
It answers an AXI access to an address without a register with SLVERR, where
release 1.0 answered OKAY (srs_toa interface, section Release 1.1). It is a
functional ECO on the routed 1.0 layout, designed in srs_toa specification,
section Release 1.1. The 1.0 RTL, bench and scripts are unchanged and still
rebuild the 1.0 layout with the digests of the release. The RTL and bench
changes are patches in ``eco/bus_error/``. A layout script adds 24 cells in a
window along the north edge, where it replaces filler and decap, and moves,
resizes or removes no other 1.0 cell. Outline, pins and abstract are those of
1.0.

Sign-off
--------

Run 10, the record run of commit 4cd2809, ended in **SIGNOFF OPEN** for this
level. Every check passed except equivalence, which stands open as a fault of
the sign-off command (see Open below). Runs 08 (94d8b18) and 09 (56e8d7c, the
release run from a clean clone) gave the same layout and figures, and in run
09 the release bars made the same open item **SIGNOFF FAIL**. **Release 1.1 is
therefore not signed off.** The 1.1 layout has the run 09 digests of
``runs/release_1.1.sha256``, and make compares the rebuilt 1.1 layout with
them before the 1.1 sign-off and the 1.2 build. Runs 12 and 14 ran the
equivalence item again, and it left the same 36 registers undecided.

Figures
-------

Every figure comes from run 10. Only the rows that the ECO moves or adds are
listed. The other rows were measured again in run 10 and read as for release
1.0, except the size. The 1.1 reference for equivalence, the patched RTL
synthesized with the operator choices of the 1.0 synthesis, has 54,385 cells,
while the layout keeps the 1.0 netlist with 24 cells added.

.. list-table::
   :header-rows: 1
   :widths: 22 26 40 12

   * - Target
     - Required
     - Measured
     - Status
   * - Response of an address without a register
     - SLVERR, no register changed, read data 0
     - The twelve patched testbench runs pass in the sign-off's two-state
       build and in the project's four-state simulator. The four-state check
       of the responses passes.
     - met
   * - Faults of the decode
     - each caught by the testbench
     - The sign-off's ``faults`` check caught all four (a hole answered OKAY,
       a UE write aliased from a hole, RECIP answered SLVERR, the write
       response decoded from the read address).
     - met
   * - Core clock, setup
     - 1.0 GHz
     - +40.0 ps (func, SS), as 1.0
     - met
   * - Hold
     - met at SS and FF
     - +7.0 ps (FF, both modes), worst output port +22.7 ps
       (``s_axi_bresp[1]``, FF)
     - met
   * - Added cells (goal)
     - at most 26
     - 24
     - met
   * - Removed 1.0 cells (goal)
     - 0
     - 0, and none resized or moved
     - met
   * - Rerouted nets (goal)
     - at most 50
     - 48
     - met
   * - Freeze
     - ports, pins, pin order, outline, placement, clock tree
     - ``frozen`` passes with 0 changes on each
     - met
   * - Abstract
     - equal to 1.0's
     - The ``rebuilt`` check passes against the committed 1.0 LEF.
     - met
   * - Scan
     - 8 chains
     - 8 chains of 985 flops, as 1.0. The shift simulation passes.
     - met
   * - Static IR drop, power
     - at most 3% per rail
     - 0.65% on VDD at 55.55 mW (TT, workload)
     - met
   * - Coverage, mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 99.9% and 99.8%, 30 of 30 and 20 of 20
     - met
   * - DRC, LVS
     - no class of error beyond a stock block's
     - 0 violations in the deck's 52 windows, which cover the ECO window only
       from x = 115.7 to 154.0 um. LVS passes.
     - met
   * - Equivalence
     - the final netlist proved against the synthesized patched RTL
     - 36 of the 7,889 registers that the check compares stay undecided, in
       three lane products that the reference builds with 60 full adders for
       the 71 of the layout. The project's proof against the patched RTL
       passes with ``scan_en`` at 0.
     - open, ``tool:``

Closed
------

Closed in release 1.1, with the figures of runs 08 and 10:

- An access to an address without a register is answered with SLVERR
  (srs_toa interface, section Release 1.1). No port, clock, budget or
  register changes, and the response timing in cycles is that of 1.0.
- The ECO adds 24 cells (decode, an AND gate and four hold buffers for each
  response) in a window of 83.73 x 2.16 um, freed of filler and decap and
  refilled, and reroutes 48 nets. The 1.0 layout is rebuilt from unchanged
  scripts and compared with the release digests before the ECO starts.
- The timing models gain an ``aclk`` arc and an ``aresetn`` arc on
  ``s_axi_bresp[1]`` and ``s_axi_rresp[1]`` and are reissued in
  ``views/bus_error/``. The LEF is that of 1.0.

Open
----

Open in release 1.1:

- Equivalence of the 1.1 netlist with the synthesized patched RTL (the
  sign-off's ``equiv``) leaves 36 registers undecided. The reference is
  synthesized with the operator choices of a rerun of the 1.0 synthesis
  (``make choices``), whose netlist must equal the 1.0 one. It follows 152 of
  its 157 operators. Two are new in the register slave, and the three others
  are the 11 x 8 products behind the 36 registers, built with 60 full adders
  where the layout has 71 (``make reference_report``). Seventeen trial
  builds, listed in the record of run 10, did not keep them. The check's
  solver stops at a fixed conflict limit, so the item is listed in
  ``signoff/pending`` as a fault of the sign-off command. The project's own
  proof (``make bus_error_equiv``, guided by the 1.0 synthesis) passed in run
  10 with ``scan_en`` at 0, and the sign-off's ``rtl`` check, which rests
  partly on random simulation, passed too.
- No mutant of the sign-off's draw falls in the new decode, so the level lists
  four faults of its own, which the sign-off saw caught in run 10 (Testbench,
  section Release 1.1). They run against the testbench only, not against the
  four-state check.
- The sign-off DRC of runs 08 and 10 did not cover the write decode or the
  read hold buffers, and 1.1 adds one stock marker (``V5.M6.AUX.2``) on the
  new wire from ``write_addr[0]``.


Release 1.2
===========

Release 1.2 is the level ``srs_toa_recovery``, built in ``build/recovery/``.
It lays the 1.1 RTL out again from synthesis, as a drop-in for 1.1 with the
outline, pins, abstract, arcs and budgets of 1.1, to recover area and power.
Its scan chains are stitched by clock leaf after the clock tree, its hold
repair may use the kit's delay cells, and a recovery stage after routing
returns cells to LVT and to smaller drives. The stages and targets are given
in srs_toa specification, section Release 1.2.

Sign-off
--------

Run 12, the record run of commit d95b17e on a clean clone, ended in
**SIGNOFF OPEN** for this level. Every check passed except the power goal,
which stands open in ``signoff/pending``. **Release 1.2 is therefore not
signed off**, and no release run followed. Run 11 records the trial layouts
that led to it. The 1.2 layout has the run 12 digests of
``runs/release_1.2.sha256``, which make compares with the rebuilt 1.2 layout
before the 1.2 sign-off and the 1.3 build. Run 14 rebuilt the same layout and
gave the same verdict and figures.

Figures
-------

Every figure comes from run 12. Only the rows of the release's own targets and
those that it moves are listed.

.. list-table::
   :header-rows: 1
   :widths: 22 26 40 12

   * - Target
     - Required
     - Measured
     - Status
   * - Function
     - the 1.1 RTL and testbench, unchanged
     - The twelve patched testbench runs pass in the sign-off, the gate-level
       runs pass on the 1.2 netlist, and the four decode faults of 1.1 are
       caught.
     - met
   * - Coverage, mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 99.9% and 99.8%, 30 of 30 and 20 of 20
     - met
   * - Core clock, setup (goal)
     - at least +15 ps (func, SS)
     - +28.9 ps (func, SS)
     - met
   * - Hold (goal)
     - at least +5 ps (FF, both modes)
     - +6.9 ps (FF, both modes), +22.3 ps (SS)
     - met
   * - Cell area (goal)
     - at most 8,200 um2 (1.0: 8,366)
     - 8,159.3 um2
     - met
   * - Power (goal)
     - at most 55.0 mW at TT on the workload (1.0: 55.55)
     - 55.433 mW, of which SRAMs 38.62, registers 5.42, logic 8.57 and clock
       network 2.83
     - open
   * - Hold buffers (project check)
     - at most 2,500 in all and 200 at scan inputs (1.0: 4,235 and 1,905)
     - 1,426 in all, 17 at scan inputs, none at SRAM inputs
     - met
   * - SRAM clock
     - ahead of the launch registers by the 35 ps aim at FF
     - 43.6 to 46.0 ps (1.0: 15.8 to 19.3 ps)
     - met
   * - Scan
     - 8 chains within one flop, a lockup latch at each change of clock,
       ``aclk`` flops in one run
     - 8 chains of 985 flops on the clock-tree and final databases, with the
       307 ``aclk`` flops at the head of chain 0, followed by its one lockup
       latch. The shift simulation passes through every chain, and both chain
       faults are caught.
     - met
   * - Drop-in
     - ports, pins, pin order and outline of 1.0, abstract equal to 1.0's
     - ``frozen`` passes with 0 changes on each. The ``rebuilt`` check finds
       the 1.2 LEF equal to the committed 1.0 one.
     - met
   * - Equivalence
     - the final netlist against the 1.2 synthesis
     - passes, with ``scan_en`` at 0
     - met
   * - Size
     - about 50,000 cells plus eight SRAMs
     - 54,529 cells in the 1.2 synthesis (the sign-off's count)
     - met
   * - Vt mix
     - SLVT at most 28% of cells
     - 2.6%
     - met
   * - Static IR drop
     - at most 3% per rail
     - 0.65% (4.5 mV) on VDD, 0.61% on VSS, at 55.43 mW (TT, workload)
     - met
   * - DRC, LVS
     - no class of error beyond a stock block's
     - 0 violations in the deck's 52 windows. LVS passes.
     - met

.. figure:: recovery_layout.png
   :alt: The routed 1.2 block, signal layers M2 to M5

   The routed 1.2 block, drawn by ``make picture_recovery`` in the same way
   as the README's picture of 1.0, from the 1.2 layout of run 12 rebuilt with
   its release digests.

Closed
------

Closed in release 1.2, with the figures of runs 11 and 12:

- The scan chains are stitched after the clock tree by clock leaf, with hops
  between leaves ordered by the fast corner's hold slack, and the hold repair
  may use the kit's delay cells. The hold buffers fell from 4,235 to 1,426,
  and from 1,905 to 17 at scan inputs.
- The SRAM spine with one repeater leads the launch registers by 43.6 to
  46.0 ps at FF in the final layout, and no hold buffer remains at an SRAM
  input.
- A recovery stage after routing returns cells to LVT and to smaller drives
  where setup keeps 25 ps by the stage's extraction. Cell area fell from
  8,365.6 to 8,159.3 um2.
- The rebuilt 1.1 layout is compared with the release 1.1 digests before the
  1.1 sign-off and the 1.2 build, and ``make signoff`` builds and judges all
  three levels from a clean checkout (run 12).
- The chain check runs on the clock-tree and final databases, and the level's
  faults show it catches a chain one flop longer and a missing lockup latch.
- The worst setup path of 1.0, through an INVx1 of 11 loads in a lane
  product, came from synthesis, which leaves the smallest inverter wherever
  its own estimate meets the clock, while setup repair never visits paths that
  meet. The 1.2 clock-tree stage sizes such inverters on the paths within
  50 ps of the worst slack, which took the flow's final setup from +33.6 to
  +40.7 ps before the recovery (run 11). The worst path of 1.2 runs through
  ``u_cancel``, with no INVx1 of 8 loads or more. The synthesis script is
  that of 1.0.

Open
----

Open in release 1.2:

- Power is 55.433 mW at TT on the workload, over the goal of 55.0 mW, and
  stands in ``signoff/pending``. The SRAMs draw 38.62 mW of it, 16.00 mW of
  that fixed by the limits, so the goal asks 3.3% of the rest. The cut of the
  hold buffers gave 0.10 mW, the recovery 0.11 mW in the logic, and the
  longer scan hops cost 0.08 mW in the registers. The best figure within the
  other targets was 55.411 mW, with the recovery's smaller drives left out
  (run 11, trial 11m), and a clock tree of smaller buffers gave 55.323 mW with
  hold at +2.2 ps, under the target.
- The trial figures of run 11 come from the flow's extraction, and the
  sign-off judged five of its layouts for power and slack only.

The open items of releases 1.0 and 1.1 still stand (run 12). In its own
layout, release 1.2 closes the SRAM clock lead and the hold buffers at SRAM
inputs.


Release 1.3
===========

Release 1.3 is the level ``srs_toa_sram_gating``, built in
``build/sram_gating/``. It is the 1.1 RTL with a clock gate for each SRAM
macro, laid out again with the 1.2 flow as a drop-in for 1.1 and 1.2. The
macro clocks were the only ungated clocks of the block, and the SRAMs drew
38.62 of the 55.43 mW of release 1.2 in run 12, 21.5 mW of it at the macro
clock pins, which the kit's view charges at every edge.

Each SRAM wrapper has a gate of its own (``sram_clock_gate``, an ICGx4DC),
enabled by the macro's bit of the registered enable of its half of the buffer,
with its test input on ``scan_en`` like the other gates. The chip enable, its
stall term and the read capture are unchanged. The change is a patch in
``eco/sram_gating/``, applied after the 1.1 patches to a copy of the sources,
and the build starts only once the 1.2 layout has given the digests of run 12
(``runs/release_1.2.sha256``). The function, clock and targets are given in
srs_toa specification, section Release 1.3.

Sign-off
--------

Run 14, the record run of commit e560433 on a clean clone, ended in
**SIGNOFF PASS** for this level, with every check passed and nothing pending.
Run 15, the release run of commit 591bb62 on a clean clone with the release
bars of the sign-off command, ended in **SIGNOFF PASS** for it again, and its
record check found the figures of run 14. Run 18, the release run of the
five levels from a clean clone of fe2abb3, passed it with the release bars
and all 10 project checks, among them the chains, the hold-buffer bounds and
the proof of the final netlist, which the end of the session cut from run
15. Run 13 records the trial layout and the expected power. The
1.3 layout of run 14 has the same DEF as that of run 13.

Figures
-------

Every figure comes from run 14, the record sign-off of the four levels from a
clean clone of commit e560433, which ended in **SIGNOFF PASS** for this level,
and from the project's own checks of the same run, unless the row says
otherwise. Figures that involve the SRAM rest on its typical-only timing and
power views and are estimates.

.. list-table:: Targets and results of release 1.3, run 14
   :header-rows: 1
   :widths: 22 26 40 12

   * - Target
     - Required
     - Measured
     - Status
   * - Core clock ``clk``, SS 0.63 V 100 C, 30 ps setup uncertainty, 5% OCV
     - 1.0 GHz, setup at least +15 ps (goal)
     - setup slack +29.2 ps (func, SS)
     - met
   * - Hold, 8 ps uncertainty
     - met at SS and FF, at least +5 ps (goal)
     - +6.2 ps (FF, both modes), +20.9 ps (SS)
     - met
   * - AXI clock ``aclk``, divided and synchronous
     - 500 MHz
     - in the slack above; ``aclk`` crossing registers 2.0 ps (SS) after and 0.4 ps (FF) before ``clk``, limit 30 ps
     - met
   * - Scan shift
     - 100 MHz
     - setup slack +4,597 ps (shift, SS)
     - met
   * - Modes
     - func and shift, full scan in 8 chains, clock gating
     - 8 chains of 985 flops on the clock-tree and final databases, shift simulation passes; 97.8% of 7,888 flops and all 8 macro clock pins gated
     - met
   * - Port budgets
     - 450 ps ``smp_``, 400 ps ``res_``, 1.0 ns ``s_axi_`` and ``irq``
     - sign-off ``sdc``, ``slack`` and ``clocks`` checks pass; port skew 12.7 ps
     - met
   * - Outline
     - the 1.0 outline, ports, pins and order
     - ``frozen`` passes; die 192.78 x 128.52 um (24,776 um2, the die-area goal), 59.5% routed; LEF equal to 1.0's
     - met, frozen
   * - Routing layers
     - signal M1 to M7, M8 and M9 power only
     - no wire on M8 or M9
     - met
   * - Power (goal)
     - at most 40.0 mW at TT on the workload (1.2: 55.43)
     - 35.41 mW, of which SRAMs 18.70, registers 5.40, logic 8.50 and clock network 2.82
     - met
   * - Cell area (goal)
     - at most 8,200 um2
     - 8,054.0 um2
     - met
   * - Hold buffers (project check)
     - at most 2,500 in all and 200 at scan inputs
     - 1,358 in all, 25 at scan inputs, none at SRAM inputs
     - met
   * - SRAM clock
     - macro pins ahead of the launch registers by the 35 ps aim at FF, transition within the view's 227 ps at SS
     - 47.9 to 50.9 ps ahead, at most 60.7 ps
     - met
   * - Macro gating
     - every macro clock edge outside scan shift with its chip enable asserted or in a stalled cycle
     - the gating check passes in the workload and stall runs (0.602 edges per cycle on the workload), and catches ``sram_gate_stuck_open``
     - met
   * - Static IR drop, 2 mW per SRAM
     - at most 3% per rail
     - 0.39% (2.7 mV) on VDD, 0.38% on VSS, at 35.41 mW (TT, workload)
     - met
   * - Vt mix
     - SLVT at most 28% of cells
     - 3.5%
     - met
   * - Results, throughput, stall
     - bit-exact against the model, the cycle counts of 1.1
     - all twelve testbench runs pass with the figures of 1.0 (``ue_cycles`` 6,550, group latency 59,068); gate-level runs pass; the four decode faults of 1.1 are caught
     - met
   * - Size
     - about 50,000 cells plus eight SRAMs
     - 53,410 cells in the 1.3 synthesis
     - met
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 99.9% and 99.8%; 30 of 30 and 20 of 20
     - met
   * - Equivalence
     - the final netlist against the 1.3 synthesis and RTL
     - the sign-off's check passes, and the project's proof of the final netlist against the 1.3 RTL passes, both with ``scan_en`` at 0
     - met
   * - DRC, LVS
     - no class of error beyond a stock block's
     - 0 violations, LVS passes
     - met


.. list-table:: Release 1.3 against 1.2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.2 (run 12)
     - 1.3 (run 14)
   * - Power at TT on the workload
     - 55.433 mW
     - 35.414 mW
   * - SRAMs, registers, clock network, logic
     - 38.62, 5.42, 2.83, 8.56 mW
     - 18.70, 5.40, 2.82, 8.50 mW
   * - SRAM lead over the launch registers (FF)
     - 43.6 to 46.0 ps
     - 47.9 to 50.9 ps
   * - Hold buffers in all, at scan inputs, at SRAM inputs
     - 1,426, 17, 0
     - 1,358, 25, 0
   * - Setup and hold slack
     - +28.9 and +6.9 ps
     - +29.2 and +6.2 ps
   * - Cell area
     - 8,159.3 um2
     - 8,054.0 um2

Closed
------

Closed in release 1.3, with the figures of runs 13 and 14:

- Each macro is clocked only in the cycles of its accesses and of a stalled
  access. The workload clocks the macros at 0.602 edges per cycle in all, and
  the power fell from 55.43 to 35.41 mW, against 35.53 mW expected from the
  edge counts before layout.
- A gating check bound to ``buffer`` requires a chip enable or a stall at
  every macro clock edge in the workload and stall runs, and the level's
  fault with one gate enable tied to 1 shows that it catches a gate that opens
  too often, which the testbench cannot see.
- The gates are ICGx4DC cells beside the macro clock pins, and the transition
  at the pins is at most 60.7 ps at SS against the view's 227 ps. The spine,
  balanced at the macro pins with the gate's delay, leads the launch registers
  by 47.9 to 50.9 ps at FF.
- The rebuilt 1.2 layout is compared with the run 12 digests before the 1.2
  sign-off and the 1.3 build. A clean clone of 5d0bbd5 passed that check in
  7 min 2 s, and with one digest character changed it failed with ``the 1.2
  layout differs from release 1.2``.
- The hand-off views add timing models of the ``shift`` mode at each corner.

Open
----

Open in release 1.3:

- The saving is measured against the kit's typical-only SRAM view, which
  charges its clock pin at every edge. A compiled memory that gates its own
  clock with its chip enable would save less.
- The shift models carry nearly the figures of the func models, because the
  kit's scan flop keeps its data checks with ``scan_en`` at 1.
- The open items of release 1.0 that concern the SRAM views, DRC, LVS, the
  antenna rules and equivalence with ``scan_en`` at 0 still stand.


Release 1.4
===========

Release 1.4 is the level ``srs_toa_speed_grade``, built in
``build/speed_grade/``. It is a speed grade of release 1.3: the 1.3 RTL,
synthesized under the 1.1 GHz constraints and laid out again with the 1.3 flow
at the 1.0 outline, pins and abstract, as a drop-in for 1.3. ``clk`` runs at
908 ps and ``aclk`` at 1,816 ps. The period is 1 ps under 1.1 GHz because the
testbench toggles its clocks every half period at a precision of 1 ps, and at
909 ps it counted cycles of 909 ps where each lasted 910 ps. The RTL is
unchanged, so every cycle count of 1.1 holds. The build starts only once the
1.3 layout has given the digests of run 14 (``runs/release_1.3.sha256``). The
clocks, the closure and the targets are given in srs_toa specification,
section Release 1.4.

Sign-off
--------

Run 17, the record run of commit ef608c8 on a clean clone, ended in
**SIGNOFF PASS** for this level, with every check passed and nothing pending.
Run 18, the release run of commit fe2abb3 on a clean clone with the release
bars of the sign-off command, ended in **SIGNOFF PASS** for this level again,
with all 10 project checks, the figures of run 17 in its record check, and
the 1.4 DEF and GDS of ``runs/release_1.4.sha256``. In the same run 1.3
passed with the release bars and every project check, and 1.0 passed. Run 16
records the trial layouts, the path classes before and after the fixes and a
whole sign-off of the level alone (trial 16e), which failed only its record
check, since the level had no recorded figures yet.

Figures
-------

Every figure comes from run 17, the record sign-off of the five levels from a
clean clone of commit ef608c8, and from the project's own checks of the same
run, unless the row says otherwise. Run 18 found the same figures and layout.
Figures that involve the SRAM rest on its typical-only timing and power views
and are estimates.

.. list-table:: Release 1.4 targets and results, run 17
   :header-rows: 1
   :widths: 25 30 33 12

   * - Target
     - Required
     - Measured
     - Status
   * - Core clock ``clk``, SS 0.63 V 100 C, 30 ps setup uncertainty, 5% OCV
     - 1.1 GHz, period at most 0.909 ns, setup at least +10 ps (goals)
     - 0.908 ns (1,101 MHz), setup slack +31.2 ps (func, SS)
     - met
   * - Hold, 8 ps uncertainty
     - met at SS and FF, at least +5 ps (goal)
     - +7.8 ps (FF, both modes), +18.2 ps (SS)
     - met
   * - AXI clock ``aclk``, divided and synchronous
     - period at most 1.818 ns (goal)
     - 1.816 ns (550 MHz), in the slack above; ``aclk`` crossing registers 2.0 ps (SS) and 1.6 ps (FF) after ``clk``, limit 30 ps
     - met
   * - Scan shift
     - 100 MHz
     - setup slack +4,583 ps (shift, SS)
     - met
   * - Modes
     - func and shift, full scan in 8 chains, clock gating
     - 8 chains of 985 flops on the clock-tree and final databases, shift simulation passes; 97.8% of 7,888 flops and all 8 macro clock pins gated
     - met
   * - Port budgets
     - 450 ps ``smp_``, 400 ps ``res_``, 1.0 ns ``s_axi_`` and ``irq``, at the 1.4 periods
     - sign-off ``sdc``, ``slack`` and ``clocks`` checks pass; port skew 13.1 ps
     - met
   * - Reset bounds
     - ``rst_n`` within one ``clk`` cycle, ``aresetn`` within one ``aclk`` cycle
     - 908 and 1,816 ps, from the period of the constraints
     - met
   * - Outline
     - the 1.0 outline, ports, pins and order
     - ``frozen`` passes; die 192.78 x 128.52 um, 60.0% routed; LEF equal to 1.0's
     - met, frozen
   * - Routing layers
     - signal M1 to M7, M8 and M9 power only
     - no wire on M8 or M9
     - met
   * - Power (goal)
     - at most 42.0 mW at TT on the workload at the 1.4 period (1.3: 35.41 at 1.0 GHz)
     - 37.28 mW, of which SRAMs 18.87, registers 6.16, logic 9.44 and clock network 2.81
     - met
   * - Cell area (goal)
     - at most 8,600 um2
     - 8,174.3 um2
     - met
   * - Vt mix (project check)
     - SLVT at most 28% of cells
     - 4.07%
     - met
   * - Hold buffers (project check)
     - at most 2,500 in all and 200 at scan inputs
     - 1,344 in all, 44 at scan inputs, none at SRAM inputs
     - met
   * - SRAM clock
     - macro pins ahead of the launch registers by at least 35 ps at FF, transition within the view's 227 ps at SS
     - 59.5 to 61.1 ps ahead, at most 60.6 ps
     - met
   * - Macro gating
     - every macro clock edge outside scan shift with its chip enable asserted or in a stalled cycle
     - the gating check passes in the workload and stall runs at 908 ps, and catches ``sram_gate_stuck_open``
     - met
   * - Static IR drop, 2 mW per SRAM
     - at most 3% per rail
     - 0.44% (3.1 mV) on VDD, 0.40% on VSS
     - met
   * - Results, throughput, stall
     - bit-exact against the model, the cycle counts of 1.1
     - all twelve testbench runs pass at 908 ps (``ue_cycles`` 6,550, group latency 59,068); gate-level runs pass; the four decode faults of 1.1 are caught
     - met
   * - Size
     - about 50,000 cells plus eight SRAMs
     - 54,391 cells in the 1.4 synthesis
     - met
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 99.9% and 99.8%; 30 of 30 and 20 of 20
     - met
   * - Equivalence
     - the final netlist against the 1.4 synthesis and the 1.3 RTL
     - the sign-off's checks pass, and the project's proof of the final netlist against the 1.3 RTL passes, both with ``scan_en`` at 0
     - met
   * - DRC, LVS
     - no class of error beyond a stock block's
     - 0 violations, LVS passes
     - met

.. list-table:: Release 1.4 against 1.3
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.3 (run 14, 1.0 GHz)
     - 1.4 (run 17, 908 ps)
   * - Power at TT on the workload
     - 35.414 mW
     - 37.284 mW
   * - SRAMs, registers, clock network, logic
     - 18.70, 5.40, 2.82, 8.50 mW
     - 18.87, 6.16, 2.81, 9.44 mW
   * - Setup and hold slack
     - +29.2 and +6.2 ps
     - +31.2 and +7.8 ps
   * - SLVT share of cells
     - 3.5%
     - 4.07%
   * - Cell area
     - 8,054.0 um2
     - 8,174.3 um2
   * - Hold buffers in all, at scan inputs, at SRAM inputs
     - 1,358, 25, 0
     - 1,344, 44, 0
   * - SRAM lead over the launch registers (FF)
     - 47.9 to 50.9 ps
     - 59.5 to 61.1 ps
   * - Cells of the synthesis (sign-off count)
     - 53,410
     - 54,391

Closed
------

Closed in release 1.4, with the figures of runs 16 and 17:

- The block meets 908 ps with +31.2 ps of setup slack at SS and the 1.3 RTL.
  Synthesis under the 1.1 GHz constraints gave 54,391 cells by the sign-off's
  count (53,410 for 1.3), and the lane
  products, ``u_cancel`` and detect share the worst paths.
- The recovery stage no longer slows paths through their side loads. In 1.3
  it swapped x2 XOR2 and XNOR2 cells for x1 cells whose inputs load their
  driver 1.6 times as much, and its take-back looked only at cells on a short
  path. At 1.1 GHz that cost 28 ps. With the load rules it kept all but
  0.3 ps of the routed slack in trial 16b.
- The SRAM clock keeps its lead at 1.1 GHz, where the two register trees need
  no balancing delay, through the lead delay of the clock-tree stage, and the
  clock balance check of 1.4 bounds the lead to 35 ps at FF. Without the
  delay the lead was 16 ps and the check failed.
- The functional constraints take the period from one variable, with
  ``aclk`` and both reset bounds derived from it, and the constraints of 1.0
  to 1.3 read as before: their layouts rebuilt with their digests from clean
  clones of 8235e3d and 42c878e and in run 17.
- The rebuilt 1.3 layout is compared with the run 14 digests before the 1.3
  sign-off and the 1.4 build. A clean clone of 8235e3d passed that check in
  10 min 53 s, and with one digest character changed it failed with ``the 1.3
  layout differs from release 1.3``.
- The level's chain faults damage the 1.4 databases and are caught by the
  1.4 chain check.

Open
----

Open in release 1.4:

- The lead of the SRAM clock is 59.5 to 61.1 ps at FF, 25 ps above the aim.
  The clock-tree stage sets it in steps of one root buffer (13 to 15 ps at
  FF), and the final extraction adds 13 to 16 ps to the stage's estimate. It
  costs setup only at the macro inputs, which keep more than 330 ps at SS.
- The SRAM figures rest on the kit's typical-only view and the fixed 2 mW a
  macro of the limits. A compiled memory must be checked for its cycle time
  and power at 1.1 GHz.
- The open items of release 1.0 that concern the SRAM views, DRC, LVS, the
  antenna rules and equivalence with ``scan_en`` at 0 still stand.
- The lead of the SRAM clock is answered in release 1.5, which sets the lead
  aim at the clock tree's estimate (39.4 to 41.2 ps at FF in trial 19d).


Release 1.5
===========

Release 1.5 is the level ``srs_toa_spares``, built in ``build/spares/``. It is
release 1.4 laid out again with 74 clusters of spare cells, as the base for
functional fixes in the metal layers alone: the 1.3 RTL, the 1.4 constraints
and design file, and a synthesis of its own that gives the 1.4 netlist byte
for byte, laid out with the 1.4 flow and the spares inserted between global
placement and legalization, at the 1.0 outline, pins and abstract. It is a
drop-in for 1.4 with new timing models and longer chains. The build starts
only once the 1.4 layout has given the digests of run 17
(``runs/release_1.4.sha256``). The spares, their checks and the targets are
given in srs_toa specification, section Release 1.5.

Sign-off
--------

Run 20, the record run of the six levels from a clean clone of commit
7caefa0, and run 21, the sign-off of this level alone at commit 27fdd96 on the
same layout, ended in **SIGNOFF OPEN** for this level: every check passed but
the two ``tool:`` items of ``signoff/pending``, the equivalence check, which
leaves 13 spare flops undecided, and the constrained check, whose timer shuts
the spare clock gates in the shift mode too and so leaves the 13 scan inputs
that spare flops feed untimed. The project's proof of the final netlist with
its spares against the 1.3 RTL, its timing of the 161 spare hops in the shift
mode, and its check that with the spare gates held shut the unconstrained
endpoints of each mode are exactly those 13 and the 148 spare scan inputs
stand in, and all 14 project checks and the 11 faults pass. **Release 1.5 is
not signed off**, so the release run with the release bars was not made.

Figures
-------

The figures of run 20, which run 21 gave again, against the targets of the
release are given in the README, section `Targets and results, release 1.5
<../README.md#targets-and-results-release-15-level-srs_toa_spares>`_. Run 19
compares 1.5 with 1.4 by setup class, power class, hold buffer class, the
SRAM lead and the coverage of each region.

.. list-table:: Release 1.5 against 1.4
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.4 (run 17)
     - 1.5 (trial 19d)
   * - Power at TT on the workload
     - 37.284 mW
     - 37.748 mW
   * - SRAMs, registers, clock network, logic, spare cells
     - 18.87, 6.16, 2.81, 9.44, none
     - 18.87, 6.13, 3.26, 9.45, 0.03 mW
   * - Setup and hold slack
     - +31.2 and +7.8 ps
     - +29.3 and +6.5 ps
   * - SLVT share of cells
     - 4.07%
     - 4.15%
   * - Cell area
     - 8,174.3 um2
     - 8,378.0 um2
   * - Hold buffers in all, at scan inputs, at SRAM inputs
     - 1,344, 44, 0
     - 1,350, 37, 0
   * - SRAM lead over the launch registers (FF)
     - 59.5 to 61.1 ps
     - 39.4 to 41.2 ps
   * - Scan chains
     - 8 of 985 flops
     - 4 of 1,004 and 4 of 1,003 flops

Closed
------

Closed in release 1.5, with the figures of runs 19, 20 and 21:

- 74 spare clusters of 20 cells (1,480 cells, 200.7 um2) lie on the grid
  east of the SRAMs, in two band rows and at the closed ends of the pin
  channels, and every register lies within 20 um of a cluster of its own
  clock (worst 17.95 um in the band and 17.79 um for ``aclk``). 15 clusters
  lie within 20 um of the AXI slave's registers.
- The spare check compares the clock-tree and final databases with the
  committed spare list and catches a removed cluster, a spare input on a
  functional net and an AXI address register moved 40 um south.
- The 148 spare flops are on the eight chains, which stay balanced, the
  shift simulation passes, no chain or run ahead of the lockup latch ends on
  a spare, and the gate-level four-state run of the final netlist shows no
  unknown at a port or functional register after reset.
- The SRAM lead is 39.4 to 41.2 ps at FF, within the aim of 35 to 50 ps,
  with the lead aim set at the clock tree's estimate less the growth that
  extraction adds.
- The 1.4 digests of run 17 are checked before the 1.4 sign-off, ``make
  signoff`` and the 1.5 build, and a changed digest stops make with ``the 1.4
  layout differs from release 1.4``.
- ``make signoff`` judges the levels two at a time. Run 20, all six levels with the record bar, took 177 min 10 s.
- Any unconstrained endpoint other than the scan inputs that spare flops feed
  and the spare scan inputs fails ``make spares_unconstrained`` and so ``make
  signoff``, and the fault ``endpoint_unconstrained``, a functional register
  input moved onto a spare flop's output, is caught by it (run 21).

Open
----

Open in release 1.5:

- ``srs_toa_spares:equiv:registers`` and
  ``srs_toa_spares:constrained:endpoints/*``, the two ``tool:`` items above,
  bounded by ``make spares_equiv`` and ``make spares_unconstrained``.
- The spares cost 0.46 mW: 0.03 mW in their clock gates and 0.45 mW in the
  62 more tree buffers that reach the 74 gates. Tapping the gates onto the
  tree's leaves saved 49 buffers but left the flow's hold at +3.9 ps (trial
  19e), and it is not used.
- The DEF and the netlist do not keep ``dont_touch``, so a metal fix that
  starts from them must set it again from the spare list.
- The SRAM figures rest on the kit's typical-only view and the fixed 2 mW a
  macro of the limits, as in 1.4.
- The open items of release 1.0 that concern the SRAM views, DRC, LVS, the
  antenna rules and equivalence with ``scan_en`` at 0 still stand.
