=============
gec interface
=============

gec takes octree occupancy bytes on a 32-bit AXI4-Stream input, codes them,
and sends one code packet per subtree on a 64-bit AXI4-Stream output. Software
loads the tables and the configuration and controls the encoder through a
32-bit AXI4-Lite slave. This document specifies everything that you can see at
the ports and registers. The code bytes themselves are defined by the
reference model, whose arithmetic is given in *gec specification*, section
Arithmetic.

Ports
=====

Every port is synchronous to the clock given and is sampled at its rising
edge. Valid, ready and enable signals are active high, and the two resets are
active low.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 727 ps
   * - ``axil_clk``
     - in
     - 1
     - 
     - AXI4-Lite clock, clk divided by two, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, synchronous, active low
   * - ``s_axis_node_tdata``
     - in
     - 32
     - clk
     - node bytes, byte k in bits 8k+7:8k, byte 0 first
   * - ``s_axis_node_tkeep``
     - in
     - 4
     - clk
     - bit k set when byte k is valid
   * - ``s_axis_node_tlast``
     - in
     - 1
     - clk
     - the beat holds the last byte of a subtree
   * - ``s_axis_node_tvalid``
     - in
     - 1
     - clk
     - beat valid
   * - ``s_axis_node_tready``
     - out
     - 1
     - clk
     - the block takes the beat
   * - ``m_axis_code_tdata``
     - out
     - 64
     - clk
     - code bytes, byte k in bits 8k+7:8k
   * - ``m_axis_code_tkeep``
     - out
     - 8
     - clk
     - valid bytes, contiguous from byte 0
   * - ``m_axis_code_tlast``
     - out
     - 1
     - clk
     - last beat of a code packet
   * - ``m_axis_code_tvalid``
     - out
     - 1
     - clk
     - beat valid
   * - ``m_axis_code_tready``
     - in
     - 1
     - clk
     - the receiver takes the beat
   * - ``s_axil_aresetn``
     - in
     - 1
     - axil_clk
     - AXI4-Lite reset, synchronous, active low
   * - ``s_axil_awaddr``
     - in
     - 16
     - axil_clk
     - write byte address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - axil_clk
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - axil_clk
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - axil_clk
     - byte enables, honoured at every writable location
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - axil_clk
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - axil_clk
     - write response, 00 OKAY or 10 SLVERR
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - axil_clk
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 16
     - axil_clk
     - read byte address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - axil_clk
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - axil_clk
     - read data, 0 with every SLVERR
   * - ``s_axil_rresp``
     - out
     - 2
     - axil_clk
     - read response, 00 OKAY or 10 SLVERR
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - axil_clk
     - read response handshake
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable (0 in functional mode), also the test enable of
       every clock gate
   * - ``scan_in``
     - in
     - 16
     - shift
     - scan chain inputs, ignored in functional mode
   * - ``scan_out``
     - out
     - 16
     - shift
     - scan chain outputs, without meaning in functional mode

There is no AWPROT or ARPROT. Every output is driven directly by a register.
Every input goes directly into a register, except the ready inputs
``m_axis_code_tready``, ``s_axil_bready`` and ``s_axil_rready``, which also
drive the load enables of their own output register slice.

Node stream
===========

A beat is transferred at a clk edge where ``s_axis_node_tvalid`` and
``s_axis_node_tready`` are both 1. TREADY may be 1 only while the encoder runs
(see Enable and stop), and the block may lower it at any time for
backpressure.

Bytes and subtrees
------------------

The block takes the bytes of a beat in lane order 0 to 3 and skips every lane
whose TKEEP bit is 0 (a null byte). TKEEP need not be contiguous, and TDATA in
a null lane is ignored. A subtree is open from the first beat accepted after a
TLAST beat (or after a reset) up to and including its TLAST beat.
A beat with TLAST marks its last valid byte as the subtree's last byte, and
the next byte after it is the root of a new subtree.

A beat with no valid byte is accepted like any other.

* Without TLAST it has no effect, except that it opens a subtree when none is
  open.
* With TLAST it marks the previous byte of the open subtree as the last byte.
  When the open subtree has no byte yet, the beat closes it and nothing else
  happens: no code packet and no error.

Because a later null TLAST beat can end a subtree, the block holds the last
valid byte of a beat without TLAST until the next beat arrives. To avoid
delaying the code, put TLAST on the beat that carries the last byte.

Levels and errors
-----------------

A subtree is coded level by level. Level 0 is the root, one byte. Level d+1
has as many bytes as there are set bits in the bytes of level d, counted in
full. The tree is complete when a level ends and the next level would have no
byte. Subtrees of more than 65,535 bytes are outside the specification.

The three error bits in STATUS are sticky. A byte in error is still coded, so
the code stays decodable by the reference model.

.. list-table::
   :header-rows: 1
   :widths: 34 30 14 22

   * - Case
     - Coding
     - Error bit
     - Packet
   * - TLAST on the last byte of a level
     - normal, and the next level is discarded
     - none
     - closes
   * - TLAST on any other byte of a level
     - normal up to that byte
     - EARLY_LAST
     - closes at that byte
   * - a byte after the tree is complete and before TLAST (excess byte)
     - zero context, no children
     - EXCESS
     - continues, and TLAST on an excess byte closes it and also sets EARLY_LAST, because TLAST is not on the last byte of a level
   * - a level that would hold more than 2048 entries, also when TLAST then
       discards that level
     - entries from index 2048 on are dropped
     - OVERFLOW
     - continues
   * - a byte at index 2048 or more of its level
     - zero context, with its children still written
     - OVERFLOW
     - continues

How the zero context and the children of such a byte are formed is given in
*gec specification*, section Node queue.

Code stream
===========

A beat is transferred at a clk edge where ``m_axis_code_tvalid`` and
``m_axis_code_tready`` are both 1. Once TVALID is 1, it stays 1 and TDATA,
TKEEP and TLAST stay stable until the transfer. The only exception is a core
reset, which drops the beat. TREADY may change in any cycle, and TVALID may be
0 between beats of a packet.

Every subtree with at least one byte gives exactly one code packet, and the
packets leave in subtree order. A packet of n bytes is sent as follows.

* Packet byte b goes to lane b mod 8 of beat floor(b / 8), that is bits
  8(b mod 8)+7 to 8(b mod 8) of TDATA.
* Every beat except the last has TKEEP 0xFF and TLAST 0.
* The last beat has TLAST 1 and TKEEP with its low (n mod 8) bits set, or all
  eight when n mod 8 is 0. TDATA in the lanes above is undefined.
* A new packet starts in a new beat.

The first byte of every packet is 0, and a packet holds at least five bytes. A
core reset loses every packet whose TLAST beat has not been transferred, and
the packet being sent ends without TLAST.

AXI4-Lite
=========

Addresses are 16-bit byte addresses, and bits 1 and 0 are ignored. The block
handles one write and one read at a time, and a read and a write proceed
independently of each other.

* AW and W may come in either order or together. AWREADY and WREADY fall after
  their handshake and stay 0 until the B handshake of that write.
* B is sent after the write has taken effect. For the last word of a table row
  this is after the SRAM write, and for STATUS after the bits have cleared.
* ARREADY stays 0 from the AR handshake until the R handshake.
* Every response is OKAY (00) or SLVERR (10). An SLVERR write has no effect,
  with the one exception given in Resets, and an SLVERR read returns 0.
* Every response is presented within two axil_clk cycles of the later of its
  AW and W handshakes, or of its AR handshake.
* A byte whose WSTRB bit is 0 is not written. A write with WSTRB 0 is OKAY
  and changes nothing, except that the last word of a table row still
  commits the row.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 16 44

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x0000
     - ID
     - read only
     - 0x47454301
     - constant
   * - 0x0004
     - CTRL
     - read, write
     - 0x00000000
     - bit 0 ENABLE, bit 1 FREEZE (release 1.3)
   * - 0x0008
     - STATUS
     - read, write 1 to clear bits 10:8
     - 0x00000002
     - state and sticky errors
   * - 0x000C
     - SHIFTS
     - read, write
     - 0x00000000
     - the four shifts
   * - 0x0010
     - NODE_BYTES
     - read only
     - 0
     - valid bytes of every accepted node beat
   * - 0x0014
     - CODE_BYTES
     - read only
     - 0
     - valid bytes of every transferred code beat
   * - 0x0018
     - CODE_PACKETS
     - read only
     - 0
     - code beats transferred with TLAST
   * - 0x001C
     - CODE_STALLS
     - read only
     - 0
     - clk cycles in which ``m_axis_code_tvalid`` is 1 and
       ``m_axis_code_tready`` is 0 (release 1.1)

CTRL and SHIFTS are cleared by the AXI reset, and CTRL.ENABLE and CTRL.FREEZE
are also held at 0 during a core reset. STATUS and the counters are cleared by the core reset
only. Bits not named below read 0, and writes to them are ignored. A write to
ID or to a counter is OKAY and changes nothing.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 18 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - RUNNING
     - 1 while the core is RUNNING or STOPPING, 0 in STOPPED
   * - 1
     - IDLE
     - 1 when no subtree is open at the input and every unit is empty,
       including the output register slice
   * - 8
     - OVERFLOW
     - sticky, a level entry was dropped or a byte had no entry
   * - 9
     - EARLY_LAST
     - sticky, TLAST came before the end of a level
   * - 10
     - EXCESS
     - sticky, a byte came after the tree was complete

Writing 1 to bit 8, 9 or 10 (with WSTRB bit 1 set) clears that bit. If the
same error occurs in the clk cycle in which the clear is applied, the bit
stays set.

.. list-table:: SHIFTS
   :header-rows: 1
   :widths: 15 22 63

   * - Bits
     - Field
     - Use
   * - 4:0
     - CTX_SHIFT
     - requantization of the context sums, 0 to 31
   * - 12:8
     - HIDDEN_SHIFT
     - requantization of the hidden layer, 0 to 31
   * - 20:16
     - LOGIT_SHIFT
     - requantization of the logits, 0 to 31
   * - 27:24
     - BIAS_SHIFT
     - left shift of each INT16 bias before the addition, 0 to 15

The counters are 32 bits wide and wrap. A read returns the value that the
counter holds after one clk edge from the address handshake to the edge before
the response.

CODE_STALLS appears in release 1.1. In release 1.0 the address 0x001C is
unmapped, so a read or a write there completes with SLVERR. The count is taken
from a stall bit that is registered at the output slice and registered again
beside the counter, as the transfer counts are. A stall sampled at one clk edge
is in CODE_STALLS after the second edge that follows, so a read can leave out
the stalls of the last two cycles before the edge that it reads.

Freezing the counters
---------------------

From release 1.3, CTRL bit 1 is FREEZE. While FREEZE is 1, NODE_BYTES,
CODE_BYTES, CODE_PACKETS and CODE_STALLS hold their values, and the events of
those cycles are lost, not delayed. When FREEZE returns to 0 the counters go
on from the values held. To read the four counters as one consistent set,
write CTRL with FREEZE set and ENABLE unchanged, wait for the B response, read
the counters, and write CTRL again with FREEZE clear.

FREEZE is written with WSTRB bit 0, together with ENABLE, and follows the
rules of ENABLE. An AXI reset clears it, it is held at 0 during a core reset,
a CTRL write during a core reset completes with SLVERR and changes nothing,
and a CTRL read during a core reset returns 0. FREEZE does not change ENABLE,
the coding, either stream or any other register. Software that writes bit 1
as 0 sees the behaviour of release 1.2.

A CTRL write takes effect at the first axil_clk edge after the later of its AW
and W handshakes. Counted in clk cycles, FREEZE changes at edge F = H + 2,
where H is the clk edge of that handshake. Each counter event belongs to one
clk edge s, and it is counted when FREEZE is 0 in the clk cycle that follows
s. An event at edge F - 1 or earlier is therefore counted with the old value
of FREEZE, and an event at F or later with the new value. An AXI reset
reaches the register through the two-stage reset pipeline, so it clears
FREEZE at its edge e3 (see Resets), which then serves as F.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Counter
     - Event at clk edge s
   * - NODE_BYTES
     - the node input takes one valid byte from its current beat (at most one
       byte at each edge)
   * - CODE_BYTES
     - a code beat is transferred, and its valid bytes are counted
   * - CODE_PACKETS
     - a code beat with TLAST is transferred
   * - CODE_STALLS
     - ``m_axis_code_tvalid`` is 1 and ``m_axis_code_tready`` is 0

When the node input holds no byte (the encoder RUNNING with STATUS.IDLE at 1),
it takes the first valid byte of a beat transferred at edge t at edge t + 3,
and the second at edge t + 4. Later bytes wait for the coder. A counted event
at edge s is in the counter after edge s + 2, so the counters are stable from
edge F + 1, before the B response of the write can complete.

Software tells release 1.3 from earlier releases by writing CTRL with FREEZE
set and reading it back: bit 1 reads 1 in release 1.3 and 0 in releases 1.0
to 1.2, where the bit is not implemented. ID is the same in every release.

Accesses that need the core
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Access
     - Core out of reset
     - Core in reset
   * - read ID or SHIFTS, write SHIFTS
     - OKAY
     - OKAY
   * - read CTRL
     - OKAY
     - OKAY, reads 0
   * - write CTRL
     - OKAY
     - SLVERR
   * - read STATUS or a counter
     - OKAY
     - SLVERR
   * - write STATUS
     - OKAY
     - SLVERR
   * - write ID or a counter
     - OKAY, no effect
     - OKAY, no effect
   * - write a table word
     - see Table windows
     - SLVERR
   * - read a table window
     - SLVERR
     - SLVERR
   * - any unmapped address
     - SLVERR
     - SLVERR

The unmapped addresses are 0x0020 to 0x1FFF, 0x8800 to 0x8FFF and 0x9400 to
0xBFFF (0x001C to 0x1FFF in release 1.0).

Table windows
=============

The tables are write only.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 26 26

   * - Window
     - Addresses
     - Rows
     - Word w of row r at
     - Commit on
   * - PARENT
     - 0x2000 to 0x3FFF
     - 256
     - 0x2000 + 32r + 4w, w 0 to 7
     - w = 7
   * - GRANDPARENT
     - 0x4000 to 0x5FFF
     - 256
     - 0x4000 + 32r + 4w, w 0 to 7
     - w = 7
   * - SIBLING
     - 0x6000 to 0x7FFF
     - 256
     - 0x6000 + 32r + 4w, w 0 to 7
     - w = 7
   * - OCTDEPTH
     - 0x8000 to 0x87FF
     - 64, r = 8 x depth + octant
     - 0x8000 + 32r + 4w, w 0 to 7
     - w = 7
   * - BIAS
     - 0x9000 to 0x93FF
     - 256 one-word rows
     - 0x9000 + 4w, w 0 to 255
     - every word
   * - WEIGHT
     - 0xC000 to 0xFFFF
     - 256
     - 0xC000 + 64r + 4w, w 0 to 15
     - w mod 4 = 3

Row layouts:

* Embedding rows hold element j (INT8, j = 0 to 31) in bits 8j+7:8j of the
  256-bit row, that is byte j mod 4 of word floor(j / 4).
* Weight row r is four 128-bit rows, one in each weight SRAM. Words 4s to
  4s+3 form the row of SRAM s, word 4s+k in bits 32k+31:32k. Byte b of that
  row is the weight of lane 16s+b.
* Weight rows 0 to 31 hold the hidden layer. Lane n (0 to 31) of row j holds
  the weight from context element j to hidden output n. Lanes 32 to 63 of
  these rows are unused.
* Weight row 32 + 32p + j (p = 0 to 3, j = 0 to 31) holds, in lane n (0 to
  63), the weight from hidden element j to logit 64p+n. Rows 160 to 255 are
  unused.
* Bias word 32p + i (p = 0 to 3, i = 0 to 31) holds the INT16 bias of logit
  64p+i in bits 15:0 and that of logit 64p+32+i in bits 31:16. Words 128 to
  255 are unused.

Unused rows and words can be written and have no effect on the code.

Each table word is written into a 256-bit staging register at word position w
(w mod 4 for weights, 0 for the bias), honouring WSTRB. The write of a row's commit word
then writes the whole staging register (its low bits for the narrower SRAMs)
into that row of that SRAM, and the B response follows the SRAM write. A
commit does not clear the staging register, so bytes not written since the
previous commit are committed with their old content. After an AXI reset the
staging content is undefined, so you must write every word of a row again.

Table writes, every word and not only the commit word, are accepted only
while CTRL.ENABLE is 0, STATUS.RUNNING is 0, STATUS.IDLE is 1 and the core is
out of reset. Otherwise they complete with SLVERR and change nothing, the
staging register included.

Enable and stop
===============

The core is in one of three states.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - State
     - Node stream
     - Leaves the state when
   * - STOPPED
     - no beat accepted
     - ENABLE is 1 and the core is idle: it copies SHIFTS into its
       configuration copy and goes RUNNING
   * - RUNNING
     - beats accepted
     - ENABLE is 0 (written by software, or cleared by an AXI reset): it goes
       STOPPING
   * - STOPPING
     - beats of the open subtree accepted up to its TLAST beat, then none
     - the core is idle: it goes STOPPED

A core reset puts the core in STOPPED from any state. The normal sequence is
as follows.

1. With ENABLE at 0, write the tables and SHIFTS.
2. Write 1 to CTRL.ENABLE. The core starts with the SHIFTS value it copies.
3. Send subtrees and take their code packets.
4. To stop, write 0 to CTRL.ENABLE and poll STATUS until RUNNING is 0.

A write to SHIFTS is always accepted, and the register changes at once, but
the copy in use changes only at the next start. A subtree is therefore always
coded with one configuration. If ENABLE is written 1 during STOPPING, the
start waits until the core is STOPPED and idle, and no new subtree is accepted
meanwhile. After a CTRL write that clears ENABLE, a beat accepted up to clk
edge F + 2 (F as in Freezing the counters) can still open a subtree, which is
coded before the core stops. No subtree opens later. If the node source never
sends the TLAST of the open subtree, the core stays in STOPPING until a core
reset.

With the core STOPPED and idle, the configuration copy is taken at clk edge
F + 1 of the CTRL write that sets ENABLE, so a SHIFTS write made after that
write waits for the next start.

Resets
======

``rst_n`` must be held low for at least 16 clk cycles and ``s_axil_aresetn``
for at least 8 axil_clk cycles, with both clocks running. Shorter pulses are
outside the specification. What each reset does to the core is described in
*gec specification*, section Resets. The edges below are clk edges for the
core reset and axil_clk edges for the AXI reset. e1 is the first edge at which
the reset is sampled low, and f1 the first edge at which it is sampled high
again.

Core reset:

* Node and code transfers may still complete at e1, e2 and e3, and they belong
  to the abandoned subtree or packet. From e4, ``s_axis_node_tready`` and
  ``m_axis_code_tvalid`` are 0. TREADY stays 0 after the reset until software
  enables the encoder again. The next beat accepted is a subtree root.
* An access that needs the core (see Registers) completes according to the
  time at which its response is presented (BVALID or RVALID rises).

  - Within two axil_clk cycles after e1 or after f1, the order is free. The
    access completes either with SLVERR, or with OKAY and its normal
    effect.
  - Later than two axil_clk cycles after e1 and before f1, it completes with
    SLVERR. This includes an access that was already in progress when the
    reset began.
  - Later than two axil_clk cycles after f1, it completes normally.

  An SLVERR access has no effect, except that a table row whose commit was in
  progress when the reset began holds either its old or its new content, and
  the staging register holds that commit's word.

  A CTRL read follows the same times, with OKAY and 0 in place of SLVERR.

* Other accesses proceed normally throughout.

AXI reset:

* Handshakes may still complete at e1, e2 and e3. From e4 until the reset
  ends, AWREADY, WREADY, ARREADY, BVALID and RVALID are 0.
* An access in progress is abandoned without a response. A CTRL, SHIFTS or
  STATUS write may or may not have taken effect, and a row being committed
  holds either its old or its new content. CTRL and SHIFTS are 0 afterwards.
* No handshake completes before f4. An access offered from f1 on is accepted
  by f5 and completes normally.
* The node and code streams go on, and the core stops after the subtree in
  flight.

When both resets are asserted together, both sets of rules apply, and only
the SRAM contents remain.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - table write while RUNNING, STOPPING, ENABLE is 1, or not idle
     - SLVERR, and nothing changes, the staging register included
   * - SHIFTS write while running
     - OKAY. SHIFTS reads the new value at once, and the copy in use is
       unchanged until the next start.
   * - SHIFTS write in progress when a held ENABLE starts the core
     - order free: the copy takes the old or the new value. A SHIFTS write
       whose B response came before ENABLE was written 1 is always in the
       copy
   * - ENABLE written 1 during STOPPING
     - held until the core is STOPPED and idle, and no new subtree is
       accepted meanwhile
   * - ENABLE written 0 and then 1 at once
     - the core sees the 0 and stops in full before it starts again
   * - table write after the last code beat of a stop has been transferred
     - order free until STATUS reads RUNNING 0, and OKAY after that while
       ENABLE stays 0
   * - CTRL write during a core reset
     - SLVERR, and ENABLE and FREEZE stay 0
   * - access that needs the core, near the start or the end of a core reset
     - see Resets
   * - access in the first cycle after an AXI reset
     - accepted by f5 and completes normally
   * - node beat in the first cycle after a core reset
     - waits with TREADY 0 until software enables the encoder, and is then
       taken as a subtree root
   * - read and write of the same register together
     - order free: the read returns the old or the new value
   * - STATUS clear and the same error in one cycle
     - the bit stays set
   * - counter read while it counts
     - order free: the value of one clk edge during the read
   * - STATUS read while RUNNING or IDLE changes
     - order free: the value of one clk edge during the read
   * - two table writes, or two reads
     - never together, because the second waits for the first response
   * - AXI reset while a subtree is in flight
     - the subtree is accepted to its TLAST and coded with the copy in use,
       then the core stops
   * - core reset while a subtree is in flight, or while code beats wait
     - the subtree is abandoned, every packet whose TLAST beat has not been
       transferred is lost, and the one being sent ends without TLAST
