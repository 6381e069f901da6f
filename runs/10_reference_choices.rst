Release 1.1 reference with the 1.0 operator choices
===================================================

Commit 4cd2809 ran ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in the build that held the
layouts of runs 08 and 09, in 65 minutes 26 seconds. No input of either layout had changed, so make
rebuilt neither, and the release digest check of the 1.0 layout passed. The 1.1 DEF and GDS give the
digests of run 09 (``02a305f3...`` and ``cd256cf9...``). What changed is the reference of the 1.1
equivalence check: the patched RTL is now synthesized with the operators built as the 1.0 synthesis
built them, and the 1.1 level has four faults of its own.

.. code-block:: text

   SIGNOFF PASS srs_toa: 29 passed; not applicable: frozen, antenna, levels, faults, record
   pass scan_chains, scan_shift, xcheck, vt_share, clock_gating, clock_balance
   OPEN  equiv        5 of 6 items passed, 1733 s
   PASS  faults       4 of 4 items passed, 407 s
   SIGNOFF OPEN srs_toa_bus_error (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record
   pass bus_error_scan_chains, bus_error_scan_shift, bus_error_xcheck, bus_error_vt_share,
        bus_error_clock_gating, bus_error_clock_balance, bus_error_floorplan, bus_error_equiv

Release 1.1 is still not signed off. No release run followed, because the level does not pass.
Instead, a clean clone of 4cd2809 with an empty ``build/`` ran ``make release_layout bus_error
NUM_THREADS=8`` in 3 minutes 4 seconds. The rerun of the 1.0 synthesis repeated the 1.0 netlist, the
rebuilt 1.0 layout gave the release digests, and the 1.1 DEF and GDS gave the digests of run 09.

The reference
-------------

``make choices`` runs the 1.0 synthesis again, unchanged, and has it write how it built each
operator. Its netlist must equal ``build/synth/srs_toa.v``, from which the 1.0 layout descends, byte
for byte, and at this commit it did. The synthesis of the patched copy reads that file (Tools,
section Files). In runs 08 and 09 the reference was synthesized without it.

The synthesis counts 157 operators in the patched copy and builds 152 of them as the 1.0 file tells
(``make reference_report`` writes ``build/bus_error/synth/followed.txt``). Two of the five others are
new: the two address decodes of the register slave. The other three are lanes' 11 x 8 products, which
are unchanged by the patch. The synthesis states only the count, so the products were found by their
cones. ``compare_cones.py`` (Project checks, section Release 1.1) counts the full adders in the cone
of bit 16 of each of the 32 product registers. The 1.0 netlist builds 14 of the products with 71 full
adders and 18 with 60. The reference keeps the count of 29 of them, and changes exactly the three
products behind the undecided registers:

.. list-table::
   :header-rows: 1

   * - Product register
     - Cone cells, 1.0 / reference
     - Full adders, 1.0 / reference
   * - ``g_lane[2].u_lane.product_qd``
     - 214 / 195
     - 71 / 60
   * - ``g_lane[3].u_lane.product_qd``
     - 219 / 198
     - 71 / 60
   * - ``g_lane[7].u_lane.product_ic``
     - 213 / 191
     - 71 / 60
   * - the other 29
     - within 6 cells
     - equal

The word-level stage that the synthesis writes before it builds the operators holds the same 32
products, with the same operand and result registers, in both runs. The difference arises when the
operators are built. The cones of every product differ at the cell level (the logic around the adders
is mapped anew on any change of the text), which the check proves. Only the three changed builds stay
undecided.

Seventeen builds of the patched copy with one change each were tried before this commit, among them
other seeds, efforts from low to max, four tries, other goals and periods, content-based names in
both runs, a register list from the 1.0 netlist and a choices file written right after the build.
Every one left out the same three products, and three of them left out more operators. Parts of the
patch alone, and other small edits of the slave, left out up to six products, and a gate from two
address inputs straight to a port left out none. The builds and their counts are listed in Log excerpts,
section Release 1.1. Nothing in the reference synthesis was found that keeps
these three products as 1.0 built them.

Equivalence before and after
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 08 and 09
     - Run 10
   * - reference
     - patched RTL synthesized again
     - the same, with the 1.0 operator choices
   * - operators built as in 1.0
     - not recorded
     - 152 of 157 (2 new, 3 unchanged ones not followed)
   * - registers undecided
     - 36 of 7,889
     - 36 of 7,889, the same registers
   * - check time in the whole run
     - 1,845 s and 1,210 s
     - 1,733 s
   * - check time alone, 8 threads
     - 670 s (a trial of the same choices at d2ee24e)
     - 677 s

The 36 registers are bits 5 to 16 of the three products of the table. Every output, clock, reset and
macro input and the other 7,853 registers were proved. The row in ``signoff/pending`` now states this
cause. The project's own proof (``bus_error_equiv``) passed again, and the sign-off's ``rtl`` check
passed.

Faults of the decode
--------------------

The level lists four faults, each a patch of the patched copy of ``axil_regs.sv``: a hole at 0x004
answered OKAY, UE staging writes aliased from 0x840 (answered SLVERR and still written), RECIP
answered SLVERR, and the write response decoded from the read address. The faults check planted each
in a copy of the project and saw the bench fail on all four (Testbench, section Release 1.1). The
bench passed on the unchanged copy. Applying the patches by hand needs a ``build/`` that is a real
folder, because ``patch`` does not follow a link there.

Figures
-------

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
   * - power at TT on the workload
     - 55.55 mW
     - 55.55 mW
   * - static IR drop, VDD
     - 0.65%
     - 0.65%
   * - cell area
     - 8,366 um2
     - 8,368 um2
   * - cells of the synthesized netlist
     - 54,480
     - 54,385 (was 54,529)

Every figure of 1.0 and every layout figure of 1.1 equals run 08. The 1.1 cell count is that of the
reference, and ``runs/signoff.csv`` records it.

CI
--

``make test`` now also runs the twelve runs of the patched testbench in the project's simulator
(``bus_error_sim``, about 10 s) and, through the 1.1 synthesis, the rerun of the 1.0 synthesis. On a
clean clone of 4499c8c with an empty HOME, ``.ci/run`` gave 10 passed, 0 failed, in 17 minutes 20
seconds, against 15 minutes 56 seconds for 9 steps at bced230.

Failed or not checked
---------------------

- The sign-off's equivalence of 1.1, as above.
- The faults were run against the bench only, not against the four-state check.
- As in run 08: DRC outside the deck's 52 windows (the ECO window only from x = 115.7 to 154.0 um),
  antennas, device-level LVS, the SRAMs beyond their typical-only views and shift timing at the SoC.
