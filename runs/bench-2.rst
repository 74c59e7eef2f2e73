=====================================
bench-2: ring reset during a commit
=====================================

Design review P1 found that a ring reset asserted inside the setup window of the ring_clk edge
that copies a pending commit can hand the commit copy a mix of bank bits and defaults. The bank
and commit pending were cleared by the asynchronous ring reset while the copy sampled them on
that edge.

Fix
---

The bank and commit pending no longer take the asynchronous ring reset. They are cleared on the
edge two after the first edge that samples ring_rst_n low, by the pin's level from u_sync_resets
in dcr_ring. A copy on the clearing edge samples the old bank and commit pending, so it takes the
whole old bank and no copy follows. The frame register and the status synchroniser still clear
at once. The minimum ring reset stays at 100 ns.

The boundary between a lost and a kept commit moves one ring cycle earlier. A reset first seen at
the copy edge (edge 1, counted from the COMMIT execute edge) lost the commit before and keeps it
now, because the copy is made before the clear. The interface now lists the outcome for each ring
edge, and the model, the bench and the specification follow it.

Bench runs
----------

``make bench`` (``signoff run signoff/dcr.toml --only lock,design,bench -j 2``) on the fixed RTL
and bench::

    PASS  bench        18 of 18 items passed, 193 s
            note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow

Run reset_ring_in_commit on each pairing of bench and ring RTL (scratch Verilator builds with the
sign-off command's options, seed 1):

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - bench
     - dcr_ring
     - reset_ring_in_commit
   * - before the fix
     - before the fix
     - pass, 377,607 core cycles, 5.3 s
   * - before the fix
     - fixed
     - fail at the reset 10 ns after the COMMIT edge (edge 1): word 0000ed51a4000000 of the new
       set, where the bench expected the lost commit's 0000b22f5208aa47
   * - fixed
     - before the fix
     - fail at edge 1, the result shows the old set
   * - fixed
     - fixed, with the clear of commit pending removed
     - fail after the waiting commit: it copies the cleared bank and the results stop
   * - fixed
     - fixed
     - pass, 431,659 core cycles, 5.2 s

The run now places a 100 ns ring reset so that each ring edge from -40 to 7 is the first to see
it. Edges 1 to 7 are each followed by an average whose result word shows the set in the core.
Edges -40 to 0 run in a row, since a commit kept by mistake would load the cleared bank and stop
the results. A last step resets the ring 110 ns after a core reset is released, while a second
commit waits behind the transfer that the reset held, and the commit is lost. The run takes 14%
more core cycles than before, and all twelve runs 4,343,120 against 4,289,068.

Other checks
------------

- ``make reset-x``: PASS, 0 of 19 control outputs and 0 of 41 internal nodes X after a 300 ns
  reset of both, configured 150 ns after the release. ``make reset-x-bad`` still fails as
  expected.
- ``make copy-inputs``: PASS, 32 flop groups feed the commit copy, none with an asynchronous
  reset. On the RTL before the fix it fails on the 13 bank registers and commit pending, which
  ``make copy-inputs-bad`` repeats on a copy of the RTL.
- ``make model-test``: 26 passed, 0 failed.
- Mutants and coverage as in CI (``signoff run signoff/dcr.toml --only
  lock,design,bench,mutants,coverage -j 2``, 25 min 48 s): coverage passes, with only the two
  known dcr_framer branches of P_MAX missed. Mutants catch 29 of 30 over all modules and 18 of 20
  in control logic, and the survivors are the three described in the bench notes. Four mutants
  of the draw fell in dcr_ring, two of them on the new clear of the bank, and ring_errors caught
  both.

Not checked
-----------

The setup window itself is not simulated, since the bench has no delays, and the fix rests on the
structure that copy_inputs checks. A ring reset inside the setup window of a write's execute edge
can still leave that register partly written until the clear, and a waiting commit copied in
those edges takes it (listed in signoff/pending). The runs together exceed the 40 s aim, as they
did before (46 s for the same runs before the fix, on the same loaded machine). Gate-level
simulation was not run.
