Mutant check on the rebuilt netlist
===================================

The mutant check of sign-off reads the RTL with Yosys, flattens it, writes it
back as Verilog with the mutants inside, and runs the bench on that netlist in
Verilator. With no mutant on, the workload run failed on the first output beat,
and every output beat after it carried zero data:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 177 s
   error run: with no mutant on, run test=workload of cfr_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL workload: case workload symbol 1 beat 0: expected tlast 0 tuser 1 tdata 0c85f377,
   seen tlast 0 tuser 1 tdata 00000000 (cycle 36978, 34796769)

The RTL itself passes every run in both simulators, and so does the same
rebuilt netlist in the four-state simulator. The fault lies in how Verilator
evaluates one line of the netlist, not in the design or in the way Yosys
reads it.

Cause
-----

The grid words written by the ingress match the plain RTL word for word. The
first write-back of a cancel pass does not: only slot 0 of the 256-bit word
holds data, and the other seven slots are zero. The output pass then reads
zero for every bin outside slot 0, and bin 2458, the first output, lies in
slot 2.

The write-back stores one 32-bit bin into the word at a variable slot
(``rtl/cfr_cancel.sv``, section write-back):

.. code-block:: systemverilog

   grid_write_data[32 * result_slot +: 32] <= {result_im, result_re};

Yosys reads this as a mask and a ``$shiftx`` cell with a signed, negative
offset. Its Verilog writer prints the cell as an indexed part-select whose
base lies below bit 0:

.. code-block:: verilog

   assign _01940_ = - { _01935_[2:0], 5'h00 };
   wire [31:0] _10909_ = { _02975_, _02977_ };
   assign _01941_ = _10909_[$signed(_01940_) +: 256];

By the language standard the bits outside the 32-bit source read as unknown
and the source lands at bit 32 times the slot. Verilator 5.046 returns the
source at bit 0 for every negative base instead, so the masked write leaves
zeros in slots 1 to 7. A short module gives the same result:

.. list-table::
   :header-rows: 1

   * - Simulator
     - ``a[$signed(b) +: 256]`` with ``a = 32'h12345678``, ``b = -32``
   * - Verilator 5.046
     - ``...0000_12345678`` (source at bit 0)
   * - Icarus
     - ``...xxxx_12345678_xxxxxxxx`` (source at bit 32)
   * - four-state simulator
     - ``...xxxx_12345678_xxxxxxxx`` (source at bit 32)

The netlist holds one such part-select. With that line replaced by the
equivalent left shift, all eleven runs pass on the rebuilt netlist in
Verilator.

Fix
---

The write-back in ``cfr_cancel`` now loops over the eight slots with constant
part-selects (commit "Write the cancel pass's grid word by constant slot
indices"), with the same behaviour: all eleven runs pass in both simulators.
The fault of the check's own chain (a negative part-select base read as 0)
remains, and any later RTL with a variable part-select into a wider word can
meet it again.

``signoff run signoff/cfr.toml --only lock,design,bench,mutants -j 4`` on
that commit:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 489 s
         note: survivor 4 (all): rtl/cfr_ifft_rotator.sv:114: bit 1 of ... inverted
         note: survivor 23 (all): rtl/cfr_clock_gate.sv:8: ... test_enable stuck at 1
         note: survivor 28 (all): rtl/cfr_sram_rf128x64.sv:13: ... clk inverted at pin wclk

The second form was tried in a copy of the project to see what the check
reports once it runs. The draw follows each expression's text, so the
project's draw can differ from the copy's in the two mutants that fell on
the rewritten line (numbers 10 and 90, both caught).

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - project, no-mutant run fails
     - not run
     - not run
   * - copy, bench before the status check
     - 27 caught, 3 survivors
     - 19 caught, 1 survivor
   * - copy, bench with the status check
     - 27 caught, 3 survivors
     - 20 caught

The control survivor kept ``ring_status`` loading outside its handshake. In
that form the ring shows the core's last status from before a core reset for
one ring cycle after the release. The core_reset run now reads STROBE_COUNT
back to back across four releases one ring cycle apart, and catches it.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it stays
   * - bit 1 of the cosine product sum in the rotator of stage pair 4,
       inverted
     - It moves a product by 2 against a rounding step of 2048, so an IFFT
       sample changes by one step in about 0.1% of cases. In the reference
       model with the same change, no case output and none of 30 random
       symbols change, and only symbol 1 of the thresholds case changes a
       peak. A case whose peak magnitude lies one step from a tie or an
       excess table boundary at such a sample is needed. The IFFT unit
       testbench catches it.
   * - test enable of the clock gate of stage pair 1, stuck at 1
     - The gate only saves power. ``active`` is continuous over a pass, and
       every value a pass takes from a delay line was written in that pass, so
       clocks while idle change no output.
   * - write clock of the 128-row register file in stage pair 1, inverted
     - The write lands half a cycle early with the same address and data, and
       the delay line reads each row six cycles before it writes the row again.
