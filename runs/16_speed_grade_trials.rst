Release 1.4 trial layouts
=========================

Release 1.4 is the 1.3 RTL synthesized under the 1.1 GHz constraints and laid out again with the
1.3 flow (build/speed_grade). Four layouts were built by make at 6 or 7 threads, each in two to five
minutes from the floorplan to the GDS, and judged by the flow's reports, by the path class report
(``scripts/path_classes.tcl``), by the clock balance check and by the sign-off command's power and
slack checks. Trial 16e is a whole sign-off of the level alone on the layout of 16d. The rebuilt
1.0 to 1.3 layouts of clean clones of 8235e3d (10 min 53 s) and 42c878e gave their release digests,
and with one character of ``runs/release_1.3.sha256`` changed the clone failed with "the 1.3 layout
differs from release 1.3".

Trial 16a
---------

The 1.3 sources under ``constraints/srs_toa_speed_grade_func.sdc`` at 909 ps (commit c16b5f3) gave
54,705 cells (7,888 registers) against 53,418 at 1.0 GHz. Synthesis met its own estimate by 1 ps.
Placed with the 1.3 flow and before any fix, the worst 100 setup paths at SS fell into these classes
(placement estimate, ideal clocks):

.. code-block:: text

   class           paths  worst (ps)   mean (ps)
   port                0           -           -
   sram_read           0           -           -
   sram_write          0           -           -
   stall_enable        0           -           -
   lane_product       25        23.2        42.6
   cancel             25        -6.0        32.5
   detect             43        24.6        42.8
   other               7        37.2        43.6
   PATH CLASSES: 100 paths, worst -6.0 ps

The clock-tree stage repaired to +20.1 ps and routing to +16.1 ps by the flow's estimate, and the
ECO stage's extraction read +21.8 ps. The recovery stage then left -6.2 ps, where it keeps 25 ps by
its own rule. The worst path, ``g_lane[6].u_lane.in_q[1]`` to ``g_lane[6].u_lane.product_qc[15]``,
kept every cell of the routed layout and was 36.5 ps later. The delay grew at the outputs of four
full adders whose side loads had been changed: the recovery had swapped XOR2x2 loads for XOR2x1,
whose inputs load 1.47 fF against 0.88 fF, and its take-back looks only at cells on a short path.

.. code-block:: text

   pin                   routed   recovered   step
   _068105_/SN (FAx1)     567.5       581.8   +13.9
   _068112_/CON (FAx1)    639.5       664.9    +6.8
   _068160_/CON (FAx1)    803.7       838.2    +7.6
   product_qc[15]/D      1044.6      1081.0   (+36.5 in all)

The clock balance check then failed the new SRAM lead bound: "sram lead under 35.0 ps at FF", with
the macros 15.8 to 16.6 ps ahead of their launch registers. At the clock tree ``aclk`` and ``clk``
were 13.5 ps apart and needed no balancing delay, which in 1.3 put the ``clk`` registers about 36 ps
behind the spine's tap, and even a tap at the clock port left the macros 1.8 ps ahead.

Trial 16b
---------

With ``RECOVER_LOADS=1`` (fef37cc) the recovery takes no smaller drive whose inputs load more, and
takes back the changed cells that load a net of a short path. It kept 3,379 of its changes, and the
recovered layout read +21.5 ps against the routed +21.8 ps.

Trial 16c
---------

With ``SRAM_LEAD_DELAY=1`` (42c878e, with the take-back skipping port pins, 4b333cf) the clock-tree
stage delays both register trees behind the spine's tap, one BUFx4 on each root a round:

.. code-block:: text

   macro clock lead 5.4 ps, aim 35.0 ps
   macro clock lead 20.8 ps, aim 35.0 ps
   macro clock lead 34.1 ps, aim 35.0 ps
   macro clock lead 47.4 ps, aim 35.0 ps

The final layout put the macros 60.2 to 60.9 ps ahead at FF. The sign-off's slack check passed with
+27.7 ps, and its power check failed: the workload on the final netlist ended "last beat 59133
cycles after its last sample, expected 59068". The RTL runs of ``make speed_grade_sim`` failed the
same way. The testbench toggles its clocks every half period at a precision of 1 ps, so at 909 ps
each cycle lasted 910 ps while the testbench counted cycles of 909 ps, 65 too many by cycle 60,881.

Trial 16d
---------

At 908 ps (14a9f52), the nearest period under 1.1 GHz with a whole half period, the bench runs
passed, and synthesis gave 54,399 cells. The stages of the flow read:

.. code-block:: text

   stage         setup (SS)   hold (FF)   cell area (flow, with taps)
   3_place          +48.4       -14.5      (ideal clocks)
   4_cts            +23.5       +10.0       8,281.8 um2
   5_route          +25.3       +10.0
   5_eco            +35.5        +7.1       (extraction)
   5_recover        +24.0        +7.6       (extraction)

The lead came to 47.1 ps at the clock tree, after one ``clk`` buffer for the balance against
``aclk`` and two rounds of the lead delay, and to 59.5 to 61.1 ps on the final layout. The sign-off
command's power and slack checks (9 min 16 s) gave:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 208 s
   PASS  power        ...
   figures: power_mw=37.284 period_ns=0.908 setup_slack_ns=0.031189 hold_slack_ns=0.007834

The hand-off views were built from this layout and committed (26cd520).

Setup by class
--------------

The worst 100 paths of the final layouts with their own extraction, and the worst path of each class
over all 16,595 endpoints:

.. code-block:: text

                   1.3 at 1.0 GHz (run 14 layout)      1.4 at 908 ps (16d)
   class           worst 100      all endpoints       worst 100      all endpoints
   port                0            65.5 ps              0            39.0 ps
   sram_read           0           190.7 ps              0           131.5 ps
   sram_write          0           431.5 ps              0           339.1 ps
   stall_enable        0           453.7 ps              0           411.6 ps
   lane_product       41            20.1 ps             50            24.0 ps
   cancel             12            24.0 ps             11            26.0 ps
   detect             29            21.6 ps             16            26.3 ps
   other              18            21.5 ps             23            24.8 ps

The lane products, ``u_cancel`` and detect share the worst 100 paths, and the ``other`` paths are
the despread multipliers of ``u_ingest``. The stall enables and the SRAM paths keep more than 130 ps.

Trial 16e
---------

``make signoff_speed_grade NUM_THREADS=8`` on the layout of 16d (commit 1e37f79 with the views of
26cd520) ran the whole sign-off of the level alone and then its project checks. The sign-off
ended SIGNOFF FAIL with 31 checks passed and ``record`` failed, because ``runs/signoff.csv`` had no
row for the new level yet. The faults check caught all seven faults, among them the two chain
faults on the 1.4 databases and the stuck-open macro gate in the bench runs at 908 ps.

.. code-block:: text

   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       7 of 7 items passed, 509 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for srs_toa_speed_grade: run once with --record, and commit it
   SIGNOFF FAIL srs_toa_speed_grade (not signed off): 31 passed; failed: record; not applicable: antenna, levels
   VT SHARE PASS: SLVT 4.07% of cells, limit 28%
   CLOCK GATING: 97.8% of flops gated (7713 of 7888), 8 of 8 macro clock pins gated, each by a gate of its own
   sram lead at FF: 59.5 to 61.1 ps, least allowed 35.0 ps
   HOLD BUFFERS PASS: 1,344 in all (bound 2,500), 44 at scan inputs (bound 200)

The project checks of the level passed: scan chains, shift simulation, four-state check, gating
runs, Vt share, clock gating, clock balance with the lead bound, the chain check on the clock-tree
and final databases, and the hold-buffer bounds. The proof of the final netlist against the 1.3 RTL
had not ended when run 17 started from the same sources.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (run 14, 1.0 GHz)
     - 1.4 (trial 16e, 908 ps)
   * - Setup slack (SS, func)
     - +29.2 ps
     - +31.2 ps
   * - Worst setup by class, lane products, cancel, detect, ports (layout extraction)
     - +20.1, +24.0, +21.6, +65.5 ps
     - +24.0, +26.0, +26.3, +39.0 ps
   * - Worst setup by class, SRAM read, SRAM write, stall enables
     - +190.7, +431.5, +453.7 ps
     - +131.5, +339.1, +411.6 ps
   * - Hold slack (FF, both modes)
     - +6.2 ps
     - +7.8 ps
   * - Power at TT on the workload
     - 35.414 mW
     - 37.284 mW
   * - SRAMs, registers, clock network, logic
     - 18.70, 5.40, 2.82, 8.50 mW
     - 18.87, 6.16, 2.81, 9.44 mW
   * - SLVT share of cells
     - 3.5%
     - 4.07%
   * - Cell area (sign-off)
     - 8,054.0 um2
     - 8,174.3 um2
   * - Hold buffers in all, at scan inputs, at SRAM inputs
     - 1,358, 25, 0
     - 1,344, 44, 0
   * - Hold buffers at ``aclk`` inputs and outputs, other ports, other
     - 176, 303, 73, 781
     - 169, 306, 86, 739
   * - SRAM lead over the launch registers (FF)
     - 47.9 to 50.9 ps
     - 59.5 to 61.1 ps
   * - Transition at the macro clock pins (SS)
     - 60.4 to 60.7 ps
     - 60.4 to 60.6 ps (limit 227 ps)
   * - Clock latency at the registers (SS)
     - 270.8 ps
     - 285.4 ps

The power rose by 1.87 mW. The workload takes the same cycles in 10% less time, so the registers
and the logic rose by 0.76 and 0.94 mW and the SRAMs by 0.17 mW at their clock pins, while the clock
network stayed at 2.81 mW with three more root buffers. The block's leakage is 1.13 mW, and SLVT
rose from 3.5% to 4.07% of cells.

Not done
--------

No useful skew was applied, and the layouts were not judged by the sign-off at global route, since
the flow reached the final stage in under five minutes. The lead moves in steps of one root buffer
(13 to 15 ps at FF) and grows by 13 to 16 ps from the clock-tree estimate to the final extraction,
so the first step at or above the aim at the clock tree gives about 60 ps at the end. A lead closer
to 35 ps would need a finer step or a balance of the spine on the routed layout, and it would gain
only setup at the macro inputs, where more than 330 ps remain at SS.
