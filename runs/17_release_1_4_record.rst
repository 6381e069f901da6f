Release 1.4 record sign-off
===========================

A clean clone of commit ef608c8, beside the lock of the limits and with an empty ``build/``, ran
``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in 205 minutes 13 seconds: the five layouts from
synthesis, the release digest checks of 1.0 to 1.3, the hand-off views of the five releases, and for
each level the sign-off command and the project's own checks. For its first 20 minutes a CI run of 6
threads shared the machine. The rebuilt 1.0 to 1.3 layouts gave their release digests, and the 1.4
DEF and GDS and its six timing models came out byte for byte as in the working build of trial 16d
(``25e9326a...`` and ``9b4d9347...``, now ``runs/release_1.4.sha256``). ``runs/signoff.csv`` gained
the figures of the new level, and the rows of the other levels stayed as they were.

.. code-block:: text

   SIGNOFF PASS srs_toa: 29 passed; not applicable: frozen, antenna, levels, faults, record
   OPEN  equiv        5 of 6 items passed, 942 s
           error registers: 36 of 7889 registers' next states are undecided: g_lane[2].u_lane.product_qd[10], ...
   SIGNOFF OPEN srs_toa_bus_error (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record
   OPEN  goals        7 of 8 items passed, 0 s
           fail power_mw: 55.433 (at most 55)
   SIGNOFF OPEN srs_toa_recovery (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record
   SIGNOFF PASS srs_toa_sram_gating: 31 passed; not applicable: antenna, levels, record
   pass sram_gating_scan_chains, sram_gating_scan_shift, sram_gating_xcheck, sram_gating_sim,
        sram_gating_vt_share, sram_gating_clock_gating, sram_gating_clock_balance, sram_gating_chains,
        sram_gating_hold_buffers, sram_gating_equiv
   PASS  equiv        6 of 6 items passed, 1039 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       7 of 7 items passed, 614 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srs_toa_speed_grade: 31 passed; not applicable: antenna, levels, record
   pass speed_grade_scan_chains, speed_grade_scan_shift, speed_grade_xcheck, speed_grade_sim,
        speed_grade_vt_share, speed_grade_clock_gating, speed_grade_clock_balance, speed_grade_chains,
        speed_grade_hold_buffers, speed_grade_equiv
   VT SHARE PASS: SLVT 4.07% of cells, limit 28%
   sram lead at FF: 59.5 to 61.1 ps, least allowed 35.0 ps
   CLOCK BALANCE PASS: aclk - clk +2.0 ps at SS, +1.6 ps at FF, limit 30 ps
   HOLD BUFFERS PASS: 1,344 in all (bound 2,500), 44 at scan inputs (bound 200)

Release 1.4 passed every check of the sign-off command and every project check, with nothing
pending, and gave the figures of trial 16e. Release 1.3 passed again with every project check,
among them the chains, the hold-buffer bounds and the proof of its final netlist, which the end of
the session cut from run 15. The 1.1 equivalence item, run again, left the same 36 registers of the
lane products undecided, and the 1.2 power goal stays open, both as ``signoff/pending`` lists them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 14, 1.0 GHz)
     - Release 1.4 (run 17, 908 ps)
     - Target of 1.4
   * - Periods of ``clk`` and ``aclk``
     - 1.0 and 2.0 ns
     - 0.908 and 1.816 ns
     - at most 0.909 and 1.818 ns
   * - Power, TT, workload
     - 35.414 mW
     - 37.284 mW
     - at most 42.0 mW
   * - SRAMs, registers, clock network, logic
     - 18.70, 5.40, 2.82, 8.50 mW
     - 18.87, 6.16, 2.81, 9.44 mW
     -
   * - Cell area
     - 8,054.0 um2
     - 8,174.3 um2
     - at most 8,600 um2
   * - Setup slack (func, SS)
     - +29.2 ps
     - +31.2 ps
     - at least +10 ps
   * - Hold slack (FF, both modes)
     - +6.2 ps
     - +7.8 ps
     - at least +5 ps
   * - SLVT share of cells
     - 3.5%
     - 4.07%
     - at most 28%
   * - Hold buffers in all, at scan inputs
     - 1,358, 25
     - 1,344, 44
     - at most 2,500 and 200
   * - SRAM lead over the launch registers (FF)
     - 47.9 to 50.9 ps
     - 59.5 to 61.1 ps
     - at least 35 ps
   * - Transition at the macro clock pins (SS)
     - 60.4 to 60.7 ps
     - 60.4 to 60.6 ps
     - at most 227 ps
   * - Clock latency and skew at the registers (SS)
     - 270.8 and 29.2 ps
     - 285.4 and 29.6 ps
     -
   * - Static drop (VDD)
     - 0.39%
     - 0.44%
     - at most 3%
   * - Cells in the synthesis (sign-off count)
     - 53,410
     - 54,391
     -

The faults check of 1.4 caught the four decode faults through the testbench at 908 ps, both chain
faults on the 1.4 clock-tree and final databases through ``make speed_grade_chains``, and
``sram_gate_stuck_open`` through the gating runs of ``make speed_grade_sim``.

Not run
-------

The release bars were not applied; that is run 18. The open items of 1.0 and 1.1 stand, as `srs_toa
releases <../doc/releases.rst>`_ lists them.
