Release 1.0 sign-off
====================

A clean clone of the release commit 0e77fb3, with an empty ``build/``, ran
``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` in 26 minutes 38 seconds: the flow to GDS, the
hand-off views, the sign-off command with its release bars and the project's own checks. No design file
changed after run 06 (54af36d), and the layout came out byte for byte the same. Every figure of the
sign-off report equals that of run 06, and the record check compared 27 of them with
``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        42 of 42 items passed, 229 s
   PASS  drc          3 of 3 items passed, 1300 s
   PASS  mutants      2 of 2 items passed, 1431 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS srs_toa: 30 passed; not applicable: frozen, antenna, levels, faults
   pass scan_chains
   pass scan_shift
   pass xcheck
   pass vt_share
   pass clock_gating
   pass clock_balance

The released layout has these digests, taken after this run at 07d063e by ``scripts/layout_digest.py``
from the kept layouts of run 06 and of this run, which give the same two values (the DEF as written, and
the GDS with the time stamps of its library and structure records cleared). They are committed as
``runs/release_1.0.sha256``, and the build compares every rebuilt 1.0 layout with them before release 1.1
starts from it.

.. code-block:: text

   2d4ff47f11782b9141ff1137149a2d6f17d0482438f0c0c8058029d7a4a1de87  def
   7cacf6bc72230329426c2c1631abcd5b0aee01f60485d51d03e9a6337fa91125  gds

``signoff/pending`` is empty, so the release bars left nothing open. The checks that are not applicable
have nothing to judge here: no ECO is frozen, the kit has no antenna rules, there is no hardened block,
and no project fault is listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04 (0f06014)
     - Run 06 (54af36d)
     - This run (0e77fb3)
   * - setup slack, func, SS
     - +31.9 ps
     - +40.0 ps
     - +40.0 ps
   * - hold slack, FF (both modes)
     - +6.8 ps
     - +7.1 ps
     - +7.1 ps
   * - setup slack, shift, SS
     - +4,595 ps
     - +4,655 ps
     - +4,655 ps
   * - power at TT on the workload
     - 55.6 mW
     - 55.5 mW
     - 55.5 mW
   * - static IR drop, VDD
     - 0.67%
     - 0.65%
     - 0.65%
   * - cell area, utilization
     - 8,547 um2, 61.6%
     - 8,366 um2, 60.8%
     - 8,366 um2, 60.8%
   * - hold buffers
     - 6,228
     - 4,235
     - 4,235
   * - mutants, all / control
     - 29 of 30 / 17 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - wall time of the whole sign-off
     - 29 min 53 s
     - 23 min 54 s
     - 26 min 38 s

The views' timing reports of this run, timed on the flow's own extraction, read setup +34.2 ps (func,
SS) and hold +6.8 ps (func, FF), against +40.0 ps and +7.1 ps in the sign-off. The flow's extraction is
about 0.5 to 1.6 ps a stage slower than the sign-off's, which accounts for most of the setup gap. The
models check of the views passed: every clock-to-output and minimum period is least at FF and most at SS.

Not run or not judged: antennas (the kit has no rules), DRC outside the deck's 52 of 260 windows,
device-level LVS (the kit has no deck), the SRAMs beyond their typical-only timing and power views, and
timing of the ``shift`` mode at the SoC from a model (there is none). CI's ``make test`` on a clean clone
of 73c05de ended with 7 passed, 0 failed, in 11 minutes 20 seconds.
