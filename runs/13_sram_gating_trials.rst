Release 1.3 trial layout
========================

Release 1.3 is the 1.1 RTL with a clock gate for each SRAM macro, laid out again with the 1.2 flow
(build/sram_gating). The layout of commits 886360d and c98936b was built by make at 8 threads, judged
after the clock tree by the flow's report, taken to the final stage because timing was met there
with margin, and then judged by the sign-off command's power and slack checks (trial 13a) and by a
whole sign-off of the level alone (13b). It met every target of 1.3 at the first attempt, so no
second layout was made. The 1.0, 1.1 and 1.2 layouts were rebuilt from a clean clone of c98936b with
the new placement and clock-tree scripts, and gave their release digests (7 min 24 s at 4 threads).

Expected power
--------------

Before layout, ``make sram_gating_sim`` ran the workload and stall runs of the testbench on the 1.3
RTL with the gating check bound into ``buffer``, which counted the rising edges at each macro clock
pin. Every run passed and no edge without a chip enable was found.

.. code-block:: text

   run              edges    cycles   edges per cycle
   workload        107712    178920   0.602
   stall, seed 1   202958    346648   0.585
   stall, seed 2   202938    346629   0.585
   stall, seed 3   202997    346700   0.586
   stall_directed  146836    252036   0.583

``scripts/expected_power.py`` gives 55.433 - 21.52 + 2.69 x 0.602 = 35.53 mW for the workload, from
the run 12 figure of 1.2 and the view's 2.69 mW for each macro edge per cycle. With the fault
``sram_gate_stuck_open`` (macro 0.2 clocked in every cycle) it gives 37.88 mW, 2.35 mW more.

Trial 13a
---------

The synthesis of the 1.3 RTL has 53,418 cells (7,888 registers), against 54,537 for 1.2, and holds
the eight ICGx4DC gates. Each gate was fixed in its pin channel at the row of the macro's clock pin
(x 22.086 and 27.216 um in the west channels, 71.550 and 76.680 um in the east ones, y 125.82 and
43.74 um). The clock-tree stage took 34 s and the stages from routing to the GDS 2 min 46 s.

.. code-block:: text

   stage      setup (SS)   hold (FF)   cell area (flow, with taps)
   4_cts         +32.0       +10.0       8,151.6 um2
   5_route       +28.6       +10.0       8,159.6 um2
   6_final       +20.1        +6.5       8,147.2 um2

At the clock tree the spine from the clock port put the macro pins 32.3 to 35.0 ps ahead of their
launch registers at FF by the stage's estimate, against 24.4 to 26.7 ps in 1.2, with the gate's
delay counted. The sign-off's checks on the final layout (``--only power,slack``, 8 min 48 s)
gave:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 186 s
   PASS  power        4 of 4 items passed, 525 s
   figures: power_mw=35.414 period_ns=1 setup_slack_ns=0.029152 hold_slack_ns=0.006234

The power is 0.12 mW under the expected figure. By class, from the sign-off's table of instances
(``scripts/report_breakdown.tcl``), the SRAMs' share of the table fell from 22.62 to 2.70 mW, of which
1.64 mW is internal power at the clock pins and 1.03 mW leakage, and the other classes stayed within
0.1 mW of 1.2. The breakdown's own comparison with the sign-off report could not run, because the
report of an ``--only`` run has no cell area figure.

Trial 13b
---------

A whole sign-off of ``srs_toa_sram_gating`` alone on the same layout ended SIGNOFF FAIL with 30
checks passed and two failed: ``rebuilt``, because the 1.3 views had not been built yet, and
``record``, because ``runs/signoff.csv`` had no rows for the level. The faults check caught all
seven faults, and the electrical check passed. The views were then built and committed (bcf0341),
and the project checks of the level passed on the layout, among them the proof of the final netlist
against the 1.3 RTL and the clock gating check with eight gated macro pins.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (run 12)
     - 1.3 (trial 13a)
   * - Power at TT on the workload
     - 55.433 mW
     - 35.414 mW
   * - SRAMs (table and 16.000 mW of the limits)
     - 38.62 mW
     - 18.70 mW
   * - Registers, clock network, logic
     - 5.42, 2.83, 8.56 mW
     - 5.40, 2.82, 8.48 mW
   * - Hold buffers
     - 0.011 mW
     - 0.013 mW
   * - SRAM lead over the launch registers (FF, final)
     - 43.6 to 46.0 ps
     - 47.9 to 50.9 ps
   * - Transition at the macro clock pins (SS)
     - 48.5 to 49.1 ps
     - 60.4 to 60.7 ps (limit 227 ps)
   * - Hold buffers in all, at scan inputs, at SRAM inputs
     - 1,426, 17, 0
     - 1,358, 25, 0
   * - Setup slack (SS, func)
     - +28.9 ps
     - +29.2 ps
   * - Hold slack (FF, both modes)
     - +6.9 ps
     - +6.2 ps
   * - Cell area (sign-off)
     - 8,159.3 um2
     - 8,054 um2

The hold buffers by class on the 1.3 final layout (``make sram_gating_hold_buffers``):

.. code-block:: text

   class                 buffers   area (um2)     power (uW)
   aclk input ports          176        16.62            8.7
   aclk output ports         303        22.09           37.8
   other                     781        60.22           97.2
   other input ports          73         5.83            3.2
   scan inputs                25         1.66            2.5
   total                    1358       106.42          149.3
   HOLD BUFFERS PASS: 1,358 in all (bound 2,500), 25 at scan inputs (bound 200)

The gate enables are timed by the clock gating check. On the hand-off views of this layout the worst
of the eight enables keeps setup +528.5 ps at SS and hold +110.5 ps at FF in the ``func`` mode, and
the same hold in the ``shift`` mode, whose 10 ns clocks leave setup +9,528.5 ps.

Not done
--------

The layout was not judged by the sign-off at global route, since the flow reached the final stage
in under four minutes with setup met by 32 ps at the clock tree. The spine was not balanced again
for the final layout: the lead came out 13 to 16 ps above the 35 ps aim, which costs setup only at
the macro inputs, where more than 430 ps remain at SS.
