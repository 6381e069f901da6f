Release 1.3 record sign-off
===========================

A clean clone of commit e560433, beside the lock of the limits and with an empty ``build/``, ran
``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in 130 minutes 21 seconds: the four layouts
from synthesis, the release digest checks of 1.0, 1.1 and 1.2, the hand-off views of the four
releases, and for each level the sign-off command and the project's own checks. For its first 15
minutes a CI run of 8 threads shared the machine. The rebuilt 1.0, 1.1 and 1.2 layouts gave their
release digests, and the 1.3 DEF and GDS came out byte for byte as in the working build of run 13
(``da4d1e4a...`` and ``086db4dd...``, now ``runs/release_1.3.sha256``). ``runs/signoff.csv`` gained
the 25 figures of the new level, and the rows of the other levels stayed as they were.

.. code-block:: text

   SIGNOFF PASS srs_toa: 29 passed; not applicable: frozen, antenna, levels, faults, record
   pass scan_chains, scan_shift, xcheck, vt_share, clock_gating, clock_balance
   OPEN  equiv        5 of 6 items passed, 1216 s
   SIGNOFF OPEN srs_toa_bus_error (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record
   pass bus_error_scan_chains, bus_error_scan_shift, bus_error_xcheck, bus_error_vt_share,
        bus_error_clock_gating, bus_error_clock_balance, bus_error_floorplan, bus_error_equiv
   OPEN  goals        7 of 8 items passed, 0 s
           fail power_mw: 55.433 (at most 55)
   SIGNOFF OPEN srs_toa_recovery (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record
   pass recovery_scan_chains, recovery_scan_shift, recovery_xcheck, recovery_vt_share,
        recovery_clock_gating, recovery_clock_balance, recovery_chains, recovery_hold_buffers
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 451 s
   SIGNOFF PASS srs_toa_sram_gating: 31 passed; not applicable: antenna, levels, record
   pass sram_gating_scan_chains, sram_gating_scan_shift, sram_gating_xcheck, sram_gating_sim,
        sram_gating_vt_share, sram_gating_clock_gating, sram_gating_clock_balance, sram_gating_chains,
        sram_gating_hold_buffers, sram_gating_equiv

Release 1.3 passed every check of the sign-off command and every project check, with nothing
pending. The 1.1 equivalence item, run again, left the same 36 registers of the lane products
undecided, and the 1.2 power goal stays open, both as ``signoff/pending`` lists them. Releases 1.0
and 1.2 gave the figures of run 12.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 12)
     - Release 1.3 (run 14)
     - Target of 1.3
   * - Power, TT, workload
     - 55.433 mW
     - 35.414 mW
     - at most 40.0 mW
   * - SRAMs, registers, clock network, logic
     - 38.62, 5.42, 2.83, 8.56 mW
     - 18.70, 5.40, 2.82, 8.50 mW
     -
   * - Cell area
     - 8,159.3 um2
     - 8,054.0 um2
     - at most 8,200 um2
   * - Setup slack (func, SS)
     - +28.9 ps
     - +29.2 ps
     - at least +15 ps
   * - Hold slack (FF, both modes)
     - +6.9 ps
     - +6.2 ps
     - at least +5 ps
   * - Hold buffers in all, at scan inputs
     - 1,426, 17
     - 1,358, 25
     - at most 2,500 and 200
   * - Clock latency and skew at the registers (SS)
     - 241.1 and 19.9 ps
     - 270.8 and 29.2 ps
     -
   * - Static drop (VDD)
     - 0.65%
     - 0.39%
     - at most 3%
   * - Cells in the synthesis (sign-off count)
     - 54,529
     - 53,410
     -

The project's clock balance check on the 1.3 final layout gives the macro clock pins against their
launch registers and their rising transition. The eight macros lead by 47.9 to 50.9 ps at FF and
reach 60.4 to 60.7 ps at SS. Two of the rows at FF:

.. code-block:: text

   fast corner (FF), insertion delay in ps
   sram                                               clock  capture   launch read min input min  rise tr
   u_buffer.g_half[0].g_macro[0].u_sram.u_macro       111.2    +53.5    +50.4    151.5     47.5     28.4
   u_buffer.g_half[1].g_macro[3].u_sram.u_macro       110.1    +54.5    +48.2    134.2     40.5     28.5

   sram clock pins: worst rise transition 60.7 ps at SS, u_buffer.g_half[1].g_macro[2].u_sram.u_macro (limit 227 ps in the macro view, its default_max_transition, none on clk)
   CLOCK BALANCE PASS: aclk - clk +2.0 ps at SS, -0.4 ps at FF, limit 30 ps
   CLOCK GATING: 97.8% of flops gated (7713 of 7888), 8 of 8 macro clock pins gated, each by a gate of its own

The faults check caught the four decode faults through the testbench, both chain faults through the
chain check, and ``sram_gate_stuck_open`` through the gating check of ``make sram_gating_sim``,
which printed ``macro clock edge without chip enable: u_sram h=0 n=2``.

Not run
-------

The release bars were applied in run 15. The shift models are checked only for their own figures at
each corner, by the models check. The open items of 1.0 and 1.1 stand, as `srs_toa releases
<../doc/releases.rst>`_ lists them.
