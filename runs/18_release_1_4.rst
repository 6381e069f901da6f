Release 1.4 sign-off
====================

A clean clone of commit fe2abb3, beside the lock of the limits and with an empty ``build/``, ran
``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` in 237 minutes 19 seconds: the five layouts
from synthesis, the release digest checks of 1.0 to 1.3, the hand-off views of the five releases,
and for each level the sign-off command with its release bars and the project's own checks. For its
first 27 minutes a test of the three-lane CI at 3 threads a lane shared the machine. The rebuilt 1.0
to 1.3 layouts gave their release digests before the later builds started. ``make signoff`` does not
compare the 1.4 digests; compared afterwards, the 1.4 DEF and GDS gave those of
``runs/release_1.4.sha256`` (run 17), and the six built timing models of 1.4 equalled the committed
ones. The record checks compared every level's figures with the rows of ``runs/signoff.csv``, which
the run left unchanged.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS srs_toa: 30 passed; not applicable: frozen, antenna, levels, faults
   pass scan_chains, scan_shift, xcheck, vt_share, clock_gating, clock_balance
   ERROR equiv        5 of 6 items passed, 2362 s
           error registers: 36 of 7889 registers' next states are undecided: g_lane[2].u_lane.product_qd[10], ...
   PASS  faults       4 of 4 items passed, 351 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF FAIL srs_toa_bus_error (not signed off): 31 passed; failed: equiv; not applicable: antenna, levels
   pass bus_error_scan_chains, ..., bus_error_floorplan, bus_error_equiv
   FAIL  goals        7 of 8 items passed, 0 s
           fail power_mw: 55.433 (at most 55) [open: ...]
   PASS  faults       6 of 6 items passed, 723 s
   SIGNOFF FAIL srs_toa_recovery (not signed off): 31 passed; failed: goals; not applicable: antenna, levels
   pass recovery_scan_chains, ..., recovery_chains, recovery_hold_buffers
   SIGNOFF PASS srs_toa_sram_gating: 32 passed; not applicable: antenna, levels
   pass sram_gating_scan_chains, sram_gating_scan_shift, sram_gating_xcheck, sram_gating_sim,
        sram_gating_vt_share, sram_gating_clock_gating, sram_gating_clock_balance, sram_gating_chains,
        sram_gating_hold_buffers, sram_gating_equiv
   HOLD BUFFERS PASS: 1,358 in all (bound 2,500), 25 at scan inputs (bound 200)
   PASS  equiv        6 of 6 items passed, 1352 s
   PASS  mutants      2 of 2 items passed, 1958 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       7 of 7 items passed, 645 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS srs_toa_speed_grade: 32 passed; not applicable: antenna, levels
   pass speed_grade_scan_chains, speed_grade_scan_shift, speed_grade_xcheck, speed_grade_sim,
        speed_grade_vt_share, speed_grade_clock_gating, speed_grade_clock_balance, speed_grade_chains,
        speed_grade_hold_buffers, speed_grade_equiv
   VT SHARE PASS: SLVT 4.07% of cells, limit 28%
   sram lead at FF: 59.5 to 61.1 ps, least allowed 35.0 ps
   CLOCK BALANCE PASS: aclk - clk +2.0 ps at SS, +1.6 ps at FF, limit 30 ps
   HOLD BUFFERS PASS: 1,344 in all (bound 2,500), 44 at scan inputs (bound 200)

Release 1.4 passed with the release bars, with nothing pending and all 10 of its project checks,
and its record check found the figures of run 17: setup slack +31.2 ps (func, SS), hold slack
+7.8 ps (FF), power 37.284 mW, cell area 8,174.3 um2 and 54,391 cells in the synthesis. Release 1.3
passed with the release bars again, this time with every project check, among them the chains, the
hold-buffer bounds and the proof of the final netlist that the end of the session cut from run 15.
Release 1.0 passed with the release bars again. Under the release bars the open items of 1.1
(equivalence, a ``tool:`` item, again the same 36 registers, in 2,362 s) and 1.2 (its power goal)
made those levels SIGNOFF FAIL, as in run 15, and ``make signoff`` ended with an error for them.
Both stay listed in ``signoff/pending``.

Not run
-------

The open items of 1.0 that concern the SRAM views, DRC, LVS, antenna rules and equivalence with
``scan_en`` at 0 stand, as `srs_toa releases <../doc/releases.rst>`_ lists them. The notes of the
sign-off command on those items (52 of 260 DRC windows, black-box SRAMs in LVS and DRC, equivalence
with ``scan_en`` at 0 only, 1,091 of the 24,382 compare points of the 1.4 rtl check resting on
random cycles, power
from a run without cell delays) were printed in this run as in run 17.
