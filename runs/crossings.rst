Crossings: scan stitching at synchronizers, and the TAP's BIST status
=====================================================================

Scan chain 0 and the synchronizer's first stage
-----------------------------------------------

The sign-off crossings check failed signoff-1 on one synchronizer::

  synchroniser/u_mbist.tap_bist_ack$*  u_tap.u_ack_sync.sync_q[0][0] feeds
  scan_lockup_chain0_0, u_tap.u_ack_sync.sync_q[0][1]

The stitcher orders each chain by location and puts a lockup latch where the
chain changes clock domain. In chain 0 the last ``tck`` flop before the change
to ``hclk`` was the first stage of ``u_tap.u_ack_sync``, so its output drove the
lockup latch as well as the second stage. A first stage that drives the next
flop's scan-in is harmless, because sign-off takes ``scan_en`` as 0 in func
and the scan-in is then blocked (``u_regs.u_ack_sync.sync_q[0][0]`` feeds a
scan-in in signoff-1 and passes). The latch's D pin has no such gate.

The stitcher now checks the last flop of every run of one domain, ahead of a
lockup latch or a scan-out port. If it is an early synchronizer stage, it
changes places with the nearest earlier flop of the run that is not. Chain 0
now runs ``sync_q[0][0]``, ``sync_q[0][1]``, then ``scan_lockup_chain0_0``.
``scripts/check_scan.tcl`` gains a ``sync_change`` rule, which fails if the flop
that drives a lockup latch, or the flop ahead of a domain change without
one, is an early stage, and also fails when it finds no early stage or no
domain change to judge. ``tests/cases/scan_bad.tcl`` plants that fault
(``u_regs.u_ack_sync.sync_q[0][0]`` into ``scan_lockup_chain0_1``), and
``make check-scan-bad`` now counts nine rules.

================================================= ==================================
Database                                          check_scan
================================================= ==================================
signoff-1 ``place.odb``, old stitch                8 passed, ``sync_change`` fails (chain 0)
placement with the new stitcher (2 threads)       9 passed
same, with ``tests/cases/scan_bad.tcl``              9 rules fail, as planted
================================================= ==================================

Only the two flops changed places, and the placement's figures equal
signoff-1's (WNS -30.86 ps, TNS -1,021.56 ps at SS).

TAP capture of the BIST status
------------------------------

The TAP captured ``bist_done`` and ``bist_fail_map`` from the ``clk`` domain with
no qualifier. If the last March read fails on the core edge that sets done, a
``tck`` capture in that window can read done set and the fail bit clear, which
is a false pass. Done now passes to ``tck`` through a two-stage ``iwb_sync``
(``u_done_sync``). On the first ``tck`` cycle of synchronized done, the fail map
and fail bit are copied into a ``tck`` register, and Capture-DR reads that copy;
while synchronized done is low the whole status reads 0. The BIST holds its
fail map from done until the next run starts, so the copy is stable. The
sign-off configuration lists done as a synchronizer crossing and the fail map
as a qualified one, in place of the earlier scheme ``other``.

The bench's ``test=bist_fault`` run repeats the BIST 24 times with the stuck
bit planted (data macro 5, bit 17), each start one ``hclk`` later, and captures
the status every 6 ``tck``. The stuck bit also fails the last read. Done
without fail, or fail without done, is an error. Captures on ``tck`` edges 1 to 3
after the core's done edge must read 00, and from edge 5 they must read 11.

============================ ============================== ==============
RTL                          bench test=bist_fault           captures, edge -1 to 6
============================ ============================== ==============
TAP before the fix           BENCH FAIL, 68 errors           10 before done, 11 from edge 1
TAP with ``u_done_sync``       BENCH PASS                      00 up to edge 3, 11 from edge 4
============================ ============================== ==============

In a simulation without delays, done and the last fail bit change on the
same edge, so the old RTL fails on the capture rule that excludes the false
pass rather than on a false pass itself. ``make tap-status-bad`` builds the
bench with a TAP that captures the status raw and requires test=bist_fault
to fail, and CI runs it. The case is T1 in doc/design_review.rst.

Not checked here
----------------

If AHB restarts the BIST within about three ``tck`` cycles of done, before the
TAP takes its copy, the TAP can read done with an empty map for a few cycles.
The specification says that the TAP is not read while AHB restarts BIST. The
crossings check itself needs the final layout and is judged in the next
whole run.
