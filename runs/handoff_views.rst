Hand-off views
==============

Written by scripts/handoff_views.py (make handoff-bank, make
handoff-slice) from the views in build/handoff; edit the generator,
not this list. Sizes are those of the files as written, and the
results are the worst slack of each timing report and the drop of
each supply.

A0, dir_bank (run B13)
----------------------

Written from build/dir_bank/results/asap7/dir_bank/clock/6_final.odb with the flow of 1cb36e6.

================================  ======================================  ========  ====================
File                              View                                    Size      Result
================================  ======================================  ========  ====================
dir_bank.gds                      layout, GDS                             52.3 MB
dir_bank.lef                      abstract, LEF                           60.5 kB
dir_bank_slow.lib                 timing model, slow corner               278.1 kB
dir_bank_typical.lib              timing model, typical corner            277.5 kB
dir_bank_fast.lib                 timing model, fast corner               277.3 kB
dir_bank.v                        netlist                                 5.7 MB
dir_bank.spef                     parasitics, SPEF                        53.8 MB
dir_bank_func.sdc                 constraints, func mode                  122.6 kB
dir_bank_shift.sdc                constraints, shift mode                 126.0 kB
dir_bank_func_slow_setup.rpt      setup, func mode, slow corner           94.9 kB   +21.7 ps
dir_bank_func_slow_hold.rpt       hold, func mode, slow corner            62.5 kB   +11.9 ps
dir_bank_func_typical_setup.rpt   setup, func mode, typical corner        70.8 kB   +142.8 ps
dir_bank_func_typical_hold.rpt    hold, func mode, typical corner         61.6 kB   +14.9 ps
dir_bank_func_fast_setup.rpt      setup, func mode, fast corner           70.9 kB   +189.5 ps
dir_bank_func_fast_hold.rpt       hold, func mode, fast corner            61.1 kB   +4.4 ps
dir_bank_shift_slow_setup.rpt     setup, shift mode, slow corner          94.0 kB   +8845.7 ps
dir_bank_shift_slow_hold.rpt      hold, shift mode, slow corner           63.8 kB   +26.6 ps
dir_bank_shift_typical_setup.rpt  setup, shift mode, typical corner       71.4 kB   +8960.4 ps
dir_bank_shift_typical_hold.rpt   hold, shift mode, typical corner        63.6 kB   +21.8 ps
dir_bank_shift_fast_setup.rpt     setup, shift mode, fast corner          72.3 kB   +9007.3 ps
dir_bank_shift_fast_hold.rpt      hold, shift mode, fast corner           63.6 kB   +13.9 ps
dir_bank_ir.rpt                   IR drop of VDD and VSS, typical corner  1.7 kB    VDD 0.47%, VSS 0.47%
dir_bank_power.txt                power behind the IR drop                65 B
================================  ======================================  ========  ====================

A0, dir_slice (run S22R)
------------------------

Written from build/dir_slice/results/asap7/dir_slice/repaired/6_final.odb with the flow of 8801c80.

=================================  ======================================  ========  ====================
File                               View                                    Size      Result
=================================  ======================================  ========  ====================
dir_slice.gds                      layout, GDS                             168.1 MB
dir_slice.lef                      abstract, LEF                           110.9 kB
dir_slice_slow.lib                 timing model, slow corner               392.2 kB
dir_slice_typical.lib              timing model, typical corner            391.5 kB
dir_slice_fast.lib                 timing model, fast corner               390.3 kB
dir_slice.v                        netlist                                 7.3 MB
dir_slice.spef                     parasitics, SPEF                        134.7 MB
dir_slice_func.sdc                 constraints, func mode                  223.0 kB
dir_slice_shift.sdc                constraints, shift mode                 216.2 kB
dir_slice_func_slow_setup.rpt      setup, func mode, slow corner           339.9 kB  -375.3 ps
dir_slice_func_slow_hold.rpt       hold, func mode, slow corner            235.9 kB  -12.6 ps
dir_slice_func_typical_setup.rpt   setup, func mode, typical corner        312.0 kB  -3.0 ps
dir_slice_func_typical_hold.rpt    hold, func mode, typical corner         245.5 kB  -15.2 ps
dir_slice_func_fast_setup.rpt      setup, func mode, fast corner           315.1 kB  +0.0 ps
dir_slice_func_fast_hold.rpt       hold, func mode, fast corner            253.5 kB  -26.5 ps
dir_slice_shift_slow_setup.rpt     setup, shift mode, slow corner          242.6 kB  +329.4 ps
dir_slice_shift_slow_hold.rpt      hold, shift mode, slow corner           233.9 kB  +16.8 ps
dir_slice_shift_typical_setup.rpt  setup, shift mode, typical corner       242.6 kB  +502.5 ps
dir_slice_shift_typical_hold.rpt   hold, shift mode, typical corner        235.2 kB  -13.7 ps
dir_slice_shift_fast_setup.rpt     setup, shift mode, fast corner          242.6 kB  +617.4 ps
dir_slice_shift_fast_hold.rpt      hold, shift mode, fast corner           239.8 kB  -28.2 ps
dir_slice_ir.rpt                   IR drop of VDD and VSS, typical corner  1.7 kB    VDD 1.68%, VSS 1.66%
dir_slice_power.txt                power behind the IR drop                68 B
=================================  ======================================  ========  ====================

B0, dir_bank (run B13-B0)
-------------------------

Written from build/dir_bank_b0/results/asap7/dir_bank/b0/6_final.odb with the flow of 151f361.

================================  ======================================  ========  ====================
File                              View                                    Size      Result
================================  ======================================  ========  ====================
dir_bank.gds                      layout, GDS                             52.5 MB
dir_bank.lef                      abstract, LEF                           60.5 kB
dir_bank_slow.lib                 timing model, slow corner               278.2 kB
dir_bank_typical.lib              timing model, typical corner            277.6 kB
dir_bank_fast.lib                 timing model, fast corner               277.4 kB
dir_bank.v                        netlist                                 5.8 MB
dir_bank.spef                     parasitics, SPEF                        54.1 MB
dir_bank_func.sdc                 constraints, func mode                  116.9 kB
dir_bank_shift.sdc                constraints, shift mode                 126.5 kB
dir_bank_func_slow_setup.rpt      setup, func mode, slow corner           102.5 kB  +5.8 ps
dir_bank_func_slow_hold.rpt       hold, func mode, slow corner            67.0 kB   +17.7 ps
dir_bank_func_typical_setup.rpt   setup, func mode, typical corner        76.4 kB   +127.5 ps
dir_bank_func_typical_hold.rpt    hold, func mode, typical corner         67.2 kB   +11.0 ps
dir_bank_func_fast_setup.rpt      setup, func mode, fast corner           77.6 kB   +177.7 ps
dir_bank_func_fast_hold.rpt       hold, func mode, fast corner            67.4 kB   +3.6 ps
dir_bank_shift_slow_setup.rpt     setup, shift mode, slow corner          104.5 kB  +8829.8 ps
dir_bank_shift_slow_hold.rpt      hold, shift mode, slow corner           67.3 kB   +22.5 ps
dir_bank_shift_typical_setup.rpt  setup, shift mode, typical corner       76.3 kB   +8961.4 ps
dir_bank_shift_typical_hold.rpt   hold, shift mode, typical corner        67.1 kB   +14.2 ps
dir_bank_shift_fast_setup.rpt     setup, shift mode, fast corner          76.4 kB   +9008.4 ps
dir_bank_shift_fast_hold.rpt      hold, shift mode, fast corner           66.9 kB   +5.8 ps
dir_bank_ir.rpt                   IR drop of VDD and VSS, typical corner  1.7 kB    VDD 0.43%, VSS 0.43%
dir_bank_power.txt                power behind the IR drop                65 B
================================  ======================================  ========  ====================

B0, dir_slice (run S22C)
------------------------

Written from build/dir_slice_b0/results/asap7/dir_slice/b0/6_final.odb with the flow of d8e1f49.

=================================  ======================================  ========  ====================
File                               View                                    Size      Result
=================================  ======================================  ========  ====================
dir_slice.gds                      layout, GDS                             166.5 MB
dir_slice.lef                      abstract, LEF                           110.9 kB
dir_slice_slow.lib                 timing model, slow corner               392.2 kB
dir_slice_typical.lib              timing model, typical corner            391.5 kB
dir_slice_fast.lib                 timing model, fast corner               390.4 kB
dir_slice.v                        netlist                                 7.3 MB
dir_slice.spef                     parasitics, SPEF                        131.4 MB
dir_slice_func.sdc                 constraints, func mode                  205.7 kB
dir_slice_shift.sdc                constraints, shift mode                 219.2 kB
dir_slice_func_slow_setup.rpt      setup, func mode, slow corner           350.9 kB  -354.8 ps
dir_slice_func_slow_hold.rpt       hold, func mode, slow corner            238.6 kB  -55.7 ps
dir_slice_func_typical_setup.rpt   setup, func mode, typical corner        313.3 kB  +0.0 ps
dir_slice_func_typical_hold.rpt    hold, func mode, typical corner         244.5 kB  -54.9 ps
dir_slice_func_fast_setup.rpt      setup, func mode, fast corner           316.3 kB  +0.0 ps
dir_slice_func_fast_hold.rpt       hold, func mode, fast corner            276.1 kB  -54.3 ps
dir_slice_shift_slow_setup.rpt     setup, shift mode, slow corner          244.0 kB  +360.6 ps
dir_slice_shift_slow_hold.rpt      hold, shift mode, slow corner           226.1 kB  -2.2 ps
dir_slice_shift_typical_setup.rpt  setup, shift mode, typical corner       242.0 kB  +540.2 ps
dir_slice_shift_typical_hold.rpt   hold, shift mode, typical corner        226.5 kB  -19.5 ps
dir_slice_shift_fast_setup.rpt     setup, shift mode, fast corner          242.0 kB  +655.2 ps
dir_slice_shift_fast_hold.rpt      hold, shift mode, fast corner           230.7 kB  -25.7 ps
dir_slice_ir.rpt                   IR drop of VDD and VSS, typical corner  1.7 kB    VDD 1.68%, VSS 1.66%
dir_slice_power.txt                power behind the IR drop                68 B
=================================  ======================================  ========  ====================
