Closure at the frozen outline
=============================

Run 04 signed off with the SRAM clock pins 47 to 62 ps (SS) after their capture flops, where the clock
tree script meant them to lead. The script hung each SRAM on a leaf of the register tree through a buffer
that it took for 15 ps, while the buffer and its wire took about 80 ps. Every SRAM input then needed
about 100 ps of hold delay at the fast corner, and 553 hold buffers sat at those inputs.

Cause and fix
-------------

The leaves near the SRAMs arrive with their registers, and the clock port is at the south edge under the
lanes, so no tap of the register tree can lead them. The SRAMs now get a spine of their own from the clock
port, ahead of the delay that balances ``aclk`` to ``clk``: repeaters at most 50 um apart, a trunk buffer
amid the four SRAM pairs and one buffer in each pin channel (``flow/cts.tcl``, commit 1ea33ff). The tap is
chosen by measured arrival with the spine in place, and the aim is to lead the registers that launch into
the SRAM inputs by 35 ps at the fast corner. The port itself is the earliest tap and gives 16 to 19 ps of
that lead, which removes the hold delay at the inputs. The lead costs input setup nothing that binds,
because the hold buffers that came out were on those paths too.

Two further changes came from reading the repair logs. The scan flops were barred from sizing with every
other scan cell, so the worst setup path started at an SDFHx1 driving 18 loads (127 ps). They are now free
for sizing once swapped in (``flow/common.tcl``), and that path starts at an SDFHx2 (73 ps). The layout
tool's hold repair padded endpoints that already met the margin, 1,136 buffers for 199 endpoints at the
routing stage. Every hold repair now goes through one procedure that takes the tool's option to keep to
the endpoints that miss (``tools/tools.mk``, commit 8cf2678), which took 290 buffers there.

A post-route ECO stage (``flow/eco.tcl``) now runs on every build between routing and finishing. On this
layout it found nothing to repair, and its summary reads::

   changed 0
   before_setup_slow_ps 34.2
   before_hold_fast_ps 6.8
   before_router_violations 0
   inserted 0
   rerouted_nets 0

SRAM clock arrival
------------------

Measured by ``scripts/check_clocks.tcl`` on the final layouts with the flow's extraction. A positive lead
means that the SRAM clock pin arrives before the mean of the flops. The slack columns are the worst over
the eight SRAMs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04 (0f06014)
     - This run (54af36d)
   * - SRAM clock arrival, SS
     - 306.6 to 321.6 ps
     - 179.4 to 181.0 ps
   * - lead on capture flops, SS / FF
     - -47.0 to -62.0 / -25.5 to -33.0 ps
     - +45.2 to +46.8 / +25.5 to +27.1 ps
   * - lead on launch flops, SS / FF
     - -56.9 to -72.0 / -32.1 to -38.1 ps
     - +33.2 to +36.9 / +15.8 to +19.3 ps
   * - read path setup (SS) / hold (FF)
     - 464.0 / 221.9 ps
     - 550.8 / 160.9 ps
   * - SRAM input setup (SS) / hold (FF)
     - 459.6 / 16.7 ps
     - 491.9 / 11.8 ps

Hold buffers
------------

Counted by ``scripts/report_hold_buffers.tcl`` on the final layouts. Each chain of hold buffers is
classed by the first pin that it reaches. Power is at TT with the default activity.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 04: buffers, um2, uW
     - Spine only (1ea33ff)
     - This run: buffers, um2, uW
   * - SRAM inputs
     - 553, 46.6, 290
     - 48
     - 69, 5.3, 36
   * - scan inputs
     - 2,315, 185.1, 443
     - 2,270
     - 1,924, 148.1, 378
   * - ``aclk`` input ports
     - 328, 33.5, 41
     - 336
     - 336, 34.3, 41
   * - ``aclk`` output ports
     - 293, 21.4, 32
     - 292
     - 293, 21.4, 33
   * - other ports
     - 8, 0.6, 1
     - 45
     - 39, 3.8, 4
   * - other
     - 2,731, 221.3, 603
     - 2,235
     - 1,574, 126.0, 317
   * - total
     - 6,228, 508.5, 1,410
     - 5,226
     - 4,235, 338.7, 809

The 170 um2 of hold buffers that came out is most of the fall in cell area (8,547 to 8,366 um2), and
utilization fell from 61.6% to 60.8%. The ``aclk`` port buffers stay, because the 40 ps window either
side of the ``clk`` edge is taken without credit at every ``aclk`` port. The scan inputs keep 1,924,
because the chains are stitched by location across clock-gate branches.

Whole sign-off
--------------

A clean clone of 54af36d ran ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in 23 minutes
54 seconds, the flow to GDS and the views included. The layout came out byte for byte the same as that
of the same commit built at 4 threads.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 215 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 1272 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srs_toa: 29 passed; not applicable: frozen, antenna, levels, faults, record
   pass scan_chains
   pass scan_shift
   pass xcheck
   pass vt_share
   pass clock_gating
   pass clock_balance

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - This run
   * - setup slack, func, SS
     - +31.9 ps
     - +40.0 ps
   * - setup slack, shift, SS
     - +4,595 ps
     - +4,655 ps
   * - hold slack, FF (both modes)
     - +6.8 ps
     - +7.1 ps
   * - clock skew, latency, slew at registers
     - 26 ps, 252 ps, 24 ps
     - 22 ps, 220 ps, 28 ps
   * - port skew
     - 13 ps
     - 11 ps
   * - power at TT on the workload (SRAMs 38.6 mW)
     - 55.6 mW
     - 55.5 mW
   * - static IR drop, VDD
     - 0.67% (4.7 mV)
     - 0.65% (4.5 mV)
   * - cell area, utilization
     - 8,547 um2, 61.6%
     - 8,366 um2, 60.8%
   * - wire length
     - 313,089 um
     - 306,253 um
   * - SLVT share (project check)
     - 4.5%
     - 5.2%
   * - mutants, all / control
     - 29 of 30 / 17 of 20
     - 30 of 30 / 20 of 20
   * - coverage, lines / branches
     - 99.9% / 99.8%
     - 99.9% / 99.8%
   * - group latency, from the last sample / queued
     - not measured
     - 59,068 / 59,054 cycles
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass

Mutant 95 is caught now by the exact group latency that every testbench run holds. The worst setup path
is a lane product, launched by the broadcast sample register:

.. code-block:: text

   Startpoint: g_lane[2].u_lane.in_i[1]$_DFF_P_ (clk)
   Endpoint: g_lane[2].u_lane.product_ic[16]$_DFF_P_ (clk)
      0.2430 ^ g_lane[2].u_lane.in_i[1]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
      0.3159 v g_lane[2].u_lane.in_i[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)   fanout 11
      0.4425 v _059756_/Y (INVx1_ASAP7_75t_SL)                            fanout 11
      0.5067 v _071213_/Y (OA332x1_ASAP7_75t_L)
      ...     16 full adders of the product carry chain
      1.1234 ^ g_lane[2].u_lane.product_ic[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      capture clock 1.1942, uncertainty, pessimism and setup
      0.0400 slack (MET)

The worst hold path of both modes is the same, the first flop of chain 7, which is on ``aclk``, fed from
``scan_in[7]`` through five hold buffers:

.. code-block:: text

   Startpoint: scan_in[7] (input port clocked by clk)
   Endpoint: u_axil_regs.write_addr[0]$_DFF_P_ (aclk), pin SI
      0.1195   input external delay from the mean clk arrival
      0.1988 v u_axil_regs.write_addr[0]$_DFF_P_/SI     data arrival
      0.1764 ^ u_axil_regs.write_addr[0]$_DFF_P_/CLK    with 40 ps aclk source latency
      0.1917   required, after 8 ps uncertainty and 7.3 ps library hold
      0.0071 slack (MET)

Not run or not judged here: antennas (the kit has no rules), DRC outside the deck's 52 of 260 windows,
device-level LVS (the kit has no deck), and the SRAMs beyond their typical-only timing and power views.
