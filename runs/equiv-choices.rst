Equivalence of the activation change with its reference
=======================================================

Release 1.1 left the sign-off's ``equiv`` check of ``signoff/cfr_activation.toml``
open: 64 registers of the tone generators were undecided between the routed
netlist and ``files.synth``, the patched RTL synthesized anew by the release
script. This record gives the tries of release 1.2 to close it, each with
the count before and after and the check's lines. The synthesis commands and
their messages are in tools/README.rst.

The reference
-------------

``make eco-choices`` runs the release synthesis script unchanged on the
release RTL and has it also write how it built each operator. Its netlist is
the released one byte for byte (the target compares them with ``cmp``, which
failed as it must on a copy of the released netlist with one cell name
changed). ``make eco-synth`` then synthesizes the patched copy with the same
script, told to build each operator as that file records. This netlist,
``build/eco/synth/cfr.v``, is ``files.synth`` of the change from release 1.2
on, and the splice takes its cones from it.

Try 1: the patched copy built with the release run's choices
------------------------------------------------------------

The synthesis followed the release run's choices for 205 of 228 operators.
The splice finds the same 57 changed and 47 new registers from this
netlist, and one cone cell fewer (360 against 361), so the splice was redone
(runs/eco-activation.rst). The sign-off's equiv on the release 1.1 layout
against this reference (``signoff run ... --only equiv`` with
``files.synth`` set to it, ended 11:23 UTC on 2026-12-21):

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 723 s
           error registers: 64 of 14334 registers' next states are undecided: gen_tone[0].u_tone_gen.im_high[10],
           gen_tone[0].u_tone_gen.im_high[11], gen_tone[0].u_tone_gen.im_high[12], gen_tone[0].u_tone_gen.im_high[13],
           gen_tone[0].u_tone_gen.im_high[14] and 59 more

Undecided: 64 before, 64 after. ``points.txt`` lists ``im_high``, ``im_low``,
``re_high`` and ``re_low`` bits 3 to 18 of ``gen_tone[0]`` only; release 1.1
listed the same 64.

What differs at those registers. Traced from each register's ``D`` pin back
to registers and ports, the cones of the routed netlist and of the
reference read the same registers, but are built otherwise:

.. code-block:: text

   gen_tone[0].u_tone_gen.im_high[10]  cells 290 (release) 263 (reference)
      release only: 43 full adders, 24 OR2, 31 NOR2, 1 XOR2
      reference only: 18 AO332, 13 AO32, 13 AND2, 17 inverters, ...
   gen_tone[1].u_tone_gen.im_high[10]  cells 290 (release) 297 (reference)
      release only: 10 NOR2, 1 AO21; reference only: 10 AND2, 7 inverters, 1 OAI21

Summed over the 76 product registers of each tone generator, the cones hold
9,072 full-adder cells (with repeats) in the release's ``gen_tone[0]``
against 7,004 in the reference, and 9,082 against 9,098 in ``gen_tone[1]``.
The synthesis' own estimate report names the cause: the release built all
eight 19-bit sums of two 12 x 6 products in AND rows, the reference four of
them (``gen_tone[0]``) in digits of radix 4. Of the 22 operators that it did
not build as recorded, the operator lines of both runs show the same shapes
and forms but new identities, times and prices.

Try 2: the 22 operators under their new identities
--------------------------------------------------

``tools/choices_map.py`` aligns the two runs' operator lines by shape and
gives each of the 22 the release line under its new identity; the patched
copy was synthesized again with that file. The synthesis then followed all
228, and its estimate still listed the four sums of ``gen_tone[0]`` in
radix 4 (9,091 and 7,060 full-adder cells in the cones). The sign-off's
equiv on the first release 1.2 splice (final DEF sha256 ``672acf35...``) against
this netlist, ended 11:42 UTC:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 720 s
           error registers: 64 of 14334 registers' next states are undecided: gen_tone[0].u_tone_gen.im_high[10],
           gen_tone[0].u_tone_gen.im_high[11], gen_tone[0].u_tone_gen.im_high[12], gen_tone[0].u_tone_gen.im_high[13],
           gen_tone[0].u_tone_gen.im_high[14] and 59 more

Undecided: 64 before, 64 after. The recorded choices give both kinds of sum
the same form words, so they cannot carry the pick between AND rows and
radix 4. The netlist of this try is not kept as the reference; try 1's is.

What moves the pick
-------------------

Three copies of the patched RTL, each synthesized as in try 1, show what
moves the pick (not tries: none of them is the change):

.. list-table::
   :header-rows: 1

   * - Copy of the patched RTL
     - Operators built as recorded
     - Sums of ``gen_tone[0]`` in radix 4
   * - as patched
     - 205 of 228
     - 4
   * - the two new status bits left unread (``core_status`` upper bits ``2'b00``)
     - 223 of 228
     - 0
   * - the strobe stage's timed inputs (``cfg_timed``, ``cfg_count``) tied low
     - 223 of 227
     - 0
   * - the ring node's timed flag into the crossing tied low
     - 215 of 228
     - 4

The tone generator's text, its inputs and their timing are the same in all
of them; the pick of the product form follows whether the strobe stage's new
window and late logic is built.

The synthesis' own plan figures, in ``estimate.rpt`` of the release 1.2
clean run (runs/release-1.2.rst: ``build/flow/synth`` for the release,
``build/eco/synth`` for the patched copy) suggest that the pick is not one
that the recorded times decide. Both builds give these eight sums the same
input time (100.684 ps). The rows that the patched copy no longer builds,
and the radix-4 plans that it lists in their place (area, output time in
ps):

.. list-table::
   :header-rows: 1

   * - Release, AND rows not in the patched copy
     - Patched copy, radix 4
   * - 50.5, 624.759
     - 52.4, 650.516
   * - 50.0, 624.882
     - 50.2, 648.553
   * - 49.4, 664.451
     - 47.0, 611.531
   * - 49.4, 664.451
     - 46.9, 615.623

(The report does not pair the lines; the rows are in its order.) By these
figures the radix-4 plans are neither all smaller nor all earlier than the
rows they replace, at the same input times, while the estimate of the whole
block moves by 1 ps (met with 1 ps to spare on the release, 0 ps on the
patched copy). The synthesis offers no setting that picks a
product form, and its choices file does not hold the pick, so no third try
was made: a new seed would draw the design again without addressing that
cause.

Where it stands
---------------

The row ``cfr_activation:equiv:registers`` stays in ``signoff/pending`` with
64 undecided registers as its figure. Its reason does not start with
``tool:``: the command does what it documents (an undecided point fails),
and what limits the proof is the reference's different build of
``gen_tone[0]``'s products. No register differs in either try.

The project's own equivalence run (``make equiv-activation``, an own check
outside the sign-off) proves the routed netlist of release 1.2 equal to the
patched RTL, guided by the stages of both syntheses, in 1 minute 51 seconds
(tools/README.rst gives the verdict line). Run on a copy of that netlist in
which the first two-input AND gate (``_061994_``, into the rotator register
``u_ifft.g_pair[4]...re_sine_low[0]``) became an OR gate, it failed, as it
must, after 22 minutes with exit 2 and no answer: it found 26 points that
differ, but no trace to a port (tools/README.rst gives its lines).
``make equiv-activation`` stops on anything but exit 0.
