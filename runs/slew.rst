Slew of long nets
=================

Run signoff-3 left one check open. The electrical check found 100 pins over
the 0.32 ns slew limit at SS and 62 at TT, all on nets of 1 to 47 loads driven
by the placer's repair buffers and a few small gates::

  _121763_/A2                           320.00  411.63  -91.63 (VIOLATED)
  _121762_/B                            320.00  411.55  -91.55 (VIOLATED)

The 100 pins sit on 18 nets. The worst, net10592, is driven by place10592
(``BUFx5``) at (107, 71) um, and 10 of its 16 loads lie about 60 um to the
west.

Why global route let them through
---------------------------------

Global route repairs slew on the global-route estimate, with the layer RC
fitted to signoff-1's extraction (``flow/scripts/layer_rc.tcl``). We timed
signoff-3's grt.odb on that estimate and its final database on the sign-off
SPEF at SS, and compared the same pins. Every one of the 100 pins read lower
at global route, 229 to 308 ps, which is 1.29 to 1.44 times below sign-off.
The driver side agrees, so the difference builds up along the wire.

=========================== ============= ============
Pin of net10592             Global route  Sign-off SS
=========================== ============= ============
place10592/A                91.1 ps       97.5 ps
place10592/Y                111.4 ps      117.0 ps
_124704_/A2 (near load)     180.6 ps      233.7 ps
_121763_/A2 (far load)      289.5 ps      411.6 ps
Wire capacitance            29.26 fF      35.39 fF
=========================== ============= ============

Over the 18 nets the routed wire capacitance is only 3 to 21% above the
estimate, so most of the gap is resistance. The detailed router put 72 um of
net10592's 173 um on M2 and M3 (24.7 and 47.2 um), whose fitted resistance
is about 32 ohm/um against 12 to 19 on M4 to M7, where the resistance-aware
layer assignment of global route had most of its length.

Attempts
--------

=== ============================================ ========== ============================
#   Change                                       Run        Result
=== ============================================ ========== ============================
1   repair_design at global route, no margin     signoff-3  100 pins over at SS, worst
                                                            411.6 ps
2   slew margin of 30% (6688fe4)                 none       not run: by the ratios above
                                                            it holds the limit only up
                                                            to 1.43
3   slew margin of 40% (4523557)                 release-1  1 pin over at SS, 0.3291 ns,
                                                            none at TT or FF
4   buffer halfway along ``test_mode`` at        none       not run: 79 ps on release-1's
    placement (67a6ebc)                                     placement estimate
=== ============================================ ========== ============================

A 40% margin repairs to 192 ps, which holds the limit up to a ratio of 1.67.
On signoff-3's global-route estimate it takes in 439 nets (2,561 pins),
against 162 nets at 30%. In the release run, repair_design found 472 slew
violations at global route and inserted 883 buffers in 446 nets (signoff-3: 38
violations, 56 buffers). After timing repair and legalization, the saved
grt.odb reads 241.6 ps at worst on the estimate, 4 pins above 224 ps and 63
above 192 ps.

The one pin left is of another kind::

  fail slew/func/SS: 1 pins over; worst _088648_/A 0.3291 ns (at most 0.32)

``_088648_`` is the inverter of the reset bypass, the only load of the
``test_mode`` port, 152 um east of the pin on the west edge. The port is driven
by the SDC's ``BUFx4`` and carries 38.7 fF of wire. The flow SDC holds
``test_mode`` at 0 by case analysis, and ``buffer_ports`` and
``repair_design`` both leave a constant net alone, so no stage ever buffered
it. In signoff-3 the same net read under the limit. The placement now
inserts a ``BUFx4`` halfway between the port and its loads
(``flow/scripts/place.tcl``). On release-1's placement database that takes the
inverter's input from 205.6 ps to 79.5 ps on the placement estimate, and the
buffer's own input to 78.4 ps. The change moves every stage from placement
on.

Run release-2 (runs/release-1.1.rst) judged it from an empty build folder at
commit 105c8e7, and the electrical check passed::

  slew/func/SS: 0 pins over; worst place13330/A 0.3013 ns (at most 0.32)

The flow's timer reads 117.5 ps at ``_088648_/A`` on that run's final
database with the tool's SS parasitics. No pin is over at any corner in any
mode, and signoff/pending lists nothing.

=============================== =============== =============== ===============
Figure                          signoff-3       release-1       release-2
=============================== =============== =============== ===============
Pins over 0.32 ns, SS           100             1               0
Pins over 0.32 ns, TT           62              0               0
Worst slew, SS                  0.4116 ns       0.3291 ns       0.3013 ns
Slew repairs at global route    38 nets, 56     446 nets, 883   452 nets, 888
                                buffers         buffers         buffers
Global route stage time         37 min          61 min          30 min
=============================== =============== =============== ===============

Global route took 30 minutes in release-2 against 61 in release-1 with the
same repair, since every stage of that run ran about twice as fast.

Not checked
-----------

The ratio between the global-route estimate and the routed extraction was
measured only on the pins that failed in signoff-3, so it says nothing of the
nets that passed. The worst pin of release-2, ``place13330/A``, has 19 ps to
spare, and the margin of the 40% repair at global route was not traced on it.
