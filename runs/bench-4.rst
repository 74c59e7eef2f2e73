==================================================
bench-4: converter word over a head switch
==================================================

After a change of rate_sel the clock mux passes up to two more edges of the old clock, while the
converter already launches the new head's samples on the new clock. Those old-clock captures have
no timing relation to the capture registers. The framer was idle for one cycle after rate_sel_core
changed and re-armed both detectors for the next decision, which judged the sample that the old
clock had taken at its last edge. A capture made while the converter bits change holds a mix of
two words, and a small word mixed with another can read above the threshold (bit 11 of +5 with
bits 10..0 of -6 gives 0x7FA). That false trigger became e_0 and disarmed the detector for 8,191
samples, so lock and the first result on the new head came one interferogram late.

Fix
---

The framer now stays idle for the cycle in which rate_sel_core changes and the two after it
(rate_settling in dcr_framer), so both detectors are armed from sample m + 3, the first that only
the new clock can have captured. The specification gives the rule under Period, lock and offset,
and the reference model and the bench's framer model follow it.

Case
----

The switch run ends with two switches, A to B and then B to A, in which rate_sel changes 0.5 ns
after an old-clock edge and the converter drives -2048 on adc_ref and adc_meas from that change
until the first pulse of the new clock. STATUS must show lock right after the third centerburst on
the new head, and the first result on it must come at the model's time.

With dcr_framer.sv of commit a7b4151 in place of the fixed one (restored afterwards)::

   5504191.300 ns: switch to smp_b over the word 800: restarts from core cycle 394130, model locked at 430308
   BENCH FAIL at 5508207.000 ns: ring_dout 0, expected 1
   BENCH FAIL at 5508207.000 ns: ring response to address 03: error 0 value 0000000c, expected error 0 value 0000000d (mask ffffffff)
   BENCH FAIL at 5508258.000 ns: not locked at the third centerburst after a switch to smp_b over the word 800

A copy of the bench with the first switch made clean showed the B-to-A switch failing on its own::

   BENCH FAIL at 6331208.000 ns: not locked at the third centerburst after a switch to smp_a over the word 800

A framer that stays idle for two cycles also fails the A-to-B switch. With the fixed framer::

   5504191.300 ns: switch to smp_b over the word 800: restarts from core cycle 394130, model locked at 430308
   5921000.155 ns: result ffff82e5de000000 at core cycle 460320, latency 9277, last windowed sample 445703
   6327134.908 ns: switch to smp_a over the word 800: restarts from core cycle 460322, model locked at 496867
   6660622.696 ns: result ffff82e5de000000 at core cycle 526879, latency 9277, last windowed sample 512263
   2240898 checks, 0 failed, 9 results, run switch
   BENCH PASS

Bench and mutants
-----------------

``make bench THREADS=3``: lock 2 of 2, design 14 of 14, bench 18 of 18, every run BENCH PASS. The
runs took 49 s in all (the switch run now 526,879 core cycles, was 394,128), over the 40 s aim.
The largest result latency is 9,545 cycles and the slowest switch-over 63.131 ns.

``signoff run signoff/dcr.toml --only lock,design,bench,mutants -j 3`` (14 min) passed: 29 of 30
in the first draw and 18 of 20 in the control draw, each with one mutant proved equivalent. No
mutant of dcr_framer survives. The control mutant that holds rate_settling at 0 was caught by the
switch run. The three known survivors remain (dcr_cordic line 211, dcr_solver line 370,
dcr_averager line 56).

What is not covered
-------------------

- The bench runs at zero delay, so the old clock cannot take m + 2 itself. There m + 2 is covered
  only because the new clock's first capture also takes the word.
- The gate-level simulation was not run on the new case.
