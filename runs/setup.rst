Setup at SS: the scheduler's epoch pick
=======================================

Run signoff-1 missed setup at SS in func and bist by 45.2 ps on 122
endpoints (TNS -1.68 ns). The sign-off report's worst path::

  setup/func/SS  -0.045154 ns (at least 0), u_sched.grant_valid$_SDFF_PN0_/QN
                 to u_sched.grant_epoch_q[2]$_SDFF_PN0_/D; 122 of 26891 endpoints miss

Cause
-----

The endpoints fall into six families. Only 14 of them start in the
scheduler's grant register, but those are the worst:

================================================= ========= ======== ======================
Family                                            Endpoints Worst    Changed by the RTL fix
================================================= ========= ======== ======================
``u_sched`` grant registers, from ``grant_valid`` 11        -45.2 ps yes
``u_lookup.epoch_q``, via ``pickable``            3         -20.9 ps yes
``u_store.head_vec``, from ``grant_entry``        12        -10.8 ps indirectly
``u_lookup.way_valid_q``, from ``free_entry_q``   94        -29.1 ps no
``u_lookup.epoch_q[3]``, from way macro 1         1         -17.2 ps no
``u_lookup.slot_data_q``, from ingress            1         -0.9 ps  no
================================================= ========= ======== ======================

The grant register held the granted entry as a 7-bit number and its epoch
as 4 bits. The next pick decoded the entry to 128 bits to mask it out of the
eligible set, compared 128 epochs against the oldest open one and chose
one of 128 entries, about 26 cells from ``grant_valid`` to ``grant_epoch_q``.

The flow did not see the miss. The flow's global-route timing read +10.3 ps
on the same database. runs/timing-correlation.rst traces the 55 ps: the
timer and its derates are the same in both, and the whole gap is in the
parasitics (more capacitance per um on M4, M6 and M7 in extraction than in
the platform's layer RC, cut resistance, and nets that detailed routing made
longer behind weak cells).

Fix
---

The RTL change (``rtl/iwb_drain_sched.sv``) keeps the grant's group and its
place in the group as one-hot vectors, and its epoch as a 16-bit one-hot
vector, so the mask needs no decoder. Each epoch counter has registered zero
and one flags, credit and hold gate only the group pick, and the entry,
epoch and strict flag are encoded per group while the group pick settles.
No event moves by a cycle. The path from the grant register through the next
pick falls from 26 to 18 cells (679 ps against 845 ps at SS, ideal clocks,
no wires), for 2,697 more cells and 245.5 um2. The bench, coverage and
mutants pass on it (26 of 30 and 19 of 20 mutants, 97.1% of lines), and a
lock-step run of the old and new scheduler on random inputs found no
mismatch in 400,000 cycles.

The flow's global-route stage now reads a layer RC fitted to this block's
own extraction (``flow/scripts/layer_rc.tcl``) and repairs setup to a 40 ps
margin there. The 94 ``way_valid_q`` endpoints, which no RTL change touched,
are left to that margin and to the ECO on the routed database
(``flow/scripts/eco.tcl``), which swaps cells between the R, L and SL
flavours against the routed wires' extraction. On signoff-1's routed
database that ECO alone took setup from -45.15 ps to +3.50 ps with 956
swaps.

Results
-------

The figures of the fixed flow are in the run record of the next whole
sign-off run.
