Layer and via RC of the global route, fitted to release-7
=========================================================

The global-route stage times the block on its own parasitics estimate: the
router's guides, with a resistance and a capacitance per um for each layer
from ``flow/scripts/layer_rc.tcl`` and the platform's resistance for each
cut. Those layer values were fitted to run signoff-1's extraction
(runs/timing-correlation.rst). Release-7 is the first release 1.3 run with a
routed database (runs/release-1.3.rst), so the fit was made again on it.

How the fit is made
-------------------

``scripts/fit_layer_rc.tcl`` writes the inputs from the build folder. From
``route.odb`` it writes the routed DEF and an extraction with every cut at
0 ohm. ``scripts/fit_layer_rc.py`` reads those with the ECO stage's own
extraction (``eco.spef``) and fits each layer's wire resistance and
capacitance per um over the signal nets. The wire fit then goes back into the
global-route estimate of ``grt.odb``, in which every cut layer carries its own
power of two in Mohm, so that each via resistor of the estimate shows the cut
layers it crosses. ``scripts/fit_via_rc.py`` fits one resistance per cut
layer so that the estimate's resistance from driver to load matches the
routed one on the load pins of the routed paths within 60 ps of failing and
on the slowest load of every net of 50 um or more. No value may fall below
the platform's one cut. The estimate joins some vias to the wire from a pin
into its gcell in one resistor (1,000,010 ohm on ``_055558_``, a V1 cut and
10 ohm of wire), which stopped the first run of the fit; the script now reads
such a resistor as that wire and those cuts (f691918), and its planted case
(``tests/cases/fit_via_rc_bad.sh``, in CI) stops on a resistor that is no sum
of a wire and the eight cut layers.

The scripts ran in release-7's build folder on one thread each, beside the
release run's sign-off, from two shell wrappers that call the commands below
with release-7's build folder (the wrappers are not committed)::

  BUILD=... FIT_STAGE=route FIT_OUT=... openroad scripts/fit_layer_rc.tcl
  python3 scripts/fit_layer_rc.py route.def eco.spef route_no_cuts.spef
  BUILD=... FIT_STAGE=grt FIT_WIRES=wires.tcl FIT_OUT=... openroad scripts/fit_layer_rc.tcl
  python3 scripts/fit_via_rc.py grt_marked_slow.spef eco.spef route.def route.json --before grt_slow.spef

Wires
-----

44,178 signal nets of at least 1 um, 16.01 ohm a cut on average.

======= ======================== ======================== ===================
Layer   R (kohm/um), signoff-1   R, release-7             C (fF/um), signoff-1
        fit, in the flow         fit                      to release-7
======= ======================== ======================== ===================
M2      3.230E-02                3.214E-02 (-0.5%)        0.1647 to 0.1652
M3      3.292E-02                3.282E-02 (-0.3%)        0.1551 to 0.1514
M4      1.824E-02                1.831E-02 (+0.4%)        0.2065 to 0.2082
M5      1.926E-02                1.949E-02 (+1.2%)        0.1694 to 0.1755
M6      1.215E-02                1.204E-02 (-0.9%)        0.1971 to 0.2026
M7      1.376E-02                1.383E-02 (+0.5%)        0.1894 to 0.1688
======= ======================== ======================== ===================

Residuals of the release-7 wire fit, per net:

================================ ========== ================== ===================
Figure                           Median     Median abs. error  90th pct abs. error
================================ ========== ================== ===================
Total C, all 44,178 nets         -2.5%      9.5%               24.3%
Total C, 3,940 nets of 50 um+    -0.7%      6.7%               18.1%
Wire R, all nets                 -2.4%      2.8%               8.0%
Wire R, nets of 50 um+           +0.1%      0.9%               2.8%
================================ ========== ================== ===================

Every value but one moved by less than 4% from the values in the flow. M7's
capacitance fell 11%, on the 24 mm of M7 wire. These figures carry from one
run to the next, as they should: the layer values are a property of the
layers and this block's density, not of one netlist.

Cuts
----

6,111 loads fitted: 2,261 on the 1,792 nets of the routed paths within 60 ps,
and the slowest load of each of the 3,940 nets of 50 um or more. None was
left out. Cuts of the estimate on those loads: V1 11,291, V2 22,302, V3
14,924, V4 9,436, V5 8,362, V6 2,966.

======= ============== ============
Cut     Platform (ohm) Fitted (ohm)
======= ============== ============
V1      17.2           24.3
V2      17.2           55.3
V3      17.2           40.0
V4      11.8           11.8 (bound)
V5      11.8           11.8 (bound)
V6      8.2            15.5
======= ============== ============

================================================= ================ ===============
Driver-to-load resistance against the routed one  Platform cuts    Fitted cuts
================================================= ================ ===============
Fitted loads (6,111): median error, median abs.   -11.4%, 16.1%,   +3.8%, 10.8%,
error, 90th percentile                            37.1%            106.9%
Slowest load of every net (83,013)                -3.6%, 22.4%,    +40.0%, 43.0%,
                                                  49.8%            149.9%
Slowest load, nets of 50 um+ (3,940)              -12.9%, 12.9%,   +0.3%, 7.9%,
                                                  30.1%            19.7%
Elmore delay summed over the fitted loads (ps)    76,692           89,734
                                                  (routed 70,316)
================================================= ================ ===============

Decision
--------

Neither fit is adopted. The wire values are within 4% of those in the flow
but for M7's capacitance, and release-7's global route already ran on them.
The cut fit brings the long nets' median to the routed one, but it
overstates the short nets by 40% at the median and more than doubles the
90th percentile of the error, and the summed Elmore delay of the fitted
loads goes from 9% over the routed figure to 28% over. One resistance per cut
layer cannot hold both the long nets, where the router stacks more cuts than
the estimate counts, and the short ones. ``flow/scripts/layer_rc.tcl`` keeps
signoff-1's wire values and the platform's cuts.

What the fit does not reach
---------------------------

The gap that remains is not in the layer averages. ``make gap-trace`` on
release-7 (runs/release-1.3.rst) puts 41.4 of the 48.9 ps lost on its four
worst endpoints in the wires, and most of that on one net: the 128 um M6 run
of ``net16366`` to the ``axi_wstrb`` output buffer reads 25.6 fF in the
estimate and 35.6 fF routed (0.278 fF/um on M6 against the fitted 0.203),
with its Elmore delay 23.3 ps estimated and 52.8 ps routed. It runs in the
M6 corridor over the register files, where every track beside it is taken,
and a per-layer figure cannot see its neighbours.
