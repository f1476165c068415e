=================
gec specification
=================

The design
==========

gec codes the occupancy bytes of lidar octree subtrees into a range-coded
byte stream. A small neural network predicts each byte from its place in the
tree, and a range coder codes the byte with the predicted frequencies. The
block is one flat ASAP7 hard macro with a 1.375 GHz core clock (727 ps),
about 60,000 placed standard cells and eleven SRAM macros. The lidar compression SoC
carries two instances, and each serves two 128-beam sensors.

The reference model (Python, ``model/``) defines every result bit for bit, and
the RTL must match it. What is seen at the ports and registers is specified in
*gec interface*, and what the chip must provide in *gec integration notes*.

No figure in this document has been measured yet. Sizes and timings are
planned or estimated from the macro abstracts, the cell libraries and the
specification's limits, and the run records in ``runs/`` will replace them.

Data flow
=========

Occupancy bytes arrive on the west edge, four to a beat, in breadth-first
order, one subtree at a time. The last byte of a subtree carries TLAST. Each
byte is coded as one symbol in the range 0 to 255.

1. The node queue manager gives each byte its node entry (parent and
   grandparent occupancy, octant, depth and a first-child flag) and writes one
   entry for the next level for every set bit of the byte.
2. The context unit reads four embedding rows, adds them element by element
   and requantizes the 32 sums to INT8. The context goes into a two-entry
   context FIFO, and the symbol with its TLAST goes into a four-entry symbol
   queue.
3. The MAC array runs the hidden layer (32 inputs, 32 outputs, ReLU) and the
   output layer (32 inputs, 256 logits).
4. The probability unit adds each logit's bias, requantizes the logit to INT8,
   looks up its frequency and accumulates the cumulative count, the frequency
   and the total for the coded symbol.
5. The range coder codes the symbol and hands its bytes to the output packer.
   At the last symbol of a subtree it flushes, and the packer closes the
   subtree's code packet with TLAST on the east edge.

Every occupancy is known before it is coded, so steps 1 and 2 run ahead of the
MAC array and are never on the throughput path. The context unit takes a node
only when both the context FIFO and the symbol queue have space. The hidden
layer pops the context FIFO as soon as it has read the entry. The
probability unit pops the symbol queue when the symbol's first logit arrives
and holds the symbol itself until its last logit, because an output-only slot
can follow a full slot with no gap between the two symbols' logits.

Arithmetic
==========

Every layer uses INT8 operands and INT32 accumulators. The rules below are
exact, and the reference model implements them in the same order.

Requantization of a signed value ``v`` by a shift ``s`` (0 to 31)::

    m = |v|                        if s = 0
    m = (|v| + 2^(s-1)) >> s       if s > 0
    requant(v, s) = sign(v) * m, saturated to [-128, 127]

This is an arithmetic right shift with rounding half away from zero.

The network, with ``Ep``, ``Eg``, ``Es`` and ``Eo`` the parent, grandparent,
sibling and octant-depth embeddings, ``Wh`` and ``Wo`` the hidden and output
weights and ``b`` the INT16 logit biases::

    c[j] = requant(Ep[parent][j] + Eg[grandparent][j]
                   + Es[sibling][j] + Eo[octdepth][j], CTX_SHIFT)      j = 0..31
    h[n] = requant(max(0, sum_j c[j] * Wh[j][n]), HIDDEN_SHIFT)       n = 0..31
    z[m] = sum_j h[j] * Wo[j][m] + (sext(b[m]) << BIAS_SHIFT)         m = 0..255
    x[m] = requant(z[m], LOGIT_SHIFT)

CTX_SHIFT, HIDDEN_SHIFT and LOGIT_SHIFT range from 0 to 31 and BIAS_SHIFT
from 0 to 15. The left shift of the bias lets a trained bias of up to
2^30 in accumulator units be loaded from a 16-bit field.

The frequency of a logit is taken from a 256-entry table of 13-bit constants::

    f[m] = FREQ[x[m] + 128]        FREQ[k] = 1 + floor(2^(k/20)),  k = 0..255

FREQ runs from 2 (k = 0) to 6,889 (k = 255, since 2^12.75 = 6,888.6). The
table is generated with an exact integer comparison, not in floating point.
For the coded symbol ``S``::

    cum   = sum of f[m] for m < S
    freq  = f[S]
    total = sum of f[m] for all m

Widths follow from these bounds.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Quantity
     - Range
     - Held in
   * - Context sum
     - -512 to 508
     - 10 bits
   * - Hidden sum (``c`` and ``Wh`` INT8)
     - at most 32 x 128 x 128 = 2^19 in magnitude
     - 21 bits
   * - Logit sum with bias
     - at most 520,192 + 2^30 in magnitude
     - INT32, never overflows
   * - total
     - 512 to 256 x 6,889 = 1,763,584
     - 21 bits
   * - r = floor(range / total)
     - 9 to 2^23 - 1
     - 23 bits

Range coder
-----------

The coder is the LZMA range encoder. Its state is a 33-bit ``low``, a 32-bit
``range``, an 8-bit ``cache`` and an 18-bit ``pending`` count. At the start of
every subtree ``low = 0``, ``range = 0xFFFFFFFF``, ``cache = 0`` and
``pending = 1``. Each symbol is coded as follows::

    r = floor(range / total)
    low = low + r * cum
    range = r * freq
    while range < 2^24:
        range = (range << 8) mod 2^32
        shift_low()

    shift_low():
        if (low mod 2^32) < 0xFF000000 or low >= 2^32:
            carry = low >> 32
            emit (cache + carry) mod 256
            repeat pending - 1 times: emit (0xFF + carry) mod 256
            pending = 0
            cache = (low >> 24) mod 256
        pending = pending + 1
        low = (low mod 2^24) << 8

After the last symbol of a subtree the coder calls ``shift_low`` five times to
flush, and the packet closes. The first byte of every packet is 0. Because
``r`` is at least 9 and ``freq`` at least 2, ``range`` is at least 18 after the
multiply, so at most three shifts follow a symbol. A subtree of the largest
size, 65,535 bytes, can therefore take ``pending`` to 1 + 3 x 65,535 + 4 =
196,610 before the last flush shift releases it, which needs 18 bits.

A shift that emits releases a run: the cache byte plus carry, then
``pending - 1`` fill bytes, 0xFF or 0x00 after a carry. The run is as long as
``pending``, so one release can hold any number of bytes up to 196,610.

Node queue
==========

A subtree is a sequence of levels in breadth-first order. Level 0 is the root,
a single node. A node entry holds 23 bits::

    {parent[7:0], grandparent[7:0], octant[2:0], depth[2:0], first_child}

The root entry is all zero with ``first_child = 1``. For the byte ``B`` of a
node with entry ``E`` at level ``d`` (counted from 0 without limit), every set
bit ``i`` of ``B``, in order from 0 to 7, appends a child entry to level d+1::

    parent = B, grandparent = E.parent, octant = i,
    depth = min(d + 1, 7), first_child = (i is the lowest set bit of B)

Depth saturates at 7, so every level below the eighth uses the depth-7 rows of
the octant-depth table.

The context of a byte with entry ``E`` is formed from four indices: the parent
index ``E.parent``, the grandparent index ``E.grandparent``, the sibling index
(0 when ``E.first_child`` is set, otherwise the previous byte of the same
level) and the octant-depth row ``8 * E.depth + E.octant``.

The entries live in two 2048 x 39 lists used ping-pong: level d is read from
one while level d+1 is written to the other. Bits 38 to 23 of each word are
written as zero. A level is counted in full even when it holds more than 2048
entries, so that level boundaries stay right.

Entries beyond index 2047 of a level are dropped and set OVERFLOW. A byte at
index 2048 or more of its level has no entry. It is coded with the zero
context (all four indices 0), and its children are written as above with
``E`` taken as zero except for the depth, which comes from ``d`` (so
``parent = B`` and ``grandparent = 0``). Excess bytes after a complete tree
also use the zero context and write no children. The rules for TLAST, excess
bytes and the error bits are given in *gec interface*, section Node stream.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 18 12 30 20

   * - Instance
     - Macro
     - Words x bits
     - Contents
     - Accesses per symbol
   * - node list 0 and 1
     - fakeram7_2048x39
     - 2048 x 39
     - one level's node entries each, ping-pong
     - 1 read, up to 8 writes
   * - parent, grandparent and sibling embedding
     - fakeram7_256x256
     - 256 x 256
     - 32 INT8 per occupancy value
     - 1 read each
   * - octant-depth embedding
     - fakeram7_64x256
     - 64 x 256
     - 32 INT8 per row 8 x depth + octant
     - 1 read
   * - weight 0 and 1
     - fakeram_256x128
     - 256 x 128
     - 16 INT8 weights per row
     - 160 reads
   * - weight 2 and 3
     - fakeram_256x128
     - 256 x 128
     - 16 INT8 weights per row in rows 32 to 159, code queue entries in the
       other rows
     - 128 reads, and code queue accesses in free cycles
   * - bias
     - fakeram7_256x32
     - 256 x 32
     - two INT16 logit biases per word
     - 128 reads

The bias memory gives one word a cycle. The drain chains deliver two logits a
cycle for 128 cycles, so one INT32 bias a word would need 256 reads a symbol
where only one read a cycle is possible. Each word therefore holds two INT16
biases, those of logits 64p+i and 64p+32+i, and words 0 to 127 are used.

The macros have no write mask. Tables are written over AXI4-Lite through a
staging register that collects a row and commits it with the row's last word.
Table writes are accepted only while the encoder is stopped and idle, so they
never meet a read or the code queue, which uses the rows of weight SRAMs 2
and 3 that hold no weight (see *Code queue*). The row layouts and the commit rule are given in
*gec interface*, section Table windows. Each macro sits behind a wrapper with
a registered read, and its read data is captured in a register before any
logic, except the code queue's read data, which passes two selects into the
head register of the queue.

MAC array and schedule
======================

Lanes
-----

The array has L = 64 lanes in four groups of 16. Group g takes its weights from
weight SRAM g, one INT8 weight a lane each cycle, so the four SRAMs read one
512-bit row a cycle at a common address. Row j (0 to 31) holds the hidden
layer, with the weight from context element j to hidden output n in lane n
(groups 0 and 1). Row 32 + 32p + j holds pass p (0 to 3) of the output layer,
with the weight from hidden element j to logit 64p + n in lane n. Rows 160 to
255 hold no weight.

Each lane holds a weight register (8 bits), its own copy of the broadcast
activation (8), a product register (16), an accumulator (32) and a result
register (32). The accumulator loads the product on the first row of a pass
and adds it on the remaining rows, in one cycle. The activation is broadcast
through three register stages: one source register, one copy per lane group
and one per lane. A row whose address is presented in cycle t passes the SRAM read, the weight
and activation registers and the product register, and is added into the
accumulators in cycle t+3, so the drain lags the reads by four cycles as
planned.

At the end of each pass the accumulators are copied into the result
registers, which form two drain chains of 32 lanes: chain 0 through groups 0
and 1 (logits 64p to 64p+31, or the 32 hidden outputs) and chain 1 through
groups 2 and 3 (logits 64p+32 to 64p+63). Each chain shifts one place a cycle,
so 64 results leave the array in 32 cycles, exactly one pass. Hidden outputs
leave through chain 0, are requantized with ReLU and are written into the
second of two hidden-activation buffers.

The full slot
-------------

A full slot takes 160 cycles. Slot k runs the hidden layer of symbol k+1, then
the four output passes of symbol k. Running the hidden layer one symbol ahead
removes the bubble between the two layers, so in a sustained run the weight
SRAMs read a row in every cycle. The drain columns below lag the compute
columns by the lane pipeline, four cycles as planned.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 14 20 20

   * - Cycles
     - Rows read
     - SRAMs
     - Groups computing
     - Chain 0 drains
     - Chain 1 drains
   * - 0 to 31
     - 0 to 31, hidden layer of k+1
     - 0, 1
     - 0, 1
     - logits 192 to 223 of k-1
     - logits 224 to 255 of k-1
   * - 32 to 63
     - 32 to 63, pass 0 of k
     - 0 to 3
     - 0 to 3
     - hidden outputs of k+1
     - nothing
   * - 64 to 95
     - 64 to 95, pass 1 of k
     - 0 to 3
     - 0 to 3
     - logits 0 to 31 of k
     - logits 32 to 63 of k
   * - 96 to 127
     - 96 to 127, pass 2 of k
     - 0 to 3
     - 0 to 3
     - logits 64 to 95 of k
     - logits 96 to 127 of k
   * - 128 to 159
     - 128 to 159, pass 3 of k
     - 0 to 3
     - 0 to 3
     - logits 128 to 159 of k
     - logits 160 to 191 of k

Chain 0 is busy in every cycle of a sustained run, and chain 1 drains pass 3
of the previous symbol while groups 2 and 3 compute nothing. The logits leave
in pairs (64p+i on chain 0, 64p+32+i on chain 1), matching the bias word
layout. The hidden outputs of k+1 are in their buffer long before pass 0 of
slot k+1 begins.

Slot types
----------

At each slot boundary the scheduler picks one of the following, in this order.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Slot
     - Cycles
     - Taken when
   * - full
     - 160
     - a symbol with its hidden result is in hand, a context waits in the
       context FIFO and the coder side can take one more symbol
   * - output-only
     - 128
     - a symbol with its hidden result is in hand, no context waits and the
       coder side can take one more symbol
   * - hidden-only
     - 32 plus the drain
     - no symbol is in hand and a context waits (the slot ends when the
       hidden result is in its buffer)
   * - wait
     - 
     - a symbol is in hand but the coder side cannot take another, or there is
       nothing to do

The output-only slot codes the last symbol of a subtree without waiting for
the next subtree, and the hidden-only slot starts the array from idle or after
a gap in the input. A sustained run takes neither. The coder side signals
that it can take one more symbol with a credit from the probability unit. The
array never waits on the symbol queue, and there is no stall inside a slot, so
no stall signal fans out to the lanes.

Throughput
----------

A sustained run uses only full slots with no idle cycle between them, so it
takes exactly 160 cycles a symbol. The figure is measured by the workload run
of the testbench. Subtrees are sent back to back (TVALID high, full beats where
possible) with ``m_axis_code_tready`` high. With T(b) the clk cycle at which
node beat b is accepted and F(b) the index of its first byte in the workload::

    cycles per symbol = (T(b1) - T(b0)) / (F(b1) - F(b0))

where b0 is the first beat with F >= 128 and b1 the first beat with
F >= N - 128, for N bytes in the workload. The figure must be at most 160.

The array size is a parameter. L = 32 and L = 16 use 2 and 4 physical rows per
logical row and take C = 288 and 576 cycles a symbol. At L = 32 and 16 the
figure is within 2C / (F(b1) - F(b0)) of C, because the beat phase can move
each end by one symbol time. Only L = 64 meets the throughput target, and it
is the size built.

Latency
-------

From idle, a subtree of n bytes sent at once must close with TLAST on
``m_axis_code`` within Cn + 600 + ceil(R / 8) clk cycles of the acceptance of
its first beat, with ``m_axis_code_tready`` high. C is 160, 288 or 576 cycles
a symbol at L = 64, 32 or 16, and R is the length in bytes of the longest run
that the coder releases in the subtree (the cache byte and the pending bytes
of one shift), since the packer writes at most eight bytes a cycle. For
ordinary data R is a few bytes. The planned path at L = 64 is:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles (estimate)
   * - input slice, node queue and context unit
     - 15
   * - hidden-only slot of the first symbol, with its drain
     - 70
   * - full slots for symbols 0 to n-2
     - 160 (n - 1)
   * - output-only slot of the last symbol
     - 128
   * - drain of pass 3, probability unit
     - 45
   * - coder and flush
     - 80
   * - packer and output slice
     - 5

The sum is about 160n + 180, which leaves about 420 cycles of margin.

Clock gating
------------

Seven clock gates stop the core clock where a unit has nothing to do: one on
each lane group, one on each drain chain, and one shared by the probability
unit and the range coder. Each is an ASAP7 ICG cell behind the clock-gate
wrapper. Every enable is formed from register outputs, and the cell latches it
while clk is low, so a gated clock gives an edge exactly when its enable was
high during the cycle before that edge.

The table counts clk edges. For the array, edge 0 is the edge at which a
weight SRAM reads the row. For the coder, it is the edge at which the
probability unit takes the first logit of a symbol.

.. list-table::
   :header-rows: 1
   :widths: 14 24 26 22 14

   * - Gated clock
     - Drives
     - Runs
     - Stopped
     - Edges against the schedule
   * - lane group g (0 to 3)
     - the group's activation and row-flag copies, and the weight,
       activation, product and accumulator registers of its 16 lanes
     - while a row that uses the group travels from its SRAM read into the
       accumulators. Groups 0 and 1 take every row, and groups 2 and 3 take
       the output rows only.
     - between rows. Groups 2 and 3 stop for 29 edges of every full slot,
       while the hidden rows are read, and all four stop when the array is
       idle.
     - 0 to 3 after each array read of weight SRAM g (rows 0 to 159).
       Code queue accesses do not open the gate.
   * - drain chain k (0, 1)
     - the load flags and the result registers of lanes 32k to 32k+31
     - from the load of a pass's sums until its 32 results have shifted out.
       Chain 0 takes hidden and output passes, and chain 1 takes output
       passes only.
     - between drains. Chain 1 stops for 29 edges of every full slot, while
       the hidden outputs drain through chain 0.
     - 2 to 36 after the read of the pass's row 31
   * - probability unit and range coder
     - the probability unit with its bias SRAM, result queue and credit
       count, and the range coder
     - from 8 edges before a symbol's first logit arrives until the coder
       has handed the symbol's last run to the packer. It also runs for the
       edge that starts a symbol or writes the bias table, and while a
       symbol is being popped or a run is offered to the packer.
     - while no logit is due and both units are empty. The packer writes a
       handed-over run on the free clock, so the gate can stop while the
       last runs of a packet are still being written.
     - from -8, to at least 9 after the symbol's last logit

In a sustained run, groups 0 and 1, chain 0 and the coder clock never stop.
In the packer, the byte lanes of the beat being assembled load on each edge
at which part of a run is written into them, one to eight bytes, the head
register of the code queue on each edge at which it takes a bulk entry from
the beat assembly or an entry from the SRAMs (one edge after a queue read),
and the spare beat register on each edge at which a beat moves into it.

Every gate is open while its domain is in reset. Each enable includes the
inverted core reset, so each gated clock gives every edge from e3 to f2 of a
core reset (e1 and f1 as in *gec interface*, section Resets), and the
registers behind the gates are cleared together with the rest of the core. In
shift mode ``scan_en`` opens every gate through its test enable.

The clock-gate bench (``tests/gec_gate_tb.sv``) follows each gated clock edge
by edge against this table, through idle gaps, subtrees of one, three and
nine bytes (hidden-only, output-only and full slots), bias writes, a held code
stream and a core reset.

Probability unit and range coder
================================

The probability unit reads one bias word a cycle, adds the two shifted biases
to the logit pair, requantizes both logits and looks up both frequencies in
two copies of the frequency table. It accumulates ``cum``, ``freq`` and
``total`` over 128 cycles and passes them with the symbol's TLAST to a
two-entry result queue in front of the coder. The probability unit gives the
array its credit while the result queue will have space for the symbol.

The coder works on one symbol at a time from the result queue. Its cycle
budget is the 160 cycles of a full slot.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles (planned)
   * - divide, one quotient bit a cycle (r has at most 23 bits)
     - 23
   * - r x cum, shift-add (cum has at most 21 bits)
     - 21
   * - r x freq, shift-add (freq has at most 13 bits)
     - 13
   * - renormalization, at most three shifts
     - 3
   * - control and hand-over
     - about 10
   * - total per symbol
     - about 70

The flush adds five ``shift_low`` steps at the end of a subtree. A shift that
emits hands its whole run to the packer in one cycle, as a head byte (cache
plus carry), a fill byte (0xFF, or 0x00 after a carry), a byte count of up to
18 bits and a last flag. The packer holds the run that it is writing and up to
eight short runs (seven bytes or fewer) in a hand-over FIFO, and it takes a
long run only when the FIFO is empty and no run is being written.

The packer writes a run into the current 64-bit beat, up to eight bytes a
cycle. Once the beat that holds the head byte is full, a run that still has
more than eight bytes hands its whole fill beats on as one bulk entry (the fill
byte and the number of beats) in one cycle, and its last one to eight bytes go
into the next beat. A run of any length therefore leaves the packer within
three cycles of its start, and the coder waits on a shift only for a cycle or
two, or while the packer waits for the code queue.

Code queue
----------

The packer hands full beats to the output register slice at the east edge. A
long run's bulk entry, and every entry that follows one until the queue has
emptied, goes through the code queue instead. An entry is 74 bits wide. It is
either a beat (64 data bits, TKEEP and TLAST) or a bulk entry (the fill bit and
the number of beats less one). The queue sends a beat once and a bulk entry as
that many beats of the fill byte, one a cycle, with TKEEP all ones and TLAST
low. A bulk entry holds at most 24,576 beats and is never the last beat of a
packet.

The queue is a head register in front of the slice and 256 entries in the rows
of weight SRAMs 2 and 3 that hold no weight: rows 0 to 31 (lanes 32 to 63 of
the hidden rows) and rows 160 to 255. Entry i (0 to 255) is in SRAM 2 for even
i and in SRAM 3 for odd i, in row k = floor(i / 2) for k below 32 and in row
k + 128 above.

While the head register and the SRAMs are empty, a full beat goes from the
packer into the slice when the slice's spare register is empty, exactly as
without the queue, and a bulk entry goes into the head register. Otherwise the
packer's entry is written into the SRAMs, and the head register is loaded from
them in order once it is empty. The slice takes beats from the head register
while it holds one. No write is asked while the spare register is full (a
write asked before it filled still takes place), so with the queue empty a
held code stream stops the packer, the coder and then the node input after
the same number of beats as without the queue. Only the slice's registers see
``m_axis_code_tready``.

The queue keeps one request in a register: a write of the entry that the
packer offers, asked only while fewer than 256 entries are stored, or else a
read when the head register is empty and no read is under way. The array
grants the request for the next cycle when the scheduler's next row reads
neither SRAM 2 nor SRAM 3 and no queue access was made in the cycle before.
SRAMs 2 and 3 then take their address from the request, their CE and WE from
the registered grant, and bits 73 to 0 of their write data from the offered
entry, each through one more select level than the table path. Read data
passes two selects (SRAM 2 or SRAM 3, and the SRAMs or the packer's bulk
entry) into the head register, which captures it. The entry counts as queued until it is in the head register, so
no entry overtakes it and the core is not idle meanwhile. The queue is empty
whenever the core is idle, so table writes, which are accepted only then,
never meet it, and the rows that it uses hold no weight, so it never changes
the code.

Sizing. A subtree of n bytes gives at most 3n + 5 code bytes, in at most
ceil((3n + 5) / 8) beats, which is at most n for every n of 1 or more, and a
bulk entry stands for at least one beat. The packer therefore adds at most one
entry to the queue per symbol on average. The longest run, 196,610 bytes,
holds the head register for at most 24,576 cycles, in which the array codes at
most 154 symbols, and the SRAMs hold 256 entries. In a sustained run SRAMs 2
and 3 are free during the 32 hidden rows of each full slot. The grant rule
allows 16 accesses there, about six of them reads because a read takes about
five cycles from its request to the head register, while the queue needs at
most one write and one read a symbol. It therefore empties again within about
40 symbols after a bulk entry has gone.

An entry that must be written waits for a free cycle of the SRAMs, up to about
257 cycles when a full slot is followed by an output-only slot. The packer
holds the entry meanwhile, and the hand-over FIFO takes the coder's runs, at
most eight a symbol (three shifts and the five of a flush). Once 256 entries
are stored, which takes a bulk entry of thousands of beats and a code stream
held for much of its time, the packer, the coder and the array wait as before.

The queue adds 132 registers (the head register, the request, the indices and
counts, and the grant registers beside the SRAMs) and about 100 um2 of cells,
0.2% of the core. The routed block of release 1.7 fills 67.09% of the core
against the goal of 67% (run 057), a listed miss.

Counters
========

The transfer counters are summed in the core control, but their sources sit
at the block's edges. The node input and the output slice each register one
figure a cycle (the bytes of an accepted node beat, the bytes of a transferred
code beat, a transfer with TLAST). The core control registers each figure
again beside its counter and adds it, so a transfer sampled at one clk edge is
in its counter after the second edge that follows. The counters are 32 bits
wide, wrap, and are cleared by the core reset only.

Release 1.1 adds CODE_STALLS. The output slice registers one stall bit, which
is 1 after each clk edge at which ``m_axis_code_tvalid`` is 1 and
``m_axis_code_tready`` is 0. The core control registers the bit again and
adds it to a 32-bit counter, exactly as it does for the transfer counts. The
stall bit is the only new load on ``m_axis_code_tready``, one gate in front of
one flop, because that input is already the most critical path of the block
(see Budgets, coded stream).

Release 1.3 adds CTRL.FREEZE, whose timing *gec interface*, section Freezing
the counters, gives. The core control gates each figure as it registers it
beside its counter: while FREEZE is 1 the register takes 0, so the counters
add nothing. FREEZE sits in the AXI4-Lite register block on axil_clk and
reaches the core control as a path of one clk period, as ENABLE does. The
two upper bits of the node byte figure are always 0 and need no gate.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - Port
     - Period
     - Drives
   * - clk
     - ``clk``
     - 727 ps
     - the datapath, every SRAM and the core control
   * - axil_clk
     - ``axil_clk``
     - 1454 ps
     - the AXI4-Lite port, the configuration registers and the staging
       register

axil_clk is clk divided by two outside the block, with its rising edges on
every other rising edge of clk. Paths between the two clocks are ordinary
single-cycle paths of 727 ps, and there are no synchronizers. The two clock
ports may be skewed by up to 20 ps in either direction, so the constraints add
20 ps to the setup and hold uncertainty of every path between the clocks
(42 ps for setup and 28 ps for hold). The clock tree balances both clocks
together.

No single-cycle pulse crosses between the domains, because axil_clk could miss
a clk pulse and clk would see an axil_clk pulse twice. Requests use levels or
toggles. Table commits and sticky-error clears use toggle handshakes, and the
configuration and status cross as levels.

Resets
======

Both resets are synchronous and active low, because the ASAP7 scan flops have
no asynchronous reset. Each is registered twice at the boundary. Only control
registers are reset, and SRAM contents survive both resets. Each domain reads
the other's registered reset directly, and both ends of every handshake
between the domains are cleared while either reset is asserted, so a reset of
one side alone never invents, repeats or loses a request. Both clocks must run
while either reset is asserted.

Minimum lengths
---------------

``rst_n`` must be held low for at least 16 clk cycles and ``s_axil_aresetn``
for at least 8 axil_clk cycles. The longest chain each reset must clear is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - rst_n (clk cycles)
     - s_axil_aresetn (axil_clk cycles)
   * - reset register pair at the boundary
     - 2
     - 2
   * - clock-gate latch passes the open enable (clk domain only)
     - 1
     - 
   * - first edge that clears the registers
     - 1
     - 1
   * - other domain sees the reset at its next edge and clears its end of
       each handshake
     - 2 (one axil_clk cycle)
     - 1 (two clk cycles)
   * - total
     - 6
     - 4

Each minimum is at least twice the longest chain. The margin covers a reset
register stage that a unit may add for fanout during timing closure, and it
lets a four-state simulation start from unknown values in every register,
including the reset pair itself and the gate enables.

Core reset alone
----------------

A core reset abandons the subtree in flight and every code packet that has
not been sent in full. Behind a long run the code queue can hold the packets of
many whole subtrees, up to 257 beats, and these are lost too. A packet cut
short ends without TLAST, and the beats already sent stay sent. The core returns to STOPPED, its
configuration copy, sticky errors and counters clear, and every queue and the
coder state clear. The AXI4-Lite side holds ENABLE at 0 while it sees the core
reset, so ENABLE reads 0 afterwards and no node beat is accepted until
software enables the encoder again. SHIFTS and the table contents are kept.
The node source must restart at a subtree root, and the DMA channel must be
reset with the core (see *gec integration notes*, section Resets).

AXI reset alone
---------------

An AXI reset clears CTRL and SHIFTS and the axil side of every handshake. The
core keeps its configuration copy, sees ENABLE at 0 and stops in the usual
way: it accepts the subtree in flight up to its TLAST beat, codes it and then
stops. Sticky errors and counters are in the clk domain and are kept.

Enable and stop
---------------

The core has three states: STOPPED, RUNNING and STOPPING. In STOPPED, when
ENABLE is 1 and the core is idle, it loads its configuration copy (the four
shifts) and goes RUNNING. When ENABLE falls, it goes STOPPING, finishes the
subtree in flight with the same copy and accepts no new subtree, and when it
is idle again it goes STOPPED. The copy is loaded only in STOPPED and idle, so
an ENABLE written during a stop is held until then, and no subtree is ever
coded with two configurations. The exact rules at the ports are in
*gec interface*, section Enable and stop.

Modes and test
==============

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 45

   * - Mode
     - scan_en
     - Clocks
     - Use
   * - func
     - 0
     - clk 727 ps, axil_clk 1454 ps
     - normal operation
   * - shift
     - 1
     - both at 10 ns (100 MHz)
     - scan shift

Scan is inserted after synthesis with 16 chains, ``scan_in[i]`` to
``scan_out[i]``, stitched after placement so that each chain follows the
placement. A chain stays in one clock domain or has a lockup latch where it
crosses. The RTL leaves ``scan_in`` unconnected and ties ``scan_out`` to 0.
The clock gates are ASAP7 ICG cells behind one wrapper, with their test enable
on ``scan_en``, so every gated register shifts.

Floorplan
=========

Outline
-------

The outline is a rectangle at 1.5:1 with the long edge north, at 66%
utilization counted over macros, standard cells and taps together. It was set
from the first routed pass (run 007), which holds the clock trees and the hold
repair on the 1,760 SRAM input pins, and it is fixed at RTL freeze as
constants in the flow settings. The die is the outline that chip integration
sees in the abstract LEF.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item (run 007, routed)
     - Area (um2)
   * - 2 x fakeram7_2048x39, 20.33 x 166.6 um
     - 6,774
   * - 3 x fakeram7_256x256, 33.25 x 84.0 um
     - 8,379
   * - 1 x fakeram7_64x256, 33.25 x 46.8 um
     - 1,556
   * - 4 x fakeram_256x128, 16.72 x 84.0 um
     - 5,618
   * - 1 x fakeram7_256x32, 8.36 x 42.0 um
     - 351
   * - 59,268 standard cells
     - 9,660
   * - taps
     - 177
   * - total
     - 32,515
   * - core at 66%
     - 49,266

The core starts 2.16 um (8 rows) in from the die on every side, so a die at
exactly 1.5:1 needs a core width of 1.5 h + 2.16 um for a core height h. A
core of 49,266 um2 then gives h = 180.5 um, which is rounded up to 669 rows
of 0.27 um. The width follows on whole 0.054 um sites.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Outline
     - Size (um)
     - Area (um2)
   * - die
     - 277.452 x 184.950 (1.5001:1)
     - 51,315
   * - core
     - 273.132 x 180.630 (5,058 sites, 669 rows)
     - 49,336
   * - run 007's content in this core
     -
     - 65.9%

Against run 007's core of 268.488 x 179.010 um, the fixed core is 4.644 um
wider and 1.62 um (6 rows) taller. The added width goes into the gap between
the weight SRAM stacks, which grows from 66.56 to 71.204 um. There the 512-bit
weight bus, the broadcast activation, the lanes and the probability unit share
the densest region of the block (58 to 67% cell density in 10 um bands across
the gap in run 007, against 12% beside the context adders). The added height
goes to the strip along the north edge, above the macro stacks, which holds the
AXI4-Lite registers and the north pins.

The node lists are 166.6 um tall and must stand upright, because their pins are
on M4, so the core must be at least 173 um tall with the keep-outs above and
below. The layout's own check holds the routed database to 66.0% within 0.5
points and the die to 1.5:1 within 0.5%.

Columns
-------

The macros stand in columns that follow the data from west to east. Every
SRAM has its pins on one long side (west in R0), with the read data at the
bottom of the macro. Facing east means flipped left to right (MY), and R180
or MX add a flip top to bottom (mirrored in y).

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Column
     - x (um)
     - Contents
   * - node lists
     - 0 to 55
     - List 0 stands at the west edge facing east (MY) and list 1 faces west
       (R0). The input registers and the node queue manager sit in the 14 um
       channel between them.
   * - context
     - 59 to 144
     - Parent over grandparent face east (MY), and sibling over octant-depth
       face west (R0), with the adders in the channel between the two
       stacks.
   * - MAC
     - 148 to 252
     - Weight 0 (R180) over weight 1 (MY) face east, and weight 2 (R0) over
       weight 3 (MX) face west. The lane groups fill the 71 um gap between
       the stacks, and the scheduler and broadcast source sit in the short
       gaps between pin bands.
   * - coder
     - 252 to 273
     - The bias SRAM faces west (R0) at the drain chains' exit, beside the
       probability unit, the range coder and the output packer at the east
       edge.

The four weight read-data bands lie at four heights: weight 0 at 131 to
168 um, weight 1 at 0 to 37 um, weight 2 at 84 to 121 um and weight 3 at 47
to 84 um. Each lane group therefore spans the whole gap in front of its own
band. A band of 36.6 um holds 16 lanes, so a lane gets a slice about 2.3 um
tall and 71 um wide (about 163 um2) for about 70 um2 of logic, which is about
43% density before buffers.

A placement script puts each lane's weight, activation, product, accumulator
and result registers in the lane's slice, bits in order along the slice, level
with the lane's eight read-data pins. The script must find every register it
targets in each new netlist and stop the build on a missing name, and after
legalization every targeted register must sit at its scripted site.
Synthesized logic fills in around the slices.

The picture below is drawn from the routed block by ``make picture``. Each
lane's slice registers are shown in the colour of its group, every other lane
darker, beside the read-data pins of the weight SRAMs. The inset enlarges the
weight and activation registers of lanes 0 to 3, with a line from each weight
bit to its pin.

.. image:: lane_slices.png
   :width: 820

The AXI4-Lite registers sit in the strip north of the context and MAC
columns, in the 12 um above the macro stacks, near the SRAMs they write.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``s_axis_node_*``, above node list 0, whose obstruction covers M1 to
       M4 along the rest of the edge
   * - east
     - M4
     - ``m_axis_code_*``, clear of the bias SRAM
   * - north
     - M5
     - ``s_axil_*`` over the context and MAC columns, ``clk``, ``axil_clk``
       and ``rst_n`` near the middle, ``scan_*``

Signals use M2 to M7 and power uses M8 and M9, with straps on M5, M6 and M7
as described below.

Power grid
==========

The grid has five levels.

* Rails on M1 and M2 along the 0.27 um cell rows.
* Straps on M5 (vertical) and M6 (horizontal) at a 5.4 um pitch over the
  standard cells.
* Straps on M7 (0.544 um) at an 8 um pitch, which join the M6 straps to the
  mesh. The mesh cannot drop straight onto M5, because the M6 straps block
  the via stacks of one rail.
* Over each SRAM, M5 straps (0.216 um at a 2.7 um pitch) joined to the
  macro's M4 supply pins and to M6 above, with a 2 um keep-out around the
  macro. At the 8 um pitch both rails' M7 straps cross every SRAM, the
  8.36 um wide bias SRAM included.
* A mesh on M8 (horizontal) and M9 (vertical), 1.6 um wide at an 8 um pitch.
  The M9 straps are the block's supply pins (VDD and VSS).

The static drop must stay at or below 3% per rail. The specification gives the
SRAM power for the analysis: 5 mW per active 256x256 or 2048x39 macro and
3 mW per smaller one. With all eleven active that is 43 mW (five at 5 mW, six
at 3 mW), an estimate. The analysis adds it to the power that the SRAMs' own
Liberty views give, so the SRAMs count 84.3 mW of 121.7 mW in run 011, and
the drop figure errs high. The standard-cell power comes from the activity of the
workload run. The analysis feeds each rail at the points where the chip's
bumps (16 um pads, each rail's 50 um apart) sit on the M9 straps.

Spare cells
===========

Release 1.2 adds spare cells to the routed layout of release 1.1, so that the
next fix can be made in metal only, with the base layers of 1.2 kept. No cell
of 1.1 moves, and the function is that of 1.1. The spare cells come in
clusters, each of which holds what a small fix of the kind made in 1.1 needs.

Cluster contents
----------------

Every cluster holds the 18 cells below, all in RVT, which 65% of the cells of
release 1.1 use (38,967 of 59,797). Each kind and drive strength is the one
that the netlist of 1.1 and its ECO use most. The library has no 2:1 mux,
and synthesis builds muxes from AND-OR cells, so AO22 (a mux with the
cluster's inverter on the select) and AO32 stand in for it.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Kind
     - Cell
     - Reason
   * - ``inv_a``, ``inv_b``
     - INVx1
     - the most used cell of the netlist (10,533) and of the ECO (109 of
       398), so two of them
   * - ``inv_strong``
     - INVx2
     - the second inverter size of the netlist (829)
   * - ``buf``, ``buf_strong``
     - BUFx2, BUFx4
     - the buffers that repair uses most (3,508 and 956)
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - the smallest sizes that the flow lets repair use
   * - ``and2``, ``or2``
     - AND2x2, OR2x2
     - 24 of each in the ECO of 1.1
   * - ``aoi21``, ``oai22``
     - AOI21x1, OAI22x1
     - the most used AOI and OAI cells of the netlist (423 and 2,988)
   * - ``xor2``
     - XOR2x2
     - the XOR size of the netlist (1,264, against 152 of XOR2x1)
   * - ``ao22``, ``ao32``
     - AO22x1, AO32x1
     - mux forms; AO32x1 is the most used complex cell (4,171, and 50 in the
       ECO)
   * - ``flop_a``, ``flop_b``
     - SDFHx1
     - the scan flop of every register (13,027 of 13,097)
   * - ``tie_hi``, ``tie_lo``
     - TIEHIx1, TIELOx1
     - the cluster's constants

A cluster takes about 2.1 um2, 756 cells in all take 89 um2, 0.18% of the
core.

Every cell is named ``spare_cNN_KIND`` for cluster NN, and the tie nets
``spare_cNN_lo`` and ``spare_cNN_hi``, so that the next fix finds them by
name. Every input of a free spare cell is tied to a tie cell of its own cluster:
the flops' clock, data, scan input and scan enable to the tie-high, every
other input to the tie-low. Every output is left unconnected. A spare is used
once an output is connected or an input is on a net that no tie cell drives.
A used spare must have every input on a net of the fix or on a tie net of its
own cluster, and every output on a net that it alone drives. The spare flops
therefore hold still with their clock high, and they are in no scan chain and
on no clock tree. The sweep of the ECO flow, which removes gates that drive
nothing, never removes a cell named ``spare_``.

Grid
----

Every standard cell of 1.1 must lie within 30 um (Manhattan) of the centre of
a complete cluster. The clusters sit on a grid in each standard-cell region,
and the regions are found from the rows, which the floorplan cut around the
SRAMs and their keep-outs: rows of the same extent, one on top of the other,
form one region. A region of w by h um gets nx by ny clusters, one at the
centre of each cell of the grid, so no point of the region is farther than
(w/nx + h/ny)/2 from its cluster. The grid is laid out for a radius of 26 um,
which leaves 4 um for the cluster's own size and the legalizer's moves, and
the smallest grid within that radius is taken. Regions thinner than 5 um get
no cluster. Clusters whose whole reach is covered by others are dropped,
smallest regions first. The legalizer then puts each cell on the nearest
free site, with every cell of 1.1 locked.

.. list-table::
   :header-rows: 1
   :widths: 40 22 16 22

   * - Region
     - Size (um)
     - Grid
     - Clusters kept
   * - north strip
     - 273.1 x 9.4
     - 7 x 1
     - 7
   * - node queue channel
     - 9.9 x 168.8
     - 1 x 5
     - 5
   * - context channel
     - 14.4 x 133.9
     - 1 x 4
     - 4
   * - context, north of the sibling table
     - 51.7 x 37.3
     - 2 x 2
     - 3
   * - MAC array
     - 67.1 x 171.2
     - 3 x 6
     - 16
   * - coder column, south of the bias SRAM
     - 18.8 x 67.2
     - 1 x 3
     - 3
   * - coder column, beside the bias SRAM
     - 8.4 x 46.2
     - 1 x 2
     - 2
   * - coder column, north of the bias SRAM
     - 18.8 x 57.8
     - 1 x 2
     - 2
   * - strip over the node lists
     - 56.6 x 2.4
     - none
     - 0

That gives 42 clusters and 756 spare cells, 1.25% of the 60,553 placed cells
of release 1.2, against the 1% to 2% that a spare-cell base usually carries.
The spare check (``make spare_check``) measures the distance from every
standard cell to its nearest complete cluster and fails above 30 um. A
cluster counts as complete with its used and free cells, so the bound holds
after a fix too. ``make eco2_spare_check`` runs the check on release 1.3,
where used spares are allowed and the distance to the nearest free spare of
each kind is reported but not held to a bound.

The wires of release 1.1 stay in place, so a spare input needs a free place
for a via to M2 on a track that crosses it. The placement checks each input
against the M2 wires and V1 cuts of 1.1 near it, and a spare cell without
such a place is moved to the next free site.

Scan chains in later ECOs
-------------------------

The ECO of release 1.1 put each new flop into the chain of the nearest flop
on its clock, which put 24 of its 34 flops into chain 1 and lengthened the
longest chain from 841 to 865 flops, 24 more shift cycles. An ECO that adds
flops must keep the longest chain of each clock no longer than it was, where
the chains can take the flops. It puts each new flop into the shortest chain
of its clock that has a flop within 30 um, and into the nearest chain only
where no short chain is that close. The ECO's record gives the chain lengths
before and after.

Metal fix of release 1.3
========================

Release 1.3 makes CTRL.FREEZE with 14 spare cells of release 1.2 and new
metal only. Every cell of 1.2, spare or fill, keeps its kind and place, so
the base layers are those of 1.2. The fix is a sequence of scripts in
``flow/eco2/`` on the routed database of 1.2.

1. ``find.tcl`` finds the nets by query and stops on anything it does not
   find as expected. The gated figures are the D nets of the seven count
   registers. The CTRL load, its inverse and the reset term are the inputs
   of ENABLE's next-state gate (an AO33), each checked by the cell that drives
   it, and write data bit 1 is the gate that selects it in the netlist of
   1.1. The read-back joins the next-state gate of read data bit 1, whose
   okay and transfer terms it shares with bit 0. Address bits 4:2 and the
   core reset come from their registers, through an inverter where the
   polarity needs one. It then takes the nearest free spare of each kind for
   each role.
2. ``connect.tcl`` moves the used spare inputs from their tie nets to the
   nets of the plan and connects their outputs.
3. ``scan.tcl`` puts the FREEZE flop into a chain, as Scan chains in later
   ECOs asks, and ``clock.tcl`` puts its clock pin on the axil_clk leaf of
   its nearest neighbour.
4. ``repair.tcl`` first buffers the far loads of any net of a used spare
   whose estimated slew is over 200 ps, with the free BUFx4 spare nearest
   their centre, because the routed slew reads higher than the estimate and
   the library's limit is 320 ps. It then times every path through a used
   spare and puts a free spare buffer before any hold endpoint below its
   margin (10 ps). A setup path below its margin (20 ps) cannot be mended
   without moving a cell, so it is reported as a miss.
5. ``route.tcl`` routes again only the nets on a used spare and the tie nets
   of their clusters, and ``final.tcl`` writes the design and its reports.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Role
     - Cell
     - Function
   * - ``freeze``
     - SDFHx1
     - FREEZE, on axil_clk; its QN output is FREEZE inverted
   * - ``freeze_true``
     - INVx1
     - FREEZE in true polarity
   * - ``freeze_hold``
     - AND2x2
     - reset term and not CTRL load
   * - ``freeze_next``
     - AO32x1
     - next state, reset and load and write data bit 1, or hold and FREEZE
   * - ``read_select``
     - AO32x1
     - address bit 2, out of core reset, and FREEZE (B inputs tied low)
   * - ``read_data``
     - AO32x1
     - address bits 4 and 3 at 0 and the above, or the read data of bit 1 as
       it was
   * - ``count_0`` to ``count_6``
     - AND2x2
     - each count figure and FREEZE inverted, into its count register
   * - ``slew_0``
     - BUFx4
     - FREEZE inverted to the seven count gates, which lie 30 to 66 um from
       the flop (598 ps of estimated slew without it, 173 ps with it)

The fix uses one flop, one inverter, one buffer, eight AND2 and three AO32
cells. A metal
fix of this kind needs the AND2 most, one per gated register, so a cluster's
single AND2 decides how far the gates reach: the seven count gates come from
seven clusters, up to 66 um from their registers.

Power recovery of release 1.4
=============================

Release 1.4 lays the function of release 1.3 out again in the same outline,
with the same pins and abstract, at the same clock, with less standard-cell
power. Its RTL is that of 1.3 with one patch (``eco/gec_power_rtl.patch``),
and its bench is the bench of 1.3. The figures below come from the power
breakdown of 1.3 (*gec power breakdown of release 1.3*), which divides the
sign-off power check's instances by unit, kind and clock branch and sets each
register bank beside the share of coding cycles on which it loads.

Where the power goes
--------------------

The coding window runs from the workload's first node beat (29,117 ns,
cycle 40,051) to the end of the run. Over it, release 1.3 takes 44.69 mW in
its standard cells: 25.29 mW in flops, 9.04 mW in the clock tree and
10.37 mW in other cells. Over the whole run, which includes the table
loading, the figure is 37.44 mW. The lanes take 14.14 mW of the flop power
and 9.33 mW of the other cells, and already sit behind their group and chain
gates, which are open on 91% of coding cycles.

About 5,600 flops run on the free clk. The context unit holds 3,389 of them
(5.40 mW), the hidden layer 551 (0.89 mW), the array's context register 256
(0.39 mW), and the node queue, node input and output staging about 630
(1.00 mW). Nearly all of these load on fewer than 5% of coding cycles, since
the context unit and the queues handle one node per 160-cycle symbol. The
122 leaf buffers that clock them take another 3.32 mW.

Measures
--------

The goal is 15% off the coding-window figure of 1.3, so at most 37.98 mW.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Measure
     - What changes
     - Expected saving
     - Timing cost
     - Test
   * - Clock gates on the context unit
     - 12 gates on 3,325 flops: the four row registers, the element adders,
       the requantizers, the index and symbol registers, and each word of
       the context FIFO, each enabled by the pipeline stage that loads it
     - 5.2 mW of flops, and most of the leaf buffers behind them
     - one gate level on the clock, enables one to three gates from
       registers
     - main bench, lockstep check, gate faults
   * - Clock gates on the hidden layer and the array's context register
     - 9 gates on 544 flops of the hidden layer, one gate on 256 context
       flops
     - 1.2 mW
     - the context gate's enable comes from the scheduler's slot logic
     - as above
   * - Clock gates on the node queue, node input and output staging
     - 10 gates on 407 flops, not on the port registers
     - 0.5 mW
     - the beat buffer's enable is about six levels deep
     - as above
   * - Data gating in the probability unit
     - the logit input stage loads only on valid logits, so hidden sums
       draining past it no longer toggle the delay line, adders,
       requantizers and frequency tables
     - 0.2 mW of other cells
     - one mux ahead of the input registers
     - main bench, lockstep check
   * - Clock tree
     - leaf buffers sized to their load from BUFx4f up, since a gated bank
       of a few dozen flops needs no BUFx12f
     - part of the 3.32 mW of clk leaves
     - checked by the tree's skew and the port budgets
     - sign-off clocks and slack
   * - Vt and size recovery after routing
     - cells on paths with slack above the margin move to a slower flavour
     - up to half of the 1.49 mW of leakage
     - none below the margins of +20 ps setup and +10 ps hold
     - sign-off slack, equivalence

What stays as it is
-------------------

- Nothing inside the lanes changes. Each lane's weight register is still fed
  straight from its SRAM's read data, which the slice placement traces.
- No register that holds configuration or reset state is gated: CTRL, the
  counters, the AXI4-Lite register file, the reset pipelines and the valid
  bits that a reset clears. Every new gate is open while the core is in
  reset, as the gates of 1.0 are, so every reset reaches its registers at the
  same edge and the reset minimums stay as published.
- No SRAM clock is gated. The SRAM models charge a fixed energy on every
  clock edge, so a saving there could not be measured honestly, and a gate
  would break the SRAM clock-lateness bound.
- Every output port carries the same value as in 1.3 in every cycle, valid
  or not.

In all, 32 new gates serve 4,533 flops. Each is an ICG cell behind the clock-gate wrapper, with its test
enable on ``scan_en``, so the flops behind it shift in every chain. The
lockstep check (``make power_lockstep``) runs 1.3 and 1.4 side by side from
random stimulus and compares every output in every cycle.

Speed grade of release 1.5
==========================

Release 1.5 is the function of release 1.4 closed at 1.6 GHz: clk at
625 ps and axil_clk at 1,250 ps, still divided by two outside the block. It
keeps the outline, pins and abstract of release 1.0, so it drops into the
same place in the SoC, and at 160 cycles a symbol it codes 10.0 M symbols/s.
Its RTL and bench are those of 1.4, built with the same patches. Its
constraints are ``constraints/gec_1600_func.sdc`` (the functional constraints
of gec with the two periods changed) and the scan shift constraints of gec.
The layout is the 1.4 flow with the settings in ``flow/speed/settings.tcl``.

Timing study
------------

Before any change, the 1.4 RTL was synthesized and placed in the 1.4
floorplan under the 625 ps constraints, with scan flops, clock gates, OCV
and uncertainty in (``make speed_study``). The table gives the worst slack
(ps) and the failing endpoints of each path class at SS, as placed, after
placement repair, and routed with the clock tree of 1.4 and with that of
1.5. Port budgets count from the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 16 16

   * - Path class
     - Placed
     - Repaired
     - Routed, 1.4 tree
     - Routed, 1.5 tree
   * - Context unit (pair sums, requantizer)
     - -74.1 (60)
     - +34.9
     - -11.7 (18)
     - +15.9
   * - Lane accumulate, clear included
     - -48.9 (52)
     - +29.7
     - +28.5
     - +21.9
   * - Range coder
     - -30.6 (7)
     - +46.3
     - +42.1
     - +35.1
   * - Lane multiply
     - -25.2 (85)
     - +29.0
     - +18.4
     - +16.2
   * - Table write and address into the SRAMs
     - -24.2 (2)
     - +76.7
     - -16.8 (12)
     - +19.3
   * - Scan and reset ports in functional mode
     - -23.5 (4)
     - +41.4
     - +4.6
     - +12.2
   * - Probability unit
     - -15.1 (2)
     - +41.8
     - -7.0 (9)
     - +32.9
   * - MAC scheduler
     - -8.1 (1)
     - +43.8
     - +15.9
     - +48.0
   * - Hidden layer
     - +4.9
     - +31.8
     - +1.9
     - +18.6
   * - ``m_axis_code_tready`` to its 81 endpoints
     - +7.4
     - +45.1
     - +13.1
     - +11.1
   * - Activation broadcast
     - +10.8
     - +34.0
     - +47.7
     - +53.2
   * - Code stream out
     - +26.0
     - +44.0
     - +45.4
     - +34.5
   * - Node queue
     - +35.3
     - +53.6
     - +22.5
     - +40.7
   * - Clock-gate enables
     - +156.4
     - +164.5
     - -23.6 (1)
     - +40.0
   * - Node stream in and out
     - +75.9
     - +136.4
     - +75.8
     - +74.9
   * - AXI4-Lite at 800 MHz, in and out
     - +210.1
     - +251.4
     - +215.4
     - +218.7
   * - Weight SRAM read data to the lane weight registers
     - +323.6
     - +323.6
     - +211.8
     - +295.7

As placed, 213 endpoints fail, in the context adders, the lanes and the
coder. Placement repair mends all of them (+29.4 ps) by sizing and by moving
cells to SLVT, which takes the SLVT share from 11.9% to 23.3%. The lane
cones alone show what SLVT costs there: with every cell in the fan-in of the
product registers in SLVT, the multiply goes from -25.2 to +4.5 ps and the
share to 28.8%, and with the accumulate cones too the accumulate reaches
-8.0 ps at 42.2%. SLVT on whole cones is therefore not a measure; repair
moves only the cells of failing paths.

Routed with the clock tree of 1.4, the block misses by 23.6 ps on 40
endpoints. Every one of those paths runs between two branches of the tree:
the tree ends between 247 and 332 ps, 85 ps of skew, because trunk buffers of
BUFx4f, which 1.4 allows for its small gated banks, drive the feeds of the
SRAM clock buffers at 190 ps of slew and the registers below them late. The
clock-gate enable of the array's context register, the table write into
weight SRAM 0 (axil_clk to clk, with hold buffers for the SRAM's 50 ps hold
time), the context requantizer and the probability unit's symbol register
all lose 60 to 115 ps to skew. With the buffers of 1.0 the tree ends between
234 and 260 ps with 26 ps of skew, and the routed block passes with
+11.1 ps, before Vt recovery.

Measures
--------

Each class is fixed at its cause, cheapest first. The study shows no path
that needs a new register once the clock tree is balanced, so release 1.5
changes no RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 16 20

   * - Measure
     - What changes
     - Expected gain
     - Area and energy
     - Test
   * - Clock tree of 1.0
     - clock buffers from BUFx12f up, as in 1.0, in place of 1.4's
       BUFx4f up
     - -23.6 to +11.1 ps routed, skew 85 to 26 ps, latest sink 332 to
       260 ps
     - cells 63,333 to 62,746, utilization 66.6 to 66.5% (less hold repair);
       clock power up (see the record)
     - sign-off clocks and slack, the fault ``speed_tree_of_1.4``
   * - Repair and Vt recovery of 1.4
     - repair moves failing paths to LVT and SLVT; recovery after routing
       moves cells back to RVT by slack, keeping 15 ps of setup for the
       10 ps goal, with the slew guard of 1.4
     - none on slack; recovers leakage and the SLVT share
     - no area
     - sign-off slack, equivalence, the project's Vt check, the fault
       ``speed_recover_target_negative``
   * - Port path ECO on the routed database
     - every port path must keep 10 ps at SS without clock reconvergence
       credit, which the hand-off models do not carry; cells of a short path
       move to SLVT of the same footprint, so no wire changes
     - model slack of the code stream from -3.8 to +8.9 ps, of the scan
       outputs from -4.3 to +6.0 ps
     - 37 cells to SLVT, no area
     - the view checks of 1.5 (``make speed_views_check``)
   * - Constraints of the speed grade
     - periods of 625 and 1,250 ps, every budget and uncertainty of gec
       unchanged
     -
     -
     - sign-off sdc, the fault ``speed_constraints_of_1.4``
   * - Design description of the speed grade
     - the bench runs at 625 ps and axil_clk at 1,250 ps
     -
     -
     - the locked bench at 625 ps on the RTL and the netlist

Area and energy. The core is 49,336 um2, so the goal of 67% leaves
360 um2 above the 66.27% of 1.4. Release 1.5 uses 207 um2 of it (66.69%
with spares), mostly in larger clock buffers and the hold repair of the new
tree. The energy goal is 3,467.8 nJ over the 128,648 cycles of the coding
window, 26.96 pJ a cycle against 24.51 pJ for 1.4. Release 1.5 takes
25.11 pJ a cycle: flops 13.14 pJ (1.4: 12.96), the clock tree 4.39 pJ
(4.18), other cells 7.57 pJ (7.37). The buffers of 1.0 cost about 0.2 pJ a
cycle in the tree, and the flops and other cells about 0.2 pJ each; a
breakdown by unit was not made for 1.5.

The timing study and the lockstep check named above run at tag ``v1.5``,
since the build now makes release 1.6 alone. Release 1.6 keeps these
measures and adds three to the flow
(``runs/050-coder-runs.rst``). Every hold repair keeps the setup margin of
its stage. The routed stage and every later one read the constraints after
the extracted wires, so that the port budgets count from the mean clock
arrival of the extracted tree, as the sign-off timing does. After the routed
repair, each end under 12 ps of hold (the margin and 2 ps for the sign-off
timer) gets a buffer in front of it alone, and where even the fastest buffer
would cost the end its setup margin, the end's register first moves to a
faster Vt of the same footprint. The ECO also moves a cell of a path still
under 12 ps of hold to a slower Vt where setup through it keeps 11 ps, and it
aims every port path at 20 ps without reconvergence credit and stops under
12 ps, because the sign-off extraction loads the long nets of the scan and
code ports about 8% more than the flow's (``runs/052-speed-signoff.rst``).

Budgets at 625 ps. The node stream keeps 625 - 290 - 22 = 313 ps inside the
block, the code stream 238 ps, AXI4-Lite 1,250 - 800 - 22 = 428 ps and the
other ports 238 ps. An SRAM read leaves 625 - 22 - 240 - 25 = 338 ps for the
wire to its register. Paths between the clocks are single-cycle 625 ps paths
with 42 ps of setup uncertainty.

What is not done, and why:

- No register on an SRAM pin and no two-cycle path. The table write into
  the SRAMs passes at +19.3 ps once the tree is balanced, so no new stage
  sits beside an SRAM, and no acknowledged table write can be lost at a
  core reset by one.
- No skid buffer on the code stream. ``m_axis_code_tready`` reaches its 81
  endpoints (the 74 load enables, the stall gate and the packet and stall
  pulses) with +11.1 ps of 238 ps. Its path is the input buffer, the gate
  with TVALID, one hold buffer and a fanout inverter to the enables, which
  sit at the east edge beside the pin. The port registers stay within 30 ps
  of the mean clock arrival, and no branch of the tree is early for them.
- No lane change. The multiply and the accumulate keep their stages and
  close with LVT and SLVT within the share (+16.2 and +21.9 ps routed). The
  slice placement check passes on the netlist, and each weight register is
  still fed straight from its SRAM's read data.
- The clock gates stay where placement leaves them. Moving each gate to the
  middle of its bank before legalization was tried: the latest sink moved
  from 260 to 269 ps and setup from +11.1 to +7.2 ps, because the tree then
  balances the short gated branches against longer free ones.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Item
     - Budget
     - Derivation
   * - Lane accumulate
     - one cycle
     - 727 ps less 22 ps uncertainty, about 60 ps flop clock to output, about
       25 ps setup and 5% OCV leaves about 590 ps for the 32-bit add and load
       select, which take about 300 ps at SS (estimate)
   * - SRAM read to register
     - one cycle
     - Clock to output is 218 ps in the typical-only model, 240 ps with 10%
       added, so 727 - 22 - 240 - 25 leaves about 440 ps for the wire to the
       lane.
   * - SRAM inputs
     - setup and hold 55 ps
     - 50 ps in the typical-only model, with 10% added, and hold repair on
       1,760 pins
   * - Paths between the clocks
     - 727 ps
     - uncertainty 42 ps setup and 28 ps hold, with the 20 ps port skew
   * - Node stream
     - 415 ps inside
     - 727 - 290 - 22, for each input and output
   * - Coded stream
     - 340 ps inside
     - 727 - 365 - 22, in which ``m_axis_code_tready`` must reach the 74
       load enables of the output slice (64 data, 8 keep, last, valid), and
       from release 1.1 the gate in front of the stall bit
   * - AXI4-Lite
     - 632 ps inside
     - 1454 - 800 - 22
   * - rst_n
     - 340 ps inside
     - 727 - 365 - 22 to the first reset register
   * - Throughput
     - 160 cycles a symbol
     - sustained across subtree boundaries
   * - Coder
     - about 70 of 160 cycles
     - see Probability unit and range coder
   * - Cells
     - about 60,000 placed
     - The size follows from the function at L = 64, the top of its range
       (59,268 placed and routed in run 007). The first estimate of 75,000 was
       corrected after the first synthesis. The specification's ceiling is
       120,000. Synthesis settings keep below 110,000 synthesized cells, the
       most that the sign-off run handles in one level on the build machine.
   * - SLVT
     - at most 25% of cells
     - LVT is the default, and SLVT is used on the lane accumulate and the
       ready fanout where timing needs it
   * - Static IR drop
     - 3% per rail
     - SRAM power 43 mW (estimate) plus the workload's standard-cell power

Every port is registered at the boundary, with no logic before the first
register or after the last. The one exception is a ready input
(``m_axis_code_tready``, ``s_axil_bready`` and ``s_axil_rready``), which
drives the load enables of its own output register slice at the edge. A ready
that only reached a register would lose or repeat a transfer.
