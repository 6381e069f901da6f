Release 1.2 record sign-off
===========================

A clean clone of commit d95b17e, beside the lock of the limits and with an empty ``build/``, ran
``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in 84 minutes 55 seconds: the three layouts
from synthesis, both release digest checks, the hand-off views of the three releases, and for each
level the sign-off command and the project's own checks. The rebuilt 1.0 and 1.1 layouts gave their
release digests, and the 1.2 DEF and GDS came out byte for byte as in the working build of 2d28ccd
(``83f1767e...`` and ``d73fad10...``). ``runs/signoff.csv`` gained the 25 figures of the new level,
and the rows of 1.0 and 1.1 stayed as they were.

.. code-block:: text

   SIGNOFF PASS srs_toa: 29 passed; not applicable: frozen, antenna, levels, faults, record
   pass scan_chains, scan_shift, xcheck, vt_share, clock_gating, clock_balance
   OPEN  equiv        5 of 6 items passed, 954 s
   PASS  faults       4 of 4 items passed, 195 s
   SIGNOFF OPEN srs_toa_bus_error (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record
   pass bus_error_scan_chains, bus_error_scan_shift, bus_error_xcheck, bus_error_vt_share,
        bus_error_clock_gating, bus_error_clock_balance, bus_error_floorplan, bus_error_equiv
   OPEN  goals        7 of 8 items passed, 0 s
           fail power_mw: 55.433 (at most 55)
   PASS  faults       6 of 6 items passed, 478 s
   SIGNOFF OPEN srs_toa_recovery (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record
   pass recovery_scan_chains, recovery_scan_shift, recovery_xcheck, recovery_vt_share,
        recovery_clock_gating, recovery_clock_balance, recovery_chains, recovery_hold_buffers

Release 1.2 is not signed off: its power is over the goal of the release, which stays open in
``signoff/pending``. Every other check of the level passed, among them equivalence of the final
netlist with its own synthesis, frozen ports, pins, pin order and outline, the rebuilt abstract
against the 1.0 LEF, and both chain faults. Because the level did not pass, no release run from a
clean clone followed. The 1.1 equivalence item, run again with the sign-off command 1.6d, left the
same 36 registers undecided.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 10)
     - Release 1.2 (run 12)
     - Target of 1.2
   * - Setup slack (func, SS)
     - +40.0 ps
     - +28.9 ps
     - at least +15 ps
   * - Hold slack (FF, both modes)
     - +7.1 ps
     - +6.9 ps
     - at least +5 ps
   * - Cell area
     - 8,365.6 um2
     - 8,159.3 um2
     - at most 8,200 um2
   * - Power, TT, workload
     - 55.546 mW
     - 55.433 mW
     - at most 55.0 mW (open)
   * - Hold buffers, in all / at scan inputs
     - 4,235 / 1,905
     - 1,426 / 17
     - at most 2,500 / 200
   * - SRAMs ahead of their launch registers (FF)
     - 15.8 to 19.3 ps
     - 43.6 to 46.0 ps
     - 35 ps aim
   * - Hold buffers at SRAM inputs
     - 69
     - 0
     -
   * - SLVT share of cells
     - 5.2%
     - 2.6%
     - at most 28%
   * - Static IR drop (VDD)
     - 0.65%
     - 0.65%
     - at most 3%
   * - Clock skew, latency (SS)
     - 22.4 ps, 219.6 ps
     - 19.9 ps, 241.1 ps
     -
   * - Wire length
     - 306,253 um
     - 315,532 um
     -
   * - Placed cells (sign-off count)
     - 60,529
     - 57,959
     -

The hold buffers by class, from ``make recovery_hold_buffers`` on the final layout (the 1.0 column by
the same script on the 1.0 final layout):

.. code-block:: text

   class                 1.0 buffers   1.2 buffers   1.2 area (um2)
   SRAM inputs                   69             0
   aclk input ports             426           182        17.25
   aclk output ports            293           297        21.65
   other                      1,393           869        65.52
   other input ports            149            61         4.86
   scan inputs                1,905            17         1.12
   total                      4,235         1,426       110.40
   HOLD BUFFERS PASS: 1,426 in all (bound 2,500), 17 at scan inputs (bound 200)

The ``aclk`` output ports keep their buffers, which the constraints of those ports call for. The
power of 1.2 by class, from the sign-off's table of this run (``scripts/report_breakdown.tcl``), in
mW: SRAMs 22.619 plus 16.000 from the limits, registers 5.417, clock network 2.826, hold buffers
0.011, combinational logic 8.560. Against 1.0 the hold buffers gave 0.10 mW and the logic 0.11 mW,
and the registers drew 0.08 mW more. Run 11 gives the causes and the three measures that were tried.

Chains
------

The chain check ran on the clock-tree and final databases of 1.2 (``make recovery_chains``) and
found eight chains of 985 flops, chain 0 with the 307 ``aclk`` flops, one lockup latch and then 678
``clk`` flops, and the other seven with ``clk`` flops only. The shift simulation passed through
every chain of the 1.2 netlist. The level's faults check planted a chain one flop longer at the
clock tree and a missing lockup latch at the final stage, and the chain check failed on both: the
command exited with 2 and printed ``chain lengths are not balanced`` and ``without a lockup latch``.

Not run
-------

The release bars were not applied to 1.2, since the level is open. The shift mode still has no
timing model. The other open items of 1.0 and 1.1 stand, as `srs_toa releases <../doc/releases.rst>`_
lists them.
