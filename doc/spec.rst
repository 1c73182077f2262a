Hemp-JE specification
=====================

Hemp-JE is the Coulomb (J-matrix) engine of the quantum chemistry
accelerator. Host software sends bra primitive pairs and batches of ket
densities that are already in the Hermite basis. Six identical slices
compute, for every bra pair and every ket of its batch, the Hermite
Coulomb tensor and its contraction with the ket density. A spine of top
logic between the two rows of slices parses the input stream, queues bra
pairs, broadcasts ket batches, collects the Hermite J of finished pairs
and back-transforms it to Cartesian elements on the output stream.

The block is built in ASAP7 for 1.05 GHz at the SS corner (0.63 V,
100 C). This document is the specification: the packet formats, the
arithmetic that the reference model repeats bit for bit, every unit and
its pipeline, the register map, resets, clocks, scan, the floorplan and
the budgets.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
   * - Slice
     - ``je_slice``
     - ``u_slice_0`` to ``u_slice_5``, one hardened layout
   * - Top
     - ``je_top``
     - the block

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 952 ps
     - top port, core clock of both levels
   * - ``lite_clk``
     - 1,904 ps
     - top port, ``clk`` divided by two outside the block, rising edges
       aligned with ``clk``

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1, every clock at 100 MHz).

The sizing parameter ``LANES`` (lanes per slice) is a constant of the
package ``je_pkg`` and is never overridden on an instance. It is 1. The
first synthesis gave 90,029 cells a slice at two lanes and 57,838 at one,
and one lane brings six slices and the top nearest the planned 300,000
cells (the first synthesis record in ``runs/`` gives the figures).

Arithmetic
----------

All floating-point arithmetic follows the rules below. The reference
model in ``model/`` implements the same rules with exact integer
arithmetic, so every result of the RTL is compared bit for bit.

* Formats are IEEE 754 binary32 (FP32) and binary64 (FP64).
* An input whose exponent field is zero is taken as a zero of its sign
  (subnormal inputs are flushed).
* Each operation computes its exact result and rounds it once, to
  nearest with ties to even, to the format's precision with an unbounded
  exponent. A rounded result whose magnitude is below the smallest normal
  number becomes a zero with the sign of the exact result. A rounded
  result at or above two to the power of the format's maximum exponent
  plus one becomes an infinity of its sign.
* An exact zero sum has the IEEE sign: positive unless both terms are
  negative zeros. A zero product has the exclusive-or of the signs.
* A NaN input, zero times infinity, or the sum of opposite infinities
  gives the canonical NaN (FP32 ``0x7FC00000``, FP64
  ``0x7FF8000000000000``). Otherwise infinities follow IEEE 754.
* Conversion from FP32 to FP64 is exact (a subnormal FP32 becomes zero, a
  NaN the canonical FP64 NaN).

The operations are:

.. list-table::
   :header-rows: 1

   * - Name
     - Result
   * - ``fma32(a, b, c, k)``
     - FP32, ``round(sa * a * b + sc * k * c)`` with ``k`` in {0, 1, 2,
       3}. The signs ``sa`` and ``sc`` are +1 or -1. With ``k`` = 0 the
       addend is absent and the result is ``round(sa * a * b)``; ``c`` is
       then not read, even if it is a NaN.
   * - ``mul32(a, b)``
     - FP32, ``fma32(a, b, -, 0)``
   * - ``add64(a, b)``
     - FP64, ``round(a + b)``
   * - ``fma64(a, b, c)``
     - FP64, ``round(a * b + c)``

The small integer ``k`` is applied exactly before the single rounding.

Hermite indices
~~~~~~~~~~~~~~~

A Hermite index ``(t, u, v)`` has the order ``N = t + u + v``. The
canonical order of all indices with ``N`` at most ``l`` is by ``N``
ascending, then ``t`` descending, then ``u`` descending. Their count is
``H(l) = (l + 1)(l + 2)(l + 3) / 6``: 1, 4, 10, 20 and 35 for ``l`` = 0
to 4. Index 0 is ``(0, 0, 0)``, indices 1 to 3 are ``(1, 0, 0)``,
``(0, 1, 0)``, ``(0, 0, 1)``, indices 4 to 9 are ``(2, 0, 0)``,
``(1, 1, 0)``, ``(1, 0, 1)``, ``(0, 2, 0)``, ``(0, 1, 1)``,
``(0, 0, 2)``.

Cartesian components of a shell of momentum ``l`` are ``(ax, ay, az)``
with ``ax + ay + az = l``, ordered by ``ax`` descending, then ``ay``
descending.

Work model
----------

The host sends three packet kinds on the input stream, each ending with
``tlast``.

* A Boys table packet loads the 256-word Taylor table into every slice.
* A ket batch packet is broadcast into one of the two ket buffers of
  every slice.
* A bra pair packet is queued at the top. The dispatcher hands each
  queued pair to a slice that has a free descriptor slot.

Each bra pair belongs to the ket batch that precedes it in stream order,
and the dispatcher tags it with that batch's ket buffer. A slice contracts
the pair against every ket of that batch, one primitive quartet (the pair
against one ket primitive) after another, in the batch's ket order. When
the last ket is done, the slice folds the pair's partial sums into its
Hermite J and returns the J words followed by the pair's E coefficients.
The top applies the E coefficients with one FP64 multiply-add unit and
sends each Cartesian element as one 128-bit beat. The host sums the
contributions of a pair over batches.

A quartet is defined for ``L = L_bra + L_ket`` at most 4. A quartet with
a larger ``L`` is skipped and contributes nothing.

Ket buffers and batch release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has two ket buffers, 0 and 1. Batches use them alternately:
the first batch after reset goes into buffer 0. A slice reports each
buffer as free in its status word. After reset both are free. A buffer
stops being free when a batch starts to arrive in it, and becomes free
again when both hold:

* the dispatcher has closed it, because a newer ket batch header has been
  accepted and no pair of its batch is left in the bra queue, and
* the slice holds no pair of that batch whose contraction is not
  finished.

The dispatcher closes a buffer with a close message on the broadcast
bus. It starts a batch into a buffer only when all six slices report it
free, and stalls the input stream until then. A slice starts no quartet
of a pair before the last beat of the pair's batch has been written.

Descriptor slots and E coefficients
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has two descriptor slots, 0 and 1. Slot ``s`` keeps the pair's
geometry in flops and its E coefficients in words 64 to 127 of R bank
``s``. A slot is taken when the dispatcher sends a descriptor into it and
is freed when the last E word of its pair has been returned to the
collector. Three pairs can then be live in a slice (one draining, one
contracting and one waiting) only if the draining pair's return has
finished, so a pair's E coefficients are never overwritten before they
are returned.

The dispatcher keeps a credit count for each slice, two after reset. It
sends a descriptor only to a slice with a credit and takes one credit;
the slice returns one with a ``bra_credit`` pulse when it frees a slot.
Descriptors go to the slices in the order of the queue, to the lowest
numbered slice with a credit, starting the search after the slice that
took the last one.

Boys table loads
~~~~~~~~~~~~~~~~

A Boys table packet is held at the dispatcher until the bra queue is
empty and every slice reports itself idle. It is then broadcast, and no
later packet is taken from the input stream until its last beat is
broadcast. Each slice also stops its Boys evaluator while a table write
is in progress, so no quartet mixes two tables. Table contents survive a
core reset; after power-up the host loads the table before the first
batch.

Input stream
------------

The input stream is a 256-bit AXI4-Stream slave. Beat ``n`` of a packet
holds words ``4n`` to ``4n + 3``, word ``w`` in ``tdata[64w + 63 : 64w]``.
Every packet starts with a header beat whose word 0 is the header word.
Words 1 to 3 of the header beat are ignored. The packet's data words
follow in the next beats, and the unused words of its last beat are
ignored. The block accepts at most one beat in four cycles.

.. list-table:: Header word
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
     - reserved, screening threshold
     -
   * - 31:16
     -
     -
     - pair identifier (bits 31:16)
   * - 39:32
     -
     - data words ``W`` (1 to 255)
     - data words ``W``
   * - 47:40
     -
     - ket count
     - E words ``NE``

Other bits are zero. A Boys table packet has 64 data beats, which are
table words 0 to 255 in order.

Ket batch data
~~~~~~~~~~~~~~

The header word is written to word 0 of the ket buffer and the ``W``
data words to words 1 to ``W``. Each ket primitive is a record of
``3 + ceil(H(L_ket) / 2)`` words, the records packed one after another:

.. list-table::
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
     - ``L_ket`` in bits 2:0, other bits zero
     - zero
   * - 3 + i
     - density ``D[2i]``
     - density ``D[2i + 1]``, zero past the last

``Q`` is the ket center, ``q`` its exponent. ``D[k]`` is the Hermite
density of index ``k`` in canonical order, with the ket's normalization,
its ``1/q`` factor and the Hermite sign ``(-1)^(t + u + v)`` already
applied by the host. All are FP32.

Bra pair data
~~~~~~~~~~~~~

.. list-table::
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
     - zero
   * - 3 + i
     - E value ``2i``
     - E value ``2i + 1``, zero past the last

``P`` is the pair's center and ``p = a + b`` its exponent. ``Kb`` is the
pair's prefactor with ``2 pi^(5/2) / p`` and the Gaussian product factor
applied. ``L_bra = la + lb`` is at most 4. The E values are FP32 in three
lists, x then y then z. Each list holds ``E[i][j][t]`` for ``i`` from 0
to ``la``, ``j`` from 0 to ``lb``, ``t`` from 0 to ``i + j``, in that
nesting. A list has ``(la + 1)(lb + 1)(2 + la + lb) / 2`` values, and
``NE = ceil(3 * list / 2)`` words: 12 for a pp pair and 41 for a dd pair.
``W`` is ``3 + NE``.

Framing errors
~~~~~~~~~~~~~~

A packet whose kind is not 1 to 3, whose ``W`` is zero or does not agree
with ``NE`` or the beat count, or whose ``L_bra`` exceeds 4 sets the
``framing_error`` bit of ``IRQ_STATUS``. The stream input then discards
beats up to and including the next ``tlast``. A bra pair is checked
before it enters the queue and is dropped. A ket batch or Boys table whose
``tlast`` comes early or late has already been broadcast in part; its
buffer or table contents are then undefined until they are loaded again.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Memories
   * - ket store
     - writes broadcast beats as 64-bit words into a ket buffer, serves
       ket geometry to setup and density words to the lanes
     - 2 x ``fakeram_256x64``
   * - Boys table
     - Taylor table, written by broadcast
     - 1 x ``fakeram_256x64``
   * - quartet setup
     - ``P - Q``, ``rho``, ``T``, prefactor powers, on one FP32 FMA
       pipeline
     -
   * - Boys evaluator
     - ``F_m(T)`` and the seeds ``R(n)_000``, on one FP32 FMA pipeline
     -
   * - recursion
     - McMurchie-Davidson steps on ``LANES`` FP32 FMAs, levels ``n >= 1``
       in a level register file, level 0 into an R bank
     - 2 x ``fakeregfile_128x64`` (R bank 0 and 1)
   * - crossbar
     - loads a finished tensor into an R window, double-buffered in
       flops; each lane selects any window term
     -
   * - lanes
     - ``LANES`` FP32 products and FP64 partial sums
     -
   * - J store
     - folds the partial sums into Hermite J, queues J words and returns
       them with the E words
     - 1 x ``fakeregfile_64x64``
   * - control
     - descriptor slots, quartet sequencing, batch release, status
     -

Quartet setup
~~~~~~~~~~~~~

For a bra pair ``(P, p, Kb)`` and a ket ``(Q, q)`` with ``L = L_bra +
L_ket``, setup computes, with every step one FP32 operation of the
arithmetic section:

.. code-block:: text

   X  = fma32(Px, 1.0, Qx, 1) with the addend negated      (Y, Z alike)
   s  = fma32(p, 1.0, q, 1)
   pq = mul32(p, q)
   d2 = mul32(X, X);  d2 = fma32(Y, Y, d2, 1);  d2 = fma32(Z, Z, d2, 1)
   y  = bits(0x5F3759DF - (bits(s) >> 1))
   three times:
      a = mul32(s, y)
      e = fma32(a, y, 1.0, 1) with the product negated
      h = mul32(y, 0.5)
      y = fma32(h, e, y, 1)
   r2   = mul32(y, y)
   rho  = mul32(pq, r2)
   T    = mul32(rho, d2)
   w[0] = mul32(Kb, y)
   c    = mul32(rho, -2.0)
   w[n] = mul32(w[n-1], c)           for n = 1 to L

``bits`` is the 32-bit pattern of an FP32 value, and the subtraction is
modulo two to the 32. ``y`` approximates ``1 / sqrt(p + q)``, ``T`` is
``rho |P - Q|^2``, and ``w[n]`` is ``Kb (p + q)^(-1/2) (-2 rho)^n``.

Boys evaluator
~~~~~~~~~~~~~~

The table holds ``F_j(T0)`` for ``j`` = 0 to 7 at the grid points ``T0 =
g / 4``, ``g`` = 0 to 63. Word ``4g + i`` holds ``F_2i`` in bits 31:0 and
``F_(2i+1)`` in bits 63:32. For ``T < 15.875`` (false for a NaN):

.. code-block:: text

   g  = floor(4 T + 0.5), limited to 0 to 63
   T0 = g / 4 (exact)
   d  = fma32(T, 1.0, T0, 1) with the addend negated
   d1 = mul32(d, -1.0);  d2 = mul32(d, -0.5);  d3 = mul32(d, 0xBEAAAAAB)
   for m = 0 to L:
      u    = fma32(f[m+3], d3, f[m+2], 1)
      u    = fma32(u, d2, f[m+1], 1)
      F[m] = fma32(u, d1, f[m], 1)

where ``f[j]`` is the table value ``F_j(T0)`` of grid point ``g``. For
``T`` at or above 15.875 the asymptotic form is used:

.. code-block:: text

   y  = bits(0x5F3759DF - (bits(T) >> 1)), then the three iterations of setup with s = T
   F[0] = mul32(y, 0x3F62DFC5)                   (sqrt(pi) / 2)
   y2   = mul32(y, y)
   for m = 0 to L - 1:
      c      = mul32(y2, m + 0.5)
      F[m+1] = mul32(F[m], c)

The seeds are ``seed[n] = mul32(w[n], F[n])`` for ``n`` = 0 to ``L``.

The grid and its four Taylor terms hold ``F_m`` to about 6e-6 relative
error. The asymptotic form leaves out the ``exp(-T)`` terms, which matter
most for ``F_4`` just above the switch. The grid fills the 256-word table,
so the switch cannot move higher without a larger table or a coarser
grid. The reference model's documentation gives the measured accuracy of
the Cartesian results in each range.

Recursion
~~~~~~~~~

``R(n)_000 = seed[n]``. For ``n`` from ``L - 1`` down to 0, and each
index ``(t, u, v)`` with ``1 <= t + u + v <= L - n`` in canonical order:

.. code-block:: text

   if t > 0:  R(n)_tuv = fma32(X, R(n+1)_(t-1)uv, R(n+1)_(t-2)uv, t - 1)
   elif u > 0: R(n)_tuv = fma32(Y, R(n+1)_t(u-1)v, R(n+1)_t(u-2)v, u - 1)
   else:      R(n)_tuv = fma32(Z, R(n+1)_tu(v-1), R(n+1)_tu(v-2), v - 1)

With ``k`` = 0 the addend is absent. The quartet's tensor is ``R[i] =
R(0)`` of canonical index ``i``, for ``i`` below ``H(L)``. An FP32 FMA
has five pipeline stages, and a dependent step issues at most six cycles
after the step that produces its operand, forwarding included. The
sequencer never issues a step before its operands exist.

R bank word ``w`` of the bank being built holds ``R[2w]`` in bits 31:0
and ``R[2w + 1]`` in bits 63:32, for words 0 to 17. Words 64 to 127 hold
the E words of the slot's pair, E word ``i`` at word ``64 + i``.

Contraction and partial sums
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a quartet, the bra terms are ``b`` = 0 to ``NB - 1`` with ``NB =
H(L_bra)`` and the ket terms ``k`` = 0 to ``NK - 1`` with ``NK =
H(L_ket)``, both in canonical order. Each product is

.. code-block:: text

   p(b, k) = mul32(R[index(b + k)], D[k])

where ``b + k`` adds the two Hermite indices component by component. The
products of a pair are accumulated in FP64 partial sums ``S[b][r]`` with
``r`` below ``m = ceil(LANES * S / NB)`` and ``S`` = 4, the stages of the
FP64 adder: ``m`` is 4 for ``NB`` = 1 and 1 otherwise with one lane, and
8 for ``NB`` = 1, 2 for ``NB`` = 4 and 1 otherwise with two. The sums start at +0 when the pair starts. Within a
quartet the products are taken with ``k`` outer and ``b`` inner, and
product ``(b, k)`` is added to ``S[b][kappa mod m]``:

.. code-block:: text

   S[b][r] = add64(S[b][r], fp64(p(b, k)))

``kappa`` counts the ket terms of the pair, from 0 at its first quartet
and continuing across its quartets. So consecutive products into one sum
are ``NB * m`` products apart, at least ``S`` cycles at full issue. The
lanes take the products in this order, ``LANES`` a cycle.

When the last quartet of the pair is done, each bra term's sums are
folded in order:

.. code-block:: text

   J[b] = S[b][0];  J[b] = add64(J[b], S[b][r])   for r = 1 to m - 1

A pair with no quartet (an empty batch, or all skipped) returns ``J[b]``
= +0 after folding.

Hermite return
~~~~~~~~~~~~~~

A slice returns a finished pair as ``1 + NB + NE`` words on its hermite
port: the pair's header word, then ``J[0]`` to ``J[NB - 1]`` as FP64, then
its ``NE`` E words as received.

Top
---

Back-transform
~~~~~~~~~~~~~~

For a pair with shells ``la`` and ``lb``, each Cartesian element is a
component ``a`` of shell ``la`` and a component ``b`` of shell ``lb``, ``a``
outer and ``b`` inner, numbered from 0. Its value uses the E values as
FP64 (``Ex[i][j][t]`` from the x list and so on):

.. code-block:: text

   acc_x = +0
   for t = 0 to ax + bx:
      acc_y = +0
      for u = 0 to ay + by:
         acc_z = +0
         for v = 0 to az + bz:
            acc_z = fma64(Ez[az][bz][v], J[index(t, u, v)], acc_z)
         acc_y = fma64(Ey[ay][by][u], acc_z, acc_y)
      acc_x = fma64(Ex[ax][bx][t], acc_y, acc_x)

An implementation may share ``acc_z`` and ``acc_y`` values between
elements, since they depend only on their own indices.

Output stream
~~~~~~~~~~~~~

The output stream is a 128-bit AXI4-Stream master. Each beat is one
element:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - element value, FP64
   * - 79:64
     - pair identifier
   * - 87:80
     - element number
   * - 91:88
     - ``la``
   * - 95:92
     - ``lb``
   * - 127:96
     - zero

``tlast`` marks the last element of a pair. Pairs leave in the order in
which the collector took their returns.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered in the spine
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains
   * - ``broadcast_valid``
     - in
     - 1
     - a broadcast message this cycle
   * - ``broadcast_kind``
     - in
     - 2
     - 0 Boys table beat, 1 ket batch beat, 2 close
   * - ``broadcast_buffer``
     - in
     - 1
     - ket buffer of a ket beat or a close
   * - ``broadcast_first``, ``broadcast_last``
     - in
     - 1
     - first and last beat of the packet
   * - ``broadcast_data``
     - in
     - 256
     - the beat
   * - ``bra_valid``
     - in
     - 1
     - a descriptor word this cycle
   * - ``bra_first``, ``bra_last``
     - in
     - 1
     - header word and last word of the descriptor
   * - ``bra_buffer``
     - in
     - 1
     - ket buffer of the pair's batch, valid with ``bra_first``
   * - ``bra_data``
     - in
     - 64
     - header word, then the ``W`` data words
   * - ``bra_credit``
     - out
     - 1
     - one-cycle pulse, a descriptor slot was freed
   * - ``hermite_request``
     - out
     - 1
     - a finished pair waits to be returned
   * - ``hermite_grant``
     - in
     - 1
     - one-cycle pulse, the collector takes the next return
   * - ``hermite_valid``
     - out
     - 1
     - a return word this cycle
   * - ``hermite_first``, ``hermite_last``
     - out
     - 1
     - first and last word of a return
   * - ``hermite_data``
     - out
     - 64
     - the word
   * - ``status``
     - out
     - 32
     - status word
   * - ``config_clear``
     - in
     - 1
     - one-cycle pulse, clears the quartet counter

Every slice port is driven by a flop or lands on a flop inside the slice.
Descriptor words arrive one a cycle with no gaps. After a grant the slice
sends the whole return, starting within eight cycles and dropping
``hermite_request`` with the first word. It may leave cycles without a
word, because the E words are read from the R bank in cycles that the
window load does not use.

.. list-table:: Slice status word
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - busy: a pair is held, in progress or waiting to be returned
   * - 1
     - ket buffer 0 free
   * - 2
     - ket buffer 1 free
   * - 3
     - reserved, reads 0
   * - 7:4
     - zero
   * - 31:8
     - quartet counter: quartets contracted, wrapping

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
   * - west
     - ``s_axis_tdata[255:0]``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready``
     - ``clk``
   * - west
     - ``clk``, ``lite_clk``, ``rst_n``, ``lite_rst_n``
     -
   * - east
     - ``m_axis_tdata[127:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tready``
     - ``clk``
   * - north
     - ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_awready``,
       ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``,
       ``s_axil_wready``, ``s_axil_bresp[1:0]``, ``s_axil_bvalid``,
       ``s_axil_bready``, ``s_axil_araddr[11:0]``, ``s_axil_arvalid``,
       ``s_axil_arready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``,
       ``s_axil_rvalid``, ``s_axil_rready``, ``irq``
     - ``lite_clk``
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[52:0]``, ``scan_out[52:0]``
     -

Scan chains 0 to 47 are the slices' (chain ``8i + c`` is chain ``c`` of
slice ``i``), 48 to 51 the spine's ``clk`` chains and 52 its ``lite_clk``
chain. Every top port is registered next to its pins, except the ready of
each slave port, which is also gated by its domain's synchronized reset.

Registers
---------

The AXI4-Lite slave has 32-bit registers at word addresses. Reads of
other addresses return 0 and writes to them are ignored; every response
is OKAY. ``wstrb`` is ignored: every write writes the whole word.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - ``0x4A450001``
   * - 0x004
     - ``CONTROL``
     - RW
     - bit 0 ``run``: the input stream accepts beats only while it is 1;
       bit 8 ``clear_counters``: writing 1 clears ``PAIR_COUNT``,
       ``BEAT_COUNT`` and every slice's quartet counter, and reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 busy (queue not empty, a slice busy, or output pending); bit
       1 queue empty; bit 2 queue full; bits 15:8 queue words in use
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - bit 0 ``pair_done``: the last beat of a pair left the output; bit 1
       ``framing_error``; bit 2 ``table_loaded``: the last beat of a Boys
       table packet was broadcast
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - bits 2:0, one for each ``IRQ_STATUS`` bit
   * - 0x014
     - ``PAIR_COUNT``
     - RO
     - pairs completed on the output
   * - 0x018
     - ``BEAT_COUNT``
     - RO
     - input beats accepted
   * - 0x020 + 4i
     - ``SLICE_STATUS``\ i
     - RO
     - status word of slice ``i``, ``i`` = 0 to 5

``irq`` is 1 while ``IRQ_STATUS & IRQ_ENABLE`` is not zero.

Clock domains and commands
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core cannot tell which of its edges meet a ``lite_clk`` edge. State
that changes on events (``IRQ_STATUS``, the counters) therefore lives in
the ``clk`` domain, and ``lite_clk`` logic only samples it. ``CONTROL``
and ``IRQ_ENABLE`` live in the ``lite_clk`` domain and are levels, which
the core samples. A write to ``IRQ_STATUS`` or a write of 1 to
``clear_counters`` reaches the core as a command: the ``lite_clk`` side
stores the written value and inverts a toggle flop, and the core acts in
the first core cycle in which its copy of the toggle differs, then copies
it. An event and a clear of the same bit in one core cycle leave the bit
set.

Resets
~~~~~~

``rst_n`` and ``lite_rst_n`` are asynchronous at the pins, active low.
Each passes through a two-stage synchronizer clocked by its own clock, so
both its assertion and its release reach the logic on a clock edge. The
synchronized reset drives the domain's synchronous resets and the gate on
its slave readys, so a ready falls in the cycle in which the logic behind
it enters reset. Slices get a registered copy of the core reset from the
spine.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` alone
     - All core logic and the six slices reset: the bra queue empties,
       in-flight pairs and output beats are lost, ``IRQ_STATUS`` and the
       counters clear, both ket buffers become free. ``s_axis_tready``
       and the four AXI4-Lite readys are 0 while the core is in reset.
       ``CONTROL`` and ``IRQ_ENABLE`` keep their values. The Boys table
       keeps its contents.
   * - ``lite_rst_n`` alone
     - The ``lite_clk`` logic resets: ``CONTROL`` and ``IRQ_ENABLE``
       clear, so ``run`` is 0 and the input stream stops accepting beats,
       ``irq`` is 0, and a transaction in progress is dropped. The core
       keeps its state and finishes the pairs it holds.
   * - either
     - Both ends of the command toggle return to their reset value, and
       the core ignores the toggle until both domains are out of reset,
       so no command is created, repeated or lost by a reset.

Throughput
----------

A slice sustains one primitive quartet of ``L`` = 4 every ``100 /
LANES`` cycles for every class: 100 cycles with one lane, 50 with two. The
lanes take ``LANES`` products a cycle through quartet, pair and batch
switches. The (2, 2) class has 100 products and sets the rate. Setup, Boys
evaluation, recursion and window load of later quartets run ahead of the
contraction, and the next pair's descriptor waits in the slice.

With one lane each front-end engine runs one quartet context, and the
recursion issues one step a cycle. With two lanes the setup engine runs
two contexts and the Boys engine three, so that their latency of about 85
cycles still gives a quartet in under 50.

Clocks and clock trees
----------------------

``clk`` and ``lite_clk`` enter on the west edge beside the spine. ``clk``
clocks the slices and all spine flops except the AXI4-Lite registers. Each
slice has its own tree from its ``clk`` pin. The top's tree runs east
along the spine and balances the clock pins of the six slices against
the spine's ``clk`` registers, using the insertion delay that the
slice's timing view gives for its clock pin. A spine flop and a slice
flop then see the same edge at about the same time.

``lite_clk`` drives only the AXI4-Lite registers and scan chain 52. Its
tree is built to the insertion delay of the spine's ``clk`` registers.
A short tree for these few flops would leave the spine's ``clk``
registers, which sit at the depth of the slice flops, several hundred
picoseconds later. Paths from ``lite_clk`` to ``clk`` would then need
that much hold padding at FF, and paths the other way would lose as
much setup.

The rising edges of ``lite_clk`` fall on every other rising edge of
``clk``, so paths between the two clocks are timed as synchronous and
get one ``clk`` period. In each direction they carry 20 ps more
uncertainty than paths within one clock, 50 ps for setup and 28 ps for
hold. The 20 ps covers the skew between the two clock pins, which comes from
the divider outside the block and which the block cannot see, and the
mismatch left between two trees that are built separately.

Port budgets count from the mean clock arrival at the block's registers,
so the trees keep the registers on port paths close to that mean.

Clock gates are the library's integrated gating cell (``ICGx1``),
instantiated only through the wrapper ``je_clock_gate``. Synthesis
infers no other gates. Their test enable is driven by ``scan_en``, so
in shift mode all gated flops are clocked and shift. Gates head
register groups that load in bursts, such as the R window, the partial
sums, the Boys evaluator's records and the descriptor slots. The tree of
a clock is built through its gates, and the flops behind a gate are
leaves of that clock.

Scan
----

Scan is full. Synthesis maps flops to plain flip-flops, and the flow
swaps each for the scan flop of the same drive after the floorplan
(``DFFHQNx1`` to ``SDFHx1``, ``DFFLQNx1`` to ``SDFLx1`` and so on).
ASAP7 has no scan flop with an asynchronous reset, which is why the
slices and the spine reset synchronously. The only flops left off the
chains are the four stages of the two reset synchronizers at the top.
Their first stage samples an asynchronous pin, and leaving them plain
keeps the reset path the same in shift mode as in functional mode.

Flops are grouped by the clock pin that their clock net leads back to
through buffers and clock gates, and each group is cut into separate
chains. No chain mixes clocks, and each chain shifts on one balanced
tree, so no lockup latches are needed. Within a group the flops are
ordered along 16 vertical strips of the outline, up one strip and down
the next, and the order is cut into chains of equal length.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Chains
     - Top ports
   * - slice ``i``
     - ``clk``
     - 8
     - ``scan_in[8i + 7 : 8i]``, ``scan_out[8i + 7 : 8i]``
   * - top
     - ``clk``
     - 4
     - ``scan_in[51:48]``, ``scan_out[51:48]``
   * - top
     - ``lite_clk``
     - 1
     - ``scan_in[52]``, ``scan_out[52]``

A slice's chains run straight to top ports and pass through no other
slice and no spine flop. The counts are constants of ``je_pkg`` and of
the flow's settings. They are set from the flop counts of the first
synthesis so that chains of both levels have about the same length, and
the lengths are recorded with the first placement run.

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run
at 100 MHz. In functional mode both are 0. Neither changes within a
mode, so neither is timed as a signal. The tester has 40% of the
shift period (4 ns) outside the block at each scan port. Neighbouring
flops of a chain are joined almost directly, so hold is the concern in
shift, and it is checked at SS and FF with the 8 ps hold uncertainty.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Use
     - Width, pitch
   * - slice and spine
     - M1, M2
     - rails along the rows
     - 0.018 um
   * - slice and spine
     - M5
     - straps, joined to the macros' M4 supply pins
     - 0.120 um at 5.4 um
   * - slice and spine
     - M6
     - straps, in a slice run to its boundary as its supply pins
     - 0.288 um at 5.4 um
   * - top
     - M8, M9
     - mesh over the whole die, joined to the slices' M6 pins and to
       the spine's M6 straps
     - 1.6 um at 20 um

A slice uses no layer above M6, so the top can cross it on M7 and cover
it with the mesh. Via cuts between M6 and M9 stand 0.114 um apart,
because the default via arrays break the V6 to V8 spacing rules.

Each rail is fed from a separate array of bumps at 40 um pitch, each bump
a 16 um pad on the rail's M9 straps. The top's IR analysis feeds the
rails at these pads. Cell power comes from the workload's activity,
and 4 mW is added on each SRAM macro. The 37 macros (six in each slice
and the bra queue) add 37 x 4 = 148 mW.

Static IR drop is at most 3% of the supply on each rail, from bump to
cell. A cell in a slice is fed through the top's grid down to the
slice's M6 pins and then through the slice's grid, so the two drops
add. The limit is shared as 1.0% inside a slice, measured from its M6
pins, and 2.0% in the top's grid, measured from the bumps to the slice
pins and the spine cells. The top takes the larger share because its
grid carries the current of six slices and the spine, down a via stack
from M9 to M6 at each slice pin, while a slice's grid carries one
slice's current over its outline on straps 5.4 um apart. Each level
is analysed alone. A slice is fed at full supply on its M6 pins, and the
top treats each slice as a load that draws the power of the slice's own
run.

Timing budgets
--------------

Every path meets 952 ps at SS (0.63 V, 100 C) with 30 ps setup
uncertainty and 5% derates, early and late, on cells and nets. Hold is
checked at SS and FF with 8 ps uncertainty. The memory models have only
a typical view (218 ps clock to output, 50 ps setup), so they carry a
10% derate, and figures that rest on them are estimates. The
setup of a scan flop at SS is about 30 ps at ordinary slews.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Budget
     - Sum
     - Result
   * - ``clk`` period
     - 1 / 1.05 GHz = 952.4 ps, rounded down
     - 952 ps
   * - ``lite_clk`` period
     - 2 x 952 ps
     - 1,904 ps
   * - flop to flop
     - 952 - 30 uncertainty
     - 922 ps of derated delay, about 25 levels of logic
   * - macro read to flop
     - 952 - 30 uncertainty - 218 x 1.10 clock to output - 30 setup
     - 652 ps derated, 652 / 1.05 = about 620 ps of logic and wire
   * - input stream
     - 952 - 430 outside
     - 522 ps, 492 ps after uncertainty
   * - output stream
     - 952 - 380 outside
     - 572 ps, 542 ps after uncertainty
   * - AXI4-Lite ports
     - 1,904 - 950 outside
     - 954 ps, 924 ps after uncertainty
   * - between ``clk`` and ``lite_clk``
     - 952 - (30 + 20) setup uncertainty
     - 902 ps, hold 8 + 20 = 28 ps
   * - spine flop to slice flop
     - 952 - 30 uncertainty
     - 922 ps for clock to output, the wire and setup
   * - scan ports in shift
     - 10,000 - 4,000 outside
     - 6,000 ps

The input stream's 522 ps covers the wire from the west pins to the port
registers beside them, and ``s_axis_tready`` has the same for its
register, the gate with the synchronized reset and the wire to its pin.
The output stream's 572 ps covers clock to output and the wire to the
east pins. No cell can stand over a slice or in a channel, so the
AXI4-Lite registers stand at the north edge of the spine, the nearest
rows to the north pins. Their 954 ps covers the unbuffered M7 run of
about one slice height (about 140 um) from the pins over an upper-row
slice.

Every slice port is driven by a flop or lands on a flop inside the
slice, and the spine registers its side too. A path between the two
therefore holds no logic, and the whole cycle goes to the wire along the
spine and into the slice. The slice's constraints start from half
the period (476 ps) outside each port. They are replaced by budgets
from flat timing at the top, which are kept in the slice's own
configuration. The broadcast bus is the longest of these runs, from the
dispatcher at the west end to the easternmost slices, and it is
pipelined along the spine if flat timing needs it.

Floorplan
---------

The die holds two rows of three slices with the spine between them. The
upper slices are placed R0 with their pins on their south edge, facing
the spine. The lower slices are mirrored (MX) so that their pins face
north. Mirroring about the horizontal axis keeps each pin's x position,
so the two slices of a column face each other across the spine pin for
pin. The spine holds the bra queue and all top logic. Data flows west to
east along it: stream input and dispatcher at the west end beside the
input pins, collector and back-transform at the east end beside the
output pins, and the AXI4-Lite registers in the middle under the north
pins.

The spine's height is set by the bra queue. The macro (33.6 um) with a
3 um halo above and below needs 39.6 um, so the spine is planned at
40 um and rounded up to whole row pairs of 0.54 um, which gives
40.5 um. The queue stands 24 um from the west core
edge, centred in the spine and mirrored (MY) so that its pins face east
to the dispatcher. The spine also carries the widest horizontal wiring
of the block: the 256-bit broadcast along its whole length, the bra bus,
six Hermite return buses and the status words, estimated at about 800
wires at the densest point. Across 40.5 um, M4 at 0.048 um pitch gives
about 840 tracks and M6 at 0.064 um about 630, so about 1,400 before the
straps.

Neighbouring slices of a row stand 10.368 um apart (6 x 1.728 um),
within the 12 um limit. The channels carry wires only. Placement
blockages keep cells out of them, because rows that narrow get no tap
cells, so a cell there would break the tap rule. Slice outlines are
whole multiples of 1.728 um, which is 32 placement sites, 36 M5 tracks
and 27 M7 tracks, so each copy of the slice, mirrored or not, keeps its
pins on the top's tracks.

.. list-table:: Pin edges
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Layers
   * - top
     - west, within the spine
     - input stream, ``clk``, ``lite_clk``, ``rst_n``, ``lite_rst_n``
     - M4, M6
   * - top
     - east, within the spine
     - output stream
     - M4, M6
   * - top
     - north, middle third of the width
     - AXI4-Lite, ``irq``
     - M7
   * - top
     - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - M7
   * - slice (R0)
     - south, west 55%
     - ``broadcast_*``, under the ket buffers
     - M5
   * - slice (R0)
     - south, middle half
     - ``bra_*``, ``config_clear``
     - M5
   * - slice (R0)
     - south, east 55%
     - ``hermite_*``, ``status``, under the J store
     - M5
   * - slice (R0)
     - south, anywhere
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - M5

Inside a slice (R0 frame) the macros stand in two columns flush with the
south corners of the core. The macros of a column are stacked 3 um
apart, and each has a 3 um halo.

.. list-table:: Macro columns
   :header-rows: 1
   :widths: 14 30 14 42

   * - Column
     - Macros, from the south edge
     - Orientation
     - Reason
   * - west, 132 um
     - ket buffer 0, ket buffer 1, Boys table (3 x 42 um)
     - MY, pins east
     - The ket buffers take the broadcast from the south pins below them
       and serve setup and the lanes. The Boys table is written only by
       table loads and read by the Boys evaluator beside it. The column
       and its upper halo set the least slice height, 135 um of core.
   * - east, 101.2 um
     - J store (28 um), R bank 0, R bank 1 (2 x 33.6 um)
     - R0, pins west
     - The J store drains Hermite J to the ``hermite_*`` pins below it.
       The R banks feed the crossbar and lanes, which stand beside their
       pins.

Setup and the Boys evaluator sit beside the Boys table, the recursion in
the middle, and the crossbar and lanes beside the R banks, with the J
store logic nearest the spine. The crossbar is the densest region of the
slice. A strip 4 um wide beside the pins of each macro is held at 50%
density during placement, to leave room for the hold buffers that the
macro inputs need at FF.

Slices route signals on M2 to M6 and clocks on M4 to M6, with their
pins on M5 and their supply pins on M6. The top routes signals on M2 to
M7 and crosses the slices on M7 only. Power is on M8 and M9.

The outline and utilization follow from the first synthesis and
placement, which are recorded in ``runs/``. The slice's width is solved
for the 2:3 aspect from the cell area after scan insertion at 58%
starting utilization, plus the macro columns and their halos, and
rounded up to the 1.728 um step. Starting utilization is the
standard-cell area after scan insertion, before the clock tree and
repair and without taps and fill, over the core area less the macros
and their halos.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells and scan flops per slice
     - from the first placement run
   * - slice outline
     - from the first placement run
   * - slice starting utilization
     - from the first placement run
   * - cells of the top logic
     - from the first placement run
   * - die outline
     - from the first placement run
   * - top starting utilization
     - from the first placement run
