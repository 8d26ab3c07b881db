Whiting-MIR engine: interface
=============================

This document gives what is seen at the ports of ``mir_engine`` and
``mir_lane`` and in the AXI4-Lite registers. The arithmetic behind the result
word is in the specification (Whiting-MIR engine: specification).

Top ports
---------

All signals are active high unless the name ends in ``_n`` or is ``aresetn``.
Every stream uses the usual valid/ready rule: a beat moves on a rising ``clk``
edge where both are high, and a source keeps valid and data steady until then.
Every ``ready`` and every output of the streams comes from a flop, and every
stream input goes to a flop through at most one level of logic. A beat taken
on the SEM or reference stream is written to its memory two cycles later.
The AXI slave's inputs reach its write enables and read select before a
register, which its half-period budget allows.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk``
     - in
     - 
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - async
     - core reset
   * - ``aclk``
     - in
     - 
     - AXI clock, ``clk`` divided by two
   * - ``aresetn``
     - in
     - async
     - AXI reset
   * - ``sem_data[63:0]``, ``sem_valid``, ``sem_ready``
     - in, in, out
     - ``clk``
     - SEM tile stream, eight pixels a beat
   * - ``ref_data[63:0]``, ``ref_valid``, ``ref_ready``
     - in, in, out
     - ``clk``
     - reference window stream, eight pixels a beat
   * - ``res_data[63:0]``, ``res_valid``, ``res_ready``
     - out, out, in
     - ``clk``
     - result stream, one word an iteration
   * - ``s_axi_awaddr[7:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - ``aclk``
     - AXI4-Lite write address
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``,
       ``s_axi_wready``
     - in, in, in, out
     - ``aclk``
     - AXI4-Lite write data
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - ``aclk``
     - AXI4-Lite write response
   * - ``s_axi_araddr[7:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - ``aclk``
     - AXI4-Lite read address
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``,
       ``s_axi_rready``
     - out, out, out, in
     - ``aclk``
     - AXI4-Lite read data
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - 
     - scan chains: 0 to 7 in the lanes (lane l has 2l and 2l + 1), 8 to 10
       on ``clk`` and 11 on ``aclk`` in the top

Result timing
-------------

``sem_ready`` and ``ref_ready`` rise on the ninth ``clk`` edge after the
``aclk`` edge that accepts the start. The first result word's ``res_valid``
rises on the 4,141 + ceil(8,448 / TERMS)th ``clk`` edge after the edge that
takes the later of the last tile beat and the last window beat (6,957 at
TERMS = 3).

With ``res_ready`` held high, successive result words of one registration
are exactly 4,141 + ceil(8,448 / TERMS) cycles of ``clk`` apart (6,957 at
TERMS = 3; release 1.0 took one cycle less). A word then moves on the edge
after its ``res_valid`` rises. An iteration does not begin while its
predecessor's word waits, so with ``res_ready`` low the next ``res_valid``
rises on the 4,140 + ceil(8,448 / TERMS)th ``clk`` edge after the edge on
which the waiting word moves (6,956 at TERMS = 3), the same rule as without a
stall.

The unit testbench ``tb_port_timing`` measures these figures and the slave
and STATUS timing below on the RTL (run ``port_cycles_1``).

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - core clock and the top's synchronized core reset
   * - ``bc_valid``, ``bc_data[79:0]``
     - in
     - broadcast word, one pixel
   * - ``cfg_trial0[11:0]``, ``cfg_trial1[11:0]``
     - in
     - trial offsets from the neighborhood center: bits 5:0 dx, 11:6 dy,
       signed 1/16 pixel (-16 to +16); steady while broadcast words flow
   * - ``rq_valid[1:0]``
     - in
     - one read request for trial 0 or 1 of the lane
   * - ``ro_valid[1:0]``, ``ro_data0[15:0]``, ``ro_data1[15:0]``
     - out
     - the requested item, 5 cycles after its request
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, in, out
     - scan

The lane keeps one item counter per trial, cleared by reset and advanced by
every request, so the n-th request of a trial after reset returns item
n mod 1,056. The top never sends a request while broadcast words are still in
the lane (10 cycles after the last ``bc_valid``); the lane's result is not
defined otherwise. After reset the lane ignores ``bc_valid`` and ``rq_valid``
during its 512-cycle clear pass.

Registers
---------

Addresses are byte addresses. Bits 1:0 of an address are ignored. Writes use
``s_axi_wstrb`` per byte. Reserved bits read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x4D49_02_TT
     - 7:0 TERMS, 15:8 version (2), 31:16 0x4D49
   * - 0x04
     - ``CTRL``
     - W
     - 0
     - 0 START: write 1 to start a registration; 1 ABORT: write 1 to end the
       running registration early; both read as 0
   * - 0x08
     - ``STATUS``
     - R
     - 
     - 0 READY, 1 BUSY, 2 START_PENDING, 3 ADJUSTED, 4 CORE_RESET
   * - 0x0C
     - ``SHIFT``
     - RW
     - 0
     - 7:0 start shift x, 15:8 start shift y, signed 1/16 pixel
   * - 0x10
     - ``STEP``
     - RW
     - 0x0110
     - 4:0 start step, 12:8 minimum step, 1/16 pixel
   * - 0x14
     - ``ITER``
     - RW
     - 0x20
     - 7:0 iteration limit

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - READY
     - the core is idle, out of reset, past its clear pass, and no start is
       outstanding; a start write is accepted
   * - 1
     - BUSY
     - a registration is running (load or iterations)
   * - 2
     - START_PENDING
     - a start was accepted and the core has not acknowledged it yet
   * - 3
     - ADJUSTED
     - the configuration rules changed a value at the last committed start
   * - 4
     - CORE_RESET
     - the core domain is in reset

READY, BUSY and ADJUSTED come from the core through two-flop synchronizers, so
they lag the core by two or three ``aclk`` cycles. The core returns to idle,
and READY rises, only after the final result word has been taken. A core
reset clears READY, BUSY and ADJUSTED at once. START_PENDING reads 0, and
BUSY 1, from the sixth ``aclk`` edge after the edge that accepts the start,
and ADJUSTED shows the new start from the eighth, so a read that first shows
START_PENDING clear can still return the previous start's ADJUSTED.

The table is that of release 2.1. Release 2.0 reads version 1 in ``ID`` and
has no ABORT bit, so a write of ``CTRL`` with only bit 1 set is ignored there
with ``OKAY``.

Responses: an access to a word above ``ITER`` (byte address 0x18 and up)
gets ``SLVERR`` (reads return 0). A write to ``ID`` or ``STATUS`` is ignored with ``OKAY``. A write of 1 to
``CTRL.START`` while READY is 0 or START_PENDING is 1 gets ``SLVERR`` and has
no effect. A ``CTRL`` write that sets neither START nor ABORT in byte 0
(bits 1:0 zero, or byte strobe 0 low) is ignored with ``OKAY``. An abort
write always gets ``OKAY``.

The slave raises ``awready`` and ``wready`` together for one cycle in the
cycle after it sees both ``awvalid`` and ``wvalid`` high, and raises ``bvalid``
in the cycle after that. It takes no new write until the response is
accepted. It raises ``arready`` for one cycle in the cycle after it sees
``arvalid``, and ``rvalid`` in the cycle after that, and takes no new read
until the read data is accepted. Every handshake output comes from a flop.
After ``aresetn`` rises, the slave sees requests from the third ``aclk`` edge
on, and raises ``awready`` or ``arready`` right after that edge.

Abort
-----

Release 2.1 lets software end a registration before its search does. A write
to ``CTRL`` with byte strobe 0 set, ABORT = 1 and START = 0 sends an abort. A
write with both bits set is a start write and follows START's rules, and its
ABORT bit is ignored. So is ABORT in a write whose byte strobe 0 is low.

An abort that reaches the core while a registration runs, from its commit
until its final word is taken, makes the search's next decision the last. The
word of that decision has its final flag set and reason bit 6, and every
other field as the decision gives them:

.. list-table::
   :header-rows: 1

   * - Result word bit
     - Reason bit
     - Meaning
   * - 62
     - 6
     - ended by abort (release 2.1; always 0 in release 2.0)
   * - 63
     - 7
     - zero

An abort in the load phase therefore ends the run after the first iteration,
and one that arrives while a word waits for ``res_ready`` ends it after the
next iteration. Cycle counts and latencies are those of release 2.0, so the
last word comes exactly when it would have come without the abort.

The abort crosses to the core as a toggle, like the start. The write flips
the ``aclk`` toggle on the ``aclk`` edge that accepts it. The core passes the
toggle through a two-flop synchronizer and compares it with its last-seen
copy, and sets its abort flag on the third ``clk`` edge after the accepting
edge if a registration is running. The search reads the flag when it
decides, four ``clk`` edges before ``res_valid`` of that word rises. An abort
therefore ends the first word whose ``res_valid`` rises eight or more ``clk``
edges after the accepting ``aclk`` edge. For example, with the write accepted
on edge 100, a word whose ``res_valid`` rises on edge 108 is the last, while
a word rising on edge 107 was decided before the flag was set and the word
after it is the last.

An abort that reaches the core while it is idle, clearing or in reset is
dropped, and so is one that arrives after the final decision. The flag can
only be set while the core is busy, and both the core reset and every commit
clear it, so a dropped abort never ends a later registration. An abort
written right after a start, as fast as the slave takes writes (three
``aclk`` cycles after the start), is taken, because it reaches the core one
cycle after the commit.

Only the core reset, synchronized into ``aclk``, resets the ``aclk`` toggle.
``aresetn`` leaves it alone, so an AXI reset sends no false abort into a
running registration even when the toggle stands at 1. The core's end (the
synchronizer, the last-seen copy and the flag) is reset by the core reset
alone. An AXI reset asserted in the cycle that accepts an abort write may
take the abort or drop it, and either outcome leaves the engine working.

A driver sees an abort this way. It writes ABORT and then collects result
words as usual, and ``STATUS.BUSY`` stays high until the final word is taken.
The final word tells what happened: with bit 62 set the abort ended the run,
and with bit 62 clear the run ended on its own before the abort arrived, and
the abort left nothing behind. Nothing else needs clearing before the next
start.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two broadcast words that hit one bin, back to back or up to three
       cycles apart
     - every increment counts; the newest in-flight count is forwarded
   * - a histogram read and a write of one word on the same edge
     - never happens: accumulation forwards instead of using the read, and
       readout writes zero at least one cycle after its read
   * - readout of a bin against its clear
     - the read returns the count; the bin reads 0 at the next iteration
   * - AXI write and read of one register taken in the same cycle
     - the read returns the value before the write
   * - start written while busy, clearing, in core reset or with a start
       outstanding
     - ``SLVERR``, nothing changes
   * - configuration written while a registration runs
     - stored; used by the next start only
   * - a start outstanding when either reset asserts
     - the start is dropped; a commit that has happened stands unless the
       core reset asserts
   * - AXI reset during a registration
     - the registration runs to its end with its own configuration; the
       register file returns to its defaults
   * - core reset during a registration, in any phase
     - the registration is abandoned with no result; the stored tile and
       window are lost; the next start loads both again
   * - stream beats offered outside the load phase, or beyond a full tile or
       window
     - not taken (``ready`` low); they wait for the next load phase
   * - ``res_ready`` low
     - the result word waits and the next iteration does not begin
   * - core reset while a result word waits
     - ``res_valid`` falls; the word is lost
   * - abort written in the load phase, accumulation, readout or decision of
       an iteration (release 2.1)
     - the first word whose ``res_valid`` rises eight or more ``clk`` edges
       after the accepting edge is the last, with reason bit 6
   * - abort while a result word waits for ``res_ready``
     - that word is unchanged; the next iteration's word is the last, with
       reason bit 6
   * - abort written right after a start, as fast as the slave takes writes
     - taken, because it reaches the core one cycle after the commit; the
       first word is the last
   * - ``CTRL`` write with START and ABORT both 1
     - START's rules apply (a start with ``OKAY``, or ``SLVERR``); the abort
       is ignored
   * - ``CTRL`` write with ABORT = 1 and byte strobe 0 low
     - ignored with ``OKAY``
   * - abort while idle, in the clear pass or in core reset
     - dropped with ``OKAY``; the next registration runs whole
   * - abort after the final decision, for example while the final word
       waits
     - dropped; the final word has reason bit 6 clear and the next
       registration runs whole
   * - AXI reset in the cycle that accepts an abort write
     - the abort is taken or dropped; the engine keeps working
   * - AXI reset during a registration, with the abort toggle at 1
     - no abort; the registration runs to its end
   * - core reset after an abort, or with the abort flag set
     - the flag and both ends of the toggle clear; no abort reaches a later
       registration
