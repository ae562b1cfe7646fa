Slice outline trials
====================

The outline frozen with the RTL (a 43.2 um band with the hub in its middle
third, 1,221.9 by 210.6 um, 5.8:1) ended S14's global route with 563 tracks
of overflow at the strip's centre, where the eight banks' output buses
converge on the egress queues inside the band, and chip integration needs a
strip of 6.65 to 7.35:1 under 285,000 um2. Two floorplans were taken from
placement to global route side by side on the frozen RTL, each on six
pinned threads, and a third run refined the one taken. Every top run reads
B12's Liberty views, so its timing is an estimate for trial A, whose banks
have another outline.

Candidates
----------

S15, candidate A (work tree of 10890a2)
  Each bank reshaped at its own 54% utilization to 158.976 by 150.12 um
  (23,866 um2), the three SRAM pin channels each 5.544 um wider than B12's
  (16.56, 25.536 and 16.56 um), under the 43.2 um band with the hub in its
  middle third. The bank was taken to its floorplan and global placement,
  where ``make check-floorplan`` met every target, and its LEF abstract was
  written from the floorplan database. The top is 1,353.456 by 193.32 um
  (7.00:1, 261,650 um2) with channels of 11.664 um.

S16, candidate B (work tree of f1ec663)
  The banks as signed off (B12), with the hub fenced into a column of the
  strip's full height between B3 and B4, and a 35.37 um band above the
  banks for the buses, repeaters, reset pipeline and clock trunk, sized
  from the 956 wires at each edge of the column (Slice outline in the
  specification). The strip is 1,388.88 by 202.77 um (6.85:1, 281,623 um2),
  with a 178.848 um column. The LLC rows and repeaters of the old channel
  between B3 and B4 went, since the column has rows of its own, and the
  LLC port buffers joined the hub's fence.

S17, candidate B2: B with the western banks mirrored (work tree of 7ea2626, committed as 9b547b2)
  B with B0 to B3 in MY, so that each bank's request, credit and grant pins
  (10 to 44 um from its west edge in R0) face the hub, and with B4 moved
  onto the 0.432 um grid: in B, B4 to B7 stood 0.216 um off it, which left
  all 290 of their signal pins off the top's M5 tracks (found by a check of
  B's floorplan database; the global route of B does not see it). The
  column is 178.632 um and the strip 1,388.664 by 202.77 um (6.85:1,
  281,579 um2).

Both B runs also buffer the enable and test-enable nets that the cloned
clock gates share (pre_cts.tcl), and repair on the routed estimate once the
global route ends with no overflow.

Results
-------

======================  ===============  ===============  ===============  ===============
Figure                  S14              A                B                B2
======================  ===============  ===============  ===============  ===============
Outline (um)            1,221.9 x 210.6  1,353.5 x 193.3  1,388.9 x 202.8  1,388.7 x 202.8
Ratio                   5.80             7.00             6.85             6.85
Area (um2)              257,332          261,650          281,623          281,579
Placed WNS (ps)         -62.3            -1.7             -52.3            -4.2
Placed TNS (ps)         -87.4            -1.7             -648.8           -6.7
Tree WNS (ps)           -95.0            -115.6           -210.7           -149.3
Tree TNS (ps)           -2,396           -9,706           -21,351          -14,002
Tree hold (ps)          -1.1             -15.0            -37.9            -27.5
Global route overflow   563              147              0                0
Global route WNS (ps)   -359.2           -273.0           -262.5           -217.0
Global route TNS (ps)   -32,389          -53,633          -45,640          -29,911
Global route hold (ps)  -163.1           -142.5           -157.0           -132.6
======================  ===============  ===============  ===============  ===============

The figures after the tree and at global route are the stages' own closing
lines (report_tns, report_wns and report_worst_slack -min over both
corners), before any repair on the routed estimate.

Overflow by layer at global route (the router's final table):

=====  ====  ====  ====  ====  ====  ====  =====
Run    M2    M3    M4    M5    M6    M7    Total
=====  ====  ====  ====  ====  ====  ====  =====
S14    141   3     249   0     168   2     563
A      34    0     69    0     43    1     147
B      0     0     0     0     0     0     0
B2     0     0     0     0     0     0     0
=====  ====  ====  ====  ====  ====  ====  =====

A's overflow, all horizontal, lies in the band's middle third at y 151 to
192 um, 105 of its 128 reported tracks at x 720 to 750 um above B4, among
egress logic, bus repeaters of both directions and the egress clock nets,
and 12 tracks over B4. Reshaping the banks shortened the band's
convergence but did not relieve it. B spreads the same convergence over
the column's full height: its router needed extra rounds, and ended with
none. B2 ended its first global route (10 congestion rounds) with 20 tracks
of overflow at three gcells at x 728 to 748 um, y 180 to 185 um, where the
ingress logic at the top of the column meets the buses, and with 30 rounds
with none (11 extra iterations).

Congestion by net class
-----------------------

flow/dir_slice/congestion_classes.tcl traces each net of a congested gcell
edge back through its repeaters to its origin (a bank output, a port or a
logic cell) and forward to a bank input. On S14's global route (414
congested gcell edges, overflow 467 of them at x 600 to 700 um):

======================  ==============
Net class               Net crossings
======================  ==============
bank outputs            3,668
hub and top logic       3,387
clock                   346
other bank inputs       168
request broadcast       163
other ports             122
======================  ==============

The banks' output buses and the hub's own logic share the congested gcells
about equally. Neither B nor B2 has a congested edge left to classify.

Paths
-----

The worst paths of every candidate run between a far bank and the hub. On
A at global route the worst, -273.0 ps, runs from u_bank_7/gnt_valid to
u_egress/gnt_select[30]: 436.1 ps inside the bank (B12's view, its tree
included), about 750 ps of wire and repeaters to the hub and about 470 ps
of egress logic. A's worst hub-to-bank path, -231.2 ps, runs from
u_ingress/bank_req_addr[23] through nine BUFx12f to u_bank_7.

On B after the tree (reloaded with propagated clocks, -260.3 ps) the worst
runs from u_bank_0/gnt_valid to u_egress/gnt_select[29]::

  1615.9   u_bank_0/core_clk    (trunk to 691.5 ps, bank chain and branch)
  2053.4 ^ u_bank_0/gnt_valid   437.4   bank arc, B12's view
  2565.7 ^ bus_764_east_8/Y     512.3   ten BUFx12f over about 610 um
  3078.7 ^ gnt_select[29]/D     513.0   egress arbitration, 16 cells
  2793.9   capture clock        (register tree, clock_plain_8 chain)
    97.7   clock reconvergence pessimism
  -260.3   slack

Both clocks leave the common trunk at 691.5 ps and reach their registers
about 925 ps later, so 5% of on-chip variation on each side takes about
93 ps of the cycle before the data moves. B0's grant pin stands 44 um from
its west edge, at the end away from the hub. B2 mirrors the western banks
to bring it and the request pins to the hub's end: at placement the worst
path went from -52.3 to -4.2 ps, after the tree from -210.7 to -149.3 ps,
and at global route from -262.5 to -217.0 ps.

Choice
------

B2 is taken. It is the only candidate whose global route ends with no
overflow and the best on setup and hold at global route, and its 281,579
um2 keeps 1.2% under the ceiling (A's is 8% smaller). The bank-to-hub paths
still miss by about 200 ps at global route in every candidate, which the
floorplan alone cannot recover (Timing budgets in the specification).

Not done
--------

* No candidate reached global route within 20 ps of zero setup, which the
  plan asks before detailed routing. B2 was routed anyway, because it is
  the best layout these trials reached (runs/slice_signoff.rst).
* The valid wires got no route of their own: the global router takes no
  layer range for a single net, and wider wires and larger repeaters on
  the 24 valid nets were not tried.
* Bank A was taken to global placement only, and the top's timing of A
  rests on B12's views.
