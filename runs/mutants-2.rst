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

Coverage still passes with the case items (99.878% of lines, 99.74% of branches). The run left
four survivors (numbers 5, 8, 96 and 102 of mutants.csv), which are taken up below.

Survivors
---------

We applied each survivor by hand to a copy of the RTL outside the repository, with a renamed
copy of the module for the one instance concerned, and built the bench with Verilator as the
sign-off does. All twelve runs passed on each copy, so none of the four was an artefact of the
Yosys netlist.

Mutant 5 is the term ``two[2] & y[1]`` of u_corr0.u_second, which forms bi (ar - ai), stuck at 0.
When the Booth digit from bits 5 to 3 of bi is +2 or -2 and bit 1 of ar - ai is set, the product
comes out 64 too small or 64 too large. Over 512 samples these errors mostly cancel, and in the
cases the bench runs the band 0 peak phase moves by 0 to 32 steps. Their phase periods are
0x00040000 or less, where (phi * K) >> 24 keeps at most phi >> 6, so no word changed. The model's
generator now writes case phase_fine, with phase periods of 0x01000000 and 0x00C00000, in which T_0
keeps the phase to the step. With the mutant forced in the model, the phase drops by 8 steps and
the word becomes ``0000e2c6e5e980cd`` in place of ``0000e2c6f3e97f0d``. The mutated RTL gives the
same word in the workload, where phase_fine is the fifth case::

    BENCH FAIL at 6830780.752 ns: result word 0000e2c6e5e980cd, expected 0000e2c6f3e97f0d
    (average 11, last sample at cycle 605145)

The other three change no port in any legal operation. The arguments are given in "Top-level
testbench", section Sign-off checks of the bench, and in short they are these:

- Mutant 8 lets every x add of the band 0 CORDIC also write its chunk of y. The y add of that
  chunk overwrites it on the next edge, and nothing reads the spoiled chunk in between.
- Mutant 96 lets the solver's opd load in a MOVE instruction while add_valid is high. add_valid
  is high only in the cycle after a fetch, a fetch keeps pc, and no MOVE instruction fetches. A
  monitor in the mutated copy saw no such cycle.
- Mutant 102 clears request_first of the band 0 reference I averager between outputs. It is used
  only in the cycles after an output, when it is loaded in both versions. Only write_word
  changes, in cycles without a write, and it reaches nothing but the macro's din0 pins.

The proofs of the check stop at their time limit on all three, so they stay survivors in the
counts. The design is unchanged.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after phase_fine
   * - mutants over all modules
     - 28 of 30 caught, 1 equivalent
     - 29 of 30 caught, 1 equivalent
   * - mutants in control logic
     - 18 of 20 caught, 1 equivalent
     - 18 of 20 caught, 1 equivalent
   * - workload core cycles
     - 516,355
     - 614,690
   * - all runs, core cycles
     - 4,228,182
     - 4,326,517
   * - all runs, seconds on a loaded machine
     - 43
     - 59

::

    PASS  bench        18 of 18 items passed, 293 s
            note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1017 s
            note: survivor 8 (all): rtl/dcr_cordic.sv:211: u_cordic0.add_on_y stuck at 1 ...
            note: survivor 96 (control): rtl/dcr_solver.sv:370: u_solver.add_valid stuck at 0 ...
            note: survivor 102 (control): rtl/dcr_averager.sv:56: u_avg_b0_ref_i.request_first ...

The seconds depend mostly on the load of the machine (load average 14 to 17 during the second
run). In core cycles phase_fine adds 2.3% to the bench. The largest result latency stays at
9,545 cycles. phase_fine has not been run on a netlist, and its 24-tap copy is not run, because
the bench is built at 16 taps.
