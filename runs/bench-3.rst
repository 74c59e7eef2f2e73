=====================================
bench-3: ring reset around a write
=====================================

Design review P1 was left open after bench-2 on one case. The frame shifter in dcr_ring still took
the asynchronous ring reset, and the bank's write strobe, address and data are decoded from it. A
ring reset asserted inside the setup window of a write's execute edge changed the frame in
mid-cycle, so the bank register could capture a mix of old and new bits. It kept them until the
bank's own clear two or three edges later, and a waiting commit copied in those edges took them.

Fix
---

The frame now clears on the same edge and condition as the bank and commit pending, two edges
after the first edge that samples ring_rst_n low, from the pin's synchroniser in the ring. Until
that edge the ring shifts and executes as usual, so a write lands whole and is then cleared, or
never lands. The status synchroniser only fed STATUS reads, but its asynchronous clear would have
let a read in the two edges before the clear see a core in reset, so it has no reset now. Nothing
in dcr_ring takes an asynchronous reset any more, and u_reset_ring is gone from the top, along
with its crossing entry in the sign-off configuration.

Two outcomes move. A COMMIT is now kept when the reset is first seen at edge -1 or 0 of it, since
its frame executes before the clear, and ring_dout no longer drops to 0 when the pin falls, only
on the clearing edge. The interface gives the outcome at every ring edge of a commit and of a
write, and the model, the bench and the specification follow it.

Bench runs
----------

``make bench THREADS=4`` (``signoff run signoff/dcr.toml --only lock,design,bench -j 4``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        18 of 18 items passed, 369 s
            note: the runs took 118 s in all; over 40 s makes gatesim and mutants slow

A run of its own for the write sweep was tried first, and the design check refused it
(``fail bench/runs: 13 runs (at most 12)``), so the sweep is the last part of
reset_ring_in_commit. It resets the core, writes the other set with AVG_LOG2 = 2 and a COMMIT that
waits behind the offer the core reset holds, then writes AVG_LOG2 = 1 and releases the core so
that the waiting copy falls on a chosen edge. Each step ends with a result whose spacing shows
N::

    ring reset first seen at edge -3 of a write, commit waiting until edge 1: lost
    ring reset first seen at edge -2 of a write, commit waiting until edge 1: lost
    ring reset first seen at edge -1 of a write, commit waiting until edge 1: copied with the write
    ring reset first seen at edge 0 of a write, commit waiting until edge 1: copied with the write
    ring reset first seen at edge 1 of a write, commit waiting until edge 1: copied with the write
    ring reset first seen at edge 2 of a write, commit waiting until edge 1: copied with the write
    ring reset first seen at edge 3 of a write, commit waiting until edge 1: copied with the write
    ring reset first seen at edge -1 of a write, commit waiting until edge 0: copied without the write
    ring reset first seen at edge 0 of a write, commit waiting until edge 2: copied with the write

The step at edge -1 with the copy at edge 1 is the case of the finding: the write lands at edge 0
and the copy and the clear share edge 1. On the RTL before the fix, the same sweep (then a run of
its own) failed at its first step, where ring_dout fell with the pin against the bench's
expectation of 1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - before
     - after
   * - reset_ring_in_commit, core cycles
     - 431,659
     - 1,335,770
   * - all twelve runs, core cycles
     - 4,343,120
     - 5,247,231
   * - all twelve runs, seconds (four at a time, load 13 to 16)
     - 107
     - 118
   * - commit kept from
     - edge 1
     - edge -1
   * - model tests
     - 26
     - 28
   * - copy_inputs
     - commit copy only
     - commit copy, bank and commit_pending

Other checks
------------

- ``make model-test``: 28 passed, 0 failed. ``python3 model/cases.py --check``: cases current.
- ``make copy-inputs``: PASS on all three groups, 30 flop groups feed the commit copy, 15 the
  bank and 5 commit_pending, none with an asynchronous reset. The groups are now named after the
  widest net that holds them, so the synchronisers are listed once each, and the count of the
  commit copy falls from 32 to 30 for that reason alone. ``make copy-inputs-bad`` fails as
  expected on a bank and commit pending on the asynchronous pin and on a frame on it. The frame
  case passes the check of the commit copy alone, which is why the bank and commit_pending are
  checked now.
- ``make reset-x``: PASS, 0 of 19 control outputs and 0 of 40 internal nodes X after a 300 ns
  reset of both. ``make reset-x-bad`` still fails as expected.
- ``make switch-over``: PASS, A to B 70.734 ns, B to A 66.567 ns. ``make switch-over-bad`` fails
  as expected.
- ``make function THREADS=4`` (lock, design, bench and mutants, 26 min 38 s)::

      PASS  mutants      2 of 2 items passed, 1596 s
          note: survivor 9 (all): rtl/dcr_cordic.sv:211: u_cordic0.add_on_y stuck at 1 ...
          note: survivor 96 (control): rtl/dcr_solver.sv:370: u_solver.add_valid stuck at 0 ...
          note: survivor 99 (control): rtl/dcr_interpolator.sv:216: u_interp1.add_valid stuck at 1 ...
          note: survivor 102 (control): rtl/dcr_averager.sv:56: u_avg_b0_ref_i.request_first stuck at 0 ...

  The RTL change gave a new draw. It catches 29 of 30 over all modules, with one proved
  equivalent, and 17 of 20 in control logic. Five mutants of the draw fell in u_ring, two on the
  bank's clear and one each on the bank's address decode, the copy condition and the status
  synchroniser, and all five were caught. Survivor 99 is new. Applied by hand to both interpolators, with a monitor on the
  cycles in which it acts, it lets all twelve runs pass and never acts, because it needs avg_done
  in the middle of a division ("Top-level testbench", section Sign-off checks of the bench).
- Coverage as in CI (``signoff run signoff/dcr.toml --only lock,design,coverage -j 4``, 6 min
  23 s): PASS, 3 of 3 items, with only the two known dcr_framer branches of P_MAX missed.

Not checked
-----------

The setup window itself is not simulated, since the bench has no delays, and the fix rests on the
structure that copy_inputs checks. The runs together exceed the 40 s aim, as they did before. The
flow was not run on this RTL, so synthesis, the crossing check without u_reset_ring, layout and
gate-level simulation are open.
