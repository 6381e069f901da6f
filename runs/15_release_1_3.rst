Release 1.3 sign-off
====================

A clean clone of commit 591bb62, beside the lock of the limits and with an empty ``build/``, ran
``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` in 145 minutes up to the verdict of the 1.3 level: the four layouts from synthesis,
the release digest checks of 1.0, 1.1 and 1.2, the hand-off views of the four releases, and for each
level the sign-off command with its release bars and the project's own checks. For its first 25
minutes a CI run of 8 threads shared the machine at a lower priority. The rebuilt 1.0, 1.1 and 1.2
layouts gave their release digests before the later builds started. The 1.3 digests were not
compared in this run, because ``make signoff`` does not require that rule.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 160 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS srs_toa: 30 passed; not applicable: frozen, antenna, levels, faults
   pass scan_chains
   pass scan_shift
   pass xcheck
   pass vt_share
   pass clock_gating
   pass clock_balance
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 215 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF FAIL srs_toa_bus_error (not signed off): 31 passed; failed: equiv; not applicable: antenna, levels
   pass bus_error_scan_chains
   pass bus_error_scan_shift
   pass bus_error_xcheck
   pass bus_error_vt_share
   pass bus_error_clock_gating
   pass bus_error_clock_balance
   pass bus_error_floorplan
   pass bus_error_equiv
   PASS  equiv        6 of 6 items passed, 820 s
   FAIL  goals        7 of 8 items passed, 0 s
   PASS  faults       6 of 6 items passed, 637 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF FAIL srs_toa_recovery (not signed off): 31 passed; failed: goals; not applicable: antenna, levels
   pass recovery_scan_chains
   pass recovery_scan_shift
   pass recovery_xcheck
   pass recovery_vt_share
   pass recovery_clock_gating
   pass recovery_clock_balance
   pass scan chains at 4_cts
   pass scan chains at 6_final
   pass recovery_chains
   pass recovery_hold_buffers
   PASS  equiv        6 of 6 items passed, 848 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 595 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS srs_toa_sram_gating: 32 passed; not applicable: antenna, levels
   pass sram_gating_scan_chains
   pass sram_gating_scan_shift
   pass sram_gating_xcheck

Release 1.3 passed with the release bars, and its record check compared its figures with the rows of
run 14 in ``runs/signoff.csv``. Release 1.0 passed with the release bars again. Under the release
bars the open items of 1.1 (equivalence, a ``tool:`` item) and 1.2 (its power goal) made those
levels SIGNOFF FAIL, as in run 09 for 1.1. Both stay listed in ``signoff/pending``.

Not run
-------

The project's own checks of 1.3 were still running when this record was written, and the session ended before they finished, so they are not part of this run. They passed on the same layout in run 14. The open items of 1.0 that concern the SRAM views, DRC,
LVS, antenna rules and equivalence with ``scan_en`` at 0 stand, as `srs_toa releases
<../doc/releases.rst>`_ lists them.
