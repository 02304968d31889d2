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

A run with ``--seed 2`` on the same RTL and bench caught 25 of 30, below the
bar of 26, and 15 of 20 in control logic. Five of its ten survivors broke a
property that the specification fixes, and each now has a bench case. The
other five change nothing that the ports and registers show, or only a value
that the specification leaves free, so they stay listed. The RTL is
unchanged.

============= =========================================== =================================== =========================
Mutant        Change                                      Property, or why it stays           Answer
============= =========================================== =================================== =========================
13            ``u_store.next_q``, the link that entry     A strict write leaves after every   test=store_full, strict
              124 writes to its successor has bit 4 set   older write, and every accepted     writes behind group 15
                                                          write leaves
21            ``u_store.next_q``, the link of entry 121   As for 13                           As for 13
              is written into entry 120
14            ``iwb_drain_sched.sv:150``, entry 68        Under back-pressure entries stay    test=store_full,
              counts as pickable while no entry can be    open, so a relaxed write to a held  full-store merges
              picked, which closes it                     line merges
23            ``iwb_entry_store.sv:176``, entry 28 keeps  A freed entry without a successor   test=same_set, linked
              its link flag when it is allocated again    clears its way, so the next write   way clear
                                                          to its line starts a new chain
102 (control) ``store_empty`` stuck at 1 in the BIST      BIST takes the macros only when no  test=bist, BIST start
              drain condition                             entry is valid                      behind a CFG write
27            ``iwb_ahb_regs.sv:228``, the acknowledge    Same transfers at the ports, only   Listed
              falls after one cycle while the request is  longer
              still up
104 (control) ``iwb_ahb_regs.sv:208``, a request counts   Same transfers at the ports         Listed
              as new while it is acknowledged
93 (control)  ``iwb_mbist.sv:269``, ``pass_q`` resets to  Shows only on BIST buses that no    Listed
              the checkerboard pass                       enable uses
103 (control) ``iwb_mbist.sv:168``, bit 7 of              Differs only during a run, where    Listed
              ``cycles_q`` inverted in its increment      ``BIST_CYCLES`` is not fixed
106 (control) ``iwb_ingress.sv:214``, ``beat_valid_q``    The reset writes the value that the Listed
              loses its reset                             flop takes anyway
============= =========================================== =================================== =========================

Links in a full group
~~~~~~~~~~~~~~~~~~~~~

An entry's link is used only when the entry is granted after its successor was
appended, and no bench run had appended behind entries 121 or 124 while they
waited. The new case of test=store_full holds the output, fills the store with
128 new lines, and then writes a strict write to the line of each entry of
group 15, from entry 127 down. A strict write never merges into a relaxed
entry, so each one waits for a free entry. The port is then metered to one
line a step. The first frees are entries 0 to 3 of the output queue and then
the entries that the round robin granted after them, from group 1 upward, so
every strict write is linked behind an entry of group 15 that still waits.
With mutant 13 the successor of entry 124 is never made a head, and with
mutant 21 neither is the successor of entry 120, whose link the mutant
overwrites. Their lines never leave::

  ERROR cycle 9957 bench: strict writes behind group 15: not drained after 4000 cycles (5 lines undelivered, 0 beats queued, 0 outstanding)

A first version wrote the strict writes from entry 120 up, and its copy with
mutant 21 passed. Entry 120 then took the successor 0, and the stale link of
entry 121, which the mutant leaves in place, was 0 as well because the
bench's flops start at zero. In descending order entry 121 links to entry 24.

Merges into a full store
~~~~~~~~~~~~~~~~~~~~~~~~

The interface lets a write merge while its line's entry has not become
eligible with room in the output queue. The case fills the store with 128 new
lines with the output held, so the first four fill the output queue and no
other entry can be picked. A relaxed write to each of the other 124 lines must
then be taken and merged, since the store has no free entry. Mutant 14 closes
entry 68, its write waits for an entry, and every write behind it waits too::

  ERROR cycle 5783 bench: full store: 55 writes to lines held in open entries still wait with the output held

The reference model also fails each write that must merge and opens a transfer
of its own. The older required-merge case of test=same_set holds only a few
lines in the store, so it never reached entry 68.

Way clear after a link
~~~~~~~~~~~~~~~~~~~~~~

Mutant 23 shows only when entry 28 had a successor in an earlier life. In its
next life it then looks linked, so its free leaves the way of its line valid,
and a later write to that line hits the way and merges into whatever line
entry 28 holds by then. The way-clear case of test=same_set already wrote the
freed lines again while their entries held other open lines. It now runs once
more on entries 24 to 32, each of which first holds a line with a strict write
linked behind it. With the mutant the rewritten line merges into another
line's entry and is never delivered::

  ERROR cycle 9349 bench: linked way clear: not drained after 1000 cycles (1 lines undelivered, 0 beats queued, 0 outstanding)

BIST behind a CFG write
~~~~~~~~~~~~~~~~~~~~~~~

The BIST drain waits for an empty store and for no outstanding response. Under
traffic the lines in the store are granted as soon as the output queue has
room, so something is outstanding until the store is empty and mutant 102 did
not show. A ``CFG`` write stops grants, and it is applied only once nothing is
outstanding, so it holds lines in the store with nothing outstanding. The new
case of test=bist holds the output with four lines in the output queue and
eight in the store, starts BIST, writes ``CFG`` and then releases the output.
With the mutant nothing keeps the run from taking the macros once the last
response is in, while the eight lines still wait, and they leave with words
that are not theirs::

  ERROR cycle 16424 model: AXI write to line 031f4f1aafe (strobe ffffffffffffffff) with no undelivered write

Survivors that stay
~~~~~~~~~~~~~~~~~~~

Mutants 27 and 104 repeat a register access while its request is up. With 27
the acknowledge is a one-cycle pulse every second core cycle, each pulse
repeating the access, and with 104 the access repeats every cycle under a
steady acknowledge. A read has no side effect, and a repeated write does what
the first did: ``CFG`` takes the same value, a start in ``BIST_CTRL`` is
ignored once the block drains, and ``CNT_CLEAR`` clears again. The repeats
end when the request falls at the core, two core edges after the ``hclk`` edge
that raises ``ahb_hreadyout``, which is 2.35 ns and before the next ``hclk``
edge at which the master sees the transfer end. The read data was taken at the
``hclk`` edge itself. So every transfer has the effect of a single access made
inside it, and only its length changes, which the interface gives as about 8
``hclk`` cycles. Nor can a late pulse of 27 end the next transfer. We worked
the last pulses through the two-stage acknowledge synchronizer at 1.176 and
2.5 ns, and a pulse that the ``hclk`` side can still see always holds the next
request back until it has passed. We tried 240 back-to-back reads
of ``ID``, ``CFG`` and ``STATUS`` with each address phase in the last cycle of
the previous data phase on a copy with mutant 27, and every read returned its
register's value, so that case is not kept.

Mutant 93 resets ``pass_q`` to the checkerboard pass instead of the solid one.
Until the first run takes the macros, ``pass_q`` only selects the words on the
BIST write-data and expect buses, and no BIST read, write or compare enable is
high. The edge that takes the macros sets the solid pass, and in the first
cycle of the run the write enable is still low. The macro pins differ only in
data that no enable uses, and no port or register differs.

Mutant 103 makes the cycle counter step from x to (x xor 128) + 1, which equals
x + 2 after every two steps. A run is always 1,808 cycles, an even count, and
the counter restarts at every start and reset, so ``BIST_CYCLES`` after done
reads 1,808 as the interface requires. It differs by 128 only on odd counts
during a run. The interface defines ``BIST_CYCLES`` as the count of the last
run and gives no value during a run (the design reads 0 during the drain and
a running count after it), so that value is free.

Mutant 106 removes the reset of ``beat_valid_q``, which is loaded with the
beat accepted at each edge. With ``test_mode`` at 0, ``ready_allow`` holds
``pcie_wr_ready`` low from the edge before the core reset begins, and the
reset keeps it low, so no beat is accepted at any edge at which the reset acts
and the flop is loaded with the 0 that the reset would give. At power-up the
reset lasts more edges than that, so the flop is 0 by its second edge. Only in
``test_mode``, where ``rst_n`` bypasses the synchronizer, could a beat be
taken at a reset edge, and that mode is for scan.

Figures
~~~~~~~

Every row is ``signoff run --only lock,design,bench,coverage,mutants`` on the
RTL of this record. Before means the bench of the previous section, after
means the bench with the cases above (build/signoff-tests and
build/signoff-seed2). With the new cases the seed-2 draw passes both bars, and
its five survivors are the five listed above. Mutants 13, 21 and 14 are
caught by test=store_full, 23 by test=same_set and 102 by test=bist.

===================== ============== ============== ============== ==============
Figure                Default before Default after  Seed 2 before  Seed 2 after
===================== ============== ============== ============== ==============
Bench runs            12 of 12 pass  12 of 12 pass  12 of 12 pass  12 of 12 pass
Lines covered         97.1%          97.1%          97.1%          97.1%
Branches covered      96.0%          96.0%          96.0%          96.0%
Mutants, all          30 of 30       30 of 30       25 of 30       29 of 30
Mutants, control      20 of 20       20 of 20       15 of 20       16 of 20
===================== ============== ============== ============== ==============

test=store_full grows from 17,986 to 19,071 core cycles, test=same_set from
18,774 to 20,594 and test=bist from 16,395 to 18,416, and the longest run is
still test=bist_fault at 64,304. ``make bench-planted`` now also builds three
copies of the RTL with mutants 13, 21, 14, 23 and 102 planted by hand, and
each of its ten planted runs fails on its own check.

Not checked
-----------

Gate-level simulation (``--only gatesim``) and the scan shift simulation were
not run with the new models or with the bench cases of the other draw. The
bench's ``queue_write`` keeps 64 bytes a beat inside the write's 4 KB page, so
a short write at an offset in the last line of a page moves to the line before.
The new cases write from the start of each line to avoid that, but the older
way-clear rewrites still use offsets. The BIST monitor cannot tell the bench
that it has followed a run, so a run that it does not recognize passes
unchecked, and only the missing ``BIST run followed at the pins`` line shows
it.
