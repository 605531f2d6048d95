.. ======================================================================
.. worst_paths.rst : worst paths of the final layout
.. ======================================================================

===============================
Worst Paths of the Final Layout
===============================

The tables below come from ``make paths`` (``flow/worst_paths.tcl``) on the
layout of whole sign-off run 4 (``runs/clock_closure.rst``), with that run's
extraction. Each session loads one corner and one mode, and reads the
sequential views with the clock gates' open-gate condition removed, as
sign-off does. Its worst slacks equal sign-off's, +65.4 ps setup in ``func``
at SS and +9.2 ps hold at FF. Logic counts the cells other than buffers and
inverters, Buffer the buffers, inverters and hold cells, and Wire the net
delays. Start is the launch cell's clock-to-output delay or a port's input
delay and driver, and Skew is the capture minus the launch clock arrival.
Span is the straight distance from launch to capture cell, and Hops the
Manhattan length of the path's nets. Delays are in ps and lengths in um.

1 Mode ``func``, setup at SS
============================

The 5 worst setup paths of mode ``func`` at SS are listed below.

===  ========  =========================================================  ==================================================  =====  =====  ======  ====  ======  =======  =====  ====  ====  =====
No.  Class     ``Startpoint``                                             ``Endpoint``                                        Start  Logic  Buffer  Wire  Launch  Capture  Skew   Span  Hops  Slack
===  ========  =========================================================  ==================================================  =====  =====  ======  ====  ======  =======  =====  ====  ====  =====
1    port-in   ``outlier_ready``                                          ``u_outlier.store_count[2]$_SDFF_PP0_/D``           577.1  298.6  96.4    1.7   331.2   297.2    -34.0  17.3  23.2  65.4
2    register  ``u_reg_file.g_counter[9].count[0]$_SDFF_PP0_/QN``         ``u_reg_file.g_counter[9].count[31]$_SDFF_PP0_/D``  114.0  891.4  0.0     5.4   338.4   286.8    -51.6  28.4  41.6  71.0
3    register  ``u_maint.time_q[4]$_SDFF_PP0_/QN``                        ``u_maint.time_q[41]$_SDFF_PP0_/D``                 68.5   845.2  38.3    5.8   351.7   288.7    -63.0  3.0   43.7  73.0
4    port-in   ``event2_data[44]``                                        ``u_ingress2.head_operation[8]$_DFF_P_/D``          462.1  307.4  172.8   10.1  331.2   284.0    -47.3  10.9  20.2  73.3
5    register  ``u_decide.u_exchange_window.merged_data[29]$_DFF_P_/QN``  ``u_decide.p6_request[4]$_DFF_P_/D``                72.6   869.7  36.6    4.8   330.2   276.7    -53.5  15.9  44.5  73.9
===  ========  =========================================================  ==================================================  =====  =====  ======  ====  ======  =======  =====  ====  ====  =====

2 Mode ``func``, hold at FF
===========================

The 5 worst hold paths of mode ``func`` at FF are listed below.

===  =====  =====================================================  =====================================================  =====  =====  ======  ====  ======  =======  ====  ====  ====  =====
No.  Class  ``Startpoint``                                         ``Endpoint``                                           Start  Logic  Buffer  Wire  Launch  Capture  Skew  Span  Hops  Slack
===  =====  =====================================================  =====================================================  =====  =====  ======  ====  ======  =======  ====  ====  ====  =====
1    scan   ``u_decide.exchange_write_valid$_SDFF_PP0_/QN``        ``u_maint.time_q[33]$_SDFF_PP0_/SI``                   24.8   0.0    0.0     0.3   162.4   191.4    29.0  2.8   3.5   9.2
2    scan   ``u_xch_bank1.head[3]$_SDFFE_PP0P_/QN``                ``u_xch_bank1.head[0]$_SDFFE_PP1P_/SI``                24.6   0.0    0.0     0.2   166.7   196.7    30.0  1.1   1.5   10.4
3    scan   ``u_update.u_flow_window.merged_data[69]$_DFF_P_/QN``  ``u_update.u_flow_window.merged_data[68]$_DFF_P_/SI``  25.1   0.0    0.0     0.1   156.0   182.3    26.3  0.5   0.6   10.5
4    scan   ``u_update.p9_stage[32]$_DFF_P_/QN``                   ``u_update.p9_stage[27]$_DFF_P_/SI``                   24.8   0.0    0.0     0.2   154.1   179.7    25.6  2.3   3.1   11.0
5    scan   ``u_maint.time_q[14]$_SDFF_PP0_/QN``                   ``u_maint.time_q[11]$_SDFF_PP0_/SI``                   25.5   0.0    0.0     0.1   162.4   190.4    27.9  2.4   2.8   11.1
===  =====  =====================================================  =====================================================  =====  =====  ======  ====  ======  =======  ====  ====  ====  =====

3 Mode ``shift``, setup at SS
=============================

The 5 worst setup paths of mode ``shift`` at SS are listed below.

===  ========  ===============================================  =====================================  ======  =====  ======  ====  =======  =======  =======  =====  =====  ======
No.  Class     ``Startpoint``                                   ``Endpoint``                           Start   Logic  Buffer  Wire  Launch   Capture  Skew     Span   Hops   Slack
===  ========  ===============================================  =====================================  ======  =====  ======  ====  =======  =======  =======  =====  =====  ======
1    port-in   ``reg_rst_n``                                    ``u_reg_rst_sync.stage1_n$_DFF_P_/D``  54.9    0.0    168.4   32.1  ignored  ignored  ignored  171.1  203.2  849.6
2    port-in   ``rst_n``                                        ``u_rst_sync.stage1_n$_DFF_P_/D``      3.5     0.0    36.7    1.5   ignored  ignored  ignored  10.8   15.0   1076.5
3    crossing  ``scan_lockup_7/Q``                              ``u_reg_port.xwrite$_DFFE_PP_/SI``     67.4    0.0    0.0     0.0   311.8    153.6    -158.2   0.5    0.7    4730.2
4    scan      ``u_itl_bank3.g_entry[0].data_q[8]$_DFF_P_/QN``  ``scan_lockup_7/D``                    87.3    0.0    62.1    13.0  310.5    266.0    -44.5    69.5   98.2   4779.5
5    port-in   ``reg_req``                                      ``u_reg_port.xwdata[16]$_DFFE_PP_/D``  3050.1  159.7  414.1   96.0  172.2    147.2    -25.0    164.2  401.7  6186.4
===  ========  ===============================================  =====================================  ======  =====  ======  ====  =======  =======  =======  =====  =====  ======

4 Mode ``shift``, hold at FF
============================

The 5 worst hold paths of mode ``shift`` at FF are listed below.

===  =====  =====================================================  =====================================================  =====  =====  ======  ====  ======  =======  ====  ====  ====  =====
No.  Class  ``Startpoint``                                         ``Endpoint``                                           Start  Logic  Buffer  Wire  Launch  Capture  Skew  Span  Hops  Slack
===  =====  =====================================================  =====================================================  =====  =====  ======  ====  ======  =======  ====  ====  ====  =====
1    scan   ``u_decide.exchange_write_valid$_SDFF_PP0_/QN``        ``u_maint.time_q[33]$_SDFF_PP0_/SI``                   24.8   0.0    0.0     0.3   162.4   191.4    29.0  2.8   3.5   9.2
2    scan   ``u_xch_bank1.head[3]$_SDFFE_PP0P_/QN``                ``u_xch_bank1.head[0]$_SDFFE_PP1P_/SI``                24.6   0.0    0.0     0.2   166.7   196.7    30.0  1.1   1.5   10.4
3    scan   ``u_update.u_flow_window.merged_data[69]$_DFF_P_/QN``  ``u_update.u_flow_window.merged_data[68]$_DFF_P_/SI``  25.1   0.0    0.0     0.1   156.0   182.3    26.3  0.5   0.6   10.5
4    scan   ``u_update.p9_stage[32]$_DFF_P_/QN``                   ``u_update.p9_stage[27]$_DFF_P_/SI``                   24.8   0.0    0.0     0.2   154.1   179.7    25.6  2.3   3.1   11.0
5    scan   ``u_maint.time_q[14]$_SDFF_PP0_/QN``                   ``u_maint.time_q[11]$_SDFF_PP0_/SI``                   25.5   0.0    0.0     0.1   162.4   190.4    27.9  2.4   2.8   11.1
===  =====  =====================================================  =====================================================  =====  =====  ======  ====  ======  =======  ====  ====  ====  =====

5 Limits and next steps
=======================

Setup in ``func`` is bound by two kinds of path, both with 65 to 75 ps to
spare.

* The port paths (1 and 4) count from the reference register at 331.2 ps
  and end on registers that the tree clocks 34 to 47 ps earlier. Path 1 runs
  from ``outlier_ready`` through 299 ps of logic into the outlier queue's
  store count. Path 4 runs from an event input through two full-adder sums
  and 173 ps of buffers, namely the port's input buffer, which hold repair turned
  into a delay cell (47 ps), and one hold cell (30 ps), both asked for by
  the input's zero minimum delay. Next would be useful skew on those capture
  registers, within the 57 ps that sign-off allows them, or hold padding
  on a branch off the setup path.
* The register paths (2, 3 and 5) are ripple carries, 845 to 891 ps of
  logic within 3 to 28 um, in the 32-bit counters of the register file, the
  engine time and the decide stage's request adder. Their capture
  registers arrive 52 to 63 ps before the launch ones. Next would be a
  prefix adder chosen in synthesis, since the RTL is frozen, or useful
  skew.

Hold at FF is bound in both modes by scan hops without any cell between
the flops, 0.5 to 2.8 um apart, where the capture clock arrives 26 to 30 ps
after the launch clock and the flop's 25 ps clock-to-output covers it with
9 to 11 ps to spare. These hops met the repair's 5 ps margin, so they were
left unpadded. A delay cell on such a scan input would cost nothing at the
10 ns shift period if the margin at the top proves short.

Setup in ``shift`` is bound by the reset inputs, whose paths are bounded to
one core period and keep 850 ps, and by the lockup latch at 4.7 ns. Shift
carries no risk.
