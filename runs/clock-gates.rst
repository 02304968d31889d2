Clock tree with the gates of release 1.4
========================================

Release 1.4 puts 192 clock gates on ``clk``: an ``ICGx8DC`` at each of the 28
register-file clock pins and 164 ``ICGx1`` bank gates. Release 1.3's stage
fed its six gates from the root through two gate branches and gave each
register file a ``BUFx12f`` leaf. For 1.4 each bank gate hangs on the trunk
tap of its slice, the builder builds below each gate only, and each register
file's gates take the place of its leaf buffer. These trials were run at the
clock tree stage, on two placements made with ``make place`` in a build folder
of their own (8 threads): release-8's RTL (7301807) and release 1.4's RTL
(0a704aa). Nothing here was routed.

How it was measured
-------------------

Each trial is ``flow/scripts/cts.tcl`` on its placement, repair included, on
4 to 8 threads. Skew and insertion are ``scripts/check_clock_tree.tcl`` on the
stage's ``cts.odb``, one corner a session, with placement parasitics. Setup
and hold are the stage's own last report (flow constraints, SS and FF). The
enable checks are the worst setup and hold at the 192 ``ENA`` pins in
sessions of ``func.sdc`` and ``bist.sdc`` with both corners loaded, and the
lookup cycle is the worst setup from the way macros in ``func``.

Runs
----

**cts-12 again.** Release 1.3's scripts on release-8's placement gave
release-8's tree to the cell (1,361 delay cells, ``hclk`` 353.1 ps against
``clk``'s 348.5 ps), so the placements compare with release-8.

**cts-13.** Release 1.3's RTL with its six gates moved from the root to the
taps of their slices (the four slot gates to ``clktap_3_south``, beat and
residue to ``clktap_4_north``). Their subtrees span 160 to 335 um, so the
gated leaves, which release 1.3 reached at 340 to 364 ps, came out last, and the
balance lifted every other leaf to them::

    clk branch lift round 0: 22 branches, latest leaf 453.5 ps, 15 cells
    clk leaves after balance: 421.9 to 449.7 ps, 1779 delay cells

The insertion reached 481.2 ps at SS. A gate whose bank spans the block
belongs near the root, and release 1.4's RTL cuts those banks by byte lane.

**cts-14.** Release 1.4's RTL on its own placement. Two faults showed. The
``wclk`` pins were never balanced (299 to 368 ps, against 437 to 458 ps for
``rclk``), because ``all_registers`` gives one clock pin per cell and the two
pins now have gates of their own, so ``clk`` skew was 164.8 ps at SS. The gates
hung on the bare tap nets, up to 47 of them on ``clktap_5_north``, which reached
the line queue's lane gates 85 ps after the tap's output::

    BRANCH u_lookup.g_slot[0].g_lane[6] ... leaves 449.8 to 461.7 clk 295.7 gclk 356.6
    TRUNK clktap_5_north   in  161.8 out  211.1 loads 47

**cts-15.** The stage now takes every register-file clock pin into the lift
and the balance, and the gates of each 25 um square of a tap's slice share a
``BUFx16f`` feed buffer on the tap's net (a gate alone in its square stays on
the tap's net). The tree builder also moved some gates towards the centre of
their flops (``u_mbist.u_bist_gate`` from x = 34 to 104 um), so each gate now
joins the tap of the slice where it stands after the tree is built. Skew came
within the limit, but the check read 23 ps later than the stage's balance
(449.2 against 472.2 ps at SS), because legalization spread the delay chains
that the balance had stacked on their leaves.

**cts-16.** Every round of the lift and the balance is timed after
``detailed_placement``. The check then read within 5 ps of the stage, and the
last balance pass, which rounds to the nearer cell, was what put the latest
leaf 10 ps past the target (443.5 to 453.6 ps).

**cts-17.** Every pass rounds down, so no leaf passes the latest. This is the
committed script. The four passes put 1,397 cells on ``clk``, against 2,244 in
cts-16, since the rounding no longer left leaves just past the target for
the next pass to chase. Feed squares of 15 um instead of 25 um (cts-17's
script otherwise) ended the balance 4 ps later, so they were not kept and that
trial was stopped before its repair.

**cts-18.** cts-17 with the feed buffers on the tap's input net (the level-2
trunk net) instead of its output. It gained 9 ps of insertion for 218 more
delay cells and 1,170 more hold buffers, and the gates no longer hang on the
taps of their slices but one level up the trunk. It is not kept.

Results
-------

Release 1.3's RTL on the left, release 1.4's on the right. Skew and
insertion are the check's figures.

============================== =========== =========== =========== =========== =========== =========== ===========
Figure                         cts-12      cts-13      cts-14      cts-15      cts-16      cts-17      cts-18
============================== =========== =========== =========== =========== =========== =========== ===========
clk skew, SS / FF (ps)         46.9/27.6   58.4/35.9   164.8/122.9 48.4/38.3   39.8/38.9   33.3/34.8   35.3/36.3
clk insertion, SS / FF (ps)    366.1/228.9 481.2/292.9 463.9/303.4 472.2/288.2 458.4/287.9 446.4/280.1 437.4/272.1
Register files at SS (ps)      346.5-361.1 435.8-461.4 299.1-458.0 429.8-461.5 430.6-451.3 417.6-433.8 409.4-424.8
hclk / tck insertion, SS (ps)  367.0/370.0 466.7/468.8 470.3/452.8 470.3/452.8 448.1/436.2 428.0/435.3 428.6/415.4
Delay cells on clk             1,361       1,779       2,281       2,254       2,244       1,397       1,615
Setup / hold after repair (ps) +10.4/+7.1  +10.4/+6.5  +5.2/-4.4   +13.7/+3.8  +13.3/+4.3  +12.5/+5.5  +13.4/+6.2
Hold buffers                   3,619       4,629       9,257       7,911       7,854       7,208       8,378
Design area (um2)              15,258      15,363      15,219      15,127      15,122      15,013      15,114
============================== =========== =========== =========== =========== =========== =========== ===========

cts-17 in more detail, at SS unless marked:

========================================= ============================= ============================
Figure                                    cts-12 (release-8's tree)     cts-17
========================================= ============================= ============================
Register-file clock pin slew              47.7 to 47.9 ps (``BUFx12f``) 34.6 to 34.9 ps (``ICGx8DC``)
Leaf driver input to register-file pin    46.4 to 46.6 ps               40.1 to 40.5 ps
Lookup cycle, worst setup in func         +19.1 ps                      +33.4 ps
Gate enables, worst setup, func and bist  \-                            +55.4 ps
Gate enables, worst hold, func SS / FF    \-                            +158.2 / +81.5 ps
Gate enables, worst hold, bist SS / FF    \-                            +197.6 / +102.6 ps
Mean arrival clk / hclk / tck             348.5 / 353.1 / 354.4 ps      427.7 / 426.6 / 434.8 ps
Shift hold before and after cts_shift     -57.9 ps, +10.0 ps, 31        -54.0 ps, +6.2 ps, 174
                                          buffers (release-8)           buffers
Clock buffers / wire on clk               857 / 19,435 um               1,700 / 42,979 um
========================================= ============================= ============================

The gate at a register-file pin is 6 ps faster than release 1.3's leaf
buffer, which drove both pins of its macro, where about 22 ps more had been
estimated before the RTL was written. The way macros hang beside the lookup's
free outcome flops, 8.8 to 51.6 um away, since the stage registers beside
them are gated.

Every gate enable is timed in ``func``. In ``bist`` the 28 register-file gates
and the BIST controller's gate are held open by BIST-active, so their enables
are constant there and have no check. With the kit's Liberty, OpenSTA then
passes no rising edge through them: a ``bist.sdc`` session on cts-17 found
the 28 register-file clock pins without a rising edge and 4,201 unconstrained
endpoints. The flow reads a copy of the sequential Liberty without the
condition on the gates' falling-only arc (``flow/scripts/setup.tcl``), and the
same session then finds none, in ``func`` and ``shift`` as well.

The ECO stage's skew step now walks from each sink through the gates to the
buffers above them, so that a buffer above a gate counts the gated sinks
below it. That step was run alone on cts-17's database with placement
parasitics and an aim of 15 ps: it swapped 645 buffers, among them feed
buffers and tap tree roots, and took the skew at SS from 33.3 to 29.3 ps. It
has not run on a routed database.

Open
----

* The insertion at SS is 446.4 ps at the stage against the limit of 450. The
  latest leaves are under wide banks, whose flops placement spreads well past
  the 50 um that the cut by byte lane aimed at: 128 of the 164 bank gates span
  more than 50 um and 53 more than 100 um (``u_mbist.u_bist_gate`` 230 um,
  the store's field groups 155 to 188 um, the line queue's lanes about
  100 um). Below a gate they take 150 to 190 ps. Release-8's routed
  insertion read 20 ps under its stage figure, but that has to be read on a
  routed database of release 1.4.
* Shallower trees below the wide banks were not reached: a second
  ``clock_tree_synthesis`` call for the gated nets alone, with leaves of up to
  30 registers within 60 um, stopped in its characterization with
  ``CTS-0065`` (normalized values out of range).
* ``hclk`` and ``tck`` follow ``clk``'s mean of 428 ps, so their insertion is
  428 and 435 ps against the same 450 ps limit.
* Hold buffers doubled against release-8 (7,208 against 3,619), and the
  stage's hold ends at +5.5 ps, under its 10 ps margin. Leaf changes along the
  scan chains went from 2,671 to 5,027 after the re-order, with 1,316 leaves
  where release 1.3 had 730. ``scripts/check_hold_buffers.tcl`` on the
  stage's database reads 4.73% of the cell area (2.32% for cts-12), against
  the specification's 8%, before routing adds its own.
* Shift hold took 174 buffers in ``cts_shift`` against release-8's 31, and
  ended at +6.2 ps.
* The placement of release 1.4 fails ``scripts/check_scan.tcl`` on hops (four
  over 30 um, up to 69.7 um to ``u_regs.cfg_q[5]``).
* The enable setup above is before routing, and the gates' clocks then
  arrive 150 to 190 ps ahead of their flops on the wide banks.
* The clock power at TT was not computed: ``scripts/clock_figures.tcl`` needs
  each gate's gated rate from a bench run of release 1.4 (``GATE_RATES``).
