Hemp-JE interface
=================

``je_top`` is the Hemp-JE block as the rest of the accelerator sees it.
Host software sends bra pair descriptors and ket batches on a 256-bit
AXI4-Stream input and receives Cartesian Coulomb elements on a 128-bit
AXI4-Stream output. A 32-bit AXI4-Lite slave holds the control, interrupt
and status registers, and ``irq`` signals the interrupt. This document
gives what can be observed at those ports. The arithmetic of the results
is given in the Hemp-JE specification, in its sections Arithmetic, Slice
and Top, and the reference model in ``model/`` repeats it bit for bit.
The block comes in the revisions ``base``, ``screen`` and
``screen-flag`` (Hemp-JE specification, Revisions). The ports are the
same in all three, and a rule that holds only in some of them names
them.

Ports
-----

Budgets are the part of the clock period taken outside the block, for
inputs and outputs alike. They count from the mean clock arrival at the
block's registers. Each clocked port has a minimum delay of 0 outside
the block, so hold is met inside the block alone. In shift mode each
clocked port has 4 ns of the 10 ns period outside the block.

.. list-table::
   :header-rows: 1
   :widths: 8 30 6 6 12 38

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Budget outside the block (functional mode)
   * - west
     - ``s_axis_tdata``
     - in
     - 256
     - ``clk``
     - 430 ps
   * - west
     - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - 430 ps
   * - west
     - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - 430 ps
   * - west
     - ``clk``
     - in
     - 1
     -
     - core clock, 952 ps
   * - west
     - ``lite_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 1,904 ps
   * - west
     - ``rst_n``
     - in
     - 1
     - none
     - asynchronous, active low
   * - west
     - ``lite_rst_n``
     - in
     - 1
     - none
     - asynchronous, active low
   * - east
     - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - 380 ps
   * - east
     - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - 380 ps
   * - east
     - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - 380 ps
   * - north
     - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12
     - ``lite_clk``
     - 950 ps
   * - north
     - ``s_axil_wdata``
     - in
     - 32
     - ``lite_clk``
     - 950 ps
   * - north
     - ``s_axil_wstrb``
     - in
     - 4
     - ``lite_clk``
     - 950 ps (value ignored)
   * - north
     - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 1
     - ``lite_clk``
     - 950 ps
   * - north
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``
     - out
     - 1
     - ``lite_clk``
     - 950 ps
   * - north
     - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - ``lite_clk``
     - 950 ps (always OKAY)
   * - north
     - ``s_axil_rdata``
     - out
     - 32
     - ``lite_clk``
     - 950 ps
   * - north
     - ``irq``
     - out
     - 1
     - ``lite_clk``
     - 950 ps
   * - south
     - ``scan_en``, ``test_mode``
     - in
     - 1
     - none
     - held at 0 in functional mode and at 1 in shift mode
   * - south
     - ``scan_in[54:0]``, ``scan_out[54:0]``
     - in, out
     - 55
     - ``clk``
     - 476 ps
   * - south
     - ``scan_in[55]``, ``scan_out[55]``
     - in, out
     - 1
     - ``lite_clk``
     - 952 ps

``lite_clk`` is ``clk`` divided by two outside the block, with its rising
edges on every other rising edge of ``clk``. Paths between the two clocks
are timed as synchronous. In shift mode both clocks run at 100 MHz.

Chains 0 to 47 run through the slices. Each starts with a plain register
at the top that samples its ``scan_in`` pin on every ``clk`` edge, so the
chain is one flop longer than the slice's own and the first bit shifted
in appears at the slice one edge later. ``make scan-check`` traces the
length and the inversion of every chain in the routed netlist and lists
them in ``build/scan/je_top/chains.txt``.

Each stream and AXI4-Lite input lands on a register, and each such
output is driven by one. The stream registers stand next to the west and
east pins. The slices lie between the north pins and the spine, so the
AXI4-Lite registers stand at the north edge of the spine, about 140 um
from their pins, and the 954 ps left inside the block covers that wire.
The ready of each slave channel is a register gated by reset:
``s_axis_tready`` by the synchronized core reset, and ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready`` by the synchronized
``lite_rst_n`` and by a ``lite_clk`` copy of the synchronized core reset.
The reset pins reach only their synchronizers, within one ``clk`` period
of wire.

Scan chain ``8i + c`` is chain ``c`` of slice ``i`` for chains 0 to 47.
Chains 48 to 54 hold the top's ``clk`` flops and chain 55 its
``lite_clk`` flops. Each chain stitches flop ``QN`` to the next flop's
scan input, so the data inverts at each flop of the chain.

Input stream
------------

The input stream is an AXI4-Stream slave with ``tdata``, ``tvalid``,
``tlast`` and ``tready`` only. It accepts at most one beat in any four
consecutive ``clk`` cycles. It accepts beats only while ``run`` in
``CONTROL`` is 1 and neither domain is in reset.

Beat ``n`` of a packet carries words ``4n`` to ``4n + 3``, word ``w`` in
``tdata[64w + 63 : 64w]``. Beat 0 is the header beat. Its word 0 is the
header word, and its words 1 to 3 are ignored. The data words follow from
beat 1 on, and the unused words of the last beat are ignored. ``tlast``
is 1 on the last beat of a packet and 0 on the others.

Header word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Boys table
     - Ket batch
     - Bra pair
   * - 3:0
     - kind = 1
     - kind = 2
     - kind = 3
   * - 6:4
     -
     -
     - ``la``
   * - 10:8
     -
     -
     - ``lb``
   * - 23:16
     -
     - screening threshold ``T`` (``screen`` and ``screen-flag``),
       ignored in ``base``
     - pair identifier, bits 7:0
   * - 31:24
     -
     -
     - pair identifier, bits 15:8
   * - 39:32
     -
     - data words ``W``, 1 to 255
     - data words ``W`` = 3 + ``NE``
   * - 47:40
     -
     - ket count
     - E words ``NE``

The host must send the remaining bits as 0. The block does not read them,
nor any field of a Boys table header but the kind.

.. list-table:: Packet lengths
   :header-rows: 1

   * - Kind
     - Data words
     - Beats, ``tlast`` on the last
   * - Boys table
     - 256
     - 65
   * - Ket batch
     - ``W``
     - 1 + ceil(``W`` / 4)
   * - Bra pair
     - ``W``
     - 1 + ceil(``W`` / 4)

Boys table
~~~~~~~~~~

The data words are table words 0 to 255 in order. Word ``4g + i`` holds
``F_2i(g / 4)`` in bits 31:0 and ``F_(2i+1)(g / 4)`` in bits 63:32, as
FP32, for grid points ``g`` = 0 to 63 and ``i`` = 0 to 3. The table is
written into all six slices. After power-up the host must load it before
the first ket batch. The header carries no ``W``, so a table packet is
checked only by its length of 65 beats.

Ket batch
~~~~~~~~~

A ket batch is written into one of the two ket buffers of each slice.
Its data words are ket records, packed one after another. A ket of
momentum ``L_ket`` (0 to 4) takes ``3 + ceil(H(L_ket) / 2)`` words, where
``H(l) = (l + 1)(l + 2)(l + 3) / 6``: 4, 5, 8, 13 and 21 words. All
values are FP32.

.. list-table:: Ket record
   :header-rows: 1

   * - Word
     - Bits 31:0
     - Bits 63:32
   * - 0
     - ``Qx``
     - ``Qy``
   * - 1
     - ``Qz``
     - ``q``
   * - 2
     - ``L_ket`` in bits 2:0, other bits 0
     - 0
   * - 3 + i
     - density ``D[2i]``
     - density ``D[2i + 1]``, 0 past the last

``Q`` is the ket center and ``q`` its exponent. ``D[k]`` is the Hermite
density of canonical index ``k``, with the normalization, ``1/q`` and
``(-1)^(t + u + v)`` applied by the host. A batch without kets has ``W``
= 1, a ket count of 0 and one zero data word.

In ``screen`` and ``screen-flag`` a density ``D[k]`` whose biased
exponent field (bits 30:23) is below the batch's threshold ``T``, both
taken as unsigned numbers, is screened. Its products with the R terms of
every bra term are left out of the Hermite J of every pair of the batch.
Leaving a product out is not the same as a zero density, since zero
times an infinite R term is a NaN. Each batch is screened with the
threshold of its own header, also while pairs of the batch before it are
still at work. ``T`` = 0 screens nothing and gives the results of the
base revision. ``T`` = 255 screens every density but infinities and NaNs,
which are never screened, and a pair whose products are all screened
returns +0 for every J term. Results follow the reference model bit for
bit, and screening changes nothing else at the ports: the input stream,
the buffer release, the quartet counters and the output behave as in
``base``.

A ket with ``L_ket`` from 5 to 7 is read but contributes nothing, because
each of its quartets has ``L`` above 4. Its record length follows the
same formula (31, 45 or 63 words), so the records after it are found.

Bra pair
~~~~~~~~

.. list-table:: Bra pair data
   :header-rows: 1

   * - Word
     - Bits 31:0
     - Bits 63:32
   * - 0
     - ``Px``
     - ``Py``
   * - 1
     - ``Pz``
     - ``p``
   * - 2
     - ``Kb``
     - 0
   * - 3 + i
     - E value ``2i``
     - E value ``2i + 1``, 0 past the last

``P`` is the pair's center and ``p = a + b`` its exponent. ``Kb`` is the
pair's prefactor with ``2 pi^(5/2) / p`` and the Gaussian product factor
applied. ``L_bra = la + lb`` is at most 4. The E values are FP32 in three
lists, x then y then z, numbered in order through the three lists. Each
list holds ``E[i][j][t]`` for ``i`` from 0 to ``la``, ``j`` from 0 to
``lb`` and ``t`` from 0 to ``i + j``, in that nesting, so it has ``(la +
1)(lb + 1)(2 + la + lb) / 2`` values.

.. list-table:: E words and queue space by shells
   :header-rows: 1

   * - ``(la, lb)``
     - Values a list
     - ``NE``
     - Queue words, ``1 + W``
   * - (0, 0)
     - 1
     - 2
     - 6
   * - (1, 0), (0, 1)
     - 3
     - 5
     - 9
   * - (2, 0), (0, 2)
     - 6
     - 9
     - 13
   * - (1, 1)
     - 8
     - 12
     - 16
   * - (3, 0), (0, 3)
     - 10
     - 15
     - 19
   * - (2, 1), (1, 2)
     - 15
     - 23
     - 27
   * - (4, 0), (0, 4)
     - 15
     - 23
     - 27
   * - (3, 1), (1, 3)
     - 24
     - 36
     - 40
   * - (2, 2)
     - 27
     - 41
     - 45

Each bra pair belongs to the last ket batch before it in the stream. The
block tags it with that batch's buffer and places it in the bra queue,
which holds 128 words. A pair enters the queue whole. When the queue has
fewer than ``1 + W`` free words for a pair, the input stream accepts no
beat after the pair's header until the words are free. A pair leaves the
queue when a slice takes it.

Ket buffers
~~~~~~~~~~~

The first ket batch after a core reset goes into buffer 0, and batches
then alternate. A batch is written only into a buffer that all six slices
report free (``SLICE_STATUS`` bits 1 and 2), and the input stream accepts
no beat of it after the header until then. Both buffers are free after a
core reset. A buffer stops being free when a batch starts into it, and
is free again once a newer batch header has been accepted, no pair of
its batch is left in the queue, and no slice is still contracting a pair
of its batch.

Output stream
-------------

The output stream is an AXI4-Stream master with ``tdata``, ``tvalid``,
``tlast`` and ``tready`` only. Each beat carries one Cartesian element of
a bra pair's contribution from one ket batch.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - element value, FP64
   * - 79:64
     - pair identifier, from the pair's header
   * - 87:80
     - element number, from 0
   * - 91:88
     - ``la``
   * - 95:92
     - ``lb``
   * - 127:96
     - 0

A pair gives ``C(la) C(lb)`` beats, where ``C(l) = (l + 1)(l + 2) / 2``
(1, 3, 6, 10 and 15 components), so 1 to 36 beats. Element ``a C(lb) +
b`` is component ``a`` of shell ``la`` with component ``b`` of shell
``lb``. Components are ordered by ``ax`` descending, then ``ay``
descending. The beats of a pair are contiguous and leave in element
order, with ``tlast`` on the last. The order of the pairs is free. It is
the order in which the collector took their results from the slices,
which depends on the slices' load and not on stream order. The block does
not use the pair identifier, so the host gives pairs distinct identifiers
if it must tell them apart.

Registers
---------

The AXI4-Lite slave decodes ``addr[11:2]`` and ignores ``addr[1:0]`` and
``wstrb``, so a write always writes the whole register. Reads of unlisted
addresses return 0, writes to them are ignored, and all responses are
OKAY. ``ID``, ``STATUS``, the counters and ``SLICE_STATUS`` ignore
writes. Reads have no side effects.

.. list-table::
   :header-rows: 1
   :widths: 9 14 7 10 6 54

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x4A450001
     - block identifier
   * - 0x004
     - ``CONTROL``
     - 0
     - RW
     - 0
     - ``run``: the input stream accepts beats only while 1
   * -
     -
     - 8
     - WO
     - 0
     - ``clear_counters``: reads 0. A write of 1 clears ``PAIR_COUNT``,
       ``BEAT_COUNT`` and the quartet counters of all slices, and in
       ``screen-flag`` the FP64 flags of all slices
   * - 0x008
     - ``STATUS``
     - 0
     - RO
     - 0
     - busy: the queue holds a committed pair, a descriptor is being sent to a
       slice, a slice is busy, or the collector, the back-transform or
       the output holds a pair
   * -
     -
     - 1
     - RO
     - 1
     - queue empty: no committed pair in the queue (a pair counts from
       its last word)
   * -
     -
     - 2
     - RO
     - 0
     - queue full: a bra pair at the input waits for queue words
   * -
     -
     - 15:8
     - RO
     - 0
     - words of committed pairs not yet freed, 0 to 128
   * - 0x00C
     - ``IRQ_STATUS``
     - 0
     - RW1C
     - 0
     - ``pair_done``: the last beat of a pair left the output
   * -
     -
     - 1
     - RW1C
     - 0
     - ``framing_error``: a packet was rejected
   * -
     -
     - 2
     - RW1C
     - 0
     - ``table_loaded``: the last beat of a complete Boys table was
       accepted for broadcast to the slices
   * - 0x010
     - ``IRQ_ENABLE``
     - 2:0
     - RW
     - 0
     - one enable for each ``IRQ_STATUS`` bit
   * - 0x014
     - ``PAIR_COUNT``
     - 31:0
     - RO
     - 0
     - pairs completed on the output, wrapping
   * - 0x018
     - ``BEAT_COUNT``
     - 31:0
     - RO
     - 0
     - input beats accepted, discarded beats included, wrapping
   * - 0x020 + 4i
     - ``SLICE_STATUS``\ i
     - 0
     - RO
     - 0
     - slice ``i`` busy: one of its two descriptor slots holds a pair,
       from the pair's first descriptor word until its return has been
       sent
   * -
     -
     - 1
     - RO
     - 1
     - ket buffer 0 free
   * -
     -
     - 2
     - RO
     - 1
     - ket buffer 1 free
   * -
     -
     - 3
     - RO
     - 0
     - FP64 flag: in ``screen-flag`` the sticky FP64 overflow and invalid
       flag of slice ``i`` (FP64 flag below), 0 in ``base`` and
       ``screen``
   * -
     -
     - 31:8
     - RO
     - 0
     - quartets contracted by slice ``i``, wrapping

Unlisted bits read 0. Reset values are those after both resets, and the
Resets section gives what each reset alone changes. ``STATUS`` reads
0x00000002 and each ``SLICE_STATUS`` reads 0x00000006 after reset. A
quartet with ``L_bra + L_ket`` above 4 is skipped and not counted.

``irq`` is 1 while ``IRQ_STATUS & IRQ_ENABLE`` is not 0. It is a
``lite_clk`` register and follows a change of either register within two
``lite_clk`` cycles.

Access rules
~~~~~~~~~~~~

The slave serves one write and one read at a time, and the two channels
are independent. ``AW`` and ``W`` may arrive in either order or together.

A write has taken effect when its ``B`` response is given, so a read
accepted after the response returns the new value. Writes to
``IRQ_STATUS`` and ``clear_counters`` reach the core as commands and
follow the same rule. The exception is the quartet counters in
``SLICE_STATUS``, which clear up to eight ``clk`` cycles after the
response.

A read accepted 4 or more ``clk`` cycles after the event at the ports
shows it in ``IRQ_STATUS`` and the counters (the output beat with
``tlast`` for ``pair_done`` and ``PAIR_COUNT``, an accepted input beat
for ``BEAT_COUNT``), and 16 or more after the failing beat or the
table's last beat for ``framing_error`` and ``table_loaded``.

``run`` is sampled by the core. After a write of 0 the input stream
accepts no beat later than four ``clk`` cycles after the ``B`` response.
A packet stopped between beats continues when ``run`` returns to 1.

FP64 flag
~~~~~~~~~

In ``screen-flag``, bit 3 of ``SLICE_STATUS``\ i is set when slice ``i``,
contracting a pair, makes an FP64 add whose result is an infinity or a
NaN, in one of its partial sums or in the fold of the sums (Hemp-JE
specification, Slice control). A screened product makes no add and sets
nothing. In practice the flag shows a pair with an infinite or NaN
product or density, and that pair's Hermite J then holds an infinity or
a NaN. Which slice takes a pair is not seen at the ports, so the host
reads all six.

Once set, the bit stays set until a write of 1 to ``clear_counters`` or
a core reset clears it, and ``lite_rst_n`` alone does not change it. A
read accepted after the last output beat of a pair shows the flag if
that pair set it and no ``clear_counters`` has acted since. After ``clear_counters`` the bit reads 0 from eight
``clk`` cycles after the ``B`` response on, like the quartet counters,
unless a pair at work sets it again.

Resets
------

``rst_n`` resets the core domain (``clk``) and ``lite_rst_n`` the
AXI4-Lite domain (``lite_clk``). Each pin is asynchronous and active low,
and is synchronized in two stages by the clock of its domain, so a domain
enters and leaves reset on its clock edges. A reset pulse must last at
least four cycles of its domain's clock.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core and the six slices reset. The bra queue empties, pairs in
       flight and output beats not yet sent are lost, ``IRQ_STATUS``,
       ``PAIR_COUNT``, ``BEAT_COUNT`` and the quartet counters clear, and
       both ket buffers become free with their contents lost.
       ``s_axis_tready`` and the AXI4-Lite readys (``awready``,
       ``wready``, ``arready``) are 0 while the core is in reset.
       ``CONTROL`` and ``IRQ_ENABLE`` keep their values, so the input
       stream resumes when the reset ends if ``run`` is 1. The Boys table
       keeps its contents. In ``screen`` and ``screen-flag`` the slices'
       screening thresholds clear to 0, and in ``screen-flag`` the FP64
       flags clear.
   * - ``lite_rst_n`` alone
     - The AXI4-Lite logic resets. ``CONTROL`` and ``IRQ_ENABLE`` clear,
       so the input stream stops and ``irq`` is 0, and a transaction in
       progress is dropped without a response. The core keeps
       ``IRQ_STATUS``, the counters, the FP64 flags and its work, and
       finishes the pairs that it holds.
   * - both
     - Everything above resets, except the Boys table contents.
   * - either
     - Both ends of the command path between the domains reset, and the
       core ignores commands until both domains are out of reset. No
       command is created or repeated by a reset, and a command whose
       write got its ``B`` response before the reset has taken effect.

The table gives the edge by which each output reads 0. Edges are rising
edges of the clock named in the table, counted from 1 at the first edge
of that clock after the pin falls, and the output is sampled at the
edge. The core cannot tell which of its edges meet a ``lite_clk`` edge,
so the figure for ``s_axis_tready`` after ``lite_rst_n`` is that of the
later case, in which ``clk`` edge 1 meets no ``lite_clk`` edge.

.. list-table::
   :header-rows: 1

   * - Reset pin falls
     - Output
     - 0 when sampled at edge
   * - ``rst_n``
     - ``s_axis_tready``
     - 3 of ``clk``
   * - ``rst_n``
     - ``m_axis_tvalid``
     - 5 of ``clk``
   * - ``rst_n``
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - 6 of ``clk``
   * - ``rst_n``
     - ``irq``
     - 8 of ``clk``
   * - ``lite_rst_n``
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - 3 of ``lite_clk``
   * - ``lite_rst_n``
     - ``s_axil_bvalid``, ``s_axil_rvalid``
     - 4 of ``lite_clk``
   * - ``lite_rst_n``
     - ``irq``
     - 5 of ``lite_clk``
   * - ``lite_rst_n``
     - ``s_axis_tready``
     - 9 of ``clk``

A beat or register write accepted before the logic behind it enters
reset is lost with the rest of that domain's state. A packet cut short
by a core reset is lost, and the block takes the next beat that it
accepts as a header beat. A transfer that the
master offers while the readys are 0 is held by the master and accepted
after the reset ends, and a transfer offered in the first cycle after a
reset ends is accepted like any other. The slices leave reset at least
one ``clk`` cycle after the spine, and ``s_axis_tready`` rises only once
they are out of reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A read and a write of one register accepted in the same
       ``lite_clk`` cycle
     - The read returns the value before the write.
   * - A write to ``CONTROL`` or ``IRQ_STATUS`` while the core is in reset
     - No transfer happens, because the AXI4-Lite readys are 0. The
       master holds the write, and it is accepted after the reset ends.
   * - An event and a write-one-to-clear of the same ``IRQ_STATUS`` bit
       in one core cycle
     - The bit stays set.
   * - An event and ``clear_counters`` acting on the same counter in one
       core cycle
     - The order is free, and the event may or may not be counted.
   * - An add that sets the FP64 flag of a slice in the core cycle in
       which ``clear_counters`` clears it (``screen-flag``)
     - The flag stays set.
   * - A bra pair arrives while the queue has fewer than ``1 + W`` free
       words
     - The input stream accepts no beat after the pair's header until
       the whole descriptor fits. Nothing is dropped.
   * - The output is stalled (``m_axis_tready`` held at 0)
     - The back-transform stops and the collector takes no more results.
       Slices keep finished pairs, and a slice whose two descriptor slots
       both hold pairs takes no new one. The queue then fills, and the
       input stream stops at the next pair that does not fit, or at the
       next ket batch whose buffer is still in use. Work resumes with no
       loss when the output drains.
   * - A ket batch arrives while slices still contract pairs of the
       previous batch
     - It goes into the other buffer once all six slices report that
       buffer free. Until then the input stream accepts no beat of it
       after the header.
   * - A Boys table arrives while work is in flight
     - It is held until the queue is empty and all slices are idle, then
       written into all slices. The input stream accepts no beat of it
       after the header, and no later packet, until its last beat has
       been accepted for broadcast, and ``table_loaded`` is set then. No
       slice reads the table before its last word has been written.
   * - Pairs finish in several slices at once
     - The order of the pairs on the output is free (the collector's
       order). The elements of one pair leave in element order.

Framing errors
--------------

The stream input checks each packet against its header. A packet that
fails sets ``framing_error`` once. A bad header and a bra pair are
discarded from the failing beat on. A ket batch or Boys table that fails
on its beat count has already been broadcast in part. Its beats up to and
including the failing beat are written into the slices, the failing beat
as the packet's last, and the discard starts with the next beat. The
discard runs up to and including the next beat with ``tlast``. When the
failing beat itself carries ``tlast``, nothing more is discarded and the
next beat starts a new packet. Discarded beats are counted in
``BEAT_COUNT``.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Fault
     - Failing beat
     - Effect
   * - kind not 1, 2 or 3
     - header
     - Nothing is written. Later pairs belong to the previous batch.
   * - ``W`` = 0 in a ket batch or bra pair
     - header
     - As above.
   * - ``W`` is not ``3 + NE`` in a bra pair
     - header
     - As above.
   * - ``L_bra`` above 4
     - header
     - As above.
   * - ``tlast`` on the header beat
     - header
     - As above.
   * - ``tlast`` before the last beat that the header gives
     - the beat with ``tlast``
     - A bra pair is dropped and does not enter the queue. A ket batch has
       been written in part, and the pairs after it, up to the next ket
       batch, have undefined results. A Boys table has been written in
       part, so the table is undefined until the next complete table, and
       so are the results of pairs with a quartet in between.
   * - no ``tlast`` on the last beat that the header gives
     - that beat
     - As above for a short packet. The discard runs on to the next
       ``tlast``.

Undefined results
~~~~~~~~~~~~~~~~~

The block defines no result for the following inputs, which the host must
not send. The block does not flag them.

* A bra pair before the first ket batch after a core reset. The block
  tags it with ket buffer 0.
* A bra pair whose ``NE`` does not match its ``la`` and ``lb`` as in the
  table of E words above. A pair whose ``1 + W`` exceeds the 128 queue
  words cannot enter the queue and stops the input stream until a
  core reset.
* A ket batch whose ket count needs more records than its ``W`` words
  hold, so that a record runs past word ``W``.
* A pair with a quartet of ``L`` at most 4 while no complete table is
  loaded, which is the case after power-up before the first table and
  after a table load cut short by a framing error or a core reset.
