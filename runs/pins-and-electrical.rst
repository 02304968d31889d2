Pins, tie cells and the TAP reset
=================================

Three classes of miss in run signoff-1 came from the floorplan and placement
stages rather than from routing or the tree: the router's markers at the west
pins, the deck's M4 markers there, and the electrical check's 3.34 ns slew at
the TAP. This record gives their causes and fixes. Figures for the fixed flow
are in the run record of the next whole sign-off run.

West pins and the M4/M5 width table
-----------------------------------

The router ended signoff-1 with 308 markers: 300 ``Rect Only`` on M4 at
x = 0.02 to 0.05 um on the west edge, and 8 M5 spacing markers at the south
pins ``axi_wdata[466]`` to ``[474]``. The deck added 58 ``M4.AUX.3`` and 46
``M4.W.2`` markers at the same west pins. The router's report read::

  violation type: Metal Spacing
    bbox = (321.1560, 0.4310) - (321.2160, 0.5000) on Layer M5

The floorplan placed every pin with ``-pin_size {0.048 0.5}``. On the north
and south edges that is a 0.048 um wide M5 pin, and on the west edge a pin
0.048 um along M4 and 0.5 um across it, so it lay across its own layer.
The technology LEF's width table for M4 and M5 allows 0.024, 0.12, 0.216 um
and so on, with no width in between, and a wire wider than 0.024 um needs
0.072 um of space. A 0.048 um pin on the 0.048 um track pitch therefore
crowds its neighbours' tracks, and the router bent each access wire at the
edge to reach a pin that crossed the layer.

Every pin is now one track wide (0.024 um) and 0.5 um long along its layer,
centred on the same track as before. ``scripts/check_floorplan.tcl`` gains a
``pin_shapes`` rule (one track wide, on a track of its layer, longer along the
layer than across it). It fails on signoff-1's placed database (1,452 pins)
and on the planted pin in ``tests/cases/floorplan_bad.tcl`` (``tap_tdo`` two
tracks wide across M4), and passes on the new floorplan.

A detailed route of signoff-1's global-routed database with only the pin
shapes changed (same centres, same guides, 6 threads on a loaded machine)
ended its first pass with 22,956 markers against 24,475 in signoff-1. It was
stopped after that pass to free memory for the next full run, so the effect
on the router's last passes is only shown by that run.

Tie cells
---------

The electrical check reported 66 pins over the slew limit at SS, the worst::

  slew/func/SS  66 pins over; worst u_tap.state_q[3]$_DFF_PN0_/SETN 3.337 ns (at most 0.32)

The net on those pins is not ``trst_n`` (its input buffer drives 21 reset
pins within limits) but the output of one ``TIEHIx1``, which held the unused
set pins of the TAP registers and, through four buffers, other constant
inputs: 25 loads on its own net in signoff-1's final netlist, and one
``TIELOx1`` did the same for the constant-low inputs. Repair leaves tie nets alone,
and the flow had no tie fan-out step. The placement stage now runs
``repair_tie_fanout`` for ``TIEHIx1`` and ``TIELOx1`` after stitching, so that
every load has its own tie cell beside it. On signoff-1's placed database
that gave 362 tie cells, and the placement legalized them with at most
4.2 um of movement.

TAP reset removal
-----------------

Shift mode times ``trst_n`` against ``tck`` from the tester, and signoff-1
missed removal there by 2.7 ps at FF on 12 of 21 endpoints
(``u_tap.state_q[15]`` ``RESETN``). The flow never repaired it, because the
flow's SDC took ``trst_n`` from ``crossings.tcl`` with a false hold path, as
func and bist do. The TAP reset now has its own file
(``flow/constraints/tap_reset.tcl``) that func and bist read, and the flow's
SDC gives ``trst_n`` the shift mode's budget at ``tck``'s mean arrival with its
hold check kept. On signoff-1's tree database the flow then reads
-0.87 ps of removal slack at SS, which the clock tree stage's hold repair
meets.

Not checked here
----------------

The router's marker count and the deck's M4 and M5 markers on the new pins,
the electrical check and the removal check come from the next whole run.
