Mutant survivors
================

Sign-off's mutant runs on the RTL of 7b2699e: ``make bench-bank`` (4 jobs)
with the bench of 5cac56f, and ``make bench-slice`` (5 jobs) with the bench
of this commit. The bank level caught 28 of 30 and 20 of 20 control
mutants, the slice level 28 of 30 and 20 of 20. With the bench of 5cac56f
the slice level had caught 26 of 30; the two more are mutants 15 and 30
below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - No.
     - Mutant
     - State
   * - 0
     - dir_pending_table ``any_ended_q`` stuck at 1 in bank 6 (slice level)
     - Open. A lookup that parks for a free entry is woken at once and
       replays until an entry frees. As far as it was traced, this changes
       only timing and replay traffic; whether it can be seen at the ports
       is not settled.
   * - 15, 30
     - the pair term of the two-free count that joins entries 0 to 7 with
       entries 8 to 15, stuck at 0, in bank 0 and in bank 6 (slice level)
     - Caught now. The sweep of run ``parking`` frees exactly two entries
       in 26 cases, which exercise every node of the pair tree in at least
       one bank and this node in banks 0 and 6. A copy of the RTL with the
       bank-6 mutation fails the new check ("took no new request in 400
       cycles with entries 0 15 free"). The other 142 pairs of bank and
       node are not exercised.
   * - 23
     - entry 21's opcode stuck at 1 in the table grant select of bank 5
       (slice level)
     - Not reachable from the ports. A new request takes the lowest free
       entry and starts only while two are free, so entry 21 of 22 is only
       ever taken by a back-invalidation, which ends with no grant.
   * - 7
     - ``~double_error`` stuck at 1 in way 4's hit (bank level)
     - Not reachable. Error injection only flips way 0.
   * - 18
     - a check-matrix constant of way 1's single correction (bank level)
     - Not reachable, for the same reason.
