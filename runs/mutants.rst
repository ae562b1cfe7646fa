Mutant survivors
================

Sign-off's mutant runs (``make bench-slice bench-bank``, 6 jobs) on the RTL
of ff61812 with the bench of this commit:

===.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - No.
     - Mutant
     - State
   * - 0
     - dir_pending_table ``any_ended_q`` stuck at 1 in bank 6
     - Open. A parked miss replays once more. The only effect seen at the
       ports would be the victim pointer, which the reference model does
       not track.
   * - 15
     - a pair term of the two-free count stuck at 0 in bank 0
     - Open. The hand-written version of it is caught, but sign-off's draw
       sits on another node of the tree, which no sweep has freed yet.
   * - 24
     - entry 21's opcode stuck at 1 in the table grant select of bank 5
     - Not reachable from the ports. Entry 21 of 22 is only ever taken by a
       back-invalidation, which sends no grant.
   * - 7
     - ``~double_error`` stuck at 1 in way 4's hit (bank level)
     - Not reachable. Error injection only flips way 0.
   * - 18
     - a check-matrix constant of way 1's single correction (bank level)
     - Not reachable, for the same reason.
