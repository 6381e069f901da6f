Release 1.1 sign-off
====================

A clean clone of commit 56e8d7c, with an empty ``build/``, ran ``make signoff NUM_THREADS=8
SIGNOFF_FLAGS=--release`` in 51 minutes 33 seconds: the 1.0 flow to GDS, the release digest check, the 1.1 ECO, the
hand-off views of both releases, and for each level the sign-off command with its release bars and the
project's own checks. The rebuilt 1.0 layout gave the release digests, and the 1.1 layout came out byte
for byte as in run 08:

.. code-block:: text

   2d4ff47f11782b9141ff1137149a2d6f17d0482438f0c0c8058029d7a4a1de87  def   release 1.0
   7cacf6bc72230329426c2c1631abcd5b0aee01f60485d51d03e9a6337fa91125  gds   release 1.0
   02a305f39fc301370d4fbdfa05fb93ee9e7b919889306f0a0431128b87eff663  def   release 1.1
   cd256cf97f21a7eaad1b32f29cb16591645be12ed4a8e60f2a0f0565a7990db4  gds   release 1.1

The 1.1 digests are stated here and not compared by the build.

.. code-block:: text

   SIGNOFF PASS srs_toa: 30 passed; not applicable: frozen, antenna, levels, faults
   pass scan_chains
   pass scan_shift
   pass xcheck
   pass vt_share
   pass clock_gating
   pass clock_balance
   SIGNOFF FAIL srs_toa_bus_error (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults
   pass bus_error_scan_chains
   pass bus_error_scan_shift
   pass bus_error_xcheck
   pass bus_error_vt_share
   pass bus_error_clock_gating
   pass bus_error_clock_balance
   pass bus_error_floorplan
   pass bus_error_equiv

Release 1.0 passed with the release bars again, with the figures of run 07, and its record check
compared them with ``runs/signoff.csv``. Release 1.1 passed every check of the command but one, including
its record check against the figures of run 08, and all eight project checks. Its equivalence check left
the same 36 multiplier registers undecided as in run 08 (1,210 s). The release bars leave no item open,
so the ``tool:`` row of ``signoff/pending`` turns that result from SIGNOFF OPEN into SIGNOFF FAIL, and
``make signoff`` ended with exit status 2. The cause, the three attempts and the project's own proof that
stands in are given in the record of run 08. Release 1.1 is therefore not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, func, SS
     - +40.0 ps
     - +40.0 ps
   * - hold slack, FF (both modes)
     - +7.1 ps
     - +7.0 ps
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
   * - cells added, removed, nets rerouted
     - none
     - 24, 0, 48

Not run or not judged: as in run 07 for both levels (antennas, DRC outside the deck's 52 windows,
device-level LVS, the SRAMs beyond their typical-only views, shift timing at the SoC from a model), and
for release 1.1 the equivalence of the three multipliers named above.
