Reset faults at the configuration path
======================================

Release 2.2 had two faults at the resets of the configuration path, and a
third of the same cause on the status path. All three are mended in the RTL
of commit ``8b21a84`` and built anew as release 2.3 (runs/release-2.3.rst).

Faults and causes
-----------------

A ring header sampled at the first ``clk_ring`` edge after ``rst_ring_n``
fell came back done (0x60 for a read, 0x40 for a write), and its access was
lost. The same happened after a pulse shorter than a ring cycle. The ring
node took the header's status, its target and the access from the register
``ready``, which the synchronized reset clears only at the next edge, while
the reset synchronizer's output falls at once. The fix takes ``ready`` and
the synchronized reset together in all three places, as the stream ports
already did (``s_axis_tready`` and ``m_axis_tvalid``).

A set committed while ``rst_core_n`` was asserted reached the core after the
set it replaced. The core reset set ``reload``, which crossed into the ring
domain while the core was still in reset. The ring loaded the committed set
at once and held its request until the core left reset, and a commit written
in the meantime waited behind that transfer. The core took the older set
first, as a timed reload with ``late`` = 1, and a strobe in the next 60 to
70 cycles activated it. The core now raises a separate ``reload_request``
from its first edge out of reset. The ring domain loads nothing for the core
while it sees ``reload`` without that request, and loads the set committed by
then once it sees it. A request already high when the core leaves reset is
acknowledged without a capture, and the ring sends again.

The status path had the same cause in the other direction. A copy that the
core requested before or during a ring reset was taken after the release, so
the ring showed counts from before the reset. The ring now takes only a
request that it has seen low since its release.

No other port takes a transfer on a register that a reset clears at the next
edge. The two stream ports were already gated, and the ring pass-through and
the strobe register have no reset.

Tests
-----

``tests/unit/activation_tb.sv`` has four new groups, each with a closing
line of its own. ``make unit-activation-cases`` runs the bench on release
2.2's two files (from ``f860cc1``), together and one at a time, and passes
only if each copy fails exactly its groups. Seed 1 on release 2.2's files:

.. code-block:: text

   activation_tb: ring reset at a frame: 108 checks, 10 failed
   activation_tb: short ring reset: 72 checks, 2 failed
   activation_tb: commit in a core reset: 799 checks, 133 failed
   activation_tb: status after a ring reset: 510 checks, 6 failed
   activation_tb: strobe stage: 475 checks, 0 failed
   activation_tb: instance: 764 checks, 0 failed
   FAIL instance, ring reset 100 ps before the header of a read: header 60 address 03, expected a0 03
   FAIL instance, COMMIT in a core reset, strobe 30 cycles after the release: first snapshot 204c799cc358b timed 1 A 53, expected S2 3fb3899cc358b 0 212
   FAIL instance, status reads after a ring reset of 3 us: register 09 reads 03 92 ns after the release, a word the core held only before it

.. list-table::
   :header-rows: 1

   * - Group
     - What it drives
     - What it checks
   * - ring reset at a frame
     - ``rst_ring_n`` asserted 100 ps, 1 ns, 4 ns and at random before the
       edge of a read or write header, and before a data beat
     - header refused, no access, register at its reset value after the
       release
   * - short ring reset
     - a pulse between two edges, headers at the next three edges, then a
       header after an idle beat
     - refused at the three edges, then done and written
   * - commit in a core reset
     - S1 active by ``COMMIT_AT``, the core reset, S2 by ``COMMIT`` or
       ``COMMIT_AT`` 300 cycles into it, the release 2,000 cycles later, a
       strobe 10 to 70 cycles after it; also a commit in flight at the
       assertion
     - S1 never active after the release, the first snapshot is S2 with its
       kind, ``late`` as the activation table gives, S2 active from the first
       strobe after its arrival, the set that each symbol latches
   * - status after a ring reset
     - ``rst_ring_n`` held 3, 5 and 8 us while strobes and a symbol move the
       counts, 80 reads back to back after the release
     - every read, and the status registers at every ring edge, are 0 or a
       word the core held after the release, and the blank ends within 1 us

``tests/unit/ring_tb.sv`` asserted the old order in its core reset block
(the older set first, the last commit following). It now expects the last
commit during the reset as the only snapshot after the release, and
``make unit-ring`` runs it in CI.

Figures from the benches (30 seeds of the activation bench, with seeds 1 to
3 run again on 2026-12-23 for the rows on a commit in flight). They are what
the bench's cases gave, not bounds: the bounds are the crossing's times in
doc/interface.rst (Registers), derived stage by stage from the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - After the fix
   * - first snapshot after a core reset with a commit in it
     - the older set, 5 ``clk_core`` cycles after the release
     - the last commit, 31 to 40 cycles (29.2 to 37.6 ns) after the release
   * - with a commit in flight at the assertion
     - the set in flight
     - the last commit, 31 to 66 cycles after the release: 63 to 65 cycles
       (59 to 61 ns) when the core reset comes 0 to 3 ring cycles after the
       ``COMMIT`` (seeds 1 to 3), and 31 to 39 cycles when it comes 4 to 6
       ring cycles after it
   * - status registers after a ring reset
     - a copy from before the reset, from about 60 ns
     - the first ``STROBE_COUNT`` read that returned the count had its data
       beat sampled 152 to 159 ns after the release, and the read of it 64 ns
       before did not return the count

The bench reads ``STROBE_COUNT`` once in 64 ns after a ring reset, so the
last figure places the end of the blank within a 64 ns window and is not its
length. The bench checks that the copy comes within the interface's 1 us.

The bench checks the crossing's times of doc/interface.rst (Registers) at
each case that reaches a row. The table gives whole nanoseconds, so each
bound is taken to 0.5 ns, and the bench's stretched core cycles (its clock
jitter) are added to the upper bound. Seeds 1 to 30, run on 2026-12-23, all
passed:

.. list-table::
   :header-rows: 1

   * - Row
     - Interface
     - Bench, 30 seeds
   * - assertion of ``rst_core_n`` to the status blank
     - 16 to 25 ns
     - 19.2 to 20.1 ns (14 cases a seed)
   * - release of ``rst_core_n`` to the reload
     - 28 to 38 ns
     - 28.2 to 36.8 ns
   * - the same, a snapshot in transfer at the reset
     - 54 to 64 ns
     - 58.6 to 62.1 ns
   * - commit's last beat to the snapshot, no transfer in progress
     - 26 to 27 ns
     - 25.9 to 26.9 ns (33 cases a seed)
   * - the same, behind a transfer in progress
     - 26 to 75 ns
     - no case

On release 2.2's crossing the reload comes 3.8 to 4.6 ns after the release,
and ``make unit-activation-cases`` requires that this check fails there.

A strobe that comes before the reload's arrival leaves the default set
active for that symbol, and the reload is active at the next strobe after it
arrives, as doc/interface.rst (Configuration activation) gives. The bench's
strobes at 10 to 70 cycles after the release fall on both sides of the
arrival and check that rule on each side. The reload cannot arrive sooner
without loading the set before the ring domain has seen the core out of
reset, which is what let the older set through.

Layout runs
-----------

A development run of the mended RTL built the layout from synthesis and ran
the sign-off with ``--record``. It passed every check but ``crossings``,
which found the new ``reload_request`` synchronizer unlisted. Commit
``e08f83c`` lists it with the other handshake bits, and ``--only crossings``
then passed (6 of 6). Its own checks found two unlisted one-bit enable words
(``request_fresh``, ``status_fresh``) and spare clusters moved by about a
row, and ``269b90e`` lists the words and writes the spare listing again.

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 515 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_config_sync.reload_request (clk_core) to u_config_sync.u_reload_request_sync.stage1 (clk_ring)
   SIGNOFF FAIL cfr (not signed off): 27 passed; failed: crossings

The sign-off's draw has two new survivors, both in the control group: the
ring node's ``ready`` set in reset, and the status capture taken on the
request's low level, which shows a copy from before a ring reset for one
ring cycle. The top-level bench sees neither at a port. The activation
bench catches both, the second only since it checks the status registers at
every ring edge (a read every four ring cycles missed it), and
``make unit-activation-cases`` runs both copies. The bars are met at 28 of 30
and 17 of 20.

Not done
--------

The crossing's times are checked on the unit bench only, not on the
netlist.

A core reset through both read passes of the column update
-----------------------------------------------------------

``tests/unit/column_tb.sv`` has since run three timed updates with one
instance in core reset through both read passes, with the strobes placed by
the bench (seeds 1 to 8 of ``make unit-column``, 2026-12-23, all passed):

- released after the first strobe after the passes and before the commits:
  the passes agree with 0 for the instance, step 5 passes with
  ``(A - STROBE_COUNT) mod 256`` = 2, the instance runs on the default set
  from the column's strobe, step 6 reads ``pending`` = 1 and ``timed`` = 1,
  and it takes the set at the next strobe;
- released 200 ns before that strobe: in step with the column;
- released after the commits: step 5 reads ``late`` = 1, ``timed`` = 0 and
  ``pending`` = 1, and the instance takes the set at the column's strobe.

Each is what doc/interface.rst (Column update) gives. ``make
unit-column-cases`` runs the bench on release 2.2's ring node and crossing
(from ``f860cc1``): seeds 1 and 2 fail only in the third case, where the
older set arrives first, and the target requires that.
