Unknown register-file enables in the reset simulation
=====================================================

The reset X check (``make xprop``, ``scripts/xprop.sh`` with
``tb/xprop_tb.sv``) runs the routed netlist in Icarus with the kit's cell
models, which have no delay, and the register-file models of ``tb/models``.
After a reset it sends one PCIe write, one AHB read and one TAP IDCODE read,
and it watches the control outputs, the qualified data outputs and the read
and write enables of the 14 macros. In run signoff-1 the enables were flagged
unknown from 586.536 ns, one edge after the first PCIe write reached the
lookup. Every control and data output passed.

The trace below used the netlist of run signoff-1
(``build/pd/final.v``, copied unchanged), a dump of the flat top scope from
60 to 620 ns, and a script that walks each unknown net back through its
driving cells to the flops and macros behind it. Neither the dump nor the
script is part of the project.

Cause
-----

The unknown is a pulse inside one time step, and it is not a state of the
design. In the whole run, only one change of the 28 enables was unknown.
A monitor that printed the enables at that change, and again with ``$strobe``
at the end of the same step, gave (way 0 is the leftmost bit, and the
monitor's time unit rounds 586.536 ns to 587 ns)::

  TRACE 587000 ren 00000000000000 wen x0000011100010
  TRACE end of step 587000 ren 00000000000000 wen 10001111111111

Only way 0's write enable is unknown, and only while the other enables are
still on their way to their new values. The walk of its cone at 586.536 ns,
with each net's value before and after the edge, shortened::

  \u_lookup.u_way0.macro_wen 0->1 AO21x1 _124314_ [A1 1->1, A2 0->1, B 0->0]
    _030367_ 1->0 OR3x1 _079030_ [A x->0, B x->0, C 1->0]
      _000469_ x->1 \u_lookup.ws_way[1]$_DFF_P_.QN
      _011185_ x->1 \u_lookup.ws_way[0]$_DFF_P_.QN
      _029734_ 1->0 OR2x2 _078397_ [A 1->0, B x->0]
        _012616_ 1->0 \u_lookup.ev_line$_SDFF_PN0_.QN
        _012455_ x->0 \u_lookup.ws_alloc$_DFF_P_.QN

The enable is ``ws_valid_q && ws_alloc_q && ws_way_q == 0`` (``ws_valid_q``
is the flop named ``ev_line`` in the netlist). Before the edge
``ws_valid_q`` is 0, which holds the enable at 0, and ``ws_alloc_q`` and
``ws_way_q`` are unknown. At the edge all three flops take known values, but
with no delay in the cell models they switch in the same time step in no fixed
order. Icarus updated ``ws_valid_q`` before at least one of the others, so
for a delta cycle the AO21 saw a new ``ws_valid_q`` beside an old, unknown
``ws_alloc_q`` or ``ws_way_q``. The check counted every change of the
enables, so it caught that pulse. The enable is known before and after the
step, and the macro takes it only at its clock edge, where the model counted
no unknown enable (below).

The unknown ``ws_alloc_q`` and ``ws_way_q`` before the edge are real in the
RTL too, but they are masked. Both load every cycle from the lookup
(``ws_alloc_q <= !merge``) and have no reset. Before the first write the line
queue holds no line, since ``beat_line_q`` in the ingress loads only on an
accepted beat, so the set index is unknown and so is ``merge``. After it,
the way macro's output still holds the read of a word that had not been
written yet, set 3 way 0 is now valid, and the lookup's set register still
reads set 3. At 589 ns the walk back from ``ws_alloc_q``'s D pin (344 nets
visited) ends at 43 output bits of way macro 0 and at no flop, port or other
macro, and no cell in it turns known inputs into X. In the RTL the same stale
word makes ``merge`` unknown, and ``ws_valid_q``, which is reset, holds every
way write enable at 0 while no line is in the write stage. The RTL has no bug
here, so it stays as frozen.

Fix
---

The check now judges the settled value. When an enable changes to unknown,
it looks again 1 ps later, and it fails only if the enable is still unknown.
Every clock edge and stimulus change of the testbench falls on an even
picosecond, so the second look never shares a time step with them. The
pulses are counted and printed as an INFO line, so they are not hidden.

The register-file models were optimistic, since ``if (wen_in)`` takes an
unknown enable as low. Now they are pessimistic in four-state simulation:

* An unknown write enable writes X into the addressed word, in every bit that
  the write would change. An unknown address with the enable high or unknown
  does so in every word that the address can match.
* An unknown read enable, or an unknown read address with the enable high,
  reads all X. A read of a word that a write of unknown enable or address may
  hit on the same edge also reads X.
* A read of the word written on the same edge still returns it inverted, and
  the stuck bit plusargs work as before.
* Each model counts the edges at which it took an unknown enable, or an
  unknown address while enabled. The testbench adds up the 14 counts and
  fails if any rose after 60 ns, when checking starts.

Verilator is two-state, so ``$isunknown`` is always 0 there and the models
keep their plain behaviour in the bench and in gatesim. The
``rtl/iwb_rf_*.sv`` wrappers hold the BIST port mux and compare, are
synthesized, and were not changed.

The planted bad case (``tests/cases/xprop_bad.py``) now has two faults. The
first one is the one it had before, the cut reset of ``pcie_wr_ready``. In
the second one, way macro 0's ``wen_in`` is left undriven, so the enable
stays unknown after reset.

Results
-------

On the netlist of run signoff-1 (``scripts/xprop.sh build/pd/final.v``)::

  PASS macro read and write enables, never unknown once settled
  INFO macro enables, 1 changes while unknown, the first at 586.536 ns
  PASS macro pins at their clock edges, 0 unknown enables or enabled addresses from 60.0 ns (112 before)
  XPROP PASS: 7 control outputs never unknown, 12 data outputs known when qualified

and on the bad case's undriven way 0 write enable::

  FAIL macro read and write enables, unknown from 60.000 ns (7 times settled)
  FAIL macro pins at their clock edges, 1348 unknown enables or enabled addresses from 60.0 ns (159 before)
  XPROP FAIL: 2 checks failed

With that fault every output stays known and the one PCIe write still leaves
correctly. Way 0's words are written X, but the run never reads them back.
Only the enable checks see the fault.

================================== ======================== ========================
Check on the signoff-1 netlist     Before                   After
================================== ======================== ========================
Control outputs                    7 never unknown          7 never unknown
Macro enables                      **fail**, unknown from   pass, never unknown
                                   586.536 ns               once settled; 1 pulse at
                                                            586.536 ns
Unknown macro pins at their edges  not counted              0 from 60 ns (112 during
                                                            reset, before it)
Data outputs when qualified        12 known                 12 known
Stimulus (AXI write, ID, IDCODE)   pass                     pass
Verdict                            XPROP FAIL: 1 check      XPROP PASS
Bad case, cut reset                fails pcie_wr_ready      fails pcie_wr_ready
Bad case, cut way 0 enable         not planted              fails macro enables
Bench (Verilator), 17 items        pass                     pass, the same figures
Gatesim (Verilator), 24 items      pass                     pass
Scan shift (Icarus), 16 chains     pass, 11 min             pass, 15 min beside a run
================================== ======================== ========================

The bench figures with the new models (``signoff run --only bench``) are the
ones of run signoff-1: 54.42 GB/s each way, 8 cycles of idle latency and
1,838 BIST cycles. ``signoff run --only gatesim`` passed every run on the
synthesized and the final netlist from all four starts, the stuck bit in data
macro 5 included. ``signoff run --only lock,design,coverage,mutants`` passes,
with the same four surviving mutants as before.

Not checked
-----------

The settled look at 1 ps relies on the cell models having no delay. With
SDF delays the pulse would be a real glitch between edges, and the check
would need its look at the capturing edge instead. The simulation is still
one reset sequence with one write, so ``ws_alloc_q`` and ``ws_way_q`` are
seen unknown only while idle. A longer run with merges and replays would
exercise more of the models' new cases.

The new write path loops over every word that an unknown address can reach.
The bad case with the cut reset, in which the enables stay unknown for most of
the run, took 448 s to simulate against 92 s for the good netlist.
