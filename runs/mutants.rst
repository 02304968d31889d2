Mutants that survived the bench
===============================

The sign-off tool's mutant check (``make signoff-tests``) draws 30 mutants over
the whole RTL and 20 more in control logic, and runs the bench's twelve runs
against each. On the RTL after the scheduler and TAP changes it caught 26 of 30
and 19 of 20. Each of the five survivors broke a property that the
specification fixes, so each now has a test, and the RTL is unchanged. With the
new tests the same draw is caught whole.

============ ========================================== ================================ ====================
Mutant       Change                                     Property                         Caught by
============ ========================================== ================================ ====================
17           ``iwb_mbist.sv:202``, March decode in      The LFSR pass writes 128 words,  BIST pin monitor in
             every pass, so the LFSR read element also  then reads them without writing  the register-file
             writes the addresses it has read           (Memory BIST, pass 3)            models, test=tap
22           ``iwb_drain_sched.sv:98``, the unmasked    Writes to one line leave in      test=store_full,
             pick of group 10 never takes slot 1        acceptance order                 second-slot case
             (entry 81)
24           ``iwb_drain_sched.sv:111``, bit 7 of       Round robin over the entries of  test=store_full,
             group 5's entry mask inverted              each group                       round-robin case
25           ``iwb_drain_sched.sv:233``, the entry      Round robin over the entries of  test=store_full,
             masks never move                           each group                       round-robin case
93 (control) ``iwb_ahb_regs.sv:216``, ``CFG`` applied   A grant made up to the edge      test=registers,
             while a grant is in the issue or read      after the hold rises goes out    ``CFG`` sweep
             stage                                      under the old setting
============ ========================================== ================================ ====================

BIST sequence at the macro pins
-------------------------------

Mutant 17 left the status and the cycle count as they were, because nothing
reads the words that the LFSR read element overwrites. We now follow every
run at the pins of each register-file model. A run is recognized by its first
element, zeros written to every word in ascending order on consecutive edges,
and after it every edge must be the next step of the specification's sequence:
the six March C- elements with the solid and then the checkerboard background,
the LFSR write and the LFSR read, 129 steps each, step s reading address s and
writing address s-1, with the way macros taking part for addresses 0 to 63
only. The specification names the LFSR polynomial and seed but not its bit
order, so the words may step in either direction, as long as every word
follows from the one before. A wrong edge is a ``$error``::

  ERROR punakha_iwb_tb.dut.u_lookup.u_way0.u_macro.run_mismatch: BIST element 13 step 1: write where none is due (ren 1 raddr 1 wen 1 waddr 0 wdata 02468acf13579bde)

Entry 81 and the latency burst
------------------------------

The mutant was taken to be in the masked pick, which a burst through every
entry should have reached. It is in the unmasked one, the pick that a group
makes when none of its eligible entries lies above its last grant. In the
128-line burst of test=latency every entry is written and granted alone, one
cycle after the one before, so group 10 takes entry 80 with an empty mask and
then entry 81 through the mask that entry 80 left. We traced the group's
grants in a copy of the scheduler with a print added:

.. code-block:: text

  TRACE 1115000 group10 grant entry 80 eligible 00000001 mask 00000000 path unmasked
  TRACE 1117000 group10 grant entry 81 eligible 00000010 mask 11111110 path   masked

A copy with slot 1 removed from the masked pick instead failed the same burst
with an AXI write to a line with no undelivered write.

The new case of test=store_full fills entries 0 to 79 with the output held,
writes a strict line to the line of entry 79, which takes entry 80 behind it
because a strict write never merges into a relaxed entry, and writes a new
line into entry 81. On the release the round robin reaches group 10 before it
grants entry 79, so entry 81 is the group's only eligible entry and comes
through the unmasked pick. The mutant grants entry 80 there, ahead of entry 79
of its line, and the reference model sees the order broken. The case runs for
groups 10, 3 and 14.

Round robin with the store full
-------------------------------

The interface leaves the order of relaxed writes to different lines free, so
mutants 24 and 25 show at the ports only against the specification's
scheduler, a round robin over 16 groups and over the eight entries of each. The
new case meters the AXI port to one line a step with the store full. Each
response frees one entry, which the line waiting at the head of the queue
takes, so the bench knows which line every entry holds and which entries are
eligible at each pick. Four lines wait in the output queue, so the grant that
reaches the port at step n was picked at step n-4. The bench fails the run
when an entry is granted twice while another entry of its group waits
eligible, or a group twice while another group with an eligible entry waits
ungranted. Over 300 steps the correct design never does either, and the
mutants do within 20 steps::

  ERROR cycle 6254 bench: round robin: entry 47 granted at steps 4 and 20 while entry 40 of its group waited eligible
  ERROR cycle 6086 bench: round robin: entry 8 granted at steps 0 and 16 while entry 9 of its group waited eligible

The case rests on the lowest free entry being allocated and on one response a
step, so it must follow any change to the allocation rule or the output queue.

CFG write against grants already made
-------------------------------------

The README had argued that mutant 93 looks like a correct design whose request
reached the core sooner. The request cannot reach the core sooner than the
synchronizer allows. It is raised no earlier than the ``hclk`` edge that takes
the write data, it passes two core flops, and the hold register is set at the
next edge, so the hold rises no earlier than the third core edge after that
``hclk`` edge. A grant registered up to the edge after the hold rises goes out
under the old setting, and its AW is seen three edges after the grant at the
earliest. The bench now fails any AW seen within seven core edges of the data
edge that carries the new setting. The correct design's first new AW comes at
ten edges or later, and the mutant gives six of these in the sweep::

  ERROR cycle 3593 bench: new CFG 7a5 on an AW seen at edge 3593, whose line was granted before the CFG write could hold the scheduler (old setting due up to edge 3595)

Figures
-------

Both rows are ``signoff run --only lock,design,bench,coverage,mutants`` with
the default draw on the same RTL, before the new tests (the figures that the
README gave) and with them (build/signoff-tests).

===================== ============== =============
Figure                Before         After
===================== ============== =============
Bench runs            12 of 12 pass  12 of 12 pass
Lines covered         97.1%          97.1%
Branches covered      96.0%          96.0%
Mutants, all          26 of 30       30 of 30
Mutants, control      19 of 20       20 of 20
Longest run (cycles)  64,304         64,304
===================== ============== =============

test=store_full grows from about 4,400 to 17,986 core cycles. ``make
bench-planted`` builds the bench twice on copies of the RTL with a fault for
each new check (the LFSR read element writing, ``CFG`` applied under a grant,
entry masks that never move, and an unmasked pick without slot 1), and each
fails its run on its own check. ``scripts/xprop.sh`` still passes on signoff-1's
final netlist with the new models.

Another draw
------------

A run with ``--seed 2`` catches 25 of 30, below the bar of 26, and 15 of 20 in
control logic. Its survivors have not been analysed yet:

* 13, 21: the data and the address of the ``next_q`` link write (``u_store``),
* 14: bit 68 of ``pickable`` high while issue is not allowed, which closes
  entry 68 early,
* 23: ``alloc_select[28]`` in ``has_next_q``,
* 27, 104: ``ack_q`` in the register block's acknowledge and request decode,
* 93: the reset value of the BIST's ``pass_q``, which every start sets again,
* 102: ``store_empty`` stuck at 1 in the BIST's drain condition,
* 103: bit 7 of ``cycles_q`` inverted in its increment, which leaves the final
  count of 1,808 unchanged,
* 106: the lost reset of the ingress's ``beat_valid_q``.

Not checked
-----------

Gate-level simulation (``--only gatesim``) and the scan shift simulation were
not run with the new models and bench. The BIST monitor cannot tell the bench
that it has followed a run, so a run that it does not recognize passes
unchecked, and only the missing ``BIST run followed at the pins`` line shows
it.
