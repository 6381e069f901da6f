=====================
srs_toa design review
=====================

Findings R1 to R11 come from the review of the plan before design work began.
S1 to S4 come from the second review, which covered resets, the commit
handshake, the buffer handover and the tag rules. E1 to E5 come from the review
of release 1.1, the bus error ECO, and E6 from its sign-off. P1 to P5 come
from the review of release 1.2, and S1 to S3 of release 1.3 from the review of
its SRAM clock gating. These are listed in tables of their own below, and the
rows of release 1.3 are cited with their release to keep them apart from S1 to
S4 of the second review. Each row gives the failing
case, the fix that srs_toa specification or srs_toa interface now states, and
the testbench run, model check or flow run that covers it. The model checks
are those of ``model/check_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A UE with cyclic shift 3 arriving 10 units late has the phase step
       768 - 10 = 758, but the plan searched s = 768 + w + h. The window at
       w = 0 did not contain it, the peak fell on a sidelobe 19.5 dB down and
       the wrong tone was cancelled. A model written from the same formula
       agreed bit for bit.
     - High
     - s = (256 n - w - h) mod 3072, so a larger h is a later arrival.
       Stimulus is built from a delayed, cyclically shifted ZC channel, not
       from the formula.
     - Model check R1 delays (reported bin equals delay minus w), testbench
       runs workload and limits (case delays, integer delays at M = 816)
   * - R2
     - At M = 816 the correlation null is 3.76 units from the peak, and coarse
       points 8 units apart lose up to 24.7 dB. A UE at h = 4, 20 dB stronger
       than a UE at h = 0, was ranked after it.
     - High
     - Coarse points at h = 4, 12, 20 and 28, and four sub-band dumps per
       antenna summed non-coherently in the ordering pass. The worst loss is
       about 1 dB with no extra pass.
     - Model check R2 sweep (one UE in quarter-unit steps, a second UE 20 dB
       weaker on a coarse point), testbench run limits (case ranking, the
       directed two-UE case)
   * - R3
     - (+32,767, -32,768) despread at a 45 degree phase gives 46,335, which
       wraps in 16 bits. A write-back saturated at +32,767 rounds to +512,
       which wraps to -512 in 10 bits. The first pass fed the lanes the
       unsaturated value and later passes the saturated one.
     - High
     - Despread product scaled by 1/2 (bound 23,171). The lanes take the
       rounded saturated write-back in all passes, on an 11-bit input. Each
       width is proved in the specification, section Arithmetic.
     - Model checks rounder (all 65,536 inputs) and bounds, testbench run
       limits (full-scale diagonal samples, a saturating cancellation)
   * - R4
     - A 2,000-cycle result stall while the next occasion streamed in forced
       all eight chip enables low and lost all fill writes. With reads tied
       to even cycles, a stalled read slot pushed the write-back into a read
       slot, so one stalled cycle cost two.
     - High
     - The stall gates only the working half. The slot is a toggle that
       advances in unstalled cycles, and a two-word capture buffer takes
       each read whether stalled or not.
     - Testbench runs stall at seeds 1, 2 and 3 (10% random, each on the
       M = 816 workload and on 24 occasions of M = 22) and stall_directed
       (1, 2, 3, 100 and 2,000 cycles in each slot phase, at a pass end, in
       the turnaround and at the half swap), all held to the exact group
       latency
   * - R5
     - After one group the core's done toggle is 1. ``rst_n`` alone cleared
       it, the AXI side saw an edge and raised ``irq`` for a group that never
       finished, and ``aresetn`` did the same the other way. A sample
       handshaked between the pin release and the synchronizer release was
       dropped, and a ready register stayed high for a cycle after the
       asynchronous assertion.
     - High
     - Events cross as counts, and the receivers load the sender's value
       while either synchronized reset is active. Ready and valid outputs are
       gated by the asynchronous synchronizer output and rise at the earliest
       a cycle after the synchronous reset ends.
     - Testbench runs reset_core, reset_axi and reset_both
   * - R6
     - Software writes the root, the length and eight UE entries over about
       1 us. An occasion starting between two of those writes took a mixed
       set, and one released from reset before the AXI domain took reset
       values (length 0).
     - High
     - Staging registers, a commit that copies them into an armed set in the
       core, a snapshot per occasion, ``smp_ready`` low until the first
       commit and the commit count in the results of each group.
     - Testbench runs commit (occasion start swept over an update), axi,
       reset_axi and reset_both
   * - R7
     - An 8 um channel less two 2 um halos leaves 4 x 42 um, 11,470 sites.
       Capture flops, hold buffers, write multiplexers and taps need about
       8,500 (74%) before clock buffers and repair.
     - Medium
     - 12 um from macro to macro, 8 um placeable.
     - Floorplan check of the flow (placed density per channel after global
       placement, 65% at most)
   * - R8
     - The SoC divider can put ``aclk`` 33 ps or more after ``clk`` at the
       fast corner. With both clocks at time 0 in the constraints, a ``clk``
       to ``aclk`` path repaired to a few ps of hold misses by about 25 ps in
       the SoC.
     - Medium
     - Integration keeps the edges within plus or minus 40 ps at the pins,
       and the constraints model that as early and late source latency on
       ``aclk``.
     - Sign-off timing in ``func`` at the slow and fast corners, hold and
       setup on all paths between the clocks
   * - R9
     - At G = 8 a group is 36 passes and 9 turnarounds, 59,040 cycles or
       7,380 per UE on average, while 6,560 holds only for each iteration.
     - Medium
     - No change to the design. ``ue_cycles`` is the interval between the
       first beats of consecutive UEs, and ``group_cycles`` is reported and
       held to the 0.5 ms slot.
     - Testbench run workload (both figures, both limits), and the exact
       group latency (specification, section Group latency) in every run,
       from the cases' latency files that the model writes
   * - R10
     - The kit's macro model ORs each write into the old word, so 0x00FF
       written over 0x0100 reads back 0x01FF in simulation while sign-off
       uses a corrected model.
     - Medium
     - A project model of the macro overwrites and gives undefined read
       data after an edge with the chip enable low. It is used in all
       simulations and in sign-off.
     - SRAM model test (``make sram_model``): one word cleared among all
       ones, 0x00FF over 0x0100, no write and an undefined read port with
       the chip enable low. It fails on a model that ORs writes. The
       cancellations in workload and limits clear stored bits and stay
       bit-exact only with the overwrite model.
   * - R11
     - A peak at h = 0 or 31 has a neighbour at h = -1 or 32 that no lane
       correlates, and a fifth pass would raise the per-UE time to 8,192
       cycles.
     - Medium
     - The missing neighbour is reported as 0 with ``edge_low`` or
       ``edge_high`` set.
     - Model check R11 edges (true delay 0.4 units outside the window),
       testbench run limits
   * - S1
     - The asynchronously asserted reset of one domain reached the event
       receivers of the other domain, which keeps running. An assertion close
       to a ``clk`` edge could leave a receiver half loaded and record a false
       event or lose a real one.
     - High
     - Two more flops after each reset synchronizer make the assertion
       synchronous for control logic and event receivers. The asynchronous
       output only gates the ports.
     - Testbench runs reset_core, reset_axi and reset_both, with resets at
       random phases
   * - S2
     - A COMMIT written while the core was in reset was acknowledged at once
       but not copied, so the next group ran on a set that software did not
       expect.
     - High
     - Level handshake. The B response follows the core copy, and a commit
       pending across ``rst_n`` is carried out after it.
     - Testbench runs commit and reset_core
   * - S3
     - A group ending, or a full half being taken, in a stalled cycle lost or
       repeated its handover event, so a half stayed working and
       ``smp_ready`` stayed low, or a half was computed twice.
     - High
     - Half ownership on the free-running ``clk``. Intake events act at
       once, and compute events only in unstalled cycles.
     - Testbench runs stall_directed (stall at the half swap with the next
       occasion streaming in) and stall
   * - S4
     - After a core reset in mid-occasion the front end kept streaming, and
       the rest of that occasion was merged with the next into one group.
     - High
     - A stated tag order, a start only at (0,0), samples before it
       discarded, and an out-of-sequence tag abandoning the occasion and
       counting one tag error.
     - Testbench runs tags and reset_core

The model check ZC forms compares the incremental quotient and remainder form
of the ZC phase with the direct formula. It covers no finding above but guards
the stimulus of R1.


Release 1.1
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Every row of the 1.0 layout is full of filler and decap, so the ECO's
       cells find no legal site. Either placement fails or the legalizer
       moves 1.0 cells, and removing filler or resizing a 1.0 cell changes
       what the placement freeze compares.
     - High
     - Filler and decap only are removed, inside a bounded window next to
       the AXI slave, and the window is refilled. The freeze keeps every
       functional 1.0 cell's place and master, with filler and decap
       left out of its counts. Hold delay is added as ECO buffers only, and no
       repair runs over the design.
     - Run 08, level ``srs_toa_bus_error``: the frozen check (24
       cells added, none removed, resized or moved, 48 nets rerouted, within
       the goals) and the sign-off's placement check of the 1.1 layout
   * - E2
     - In 1.0 ``bresp`` and ``rresp`` are tied, so the 1.0 timing model has
       no arc to them, and an SoC timed with it never times the new ``aclk``
       paths. A response register scanned into a chain would also lengthen
       that chain and change the chain order that the SoC's pattern
       generation reads.
     - Medium
     - The 1.1 LEF is shown equal to the 1.0 one. The timing models,
       netlist, SPEF, GDS and chain file are reissued, and the integration
       notes name the new arcs and the chain lengths. 1.1 adds no register,
       so every chain keeps its 1.0 length.
     - Run 08, level ``srs_toa_bus_error``: the rebuilt check (the
       1.1 LEF equals the committed 1.0 one, the 1.1 models lie within 1% of
       their own committed copies) and the shift simulation through all eight chains
   * - E3
     - The interface specification said that every response is OKAY, so a
       testbench written from it could not check 1.1, and an errored write
       cut by ``aresetn`` or held behind a pending commit had no stated
       outcome. Editing the 1.0 text would break the 1.0 level.
     - Medium
     - srs_toa interface, section Release 1.1, gives the response of every
       address class and its rows among requests that meet and transfers cut
       by a reset. Each part names the release that it governs.
     - Testbench runs axi, commit, reset_axi and reset_core of the
       1.1 patch, which fail on the 1.0 RTL, and the four faults of the
       level, which the sign-off saw caught in run 10
   * - E4
     - A response flag register on the handshake-gated clock of the address
       gets no clock edge during ``aresetn``, so after power-up ``rresp[1]``
       and ``bresp[1]`` stay unknown until the first access.
     - Low
     - No flag register. The response bit is the held address decoded and
       qualified by the valid output, which the reset clears.
     - Four-state check of the 1.1 sources, which checks both
       response outputs, run 08
   * - E5
     - The new level has no locked limits file of its own, so its own
       targets would stand unlocked.
     - Low
     - No change. The ECO's configuration includes the locked 1.0 limits and
       holds its own targets on the figures of the freeze.
     - Lock check of ``srs_toa_bus_error``, runs 08 and 10
   * - E6
     - The reference for equivalence is the patched RTL synthesized again,
       which builds the unchanged lane multipliers anew, so the sign-off
       must prove differently built products against the layout, which
       keeps the 1.0 netlist.
     - Medium
     - The reference is synthesized with the operator choices of a rerun
       of the 1.0 synthesis, which must repeat the 1.0 netlist. It
       follows 152 of 157 operators. Three unchanged products still come
       out with 60 full adders where the layout has 71.
     - Run 10, level ``srs_toa_bus_error``: equivalence open on the 36
       registers of those three products (a ``tool:`` item); the project's
       own proof against the patched RTL passes

Release 1.2
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Of the 4,235 hold buffers of 1.0, the scan inputs can give up about
       1,724 and the SRAM inputs 69, while the ``aclk`` port buffers stay
       with their constraints and the 1,574 between registers do not move.
       The total cannot fall below about 2,450 by these measures, and all
       hold buffers draw 0.81 mW at the default activity, less than the
       planned power cut.
     - High
     - Bounds of 2,500 in all and 200 at scan inputs, held by a project
       check of ``make signoff``, with power at most 55.0 mW and cell area
       at most 8,200 um2 as goals of the level. Hold repair of 1.2 may also
       use the kit's delay cells, which give a hold delay in less area.
     - ``make recovery_hold_buffers`` in the level's project checks, seen to
       fail on the 1.0 layout (4,235 and 1,924 against 2,500 and 200);
       runs 11 and 12
   * - P2
     - A hop between leaves whose clock is no later still misses hold at FF,
       because wires do not scale with the corner and leaves that part near
       the root pay the derate on both branches.
     - High
     - Each leaf's flops are chained together, each chain holds one branch of
       the tree, and the leaves of a chain go from late to early fast-corner
       arrival. Every hop between leaves that keeps less than the repair
       margin by the timer, with derates and common-path credit, is tried
       in the other order. The hops are counted at FF and SS before repair.
     - Run 11: at the 1.2 clock tree no hop within a leaf or between leaves
       misses hold at either corner, one of 364 between leaves stays under
       the 10 ps margin, and the scan-input hold buffers fell from 1,845 to
       10 after the tree
   * - P3
     - Sorting leaves by arrival alternates ``clk`` and ``aclk`` leaves, and
       each passage through a lockup latch costs about five hold buffers.
     - Medium
     - Leaves are ordered within one clock only. The ``aclk`` flops form one
       run at the head of one chain, with a single lockup latch into the
       ``clk`` flops, whose hold is repaired.
     - The chain check on the clock-tree and final databases (one lockup
       latch in chain 0, none elsewhere) and the shift simulation through
       every chain of the 1.2 netlist, run 12
   * - P4
     - The build compares only the 1.0 digests, so a change of a shared
       script could change the 1.1 GDS unseen.
     - Medium
     - ``runs/release_1.1.sha256`` holds the run 09 digests, and make compares
       the rebuilt 1.1 layout with them before the 1.1 sign-off and before
       the 1.2 synthesis. It landed before any 1.2 script.
     - The digest check on a clean clone of 84fc484, and on every build of
       1.2 since
   * - P5
     - The chain check runs on the placed database, which in 1.2 has no
       chains, and the sign-off traces none.
     - Medium
     - ``make recovery_chains`` runs the chain check on the clock-tree and
       final databases of 1.2, and the level has two faults of its own for it.
     - The level's faults ``chain_one_longer`` and ``missing_lockup``,
       run 12

Release 1.3
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A register-sized ICG drives the 25 fF macro clock pin near the view's
       transition limit of 227 ps at SS (about 177 ps with ICGx2, 290 ps with
       ICGx1), and its delay enters the lead of the SRAM clock.
     - Medium
     - The macro gate is an ICGx4DC in a wrapper of its own,
       ``sram_clock_gate``, fixed beside the macro's clock pin. The spine is
       balanced at the macro pins, so the gate's delay is counted, and the
       clock balance check gives the transition at each macro clock pin.
     - The sign-off's electrical check and the clock balance check on the
       1.3 final layout (60.4 to 60.7 ps at SS, and a lead of 47.9 to
       50.9 ps at FF), runs 13 and 14
   * - S2
     - A gate enable tied to 1, or taken from the OR of the half's four bits,
       clocks a macro in every cycle with its chip enable low. The testbench
       sees no change, the sign-off sets such a mutant aside, and the power
       rises by about 2.4 mW a macro, still under the goal.
     - High
     - An assertion bound to ``buffer`` requires every macro clock edge
       outside scan shift to have its chip enable asserted or to fall in a stalled cycle of the
       working half, in the workload and stall runs of the simulator.
     - ``make sram_gating_sim`` and the level's fault
       ``sram_gate_stuck_open``, which fails it while every run of the
       testbench passes, runs 13 and 14
   * - S3
     - The SRAM power of the plan was not split into the fixed figure,
       leakage and the clock pin, and the expected power was 36 mW where the
       plan's highest rates give 37.9 mW.
     - Low
     - The plan splits the SRAM figure and gives the expected power with its
       rates. The edges of each macro are counted in the workload run and the
       expected power is computed from them before layout.
     - ``scripts/expected_power.py`` on the workload run (0.602 edges per
       cycle, 35.53 mW expected) and the power breakdown of the trial layout
       (35.41 mW), run 13


Release 1.4
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A level that borrows the 1.3 design file runs the testbench and the
       power workload at 1.0 ns while the constraints say 1.1 GHz, so the
       power check fails, or else reports a 1.0 GHz figure against the
       42 mW goal, and the constraint check holds only the 1.0 ns target.
       Changing that file breaks 1.3 in the same way.
     - High
     - The level has a design file of its own, ``eco/speed_grade/design.json``,
       with the 1.3 sources, ``clk`` at 0.908 ns and ``aclk`` at 1.816 ns.
       The 1.3 design file is unchanged.
     - The level's ``design``, ``bench`` and ``power`` checks, which run at
       0.908 ns and report ``period_ns`` 0.908 and ``period_aclk_ns`` 1.816,
       and the goals on both periods, runs 16, 17 and 18
   * - G2
     - A patch that moves part of the logic of a lane or ``u_cancel`` register
       across it keeps every port cycle, so it passes the locked testbench and
       both equivalence checks of the sign-off, which compare the 1.4 netlist
       with the patched RTL, while register values differ from 1.3.
     - Medium
     - Release 1.4 makes no RTL change: the layout met every target with the
       1.3 RTL, so no patch follows the gating patch and the level's sources
       are the 1.3 copy. A patch would need a proof of the patched RTL
       against the 1.3 RTL with registers matched by name, with a fault that
       moves one register.
     - Not applicable while the sources are the 1.3 copy. The level's
       ``equiv`` check and ``make speed_grade_equiv`` prove the 1.4 netlist
       against the 1.3 RTL, runs 17 and 18
   * - G3
     - ``set_max_delay 1000`` from ``rst_n`` keeps the port gating within one
       ``clk`` cycle only at 1.0 GHz, and the 2,000 ps bound on ``aresetn``
       is longer than an ``aclk`` cycle at 1.1 GHz. The plan also put the loss
       of an AXI port path at 91 ps, where it is twice that.
     - Medium
     - Both reset bounds follow the period variable of the functional
       constraints (908 and 1,816 ps), the scan ports keep their 500 ps with
       a comment that says it does not follow the period, and the plan
       derives what is left inside the block for each port class (706 ps
       for an ``aclk`` port path).
     - The level's ``sdc``, ``constrained`` and ``slack`` checks with the
       1.1 GHz bounds, and the 1.4 views' constraints, runs 16, 17 and 18
   * - G4
     - The chain faults of 1.3 are built by the 1.3 targets and caught by the
       1.3 chain check, which reads the 1.3 databases. The 1.4 chains are
       stitched again after a new clock tree and the sign-off traces no
       chain, so a 1.4 chain one flop longer would pass.
     - Medium
     - The level's own chain faults build ``speed_grade_fault_*``, which
       damage the 1.4 clock-tree and final databases, and are caught by
       ``make speed_grade_chains``.
     - The level's ``faults`` check, runs 16, 17 and 18


Release 1.5
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A fresh synthesis of a patched RTL maps the lane products anew, and
       with the operator choices of the old run 36 registers stay undecided,
       as in 1.1, so a metal fix on 1.5 would fail the equivalence check
       against a fresh synthesis.
     - High
     - The reference of the metal fix is the 1.4 synthesis with the fan-in
       cones of the changed registers copied in from a synthesis of the
       patched RTL, with the ``rtl`` check and a project proof beside it.
     - Answered in the metal-fix release. In 1.5, with the spares in place,
       the proof of the clock-tree and final netlists against the 1.3 RTL
       passes (``make spares_cts_equiv``, ``make spares_equiv``), runs 19 and 20
   * - H2
     - A pin channel (8 x 42 um) is closed by the core edge and the macros,
       and with clusters only on the grid the registers at its closed end
       lie about 41 um from the nearest one. One row in the band leaves its
       edge registers about 26 um away.
     - High
     - One cluster at the closed end of each of the four channels, two rows
       in the band, and clusters added beside registers that stay out of
       reach.
     - The spare check's worst distance of each region and clock, runs 19 and 20
   * - H3
     - An AXI address register placed 60 um south of the slave, among lane
       registers, sits among ``clk`` clusters by vote, so the nearest
       ``aclk`` cluster is 60 um away.
     - Medium
     - Domains are given after placement by the vote and then corrected
       register by register, with a cluster added where neither clock can
       spare one.
     - The fault ``axi_register_south``, caught by the spare check, runs 19 and 20
   * - H4
     - The 1.1 decode (AND5, OA211 and BUFx2 among its 24 cells) takes about
       40 cells of the planned kinds with its hold stages, and the AND5
       needs gates that a 17-cell cluster holds once.
     - Medium
     - NAND3, NOR3 and AND2 in every cluster (20 cells), at least eight
       clusters within 20 um of the AXI slave's registers, and the sizing
       stated as about 40 cells and 4 flops.
     - The spare check's table by unit, runs 19 and 20
   * - H5
     - On a 15 um grid the four neighbours of an interior cluster still
       cover its area within 15.5 um, so removing it passes the coverage
       check.
     - Medium
     - The spare check compares the database with the committed spare list
       and names a missing cluster.
     - The fault ``spare_cluster_missing``, caught as ``cluster 7
       missing``, runs 19 and 20
   * - H6
     - 8 x 985 = 7,880 flops are scanned, not 7,888, because the reset
       synchronizers are not, so the chains are not of the length first
       planned.
     - Low
     - The plan gives the rule (7,880 and two for each cluster) and the
       integration notes the length that the layout has.
     - The chain check on the clock-tree and final databases (1,003 and
       1,004 flops at 74 clusters), runs 19 and 20
   * - H7
     - The four-state check simulates the RTL, which has no spare, and
       stitching by clock leaf could end a chain on a spare flop, whose
       unknown output would then stay on ``scan_out``.
     - Low
     - No chain, and no run ahead of the lockup latch, ends on a spare, and a
       gate-level four-state run of the final netlist with ``scan_en`` at 0.
     - ``make spares_gate_xcheck`` and the spare check, runs 19 and 20. The first
       stitch ended the ``aclk`` run on a spare and left the lockup latch
       unknown, which the run caught.
   * - H8
     - About 80 free-running ICGx1 clock pins at 1.1 GHz draw 0.1 to 0.2 mW,
       more than the plan first stated.
     - Low
     - The plan's figure is corrected and the power breakdown reports the
       spare cells and their clock gates.
     - The 1.5 power breakdown of trial 19d, run 19: 0.030 mW in the 74 gates
       and 0.455 mW more in the clock network, whose 62 more buffers reach
       them
   * - H9
     - The sign-off's constrained check reports one item per mode that holds
       the whole list of unconstrained endpoints, and the pending row
       ``endpoints/*`` matches it whatever it holds. A register input left
       untimed by the clock-tree stitch, the repair, the recovery or a metal
       fix on the spares would read 14 endpoints, and the level would still
       end in SIGNOFF OPEN on the same two items.
     - High
     - A project check on the final database with each mode's sign-off
       constraints and the spare gates held shut, which fails unless the
       unconstrained endpoints are exactly the 13 scan inputs that spare
       flops feed and the 148 spare scan inputs; the pending row names it
       and the count.
     - ``make spares_unconstrained`` and the level's fault
       ``endpoint_unconstrained``, which it catches, run 21
