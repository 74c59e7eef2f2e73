=====================================
mutants-2: the control run on the RTL
=====================================

The mutants check stopped at its control run. With no mutant on, func72 on the design as Yosys
reads and flattens it gave result word ``fffee9eadf000000`` for case lag_high_t16, where the model
and Verilator on the RTL give ``fffeeb6adf000000``. Every other run passed.

Cause
-----

The interpolator writes its 54-bit registers a and b one 18-bit chunk at a time, with
``register_a[18 * add_chunk +: 18] <= chunk_sum[18:1]``. Yosys reads this correctly as a mask and
a shifted data word. Its Verilog writer prints the data word as a select at a negative offset::

    assign _06063_ = _32110_[$signed(_06062_) +: 54];   // _06062_ = -18 * add_chunk

Verilator 5.046 reads that offset as an unsigned number, so the select is wrong for chunks 1 and
2. Chunk 1 came out as 0, and chunk 2 took a random fill (``--x-assign unique``) that depends on
the seed and on the signal's name. A small test of the same expression gives the IEEE
result in Icarus Verilog and the wrong one in Verilator.

In func72 the first divergence is the interpolator of band 0 at 1,070,734.203 ns, on the EXPAND
step of case lag_high_t16:

.. list-table::
   :header-rows: 1

   * - time (ns)
     - register_b, RTL
     - register_b, Yosys netlist
   * - 1,070,720.315
     - ``00000001d832ad``
     - ``00000001d832ad``
   * - 1,070,734.203
     - ``00000001e032ad``
     - ``000000000032ad``
   * - 1,070,748.091
     - ``00000001e032ad``
     - ``1db1e0000032ad``

The group delay is wrong in many other cases too (the workload's first band 0 value is
``00004b0001`` against ``00004b9b71``), but it only picks the ambiguity of the phase, so a result
word changes only near an ambiguity step. lag_high_t16 is such a case, and its distance moved by
0x180. The earlier finding that each unit passes alone was luck of the fill. With the
interpolator alone from Yosys, func72 fails at seeds 3 and 5, and the whole netlist passes at
seeds 2 to 5.

The synthesized netlist is mapped to kit cells and has no such select, so gate-level simulation
is not affected.

Fix
---

The chunk writes of registers a and b now use a case on add_chunk with fixed slices and no write
for the value 3, as before. Yosys proves the old and new interpolator equivalent
(``equiv_simple``, 578 of 578 cells). The netlist then has no negative-offset select, and func72
passes on it at seeds 1 to 5.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bench on the RTL
     - 18 of 18
     - 18 of 18
   * - mutants control run
     - func72 fails
     - all twelve runs pass
   * - mutants over all modules
     - not run
     - 28 of 30 caught, 1 equivalent (bar 26)
   * - mutants in control logic
     - not run
     - 18 of 20 caught, 1 equivalent (bar 14)

The report of the run with the pending row removed::

    PASS  bench        18 of 18 items passed, 272 s
    PASS  mutants      2 of 2 items passed, 914 s
    SIGNOFF PARTIAL dcr (not signed off): 4 passed; not run: coverage, gatesim, ...

Coverage still passes with the case items (99.878% of lines, 99.74% of branches). The four
survivors are listed in the bench's notes, and two of them are not analysed yet.
