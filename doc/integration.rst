=========================
srs_toa integration notes
=========================

``srs_toa`` is a flat ASAP7 hard block of 192.78 x 128.52 um that holds eight
``fakeram_256x64`` SRAMs. It runs its core on ``clk`` at 1.0 GHz and its
AXI4-Lite slave on ``aclk`` at 500 MHz, a clock that the SoC divides from
``clk``. Full scan is stitched in eight chains. The function, the ports and the
registers are specified in srs_toa interface and srs_toa specification. The
outline was frozen at commit 761fe93 and the RTL at commit 3b2ac1e.

Measured figures in this note come from run 07, the release sign-off of
commit 0e77fb3, which passed with the release bars, except in Release 1.1,
Release 1.2, Release 1.3, Release 1.4 and Release 1.5.


Release 1.1
===========

Release 1.1 answers an AXI access to an address without a register with
SLVERR (srs_toa interface, section Release 1.1). It was made as a functional
ECO on the routed 1.0 layout, so the block keeps its outline, pins, pin order,
supply straps, abstract, clocks and budgets, and every 1.0 cell other than
filler and decap keeps its place and master. What changes for the SoC is
listed here. Everything else in this note holds for both releases, and its
measured figures are those of 1.0 (run 07). The figures of 1.1 in this
section come from run 08, run 09 rebuilt the same 1.1 layout from a clean
clone, and run 10 signed off the same layout against a new reference for
equivalence. Release 1.1 is not signed off: its sign-off was open on the
equivalence item of Open items alone in run 10, and with the release bars in
run 09 it failed on that item.

Release 1.1 keeps the ID value 0x5352_5401 and the file and cell names of
1.0, so software cannot tell the releases apart by a register, and the views
of the two releases differ only by their folder (``build/bus_error/views/``
and ``views/bus_error/`` for 1.1).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.1 against 1.0
   * - Abstract ``srs_toa.lef``
     - The same file. The sign-off of 1.1 compares its abstract with the
       committed 1.0 one.
   * - Timing models
     - Reissued as ``views/bus_error/srs_toa_SS.lib``, ``_TT.lib`` and
       ``_FF.lib``. ``s_axi_bresp[1]`` and ``s_axi_rresp[1]`` gain a
       rising-edge arc from ``aclk`` and an arc from ``aresetn``, where 1.0
       had a constant. The SoC must time its paths from these bits, for
       example into the error logic of its interconnect, with the 1.1
       models.
   * - Netlist, SPEF, GDS, constraints, reports
     - Reissued by ``make views`` into ``build/bus_error/views/``
   * - Scan chains ``srs_toa_chains.txt``
     - Reissued. No register was added, so the eight chains keep their 985
       flops each and their order. The 24 new cells are combinational and
       must be included when the SoC generates its test patterns.

.. list-table:: Response outputs, release 1.1 timing models of run 08
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock to output, at the smallest load of the table
     - SS
     - TT
     - FF
   * - ``s_axi_bresp[1]``
     - 406 ps
     - 296 ps
     - 232 ps
   * - ``s_axi_rresp[1]``
     - 406 ps
     - 297 ps
     - 233 ps
   * - ``s_axi_bvalid`` (for comparison)
     - 433 ps
     - 316 ps
     - 248 ps

The response bits are driven by their 1.0 output buffers and meet the 1.0 ns
output budget of the AXI ports. At sign-off in run 08 the worst output hold
slack of the block was +22.7 ps at FF, from ``bvalid`` to ``s_axi_bresp[1]``,
and setup is met at every corner. ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``
stay tied low. The ECO added 24 cells (decode, an AND gate and four hold
buffers for each response) and rerouted 48 nets inside a window of
83.73 x 2.16 um along the north edge. Its sign-off figures are those of run
08 in the run records.


Release 1.2
===========

Release 1.2 is the RTL of 1.1 laid out again from synthesis, to take out most
of the hold buffers and recover area and power. Its function, registers, ID
value and cycle timing are those of 1.1, and it is a drop-in for 1.1: the
outline, pins, pin order, supply straps and abstract are those of 1.0 and 1.1,
and the port budgets, constraints and the set of timing arcs are those of 1.1.
The views of 1.2 are built into ``build/recovery/views/``, and its timing
models are committed under ``views/recovery/``. The figures of this section
come from run 12.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.2 against 1.1
   * - Abstract ``srs_toa.lef``
     - The same file. The sign-off of 1.2 compares its abstract with the
       committed 1.0 one.
   * - Timing models
     - Reissued as ``views/recovery/srs_toa_SS.lib``, ``_TT.lib`` and
       ``_FF.lib``, with the arcs of 1.1. The clock trees, the logic and the
       hold repair are new, so the arcs carry new delays and checks, and the
       SoC must time the block with the 1.2 models.
   * - Netlist, SPEF, GDS, constraints, reports
     - Reissued by ``make views`` into ``build/recovery/views/``. The netlist
       is a new synthesis, so no cell name of 1.1 carries over, and the
       SPEF must be read with the 1.2 netlist only.
   * - Scan chains ``srs_toa_chains.txt``
     - Reissued with a new order. The chains are stitched after the clock
       tree by clock leaf, still eight of 985 flops from ``scan_in[i]`` to
       ``scan_out[i]``, but the 307 ``aclk`` flops now lead chain 0, behind
       ``scan_in[0]``, with the lockup latch ``scan_lockup_0``, where 1.0 and
       1.1 had them in chain 7. Test patterns of 1.1 do not apply and must
       be generated again from the 1.2 netlist and chain file.

What an integrator of 1.1 must redo for 1.2 is therefore the timing of the
block with the 1.2 models and SPEF, the chain order and the test patterns.
What stays is the LEF and its pins, the arcs, the port budgets of Port timing,
the clocks and resets, the power pins and the routing rules over the block.

.. list-table:: Release 1.2 against 1.0, sign-off figures of runs 10 and 12
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0
     - 1.2
   * - Setup slack (func, SS)
     - +40.0 ps
     - +28.9 ps
   * - Hold slack (FF, both modes)
     - +7.1 ps
     - +6.9 ps
   * - Clock latency at the registers (SS)
     - 219.6 ps
     - 241.1 ps
   * - Clock skew (SS)
     - 22.4 ps
     - 19.9 ps
   * - Power at TT on the workload
     - 55.55 mW
     - 55.43 mW
   * - SRAMs (Liberty and 2 mW each)
     - 38.62 mW
     - 38.62 mW
   * - Clock network, registers, logic and hold buffers
     - 2.81, 5.34, 8.78 mW
     - 2.83, 5.42, 8.57 mW
   * - Cell area
     - 8,365.6 um2
     - 8,159.3 um2
   * - Static drop (VDD)
     - 0.65%
     - 0.65%

The clock reaches the registers of 1.2 about 22 ps later at SS than in 1.0,
which the timing models carry in their arcs. The timing reports of the 1.2
views read setup +18.3 ps (func, SS) and hold +7.0 ps (FF) by the flow's own
extraction, against +28.9 ps and +6.9 ps at sign-off.


Release 1.3
===========

Release 1.3 is the RTL of 1.1 with a clock gate for each SRAM macro, laid out
again from synthesis with the flow of 1.2. Each macro is clocked only in the
cycles in which it is accessed or holds a stalled access, which takes about
20 mW off the block at the workload. Its function, registers, ID value and
cycle timing are those of 1.1 and 1.2, and it is a drop-in for both: the
outline, pins, pin order, supply straps and abstract are those of 1.0, and the
port budgets, constraints and the set of timing arcs are those of 1.1. The
views of 1.3 are built into ``build/sram_gating/views/``, and its timing models
of both modes are committed under ``views/sram_gating/``. The figures of this
section come from run 14.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.3 against 1.1 and 1.2
   * - Abstract ``srs_toa.lef``
     - The same file. The sign-off of 1.3 compares its abstract with the
       committed 1.0 one.
   * - Timing models, ``func`` mode
     - Reissued as ``views/sram_gating/srs_toa_SS.lib``, ``_TT.lib`` and
       ``_FF.lib``, with the arcs of 1.1. The clock tree, the logic and the
       hold repair are new, so the SoC must time the block with the 1.3
       models.
   * - Timing models, ``shift`` mode
     - New in 1.3: ``views/sram_gating/srs_toa_shift_SS.lib``, ``_TT.lib``
       and ``_FF.lib``, written from the resolved ``shift`` constraints
       (10 ns clocks, ``scan_en`` at 1). They carry nearly the figures of the
       ``func`` models, because the kit's scan flop keeps its data checks
       with ``scan_en`` at 1, so the shift path adds no arc of its own.
   * - Netlist, SPEF, GDS, constraints, reports
     - Reissued by ``make views`` into ``build/sram_gating/views/``. The
       netlist is a new synthesis, so no cell name of 1.1 or 1.2 carries
       over, and the SPEF must be read with the 1.3 netlist only.
   * - Scan chains ``srs_toa_chains.txt``
     - Reissued with a new order. The chains are stitched by clock leaf as
       in 1.2, eight of 985 flops, with the 307 ``aclk`` flops at the head
       of chain 0 behind ``scan_lockup_0``. Test patterns of 1.1 and 1.2 do
       not apply and must be generated again from the 1.3 netlist and chain
       file. While scan shifts, every macro sees the shift clock through its
       gate's test input with its chip enable low, as the ungated macros of
       1.2 did.

What an integrator of 1.1 or 1.2 must redo for 1.3 is the timing of the block
with the 1.3 models and SPEF, the chain order and the test patterns, and the
power budget, which falls to the figure below. What stays is the LEF and its
pins, the arcs, the port budgets of Port timing, the clocks and resets, the
power pins and the routing rules over the block.

.. list-table:: Release 1.3 against 1.2, sign-off figures of runs 12 and 14
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.2
     - 1.3
   * - Setup slack (func, SS)
     - +28.9 ps
     - +29.2 ps
   * - Hold slack (FF, both modes)
     - +6.9 ps
     - +6.2 ps
   * - Clock latency at the registers (SS)
     - 241.1 ps
     - 270.8 ps
   * - Clock skew (SS)
     - 19.9 ps
     - 29.2 ps
   * - Power at TT on the workload
     - 55.43 mW
     - 35.41 mW
   * - SRAMs (Liberty and 2 mW each)
     - 38.62 mW
     - 18.70 mW
   * - Clock network, registers, logic
     - 2.83, 5.42, 8.57 mW
     - 2.82, 5.40, 8.50 mW
   * - Cell area
     - 8,159.3 um2
     - 8,054.0 um2
   * - Static drop (VDD)
     - 0.65%
     - 0.39%

The clock reaches the registers of 1.3 about 30 ps later at SS than in 1.2,
which the timing models carry in their arcs. The macro clock pins lead the
registers that launch into them by 47.9 to 50.9 ps at FF, and their transition
is at most 60.7 ps at SS against the 227 ps of the macro view.

The power that the gating saves is measured against the kit's SRAM view,
which is typical only and charges 1.345 pJ at every rise and fall of the
macro clock pin whether or not the chip enable is asserted. A compiled memory
that gates its own clock with its chip enable would already draw less in 1.2,
so the gates would save less with it. The SoC's power budget for the block
should be taken from the power view of the memory that is finally used.


Release 1.4
===========

Release 1.4 is a speed grade of release 1.3: the same RTL, synthesized and
laid out again with ``clk`` at 908 ps (1,101 MHz) and ``aclk`` at 1,816 ps
(550 MHz), still divided by two from ``clk`` outside the block. Its function,
registers, ID value and cycle counts are those of 1.3, so an occasion takes
10% less time. It is a drop-in for 1.3: the outline, pins, pin order, supply
straps and abstract are those of 1.0, and the set of timing arcs and the port
budgets are those of 1.3. The period is 1 ps under 1.1 GHz because the
testbench toggles its clocks at a precision of 1 ps. The views of 1.4 are
built into ``build/speed_grade/views/``, and its timing models of both modes
are committed under ``views/speed_grade/``. The figures of this section come
from trial 16e and run 17. Run 18, the release sign-off of a clean clone with
the release bars of the sign-off command, passed the level again with the
same layout and figures.

What an integrator of 1.3 must redo for 1.4:

- Run ``aclk`` at 550 MHz, the half of ``clk`` at 1.1 GHz, with the same
  source window of +-40 ps against ``clk``.
- Time the block with the 1.4 models, netlist and SPEF. The clock tree, the
  logic and the hold repair are new, and the clock reaches the registers
  about 15 ps later at SS than in 1.3.
- Meet the port budgets of Port timing at the 1.4 periods. The budgets keep
  their absolute values (450 ps ``smp_``, 400 ps ``res_``, 1.0 ns
  ``s_axi_`` and ``irq``), so the SoC keeps the same share and the block
  keeps 92 ps less of each ``clk`` path and 184 ps less of each ``aclk``
  path inside. Both resets must still reach the block within the bounds of
  Resets, which are now one cycle of 908 and 1,816 ps.
- Take the power at 1.1 GHz into the budget: 37.28 mW at TT on the workload,
  against 35.41 mW for 1.3 at 1.0 GHz.
- Generate the test patterns again from the 1.4 netlist and chain file, whose
  order is new.

What stays is the LEF and its pins, the arcs, the power pins, the routing
rules over the block, the register map and the cycle behaviour.

.. list-table:: Release 1.4 against 1.3, sign-off figures of run 14 and trial 16e
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.3 (1.0 GHz)
     - 1.4 (908 ps)
   * - Setup slack (func, SS)
     - +29.2 ps
     - +31.2 ps
   * - Hold slack (FF, both modes)
     - +6.2 ps
     - +7.8 ps
   * - Clock latency at the registers (SS)
     - 270.8 ps
     - 285.4 ps
   * - Power at TT on the workload
     - 35.41 mW
     - 37.28 mW
   * - SRAMs (Liberty and 2 mW each)
     - 18.70 mW
     - 18.87 mW
   * - Clock network, registers, logic
     - 2.82, 5.40, 8.50 mW
     - 2.81, 6.16, 9.44 mW
   * - Cell area
     - 8,054.0 um2
     - 8,174.3 um2
   * - Static drop (VDD)
     - 0.39%
     - 0.44%

The SRAM figures of 1.4 rest on the kit's typical-only view, used at SS and
FF with the derate of Clocks, and on the fixed 2 mW a macro of the limits,
which the limits set for one access a cycle. A compiled memory must be checked
for its own cycle time at 908 ps, its read and setup times against the block's
macro paths (by the layout's own extraction the read path keeps 131 ps and the macro inputs 339 ps of setup
at SS with the kit's view), and its power at 1.1 GHz, which will be higher
than that of the fixed figure. The macro clock pins lead their launch
registers by 59.5 to 61.1 ps at FF and their transition is at most 60.6 ps at
SS.

Release 1.5
===========

Release 1.5 is release 1.4 laid out again with 74 clusters of spare cells, as
the base for functional fixes in the metal layers alone. Its RTL, function,
registers, ID value, cycle counts, clocks (908 and 1,816 ps), port budgets and
set of timing arcs are those of 1.4, and it is a drop-in for 1.4: the outline,
pins, pin order, supply straps and abstract are those of 1.0. The views of 1.5
are built into ``build/spares/views/``, and its timing models of both modes
and the spare list are committed under ``views/spares/``. The figures of this
section come from trial 19d and run 20.

What an integrator of 1.4 must redo for 1.5:

- Time the block with the 1.5 models, netlist and SPEF. The placement, the
  clock tree and the hold repair are new, and the macro clock pins now lead
  their launch registers by 39.4 to 41.2 ps at FF.
- Take 37.75 mW at TT on the workload into the budget, against 37.28 mW for
  1.4. The spares add 0.46 mW, 0.03 mW of it in their clock gates and the
  rest in the clock tree that reaches them.
- Generate the test patterns again from the 1.5 netlist and chain file. The
  chains are longer: four of 1,004 and four of 1,003 flops, the 7,880 scanned
  flops of 1.4 and the 148 spare flops. A spare flop holds no defined value
  in functional operation, and no chain ends on one.
- Expect the spare flops to be unclocked in a timer that takes the spare
  clock gates as shut, since their enables are tied low. In both modes the
  unconstrained endpoints are then exactly the scan inputs of the 148 spare
  flops and the 13 scan inputs of functional flops that spare flops feed,
  and no other register input or port (``make spares_unconstrained``). In
  the shift mode, where ``scan_en`` opens the gates through their test
  input, the layout tool's timer clocks the spare flops and times all 161 of
  those hops (``make spares_spare_hops``).

What stays is the LEF and its pins, the arcs, the power pins, the routing
rules over the block, the register map and the cycle behaviour.

The spares lie in 74 clusters of 20 LVT cells (2.71 um2 each, 200.7 um2 in
all): two each of INVx2, NAND2x1 and NOR2x1, one each of NAND3x1, NOR3x1,
AND2x2, AOI22x1, OAI22x1, AO22x1, XOR2x1, BUFx4 and HB1xp67, two SDFHx1 behind
one ICGx1, and a TIELOx1 and a TIEHIx1. 53 clusters lie on a grid of about
15 um east of the SRAM rows (5 of them on ``aclk``, at the AXI slave), 13 in
two rows in the band between the SRAM rows and 8 in the pin channels, and 15
lie within 20 um of the AXI slave's registers. Every register is within
20 um (Manhattan) of a cluster of its own clock. The spare list
(``views/spares/srs_toa_spares.txt``) gives each cluster with its centre,
region and clock, and each cell by name with its cell, place, orientation,
cluster, clock and tie net, for the metal fix. Gate inputs are on the
cluster's tie-low net and gate outputs are open. The gates and tie cells carry
``dont_touch`` in the layout database, which the DEF and the netlist do not
keep, so a fix that starts from them must set it again from the list.

The SRAM caveats of 1.4 stand: the figures rest on the kit's typical-only view
and the fixed 2 mW a macro, and a compiled memory must be checked for its
cycle time, read and setup times and power at 908 ps. By the layout's own
extraction the read path keeps 108 ps and the macro inputs 385 ps of setup at
SS with the kit's view, and the transition at the macro clock pins is at most
60.7 ps at SS.

Pins
====

Positions are the centres of the pin shapes along their edge, in um from the
south-west corner of the die in the R0 orientation, so a west or east pin is
given by y and a north or south pin by x. Every signal pin is a rectangle
0.024 um wide that reaches 0.192 um into the die. Bit 0 of each bus is at the
low end of its range, and the pins of a bus are evenly spaced. The positions
are those of the final layout of run 07.

.. list-table::
   :header-rows: 1
   :widths: 28 7 8 8 7 20

   * - Port
     - Dir
     - Clock
     - Edge
     - Layer
     - Position (um)
   * - ``clk``
     - in
     -
     - south
     - M5
     - 144.828
   * - ``rst_n``
     - in
     -
     - south
     - M5
     - 140.268
   * - ``aclk``
     - in
     -
     - north
     - M5
     - 101.532
   * - ``aresetn``
     - in
     -
     - north
     - M5
     - 102.348
   * - ``smp_data[31:0]``
     - in
     - ``clk``
     - west
     - M4
     - 47.532 to 70.476
   * - ``smp_tag[11:0]``
     - in
     - ``clk``
     - west
     - M4
     - 71.244 to 79.404
   * - ``smp_ready``
     - out
     - ``clk``
     - west
     - M4
     - 80.124
   * - ``smp_valid``
     - in
     - ``clk``
     - west
     - M4
     - 80.892
   * - ``res_valid``
     - out
     - ``clk``
     - east
     - M4
     - 4.092
   * - ``res_ready``
     - in
     - ``clk``
     - east
     - M4
     - 5.916
   * - ``res_last``
     - out
     - ``clk``
     - east
     - M4
     - 7.740
   * - ``res_data[63:0]``
     - out
     - ``clk``
     - east
     - M4
     - 9.564 to 124.428
   * - ``s_axi_awvalid``
     - in
     - ``aclk``
     - north
     - M5
     - 103.164
   * - ``s_axi_awready``
     - out
     - ``aclk``
     - north
     - M5
     - 103.980
   * - ``s_axi_awaddr[11:0]``
     - in
     - ``aclk``
     - north
     - M5
     - 104.748 to 113.580
   * - ``s_axi_wvalid``
     - in
     - ``aclk``
     - north
     - M5
     - 114.396
   * - ``s_axi_wready``
     - out
     - ``aclk``
     - north
     - M5
     - 115.164
   * - ``s_axi_wdata[31:0]``
     - in
     - ``aclk``
     - north
     - M5
     - 115.980 to 140.844
   * - ``s_axi_wstrb[3:0]``
     - in
     - ``aclk``
     - north
     - M5
     - 141.660 to 144.060
   * - ``s_axi_bvalid``
     - out
     - ``aclk``
     - north
     - M5
     - 144.828
   * - ``s_axi_bready``
     - in
     - ``aclk``
     - north
     - M5
     - 145.644
   * - ``s_axi_bresp[1:0]``
     - out
     - ``aclk``
     - north
     - M5
     - 146.460 to 147.228
   * - ``s_axi_arvalid``
     - in
     - ``aclk``
     - north
     - M5
     - 148.044
   * - ``s_axi_arready``
     - out
     - ``aclk``
     - north
     - M5
     - 148.860
   * - ``s_axi_araddr[11:0]``
     - in
     - ``aclk``
     - north
     - M5
     - 149.676 to 158.460
   * - ``s_axi_rvalid``
     - out
     - ``aclk``
     - north
     - M5
     - 159.276
   * - ``s_axi_rready``
     - in
     - ``aclk``
     - north
     - M5
     - 160.092
   * - ``s_axi_rdata[31:0]``
     - out
     - ``aclk``
     - north
     - M5
     - 160.860 to 185.724
   * - ``s_axi_rresp[1:0]``
     - out
     - ``aclk``
     - north
     - M5
     - 186.540 to 187.356
   * - ``irq``
     - out
     - ``aclk``
     - north
     - M5
     - 188.124
   * - ``scan_en``
     - in
     -
     - south
     - M5
     - 149.436
   * - ``scan_in[7:0]``
     - in
     - ``clk``
     - south
     - M5
     - 103.452 to 181.644
   * - ``scan_out[7:0]``
     - out
     - ``clk``
     - south
     - M5
     - 108.060 to 186.252

On the south edge ``scan_in[i]`` and ``scan_out[i]`` alternate about 4.6 um
apart. Chains 0 to 3 lie west of ``rst_n``, and chains 4 to 7 east of
``scan_en``. The supply pins are described in Supply pins below.


Clocks
======

``aclk`` must be divided from ``clk`` in the SoC, so the two clocks form one
synchronous system and every path between them is an ordinary single-cycle
path of 1 ns. Each rising edge of ``aclk`` must lie within 40 ps either side
of a rising edge of ``clk``, measured at the pins, at every corner. Note that
the two pins are on opposite edges of the block. Nothing inside the block
checks the window, and the crossings between the domains rely on it, so the
SoC timing must show it.

The constraints model the window as source latency on ``aclk`` of -40 ps
early and +40 ps late, and no reconvergence credit is taken for it. A path
between the clocks, or at an ``aclk`` port, is therefore timed against the
whole 80 ps spread. Both clocks carry 30 ps of setup and 8 ps of hold
uncertainty, and cell and wire delays are derated by 5% each way (10% on the
SRAM). In the ``shift`` mode both clocks run at the shift frequency of Scan
from a common edge, with the same window.

The ``clk`` tree is rooted at the south pin and the ``aclk`` tree at the north
pin. The mean insertion delay from the pin to the registers gives the edge
against which the port budgets count.

.. list-table:: Mean clock arrival at the registers, run 07
   :header-rows: 1
   :widths: 20 20 20 20

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 219.6
     - 162.2
     - 130.2
   * - ``aclk``
     - 217.3
     - 161.4
     - 129.4


Resets
======

Both resets are active low and may be asserted asynchronously, alone, together
or overlapping in any order. Each is released inside the block through a
synchronizer in its domain, so the SoC may release it at any time. The
pins have no hold or removal check against a clock. What each reset clears,
and how the ports behave around it, is given in srs_toa interface, section
Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Domain
     - Minimum length
   * - ``rst_n``
     - core, ``clk``
     - 4 cycles of ``clk`` (4 ns), with ``clk`` running
   * - ``aresetn``
     - AXI, ``aclk``
     - 4 cycles of ``aclk`` (8 ns), with ``aclk`` running


Port timing
===========

A budget is the largest delay outside the block, for inputs from the launching
edge to the pin and for outputs from the pin to the capturing edge. It counts
from the mean clock arrival at the block registers (see Clocks), not from the
clock pin. The minimum delay outside is 0 for every port, so a connection
with no delay at all still meets hold. The budgets were met with a
``BUFx2_ASAP7_75t_L`` driving every input and 4 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Ports
     - Clock
     - Budget
     - Mode
   * - ``smp_*``
     - ``clk``
     - 450 ps
     - ``func`` and ``shift``
   * - ``res_*``
     - ``clk``
     - 400 ps
     - ``func`` and ``shift``
   * - ``s_axi_*``, ``irq``
     - ``aclk``
     - 1.0 ns
     - ``func`` and ``shift``
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 500 ps
     - ``func``
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 4.0 ns
     - ``shift``

``rst_n``, ``aresetn`` and ``scan_en`` have no budget. The paths from the two
reset pins are bounded inside the block by a maximum delay, and ``scan_en`` is
held constant by case analysis in both modes.

.. list-table:: Worst slack at sign-off, run 07
   :header-rows: 1
   :widths: 20 40 40

   * - Mode
     - Setup, SS
     - Hold, FF
   * - ``func``
     - +40.0 ps
     - +7.1 ps
   * - ``shift``
     - +4,655 ps
     - +7.1 ps


Scan
====

The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` and shift at
100 MHz while ``scan_en`` is high. ``scan_en`` must be low in functional
operation. It is not timed in either mode, so the SoC must settle it before the
first clock edge of the new mode. The SRAM chip enables are forced low while
``scan_en`` is high, so a shift cannot write the buffer. The reset
synchronizers are not on a chain.

The kit scan flop has only an inverting output. The chain check of run 07
counted an odd number of inversions on every chain, so each chain returns the
complement of the data shifted in.

.. list-table:: Chains, run 07
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Flops each
     - Clocks
   * - 0 to 6
     - 985
     - ``clk`` only
   * - 7
     - 985
     - 307 ``aclk`` flops from ``scan_in[7]``, then the lockup latch
       ``scan_lockup_7`` (``DLLx1_ASAP7_75t_L`` on the ``aclk`` tree), then
       678 ``clk`` flops

During the shift the SoC must drive both clocks at that frequency with the
window of Clocks, hold ``scan_en`` high and meet the shift budgets of Port
timing on ``scan_in`` and ``scan_out``. The shift simulation of run 07 held
both resets high and drove ``aclk`` from ``clk``. The flop order and the
inversion count of each chain are delivered with the views as
``srs_toa_chains.txt``.


Supply pins
===========

``VDD`` and ``VSS`` are the only supplies. Their pins are the top straps of
the block grid on M8 and M9, 1.6 um wide at a pitch of 21.6 um for each net.
Each ``VSS`` strap lies 1.0 um from its ``VDD`` partner, so a pair is 4.2 um
wide and 17.4 um of the pitch holds no supply metal. The positions below are
those of the final layout of run 07.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 10 30 28

   * - Net
     - Layer
     - Direction
     - Straps
     - Centres (um)
     - Extent (um)
   * - ``VSS``
     - M9
     - vertical
     - 9
     - x = 7.24 to 180.04
     - y = 2.151 to 126.369
   * - ``VDD``
     - M9
     - vertical
     - 9
     - x = 9.84 to 182.64
     - y = 2.151 to 126.369
   * - ``VSS``
     - M8
     - horizontal
     - 6
     - y = 6.16 to 114.16
     - x = 3.24 to 189.54
   * - ``VDD``
     - M8
     - horizontal
     - 6
     - y = 8.76 to 116.76
     - x = 3.24 to 189.54

The straps end inside the outline, so they cannot be joined by abutment at the
block edge. The SoC grid reaches them from above through V9, or on M8 and M9
themselves (see Routing over the block).

The specification allows a static drop of 3% of the supply on each rail. In
run 07 ``VDD`` dropped 4.5 mV (0.65%) and ``VSS`` rose 4.3 mV (0.61%) at TT
(0.70 V) with the power of Power below, SRAM allowance included. The
analysis held every M9 strap of each net at its ideal supply over its whole
length, so the drop of the SoC grid down to the straps comes on top of these
figures.


Routing over the block
======================

The block routes its signals on M1 to M7 and puts no signal wire on M8 or M9.
Its abstract obstructs M1 to M7 and the threshold-voltage implant layers over
the whole outline, from (0, 0) to (192.78, 128.52). M8 and M9 hold only the
supply straps of Supply pins, which the abstract gives as pins and not as
obstructions. The SoC may therefore route on M8 and M9 over the block in the
17.4 um gaps between the strap pairs, at the layers' spacing to the straps,
and must not route over it on M1 to M7.


Power
=====

Power was computed by the sign-off at TT (0.70 V, 25 °C) in the ``func`` mode
on the testbench workload run, 178.9 us at M = 816 and G = 8, with the
extracted parasitics of the final layout.

.. list-table:: Power at TT on the workload, run 07
   :header-rows: 1
   :widths: 50 50

   * - Group
     - Power (mW)
   * - Clock network
     - 2.81
   * - Sequential cells
     - 5.34
   * - Combinational cells
     - 8.78
   * - SRAMs
     - 38.62
   * - Total
     - 55.55

The SRAM figure is the sum of two parts. The SRAM Liberty model gives
22.62 mW for the eight macros on the workload activity, 1.03 mW of it leakage.
To that the sign-off adds 2 mW for each macro, the figure assumed in srs_toa
specification, section Power grid, which makes 16.00 mW in all. Both parts
are estimates, because the kit model of the SRAM is typical only.


Hand-off views
==============

The views are built by ``make views`` into ``build/views/`` from the final
layout. The LEF and the three Liberty models are also committed under
``views/``, and the sign-off compares each committed copy with the one just
built (Liberty figures within 1%). The other views are never committed.

.. list-table:: Corners
   :header-rows: 1
   :widths: 15 20 20 45

   * - Corner
     - Supply
     - Temperature
     - Role
   * - SS
     - 0.63 V
     - 100 °C
     - worst setup
   * - TT
     - 0.70 V
     - 25 °C
     - power and drop
   * - FF
     - 0.77 V
     - 0 °C
     - worst hold

Each corner uses the kit LVT and SLVT cell libraries of that corner and the
single typical view of the SRAM. One set of RC rules serves all corners.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - View
     - File
     - Made by
   * - Layout
     - ``srs_toa.gds``
     - The final DEF merged with the kit cell GDS by KLayout. The eight
       SRAM instances are empty cells, because the kit has no SRAM layout.
   * - Abstract
     - ``srs_toa.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final layout, with
       the pins of Pins and Supply pins
   * - Netlist
     - ``srs_toa.v``
     - The final netlist of the layout with the stitched chains, including
       the tap, fill and decap cells and without supply connections
   * - Parasitics
     - ``srs_toa.spef``
     - Extraction of the routed layout
   * - Timing models
     - ``srs_toa_SS.lib``, ``srs_toa_TT.lib``, ``srs_toa_FF.lib``
     - ``write_timing_model`` from the final layout and SPEF, one corner a
       session, from the functional SDC without its ``set_driving_cell``
       lines, so that the SoC driver is not counted twice. The insertion
       delay of each clock is inside the arcs.
   * - Constraints
     - ``srs_toa_MODE_CORNER.sdc`` for ``func`` and ``shift`` at SS, TT
       and FF
     - ``write_sdc`` of the mode's constraints on the final layout at that
       corner, with each port budget turned into a fixed delay from the
       clock pin. The delay adds the budget to the clock arrival at the
       register nearest the mean arrival of its clock (late arrival for
       ``-max``, early for ``-min``), and the file header names that register
       and its arrivals. Clocks, uncertainty, derates, case analysis, the
       reset bounds, the 4 fF loads and the ``BUFx2_ASAP7_75t_L`` drivers
       are kept. No file is sourced
   * - Timing reports
     - ``reports/MODE_CORNER_summary.rpt`` and ``_paths.rpt``
     - The final netlist timed with the resolved SDC and the SPEF, one mode
       and corner a session, with setup and hold by clock, path group and
       kind of endpoint, and the worst paths. ``reports/models.rpt`` reads
       the three timing models back and checks that each corner carries its
       own clock-to-output and minimum period. The reports time the
       flow's own extraction, which is about 0.5 to 1.6 ps a stage slower
       than the sign-off's, so in run 07 they read setup +34.2 ps (func, SS)
       and hold +6.8 ps (FF) against +40.0 ps and +7.1 ps at sign-off
   * - Scan chains
     - ``srs_toa_chains.txt``
     - The flop order and inversion count of each chain, traced on the
       final layout


Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Effect on the SoC
   * - The kit gives the SRAM a typical timing view only, used at SS and FF
       with the derate of Clocks, and a power model of its own.
     - The SRAM read path, the SRAM power, the total power and the drop are
       estimates.
   * - The kit has no SRAM layout, so the GDS holds the SRAMs as empty cells,
       and sign-off DRC and LVS took them as black boxes with their LEF pins.
     - The SoC must bring in the SRAM layout and run DRC and LVS with it.
   * - Sign-off DRC in run 07 ran on 52 of the 260 windows of the die, and
       left unjudged 48,905 markers of 14 rules that stock blocks also break.
     - A DRC of the SoC over the whole block GDS is the first complete one.
   * - The kit has no LVS deck, so sign-off traced the metal to the cell pins
       and extracted no device.
     - An LVS of the SoC with device extraction is the first of its kind for
       the block.
   * - The kit has no antenna rules, and the abstract carries no antenna
       figures.
     - Nets that cross the block edge have no antenna check.
   * - The power activity comes from a simulation without cell delays. The
       drop is static, and current density in the grid is not checked.
     - Glitch power, dynamic drop and electromigration are not in the figures.
   * - Equivalence with the RTL was proved with ``scan_en`` at 0 only. The
       chains were checked by tracing and by a shift simulation.
     - No test patterns or fault coverage exist. Pattern generation is left to
       the SoC.
   * - In release 1.1 the sign-off could not decide the equivalence of 36
       registers of three lane multipliers between the 1.1 netlist and the
       synthesized patched RTL, in run 08 and again in run 10, where the
       reference was built with the operator choices of the 1.0 synthesis.
       These three products are built with 71 full adders in the layout and
       60 in the reference. The project's own proof of the 1.1 netlist
       against the patched RTL passed with ``scan_en`` at 0.
     - Release 1.1 is not signed off by the sign-off command. Its netlist is
       proved equivalent only by the project's own check.
   * - In release 1.1 the sign-off DRC of runs 08 and 10 did not cover the write
       decode or the read hold buffers, and 1.1 adds one stock marker
       (``V5.M6.AUX.2``) on the new wire from ``write_addr[0]``.
     - A DRC of the SoC over the whole block is the first to check these
       cells.
   * - In release 1.2 the power at TT on the workload stays above the goal
       of 55.0 mW that the release set itself (run 12), because the SRAMs
       draw 38.6 mW of it and the measures of the release act on the rest.
     - The SoC's power budget for the block must take the figure of run 12,
       not the goal. The locked limits of the block set no power bound.
   * - Releases 1.0 to 1.2 have no timing model of the ``shift`` mode, and
       ``scan_en`` has no arcs in the models. Release 1.3 adds ``shift``
       models at each corner, which carry nearly the figures of its ``func``
       models.
     - Shift timing of 1.0 to 1.2 at the SoC rests on the resolved ``shift``
       SDC and the flat netlist.
   * - The power saving of release 1.3 is measured against the kit's SRAM
       view, which charges its clock pin at every edge whether or not the
       chip enable is asserted.
     - With a compiled memory that gates its own clock, the SoC must take the
       block's power from that memory's view. Release 1.3 then saves less
       against 1.2.
