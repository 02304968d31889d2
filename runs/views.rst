Hand-off views of signoff-1's database
======================================

``make views`` writes the block's hand-off views into ``build/views`` from the
final database, its GDS and the sign-off run's parasitics, and
``make check-views`` reads them back. This run built them from run signoff-1's
database (``final.odb``, ``final.gds`` and the sign-off tool's
``parasitics/{SS,TT,FF}.spef``, copied into a build folder of their own) with
the scripts of commit a23d24c, at two threads, and read them back with those
of e904433. The views took 21 minutes and the read-back 8. The timing models
were then built again as a late and an early model per corner with the scripts
of commit 18800eb, which took 8 minutes at two threads, and every view was
read back with the scripts of 9a8892c in 6 minutes. The other views were kept,
because their scripts had not changed, and were touched so that make took them
as current. A later run will build them again on the final database.
``make -n views`` in that folder listed only the view steps and no stage of
the flow, because the view rules name the flow's outputs by absolute path,
which no rule of the flow has as a target.

Release 1.1
-----------

``make views check-views THREADS=2`` ran in run release-2's build folder, on
the database of release 1.1 (commit 105c8e7, runs/release-1.1.rst), right
after its sign-off run and beside ``signoff run --release``. The views took
15 minutes and the read-back 6, and every check passed::

  PASS gds_signed_off: the GDS that the sign-off run read (13e36d9138c0...)
  PASS netlist_equiv: punakha_iwb.v is build/signoff/punakha_iwb/layout/final.v, proved equal to synthesis on this database
  PASS arcs_SS: 2780 arcs within 0.57 ps of the flat block as signed off, late model for max and early for min
  PASS single_SS: 1380 arcs within 0.00 ps of the flat block as signed off, early model's setup and late model's hold each read alone
  PASS arcs_TT: 2780 arcs within 0.57 ps of the flat block as signed off, late model for max and early for min
  PASS arcs_FF: 2780 arcs within 0.57 ps of the flat block as signed off, late model for max and early for min
  PASS sdc_func: setup 0.003217 ns, hold 0.016507 ns at SS, as the sign-off run (within 1 ps)
  PASS sdc_shift: setup 0.363767 ns, hold 0.011545 ns at SS, as the sign-off run (within 1 ps)
  PASS sdc_bist: setup 0.003217 ns, hold 0.016507 ns at SS, as the sign-off run (within 1 ps)
  VIEWS PASS: 25 checks

The LEF has 1,452 signal pins and 13 straps of VDD and VSS as supply pins, and
the inputs carry 0.57 to 44.04 fF across the corners. The views are not
committed, since they are built files; they rebuild from the release commit
with ``make gds``, ``make signoff`` and ``make views``. The sections below
describe the views and their checks as first built on signoff-1's database,
and their figures are from that database.

The views
---------

===================================== ===========================================================
File                                  Contents
===================================== ===========================================================
``punakha_iwb.gds``                   The flow's GDS, unchanged
``punakha_iwb.lef``                   Abstract: outline, signal pins, supply pins, obstructions
``punakha_iwb.v``                     Netlist without physical-only cells
``punakha_iwb_physical.v``            Netlist with every cell and the supply pins
``punakha_iwb_{SS,TT,FF}_late.lib``   Timing model in func mode for setup, one corner each
``punakha_iwb_{SS,TT,FF}_early.lib``  Timing model in func mode for hold, one corner each
``punakha_iwb_{SS,TT,FF}.spef``       The sign-off run's parasitics
``punakha_iwb_{func,shift,bist}.sdc`` The constraints of each mode that the sign-off configuration
                                      names
``SHA256SUMS``                        Hashes of the files above
===================================== ===========================================================

The GDS has no metal fill. The kit has no fill rules and its deck no density
rule, so the flow streams none, and the GDS holds the 51,673 filler, 49,700
decap and 5,214 tap cells that the final stage places. A chip flow that
needs metal density must fill over the block itself.

The LEF comes from OpenROAD's abstract writer with every used layer
obstructed over the whole die (M1 to M9, and the implant layers, which it
counts as used). The supply pins are the M9 straps that the bumps of the
sign-off configuration's ``[power]`` sources land on: seven VDD straps and six
VSS straps, each over the full height. pdngen gave VDD and VSS only stubs where
the straps meet the die edge, so the writer is given those straps in place of
the stubs in its session. The database is not written back. M9 is obstructed
under the pins too, as the writer does for every layer in use, and the chip
reaches them through V9 from the bump layer.

The kit's tie cells drive a signal, so they stay in the netlist without
physical cells. That netlist is written as the sign-off tool writes the one
that its equivalence check reads, leaving out every cell without a signal pin.

The timing models start from ``write_timing_model``, run in a session with its
corner alone on the func view without its ``set_driving_cell`` line. That
model leaves out the derates and gives each output its latest path only, so it
is rewritten into a late and an early model from the flat block's own arcs
(below). The SDC views are the mode's own constraint files with their
comments, inlined. The helper that measures the mean clock arrival is replaced
by a procedure that names the register clock pins it picked on the routed
block, with all three corners loaded, so that the files need no tool of ours.
The propagated clocks that the helper used to set are set after the clocks.

Read-back
---------

================= ======== =============================================================
Check             Result   Figure
================= ======== =============================================================
LEF outline       pass     333,720 x 83,430 dbu, the die
LEF pins          pass     1,452 signal pins on the layers and rectangles of the database
LEF supply        pass     13 straps of VDD and VSS, a pin under each of 78 bump feeds
LEF obstructions  pass     M1 to M9 over the whole die
GDS top cell      pass     ``punakha_iwb``, the only top cell
GDS layers        pass     44 layers, M1 to M9 and V0 to V8 among them
GDS outline       pass     the cell's extent and the DIEAREA shape are 0 0 333.72 83.43 um
GDS signed off    pass     the hash of the GDS that the sign-off run read
Netlist           pass     byte for byte the netlist that the sign-off equivalence check
                           read, on the database whose hash the sign-off report gives
Pin capacitance   pass     698 inputs at 0.62 to 42.38 fF (SS) in each model; the 33
                           unread inputs have none
Model pair        pass     2,780 arcs within 0.57 ps (SS), 0.56 (TT) and 0.55 (FF) of the
                           flat block with the func derates
Models alone      pass     1,380 arcs within 0.01 ps at every corner, the early model's
                           setup and the late model's hold
SDC views         pass     at SS, setup -45.15 ps and hold +11.17 ps in func and bist,
                           +1,424.0 and -190.0 ps in shift (sign-off: +1,423.5 and -190.0)
================= ======== =============================================================

The models are timed as one instance in a top level read from the LEF and
the Liberty, the late model as the max library and the early one as the min
library. The flat block is read from the netlist and the SPEF and timed with
the func SDC's derates, as the sign-off run times it. Both take each clock
ideal at its port and zero budgets, so that a slack reads as an arc, and both
leave out paths between clocks, which are bounded crossings inside the block.
OpenSTA takes setup from the max library and hold from the min one, so a
50 ps change to the early model's setup arcs left the pair's figures as they
were. Each model is therefore also read alone, and the arcs that the pair
does not use are held to the same figures. The SDC views are each read on the
netlist and the SS SPEF, and their worst slack is held to the sign-off
report's within 1 ps. Shift setup differs by 0.5 ps because the view's
reference registers are the ones nearest the mean at all three corners, where
sign-off picks them a corner at a time.

Worst arcs at SS in ps, each pair the model's and then the flat block's with
the func derates. Setup and hold are the time needed before and after the
clock edge at the port, and the clock-to-output columns the latest and the
earliest output change:

======== ===== ============= ============= ============= =============
Group    Ports Setup         Hold          Clock-out max Clock-out min
======== ===== ============= ============= ============= =============
pcie_in  644   359.7 / 359.7 230.4 / 230.4
pcie_out 1                                 558.0 / 558.3 474.6 / 474.8
axi_in   9     227.4 / 227.4 165.9 / 165.9
axi_out  669                               823.3 / 823.6 345.4 / 345.7
ahb_in   53    228.0 / 228.0 -5.2 / -5.2
ahb_out  34                                199.3 / 199.7 149.4 / 149.8
tap_in   2     149.3 / 149.3 9.1 / 9.1
tap_out  1                                 282.5 / 282.7 179.4 / 179.6
scan_in  16    -36.1 / -36.1 162.9 / 162.9
scan_out 16                                437.6 / 437.9 325.4 / 325.7
======== ===== ============= ============= ============= =============

The tables of TT and FF are printed by ``make check-views``.

Derates and early arcs
----------------------

The first models, one per corner straight from ``write_timing_model``, agreed
with the flat block within 0.54 ps when the flat block was timed without
derates, so the tool leaves out ``set_timing_derate``. Their latest
clock-to-output was the flat figure divided by 1.05, and their setup arcs
were short by 5% of the data path and of the capture clock's latency. Each
output also had one clock-to-output arc, from its latest path, which a top
level then uses as its earliest too. On ``axi_wvalid`` at SS the model gave
667.0 ps late and 648.8 ps early, where the flat block gives 700.6 and
453.1 ps. Such a model would hide hold misses at a top level.

We now time the flat block at each corner twice, without and with the func
view's derates, in the frame that ``write_timing_model`` uses (clocks ideal
at their ports, zero budgets), and keep every port's rise and fall arcs
(``scripts/views_arcs.tcl``). ``scripts/views_derate.py`` then rewrites the
tool's model twice. A setup or hold constraint moves by what the derates add
to that arc on the flat block. A clock-to-output table is scaled by the cell
derate, 1.05 in the late model and 0.95 in the early one, because its load
slope is the output stage's delay, and shifted so that at the flat block's
5 fF it gives the derated latest or earliest arc. The clock tree path arcs
are scaled by 0.95 (min) and 1.05 (max). ``rst_n`` and ``trst_n`` are bounded
in func by ``set_max_delay -ignore_clock_latency``, and the flat timing bounds
them the same way, so their setup arcs move with the data path's derate only.
Both models carry the same setup and hold arcs and differ in clock-to-output.

Largest gap, model less flat block with the func derates, in ps, for the
single models of commit a23d24c and for the pair:

============= ============== ============== ==============
Arc           SS             TT             FF
              before / after before / after before / after
============= ============== ============== ==============
Setup         -40.5 / 0.0    -30.2 / 0.0    -24.6 / 0.0
Hold          -26.6 / 0.0    -19.3 / 0.0    -16.1 / 0.0
Clock-out max -39.5 / -0.6   -30.8 / -0.6   -26.0 / -0.6
Clock-out min +408.8 / -0.5  +327.5 / -0.5  +288.2 / -0.5
============= ============== ============== ==============

The largest early gap was on ``axi_wdata[202]``, whose model gave its latest
change (783.9 ps) for its earliest (375.1 ps). The 0.5 to 0.6 ps left on the
outputs is the error of ``write_timing_model``'s own load table against the
flat block, because the shift is taken from the flat block's arc without
derates and not from the table. The setup and hold constraints are single
figures and keep no error.

Away from 5 fF the tables are less exact. We ran the check's timing once with
20 fF on every output (not part of ``make check-views``). The pair was then
within 2.02 ps of the flat block at SS (late, ``axi_wdata[37]``) and 1.99 ps
at FF, and ``write_timing_model``'s own model was already 1.93 ps off the flat
block without derates at SS. Nearly all of that error is the table's
interpolation between 11.52 and 23.04 fF, and the derating adds about 0.1 ps.

Two other ways were looked at. A Liberty ``ocv_derate`` group of 1.05 late
and 0.95 early, added to the SS model as its default, was read without a
warning, and OpenSTA timed ``axi_wvalid`` at 667.0 and 648.8 ps as before.
It would in any case scale the latest path for the early arc. Folding the
derates into the delays of a second ``write_timing_model`` run was not tried,
because setup needs the data path late and the capture clock early in the
same run, and the tool writes no earliest path at all.

Because the models carry the block's derates, a top level that derates every
cell must leave the block out. With the pair at SS and global derates of 1.05
and 0.95 on cell delays and checks, ``axi_wvalid`` moved from 700.3 and
452.8 ps to 735.3 and 430.2 ps, and the setup of ``axi_wready`` from 105.9 to
111.2 ps. A derate of 1.0 on the instance, or on the library cell
``punakha_iwb``, gave back the model's figures.

Planted faults
--------------

``make check-views-bad`` copies the views with five faults: pin
``pcie_wr_data[0]`` moved 1 um east in the LEF, the setup arcs of
``axi_wready`` 50 ps longer in the SS late model, those of ``axi_awready``
50 ps longer in the SS early model, one more tie cell in the netlist, and a
func SDC with 6 ps of hold uncertainty for 8 (added after release-10's views,
whose bist SDC read hold 1.6 ps off sign-off's, below). It
runs the read-back at SS in func on the views and on the copy, and passes
only when each fault fails its own check and nothing else fails on the copy
that passes on the views.

It passed in about 7 minutes. The lines of the copy's read-back::

  FAIL lef_pins: 1 wrong: pcie_wr_data[0] at {M5 9628 82930 9676 83430}, drawn at {M5 8628 82930 8676 83430}
  FAIL netlist_equiv: punakha_iwb.v differs from build/signoff/punakha_iwb/layout/final.v in 1 lines
  FAIL arcs_SS: 1 of 2780 arcs off the flat block as signed off, late model for max and early for min by more than 2.0 ps: axi_wready max: model 155.9, flat 105.9 ps
  FAIL single_SS: 1 of 1380 arcs off the flat block as signed off, early model's setup and late model's hold each read alone by more than 2.0 ps: axi_awready max: model 277.4, flat 227.4 ps
  CAUGHT: 4 of 4 planted faults, each by its own check

The other checks of the copy passed.

Not checked
-----------

* The LEF pins carry no antenna figures, and no router has read the abstract.
* The register files have a typical Liberty view only, so every model arc
  through them is an estimate, at SS and FF as at TT.
* The models cover func mode only. Shift and bist have SDC views but no
  model.
* The models were compared at one point only: each clock without slew or
  latency at its port, inputs without slew, 5 fF on every output (and once
  at 20 fF, above).
  Their setup and hold arcs are single figures without slew dependence, as
  ``write_timing_model`` writes them, and the early model's output
  transitions are those of the latest path.
* The setup arcs of ``rst_n`` and ``trst_n`` were derated but not compared,
  since the check leaves the resets out.
* A top level that does not propagate its clocks was not compared. OpenSTA
  then takes the models' clock tree path arcs off every arc, and gave
  ``axi_wvalid`` at SS as 367.6 and 249.1 ps.
* The SDC views were read at SS only. They were read flat on the block, not
  as an instance under a chip's constraints.
* The netlist with physical cells was written, not read back.
* The SPEF views are copies of the sign-off run's, which are one extraction
  of one rule set for all three corners (the kit has one), so the three files
  are the same.

On signoff-3's database
-----------------------

``make views`` and ``make check-views`` ran on copies of signoff-3's final
database, GDS and sign-off parasitics (commit 5760197, 2 threads). 24 of the
25 checks passed: the LEF, the GDS (the same hash as the GDS that signoff-3
read), every arc of the late and early models within 0.54 ps at SS, TT and
FF, and the SDC views at signoff-3's slack within 1 ps. ``netlist_equiv``
failed because the copy of the sign-off folder held no netlist command line
of the sign-off run, so the netlist was not compared. That check has not been
run again with the whole folder.

On release-8's database
-----------------------

``make views check-views THREADS=3`` ran in release-8's build folder after its
sign-off (commit 7301807, runs/release-1.3.rst): VIEWS PASS, 25 checks. The
GDS is the one that the sign-off run read, the netlist is proved equal to
synthesis, the late and early models' 2,782 arcs are within 0.51, 0.50 and
0.55 ps of the flat block at SS, TT and FF, and the func, shift and bist SDC
views read setup +5.206, +4,062.3 and +5.206 ps and hold +1.775 ps at SS,
each within 1 ps of the sign-off run.

On release-10's database
------------------------

``make views check-views THREADS=3`` in release-10's build folder (commit
34d8dfd, runs/release-1.4.rst) gave VIEWS FAIL, 1 of 25 checks:
``sdc_bist`` read setup +10.804 ps and hold +12.371 ps at SS, against the
sign-off run's +10.804 and +10.789 ps.

Sign-off's worst bist hold is the scan hop from
``u_mbist.bist_cycles[31]`` to ``u_regs.g_counter[0].count_q[30]/SI``, and
the view's session did not time it at all. In bist the SDC holds the enable
of the BIST controller's gate and of the 28 register-file gates at 1, and the
kit's ``ICGx*`` cells have a condition on their falling-only ``CLK`` to
``GCLK`` arc. OpenSTA then disables the plain arc, passes no rising edge, and
leaves every register behind those 29 gates untimed. The flow and the sign-off
run read the sequential Liberty with that condition removed;
``scripts/kit_liberty.tcl``, which the views and their read-back share, read
the kit's file as it is. func holds no gate open, so it passed. The same
fault moved the bist SDC's reference pin, since the BIST registers dropped out
of the mean arrival.

``kit_liberty.tcl`` now reads the sequential Liberty through a copy without
the condition, the same text as the sign-off run's copy. On release-10's
views, in a folder of its own, the bist SDC written again with it read
+10.804 and +10.789 ps at SS, as the sign-off run, and func and shift read
as before. The whole ``make views check-views`` has not yet been run with the
change; the Liberty and arc views, which are written in func, were not
rebuilt.

The sdc checks had no planted case, and ``check-views-bad`` now plants a
func SDC with 6 ps of hold uncertainty. Its script on release-10's views
(``tests/cases/views_bad.sh``, 2 threads, about 10 minutes) printed
``CAUGHT: 5 of 5 planted faults, each by its own check``, the new one as::

  FAIL sdc_func: setup 0.010804 ns, hold 0.012789 ns at SS against the sign-off run's 0.010804 and 0.010789

The bist check still
cannot tell a bist SDC from a func one, since sign-off's worst setup and hold
are the same in both modes.
