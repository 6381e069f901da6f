Release 1.1, the bus error ECO
==============================

Commit 94d8b18 ran ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a build that held the 1.0
layout of runs 06 and 07. Before the ECO stage, make compared the 1.0 DEF and GDS with the release
digests, and they matched. Both levels were then signed off in turn, with the project's checks after
each. The level ``srs_toa`` ended in SIGNOFF PASS with the figures of run 07. The level
``srs_toa_bus_error`` ended in SIGNOFF OPEN, because its equivalence check is listed in
``signoff/pending`` as a fault of the command. Every other check of that level and all eight project
checks on the 1.1 layout passed.

.. code-block:: text

   SIGNOFF PASS srs_toa: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN srs_toa_bus_error (not signed off): 29 passed; open: equiv; not applicable: antenna, levels, faults, record
   pass bus_error_scan_chains
   pass bus_error_scan_shift
   pass bus_error_xcheck
   pass bus_error_vt_share
   pass bus_error_clock_gating
   pass bus_error_clock_balance
   pass bus_error_floorplan
   pass bus_error_equiv

The change
----------

``flow/eco_bus_error.tcl`` opened ``build/pnr/6_final.odb`` of 1.0 and found by query the output
buffers of ``s_axi_rresp[1]`` and ``s_axi_bresp[1]`` with their tie nets, the qualified valids at the
heads of the port hold chains, and the ten held address registers of each channel. One register,
``write_addr[0]``, lies 60 um south of the slave's other registers and outside the window, and is wired
in from there. The window, 105.808 to 189.540 um by 124.200 to 126.360 um (83.73 x 2.16 um, eight rows),
lost 320 filler and decap cells, took the 24 new cells and was refilled with 320 cells, 303 of them as
before and 17 new.

.. list-table:: Cells added
   :header-rows: 1

   * - Master
     - Read response
     - Write response
   * - ``INVx1_ASAP7_75t_L``, ``OA211x2_ASAP7_75t_L``, ``NAND2x1_ASAP7_75t_L``
     - 1 each
     - 1 each
   * - ``AND5x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - 2 each
   * - ``AND2x2_ASAP7_75t_L`` (the valid gate)
     - 1
     - 1
   * - ``BUFx2_ASAP7_75t_L`` (hold delay)
     - 4
     - 4

At the placement estimate the four hold buffers left ``s_axi_rresp[1]`` 7.3 ps and ``s_axi_bresp[1]``
5.0 ps of hold at FF without reconvergence credit, against a margin of 5 ps. The route kept every
router and DRC check of the layout tool at 0.

The frozen check of the level, against the 1.0 DEF:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
     ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes;
     placement 0 changes; clock_tree 0 changes
   cells_added 24 (goal at most 26), cells_removed 0 (goal 0), cells_resized 0,
   cells_moved 0, nets_rerouted 48 (goal at most 50)

.. image:: ../doc/bus_error_window.png
   :alt: The ECO window (magenta) along the north edge, with the 24 added cells outlined in white

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 07)
     - Release 1.1 (this run)
   * - setup slack, func, SS
     - +40.0 ps
     - +40.0 ps
   * - hold slack, FF (both modes)
     - +7.1 ps
     - +7.0 ps (6.99)
   * - output hold slack, FF, worst port
     - +28.4 ps (``s_axi_rdata[22]``)
     - +22.7 ps (``s_axi_bresp[1]``)
   * - setup slack, shift, SS
     - +4,655 ps
     - +4,655 ps
   * - power at TT on the workload
     - 55.55 mW
     - 55.55 mW
   * - static IR drop, VDD
     - 0.65%
     - 0.65%
   * - cell area
     - 8,366 um2
     - 8,368 um2
   * - wire length
     - 306,253 um
     - 306,495 um
   * - scan chains
     - 8 of 985 flops
     - 8 of 985 flops
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - coverage, lines / branches
     - 99.9% / 99.8%
     - 99.9% / 99.8%
   * - wall time of the whole sign-off
     - 26 min 38 s
     - 52 min 17 s (both levels)

The hold slack of the design moved by 0.1 ps, on the scan input of ``write_addr[0]``, whose output gained
the long wire to the decode. The response bits are now the worst output hold paths, from ``bvalid`` to
``s_axi_bresp[1]``.

Equivalence
-----------

The sign-off compares the 1.1 netlist with the patched RTL synthesized again. Any change of the RTL makes
the synthesis map the multipliers of the lanes anew, also where their RTL is unchanged, so the two
netlists hold differently built multipliers. The check proved the ports, outputs, clocks, resets and
macro inputs, and left 36 registers undecided with no counterexample:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 1845 s
           error registers: 36 of 7889 registers' next states are undecided: g_lane[2].u_lane.product_qd[10], ...

Three attempts did not change that. They ran outside the sign-off, on scratch copies at d2ee24e. With
``patience = 4`` in a copy of the configuration, the check ran
its solver with the same limit of 50,000 conflicts (``&fraig -x -C 50000; &sat -a -z -C 50000``).
Synthesis of the patched copy with its operators built as in the 1.0 run (152 of 157 operators followed)
left the same 36 registers undecided in 670 s. A one-line change of the RTL, unrelated to the lanes,
changed the mapped cones of 514 of the 568 product registers, so no wording of the patch keeps the
multipliers as they were. The item is listed as a fault of the command with its figure. The project's
proof of the 1.1 netlist against the patched RTL (``make bus_error_equiv``), guided by the inner stages
of the 1.0 synthesis from which the netlist descends, passed with ``scan_en`` at 0, and with the 1.0
netlist in its place it fails on ``s_axi_rresp[1]``. The sign-off's ``rtl`` check of the 1.1 netlist against the
patched RTL passed.

Release digest
--------------

The digest check was seen to fail once. In a scratch clone, the 1.0 finishing script was changed to rename
one filler cell, and ``make release_layout`` stopped:

.. code-block:: text

   < 2d4ff47f11782b9141ff1137149a2d6f17d0482438f0c0c8058029d7a4a1de87  def
   < 7cacf6bc72230329426c2c1631abcd5b0aee01f60485d51d03e9a6337fa91125  gds
   ---
   > 7c6a82fed176318afcddd3bc0e9455c82bbea02bf192a349007ade68227c0e43  def
   > 997ad99446ad891bb15c650a6f9034a1a26ea968aadd1f7f93a107bf08d7dff0  gds
   the 1.0 layout differs from release 1.0

Failed or not checked
---------------------

- The sign-off's equivalence of 1.1, as above.
- No mutant of the sign-off's draw fell in the new decode or response lines, so the mutant score says
  nothing about them. The patched testbench was seen to fail on six faulty copies of the RTL instead
  (Testbench, section Release 1.1).
- The DRC deck ran on 52 of the die's 260 windows. Its stock markers show that these covered the
  ECO window from x = 115.7 to 154.0 um, which holds the read decode, the write hold buffers and the
  write valid gate, but not the write decode (x = 109 to 113 um) or the read hold buffers (x = 187 um).
  The layout tool's DRC of the whole layout after the ECO route found no violation. The one stock
  marker that 1.1 adds (``V5.M6.AUX.2`` at 112.6, 77.1 um) lies on the new wire from ``write_addr[0]``.
- The fixed reach (40 um) and margin (5 um, one row) of the window suit this layout and are not derived
  from it.
- ``flow/eco_bus_error.tcl`` repeats six procedures and the DRT-1231 retry of the 1.0 ECO stage
  (``flow/eco.tcl``), and the channel density of the floorplan check repeats a procedure of
  ``flow/common.tcl``, because the scripts that build the 1.0 database are kept as they are.
