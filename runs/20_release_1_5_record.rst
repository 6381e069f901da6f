Release 1.5 record sign-off
===========================

A clean clone of commit 7caefa0, beside the lock of the limits and with an empty ``build/``, ran
``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_THREADS=15`` in 177 minutes 10 seconds. The six layouts
were built first from synthesis at 8 threads, with the release digest checks of 1.0 to 1.4, and the
six levels were then judged two at a time with 7 threads each, each with its views, the sign-off
command and the project's own checks. For its first 15 minutes a CI run shared the machine. The
memory in use peaked at 29.3 GB of 47 GB. The rebuilt 1.0 to 1.4 layouts gave their release digests,
and the 1.5 DEF and GDS (``098b775d...`` and ``c75b356c...``), its spare list and its six timing
models came out byte for byte as in trial 19d and as committed. ``runs/signoff.csv`` gained the figures of the new level, and the rows of the other
levels stayed as they were.

.. code-block:: text

   SIGNOFF PASS srs_toa: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN srs_toa_bus_error (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record
   SIGNOFF OPEN srs_toa_recovery (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record
   SIGNOFF PASS srs_toa_sram_gating: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS srs_toa_speed_grade: 31 passed; not applicable: antenna, levels, record
   OPEN  equiv        5 of 6 items passed, 611 s
           error registers: 13 of 7910 registers' next states are undecided: spare_13_flop_0, spare_24_flop_0, ...
   OPEN  constrained  17 of 19 items passed, 1039 s
           fail endpoints/func: 13 endpoints are unconstrained: g_lane[0].u_lane.product_ic[4]$_DFF_P_/SI, ...
           fail endpoints/shift: 13 endpoints are unconstrained: g_lane[0].u_lane.product_ic[4]$_DFF_P_/SI, ...
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       10 of 10 items passed, 637 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   figures: power_mw=37.748 period_ns=0.908 setup_slack_ns=0.02932 hold_slack_ns=0.00649 cell_area_um2=8378
   SIGNOFF OPEN srs_toa_spares (not signed off): 29 passed; open: equiv, constrained; not applicable: antenna, levels, record
   pass spares_scan_chains, spares_scan_shift, spares_xcheck, spares_sim, spares_vt_share,
        spares_clock_gating, spares_clock_balance, spares_chains, spares_hold_buffers, spares_equiv,
        spares_spares, spares_gate_xcheck, spares_spare_hops
   HOLD BUFFERS PASS: 1,350 in all (bound 2,500), 37 at scan inputs (bound 200)
   SPARE HOPS PASS: 161 scan inputs into and from 148 spare flops timed and met at SS and FF

Release 1.5 passed every check of the sign-off command but the two that ``signoff/pending`` lists
as ``tool:`` items, and every project check, and gave the figures of trial 19d, so it ends in
SIGNOFF OPEN and is not signed off. Releases 1.0, 1.3 and 1.4 passed again with every project
check, and 1.1 and 1.2 stay open on their listed items.

Not done
--------

The release run with the release bars (run 21) was not made, because release 1.5 did not end in
SIGNOFF PASS.
