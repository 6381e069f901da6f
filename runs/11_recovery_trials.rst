Release 1.2 trial layouts
=========================

Release 1.2 lays the 1.1 RTL out again from synthesis (build/recovery). Each idea below was built by
make at 8 threads from the placed database of the 1.2 synthesis, whose inputs did not change, and
judged after the clock tree by the hold buffers and slack, at global route, and at the final stage
by the flow's extraction. Four layouts were also judged by the sign-off command's power and slack
checks alone (``signoff run signoff/srs_toa_recovery.toml --only ...``). Trials that were stopped
at the clock tree, and 11j, ran in scratch folders at 4 threads. Every figure of a commit-named trial
comes from the layout of that commit.

The 1.2 synthesis has 54,537 cells (7,888 registers) against 54,480 for 1.0. At placement it has the
same cell area as 1.0 (8,058.6 against 8,046.1 um2, flow count with taps) and 8,343 timed endpoints
instead of 15,924, because its scan inputs are not stitched yet.

Trials
------

Setup is the worst slack on ``clk`` at SS and hold the worst at FF, in ps. Hold buffers are in all
and at scan inputs, counted by ``scripts/report_hold_buffers.tcl``; the counts of 11a to 11i were
taken before 2d28ccd, which moved the chains behind input port buffers into the port classes, so
their scan counts may include up to 8 scan input ports. Area is the flow's cell area with the tap
cells (the sign-off's cell area leaves out 93.2 um2 of taps).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock tree: setup, hold buffers
     - Route setup
     - Final setup, hold
     - Final hold buffers
     - Final area (um2)
   * - 1.0
     - release 1.0 (build/pnr)
     - +24.7, 3,944 / 1,845
     - +26.0
     - +34.2, +6.8
     - 4,235 / 1,924
     - 8,458.8
   * - 11a
     - chains stitched by clock leaf after the tree, leaves of a chain from late to early arrival
     - +20.2, 2,106 / 37
     - +14.1
     - +25.9, +8.4
     - 2,254 / 44
     - 8,349.5
   * - 11b (47cfc62)
     - SRAM spine repeaters 100 um apart, one repeater in place of three
     - +18.4, 2,122 / 37
     - +23.7
     - +29.5, +7.4
     - 2,230 / 43
     - 8,344.6
   * - 11c
     - no pair buffers on the SRAM spine
     - stopped: SRAMs 148 to 202 ps late
     -
     -
     -
     -
   * - 11d
     - one spine buffer for each SRAM clock pin
     - stopped: lead 14.8 to 20.4 ps
     -
     -
     -
     -
   * - 11e (5104de4)
     - hops between leaves under the margin tried in the other order
     - +29.1, 2,075 / 10
     - +29.1
     - +33.6, +6.6
     - 2,201 / 21
     - 8,346.5
   * - 11f (18361dc)
     - INVx1 of 8 loads or more sized within 50 ps of the worst slack
     - +30.7, 2,075 / 10
     - +35.1
     - +40.7, +7.7
     - 2,205 / 20
     - 8,348.3
   * - 11g
     - clock tree of BUFx4 and BUFx8 only (on 11f)
     - +32.9, 2,395, area +24 um2
     -
     -
     -
     -
   * - 11h
     - recovery stage with a 20 ps margin and no slew repair (on 11f)
     - as 11f
     - as 11f
     - +18.7, +5.5, 44 slew violations
     - 2,205 / 20
     - 8,330.7
   * - 11i (d824996)
     - delay cells for hold repair, recovery with 25 ps and slew repair
     - +30.7, 1,302 / 8
     - +34.8
     - +22.4, +7.0
     - 1,426 / 18
     - 8,255.3
   * - 11j
     - clock tree of BUFx4 and BUFx8 only (on 11i)
     - +13.6, 1,455 / 26
     -
     - +14.5, +6.6
     -
     - 8,268.9
   * - 11k
     - sink clusters of up to 48 flops and 60 um (on 11i)
     - stopped: 406 leaf buffers against 397
     -
     -
     -
     -
   * - 11l (2d28ccd)
     - recovery also on scan flops of x2 to x4
     - as 11i
     - as 11i
     - +18.3, +7.0
     - 1,426 / 17
     - 8,252.5
   * - 11m
     - recovery without the smaller drives (on 11l)
     - as 11i
     - as 11i
     - +24.3, +6.8
     - as 11l
     - 8,266.5

Figures of the sign-off command on five of these layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Cell area (um2)
   * - 1.0 (run 10)
     - +0.0400
     - +0.0071
     - 55.546
     - 8,365.6
   * - 11b
     - +0.0373
     - +0.0070
     - 55.519
     - 8,251.4
   * - 11i
     - +0.0290
     - +0.0068
     - 55.435
     - 8,162.1
   * - 11j
     - +0.0237
     - +0.0022
     - 55.323
     - not measured
   * - 11l
     - +0.0289
     - +0.0069
     - 55.433
     - not measured
   * - 11m
     - +0.0303
     - +0.0067
     - 55.411
     - not measured

Scan by clock leaf
------------------

``flow/scan_leaf.tcl`` runs in the clock-tree stage once the tree is built, balanced and the SRAM
spine is tapped. It groups the 7,880 scan flops by the net at their clock pins (366 leaves), walks
each leaf's branch up to its clock port, and takes the leaves in the order of the tree, siblings by
their centre, with the ``aclk`` leaves first. The chains are cut from that order at 985 flops each,
so each holds one branch. Within a chain, the ``aclk`` leaves and then the ``clk`` leaves follow the
FF arrival of their clock pins from late to early, each leaf walked by nearest flop, and one lockup
latch on the last ``aclk`` leaf sits between the two runs. Chain 0 took the 311 ``aclk`` flops.

The order alone (11a and 11b) left 18 of the 364 hops between leaves under the 10 ps repair margin at
FF, none missing hold. 11e then tries every such hop with the next leaf of its run in the other
order, and keeps the swap where the worst of the three changed hops improves. The counts at the
clock tree of 11e, before hold repair:

.. code-block:: text

   scan hops between leaves: 17 tried in the other order, 16 kept
   scan hops at fast within a leaf: 7507, 0 missing hold, 0 under the 10 ps margin, worst 10.9 ps
   scan hops at fast between leaves: 364, 0 missing hold, 1 under the 10 ps margin, worst 8.5 ps
   scan hops at fast through a lockup latch: 1, 1 missing hold, 1 under the 10 ps margin, worst -22.2 ps
   scan hops at fast from a scan input: 8, 3 missing hold, 4 under the 10 ps margin, worst -32.7 ps
   scan hops at slow between leaves: 364, 0 missing hold, 0 under the 10 ps margin, worst 24.2 ps

The lockup passage misses hold by 22 ps at FF and is repaired, as budgeted. The scan input ports
are port paths, and their repair counts with the other input ports. With these chains the
scan-input hold buffers after the tree fell from 1,845 in 1.0 to 10. The scan hops are longer than
in 1.0 (22,205 um of flop-to-flop Manhattan distance in 11i against 16,349 um), which adds load to
the register outputs that drive them.

SRAM clock
----------

The spine runs from the ``clk`` port at the south-east corner (144.8, 2.2 um) to a trunk buffer amid
the four SRAM pairs (50.4, 81.8 um) and a pair buffer in each pin channel. At the clock tree of 11b
its FF arrivals were, in ps: port 4.3, repeater output 17.4, trunk input 45.5 and output 65.6, pair
inputs 76 and outputs 98, SRAM pins 104 to 105, against 129.5 to 130.7 for the registers that launch
into the SRAMs. Of the three spine variants, only the longer repeater step gained (lead 24.4 to 26.7
ps at the tree, from 20.3 to 22.6). Without pair buffers the trunk could not drive the eight clock
pins (11c), and a buffer for each pin loaded the trunk with eight inputs (11d). The 35 ps aim is
short by about 9 ps at the tree, where the 175 um from the port to the trunk and the clock pin load
of the pair stage set the spine's delay. In the final layout of 11l the registers arrive later than
at the tree, and ``scripts/check_clocks.tcl`` reads the SRAMs 43.6 to 46.0 ps ahead of their launch
registers at FF (1.0: 15.8 to 19.3 ps). No hold buffer remains at an SRAM input (1.0: 69).

Hold buffers
------------

The kit's delay cells HB1xp67 to HB4xp67 fall under the bar on weak cells (``*xp*``) that 1.0 keeps
for every repair. They give 11, 17, 23 and 30 ps at FF in the area of a BUFx2 or less, a BUFx2, a
BUFx3 and a BUFx4, where those buffers give 12, 12, 11 and 17 ps. ``HOLD_DELAY_CELLS=1`` frees them
for hold repair alone in the stages of 1.2. At the clock tree this took the hold buffers from 2,075
(181.2 um2) to 1,302 (102.6 um2), and the final count to 1,426. The margins and the repair of missed
ends only are those of 1.0. The ``aclk`` input ports are repaired behind their input buffers now,
where 1.0 put buffers on the port net.

Recovery stage
--------------

``flow/recover.tcl`` runs as a second pass of the ECO stage on the repaired database (5_eco to
5_recover). It reads the stage's extraction, changes every cell whose outputs keep more than 35 ps
of setup slack at SS (25 ps margin and 10 ps guard) from SLVT to LVT, and those with more than 40 ps
to the next smaller drive, then takes the changes back on every path under 25 ps of setup or 6 ps of
hold at either corner, and repairs slew. On 11i it changed 3,119 cells and kept 2,653; on 11l, with
the scan flops, 3,484 and 2,766. A swap of flavour keeps the pins and the wires. The resized cells
are legalized and their 4,298 nets routed again with no router violation. The new routes cost up to
7 ps of setup by the flow's extraction (25.0 to 18.3 ps on 11l), and the sign-off read +28.9 ps.

11h showed why the slew repair and a wider margin are needed: at 20 ps without them the recovery
left 44 slew violations and hold at +5.5 ps.

Power
-----

Break-down of the sign-off's power table (``scripts/report_breakdown.tcl``), in mW, and cell area
in um2:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 power
     - 11i power
     - 1.0 area
     - 11i area
   * - SRAMs (Liberty, and 2.0 mW each from the limits)
     - 22.621 + 16.000
     - 22.619 + 16.000
     - 5,617.92
     - 5,617.92
   * - registers
     - 5.337
     - 5.440
     - 2,879.96
     - 2,886.13
   * - clock network
     - 2.811
     - 2.825
     - 147.21
     - 153.29
   * - hold buffers
     - 0.112
     - 0.011
     - 338.74
     - 110.40
   * - combinational logic
     - 8.666
     - 8.541
     - 4,999.70
     - 5,012.31
   * - total
     - 55.546
     - 55.435
     - 8,365.61
     - 8,162.13

The SRAMs draw 38.6 mW of the 55.5, and the goal of 55.0 mW asks 0.55 mW of the other 16.9 mW (3.3%).
The hold buffers drew only 0.11 mW on the workload (0.81 mW at the default activity), and their cut
gave 0.10 mW. The recovery gave 0.13 mW in the logic, and the longer scan hops cost 0.10 mW in the
registers. The recovery of the scan flops (11l) gave nothing measurable, and the smaller drives
cost 0.02 mW on the workload for their 14 um2 (11m against 11l), as the weaker edges that they drive
draw more in their loads. Smaller clock buffers (11g,
11j) cut the clock network's own power by about 0.22 mW at the default activity, but slowed the clock
edges at the registers, which then draw more. On the workload 11j gave 0.11 mW less than 11i, and left
hold at +2.2 ps at sign-off, under the 5 ps target, and setup 5 ps lower. The power goal stays open
with 55.433 mW (11l), the layout that run 12 signs off, and 55.411 mW at best within the other
targets (11m); what limits it is the fixed SRAM share and that the named measures act on less
than 1% of the rest.

Not run
-------

The trials were not signed off whole, and the sign-off judged only the five layouts above. Run 12
signs off the layout of the commit that it names.
