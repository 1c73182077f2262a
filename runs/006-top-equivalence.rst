Equivalence of the routed top
=============================

The equivalence check of the routed top netlist against the RTL found a
difference at ``s_axil_rdata[31]`` after 24 minutes, and named
``u_lite_registers.ar_full`` as a register that "may have to be the
complement" of the RTL's. The placed netlist was proved equal in about 20
seconds. Gate-level simulation of the routed top confirmed a real fault:

.. code-block:: text

   BENCH FAIL registers: 11 errors, after: ERROR 119.5 ns registers: SLICE_STATUS4 reset value: register 0x030 reads 80000006, expected 00000006
   BENCH FAIL random: 82 errors, after: ERROR 2991.2 ns output: pair 0xd62b element 0 mismatch

Cause
-----

The clock-tree stage was cut into parts, and each part's netlist checked.

.. list-table::
   :header-rows: 1

   * - Netlist after
     - Equivalence
   * - placement
     - equal
   * - clock tree and memory clock pins
     - equal
   * - the same, with the chains regrouped by clock leaf
     - not equal
   * - the same, with the regrouping fixed
     - equal

The regrouping reconnects each chain's exit to its new last flop. It did so
at the first buffer after the old last flop. At the top that buffer also
drove functional loads, which were then fed from another flop. The exit is
now reconnected at the port's own buffer, which drives nothing else, and the
buffers left without loads are removed. The slice had no such shared buffer,
so its layout did not change.

The rebuilt top is proved equal to the RTL in about 20 seconds. Its routed
timing moved a little with the changed exit buffers:

.. list-table::
   :header-rows: 1

   * - Routed top
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Flat setup / hold (ps)
     - Equivalence
   * - before the fix
     - +14.7
     - +5.6
     - +17.0 / +5.6
     - not equal
   * - after the fix
     - +8.1
     - +6.6
     - +8.1 / +6.6
     - equal

The scan shift check passes on both rebuilt netlists (53 chains at the top),
and the sign-off command's gate-level simulation of the top passes all 24
runs on the synthesized and the routed netlist::

   PASS  gatesim      24 of 24 items passed, 263 s

Its slack and routing checks pass on the rebuilt top, with setup +18.4 ps and
hold +3.8 ps as the command times the top by the slice's views.
Not checked here: the whole sign-off command on the rebuilt top.
