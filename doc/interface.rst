=================
srs_toa interface
=================

The block ``srs_toa`` takes the frequency-domain samples of one comb of an NR
positioning SRS occasion from two antennas, estimates the time of arrival of
up to eight UEs that share the comb, and returns four 64-bit result beats for
each UE. Software configures it through an AXI4-Lite slave. The core runs on
``clk`` at 1.0 GHz and the register interface on ``aclk`` at 500 MHz.
``aclk`` is divided from ``clk`` outside the block, and its rising edges
coincide with every other rising edge of ``clk`` at the pins within plus or
minus 40 ps.

The function and the arithmetic behind the result fields are specified in
srs_toa specification, sections Arithmetic and Passes and throughput.

This document governs release 1.0, signed off as the level ``srs_toa``, and
release 1.1, signed off as the level ``srs_toa_bus_error``. The two releases
differ only in the AXI response to an address where no register is. Section
Release 1.1 governs release 1.1 alone, and every other section holds for both
releases except where it names release 1.0. Releases 1.2 to 1.5 behave at the
ports as release 1.1.


Ports
=====

Budgets are the external input or output delay in the ``func`` mode, counted
from the mean clock arrival at the registers, with a ``BUFx2_ASAP7_75t_L``
driver on inputs and a 4 fF load on outputs. The minimum external delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 7 9 50

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     -
     -
     - Core reset, active low, asserted asynchronously
   * - ``aclk``
     - in
     - 1
     -
     -
     - AXI clock, 500 MHz, rising edges on every other rising edge of ``clk``
   * - ``aresetn``
     - in
     - 1
     -
     -
     - AXI reset, active low, asserted asynchronously
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - 450 ps
     - Sample valid
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - 450 ps
     - Sample ready
   * - ``smp_data``
     - in
     - 32
     - ``clk``
     - 450 ps
     - I in [31:16], Q in [15:0], two's complement
   * - ``smp_tag``
     - in
     - 12
     - ``clk``
     - 450 ps
     - Antenna a in [11:10], comb subcarrier k in [9:0]
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - 400 ps
     - Result beat valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - 400 ps
     - Result beat ready
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - 400 ps
     - Result beat
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - 400 ps
     - High on beat 3 of every UE
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``aclk``
     - 1.0 ns
     - Write address (no ``prot``)
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``aclk``
     - 1.0 ns
     - Write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``aclk``
     - 1.0 ns
     - Write response. Release 1.0 always OKAY (0), release 1.1 as in
       Release 1.1
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ``aclk``
     - 1.0 ns
     - Read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``aclk``
     - 1.0 ns
     - Read data and response. Release 1.0 always OKAY (0), release 1.1 as in
       Release 1.1
   * - ``irq``
     - out
     - 1
     - ``aclk``
     - 1.0 ns
     - Level interrupt
   * - ``scan_en``
     - in
     - 1
     -
     -
     - Scan shift enable, held at 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     -
     - Scan chain inputs, connected when the chains are stitched in layout
   * - ``scan_out``
     - out
     - 8
     -
     -
     - Scan chain outputs, tied to 0 in the RTL

A transfer on a valid and ready pair happens at a rising edge of its clock at
which both are high. Once valid is high, it stays high with the same data
until the transfer. The valid outputs of the block break this rule only when
the reset of their domain is asserted.


Samples
=======

An occasion is 2M samples in a fixed tag order: antenna 0 with k = 0, 1, ...,
M-1, then antenna 1 with k = 0, ..., M-1. M is the number of comb
subcarriers in the committed configuration. A sample is despread and stored
only when its tag is the next one expected.

The tag rules are these:

- A sample with tag (0,0) always starts a new occasion. If an occasion was
  partly received, it is abandoned, its buffer half is reused and the tag
  error count increments once.
- Samples accepted while no occasion is in progress are discarded. Samples
  before the first (0,0) after a reset are discarded in this way and are not
  errors.
- Inside an occasion, a sample whose tag is not the expected next tag abandons
  the occasion. The half becomes free, the tag error count increments once,
  and samples are discarded until the next (0,0). The offending sample is
  itself discarded unless it is (0,0), which starts a new occasion.
- The samples discarded after an abandoned occasion belong to that one error
  and are not counted again. A repeated tag, a skipped tag, an antenna field
  of 2 or 3 and a subcarrier of M or above are all out-of-sequence tags.
- When the last tag (1, M-1) is accepted, the occasion is complete and its
  half is queued for compute. Groups are computed, and their results sent, in
  the order their occasions completed.

``smp_ready`` is low while ``rst_n`` or the synchronized core reset is active,
and until a set has been committed since the core reset. Inside an occasion
``smp_ready`` is high in every cycle, except that it can be low for one cycle
within the first 3 cycles after a sample that abandons an occasion. Once the
last sample is offered, ``smp_ready`` can be low for up to 2 cycles while the
full half is handed over.

Between occasions a (0,0) waits with ``smp_ready`` low until a buffer half is
free and then for at most 2 cycles, and a sample with any other tag is
accepted and discarded within 2 cycles even while no half is free.

Each occasion takes a snapshot of the armed configuration when its (0,0) is
accepted and uses it for its whole group. Which set that is around a commit is
given in Commit below.


Results
=======

Each UE of a group gives four beats, beat 0 first, and the UEs follow in rank
order t = 0 to G-1. ``res_last`` is high on beat 3 of every UE. A new group
starts with the beat 0 that has rank 0. Unused bits are 0.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Beat
     - Bits
     - Field
   * - 0
     - [2:0]
     - UE index i
   * - 0
     - [5:3]
     - Rank t
   * - 0
     - [10:6]
     - Peak bin hp (0 to 31)
   * - 0
     - [11]
     - ``edge_low``, set when hp = 0
   * - 0
     - [12]
     - ``edge_high``, set when hp = 31
   * - 0
     - [15:13]
     - 0
   * - 0
     - [23:16]
     - Commit count of the configuration snapshot the group used
   * - 0
     - [63:24]
     - P(hp), unsigned 40 bits
   * - 1
     - [23:0]
     - E\ :sub:`0` I, signed 24 bits
   * - 1
     - [63:24]
     - P(hp-1), or 0 when hp = 0
   * - 2
     - [23:0]
     - E\ :sub:`0` Q, signed 24 bits
   * - 2
     - [63:24]
     - P(hp+1), or 0 when hp = 31
   * - 3
     - [23:0]
     - E\ :sub:`1` I, signed 24 bits
   * - 3
     - [47:24]
     - E\ :sub:`1` Q, signed 24 bits
   * - 3
     - [63:48]
     - Group number, counting groups started since the core reset from 0 and
       wrapping at 2\ :sup:`16`

A cycle with ``res_valid`` high and ``res_ready`` low stalls the compute in
the next cycle. Each such cycle delays the rest of the group by exactly one
cycle and changes no result. Sample intake does not stall with the compute.


Registers
=========

Addresses are byte addresses of 32-bit registers. Address bits [1:0] are
ignored. Reads of unmapped addresses return 0 and writes to them are ignored.
Bits not listed read 0 and ignore writes. In release 1.0 all responses are
OKAY, and release 1.1 answers unmapped addresses as given in Release 1.1. Writes honour
``s_axi_wstrb``, so a byte lane with its strobe low keeps its old value.

All fields reset to 0 except ID. Fields of the core domain are cleared by
``rst_n`` and read over the clock crossing, and fields of the AXI domain are
cleared by ``aresetn``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 8 10 52

   * - Address
     - Register
     - Bits
     - Access
     - Domain
     - Field
   * - 0x000
     - ID
     - [31:0]
     - RO
     - Constant
     - Block identifier, 0x5352_5401
   * - 0x008
     - COMMIT
     - [0]
     - WO
     - AXI
     - Writing 1 with ``wstrb[0]`` high requests a commit. Reads 0.
   * - 0x00C
     - STATUS
     - [0]
     - RO
     - Core
     - Armed, set when a set has been committed since the core reset
   * -
     -
     - [1]
     - RO
     - AXI
     - Commit pending
   * -
     -
     - [2]
     - RO
     - Core
     - Busy, set while a group is in compute or a half is full. A group's
       compute ends, and its half is free, when the first beat of its last UE
       is offered.
   * -
     -
     - [15:8]
     - RO
     - Core
     - Commit count, wraps at 256
   * - 0x010
     - IRQ_STATUS
     - [0]
     - RW1C
     - AXI
     - Group done
   * -
     -
     - [1]
     - RW1C
     - AXI
     - Tag error
   * - 0x014
     - IRQ_ENABLE
     - [1:0]
     - RW
     - AXI
     - Enables for the two IRQ_STATUS bits
   * - 0x018
     - GROUP_COUNT
     - [15:0]
     - RO
     - Core
     - Groups whose last beat has been taken since the core reset, wraps
   * - 0x01C
     - TAG_ERRORS
     - [15:0]
     - RO
     - Core
     - Tag errors since the core reset, wraps
   * - 0x020
     - SEQ
     - [9:0]
     - RW
     - AXI
     - Root u
   * -
     -
     - [25:16]
     - RW
     - AXI
     - Prime length N
   * - 0x024
     - OCCASION
     - [9:0]
     - RW
     - AXI
     - M, comb subcarriers per antenna
   * -
     -
     - [18:16]
     - RW
     - AXI
     - G-1, where G is the number of UEs
   * - 0x028
     - RECIP
     - [17:0]
     - RW
     - AXI
     - Reciprocal R, unsigned
   * - 0x040 + 4i
     - UE0 to UE7
     - [11:0]
     - RW
     - AXI
     - Window offset w of UE i
   * -
     -
     - [19:16]
     - RW
     - AXI
     - Cyclic shift n of UE i

SEQ, OCCASION, RECIP and UE0 to UE7 are staging registers. They reset to 0
and take effect only through a commit. M must lie from 12 to 816, and other
values give undefined results. N must be at least 2 with u below N, and other
values give undefined sample data with correct control. UE entries from G
upwards are ignored. The value of R that makes an estimate equal the stored
amplitude of a lone UE is derived in srs_toa specification, section Detect.

Commit
------

A write of 1 to COMMIT asks the core to copy the whole staged set into the
armed set. The flag STATUS[1] is set when the write is accepted. STATUS[1]
clears when the B response is offered, which is only after the core has made
the copy. The copy increments the commit count, which is reported with
each group, so the first set committed after a core reset has count 1.

While a commit is pending, ``s_axi_awready`` and ``s_axi_wready`` stay low, so
the staged set cannot change under the copy. Reads continue. A write to COMMIT
with ``wdata[0]`` or ``wstrb[0]`` low requests nothing and completes like any
other write.

The set that an occasion uses depends on when its (0,0) is accepted:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - First sample accepted
     - Set used
   * - Before the address handshake of the COMMIT write
     - The earlier set
   * - After the B response of the COMMIT write
     - That set or a later one
   * - Between the two
     - Either set, always whole

Interrupts
----------

The group done event is a change of GROUP_COUNT and the tag error event is a
change of TAG_ERRORS. The AXI side keeps a copy of each count, compares them
in each ``aclk`` cycle and sets the sticky IRQ_STATUS bit when they differ.
Several events between two reads set the bit once. Writing 1 to a bit clears
it. The bit is set at the first ``aclk`` edge after the ``clk`` edge at which
the count changes, and ``irq`` follows it at once. ``irq`` is high while any
IRQ_STATUS bit is set together with its IRQ_ENABLE bit. If a write clears a
bit in the same ``aclk`` cycle as a new event sets it, the bit stays set.

While either synchronized reset is active, each copy loads the count and no
event is raised. An event that happens during that time is not recorded.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - AXI read and write in the same ``aclk`` cycle
     - Independent. A read returns each register as it is just before the
       ``aclk`` edge after its address handshake, and a write changes its
       register at the ``aclk`` edge after the later of its two handshakes. A
       read whose address handshake is at or before that later handshake
       returns the old value.
   * - Write address and write data
     - Either order, or the same cycle. The register is written after both
       handshakes and before the B response.
   * - Several requests on one channel
     - The master can keep one read and one write in flight. The slave can
       hold back a new address until the response of the previous request has
       been accepted.
   * - Write while a commit is pending
     - Held with ``s_axi_awready`` and ``s_axi_wready`` low until the COMMIT
       B response has been accepted. Reads proceed.
   * - Commit and an occasion start
     - The set is chosen as in Commit above.
   * - Commit written while ``rst_n`` is active
     - Accepted and pending. The core makes the copy after its reset ends,
       then the B response follows and STATUS[0] reads 1.
   * - W1C of an IRQ_STATUS bit and an event on that bit in the same cycle
     - The bit stays set.
   * - (0,0) offered while both halves are full or in compute
     - Waits with ``smp_ready`` low until the first beat of the last UE of a
       group is offered, which frees its half.
       Samples with other tags are accepted and discarded meanwhile.
   * - ``res_ready`` low with a beat valid
     - Compute stalls one cycle later, with one extra cycle per stalled cycle.

Which transfers a reset cuts off is given in Resets below.


Resets
======

``rst_n`` resets the core domain and ``aresetn`` the AXI domain. Each is
asserted asynchronously and released through a synchronizer in its domain.
Either can be asserted alone while the other domain keeps running, and they
can be asserted together or overlapping in any order.

Each reset must be held low for at least 4 cycles of its own clock, with that
clock running. That is 4 ns for ``rst_n`` and 8 ns for ``aresetn``.

What a reset clears
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - State
     - ``rst_n`` alone
     - ``aresetn`` alone
     - Both
   * - Occasion being filled, group in compute
     - Abandoned, both halves freed
     - Kept, runs on
     - Abandoned
   * - Result beats not yet transferred
     - Dropped
     - Kept
     - Dropped
   * - Armed set, STATUS[0]
     - Invalid until the next commit completes
     - Kept
     - Invalid
   * - Commit count, group number, GROUP_COUNT, TAG_ERRORS
     - 0
     - Kept
     - 0
   * - Staging registers, IRQ_ENABLE
     - Kept
     - 0
     - 0
   * - IRQ_STATUS, ``irq``
     - Unchanged, no event
     - 0
     - 0
   * - Pending commit
     - Kept, carried out after the reset
     - Dropped, unless the core had already copied it
     - Dropped, unless already copied

A commit that the core had already copied before ``aresetn`` took effect and
shows in the commit count. After ``aresetn`` the staging registers hold 0, so
software must write the whole set again before the next commit.

Port timing around a reset
--------------------------

The rising edges of the clock of the domain are counted from the release of
the reset pin, the first edge after the release being edge 1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Ports of the domain in reset
   * - Assertion
     - Ready and valid outputs go low at once, without a clock edge. No
       transfer happens from then on.
   * - While asserted
     - Ready and valid outputs stay low. Inputs are ignored.
   * - Edge 5, at the earliest
     - Ready and valid outputs can rise.
   * - Edge 6, at the earliest
     - First edge at which a transfer can happen.

``irq`` is gated in the same way, so it falls at once when ``aresetn`` is
asserted and stays low until a new event.

After ``rst_n``, ``smp_ready`` also stays low until the core has copied a
committed set. ``res_valid`` rises with the first beat of the next group.

Transfers cut by a reset
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - ``rst_n`` with ``smp_valid`` high
     - ``smp_ready`` falls at once and the offered sample is not taken. The
       occasion it belongs to is abandoned without a tag error.
   * - ``rst_n`` during a result beat
     - ``res_valid`` falls at once. The beat, the rest of its UE and the rest
       of the group are lost, so the receiver must drop a partly received UE.
   * - ``aresetn`` during a write
     - The ready and valid outputs of the slave fall at once. All writable
       registers are reset, so the write leaves no trace except a commit
       already copied by the core.
   * - ``aresetn`` during a read
     - ``s_axi_rvalid`` falls at once and the read is lost.
   * - ``rst_n`` during an AXI access
     - The access completes. Core fields read 0 from the third ``clk`` edge
       after assertion until the core changes them after its reset.
   * - ``aresetn`` during sample or result transfers
     - No effect on those ports.

Access in the first cycle after a reset
---------------------------------------

A sample offered with ``smp_valid`` high in the first ``clk`` cycle after
``rst_n`` is released waits until ``smp_ready`` rises. It is then taken by the
tag rules, so anything other than (0,0) is discarded. An AXI request offered
in the first ``aclk`` cycle after ``aresetn`` is released waits until the
slave raises its ready, no earlier than edge 5, and then completes normally.
A reset of one domain alone leaves the other ports unaffected.


Release 1.1
===========

This section governs release 1.1 (level ``srs_toa_bus_error``). An access to
an address where no register is gets the response SLVERR (2'b10) in place of
OKAY. The address class is decided by bits [11:2] of the address of that access
alone, and everything else is as in release 1.0: which registers a write
changes, the read data, handshakes, ordering, commit holding, response timing in
cycles and the effect of each reset.

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 30 24 23 23

   * - Address class
     - Addresses
     - Write
     - Read
   * - Registers that can be written: COMMIT, IRQ_STATUS, IRQ_ENABLE, SEQ,
       OCCASION, RECIP, UE0 to UE7
     - 0x008, 0x010, 0x014, 0x020 to 0x028, 0x040 to 0x05C
     - OKAY, written as in Registers
     - OKAY, the register value, and 0 for COMMIT
   * - Read-only registers: ID, STATUS, GROUP_COUNT, TAG_ERRORS
     - 0x000, 0x00C, 0x018, 0x01C
     - OKAY, ignored
     - OKAY, the register value
   * - No register
     - 0x004, 0x02C to 0x03C, 0x060 to 0xFFC
     - SLVERR, ignored
     - SLVERR, 0
   * - Bits [1:0] not zero
     - Any
     - As the address with bits [1:0] cleared
     - As the address with bits [1:0] cleared

``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are always 0. ``s_axi_bresp[1]`` and
``s_axi_rresp[1]`` are 0 whenever their valid output is low, so they are
known and low while ``aresetn`` is asserted and from its release on, and they
fall together with the valid when a reset cuts the response. While a valid is
high, its response holds with it until the transfer.

Requests that meet
------------------

These rows add to Requests that meet above.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Write to an address without a register while a commit is pending
     - Held with ``s_axi_awready`` and ``s_axi_wready`` low until the COMMIT B
       response has been accepted, like any write. It then completes with
       SLVERR and changes nothing. The commit is not affected.
   * - Accesses with and without a register back to back, on either channel
     - Each response follows the address of its own access. An access
       answered with SLVERR leaves nothing behind, so the next access is
       answered as if it had not happened.
   * - Read without a register and write with one in the same cycle, or the
       reverse
     - Independent. Each channel answers for its own address.

Transfers cut by a reset
------------------------

These rows add to Transfers cut by a reset above.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - ``aresetn`` during a write or read to an address without a register
     - As for any access. The valid outputs fall at once and the responses
       fall to 0 with them. No response is given for the cut access, and no
       error is left for a later one.
   * - First access after ``aresetn`` to an address without a register
     - Accepted no earlier than edge 6, as for any access, and answered with
       SLVERR. Write data is ignored and reads return 0.
   * - Write to an address without a register held behind a pending commit
       when ``aresetn`` is asserted
     - The held write has not been accepted. The pending commit is dropped
       unless the core had already copied it. A write that is still offered
       after the reset is accepted no earlier than edge 6 and answered with
       SLVERR.
   * - ``rst_n`` during an access to an address without a register
     - The access completes with SLVERR.
