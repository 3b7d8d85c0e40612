Design review
=============

The plan was reviewed before design work by readers who had no part in it
and received only the requirements and the plan. Each finding below came
with a failing case. The table gives the fix now in :doc:`specification` and
:doc:`interface`, and the test or run that covers it. Tests are runs of the
top-level testbench (``tb/cfr_tb.sv``, named by their plusargs) unless
stated.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bins 1,638 to 2,457 and the guard slots of words 204 and 307 are
       never written, yet every pass reads all 512 words. Unknown or stale
       data there makes every IFFT output unknown or drives the peak search.
     - serious
     - The cancel pass forces those bins to zero by the bin count on the
       write-back and the IFFT feed. Their class is guard by range. The
       ingress writes words 204 and 307 whole with zero guard slots.
     - ``+test=powerup`` (first symbol after power-up), gate simulation from
       random starts (sign-off check ``gatesim``)
   * - R2
     - A toggle per register write loses the configuration after a core
       reset with an even number of writes, and a byte-wide threshold can be
       latched half written.
     - serious
     - Shadow registers and a commit. The committed set is moved as one
       snapshot on a four-phase handshake that both resets return to idle.
       The core asks for the set again after its reset and receives the
       defaults after a ring reset.
     - ``+test=core_reset``, ``+test=ring_reset``, ``+test=commit``,
       ``tests/unit/ring_tb.sv``
   * - R3
     - With the ring node and the strobe register under local reset, one
       instance in reset cuts the ring and the strobe for every instance
       above it, and a frame cut by the reset is misread.
     - serious
     - The pass-through registers take no reset. A frame for a node in reset
       is forwarded as refused. After its release a node takes no header
       until it has seen an idle beat.
     - ``+test=ring_reset``, ``tests/unit/ring_tb.sv``
   * - R4
     - A core reset at beat 1,000 restarts the subcarrier count, so the grid
       mixes two symbols. Long symbols wrap onto the guard band.
     - serious
     - After a core reset the ingress drops beats up to and including the
       next ``tlast``. A symbol closes at ``tlast`` or beat 3,276, a long
       symbol's excess is dropped and flagged, a short symbol is zero-filled
       and flagged. A core reset in the output pass ends the burst without
       ``tlast``.
     - ``+test=core_reset``, ``+test=longshort``
   * - R5
     - The port budgets of two abutted instances add up to one period and
       leave nothing for the variation of two unshared clock trees (7 ps
       short for the strobe).
     - serious
     - Internal targets of 370 ps in and 470 ps out for the strobe and
       3.6 ns each way for the ring, held in the constraints and by a column
       check of two abutted instances from the block's views.
     - constraints ``constraints/func/cfr.sdc``, column check
       ``scripts/check_column.py``
   * - R6
     - Two 84 um macros stacked in one column of a 186 um outline leave
       18 um for halos and wires.
     - serious
     - No two of the six tall macros share an x range. The grid macros
       stand as two facing pairs along the north edge, the IFFT's tall
       macros hang from the notch's south wall, halos are 4 to 6 um.
     - ``scripts/check_floorplan.py`` in CI, the placement picture
   * - R7
     - Input faster than the engine fills a grid that is still in use.
     - moderate
     - The ingress holds the closing beat of a symbol until the engine is
       free.
     - ``+test=workload`` (``tvalid`` always high)
   * - R8
     - The strobe had no function, and instances see it up to 15 cycles
       apart.
     - moderate
     - The strobe activates a committed set. The interface states the
       tolerance against the 15-cycle spread.
     - ``+test=commit``
   * - R9
     - The outline followed the first synthesis at P = 2, before P was
       chosen.
     - moderate
     - The outline follows the netlist at the chosen P and is computed again
       at RTL freeze.
     - ``flow/outline.py``, runs/ (cell counts at each P)
   * - R10
     - A fixed excess table against a programmable threshold gives wrong
       factors when the threshold moves.
     - moderate
     - The table fixes the clipping level, the threshold only selects
       samples, and its normal range is stated.
     - ``+test=thresholds``
   * - R11
     - A clock root on the west edge gives 380 to 470 ps of insertion on the
       lower layers. Typical-only SRAM views understate an SS access.
     - moderate
     - Root at the sinks' centroid with the trunk on M6 and M7, every macro
       output registered, hold buffers counted in the cell budget.
     - clock tree report with insertion at every sink
       (``scripts/check_insertion.py``)
   * - R12
     - The block takes the whole 2% IR budget, so the chip grid's drop comes
       on top.
     - not taken
     - The 2% per rail is the block's target from the feed points at the
       chip grid's crossings. The chip grid's own drop is the top's budget.
     - sign-off check ``ir`` with sources at the crossings

Second review
-------------

A second reading of the plan and the requirements gave five more cases.
Each held for the plan as first written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - All four classes weighed zero except QPSK and 16QAM, so a symbol of
       200 higher-order and 73 unused blocks gets no cancellation at all.
     - serious
     - Only the higher-order weight is fixed at zero. The unused class has
       its own ring register, ``WEIGHT_UNUSED``.
     - ``+test=classes`` (symbol 1 of the ``classes`` case)
   * - S2
     - With the hop count in the reset node, a write for instance 7 passing
       instance 3 in reset lands in instance 8.
     - serious
     - Header detection and the hop count are in the pass-through logic,
       which has no reset. Only a frame whose count selects the node in
       reset is marked, and no later node takes a marked frame.
     - ``+test=ring_reset``, ``tests/unit/ring_tb.sv`` (four chained nodes),
       ``tests/unit/column_tb.sv`` (16 instances, one in ring reset)
   * - S3
     - A symbol cut after 1,000 beats followed by a full one creates an
       extra symbol, and the next 35 symbols miss the fixed delay.
     - serious
     - After beat 3,276 without ``tlast`` the ingress drops beats through
       the next ``tlast`` without starting a symbol, and an early ``tlast``
       zero-fills the rest.
     - ``+test=longshort``
   * - S4
     - A core reset with uncommitted shadow writes pending reloads the
       shadow registers, so the core activates a set that was never
       committed.
     - serious
     - The committed set is kept in the ring domain, updated only by a
       commit, and answers the core's reload request.
     - ``+test=core_reset``, ``tests/unit/ring_tb.sv``,
       ``tests/unit/column_tb.sv`` (core reset of one of 16 instances)
   * - S5
     - Sixteen commit frames take 512 ns, so a strobe inside that window
       splits the column across two symbols.
     - moderate
     - ``STROBE_COUNT`` is readable in every instance, and the interface
       states when the controller commits and how it detects a split. A
       split lasts one symbol, since the later instances already hold the
       set as pending.
     - ``+test=commit`` (reads ``STROBE_COUNT``), ``tests/unit/column_tb.sv``
       (a strobe among the 16 commits)

Layout review
-------------

The signed-off layout of the previous RTL was read again as a block owner
reads it before hand-off. Five cases came out of it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - ``s_axis_tready`` followed ``s_axis_tlast`` through logic, a path
       from the beamforming block's register through this block and back
       in one cycle that the top must time across two blocks. It was also
       the block's worst setup path, and the views check skipped it.
     - serious
     - ``s_axis_tready`` comes from a register. Beat 3,275 still waits
       while the engine is busy. A short symbol that closes while the
       engine is busy is accepted and held until the engine is free, and
       its latency counts from the rise of the ready.
     - placed-design check (``make check-place``), which fails on any
       input-to-output path in functional mode; ``+test=longshort``
   * - L2
     - About 7,400 hold buffers, a tenth of the routed cells. The
       memories were clocked with the registers that feed them while they
       ask for 50 ps of hold, and scan chains stitched by location shifted
       between flops on different leaves of the tree.
     - serious
     - Each memory's clock leaf moves up the tree while its inputs miss
       hold and its paths keep 60 ps of setup. Scan chains are ordered
       again after the tree, latest clock first. The release layout holds
       1,456 hold buffers.
     - ``runs/hold-repair.rst``, ``runs/release-1.0.rst``
   * - L3
     - Three mutants survived: a bit of the rotator's product, a clock
       gate's test enable stuck at 1, and an inverted clock of the 128x64
       register file.
     - moderate
     - A model case with a peak one step from a rounding tie catches the
       rotator bit. The other two change no port, so unit benches of the
       IFFT and of the register files catch them. The design is unchanged.
     - ``runs/mutants-survivors.rst``
   * - L4
     - Two order cases of the interface (a snapshot in the strobe's cycle,
       a strobe in the processing-start cycle) were reached by no test.
     - moderate
     - A unit bench drives each case and the cycles on either side.
     - ``tests/unit/order_tb.sv`` (``make unit-order``)
   * - L5
     - The denser grid raised the deck's markers from 48,682 in 13 rules
       to 121,821 in 15, with no record of their causes.
     - moderate
     - Markers are counted per rule and cause. The M5 straps are as wide
       as the kit's bar via and the rail stacks take two V2 cuts, so the
       grid's V4 and V2 markers are gone (86,088 markers in 13 rules on the
       release layout). The grid's V6 markers would need narrower M7
       straps, which change the supply pins and crowd M6, and were not
       taken. V5 cuts not at an M6 line end are flagged whoever draws them.
     - ``runs/drc-markers.rst``

Review of the activation change
-------------------------------

The plan of the release 1.1 change was reviewed before the patch was written
by a reader who had no part in it, received only the requirements and the
plan, and reported only faults shown with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A core reset between the controller's count reads and its
       ``COMMIT_AT`` restarts the instance's count at 0, so with
       ``A = c + 2`` the timed set would wait up to 125 symbols with
       ``pending`` = 1 and ``late`` = 0, and nothing would show it.
     - serious
     - The in-time window is one to four strobes ahead, so such a set is
       late and active at the next strobe. The procedure checks after the
       commit that ``(A - STROBE_COUNT) mod 256`` is 1 or 2.
     - ``tests/unit/activation_tb.sv`` (``d`` = 5, ``d`` >= 128, core reset
       cases), the timed update of ``tests/unit/column_tb.sv``
   * - F2
     - The procedure's check cannot see an untimed set that replaced the
       timed one (the reload after a core reset, or the default set after a
       ring reset before or after the commit).
     - moderate
     - ``STATUS`` bit 7 ``timed``, and a reload of a timed set is late. The
       procedure reads back registers 0x00 to 0x06 after the commit, and
       checks ``STATUS`` and the shadow registers again after the
       activating strobe.
     - reset cases of ``tests/unit/activation_tb.sv``, the read-back of the
       timed update in ``tests/unit/column_tb.sv``
   * - F3
     - The budget ignored the status lag. A commit written just under one
       symbol after the read can arrive after the second strobe and be late.
     - moderate
     - The budget is 30 us from the start of the last read pass until the
       last commit has arrived.
     - the timed update of ``tests/unit/column_tb.sv`` (budget check), the
       ``d`` = 0 cases of ``tests/unit/activation_tb.sv``
   * - F4
     - A ``STATUS`` read 1 us after the last commit frame can be stale,
       since the frame crosses the ring and then the crossing.
     - moderate
     - The procedure polls ``COMMIT_AT`` bit 0 until it reads 0 and then
       waits more than 1 us.
     - the polling of the timed update in ``tests/unit/column_tb.sv``, the
       busy-read checks of ``tests/unit/activation_tb.sv``
   * - F5
     - A second update started before the first is active splits the
       column.
     - moderate
     - One update at a time. The procedure starts only when every instance
       reads ``pending`` = 0. The hardware keeps the rule that a new
       snapshot replaces the pending one.
     - second-commit cases of ``tests/unit/activation_tb.sv``, the
       ``pending`` check before each timed update in
       ``tests/unit/column_tb.sv``
   * - F6
     - Processing start is common to the column but the strobe reaches
       instance ``k`` ``k`` cycles late, so instances could disagree on the
       symbol at which a set starts.
     - moderate
     - None. The release 1.0 rule keeps the strobe at least 16 cycles from
       the closing beat of a symbol, and processing start follows the
       closing beat by at most 8 cycles, so every instance's strobe lies on
       the same side of its processing start.
     - strobe-at-processing-start cases of ``tests/unit/activation_tb.sv``,
       run with the sequencer
   * - F7
     - The ``STROBE_COUNT`` read as 0 after a reset might last a whole
       symbol and make two read passes agree on a wrong count.
     - moderate
     - None in the hardware. The status words are copied continually, every
       few hundred nanoseconds, so the blank lasts until the reload arrives
       after a core reset and under 1 us after a ring reset, and a pass that
       reads it normally disagrees with the next. A core reset that lasts
       through both passes makes them agree on 0. When it ends after the
       column's first strobe after the last pass and before the commit, the
       commit is in time and passes the checks after the commit, and the
       instance takes the set one strobe after the column, so one symbol runs
       on the default set there. The status check after the activating
       strobe, made before the next strobe, shows it (``pending`` = 1,
       ``timed`` = 1).
     - the read passes of the timed update in ``tests/unit/column_tb.sv``,
       the status checks of ``+test=core_reset`` and ``+test=ring_reset``;
       the timed updates of ``tests/unit/column_tb.sv`` with one instance in
       core reset through both passes, released after the first strobe
       after them, before it, and after the commits (``make unit-column``;
       ``make unit-column-cases`` shows the last failing on release 2.2's
       crossing).

The tests named are ``make unit-activation``, ``make unit-column`` and the
testbench with ``+test=activation``. Releases 1.1 and 1.2 ran them on a
patched copy of the sources, and release 2.0 holds the change in ``rtl/``.
The change answers case S5 of the second review.

Review of the clock gating plan
-------------------------------

The clock gating plan of release 2.0 (:doc:`specification`, Clock gating)
was reviewed before the layout by a reader who had no part in it and
received only the requirements and the plan. The reader was asked what
breaks the plan in five areas: insertion with gates in the tree, the enable
setup against the gate's earlier clock, hold on the enables, shift through
gated branches, and the power workload's activity on gated clock nets.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Finding
     - Severity
     - Answer
     - Test or run
   * - G1
     - A register behind a register gate inside a gated unit is two gates
       and two gated branches deep, and the deepest sink sets the insertion.
     - serious
     - Each inferred gate is split by place and set beside its registers, and
       the tree is built of SLVT buffers. Insertion is reported for each kind
       of branch (none, unit gate, register gate, both), with the SDC's
       derates.
     - ``make check-layout`` (every sink at SS, TT and FF, limit 350 ps),
       the table by branch in runs/clock-gating.rst
   * - G2
     - The gate's clock pin is early by the gate delay and the tree behind
       it, so an enable path that met setup as a multiplexer select can fail.
     - serious
     - None needed beyond the ordinary checks. The gate's enable check is a
       setup check of the gate cell at its own clock pin.
     - the sign-off's ``slack`` at SS in both modes, ``flow/report_gates.tcl``
       (worst enable setup at SS)
   * - G3
     - Output registers behind two gates are among the latest sinks, which
       shortens the port budgets.
     - moderate
     - None needed. The port budgets follow the mean clock arrival.
     - the sign-off's ``slack`` port items, ``make check-layout`` (views),
       ``make check-column``
   * - G4
     - Paths into gated branches are captured later and need hold buffers,
       which can take back setup.
     - moderate
     - Gates beside their registers keep the gated branches short, and the
       hold buffers are counted against release 1.0's.
     - the sign-off's ``slack`` at FF in both modes, the hold buffer count in
       runs/clock-gating.rst
   * - G5
     - Registers behind a gate reset only if the gate passes edges in reset,
       and a gate latch starts unknown in a four-state simulation.
     - serious
     - Only registers without a reset are gated by enable, since synthesis
       keeps the multiplexer of every register whose synchronous reset
       overrides its enable. The unit gates open in reset.
     - ``make check-reset-x`` on the RTL and on the final netlist with every
       latch unknown, the sign-off's ``gatesim``
   * - G6
     - A unit gate must open in the cycle before any of its registers
       changes, and a delta delay in the RTL gate can make simulations
       disagree.
     - moderate
     - Unchanged from release 1.0.
     - the testbench at full throughput on the RTL and the sign-off's
       ``gatesim`` on the final netlist
   * - G7
     - A gate whose test enable is missed stops its flip-flops in shift, and
       the ``scan_en`` tree is not timed for the change between shift and
       capture.
     - serious
     - Every gate's test enable is traced to ``scan_en`` on the final
       netlist. The change of ``scan_en`` has 10 ns in shift at 100 MHz and
       is not timed, as in release 1.0.
     - ``make check-clock-gates`` (fails on a gate moved off ``scan_en``),
       ``make check-scan`` (every chain on the final netlist)
   * - G8
     - A chain with flip-flops of both clocks needs a lockup latch, and a
       latest-first order taken at one corner does not hold at FF.
     - moderate
     - No chain mixes clocks. Chain 0 holds the ``clk_ring`` flip-flops.
     - ``make check-scan``, the sign-off's ``slack`` in shift mode at FF
   * - G9
     - A gate driving 32 registers far apart has a slow clock slew, and the
       one-buffer claim is unsupported.
     - moderate
     - Split by place within 40 um. The tree builder buffers behind a gate
       where its slew needs it.
     - the sign-off's ``clocks`` and ``electrical`` items
   * - G10
     - Activity from an RTL simulation lacks the gated clock nets, so a power
       analysis may give them the full clock rate.
     - moderate
     - The sign-off's power check simulates the final netlist. Its files
       show the gated nets' activity.
     - the sign-off's ``power``, the activity of gated nets in
       runs/clock-gating.rst
   * - G11
     - The class store's 546 two-bit gates may cost more than they save.
     - moderate
     - Measured by the power of the class store's registers and gates.
     - runs/clock-gating.rst (class store by group)
   * - G12
     - Equivalence must hold ``scan_en`` at 0 and read the gates, or it fails
       the gated registers or passes unchecked enables.
     - moderate
     - The synthesis's hints guide the proof, with ``scan_en`` at 0.
     - ``make equiv-place`` in CI, ``make equiv-final``, the sign-off's
       ``equiv`` and ``rtl``
   * - G13
     - A gate whose enable comes from the other clock without a
       synchronizer would glitch its gated clock.
     - moderate
     - None needed. The crossings are those of release 1.0.
     - the sign-off's ``crossings``
   * - G14
     - The plan does not say which memories sit behind gates, and hold at
       their inputs rests on typical views.
     - minor
     - Five IFFT memories are behind their pair's unit gate. Their leaf
       moves up the tree only as far as that gate.
     - the sign-off's ``slack`` at FF (memory inputs)

Review of the memory gating plan
--------------------------------

The power plan of release 2.1 (memory clock gates, output registers that
load only after a read, and the synchronous resets folded into the gates'
enables) was reviewed before the layout by a reader who had no part in it
and received only the requirements and the plan. The reader was asked what
breaks it: the gate's enable against the access's own setup, read data
taken from a gated macro, hold at macro inputs behind two gates, shift and
reset through the new gates, the four-state reset check with the new
latches unknown, and the workload's activity on the new gated nets.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Finding
     - Severity
     - Answer
     - Test or run
   * - P1
     - The gate's enable must be the macro's own access. A copy, a late
       register or a missed source loses an access, and a held output
       register then returns a plausible stale word.
     - serious
     - In every wrapper one net (``enable``, ``read_enable``,
       ``write_enable``) drives both the macro pin and the gate, so the gate
       passes exactly the edges at which the macro acts. Behind a unit gate
       the gate's enable is that net and the unit's enable.
     - ``make unit-lockstep`` (release 2.0's units beside the new ones, every
       output every cycle, resets in mid-traffic) and its altered copies in
       ``make unit-lockstep-cases``, the testbench on RTL and netlists
   * - P2
     - Behind one or two gates a macro clock arrives late against the
       registers that feed it, which costs hold at its inputs and insertion.
     - serious
     - Seen on the first build: behind the pair gate, the IFFT memories'
       leaves could not move above it, their inputs missed hold by up to
       53 ps and the tree took 2,810 hold buffers. The IFFT memories' gates
       now take the free clock with the access and the pair's enable, so
       every macro clock passes one gate, and each gate's clock pin gets a
       leaf that moves up the tree.
     - ``make check-layout`` (every sink including the macro clock pins),
       the memory leaf lines of the clock tree log in runs/memory-gating.rst,
       the sign-off's ``slack`` at FF
   * - P3
     - Hold must hold at SS and FF in both modes, at the gates' enables and
       at the macro pins, in shift too.
     - moderate
     - The sign-off times setup and hold, gating checks included, in both
       modes at every corner.
     - the sign-off's ``slack``
   * - P4
     - The macro pins' slack rests on typical-only views.
     - moderate
     - The constraints derate the memories' delays by 0.90 and 1.10, twice
       the cells' derate, as since release 1.0. Every figure that rests on
       these views is marked as an estimate.
     - the constraints (``set_timing_derate`` on the memories), README
   * - P5
     - Registers behind a stopped pair clock see no reset edge, so the new
       gate latches and ``read_done`` can stay unknown after reset.
     - moderate
     - The pair gates' enable is ``active | ~rst_n``, so every pair clock
       runs in reset and the access registers reset. The folded resets open
       their gates in reset.
     - ``make check-reset-x`` on the RTL and on the final netlist with every
       latch unknown
   * - P6
     - The lockstep comparison must fail an unknown bit of the new unit
       where release 2.0's bit is known.
     - minor
     - It does. The benches count the cycles in which release 2.0's output
       is unknown (none in the grid bench).
     - ``make unit-lockstep``
   * - P7
     - The register files' two clocks now have two gates and two insertions,
       and a read and a write of one word in one cycle give unknown data.
     - minor
     - The register files' Liberty has no check between ``rclk`` and
       ``wclk``. A delay line reads a row at a fixed distance behind the one it
       writes, never the same row.
     - the IFFT unit bench against the reference model (any unknown fails),
       the sign-off's ``slack``
   * - P8
     - The saving comes from views that charge the clock pin's energy on idle
       edges, which a compiled memory does not do.
     - moderate
     - Agreed. The memory figures are estimates on these views, as the
       specification, the README and the integration notes say. The IR
       check uses the power figures that the sign-off computes.
     - power by memory in runs/memory-gating.rst
   * - P9
     - An RTL activity file does not name the gated nets, so the analysis may
       charge them at the full clock rate.
     - moderate
     - The sign-off's power check simulates the final netlist. Its activity
       file gives each macro clock pin and gate output its simulated rate.
     - the rates of the memory clock pins in runs/memory-gating.rst
   * - P10
     - An arrival on ``test_mode`` in the functional constraints reaches the
       hand-off views and the crossing check.
     - moderate
     - Taken. The arrival is in the synthesis copy only
       (``flow/synth_sdc.py``). A second clock on the port, tried in
       synthesis, made the port a crossing and gated none of the reset
       words.
     - ``make check-layout`` (views), the sign-off's ``crossings`` and
       ``sdc``
   * - P11
     - A separate synthesis copy of the constraints can drift. A narrower
       reset exception could serve every tool.
     - minor
     - Tried on a small design with the same reset synchronizer: a bound to
       the synchronizers' clear pins, through the bypass input, or to every
       asynchronous pin still left the gates out. The copy is written from
       the functional file at every synthesis and fails unless it finds the
       lines it changes.
     - ``flow/synth_sdc.py`` (seen failing on a file without the line and
       on one with it twice)
   * - P12
     - In capture (``test_mode`` 1, ``scan_en`` 0) the reset ports reach the
       folded enables untimed.
     - minor
     - The tester holds the reset ports inactive during capture, as it must
       for every synchronous reset in test mode since release 1.0.
     - doc/integration.rst (Test)
   * - P13
     - Gating can put a port's registers behind different gates and move the
       boundary arcs.
     - moderate
     - The sign-off checks the port budgets and the ports' clock arrival,
       and the views are compared with the layout arc by arc.
     - the sign-off's ``slack``, ``clocks`` and ``sdc``, ``make check-layout``
       (views)
   * - P14
     - Shift clocks every memory, which writes random words.
     - minor
     - Known and harmless. The scan check judges the chains only.
     - ``make check-scan`` on the final netlist
   * - P15
     - ``flow/report_gates.tcl`` repeats a check of the sign-off.
     - minor
     - It checks nothing. It reports the worst enable slack for the run
       record, and the sign-off's ``slack`` is the check.
     - the sign-off's ``slack``
   * - P16
     - The plan leaves open whether 2.1 is an ECO, the access in the first
       cycle after each reset, and whether the new cells fit.
     - moderate
     - Release 2.1 is built anew from the RTL, as release 2.0. The lockstep
       benches reset in mid-traffic at random phases, and the testbench's
       reset cases run unchanged. The floorplan check limits utilization.
     - ``make unit-lockstep``, the testbench, ``make check``

Review of the delay-line change
-------------------------------

The plan of release 2.2's circular delay lines was reviewed by a reader who
had no part in the change and received only the requirements and the plan.
The reader was asked what breaks it: the pointers at reset and at the frame
boundary, the read multiplexer's timing, scan through the new gates, the
four-state reset check and the workload's activity on the new gates. The
figures in the answers are from the sign-off of the development layout of
commit ``6e1a6a7`` (final DEF sha256 16ca372f). Release 2.2's layout
(4a59f513) differs from it in the clock branches of the memories' write
registers and the hold buffers; its read paths from the pointers keep 39.5 ps
at SS and its word registers 10.9 ps of hold at FF (runs/delay-lines.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Finding
     - Severity
     - Answer
     - Test or run
   * - D1
     - A circular buffer delays by exactly its length from any pointer, so
       the altered copy with a pointer without reset matches once the
       benches compare. Only the unknown start state kills it.
     - moderate
     - Agreed. The benches are four-state and fail on the unknown pointer.
       The property check proves that copy equal, as it must. The copies
       with a wrap at a power of two and a word gate without the pair's
       enable stand beside it.
     - ``make unit-lockstep-cases``, ``make formal-delay-cases``
   * - D2
     - The pointer, the word gates and the pair's gate must act on the same
       enable cycle, or every stop and start shifts the words.
     - serious
     - All three take the pair's enable, and the words' gates take the free
       clock. The delay bench runs the lines on a gated clock with pauses
       and resets at any phase, and the proof models the gates as cells.
     - ``make unit-lockstep``, ``make formal-delay``
   * - D3
     - The read path now runs through the decode and an AND-OR multiplexer
       of up to 63 words, with no fallback if it misses setup.
     - serious
     - 340 to 518 ps at unit level. In the layout the read paths keep at
       least 56.4 ps at SS, so no read register was needed.
     - the sign-off's ``slack``
   * - D4
     - The line's input drives every word's D pin, which lengthens the
       butterfly's path back into the line.
     - moderate
     - The least setup slack at a word's D pin is 609 ps at SS.
     - the sign-off's ``slack``
   * - D5
     - Each word gate's enable is the pair's enable and a decode, timed
       against the gate's early clock pin.
     - moderate
     - The gates are the library's integrated clock gate, timed with gating
       checks. The least enable slack at a word gate is 311 ps at SS.
     - the sign-off's ``slack``, ``make check-clock-gates``
   * - D6
     - Skew between 119 small branches and the pair's registers falls on
       short paths at FF.
     - moderate
     - The least functional hold slack at a word's D pin is 16.6 ps at FF,
       and 24.6 ps from a pointer.
     - the sign-off's ``slack``
   * - D7
     - In shift every word gate is open, and the chains cross between
       branches on bare wires.
     - moderate
     - The least hold slack at a word's scan input is 10.7 ps at FF. 72 of
       the 83 scan steps that took hold buffers cross between gates
       (runs/hold-by-class.rst).
     - the sign-off's ``slack`` in shift, ``make check-scan``
   * - D8
     - The words start unknown, and a short four-state run can end before
       their unknowns reach control state.
     - moderate
     - The short run ends 1,600 cycles after the release, before any
       symbol's data has passed the IFFT, so it could not show it: with the
       IFFT's delay-line pointer left without its reset it still passes.
       A full run now also sends a normal symbol after the aligning beat and
       lasts until that symbol has left (36,861 cycles after its last beat),
       judging the data of every beat that leaves as well. It reports no
       unknown on the RTL, and fails on that altered copy with all 3,276
       data beats unknown.
     - ``make check-reset-x`` (short and full, RTL and final netlist),
       ``make check-reset-x-cases``
   * - D9
     - The pointer never flushes, so one unknown enable cycle leaves it
       unknown until the next reset.
     - moderate
     - The pointer has a synchronous reset with the unit, and the check
       finds no unknown control output after reset. An unknown enable after
       reset is not driven by any bench.
     - ``make check-reset-x``
   * - D10
     - The 119 gates are clocked in every cycle, stopped ones too, and the
       3 and 7 word lines may save nothing on the workload.
     - serious
     - On the workload at TT the 3 word line takes 0.053 mW with its gates
       against 0.113 mW, the 7 word line 0.073 against 0.258, and the
       five lines 0.67 against 4.34 mW. Total power falls from 44.02 to
       39.46 mW.
     - the sign-off's ``power``, ``make line-power``
   * - D11
     - 119 more gate sinks work against the 350 ps insertion limit.
     - moderate
     - Registers are clocked at 281 to 318 ps at SS, memory pins at 119 to
       239 ps, and the clock skew is 32 ps.
     - ``make check-layout``, the sign-off's ``clocks``
   * - D12
     - The multiplexers and gates add area and converge many word nets on
       one multiplexer.
     - moderate
     - Synthesis gives 49,616 cells, and each line in the buffer form has
       fewer cells than the shift register (runs/delay-lines.rst). Global
       routing ends 17 tracks over at the grid channels' mouths, not at the
       lines.
     - synthesis report, runs/route-pinch.rst
   * - D13
     - A proof against the shift register needs a depth of the line's
       length or an invariant, and may model the gates as enables.
     - moderate
     - k-induction proves every length with the gates and the pair's gate
       modelled as cells. Every netlist is proved equivalent to the RTL.
     - ``make formal-delay``, the equivalence targets
   * - D14
     - The plan lists lines of 63 to 1 words where the stages need 64 to
       2, so one register outside each line must be placed.
     - moderate
     - Each stage's output register is the word outside its line, as in
       release 2.1. The IFFT bench against release 2.1 over several symbols
       with stops, and the testbench's latency of 36,861 cycles, show the
       delays unchanged.
     - ``make unit-lockstep``, the testbench
