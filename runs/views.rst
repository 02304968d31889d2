Hand-off views of signoff-1's database
======================================

``make views`` writes the block's hand-off views into ``build/views`` from the
final database, its GDS and the sign-off run's parasitics, and
``make check-views`` reads them back. This run built them from run
signoff-1's database (``final.odb``, ``final.gds`` and the sign-off tool's
``parasitics/{SS,TT,FF}.spef``, copied into a build folder of their own) with
the scripts of commit a23d24c, at two threads, and read them back with those of
e904433. The views took 21 minutes and
the read-back 8. A later run will build them again on the final database.
``make -n views`` in that folder listed only the view steps and no stage of
the flow, because the view rules name the flow's outputs by absolute path,
which no rule of the flow has as a target.

The views
---------

===================================== ===========================================================
File                                  Contents
===================================== ===========================================================
``punakha_iwb.gds``                   The flow's GDS, unchanged
``punakha_iwb.lef``                   Abstract: outline, signal pins, supply pins, obstructions
``punakha_iwb.v``                     Netlist without physical-only cells
``punakha_iwb_physical.v``            Netlist with every cell and the supply pins
``punakha_iwb_{SS,TT,FF}.lib``        Timing model in func mode, one corner each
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

Each Liberty model is written by ``write_timing_model`` in a session with its
corner alone, from the func view without its ``set_driving_cell`` line. The
SDC views are the mode's own constraint files with their comments, inlined.
The helper that measures the mean clock arrival is replaced by a procedure
that names the register clock pins it picked on the routed block, with all
three corners loaded, so that the files need no tool of ours. The propagated
clocks that the helper used to set are set after the clocks.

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
Pin capacitance   pass     698 inputs at 0.62 to 42.38 fF (SS); the 33 unread inputs have
                           none
Model arcs        pass     2,080 arcs within 0.54 ps (SS), 0.53 (TT, FF) of the flat block
                           timed without derates
Model against     **fail** every arc off the flat block with the func derates, at every
sign-off                   corner
SDC views         pass     at SS, setup -45.15 ps and hold +11.17 ps in func and bist,
                           +1,424.0 and -190.0 ps in shift (sign-off: +1,423.5 and -190.0)
================= ======== =============================================================

The model is timed as one instance in a top level read from the LEF and the
Liberty, against the block alone read from the netlist and the SPEF. Both
take each clock ideal at its port and zero budgets, so that a slack reads as
an arc, and both leave out paths between clocks, which are bounded crossings
inside the block. The SDC views are each read on the netlist and the SS SPEF,
and their worst slack is held to the sign-off report's within 1 ps. Shift
setup differs by 0.5 ps because the view's reference registers are the ones
nearest the mean at all three corners, where sign-off picks them a corner at
a time.

Worst arcs at SS in ps, each pair the model's and then the flat block's with
the func SDC's derates, as the sign-off run times it. Setup and hold are the
time needed before and after the clock edge at the port, and the
clock-to-output columns the latest and the earliest output change:

======== ===== ============= ============= ============= =============
Group    Ports Setup         Hold          Clock-out max Clock-out min
======== ===== ============= ============= ============= =============
pcie_in  644   319.2 / 359.7 214.3 / 230.4
pcie_out 1                                 531.4 / 558.3 524.5 / 474.8
axi_in   9     193.6 / 227.4 145.0 / 165.9
axi_out  669                               784.1 / 823.6 556.9 / 345.7
ahb_in   53    213.6 / 228.0 -11.6 / -5.2
ahb_out  34                                189.9 / 199.7 168.0 / 149.8
tap_in   2     138.5 / 149.3 2.9 / 9.1
tap_out  1                                 269.1 / 282.7 268.1 / 179.6
scan_in  16    -57.9 / -36.1 144.5 / 162.9
scan_out 16                                416.7 / 437.9 366.4 / 325.7
======== ===== ============= ============= ============= =============

TT and FF show the same pattern, with the setup of pcie_in at 215.7 / 245.9
and 160.8 / 185.5 ps and the earliest axi_out change at 407.7 / 255.5 and
322.4 / 204.1 ps. The full tables are printed by ``make check-views``.

Why the model misses
--------------------

The models agree with the flat block within 0.54 ps once the flat block is
timed without derates, so ``write_timing_model`` leaves out
``set_timing_derate``. Its latest clock-to-output is the flat figure divided
by 1.05 (784.1 against 823.6 ps), and its setup arcs are short by the 5% of
the data path and of the capture clock's latency (10 to 40 ps at SS). Each
output also gets one clock-to-output arc, from its latest path, which the
top then uses as its earliest too. On ``axi_wvalid`` at SS the model gives
667.0 ps late and 648.8 ps early, and the flat block 700.6 and 453.1 ps. Over
the AXI outputs the earliest change comes 211 ps before the model's, which
would hide hold misses at a top level. The miss stands in signoff/pending as
``check-views``.

Until the model carries both, a top level should be timed flat from
``punakha_iwb.v``, the SPEF of its corner and the mode's SDC view, which
reproduce the sign-off slack exactly. A derate of 1.05 on the instance's cell
delays gives the model's latest clock-to-output the flat figure, but no
single derate gives its setup and hold arcs.

Planted faults
--------------

``make check-views-bad`` copies the views with three faults: pin
``pcie_wr_data[0]`` moved 1 um east in the LEF, the SS model's setup arcs of
``axi_wready`` 50 ps longer, and one more tie cell in the netlist. It runs the
read-back at SS in func on the views and on the copy, and passes only when
each fault fails its own check and nothing else fails on the copy that
passes on the views.

It passed in 6 minutes. The lines of the copy's read-back::

  FAIL lef_pins: 1 wrong: pcie_wr_data[0] at {M5 9628 82930 9676 83430}, drawn at {M5 8628 82930 8676 83430}
  FAIL netlist_equiv: punakha_iwb.v differs from build/signoff/punakha_iwb/layout/final.v in 1 lines
  FAIL arcs_SS: 1 of 2080 arcs off the flat block without derates by more than 2.0 ps: axi_wready max: model 127.4, flat 77.4 ps
  CAUGHT: 3 of 3 planted faults, each by its own check

The other checks of the copy passed, but for the standing miss against
sign-off (above).

Not checked
-----------

* The LEF pins carry no antenna figures, and no router has read the abstract.
* The register files have a typical Liberty view only, so every model arc
  through them is an estimate, at SS and FF as at TT.
* The models cover func mode only. Shift and bist have SDC views but no
  model.
* The SDC views were read at SS only. They were read flat on the block, not
  as an instance under a chip's constraints.
* The netlist with physical cells was written, not read back.
* The SPEF views are copies of the sign-off run's, which are one extraction
  of one rule set for all three corners (the kit has one), so the three files
  are the same.
