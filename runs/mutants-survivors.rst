Tests for the surviving mutants
===============================

The mutant check of the last whole sign-off left three survivors, numbers 4,
23 and 28 of ``build/signoff/cfr/mutants/mutants.csv``. Each mutant was
applied by hand to a copy of its RTL file outside the repository, and the
eleven runs of the top-level testbench were run on that copy in Verilator.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Test added
     - Top-level runs on the copy
     - Final mutant check
   * - 4
     - bit 1 of ``re * C`` inverted in the rotator of stage pair 4
     - case ``rounding``, played in the ties run
     - ties fails
     - caught, ``test=ties``
   * - 23
     - test enable of the clock gate of stage pair 1 stuck at 1
     - none at the ports; ``tests/unit/run_ifft.sh`` fails on it
     - all pass
     - survived
   * - 28
     - write clock of the 128-row register file of stage pair 1 inverted
     - ``tests/unit/run_regfile.sh``
     - all pass
     - survived

Rotator product (4)
-------------------

The fault adds or removes 2 in the sum ``re * C`` of the real product of
stage pair 4, where one output step is worth 2,048. An IFFT sample changes by
one step only when its product lies within 2 of a rounding tie, about one
sample in a thousand. The ports show it only when such a sample feeds a
listed peak and the step changes that peak's coefficient, which no earlier
case did.

The reference model takes a fault function in ``rotator_fault``
(``model/cfr_model.py``). It is ``None`` by default, and every case file
comes out unchanged with it. ``model/gen_cases.py`` draws symbols like those
of the thresholds case from seed 1100 and keeps the first one whose output
changes with the fault of mutant 4 in the model. Seed 1119 is the first:

.. code-block:: text

   rounding   1 symbols, 3276 beats in, listed 2222, crest dB 15.2>12.3, seed 1119: the rotator
   fault moves peak t=3420 of pass 2 from (1193, 230) to (1193, 229) and changes 1445 output subcarriers

The ties run plays ``tests/cases/rounding`` after the ties case, so the
bench keeps eleven runs. On the copy with the fault it fails at the third
output beat:

.. code-block:: text

   BENCH FAIL ties: case rounding symbol 1 beat 2: expected tlast 0 tuser 2 tdata fa5bfa0e,
   seen tlast 0 tuser 2 tdata fa5bfa0d

Clock gate test enable (23)
---------------------------

With the test enable stuck at 1, the clock of stage pair 1 keeps running
while the IFFT is idle, and the other pairs stop. The gate's enable is
``active | ~rst_n``, and the sequencer holds ``active`` high in one unbroken
interval per pass, from the first fed bin until ``out_valid`` falls. The pair
therefore runs on only between passes, when no frame is in the pipeline. Its
counters run on, and the next ``start`` reloads them. Its delay lines take
the held output of pair 0 and keep their length whatever the phase of their
access counters. Every value inside a frame's output window was written
during that frame, so the values taken while idle leave the pair before the
window opens, as the end of the previous pass does without the fault. The
symbol schedule does not depend on the IFFT's data. No port can show the
fault, and all eleven runs pass on the copy.

The fault shows once ``active`` pauses inside a frame, which the IFFT's
interface allows but the block never does. ``tests/unit/run_ifft.sh`` pauses
``active`` at random in its odd frames, and with the copy of
``cfr_ifft_pair.sv`` every odd frame fails:

.. code-block:: text

   frame 1: 4096 errors
   frame 3: 4095 errors
   frame 5: 1252 errors
   frame 7: 4090 errors
   frame 9: 4096 errors
   ifft: 6 passed, 5 failed

On the RTL the unit testbench passes with three seeds in Verilator and in the
four-state simulator. The sign-off check sets a mutant aside when it shows
only while a clock gate's test pin is high, but this one stays a survivor
there.

Register file write clock (28)
------------------------------

Every pin of the register file comes from a register on the pair's gated
clock (``write``, ``write_row`` and the gathered row on the write port,
``read`` and ``read_row`` on the read port). With the write clock inverted,
each write lands at the falling edge before the rising edge that would take
it, with the same row and data, and no read falls between the two edges. A
read and a write of one row at the same edge would return unknown data with
or without the fault, and the delay line never does that. When the gate
closes, the last pending write happens at the falling edge after the last
rising edge instead of at the first rising edge of the next pass. The pins
hold still in between, and the read at that first edge takes another row.
Every read therefore returns the same data, and all eleven runs pass on the
copy.

``tests/unit/run_regfile.sh`` tests both register file wrappers on their
macro models. An access is held on the pins only from a quarter period
before a rising edge to a quarter period after it, and across the falling
edge both ports are enabled on random rows. With the copy of
``cfr_sram_rf128x64.sv`` every read of the 128-row file fails:

.. code-block:: text

   rf128x64: 2921 reads, 2921 errors
   rf64x64: 2955 reads, 0 errors
   regfile: 1 passed, 1 failed

On the RTL it passes with three seeds in Verilator and in the four-state
simulator.

Final check
-----------

``signoff run signoff/cfr.toml --only bench,coverage,mutants --out
build/bench-a/mut -j 4`` on commit f487240:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 168 s
   PASS  coverage     5 of 5 items passed, 175 s
   PASS  mutants      2 of 2 items passed, 574 s
   figures: bench_symbol_cycles=36862 bench_latency_cycles=36861

The draw is the same as in the last whole sign-off, and the three lines of
``mutants.csv`` read:

.. code-block:: text

   4,all,caught,test=ties,"rtl/cfr_ifft_rotator.sv:114: bit 1 of '(widen(re_cosine_high) <<< 6) +
     widen(re_cosine_low)' inverted, in the logic of u_ifft.g_pair[4].u_pair.g_twiddle.u_rotator.product_re
     (Yosys's $add, pin Y, bit 1 of 25)"
   23,all,survived,,rtl/cfr_clock_gate.sv:8: u_ifft.g_pair[0].u_pair.u_gate.test_enable stuck at 1 at pin SE
     of u_ifft.g_pair[1].u_pair.u_gate.u_gate
   28,all,survived,,rtl/cfr_sram_rf128x64.sv:13: u_ifft.g_pair[1].u_pair.u_halving.u_delay.g_ram64.u_ram.
     g_single_port.g_ram64.u_sram.clk inverted at pin wclk of u_ifft.g_pair[1].u_pair.u_plain.u_delay.
     g_regfile128.u_ram.g_dual_port.g_regfile128.u_sram.u_macro

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Lines, branches
   * - last whole sign-off
     - 27 caught, 3 survivors
     - 20 caught
     - not recorded here
   * - this run
     - 28 caught, 2 survivors
     - 20 caught
     - 100%, 100%

The eleven runs took 13.5 s of simulation together. Mutants 23 and 28 remain
survivors of the sign-off check, because the unit testbenches that catch
them are not part of it.
