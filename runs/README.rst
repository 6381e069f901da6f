Runs
====

One row for each run that decided something. Setup is the worst slack on ``clk`` at the slow corner
(SS, maximum RC) and hold the worst at the fast corner (FF, minimum RC), both after the clock tree
unless the stage says otherwise. The records beside this file give the paths or report lines, the
diagnosis and the fix. ``signoff.csv`` holds the figures that the sign-off command's record check
compares with later runs. It is written by ``make signoff SIGNOFF_FLAGS=--record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - `01 <01_first_synthesis.rst>`_
     - b2d4f7d
     - synthesis, ideal clocks
     - -170
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,233
     - 54,725
   * - `01 <01_first_synthesis.rst>`_
     - 3b2ac1e
     - synthesis, ideal clocks
     - -85.5
     - -5,957
     - n/a
     - n/a
     - n/a
     - 7,189
     - 54,488
   * - `02 <02_first_layout.rst>`_
     - ae5d944
     - placement (flow report)
     - +27.3
     - 0
     - -14.2 (before repair)
     - none
     - n/a
     - 8,046
     - 54,488
   * - `02 <02_first_layout.rst>`_
     - ae5d944
     - GDS (flow report, extracted)
     - +26.6
     - 0
     - +6.3
     - none
     - 0
     - 8,640
     - 54,488
   * - `03 <03_first_signoff.rst>`_
     - about a47d87a
     - whole sign-off, FAIL (structure, crossings, record)
     - +56.6
     - 0
     - +9.2
     - none
     - 0
     - 8,514
     - 54,480
   * - `04 <04_signoff_at_freeze.rst>`_
     - 0f06014
     - whole sign-off, SIGNOFF PASS
     - +31.9
     - 0
     - +6.8
     - none
     - 0
     - 8,547
     - 54,480
   * - `05 <05_mutant_answers.rst>`_
     - 8f905ff
     - function checks only (bench, coverage, mutants, gatesim), PASS
     - as 04
     - as 04
     - as 04
     - as 04
     - as 04
     - as 04
     - 54,480
   * - `06 <06_closure.rst>`_
     - 54af36d
     - whole sign-off, SIGNOFF PASS (SRAM clock spine, ECO stage)
     - +40.0
     - 0
     - +7.1
     - none
     - 0
     - 8,366
     - 54,480
   * - `07 <07_release.rst>`_
     - 0e77fb3
     - release sign-off (``--release``), SIGNOFF PASS
     - +40.0
     - 0
     - +7.1
     - none
     - 0
     - 8,366
     - 54,480
   * - `08 <08_bus_error_eco.rst>`_
     - 94d8b18
     - whole sign-off of both levels (``--record``), 1.0 SIGNOFF PASS, 1.1 SIGNOFF OPEN (equivalence)
     - +40.0
     - 0
     - +7.0
     - none
     - 0
     - 8,368
     - 54,529
   * - `09 <09_release_1_1.rst>`_
     - 56e8d7c
     - release sign-off of both levels (``--release``), 1.0 SIGNOFF PASS, 1.1 SIGNOFF FAIL (equivalence)
     - +40.0
     - 0
     - +7.0
     - none
     - 0
     - 8,368
     - 54,529
   * - `10 <10_reference_choices.rst>`_
     - 4cd2809
     - whole sign-off of both levels (``--record``), 1.1 reference with the 1.0 operator choices and
       four faults, 1.0 SIGNOFF PASS, 1.1 SIGNOFF OPEN (equivalence)
     - +40.0
     - 0
     - +7.0
     - none
     - 0
     - 8,368
     - 54,385
   * - `11 <11_recovery_trials.rst>`_
     - 2d28ccd
     - release 1.2, GDS (flow report, extracted), trial 11l of thirteen
     - +18.3
     - 0
     - +7.0
     - none
     - 0
     - 8,252
     - 54,537
   * - `12 <12_release_1_2_record.rst>`_
     - d95b17e
     - whole sign-off of the three levels from a clean clone (``--record``), 1.0 SIGNOFF PASS, 1.1
       SIGNOFF OPEN (equivalence), 1.2 SIGNOFF OPEN (power goal)
     - +28.9
     - 0
     - +6.9
     - none
     - 0
     - 8,159
     - 54,529
   * - `13 <13_sram_gating_trials.rst>`_
     - c98936b
     - 1.3 trial layout with the SRAM clock gates, sign-off power and slack, then the level's
       whole sign-off alone (rebuilt and record not yet possible)
     - +29.2
     - 0
     - +6.2
     - none
     - 0
     - 8,054
     - 53,410
   * - `14 <14_release_1_3_record.rst>`_
     - e560433
     - whole sign-off of the four levels from a clean clone (``--record``), 1.0 SIGNOFF PASS, 1.1
       SIGNOFF OPEN (equivalence), 1.2 SIGNOFF OPEN (power goal), 1.3 SIGNOFF PASS
     - +29.2
     - 0
     - +6.2
     - none
     - 0
     - 8,054
     - 53,410
   * - `15 <15_release_1_3.rst>`_
     - 591bb62
     - release sign-off of the four levels from a clean clone (``--release``), 1.0 and 1.3
       SIGNOFF PASS, 1.1 and 1.2 SIGNOFF FAIL on their open items
     - +29.2
     - 0
     - +6.2
     - none
     - 0
     - 8,054
     - 53,410
   * - `16 <16_speed_grade_trials.rst>`_
     - c16b5f3
     - 1.4 trial 16a at 909 ps with the 1.3 flow, recovery and flow extraction (6_final)
     - -6.2
     - n/a
     - +7.8
     - none
     - n/a
     - 8,319
     - 54,705
   * - `16 <16_speed_grade_trials.rst>`_
     - 14a9f52
     - 1.4 trial 16d at 908 ps with the load rules of the recovery and the lead delay, sign-off
       slack and power; 16e whole sign-off of the level alone, failed only ``record``
     - +31.2
     - 0
     - +7.8
     - none
     - 0
     - 8,174
     - 54,391
   * - `17 <17_release_1_4_record.rst>`_
     - ef608c8
     - whole sign-off of the five levels from a clean clone (``--record``), 1.0 SIGNOFF PASS, 1.1
       SIGNOFF OPEN (equivalence), 1.2 SIGNOFF OPEN (power goal), 1.3 and 1.4 SIGNOFF PASS
     - +31.2
     - 0
     - +7.8
     - none
     - 0
     - 8,174
     - 54,391
   * - `18 <18_release_1_4.rst>`_
     - fe2abb3
     - release sign-off of the five levels from a clean clone (``--release``), 1.0, 1.3 and 1.4
       SIGNOFF PASS with every project check, 1.1 and 1.2 SIGNOFF FAIL on their open items
     - +31.2
     - 0
     - +7.8
     - none
     - 0
     - 8,174
     - 54,391
   * - `19 <19_spares_trials.rst>`_
     - c3467e1
     - release 1.5 trials, trial 19d a whole sign-off of the level alone: SIGNOFF FAIL on the two
       ``tool:`` items and its first record, every project check passed
     - +29.3
     - 0
     - +6.5
     - none
     - 0
     - 8,378
     - 54,391
   * - `20 <20_release_1_5_record.rst>`_
     - 7caefa0
     - record sign-off of the six levels from a clean clone, two at a time: 1.0, 1.3 and 1.4 SIGNOFF PASS, 1.1, 1.2 and 1.5 SIGNOFF OPEN on their listed items, every project check passed, 177 min
     - +29.3
     - 0
     - +6.5
     - none
     - 0
     - 8,378
     - 54,391
   * - `21 <21_release_1_5_endpoints.rst>`_
     - 27fdd96
     - sign-off of level 1.5 alone with the check of the unconstrained endpoints and its fault: SIGNOFF OPEN on the two ``tool:`` items, record check passed, 11 of 11 faults and all 14 project checks passed, 61 min
     - +29.3
     - 0
     - +6.5
     - none
     - 0
     - 8,378
     - 54,391

From run 08 on, a row gives the figures of release 1.1, from run 11 on of release 1.2, and from
run 13 on of release 1.3, from run 16 on of release 1.4, and from run 19 on of release 1.5. Releases 1.2 to 1.4 count the cells
of their own synthesis. The cell
count of 1.1 is that of the patched RTL synthesized again, the reference for equivalence (from run
10 on with the operator choices of the 1.0 synthesis), and not of the layout, which keeps the 1.0
netlist with 24 cells added.

Cells are the synthesized netlist's (54,480 is the sign-off command's count of the same netlist, 54,488 the
synthesis report's). Cell area after synthesis counts standard cells only; after placement it includes
scan, the clock trees and repair buffers.
