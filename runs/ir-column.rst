IR drop at the heights of the column
====================================

The chip feeds the block where its horizontal M8 lines cross the block's M7
straps. The block is 191.16 um tall and the lines repeat every 43.2 um for
each rail, so every instance of the column is fed at other heights. With
instance 0's south edge on a VDD line, instance ``k`` has its south edge
(k x 191.16) mod 43.2 um above the VDD line below it (doc/integration.rst,
Power, which lists these heights). Its first VDD line therefore lies the
rest of a pitch above its south edge, and its first VSS line half a pitch
from that:

====  ==================  ==================
k     First VDD line, um  First VSS line, um
====  ==================  ==================
0     43.20               21.60
1     24.84               3.24
2     6.48                28.08
3     31.32               9.72
4     12.96               34.56
5     37.80               16.20
6     19.44               41.04
7     1.08                22.68
8     25.92               4.32
9     7.56                29.16
10    32.40               10.80
11    14.04               35.64
12    38.88               17.28
13    20.52               42.12
14    2.16                23.76
15    27.00               5.40
====  ==================  ==================

The worst case for a rail is its first line a whole pitch above the south
edge (runs/ir-grid.rst). In the column that is instance 0 for VDD, and
instance 13 comes closest for VSS, with its first VSS line at 42.12 um.

Running it
----------

``make ir-column`` runs ``scripts/ir_column.py`` on the final DEF and GDS
(``IR_COLUMN_DEF``) into ``build/ir-column`` (``IR_COLUMN_OUT``). For each
instance the script writes that height's feed points with
``scripts/gen_power_sources.py --offset`` into ``config/kNN/cfr_power.toml``,
and a copy of ``signoff/cfr.toml`` beside it that includes those feed points
in place of ``signoff/cfr_power.toml`` and reads the given DEF and GDS. The
committed configuration is left as it is. Each copy is then run by
``signoff run config/kNN/cfr.toml --only power,ir --out kNN -j 2``, four
runs side by side, so the whole column takes 8 cores. The thread count is
fixed, so that every height is solved alike. ``--instances 0,13`` runs some
instances only, and ``--collect`` reads the reports of earlier runs.

The script reads the ``drop/VDD`` and ``drop/VSS`` items of each run's
``report.json`` and writes the table and the worst height of each rail to
``column.txt``. It exits with an error when a report is missing, when an
item's text does not parse, when a report was made from another DEF (the
sha256 in its inputs) or names a count of feed points other than that
height's file, when that file was written for another height, and when any
item of a run's ``ir`` check does not pass.

A run of one height took 31 to 35 minutes (power 13 to 14 minutes, IR drop
18 to 21 minutes) with another run beside it and the machine loaded by other
work. The power check repeats the same workload at every height, so the 16
heights take two hours or more at four runs side by side. One run held at
most 4.2 GB (sampled every 10 s), at the workload simulator's compile, so
four runs side by side stay under 20 GB.

Figures of the earlier layout
-----------------------------

The script was developed on the layout of runs/ir-grid.rst (DEF sha256
``f8f28540``), before the final rebuild, with ``--instances 0`` and
``--instances 13``, at 70.38 mW. Instance 0 gives the figure that
runs/ir-grid.rst records for ``--offset 43.2``:

.. code-block:: text

     k  edge um VDD line um VSS line um   VDD %  VDD mV   VSS %  VSS mV power mW  ir
     0    0.000      43.200      21.600   1.745   12.20   0.559    3.91    70.38  pass
    13   22.680      20.520      42.120   0.544    3.81   1.673   11.70    70.38  pass
   worst VDD: 1.745 % (12.20 mV, at most 2 %) at k = 0, VDD line 43.200 um, u_ifft.g_pair[2]...u_macro (162.184, 16.08)
   worst VSS: 1.673 % (11.70 mV, at most 2 %) at k = 13, VDD line 20.520 um, u_ifft.g_pair[2]...u_macro (162.184, 16.08)

Two earlier runs put the first VDD line at (k x 191.16) mod 43.2 um itself,
which is the set of heights of a column stacked downwards from instance 0
(instances 1 and 7 here):

.. code-block:: text

   VDD line 18.36 um, VSS line 39.96 um   VDD 0.520 % (3.64 mV)    VSS 1.537 % (10.80 mV)
   VDD line 42.12 um, VSS line 20.52 um   VDD 1.682 % (11.80 mV)   VSS 0.513 % (3.59 mV)

In every run the worst drop on both rails lies at the ``fakeregfile_64x64``
on the south edge, ``u_ifft.g_pair[2]`` ``u_halving`` at (162.184, 16.08).
The run with the VDD line at 18.36 um is also the top edge's worst case for
VDD, its highest line 43.2 um below the top edge, and gave 0.52%.

The script fails on bad reports. Three were given to it: a copy of a report
whose VSS text was altered, a height without a report, and the report of
another height:

.. code-block:: text

   ir_column: k00: unparsed drop/VSS text in build/ir-e/demo/k00/report.json: '0.55857 % (at most 2),
     3.91 millivolts at u_ifft.g_pair[2]...u_macro (162.184, 16.08)'
   ir_column: k02: no report build/ir-e/demo/k02/report.json
   ir_column: k13: build/ir-e/demo/k13/report.json does not name the 352 feed points of VDD: 'static,
     with ideal supplies: VDD at the 328 points of power.sources; VSS at the 353 points of power.sources'

It exited with 1, and so did a report made from a DEF under another path.

Open
----

The other 14 heights, and all 16 on the final layout, were not run here.
The heights assume instance 0's south edge on a VDD line and the column
stacked upwards from it. Another origin of the chip grid shifts all 16 edge
heights by the same amount, and a column stacked downwards gives the other
set of the two earlier runs.

Figures of the release layout
-----------------------------

All 16 heights ran with ``make ir-column`` on the layout of the release run
of commit ``e6664a8`` (DEF sha256 ``93eccb15``, runs/release-1.0.rst), four
runs of two threads side by side, from 00:06 to 01:35 UTC on 2026-12-21
(89 minutes, with the release run beside them). Every height passes:

.. code-block:: text

     k  edge um VDD line um VSS line um   VDD %  VDD mV   VSS %  VSS mV power mW  ir
     0    0.000      43.200      21.600   1.551   10.90   0.482    3.38    69.44  pass
     1   18.360      24.840       3.240   0.707    4.95   0.597    4.18    69.44  pass
     2   36.720       6.480      28.080   0.660    4.62   0.575    4.03    69.44  pass
     3   11.880      31.320       9.720   0.816    5.71   0.463    3.24    69.44  pass
     4   30.240      12.960      34.560   0.682    4.77   1.030    7.21    69.44  pass
     5    5.400      37.800      16.200   1.246    8.72   0.485    3.39    69.44  pass
     6   23.760      19.440      41.040   0.715    5.00   1.452   10.20    69.44  pass
     7   42.120       1.080      22.680   0.720    5.04   0.477    3.34    69.44  pass
     8   17.280      25.920       4.320   0.696    4.87   0.501    3.51    69.44  pass
     9   35.640       7.560      29.160   0.661    4.63   0.636    4.45    69.44  pass
    10   10.800      32.400      10.800   0.877    6.14   0.483    3.38    69.44  pass
    11   29.160      14.040      35.640   0.701    4.91   1.114    7.80    69.44  pass
    12    4.320      38.880      17.280   1.313    9.19   0.476    3.33    69.44  pass
    13   22.680      20.520      42.120   0.706    4.94   1.495   10.50    69.44  pass
    14   41.040       2.160      23.760   0.694    4.86   0.477    3.34    69.44  pass
    15   16.200      27.000       5.400   0.689    4.82   0.508    3.56    69.44  pass

.. code-block:: text

   worst VDD: 1.551 % (10.90 mV, at most 2 %) at k = 0, VDD line 43.200 um, u_ifft.g_pair[2].u_pair.u_halving.u_delay.g_regfile64.u_ram.g_dual_port.g_regfile64.u_sram.u_macro (162.184, 16.08)
   worst VSS: 1.495 % (10.50 mV, at most 2 %) at k = 13, VDD line 20.520 um, u_ifft.g_pair[2].u_pair.u_halving.u_delay.g_regfile64.u_ram.g_dual_port.g_regfile64.u_sram.u_macro (162.184, 16.08)

The worst height of the column is instance 0 on VDD, 1.55%, whose first VDD
line lies a whole pitch above the south edge. On both rails the worst point
is the 64x64 register file on the south edge. The committed feed points of
``signoff/cfr.toml`` put the first VSS line a whole pitch above the south
edge, a case that no instance of this column meets (instance 13 comes
closest at 42.12 um), and the release run read 1.56% on VSS there. The
grid of runs/drc-markers.rst lowered the worst drop from 1.75% to 1.55%.
