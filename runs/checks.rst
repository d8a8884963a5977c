.. ============================================================================
.. checks.rst : project checks seen to fail on a bad input
.. ============================================================================

================================
Project checks against bad input
================================

Each project check was run once on an input made wrong on purpose, in a
scratch copy, before it was trusted. The table below gives the check, the bad
input and what the check printed.

==========================  ==============================================  ==============================================
check                       bad input                                       result
==========================  ==============================================  ==============================================
``check-floorplan``         placed top DEF with ``u_engine1`` turned to R0  exit 1, orientation rule failed
``check-floorplan``         engine with an SRAM channel of 12.09 um         exit 1 (a real fault of the first floorplan,
                                                                            then fixed)
``flow/check_stage.tcl``    report with -12.0 ps setup, not pending         exit 1, "not listed in signoff/pending"
``flow/check_stage.tcl``    report without slack lines                      exit 1, "no setup slack"
``reset-check``             ``out_valid`` reset removed from the merge      exit 2, "out_valid or out_start unknown"
``make engine-drive``       the engine's constraints with their driving     exit 1, "sets a driving cell; the ideal edge
                            cells                                           needs constraints without"
``make flat-timing``        engine SPEF path that does not exist            exit 1, "missing input"
``make flat-timing``        top linked without the engine's netlist         exit 1, "kribi does not link"
``make flat-timing``        SPEF without the net ``clknet_0_clk``           exit 1, "loaded drivers have no parasitics"
``make flat-timing``        engine hold miss of -14.6 ps, not pending       exit 1, "not listed as
                                                                            kribi_engine_flat_func_SS_hold"
``make latency-table``      400 ps of source latency added to the SDC       exit 1, insertion 676.7 ps against 650 ps
``make cell-shares``        engine with every RVT cell turned to SLVT       exit 1, SLVT 81.7% against 28%
``make cell-shares``        lane cells renamed as hold buffers              exit 1, hold buffers 21.62% of cell area
``make cell-shares``        ``u_engine2`` moved 5 um east                   exit 1, channel 15.08 um against 12 um
``make ir-shares``          top VDD drop of 2.7% in a scratch report        exit 1, top share and the 3% total
``make scan-check-engine``  SI of flop 1,001 of chain 3 moved to its D net  tracer exit 2, "the chain reaches
                                                                            nothing", 1,139 flops in no chain
scan shift bench            same netlist, expectations of the intact one    exit 1, chain 3 with 23 wrong and
                                                                            207 unknown bits
``make scan-check-top``     SE of ``u_ahb/state[0]`` tied low               tracer and bench fail chain 8
``make equiv-top``          one AND2 in ``u_dist`` changed to OR2           exit 1, not equivalent (40 s)
``make equiv-engine``       one OR2 in ``u_outbuf`` changed to AND2         exit 1, not equivalent (853 s)
``make latency-table``      pin register group's pattern emptied            exit 1, "1028 registers belong to no register
                                                                            group"
``make flat-timing``        engine's applied constraints without            exit 1, "10 engine ports without an input
                            ``in_data[10]`` to ``in_data[19]``              or output delay"
``make model-timing``       flat figures with -5.0 ps of hold on the        exit 1, "8.5 ps on the model, -5.0 ps flat"
                            output stream of ``u_engine1``
``make handoff``            no run or commit named                          exit 1, "name the layout runs and their
                                                                            commits"
``make handoff``, views     top database given as the engine's              exit 1, "holds kribi, not kribi_engine"
``make handoff``, GDS       no master allowed to stay empty                 exit 1, "empty cells without layout", the
                                                                            three SRAM masters
``make handoff``, list      sources without the top's TT SPEF               exit 1, "has no recorded source"
``make bench-lanes``        RTL of release 1.0 (b78cf9b) at 5, 8 and 10     exit 2, ``idle_commit`` fails at all three
                            lanes                                           sizes from output block 7; at 5 lanes with
                                                                            no stop after ten errors, STATUS 00000002
                                                                            at the end
bench, case size check      ``tests/lanes/L5`` cases on the design at 4     "case ... is made for 5 lanes, the design
                            lanes                                           has 4"
``make rebase-margins``     RTL of 6c0eb50 (two ways, lower way first)      exit 2, ``eighth`` at 10 lanes: "margin -1 at
                            at 3 to 10 lanes                                subband 15", "prefetch held 1 cycles by the
                                                                            rebase", and the unit bench fails from 4 lanes
engine rebase bench         rebase of b78cf9b (one way) at 5 lanes          ``idle``: margin -154, prefetch held 844
                                                                            cycles, block 9 subband 15 written 1,976
                                                                            cycles after its lane start
engine rebase bench         ``idle`` case without the wait for idle lanes   "previous block 1563 cycles into the lanes at
                                                                            the commit"
engine rebase bench         no quiet block before the commit                "0 commits with pending subbands, one
                                                                            expected", no subband's end seen
rebase unit bench           two-way ends of the specification's table at    15 of 16 subbands fail, "subband 1 ends at
                            4 lanes                                         320, not 336"
``make bench-lanes``        ``eighth_commit`` on the RTL of 6c0eb50 at 10   "engine 0 prefetch waited 1 cycles for the
                            lanes                                           rebase" in all four engines, data matching
``rebase_margins.py``       log of a size that did not run                  exit 1, row "no run" and "failed runs"
``kribi_tb_probe.sv``       release 1.0's rebase built at 5 lanes,          4 errors "G prefetch waited 382 cycles for the
                            ``idle_commit``                                 rebase" (382, 370, 352, 336), exit 1
``kribi_tb_probe.sv``       the two ways of 6c0eb50 at 10 lanes,            exit 1 after BENCH PASS, 1 cycle in each
                            ``eighth_commit``                               engine
rebase unit bench budget    two-way budget set to 1,400 cycles at 10        "16 subbands took 1422 cycles, budget 1400"
                            lanes
``unit_cells.py``           the top's netlist in place of the engine's      exit 1, "no module kribi_engine"
``make pin-check``          engine LEF with ``in_data[0]`` moved 72 nm      exit 1, "pin in_data[0] differs"
``lef_pins.py``             an SDC file in place of a LEF                   exit 1, "no macro size or no pins read"
``equiv-engine`` guard      ``round_m`` read past its end put back          exit 1, "the RTL leaves values open" with the
                            (scratch copy)                                  three x lines
``pin_arcs.py``             C6's engine view at SS with one pin renamed     exit 1, "16 arcs in one view only"
``pin_arcs.py``             C6's view with a table on an undefined          exit 1, "no template template_none"
                            template
``pin_arcs.py``             C6's view with one ``cell_rise`` entry 5 ps     ``out_data[65]`` cell_rise +5.00 ps, 1 of 888
                            later                                           tables changed
``pin_arcs.py``             C6's view with a breakpoint added to a          0 tables changed, 4 read at other
                            template and its tables' values interpolated    breakpoints (the old script: "table sizes
                                                                            differ")
``kribi_pace_tb``           figures for 4 lanes on the design at 3          exit 1, 15 faults, "paced: STATUS 00000040,
                            (scratch copy)                                  expected pace 0 skip 0"
``kribi_pace_tb``           figures for 5 lanes on the design at 8          exit 1, 15 faults, "paced: output block 0
                                                                            starts 129 cycles after its bin 1023"
``kribi_pace_tb``           quiet block restarting the pacing count in      exit 1 at 4 lanes, both quiet cases run at
                            ``kribi_dist.sv`` (scratch RTL)                 2,048: "STATUS 00000140, expected pace 0
                                                                            skip 0"; at 3 lanes ``quiet between``
``kribi_pace_tb``           pacing check built for 1,100 cycles, 8 lanes    exit 1, the four cases run at 1,024 cycles:
                                                                            "STATUS 00000040, expected pace 0 skip 0"
``kribi_pace_tb``           ``skip`` also set while the merge reads, 4 and  exit 1, 4 faults at each size, "merge wait
                            8 lanes                                         restarted: STATUS 000000c2, expected pace 1
                                                                            skip 0" at 4 lanes
``kribi_engine_pace_tb``    figures for 4 lanes on the design at 3          exit 1, 72 faults, overflow and "block 0
                                                                            written back after LANE_HOLD"
``kribi_engine_pace_tb``    figures for 3 lanes on the design at 5          exit 1, only "block 2 did not wait for the
                                                                            lanes past its MU write"; the other checks
                                                                            pass on the looser 3-lane figures
``kribi_engine_pace_tb``    ``MU`` written 250 cycles after the 256th       exit 1, "block 2 did not wait for the lanes
                            vector, 10 lanes                                past its MU write"
``make pace-lanes``         RTL of 9071c00, engine bench failing at 8 and   exit 2, two FAIL lines with the bench's first
                            10 lanes                                        faults, the other eight runs pass
``make sm-cosim``           current ``kribi_sm_tail`` reading the 2m        exit 2, "COSIM FAIL cycle 6399 port w_data"
                            rounding bit one place low (``+ 5'd4`` for      (seed 1), both values printed
                            ``+ 5'd5``), scratch copy as ``SM_COSIM_RTL``
``make sm-cosim``           clone of depth 1, without release 1.2's         exit 2, "needs the repository's history:
                            commit                                          release 1.2 (fab0ef9) is not in this clone"
``make sm-equiv``           pair of e78ffbc and a scratch commit on it      exit 2, the pair's check "NOT-EQUIVALENT
                            whose ``x_addr`` resets to 1, in a scratch      (exit 1)" in 40 s at ``x_addr[0]``, the list
                            clone                                           "stopped"
engine rebase bench, G      first G_DATA write granted while the rebase     exit 1 at 3 lanes, 4 faults: ``gdata`` "rebase
port shadow                 runs not written (scratch ``kribi_coef.sv``)    read of G word 47 returned c2122a49, shadow
                                                                            cd95eacd", ``gdata_lms_off`` the prefetch
                                                                            read, G slot and rebase read of word d1; 5
                                                                            faults at 8 and at 10 lanes. The bench
                                                                            without the shadow passes
engine rebase bench, G      bit 0 of every G_DATA word written while the    exit 1 at 3 lanes, 87 faults in ``gdata`` and
port shadow                 rebase runs inverted (scratch                   243 in ``gdata_lms_off``, first "rebase read of
                            ``kribi_coef.sv``)                              G word 35 returned f9b627b4, shadow
                                                                            f9b627b5". The bench without the shadow
                                                                            passes
``rebase_margins.py``       3-lane log of the bench without                 exit 1, column "G_DATA, LMS off" missing,
                            ``gdata_lms_off``                               engine FAIL
``kribi_gdata_wait_tb``     bound during a rebase set to 20 hclk cycles     exit 1, "hreadyout low for 21 hclk cycles
                            (``+during=20``), 3 lanes                       during a rebase, over 20"
``kribi_gdata_wait_tb``     bound outside a rebase set to 13 hclk cycles    exit 1, "hreadyout low for 14 hclk cycles
                            (``+outside=13``), 3 lanes                      outside a rebase, over 13"
top bench, ``gdata_edge``   released RTL (30b02b2) with the cases made by   "BENCH FAIL: 10 errors in test gdata_edge"
probe, missed writes        the bench's bound of 71 cycles, in which        and in ``gdata_edge_lms`` at 3 lanes, probe
                            writes held to the new word are performed       "write 3 engine 0 word 00c: listed -81, bus -74
                            after the prefetch                              to -33, performed -51, s 3821: new word, block
                                                                            1 other (10 vectors) MISSED"
top bench probe, end        case made by a scratch model that takes every   exit 1, "write 21: held to the new word, its
against s                   transfer as ending 5 cycles after its cycle     transfer ended 14 cycles after s"
                            (``gdata_edge``)
top bench probe, lane       probe taking s as the cycle of the first        exit 1, "engine 3 block 30: first issue in
start check                 issue, one cycle early                          cycle 80364, the rule gives 80365"
                            (``gdata_edge_lms``)
engine rebase bench, G      released ``kribi_coef.sv`` and                  exit 1 at every size from 3 to 10, 24 to 42
slot shadow and window      ``kribi_lanes.sv`` (30b02b2) in a scratch copy  slot faults in each window case, "G slot 0
cases                       of ``rtl/``, which copy no G write into a slot  (subband 0) word 2 holds 00000000, 23943f5c
                                                                            expected (00000000 read, written in cycle
                                                                            229090)" at 3 lanes
engine rebase bench,        scratch bench placing each window write 200     exit 1 at 5 lanes, "only 2 G_DATA writes
window count                cycles later, after every lane start            between a prefetch read and the lane start"
                                                                            (0 with the LMS off)
``make scan-en-timing``     engine netlist of run M1 with the SE pin of     exit 2 at SS, "69523 of 69527 scan flip-flops
                            ``core_rst_n$_DFF_P_`` tied to 0                ... 4 pins missing", one in each engine
``make scan-en-timing``     ``scan_en`` input delay of 8 ns on ``clk`` in   exit 1 at SS, setup -1178.9 ps, "not listed
                            a scratch copy of the constraints, run M1       as kribi_scan_en_SS_setup"
top bench, ``gdata_edge``   scratch ``rtl/`` with ``g_sub[q] ==             "BENCH FAIL: 10 errors in test gdata_edge" at
                            g_addr[7:4]`` of ``kribi_coef.sv:635`` stuck    3 and 10 lanes, first "block 41 bin 32
                            at 1 in both G slots (not C7 survivor 3,        out_data f0d0880000000470d70f6f12, expected
                            which forces slot 1's alone)                    f0d08800000010b0a50f6f12" at 3 lanes
top bench, design.json      scratch ``rtl/`` with C7 survivor 103           "BENCH PASS" at 3 and 10 lanes, a listed miss:
entry and ``gdata_edge``    (``patch_word == 4'(n)`` inverted in G slot     no defined top stimulus copies a write into
                            1, ``kribi_coef.sv:684``), 98 or 10 (copy at    slot 1, and 98 and 10 only move a copy by one
                            the fill's end lost or taken from any fill,     cycle before the first read
                            ``kribi_coef.sv:637``)
engine rebase bench, G      the same three scratch copies, 8 lanes          exit 1 for each, 103 "G slot 1 (subband 1)
slot shadow                                                                 word 0 holds 0058134c, 80bc84ba expected
                                                                            (0058134c read, written in cycle 88214)"
==========================  ==============================================  ==============================================
