Release 1.5 sign-off with the check of the unconstrained endpoints
==================================================================

At commit 27fdd96 the layouts were built from synthesis with an empty ``build/`` by ``make
release_layout spares NUM_THREADS=8`` (20 min 49 s for 1.0 to 1.4, each of which gave its release
digests, and 5 min 39 s for 1.5). The 1.5 DEF and GDS gave ``098b775d...`` and ``c75b356c...``, the
digests of run 20. ``make signoff_spares NUM_THREADS=8`` then judged level ``srs_toa_spares``
alone in 61 min 12 s: the views, the whole sign-off without ``--record``, so that its record check
compared the figures with ``runs/signoff.csv``, and the 14 project checks.

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 751 s
           error registers: 13 of 7910 registers' next states are undecided: spare_13_flop_0, spare_24_flop_0, ...
   OPEN  constrained  17 of 19 items passed, 1178 s
           fail endpoints/func: 13 endpoints are unconstrained: g_lane[0].u_lane.product_ic[4]$_DFF_P_/SI, ...
           fail endpoints/shift: 13 endpoints are unconstrained: g_lane[0].u_lane.product_ic[4]$_DFF_P_/SI, ...
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       11 of 11 items passed, 870 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF OPEN srs_toa_spares (not signed off): 30 passed; open: equiv, constrained; not applicable: antenna, levels
   pass spares_scan_chains, spares_scan_shift, spares_xcheck, spares_sim, spares_vt_share,
        spares_clock_gating, spares_clock_balance, spares_chains, spares_hold_buffers, spares_equiv,
        spares_spares, spares_gate_xcheck, spares_spare_hops, spares_unconstrained
   UNCONSTRAINED PASS: 161 endpoints unconstrained in func with the 74 spare gates shut: the 13 scan inputs
     of functional registers that spare flops feed and the scan inputs of the 148 spare flops
   UNCONSTRAINED PASS: 161 endpoints unconstrained in shift with the 74 spare gates shut: the 13 scan inputs
     of functional registers that spare flops feed and the scan inputs of the 148 spare flops

The figures are those of run 20: power 37.748 mW, setup slack +29.3 ps, hold slack +6.5 ps, cell
area 8,378 um2 at a period of 908 ps. The two ``tool:`` items were tried again and gave the same
13 registers and the same 13 endpoints. The sign-off counts 13 endpoints in each mode and names
five, each of them among the 13 scan inputs that ``make spares_unconstrained`` finds from the
database; the layout tool's timer, with the spare gates held shut, lists these 13 and the 148 scan
inputs of the spare flops, and no other endpoint.

The new fault ``endpoint_unconstrained`` moves the ``D`` input of
``g_lane[6].u_lane.phasor_re[1]$_DFF_P_``, the functional register nearest to ``spare_0_flop_0``,
onto that spare flop's output. On a copy of the final database before this run, the check failed
with 162 endpoints unconstrained and the line ``MISS g_lane[6].u_lane.phasor_re[1]$_DFF_P_/D is
unconstrained in func and is not a scan input that a spare flop feeds``. The sign-off's fault check
caught it in this run with the other ten faults. The five earlier spare and chain faults, whose
scripts now share their opening and writing, failed their checks with their expected words on
copies of the 1.5 databases before the run and again in it.

Beside the run, with 6 threads, ``signoff run signoff/srs_toa_bus_error.toml --only equiv`` tried
the 1.1 ``tool:`` item again on the rebuilt 1.1 layout: the same 36 registers stayed undecided
(712 s).

Not done
--------

Release 1.5 did not reach SIGNOFF PASS, so the release run with the release bars was not made. The
other five levels were not judged again in this run; their layouts were rebuilt and gave their
release digests.
