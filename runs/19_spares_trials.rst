Release 1.5 trial layouts
=========================

Release 1.5 is the 1.4 block laid out again with spare clusters (``build/spares``), from its own
synthesis of the 1.4 sources, whose netlist is byte for byte that of 1.4 (54,391 cells). Each trial was built by make at 8
threads in about three minutes from the floorplan to the GDS and judged by the flow's reports, the
clock balance check, the spare check and the other project checks, and trial 19a also by the
sign-off command's slack, power and clock checks. Trial 19d is a whole sign-off of the level alone,
with its project checks, at commit c3467e1 (50 min 11 s at 8 threads, with the rebuild of the six layouts). The 1.0 to 1.4 layouts,
rebuilt with the changed flow scripts in the same working tree, gave their release digests each
time, and with the first character of the DEF digest in ``runs/release_1.4.sha256`` changed, make
stopped with "the 1.4 layout differs from release 1.4".

Trial 19a
---------

The spare insertion placed 64 clusters on the grid (48 east, 12 in the two band rows and 4 at the
closed ends of the channels) and added 10 beside registers that no cluster of their own clock
reached, 74 clusters and 1,480 cells in all. No cluster changed its clock. Five clusters took
``aclk``, all east at the AXI slave, and 15 lie within 20 um of its registers. The chains came out
at 1,003 and 1,004 flops. Setup, hold and area moved little, but the lead of the SRAM clock was
53.5 to 54.9 ps at FF, over the 50 ps aim, and ``SRAM_LEAD_MAX=50`` failed the clock balance check:

.. code-block:: text

   sram lead at FF: 53.5 to 54.9 ps, least allowed 35.0 ps, most 50.0 ps
   CLOCK BALANCE FAIL: sram lead out of bounds at FF: u_buffer.g_half[0].g_macro[0].u_sram.u_macro leads by 53.5 ps, over 50.0 ps, ...

The lead delay stops at the first root buffer that brings the tree's estimate to 35 ps (36.7 ps),
and extraction adds 17 to 18 ps. In 1.4 it added 12 to 14 ps.

Trials 19b and 19c
------------------

``SRAM_LEAD_AIM=23`` stops the lead delay at 23 ps at the tree's estimate, 35 ps less the least
growth seen (12 ps). The rounds gave 7.9 and 23.4 ps, one buffer fewer than in 19a, and the final
lead came to 39.4 to 41.2 ps. ``SHIFT_HOLD=1`` repairs hold once more with ``scan_en`` free, since
the spare clock gates are shut while it is 0 and their hops are otherwise not repaired.

The four-state run of 19b failed on the lockup latch: the stitch had ended the ``aclk`` run of
chain 0 on a spare flop, so the latch took an unknown value.

.. code-block:: text

   after reset at 16.1 ns: 1 of 8027 registers unknown, 0 of 8 SRAMs with unknown words, 0 read ports unknown
     unknown register gate_xcheck_tb.dut.scan_lockup_0
   GATE XCHECK FAIL after reset: 1 registers and 0 SRAMs unknown

From 19c on, no run of one clock ends on a spare flop, and the run passes with all 148 spare flops
still unknown at the end. Every project check passed on 19c: chains at 4_cts and 6_final, clock
balance (aclk − clk −8.7 ps at SS, −6.4 ps at FF), spare check at both stages, hold buffers (1,350
and 37), SLVT 4.15% and clock gating (97.8% of 8,036 flops, 8 macro pins).

Trial 19d, the level's sign-off
-------------------------------

The layout of 19c, rebuilt with the final scripts, gave the same reports and the same spare list.
It gave setup +29.3 ps (func, SS), hold +6.5 ps (FF, both modes), 37.748 mW and 8,378 um2, all
within the goals, and caught all ten faults, among them the three spare faults with ``cluster 7
missing``, ``spare_0_nand2_0/A is on _026135_, not spare_0_lo`` and ``register
u_axil_regs.read_addr\[2\]$_DFF_P_ (aclk) is 51.04 um from the nearest aclk cluster (66)``. Every
project check passed, the proof of the final netlist with its spares against the 1.3 RTL among them.
The record check failed, since the level had no recorded figures yet. The sign-off passed every
other check but two, both on the spare flops, which the plan puts on the chains:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 324 s
           error registers: 13 of 7910 registers' next states are undecided: spare_13_flop_0, spare_24_flop_0, ...
   FAIL  constrained  17 of 19 items passed, 1008 s
           fail endpoints/func: 13 endpoints are unconstrained: g_lane[0].u_lane.product_ic[4]$_DFF_P_/SI, ...
           fail endpoints/shift: 13 endpoints are unconstrained: ...

The 13 undecided registers are exactly the spare flops whose output reaches a functional flop's scan
input, one at the end of each run of spare flops. The 13 endpoints are those scan inputs. The
sign-off's timer, run on the final netlist with the shift constraints, gives the spare clock gate SE
1, ENA 0 and GCLK 0, so it clocks the spare flops in neither mode, while the layout tool's timer
clocks them in shift. Both are listed as ``tool:`` items in ``signoff/pending``. ``make
spares_spare_hops`` times all 161 scan inputs into and out of the spare flops in the shift mode and
stands in for the second (worst hold +11.7 ps at FF, setup more than 9.7 ns). With the functional
constraints, where the gates are shut, it failed with 652 misses.

Trial 19e, not kept
-------------------

The 74 spare clock gates were taken off the root and tapped onto the nearest free-running leaf once
the tree was built, to save the tree buffers that reach them. The tree shrank from 547 to 498
buffers, but the register trees came out earlier, the lead delay took three rounds (−0.6, 14.7 and
28.0 ps), and the flow's final hold at FF fell to +3.9 ps at an ``smp_tag`` input, under the 5 ps
goal. The setting was not committed.

Before and after
----------------

Release 1.4 from run 17 (the sign-off figures) and its trial 16d (the classes), release 1.5 from
trial 19d. Setup by class is the worst path of each class over all endpoints, by the layout's own
extraction (``scripts/path_classes.tcl``), and power by class is the sign-off's table at TT on the
workload (``scripts/report_breakdown.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.4
     - 1.5 (19d)
   * - Setup slack (func, SS), sign-off
     - +31.2 ps
     - +29.3 ps
   * - Setup by class: lane products, cancel, detect, other
     - 24.0, 26.0, 26.3, 24.8 ps
     - 24.6, 22.4, 24.9, 23.9 ps
   * - Setup by class: ports, SRAM read, SRAM write, stall enables
     - 39.0, 131.5, 339.1, 411.6 ps
     - 43.5, 108.0, 385.0, 392.0 ps
   * - Hold slack (FF, both modes), sign-off
     - +7.8 ps
     - +6.5 ps
   * - Clock latency at the registers (SS), sign-off
     - 285.4 ps
     - 242.1 ps
   * - Power at TT on the workload
     - 37.284 mW
     - 37.748 mW
   * - SRAMs, registers, clock network, logic
     - 18.871, 6.161, 2.809, 9.438 mW
     - 18.871, 6.126, 3.264, 9.451 mW
   * - Spare cells, of which their clock gates
     - none
     - 0.031, 0.030 mW
   * - Clock tree buffers and clock gates
     - 493 and 138
     - 555 and 212
   * - Cell area (spare cells)
     - 8,174.3 um2
     - 8,378.0 um2 (200.7 um2)
   * - SLVT share of cells
     - 4.07%
     - 4.15%
   * - Hold buffers: aclk inputs, aclk outputs, other inputs, scan inputs, other
     - 169, 306, 86, 44, 739 (1,344)
     - 170, 301, 47, 37, 795 (1,350)
   * - SRAM lead at FF, worst macro pin transition at SS
     - 59.5 to 61.1 ps, 60.6 ps
     - 39.4 to 41.2 ps, 60.7 ps
   * - Scan chains
     - 8 of 985 flops
     - 4 of 1,004 and 4 of 1,003 flops
   * - Clusters: east, band, channels
     - none
     - 53 (5 ``aclk``), 13, 8
   * - Worst distance to a cluster of the register's clock: east clk, east aclk
     - none
     - 15.58, 17.79 um
   * - Worst distance: band, channels nw, ne, sw, se
     - none
     - 17.95, 15.71, 10.99, 11.42, 15.31 um

The spares cost 0.46 mW, of which 0.03 mW is in their own clock gates and 0.45 mW in the 62 more
tree buffers that reach the 74 gates as sinks of the tree. The smaller lead gives the SRAM read path
23.5 ps less setup and the macro inputs 46 ps more, both far from binding.

Not done
--------

No useful skew was applied. Trials 19b to 19d were judged at the final stage, which the flow reached
in three minutes, and not by the sign-off at global route. The spare gates' share of the tree is
measured and stated, since 19e traded it for hold.
