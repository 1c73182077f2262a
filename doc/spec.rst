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
100 C). What is seen at the block's ports and registers, the packet
formats included, is specified in the Hemp-JE interface.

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
first synthesis gave 89,480 cells a slice at two lanes and 57,526 at one,
and 41,341 at the top, with each memory and each slice instance counted as
one cell (run record "First synthesis"). One lane comes nearest the
requirements' estimate of about 300,000 cells, at 386,497 in all.

The planned size is therefore about 386,000 cells after synthesis, 57,520
standard cells a slice and 41,186 at the top, where the requirements
estimate about 300,000 (45,000 a slice and 30,000 at the top). The
difference is state. The estimate took a sixth of a slice's 45,000 cells
as flops (7,500), while the slice holds 17,751. The R window (2,240
flops), the level file (992) and the live and fold banks of the partial
sums (4,480) alone hold more than the estimate gave the whole slice. The
same share of the top's 30,000 would be 5,000 flops, and the top holds
15,709, of which 9,728 are in the back-transform's ``acc_z`` table (3,840)
and result ring (1,024), and in the collector's pair buffer (4,864). The
other cells are about 6% above the estimate in the slice (39,769 against
37,500) and 2% above it at the top (25,477 against 25,000).

The tables below give the standard cells and flops of each unit, from a
synthesis of the RTL of commit ``4f146fd``, the last to change it, with
the project's script and the module hierarchy kept. Its cell count and mix
equal those of the flat synthesis. Memories are not counted. The top has
the 48 scan input stages (Scan) that it did not have at the first
synthesis.

.. list-table:: Slice cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - port registers
     - 963
     - 434
   * - broadcast input
     - 747
     - 285
   * - ket store
     - 485
     - 219
   * - Boys table
     - 158
     - 74
   * - descriptor input
     - 668
     - 532
   * - control
     - 1,084
     - 372
   * - quartet setup
     - 7,384
     - 1,030
   * - Boys evaluator
     - 9,486
     - 1,840
   * - record queue and region state of the back half
     - 3,110
     - 1,021
   * - recursion and level file
     - 8,403
     - 2,123
   * - R banks
     - 919
     - 256
   * - crossbar and R window
     - 3,715
     - 2,341
   * - density fetch
     - 1,223
     - 550
   * - lanes and partial sums (live and fold banks)
     - 15,040
     - 5,788
   * - fold adder and J store
     - 3,597
     - 724
   * - drain
     - 538
     - 162
   * - slice
     - 57,520
     - 17,751

.. list-table:: Top cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - slice port registers and scan input stages
     - 2,605
     - 679
   * - stream input
     - 926
     - 542
   * - bra queue
     - 683
     - 32
   * - dispatcher
     - 721
     - 352
   * - broadcast
     - 1,565
     - 1,050
   * - collector
     - 5,650
     - 4,986
   * - back-transform
     - 27,371
     - 7,656
   * - stream output
     - 1,000
     - 261
   * - control registers
     - 659
     - 147
   * - resets
     - 6
     - 4
   * - top
     - 41,186
     - 15,709

Layout adds hold buffers, repair buffers and the clock trees. The routed
slice and top below are those of run records "Slice signed off" and "Top
routed at the specification's budgets", counted without fill, taps and
memories. Repair also took out 319 buffers and inverters of the slice's
synthesis and 10 of the top's, which the repair row nets out.

.. list-table:: Cells added by layout
   :header-rows: 1

   * - Cells
     - Slice
     - Top
     - Block
   * - after synthesis
     - 57,520
     - 41,186
     - 386,306
   * - hold buffers
     - 4,678
     - 5,645
     - 33,713
   * - repair buffers and inverters
     - 3,219
     - 6,128
     - 25,442
   * - clock tree and memory clock buffers, ``lite_clk`` delay chain
       included
     - 1,113
     - 1,622
     - 8,300
   * - port buffers
     - 448
     - 573
     - 3,261
   * - tie cells
     - 99
     - 177
     - 771
   * - routed
     - 67,077
     - 55,331
     - 457,793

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
The signs ``sa`` and ``sc`` are applied before the zero-sign rule, so
``fma32(+0, 1.0, +0, 1)`` with both the product and the addend negated
gives -0.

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
collector, so a pair's E coefficients are never overwritten before they
are returned. The dispatcher sends a descriptor only to a slice with a
free slot, which it tracks with a credit count for each slice.

Boys table loads
~~~~~~~~~~~~~~~~

A Boys table packet is held at the stream input until the bra queue is
empty and every slice reports itself idle. It is then broadcast, and no
later packet is taken from the input stream until its last beat is
broadcast. Each slice also stops its Boys evaluator from the table's
header beat until its last word has been written, so no quartet mixes
two tables. Table contents survive a core reset, and after power-up the
host loads the table before the first batch.

Revisions
---------

The block is delivered in three revisions. The base revision is the
design frozen at netlist freeze. Each later revision is the one before
it with one functional change to the slice, and its RTL differs from
the base only by the changes of its steps.

.. list-table::
   :header-rows: 1

   * - Revision
     - Contents
   * - ``base``
     - The frozen design. The screening threshold of a ket batch header
       is ignored, and bit 3 of the slice status word reads 0.
   * - ``screen``
     - ``base`` with ket screening (Ket store, Density fetch, Lanes and
       partial sums). Bit 3 of the status word still reads 0.
   * - ``screen-flag``
     - ``screen`` with the sticky FP64 overflow and invalid flag in bit 3
       of the status word (Slice control).

Each change is made once in ``je_slice`` and appears in all six
instances. The top (``je_top`` and every spine module) is the same in
every revision, and so are its netlist, placement, clock tree, pins and
outline. Only the slice's views change. The RTL, reference model and
test cases of the base stay as they are, and so does its testbench, apart
from ``+cases``, which points a revision's bench at that revision's own
cases (``tests/cases`` when absent). Each change is a step
in ``eco/``, ``eco/screen`` and then ``eco/flag``, holding a patch of the
RTL, a patch of the testbench, model and case generator, and the layout
scripts that make the change on the database of the step before. A
revision's sources are a copy of the base's with the patches of its steps
applied in order. ``make REVISION=NAME`` builds one revision, and
``base`` is the default. Each revision has its own sign-off
configuration at both levels, with the limits of the base.

Input stream
------------

The input packets, their header word and their framing rules are
specified in the Hemp-JE interface.

Slice
-----

The front half of a slice turns each bra pair and ket into a quartet
record: the ket center differences ``X``, ``Y`` and ``Z``, the seeds
``R(n)_000`` for ``n`` = 0 to ``L``, and a tag with the slot, the ket
buffer, the density address, ``L_bra``, ``L_ket`` and the pair's first
and last marks. The back half builds the tensor from the record,
contracts it with the ket densities and returns the pair. Units pass
records by valid and ready and hold one or two records each, so a stall
holds the units before it without loss.

.. list-table::
   :header-rows: 1
   :widths: 18 24 38 20

   * - Unit
     - Modules
     - Function
     - Memories
   * - broadcast input
     - ``je_broadcast_input``
     - splits broadcast beats into 64-bit words, one a cycle
     -
   * - ket store
     - ``je_ket_store``
     - ket buffers 0 and 1, written by the broadcast, read for records
       and densities
     - 2 x ``fakeram_256x64``
   * - Boys table
     - ``je_boys_table``
     - Taylor table, written by the broadcast
     - 1 x ``fakeram_256x64``
   * - descriptor input
     - ``je_bra_input``
     - slot geometry in flops, E words to the R banks
     -
   * - control
     - ``je_slice_control``
     - ket buffer state, ket scan, status word
     -
   * - quartet setup
     - ``je_setup``, ``je_fp_engine``
     - ``P - Q``, ``rho``, ``T`` and ``w[0]`` on a microcoded FP32 engine
     -
   * - Boys evaluator
     - ``je_boys``, ``je_fp_engine``
     - ``F_m(T)``, the ``w`` chain and the seeds on a second engine
     -
   * - recursion
     - ``je_recursion``, ``je_level_file``
     - McMurchie-Davidson steps on ``LANES`` FP32 FMAs
     -
   * - R banks
     - ``je_rbank``
     - tensors being built and loaded, E words of both slots
     - 2 x ``fakeregfile_128x64``
   * - crossbar
     - ``je_crossbar``
     - loads a tensor into the R window, selects a term for each lane
     -
   * - density fetch
     - ``je_density_fetch``
     - reads a record's density words ahead of the lanes
     -
   * - lanes
     - ``je_contraction``, ``je_lane``, ``je_partial_sums``
     - FP32 products and FP64 partial sums
     -
   * - J store
     - ``je_jstore``
     - folds the partial sums and queues Hermite J
     - 1 x ``fakeregfile_64x64``
   * - drain
     - ``je_drain``
     - sends the return of a finished pair
     -

Broadcast input
~~~~~~~~~~~~~~~

Every broadcast port is registered in the slice. The broadcast input
hands word 0 of a beat to the ket store in the next cycle and words 1 to
3, held in flops, in the three cycles after, so a beat takes the four
cycles that the broadcast spacing gives it.

The header beat of a ket batch (``broadcast_first``) writes only its
header word, to address 0 of the buffer that ``broadcast_buffer`` names,
and hands the ket count and ``W`` to control. Its data words follow from
address 1. The header beat of a Boys table is also marked
``broadcast_first`` and writes nothing, and the table's data words go to
addresses 0 to 255. A word that would land past address 255 is not
written. After the last word of a ket batch, control marks the buffer
written. ``table_loading`` is high from a table's header beat until its
last word has been written.

Ket store
~~~~~~~~~

Each ket buffer is a single-port ``fakeram_256x64`` and does one access a
cycle. The request is registered into the macro's inputs, the macro reads
in the next cycle and its output is registered, so a word returns three
cycles after its request. The port of a buffer goes, in order of
priority, to:

1. a broadcast write,
2. a density read from the density fetch,
3. a record read from the ket scan.

A record read is granted only in a cycle in which neither of the others
uses its buffer, and the scan repeats a refused read. A density read
never meets a write to its buffer, because a buffer is written only after
every slice has released it.

``ket_read_buffer`` is the buffer select of the density word at the macro
outputs, one cycle before the word is registered as ``density_data``. It
is kept as a named register so that the screening compare can reach it.
Record reads have their own ``record_read_buffer``.

In the ``screen`` and ``screen-flag`` revisions the ket store screens
the density words. It keeps two 8-bit threshold registers, one for each
ket buffer. When the header word of a ket batch is written to address 0
of a buffer, bits 23:16 of that word are loaded into the buffer's
register, so a batch arriving in one buffer never changes the threshold
of the batch being contracted from the other (design review R5). Boys
table beats load neither register, and the slice reset clears both to 0.

The compare sits at the read port. The register that ``ket_read_buffer``
selects is compared with the biased exponent field (bits 30:23) of each
half of the density word leaving the macro, ``D[2i]`` in bits 31:0 and
``D[2i + 1]`` in bits 63:32. A half is screened when its exponent field
is below the threshold, both taken as unsigned numbers, whatever its
sign. The two skip bits are registered with ``density_data``. A
threshold of 0 screens nothing, so a stream made for the base revision,
whose reserved field is 0, gives exactly the base results. A threshold
of 255 screens every value but infinities and NaNs. The pad half after
the last density of a record (value 0, exponent field 0) is screened at
any threshold of 1 or more, and no product reads it. Record reads are
not screened.

Boys table
~~~~~~~~~~

The Boys table is one single-port ``fakeram_256x64``. A read is granted
only in a cycle without a write, and the Boys evaluator requests no read
while ``table_loading`` is high, so no quartet mixes two tables. Read
data comes from the macro two cycles after the grant.

Descriptor input and slots
~~~~~~~~~~~~~~~~~~~~~~~~~~

Descriptor words arrive one a cycle. Descriptors fill slots 0, 1, 0 and
so on from reset, and pairs are contracted and released in the same
order. Words 0 to 3 (the header, ``Px`` and ``Py``, ``Pz`` and ``p``,
``Kb``) load the slot's flops, each word behind its own clock gate, and
``bra_buffer`` is kept with the header. Word ``4 + i`` is E word ``i``,
written to word ``64 + i`` of the R bank of the same number as the slot.

Slice control
~~~~~~~~~~~~~

For each ket buffer, control keeps whether it is in use, closed and
written, and counts the pairs of its batch whose contraction has not
finished. The count rises at a descriptor's first word and falls at
``pair_contracted``, which the back half pulses once for every pair,
marker pairs included, in slot order. A buffer is free while it is
unused, or once it is closed and its count is 0.

The ket scan takes pairs in slot order, each once its descriptor is
complete and its batch has been written. For each ket it reads record
words 0 to 2, then keeps the quartet, or skips it when ``L_bra + L_ket``
is above 4. A record with ``L_ket`` from 5 to 7 is skipped and its length
follows the record formula (31, 45 or 63 words). The scan of a batch stops
at the ket count, or when the next record would start past word ``W``. A
kept quartet is held back one step, until the scan shows whether it is
the pair's last, so that the last quartet carries ``pair_last``.

A pair with no kept quartet (an empty batch, or every quartet skipped)
sends one marker. The marker passes setup, the Boys evaluator and the
back half without arithmetic and ends the pair with its sums at +0. The
data fields of a marker record are don't-care, and so are the seeds above
``L`` of a quartet.

The status word is formed here (see Slice ports). Busy means that a
descriptor slot is held. ``config_clear`` wins over a quartet counted in
the same cycle.

In the ``screen-flag`` revision bit 3 of the status word is the sticky
FP64 overflow and invalid flag. It is set by a valid FP64 add whose
result has an all-ones exponent field (bits 62:52), which is an infinity
or a NaN. The adds that count are the lane partial-sum adds of products
that issue and the fold adds. A screened product makes no add and sets
nothing. The adders compute on stale operands in idle cycles, and those
results set nothing. The J store's queue writes, the copies of a fold
with ``m`` = 1 and the back-transform at the top do not count either
(design review E3). Finite FP32 products cannot overflow an FP64 sum, so
in practice the flag shows an infinite or NaN product or density. The
flag is cleared by the slice reset and by ``config_clear``, in the same
cycle as the quartet counter, and a set in the same cycle as a clear
wins. Once set it stays set until one of them. It is taken only from adds
whose valid bit is set, so in four-state simulation it is 0 after reset
and never unknown.

FP32 engine
~~~~~~~~~~~

Setup and the Boys evaluator each run a microcoded FP32 engine, which
is one ``fma32`` pipeline of 5 stages shared by one or more contexts. A
context is a register file of 32-bit registers, each behind its own
clock gate, and a program counter. An instruction names sources ``a``,
``b`` and ``c`` (a register, an external operand or a constant), the
scale ``k``, negation of the product or the addend, a destination
register, and a level. An instruction whose level is above the
quartet's ``L`` is skipped, which takes a cycle of its context but no
issue.

The oldest context with a ready instruction issues, one instruction a
cycle. An instruction is ready when none of its sources is the
destination of an instruction in the operand register or in FMA stages 1
to 3. A result in stage 4 is forwarded to the FMA input and one in stage 5
is bypassed into the operand register, so a dependent instruction issues
5 cycles after its producer. The setup program forms ``0x5F3759DF -
(bits(s) >> 1)`` as it writes ``s`` back, and that value is not
forwarded, so its first user issues 6 cycles after the producer.

.. list-table::
   :header-rows: 1

   * - Engine
     - Registers
     - Program
     - Contexts, ``LANES`` = 1
     - Contexts, ``LANES`` = 2
   * - setup
     - 11
     - 24 instructions
     - 1
     - 2
   * - Boys evaluator
     - 24
     - Taylor branch 29, asymptotic branch 32
     - 1
     - 3

With one lane the slice needs a quartet every 100 cycles, and one
context of each engine keeps up (see Throughput for the measured front
rate). With two lanes the quartet time falls to 50 cycles or less, while
the Boys evaluator holds a context for about 85 cycles on its asymptotic
branch, so setup runs two contexts and the Boys evaluator three.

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

``bits`` is the 32-bit pattern of an FP32 value, and the subtraction is
modulo two to the 32. ``y`` approximates ``1 / sqrt(p + q)`` and ``T`` is
``rho |P - Q|^2``. The program interleaves the three iterations with the
sum ``d2``. One cycle after ``T`` is written, setup registers the Boys
branch (``T < 15.875``) and the grid point ``g`` of the next section. The
pair's ``Px``, ``Py``, ``Pz``, ``p`` and ``Kb`` are read from the slot as
external operands, and ``Qx``, ``Qy``, ``Qz`` and ``q`` are loaded into the
context when it starts.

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

The evaluator also forms the ``w`` chain and the seeds:

.. code-block:: text

   c       = mul32(rho, -2.0)
   w[n]    = mul32(w[n-1], c)           for n = 1 to L
   seed[n] = mul32(w[n], F[n])          for n = 0 to L

so that ``w[n]`` is ``Kb (p + q)^(-1/2) (-2 rho)^n``. The ``w`` chain has
the operations and operands that it would have in setup, and its results
are the same bit for bit.

A context starts one cycle after it takes a setup result, with ``T``,
``rho``, ``w[0]``, the grid value ``T0`` and the first ``y`` loaded. On the
Taylor branch it asks for the four table words ``4g`` to ``4g + 3``. One
context reads at a time, the oldest first, and the first instruction that
uses a table value waits for all four. The asymptotic branch reads no
table. Contexts retire in the order in which they started, into the
quartet register that feeds the back half.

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
R(0)`` of canonical index ``i``, for ``i`` below ``H(L)``.

The back half takes quartet records into a queue of two, and
``quartet_ready`` is low while the queue is full and during reset. A
record starts when the R bank region of its parity is free. A quartet
with ``L`` = 0 writes its seed as tensor word 0 without the recursion, and
a marker passes without writing.

A schedule gives the steps of each ``L`` in rows of ``LANES`` steps, one
row a cycle. The row is read, then the operands are selected and
registered, then the step enters its FMA. An operand comes from the
seeds, from the level file, or from the FMA output when its producer is
in the last FMA stage in that cycle. The level file keeps the 3, 9 and 19
terms of the levels above the tensor in 31 entries of flops, each behind
its own clock gate. Results return only
through the operand registers, so the loop from issue to a dependent
issue is 6 cycles.

The issue rule is:

* a step never issues earlier than 6 cycles after any of its producers,
  forwarding included,
* a step issues later than 6 cycles after its latest producer only while
  every recursion FMA is busy in every cycle between.

A bound of at most 6 cycles after every producer cannot hold.
``R(0)_003`` takes ``R(1)_002`` and ``R(1)_001``, which come from
different cycles with one lane, and it can issue no earlier than 6
cycles after the later of them. Assertions in ``je_recursion`` check both
rules on every step in simulation, and also that the tensor word slots
never overflow.

.. list-table:: Schedule rows for ``L`` = 1 to 4
   :header-rows: 1

   * - ``LANES``
     - Schedule
     - ``L`` = 1
     - 2
     - 3
     - 4
   * - 1
     - one step a row, level by level in index order
     - 3
     - 12
     - 31
     - 65
   * - 2
     - written by hand, two steps a row
     - 2
     - 9
     - 17
     - 33

With one lane every step is then 6 rows or more after its producers with
no idle row, and the rows of one ``L`` are the first rows of the next.
The results of level 0 are assembled into 64-bit words in three word
slots. ``R[0]`` is the seed and joins ``R[1]``, and ``R[34]`` of an
``L`` = 4 tensor is written alone. A complete word is written to the R
bank in the next cycle, one word a cycle.

R banks
~~~~~~~

Each R bank is a ``fakeregfile_128x64`` with one read and one masked
write port.

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 17
     - tensor of an even record, ``R[2w]`` in bits 31:0 and ``R[2w + 1]``
       in bits 63:32 of word ``w``
   * - 32 to 49
     - tensor of an odd record, alike
   * - 64 to 127
     - E words of the pair in the slot of the bank's number, E word
       ``i`` at word ``64 + i``

A tensor word is normally written to the bank that matches its record's
parity. E words take the write port first and never stall. In a cycle in
which an E word holds that bank's write port, the tensor word is written
to the same address of the other bank, and a table of 18 bits for each
parity records the bank in which each word landed. The window load reads
each word from the bank that the table names. The read port goes first
to the window load and then to the drain's E reads, and read data is
registered three cycles after the request.

Crossbar and R window
~~~~~~~~~~~~~~~~~~~~~

The R window holds two tensors of 35 FP32 terms in flops, one for each
record parity, and each 64-bit word has its own clock gate. A load starts
when a tensor is complete and the window half of its parity is empty. It
reads ``ceil(H(L) / 2)`` words, one a cycle (18 for ``L`` = 4), and
frees the bank region when its last read has issued. While one half is
loaded, the lanes contract the other.

Each lane selects any of the 35 terms of its half through a registered
multiplexer. The term index ``b + k`` is formed from the product's bra and
ket terms in two register steps ahead of the select.

Density fetch
~~~~~~~~~~~~~

For each window half, once its load has started, the density fetch
reads the record's ``ceil(H(L_ket) / 2)`` density words from the ket
store, from the record's density address on. It keeps up to eight words
requested or waiting in its queue. The lanes release a word after its
last product. In the screen revisions each queue entry keeps the two
skip bits of its word, and they reach lane issue with the word (design
review E1).

Lanes and partial sums
~~~~~~~~~~~~~~~~~~~~~~

For a quartet, the bra terms are ``b`` = 0 to ``NB - 1`` with ``NB =
H(L_bra)`` and the ket terms ``k`` = 0 to ``NK - 1`` with ``NK =
H(L_ket)``, both in canonical order. Each product is

.. code-block:: text

   p(b, k) = mul32(R[index(b + k)], D[k])

where ``b + k`` adds the two Hermite indices component by component. The
products of a pair are accumulated in FP64 partial sums ``S[b][r]`` with
``r`` below ``m = ceil(LANES * S / NB)`` and ``S`` = 4, the stages of the
FP64 adder: ``m`` is 4 for ``NB`` = 1 and 1 otherwise with one lane, and
8 for ``NB`` = 1, 2 for ``NB`` = 4 and 1 otherwise with two. The sums
start at +0 when the pair starts. Within a quartet the products are taken
with ``k`` outer and ``b`` inner, and product ``(b, k)`` is added to
``S[b][kappa mod m]``:

.. code-block:: text

   S[b][r] = add64(S[b][r], fp64(p(b, k)))

``kappa`` counts the ket terms of the pair, from 0 at its first quartet
and continuing across its quartets. A skipped quartet does not advance
``kappa``. Consecutive products into one sum are ``NB * m`` products
apart, at least ``S`` cycles at full issue. The lanes take the products in
this order, ``LANES`` a cycle.

A product reaches the adder 7 cycles after it issues: two cycles for the
term index, one for the window select, three for ``mul32`` and one for
the widening to FP64. The add takes 4 more. The sum operand is read from
the live bank, or taken from an adder output while the same sum is still
in flight. Lane issue stalls when the head density word has not arrived,
or when a product into the same sum issued in the last three cycles,
which ``m`` rules out in every class. With two lanes the products of one
cycle share one density word, and lane 1 waits a cycle when its product
needs the next word, which never happens in the ``L`` = 4 classes.

In the screen revisions lane issue takes, for product ``(b, k)``, the
skip bit of the half of the head word that holds ``D[k]`` (half ``k mod
2``). The skip belongs to ``D[k]``, so every bra term of a screened ket
term is skipped. A screened product keeps its issue slot and its place
in the deal, and ``kappa`` advances over its ket term exactly as over one
that issues (design review E2). It adds nothing, and its sum keeps its
value. This is no add at all rather than an add of zero, which would set
the sticky flag of ``screen-flag`` on an infinite sum:

.. code-block:: text

   S[b][r] = add64(S[b][r], fp64(p(b, k)))   unless D[k] is screened

The fold order, the J words, the pair's finish, the window release and
the release of the density word and of the ket buffer follow the same
schedule as without screening. Lane issue never waits for a screened
product, so the stall term that screening adds to lane issue is zero
cycles and every class keeps the rate of the base revision. A quartet
whose products are all screened is contracted and counted like any
other.

The live bank holds one entry for each ``(b, r)`` at ``entry = b * m +
r``, 35 in all, and each entry carries a valid bit and the parity of its
pair. An entry not yet written by the current pair reads as +0. When the
pair's last add has been written, its entries are copied whole into the
fold bank and their valid bits cleared. A new pair starts only when no
earlier pair waits for that copy, or when one waits and the fold is
idle, so the sums of two pairs never meet in the fold bank.

Fold and J store
~~~~~~~~~~~~~~~~

When the last quartet of the pair is done, each bra term's sums are
folded in order:

.. code-block:: text

   J[b] = S[b][0];  J[b] = add64(J[b], S[b][r])   for r = 1 to m - 1

A pair with no quartet (an empty batch, or all skipped) returns ``J[b]``
= +0 after folding. The fold bank shifts down one entry for each sum
taken. With ``m`` = 1 each ``J[b]`` is copied, one a cycle. Otherwise
each add takes 5 cycles, because the next add waits for the result of the
last.

The J store is a ``fakeregfile_64x64`` used as a queue of 64 words. The
fold writes ``J[0]`` to ``J[NB - 1]`` in order while there is space, and
the drain reads them. A record of each finished pair (header, slot and
``NB``) waits in a queue of two for its return.

Drain and Hermite return
~~~~~~~~~~~~~~~~~~~~~~~~

A slice returns a finished pair as ``1 + NB + NE`` words on its hermite
port: the pair's header word, then ``J[0]`` to ``J[NB - 1]`` as FP64, then
its ``NE`` E words as received.

The drain raises ``hermite_request`` when a finished pair waits and the
previous return's last word has left. It sends the header in the cycle of
the grant, then the J words one a cycle, then the E words from words 64
on of the slot's R bank in cycles that the window load leaves free. Each
word passes a three-cycle memory read and the output register, so the
first word leaves the back half 4 cycles after the grant and reaches the
slice port 6 cycles after the grant reaches it. The slot is freed, and
``bra_credit`` pulsed, after the last word.

Memory ports
~~~~~~~~~~~~

Each user is listed with the accesses that it needs for one quartet of
``L`` = 4 at ``LANES`` = 1, which has 100 cycles, or for one pair or batch
where it works at that rate. Users of one port are listed in order of
priority.

.. list-table::
   :header-rows: 1
   :widths: 17 10 25 48

   * - Memory
     - Port
     - User
     - Accesses
   * - ket buffer 0, 1
     - single
     - broadcast write
     - ``W + 1`` words a batch, at most one a cycle
   * -
     -
     - density read
     - 1, 2, 5, 10 or 18 words a quartet for ``L_ket`` = 0 to 4
   * -
     -
     - record read
     - 3 words for each ket of the batch, skipped kets included
   * - Boys table
     - single
     - broadcast write
     - 256 words a table, during which the evaluator does not read
   * -
     -
     - evaluator read
     - 4 words a quartet on the Taylor branch, none on the asymptotic
       branch
   * - R bank 0, 1
     - write
     - E word
     - ``NE`` words a pair (at most 41), never stalled
   * -
     -
     - tensor word
     - 18 words a quartet, a word moving to the other bank when an E
       word holds the port
   * - R bank 0, 1
     - read
     - window load
     - 18 words a quartet
   * -
     -
     - drain E read
     - ``NE`` words a pair
   * - J store
     - write
     - fold
     - ``NB`` words a pair
   * - J store
     - read
     - drain
     - ``NB`` words a pair
   * - bra queue (spine)
     - write
     - stream input
     - ``1 + W`` words a pair, one a cycle
   * - bra queue (spine)
     - read
     - dispatcher
     - ``1 + W`` words a pair, one a cycle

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
     - header beat and last beat of a ket batch or Boys table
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
     - one-cycle pulse, clears the quartet counter and, in
       ``screen-flag``, the FP64 flag

Every slice port is driven by a flop or lands on a flop inside the slice.
Broadcast messages come at most one in four cycles. A Boys table's header
beat is sent with ``broadcast_first`` so that the slice can skip it. When
a ket batch or table fails on its beat count, the failing beat is still
sent with ``broadcast_last`` = 1, so the slices close the packet.
Descriptor words arrive one a cycle with no gaps.

After a grant the slice sends the whole return. Its first word is on
``hermite_data`` 6 cycles after the grant, and ``hermite_request`` falls
with it. The return may leave cycles without a word, because the E words
are read from the R bank in cycles that the window load does not use.
``hermite_request`` rises again only after the last word of the previous
return has left.

The slice registers ``rst_n`` for its own logic. The flops behind the four
port valids (``broadcast_valid``, ``bra_valid``, ``hermite_grant`` and
``config_clear``) take the port's ``rst_n`` directly, so a transfer in the
cycle in which ``rst_n`` falls is dropped and one in the first cycle after
it rises is kept. ``test_mode`` is not used in the slice.

.. list-table:: Slice status word
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - busy (a descriptor slot holds a pair)
   * - 1
     - ket buffer 0 free
   * - 2
     - ket buffer 1 free
   * - 3
     - FP64 overflow and invalid flag, sticky (``screen-flag``), 0 in
       ``base`` and ``screen``
   * - 7:4
     - zero
   * - 31:8
     - quartet counter, quartets contracted, wrapping

Top
---

The spine carries the input stream from the west end to the dispatcher
and the broadcast, and the slices' returns to the collector and the
back-transform at the east end. The broadcast and bra buses go through a
central register and then a register for each column of slices, where
slices ``i`` and ``i + 3`` share a column.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Unit
     - Module
     - Function
   * - stream input
     - ``je_stream_input``
     - input registers, packet parsing and checks
   * - bra queue
     - ``je_bra_queue``
     - descriptors waiting for a slice, in a ``fakeregfile_128x64``
   * - dispatcher
     - ``je_dispatcher``
     - slice credits, descriptor sends, buffer closes, table release
   * - broadcast
     - ``je_broadcast``
     - ket and table beats and closes to all slices
   * - collector
     - ``je_collector``
     - takes one slice's return at a time
   * - back-transform
     - ``je_back_transform``
     - Cartesian elements on one FP64 FMA
   * - stream output
     - ``je_stream_output``
     - output registers
   * - control registers
     - ``je_lite_registers``, ``je_core_registers``,
       ``je_toggle_command``
     - AXI4-Lite slave, interrupt, counters, commands
   * - resets
     - ``je_reset_sync``
     - reset synchronizers and the slices' reset registers

Stream input
~~~~~~~~~~~~

A beat is taken into a pin register and then into a work register, where
it is parsed. The ready is a register, and it rises only when all of the
following hold:

* ``run`` is 1 and all six slices are out of reset,
* no beat was taken in the last three cycles,
* the pin register will be free,
* no header waits in the work register.

A header is checked for its kind, ``W`` = 0, ``W`` against ``3 + NE``,
``L_bra`` above 4, and ``tlast`` on the header beat. A rejected header
broadcasts nothing. A Boys table header waits until the dispatcher
releases the table load, and is then broadcast with ``broadcast_first``.
A ket batch header waits until the next buffer is ready, starts the batch
and switches the current buffer. A bra pair header waits for ``1 + W``
free queue words, which is what ``STATUS`` bit 2 shows, and is written to
the queue with the pair's ket buffer in bit 63. A pair before the first
ket batch is tagged buffer 0. The pair's data words follow one a cycle,
and the pair is committed with its last word. A pair that fails on its
beat count is taken back out of the queue.

A ket batch or table that fails on its beat count has been broadcast up
to the failing beat, and that beat is still broadcast, as the packet's
last. ``table_loaded`` is set when the last beat of a correct table is
accepted for broadcast.

Bra queue
~~~~~~~~~

The queue keeps write, commit, read and head pointers, each with a wrap
bit above the 7-bit address. A pair is visible to the dispatcher once it
is committed, and its words are freed when its last word has been read.
``STATUS`` bits 15:8 give the committed words not yet freed.

Dispatcher
~~~~~~~~~~

The dispatcher keeps a credit count for each slice, two after reset. It
sends a descriptor only to a slice with a credit and takes one credit,
and the slice returns one with a ``bra_credit`` pulse when it frees a
slot. Descriptors go to the slices in the order of the queue, to the
lowest numbered slice with a credit, starting the search after the slice
that took the last one (slice 0 first after a core reset). A descriptor
is read from the queue one word a cycle, and each word passes a read
register, the central register and its column's register on the way to
the slice port.

When a batch starts, the buffer of the batch before it is marked for
closing. The close goes out once no pair of that buffer is left in the
queue, counted out when a pair's last descriptor word is on the slice
ports, so the close always follows the pair's descriptor. After a close
the dispatcher waits 24 cycles (``STATUS_SETTLE``) before it uses that
buffer's free bits from the slices, because slice status lags the
messages that change it by about ten cycles. A table load likewise waits
until the queue is empty, no descriptor is being sent, 24 cycles have
passed since the last descriptor word was read, and every slice is idle.

Broadcast
~~~~~~~~~

The broadcast sends one message in four cycles, a close before a waiting
beat. A message is registered centrally and then in each column's
register, and a close carries no data.

Collector
~~~~~~~~~

The collector grants the next requesting slice after the one granted last,
and only once its pair buffer is free. It registers the slice's words and
keeps the pair's shells and identifier, the J words (up to 35) and the E
values (up to 82) in flops until the back-transform releases them.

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

The back-transform runs six interleaved chains on one FP64 FMA of six
stages. A chain issues again when the result of its previous issue is on
the FMA output, and takes the accumulator from there. It first computes
``acc_z`` for every ``(az, bz, t, u)`` of the pair into a table of 60
entries, which all elements share, then the elements in element order.
An element starts only while it is fewer than 16 elements ahead of the
oldest one not yet sent, and its result waits in a ring of 16 entries, so
the elements leave in order. The collector's pair buffer is released once
the last element has finished.

Stream output
~~~~~~~~~~~~~

The output registers take one element a beat, with one skid entry behind
them. ``pair_done`` is set when the beat with ``tlast`` is accepted.

Control registers
~~~~~~~~~~~~~~~~~

The core cannot tell which of its edges meet a ``lite_clk`` edge. State
that changes on events (``IRQ_STATUS``, the counters) therefore lives in
the ``clk`` domain, and ``lite_clk`` logic only samples it. ``CONTROL``
and ``IRQ_ENABLE`` live in the ``lite_clk`` domain and are levels, which
the core samples. A write to ``IRQ_STATUS`` or a write of 1 to
``clear_counters`` reaches the core as a command: the ``lite_clk`` side
stores the written value and inverts a toggle flop, and the core acts in
the first core cycle in which its copy of the toggle differs, then copies
it. An event and a clear of the same bit in one core cycle leave the bit
set. The slices' quartet counters are cleared by ``config_clear``, which
passes three registers on its way from the core command to the slice.

A read takes its value in the ``lite_clk`` cycle in which it is served,
so a read and a write of one register accepted in the same cycle return
the value before the write.

Resets
~~~~~~

``rst_n`` and ``lite_rst_n`` each pass through a synchronizer of two plain
flops clocked by their own clock, so both the assertion and the release
reach the logic on a clock edge. The synchronized reset drives the
domain's synchronous resets. Each slice gets its own register of the
synchronized core reset, and the input stream opens one cycle after all
six have released, so no beat is taken while a slice is in reset.

The core reset is stretched to two core cycles and sampled by
``lite_clk``, so that the ``lite_clk`` side always sees it. That copy
closes the AXI4-Lite readys and resets both ends of the command path, and
the core ignores commands until both domains are out of reset. What each
reset does at the ports is specified in the Hemp-JE interface.

Output stream
-------------

The output beat and the order of pairs on the output are specified in the
Hemp-JE interface.

Top ports
---------

The block's ports, their budgets and their reset behaviour are specified
in the Hemp-JE interface.

Registers
---------

The register map and its access rules are specified in the Hemp-JE
interface.

Throughput
----------

A slice sustains one primitive quartet of ``L`` = 4 every ``100 /
LANES`` cycles for every class: 100 cycles with one lane, 50 with two. The
lanes take ``LANES`` products a cycle through quartet, pair and batch
switches. The (2, 2) class has 100 products and sets the rate. Setup, Boys
evaluation, recursion and window load of later quartets run ahead of the
contraction, and the next pair's descriptor waits in the slice.

Ket screening leaves the rate as it is. A screened product takes its
issue slot like any other, so the stall term that screening adds to lane
issue is zero cycles, and the throughput goal holds unchanged in every
revision.

The unit benches measured the following at ``LANES`` = 1. The back-end
bench (``tests/unit/back``) drives the back half alone with pairs of one
class and six kets each.

.. list-table::
   :header-rows: 1

   * - Class ``(L_bra, L_ket)``
     - (0, 4)
     - (1, 3)
     - (2, 2)
     - (3, 1)
     - (4, 0)
   * - back half, cycles per quartet
     - 67
     - 80
     - 100
     - 80
     - 67

The front-end bench (``tests/unit/front``) measured the front half alone
at about 72 cycles per quartet with near kets and 87 with far kets, which
take the asymptotic branch. The spine bench (``tests/unit/top``) measured
516 to 559 cycles between dd pairs on the output and 118 to 128 between
pp pairs.

One ket a pair falls short of the rate, which is a limit of the two
descriptor slots. A slot is freed only when its pair's return has been
sent, so the E words and records of a new pair wait for the return of the
pair two before it.

Clocks and clock trees
----------------------

``clk`` and ``lite_clk`` enter on the west edge beside the spine. ``clk``
clocks the slices and all spine flops except the AXI4-Lite registers. Each
slice has its own tree from its ``clk`` pin. The top's tree runs east
along the spine and balances the clock pins of the six slices against
the spine's ``clk`` registers, using the insertion delay that the
slice's timing view gives for its clock pin. A spine flop and a slice
flop then see the same edge at about the same time.

``lite_clk`` drives only the AXI4-Lite registers and scan chain 55. Its
tree is built to the insertion delay of the spine's ``clk`` registers.
A short tree for these few flops would leave the spine's ``clk``
registers, which sit at the depth of the slice flops, several hundred
picoseconds later. Paths from ``lite_clk`` to ``clk`` would then need
that much hold padding at FF, and paths the other way would lose as
much setup.

The extra insertion is a chain of SLVT buffers at the ``lite_clk`` pin,
added after the tree is built until the latest ``lite_clk`` sink and the
latest ``clk`` sink are as close as the chain's steps allow at SS and FF
together. The chain shrinks from SS to FF more than the wire-heavy
``clk`` tree does, and SLVT buffers shrink the least of the three
flavours, so a single chain serves both corners. The target is 20 ps
between the latest sinks of the two clocks at each corner, as the
routed top's latency reports give them (``make targets``).

Routing moves the ``clk`` tree's latest sink by up to about 35 ps from
the estimate at the tree step, so the chain is trimmed again on the
routed top. That stage times each corner in a session of its own with
the routed parasitics, measures how far each chain buffer moves the
latest ``lite_clk`` sink in each threshold voltage, and swaps the
buffers to the mix that leaves the larger of the two gaps least. The
three flavours of ``BUFx2`` have the same footprint and pins, so the
wiring stays as routed. An LVT or RVT buffer slows about three times as
much at SS as at FF, against 1.6 times for the ``clk`` tree, which
bounds what the swaps can do. Every ``clk`` to ``lite_clk`` hold path
loses the amount that ``lite_clk`` moves at FF, and these paths hold the
top's worst hold slack after the trim (run record "lite_clk trimmed on
the routed top").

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
slices and the spine reset synchronously. The only flops left out of
the scan swap are the four stages of the two reset synchronizers at the
top and the 48 input stages of the slice chains. A synchronizer's first
stage samples an asynchronous pin, and leaving both stages plain keeps
the reset path the same in shift mode as in functional mode. An input
stage (``slice_scan_in`` in ``je_top``) is a plain register that samples
a slice chain's ``scan_in`` port in every mode and drives the slice's
scan input. It is the first flop of that chain at the top, so it needs
no scan mux, and each slice chain is one flop longer at the top than in
the slice.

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
     - 7
     - ``scan_in[54:48]``, ``scan_out[54:48]``
   * - top
     - ``lite_clk``
     - 1
     - ``scan_in[55]``, ``scan_out[55]``

A slice's chains run to top ports through no other slice, and the only
spine flop on them is the input stage. Each slice's scan ports stand on the south edge
within the slice's column, so that an upper slice's wires run straight
up over the lower slice of its column. The counts are constants of ``je_pkg`` and of
the flow's settings. They are set from the flop counts of the first
synthesis, so that the spine's seven ``clk`` chains are about as long
as a slice's eight. The lengths after stitching are given in the run
record "Top scan chains balanced".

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
     - straps, in the spine joined to the bra queue's M4 supply pins
     - 0.120 um at 5.4 um
   * - slice
     - M5
     - straps over each memory and 1 um beyond it, joined to the
       macro's M4 supply pins
     - 0.120 um at 1.08 um
   * - slice
     - M6
     - straps, run to the slice's boundary as its supply pins
     - 0.288 um at 5.4 um
   * - spine
     - M6
     - straps
     - 0.576 um at 5.4 um
   * - top
     - M7
     - straps over the bra queue only, joining the M8 mesh to the
       spine's M6 straps and the queue's M5 grid
     - 0.416 um at 1.2 um
   * - top
     - M7
     - straps over each slice, joining its M6 pins to the M8 mesh
     - 0.544 um at 5 um
   * - top
     - M8, M9
     - mesh over the whole die, joined to the slices' M6 pins and to
       the spine's M6 straps
     - 2.0 um at 20 um

A register file is 8.36 um wide, so at 5.4 um a net would reach it
on one or two M5 straps. The memories therefore carry their own
straps at 1.08 um, and rows stop 3 um from a macro while that grid ends
1 um from it, so every rail beside a macro still meets a core strap.
The bra queue at the top also has M7 straps over it, which take its
current from the M8 mesh directly instead of along the M6 straps, and it
stands between the first VDD and VSS bump columns and under two M8
straps of each net (see Floorplan). The spine's M6 straps are twice as
wide as a slice's, because the M6 runs between the mesh's via stacks and
the queue carried most of its drop.

A slice uses no layer above M6, so the top can cross it on M7 and cover
it with the mesh. Over each slice, M7 straps join every M6 pin strap to
the M8 straps every 5 um, because the slice's blockage leaves many of
the stacks from M6 straight to M9 out (run record "Supply of the slices
at the top"). Via cuts between M6 and M9 stand 0.114 um apart,
because the default via arrays break the V6 to V8 spacing rules.

The sign-off's drop analysis draws each slice's current, and the bra
queue's, at one point of the macro's supply pins, so the straps nearest
that point carry the whole current. The M8 and M9 straps are therefore
at the widest that M8 allows (2.0 um). The sign-off reads 1.53% on VDD
at a slice and 1.64% on VSS at the bra queue, where it read 2.00% and
1.92% with 1.6 um straps (run record "Top routed at the specification's
budgets").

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
   * - scan ports in func
     - 952 - 476 outside (half the period, the specification's limit for
       ports without an entry of their own)
     - 476 ps, 446 ps after uncertainty

In func mode ``scan_en`` holds every scan mux on its data input, but the
slice timing views time the slices' scan inputs whatever ``scan_en``
holds, so the scan ports are timed at half the period like any other
port. A south scan pin's wire runs over a lower-row slice, where no
buffer can stand (about 230 ps at SS with its strip buffers). Inside
the slice the path from a ``scan_in`` pin to the first scan flop takes
another 140 ps or so, three hold buffers included, and that flop's clock
arrives about 140 ps before the spine registers' mean, from which the
port's budget counts (the slice's setup report for ``scan_in[5]`` and
the top's after global route at commit ``1c08fa7``). Together they
missed setup by up to 80 ps after global route (run record "Supply of
the slices at the top"). Each slice chain's scan input is therefore registered at
the top (the input stage of the Scan section). Placement puts the 48
input stages along the south edge of the spine, beside the lower slices'
scan pins and across the spine from the upper slices', so the wire from
the south pin keeps its half period and the slice's own path gets a
whole cycle.

The input stream's 522 ps covers the wire from the west pins to the port
registers beside them, and ``s_axis_tready`` has the same for its
register, the gate with the synchronized reset and the wire to its pin.
The output stream's 572 ps covers clock to output and the wire to the
east pins. No cell can stand over a slice or in a channel, so the
AXI4-Lite registers stand at the north edge of the spine, the nearest
rows to the north pins. Their 954 ps covers the unbuffered M7 run of
about one slice height (about 140 um) from the pins over an upper-row
slice.

Every wire between the spine and an edge strip runs about 200 um over a
slice with no buffer, and these wires run side by side. They are routed
with three times the layers' spacing, because the slew at their far
ends comes mostly from coupling to their neighbours and reached 0.331 ns
at an AXI4-Lite output buffer (limit 0.32 ns) with the default spacing
(run record "Top routed at the specification's budgets").

Every slice port is driven by a flop or lands on a flop inside the
slice, and the spine registers its side too. A path between the two
therefore holds no logic, and the whole cycle goes to the wire along the
spine and into the slice. The slice's constraints give half the period
(476 ps) outside each port, and its configuration keeps that split. The
broadcast bus is the longest of these runs, from the dispatcher at the
west end to the easternmost slices.

Flat timing (``make flat-timing``) reads both routed netlists with each
level's parasitics in every copy and confirms the split. On the layouts
signed off at commit ``1dea0ff``, register-to-register paths into the
slices have 191.7 ps of setup slack at SS and 53.8 ps of hold slack at
FF, and paths out of them 252.7 ps and 22.0 ps. The worst flat setup
path, +12.9 ps at SS, lies inside each slice copy, from
``density_third[0][2]`` in the contraction to bit 30 of the first
multiplier stage of lane 0, where the slice's own sign-off reads
+24.9 ps. Of the difference, 10.0 ps comes from the parasitics: the
flow extracts its own SPEF, which holds 10% more capacitance than the
sign-off's extraction of the same DEF (79.0 pF against 71.7 pF in the
slice), and flat timing with the sign-off's parasitics of both levels
reads +22.9 ps. The remaining 2.0 ps comes from the slew of the slice's
clock from the top's tree, which moves the clock to output of the launch
flop and the setup of the capture flop (run record "lite_clk trimmed on
the routed top"). Changes inside the slice take their margin from the
slice's own sign-off figure.

Floorplan
---------

The RTL and the outline are frozen at commit ``b8bcbec``, which gave the
spine seven ``clk`` scan chains. At that point the die is 398.304 x
453.600 um (180,671 um2) and a slice 124.416 x 186.840 um. Later RTL
changes need a reason from a report, a review or a failing test. These
followed:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - an input stage for each slice chain's scan input in ``je_top``
       (Scan)
     - the flow's setup report after global route at commit ``1c08fa7``:
       ``scan_in`` into the slices missed by 79.9 ps (TNS -950.4 ps) at
       the specification's half-period port budget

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

The spine's height is set by the top's logic at 40 % spine utilization.
The top's cell area after scan insertion, over the spine's width less
the bra queue and its halo, plus a 3 um halo above and below, rounded
up to whole row pairs of 0.54 um, gives 62.64 um. The bra queue sets
the least height, since the macro (33.6 um) with its halo above and
below needs 39.6 um, and the spine is never planned below 40 um. The
queue stands 12.852 um from the west core
edge, between the first VDD bump column (x = 14.16 um) and the first
VSS column (x = 24.16 um), 7.56 um above the spine's south edge so that
two M8 straps of each net cross it, and mirrored (MY) so that its pins
face east to the dispatcher. Flush with the edge, it drew
its VSS current from bumps 18 um away, and its static drop read 4.0% in
sign-off. The spine also carries the widest horizontal wiring
of the block: the 256-bit broadcast along its whole length, the bra bus,
six Hermite return buses and the status words, estimated at about 800
wires at the densest point. Across 62.64 um, M4 at 0.048 um pitch gives
about 1,300 tracks and M6 at 0.064 um about 980, so about 2,280 before
the straps.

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
placement, and the spine's height from the first routing of the top, which
are recorded in ``runs/`` (run records "First placement" and "Top clock
trees and routing"). The spine was first sized
at 58 % like the slices; global routing then crowded its edges under the
slices' pin rows, and at 40 % it routes with no congestion. The slice's width is solved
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
     - 57,520 cells after synthesis, 60,583 placed and 67,077 routed, with
       17,751 scan flops (the layout of run record "Slice signed off")
   * - slice outline
     - 124.416 x 186.840 um (2:3)
   * - slice starting utilization
     - 57.46 %
   * - cells of the top logic
     - 41,186 after synthesis, 46,835 placed and 55,331 routed (the layout
       of run record "Top routed at the specification's budgets")
   * - die outline
     - 398.304 x 453.600 um, spine 62.64 um tall
   * - top starting utilization
     - 40 % in the spine
