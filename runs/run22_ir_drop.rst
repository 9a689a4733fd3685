Run 22: the static IR drop of release 1.6
=========================================

The sign-off drop of release 1.6 (run 22) is 1.03% of the 0.7 V supply at
TT, 7.21 mV on VSS and 7.04 mV on VDD. Release 1.4 (run 19) had 0.55%
(3.83 mV on VDD, 3.38 mV on VSS), and release 1.5 is run 19 changed in metal
only. Both worst points of run 22 are one cell: ``clkbuf_3_6__f__019497_``,
a ``BUFx12f_ASAP7_75t_L`` of the clock tree that stands at the west end of a
row in the strip east of the SRAM row, where the rails are fed from one side
only. The supply grid did not change, and the power near the hot spot fell.

Cause
-----

The strip's rows (x 191.862 to 220.752 um, y 2.16 to 44.16 um; Floorplan
and clocking, SRAM row) begin 0.21 um east of an M5 VDD strap (x 191.652 um)
and 0.40 um east of an M5 VSS strap (x 191.460 um). Neither strap crosses
the strip's rails, so no M2 to M5 via stack stands there. The first stacks
are at x 197.052 um (VDD) and 196.860 um (VSS), and the west 5.19 um (VDD)
and 5.00 um (VSS) of each of the strip's 79 rails is fed from its east end
alone, along the 18 nm M1 and M2 rails at 27.9 ohm per um in parallel (the
platform's per-length resistances). Elsewhere in the block a rail ends at
most 2.10 um (VDD) or 2.29 um (VSS) past its last stack. These stubs were in
run 19 too: the special nets, pins, rows and tracks of the two routed DEFs
are byte for byte equal, and the commits between 4bf8bf5 and 23c98f2 change
no line of the grid, the finish stage or the floorplan. Their changes are the
tree's threshold, the flip-flops taken to RVT by slack, delay cells barred
from setup repair, the setup margin, the hold uncertainty at the SRAMs, the
spares placed first and the port paths.

In run 22 the tree builder put ``clkbuf_3_6__f__019497_``, a branch buffer
of the gated clock of ``output_gate[10]`` that drives 21 leaf buffers (13 of
them in the strip), at the west end of the strip row at y 35.64 um
(x 191.970 um). It draws 27.9 uW on the workload, 39.8 uA, and it is the
only load of its VDD rail's stub, 4.6 um from the stack. Along that stub the
drop rises by 5.27 mV over the 1.77 mV at the stack, and the VSS rail below
it, which also feeds a ``BUFx6f`` leaf and a flip-flop, rises by 5.44 mV. The
rail's own resistance accounts for this: 39.8 uA over 4.6 um of 27.9 ohm per
um gives 5.11 mV.

Run 19 had no such load there. Its heaviest stubs carried 24 to 32 uA spread
over several cells, the largest a ``BUFx6f`` leaf, and rose by 1.5 to
1.8 mV. The same branch buffer of that tree (``clkbuf_3_6__f__019496_``,
SLVT, 25.8 uW) stood on the first row above bank 9 at (184.086, 44.820) um,
on a rail with a stack every 5.4 um, and read 2.63 mV. The strip was already
the second-worst place of run 19 (3.82 mV at (192.132, 11.070) um).

The power does not explain the rise. The 79 VDD stubs of the strip carried
997.6 uA in run 19 and 940.9 uA in run 22, and the total fell by 0.87 mW.
The flow's own drop analyses do not show it either, because they run at SS
with the timer's default activity. There the instances take 368 to 395 mW,
the worst drop is 39 to 65 mV and spread over the whole grid, and the
buffer, at 22 uW, reads 9.6 mV in OpenROAD's analysis, far under the worst
point of either layout. The finish stage's figure even fell, from 10.36% to
10.01% on VDD.

Away from the strip, run 22's worst VDD drop is 4.53 mV (0.65%) at
(16.119, 45.090) um, on the first row above bank 0, against run 19's
3.83 mV at (22.005, 45.090) um on the same row. In run 22 that row holds
inverters of the SRAMs' write data side by side at x 14 to 19 um
(``INVx4`` and ``INVx5``, RVT, such as ``_107206_`` on ``wd_in[11]`` of
banks 0, 2, 3 and 4). This 0.7 mV was not traced further.

.. image:: run22_ir_drop.png
   :width: 600
   :alt: VDD drop of each cell at the west end of the strip, run 19 and run 22

The picture shows the VDD drop of each cell in the window x 186 to 200 um,
y 30 to 42 um, from the sign-off's voltage files. Bank 9 is hatched on the
left, the M5 VDD straps (x 186.252, 191.652 and 197.052 um) are outlined,
and ``clkbuf_3_6__f__019497_`` is boxed.

Figures
-------

.. table:: Static drop of run 19 and run 22 and the figures that explain it

   =================================  ===========================  ==========================  ======
   figure                             run 19 (release 1.4)         run 22 (release 1.6)        source
   =================================  ===========================  ==========================  ======
   sign-off drop, VDD                 0.547%, 3.83 mV at           1.006%, 7.04 mV at          A
                                      ``hold19205``                ``clkbuf_3_6__f__019497_``
                                      (22.005, 45.090)             (192.456, 35.910)
   sign-off drop, VSS                 0.482%, 3.38 mV at           1.030%, 7.21 mV at          A
                                      ``clkbuf_leaf_46_clk_core``  ``clkbuf_3_6__f__019497_``
                                      (26.352, 48.060)             (192.456, 35.640)
   worst VDD drop outside the strip   3.83 mV (22.005, 45.090)     4.53 mV (16.119, 45.090)    A, E
   worst VDD drop in the strip        3.82 mV (192.132, 11.070)    7.04 mV (192.456, 35.910)   A, E
   power, workload at TT              91.231 mW                    90.359 mW                   A, E
   special nets, pins, rows and       a0387187a7561309,            equal                       C
   tracks of the DEF (sha256)         8ca26870fb553f11,
                                      4dad44c7b2fc8104
   west stubs of the strip            79 a net, 5.190 um (VDD),    equal                       B
                                      4.998 um (VSS)
   current in the 79 VDD / VSS stubs  997.6 / 970.5 uA             940.9 / 892.9 uA            B
   heaviest VDD stub: current,        rail y 37.530: 29.3 uA,      rail y 35.910: 39.8 uA,     B
   estimate, measured rise            2.34 mV, 1.76 mV             5.11 mV, 5.27 mV
   heaviest VSS stub: current,        rail y 37.260: 30.4 uA,      rail y 35.640: 56.2 uA,     B
   estimate, measured rise            2.21 mV, 1.58 mV             6.47 mV, 5.44 mV
   branch buffer 3_6 of               ``BUFx12f`` SLVT, 25.8 uW,   ``BUFx12f`` LVT, 27.9 uW,   A, E
   ``output_gate[10]``'s clock        (184.086, 44.820), 2.63 mV   (191.970, 35.640), 7.04 mV
   finish stage's drop, SS,           10.36% / 9.53%               10.01% / 10.15%             F
   VDD / VSS
   OpenROAD with the flow's setup,    395.4 mW, 41.1 mV (6.52%),   367.6 mW, 41.2 mV (6.54%),  D
   SS: power, VDD, VSS                38.5 mV (6.12%)              39.5 mV (6.27%)
   =================================  ===========================  ==========================  ======

Coordinates are in um. The measured rise is the drop of the stub's worst
cell over that of the rail's cell nearest the stack. The estimate puts each
cell's current at its centre and ignores the cells' own M1 pins. In the six
heaviest stubs of each layout it lies between 3% under and 46% over the
measurement. The sign-off figures of both layouts equal those of their
release records.

Commands
--------

Run 19's layout was built again in a clean clone at 4bf8bf5 with
``make synth finish``. Its routed DEF has the sha256 (8d9c8248...) that
the base check of release 1.5 names as release 1.4's (Run 20: release 1.5,
a change of function in metal only). Run 22's database is that of the clean
clone of 23c98f2 (DEF sha256 2a11efaf..., run 22's). Every command below ran
in the clone of its layout, with ``OUT`` the sign-off folder and
``PLATFORM`` ``$FLOW_HOME/platforms/asap7``.

Source A is the sign-off's drop check, about 8 minutes a layout with its
power step (the drop itself took 461 s on run 19 and 482 s on run 22). Its
figures are the items ``drop/VDD`` and ``drop/VSS`` of ``OUT/report.json``
and lines of ``OUT/ir/VDD.voltage.csv``, ``OUT/ir/VSS.voltage.csv`` and
``OUT/power/instances.tsv``::

   signoff run signoff/cru_1g5.toml --only ir -j 4 --out OUT

Source B gives the rail stubs, their current on the workload and their rise::

   python3 scripts/rail_stubs.py --def build/layout/final.def \
       --lef PLATFORM/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef PLATFORM/lef/asap7sc7p5t_28_L_1x_220121a.lef \
       --lef PLATFORM/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef PLATFORM/lef/fakeram_256x64.lef \
       --rc PLATFORM/setRC.tcl --power OUT/power/instances.tsv \
       --voltage VDD=OUT/ir/VDD.voltage.csv --voltage VSS=OUT/ir/VSS.voltage.csv

Source C compares the grid and floorplan sections of the two DEFs, and lists
the flow's changes::

   sed -n '/^SPECIALNETS/,/^END SPECIALNETS/p' build/layout/final.def | sha256sum
   sed -n '/^PINS/,/^END PINS/p' build/layout/final.def | sha256sum
   grep -E '^(DIEAREA|ROW|TRACKS)' build/layout/final.def | sha256sum
   git diff 4bf8bf5 23c98f2 -- flow constraints

Source D runs OpenROAD on the routed DEF with the flow's own setup at SS
(the timer's default activity, each SRAM at 2.5 mW), 3.5 minutes a layout.
The script was copied into each clone, so that it reads that commit's
settings::

   POWER_MAP_DIR=DIR openroad -threads 4 -exit -no_splash scripts/power_map.tcl

Source E looks figures up in the sign-off's files. The total power is the
instances' and 2.5 mW for each of the ten SRAMs, which the sign-off adds::

   awk -F, 'NR > 1 && !($4 > 191.8 && $5 < 44.2) { d = 0.7 - $6; if (d > m) { m = d; r = $0 } } END { print m, r }' OUT/ir/VDD.voltage.csv
   awk -F, 'NR > 1 && $4 > 191.8 && $5 < 44.2 { d = 0.7 - $6; if (d > m) { m = d; r = $0 } } END { print m, r }' OUT/ir/VDD.voltage.csv
   awk -F'\t' 'NR > 1 { s += $6 } END { print s * 1e3 + 25 }' OUT/power/instances.tsv
   grep -P '^clkbuf_3_6__f__01949[67]_\t' OUT/power/instances.tsv

Source F is the finish stage's own drop, the ``Percentage drop`` lines of
``build/layout/logs/finish.log`` in each build.

The picture, with ``RUN19`` and ``RUN22`` the two layout folders and ``OUT19``
and ``OUT22`` their sign-off folders::

   $PYTHON_EXE scripts/drop_picture.py --window 186 30 200 42 --mark clkbuf_3_6__f__019497_ --width 1200 \
       --panel "run 19 (release 1.4), VDD" RUN19/final.def OUT19/ir/VDD.voltage.csv \
       --panel "run 22 (release 1.6), VDD" RUN22/final.def OUT22/ir/VDD.voltage.csv \
       --lef ... --out runs/run22_ir_drop.png   # the four LEFs of B

The two Python scripts stop with an error where an instance of the DEF has
no power, no voltage or no LEF size. ``rail_stubs.py`` on a power table cut
to 1,000 rows and ``drop_picture.py`` on a voltage file cut to 100 rows
exited 1, and so did ``power_map.tcl`` on a folder without a DEF.

Not analysed or left open
-------------------------

* Which change of release 1.6 moved the branch buffer into the stub was not
  isolated. That needs layouts with one change each, and none was made.
* No remedy was tried, since each changes the layout: a via stack on the
  strip's rails at their west end (an M5 strap pair inside the strip), or a
  placement rule that keeps clock buffers off the strip's first 5.2 um.
* The 0.7 mV rise of the first row above bank 0 was not traced.
* Release 1.5 (run 20) was not measured again. It has run 19's cells and
  grid.
* The Integration notes (Power grid) still give run 19's drop and leave
  2.45% of the supply to the top level. With run 22's 1.03% that share is
  1.97%.
* Dynamic drop and current density were not analysed.
