Cell account of release 1.2 and release 1.3
============================================

``make cell-account`` (``scripts/cell_account.py``) counts the final layout's standard cells by role, adding up to the count that the Vt mix and the run records give; taps, fillers and the SRAM macros are counted apart.
Release 1.2 is the final layout of its release run (release commit cccac66, build of the release clone); release 1.3 is the final layout of tree attempt 6, which the release run of release 1.3 rebuilds from the release commit.

Against the estimate of about 50,000 cells: 20,617 scan flip-flops and about 42,700 cells of synthesized logic, most of it in the held-line unit (13,183 in release 1.2), the aligner (6,554) and write issue (5,625), are over 63,000 before the layout adds anything; the layout then adds about 1,700 port buffers and 4,100 to 4,200 rebuffers at scan stitching, 3,041 clock gates from synthesis, about 1,040 to 1,070 clock buffers, the hold cells and the lockup latches.

Release 1.2
-----------

::

   cell account of 12_eco.def, 12_eco.v, 11_route.def, 10_cts.def, 8_repair.def, 7_detail_place.def in <release clone>/build/flow, and <release clone>/build/synth/dru.v
   A synthesized combinational cell belongs to the unit that holds most of the flops, latches, clock gates and
   SRAMs whose inputs its output reaches at the fewest cells of logic, ties going to the first unit by name. A
   cell that reaches output ports only is taken back to the registers that its inputs come from by the same rule,
   and one that reaches no register either way belongs to the top level. An inferred gate belongs to the unit of
   most of the flops that it clocks, and a register to the first part of its name, or the top level where its
   name has one part.
   A cell is resized at a stage when its master differs from the one it had at the stage before, the synthesized
   netlist for the first; the swap of flops for scan flops is left out. Vt only counts those that kept their size
   and changed their threshold voltage.
   
   role                                               cells   resized   Vt only
   synthesized logic by unit
     u_held                                           13183
     u_align                                           6554
     u_wr_issue                                        5625
     u_stage                                           4963
     u_stream_table                                    3843
     u_xlat                                            3167
     u_fault                                           2223
     u_splitter                                        1158
     u_rd_issue                                         601
     u_ckpt                                             393
     u_desc_in                                          349
     u_csr                                              289
     top level                                          193
     u_sched                                            180
     u_held_clock_gate                                    3
     u_core_reset_sync                                    2
     u_fabric_reset_core                                  2
     u_fabric_reset_sync                                  2
     u_control_clock_gate                                 1
     u_core_reset_fabric                                  1
     u_read_clock_gate                                    1
     u_write_clock_gate                                   1
   flops, scan                                        20617
   clock gates
     root                                                 3
     stage                                               12
     inferred                                          3026
   clock buffers
     SRAM clock buffers                                  11
     launch delays                                        0
     tree buffers                                      1029
     fabric clock root                                    0
   hold cells by kind of end
     port input                                         674
     SRAM input                                         720
     scan input                                           2
     register to register                               171
     no end                                               0
   lockup latches                                       129
   added in scan stitching, 7_detail_place                       4850      2473
     port buffers                                      1702
     rebuffers                                         4227
     slew and load buffers                               67
     scan enable root                                     1
     tie cells                                          311
   added in placement repair, 8_repair                           7081      2162
     slew and load buffers                                3
     remapped logic                                     595
   added in tree stage, 10_cts                                   7583      2782
     slew and load buffers                               29
     remapped logic                                     183
   added in route, 11_route                                      3396      2381
     slew and load buffers                               64
     wire buffers                                         1
   added in ECO, 12_eco                                             0         0
   total                                              76311
   taps, apart                                         5758
   fillers, apart                                    598646
   SRAM macros, apart                                    11
   
   synthesized cells, SRAMs included                  67318
     SRAM macros                                        -11
     synthesized cells removed in the layout           -915
     cells added in the layout                        +9919
   final standard cells                               76311
   PASS cell account: 76311 cells, 604404 taps and fillers apart

Release 1.3 (tree attempt 6)
----------------------------

::

   cell account of 12_eco.def, 12_eco.v, 11_route.def, 10_cts.def, 8_repair.def, 7_detail_place.def in <attempt build>/flow, and <attempt build>/synth/dru.v
   A synthesized combinational cell belongs to the unit that holds most of the flops, latches, clock gates and
   SRAMs whose inputs its output reaches at the fewest cells of logic, ties going to the first unit by name. A
   cell that reaches output ports only is taken back to the registers that its inputs come from by the same rule,
   and one that reaches no register either way belongs to the top level. An inferred gate belongs to the unit of
   most of the flops that it clocks, and a register to the first part of its name, or the top level where its
   name has one part.
   A cell is resized at a stage when its master differs from the one it had at the stage before, the synthesized
   netlist for the first; the swap of flops for scan flops is left out. Vt only counts those that kept their size
   and changed their threshold voltage.
   
   role                                               cells   resized   Vt only
   synthesized logic by unit
     u_held                                           13202
     u_align                                           6552
     u_wr_issue                                        5618
     u_stage                                           4966
     u_stream_table                                    3854
     u_xlat                                            3152
     u_fault                                           2205
     u_splitter                                        1159
     u_rd_issue                                         600
     u_ckpt                                             393
     u_desc_in                                          361
     u_csr                                              289
     top level                                          194
     u_sched                                            180
     u_held_clock_gate                                    3
     u_core_reset_sync                                    2
     u_fabric_reset_core                                  2
     u_fabric_reset_sync                                  2
     u_control_clock_gate                                 1
     u_core_reset_fabric                                  1
     u_read_clock_gate                                    1
     u_write_clock_gate                                   1
   flops, scan                                        20617
   clock gates
     root                                                 3
     stage                                               12
     inferred                                          3026
   clock buffers
     SRAM clock buffers                                  11
     launch delays                                       28
     tree buffers                                      1029
     fabric clock root                                    0
   hold cells by kind of end
     port input                                         678
     SRAM input                                         140
     scan input                                           6
     register to register                               116
     no end                                               0
   lockup latches                                       155
   added in scan stitching, 7_detail_place                       4850      2473
     port buffers                                      1702
     rebuffers                                         4117
     slew and load buffers                               54
     scan enable root                                     1
     tie cells                                          311
   added in placement repair, 8_repair                           7081      2162
     slew and load buffers                                3
     remapped logic                                     614
   added in tree stage, 10_cts                                   6977      2022
     rebuffers                                           96
     slew and load buffers                               23
     remapped logic                                     307
   added in route, 11_route                                       905       339
     slew and load buffers                               67
   added in ECO, 12_eco                                             0         0
   total                                              75854
   taps, apart                                         5758
   fillers, apart                                    599835
   SRAM macros, apart                                    11
   
   synthesized cells, SRAMs included                  67318
     SRAM macros                                        -11
     synthesized cells removed in the layout           -911
     cells added in the layout                        +9458
   final standard cells                               75854
   PASS cell account: 75854 cells, 605593 taps and fillers apart
