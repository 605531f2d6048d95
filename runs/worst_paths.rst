.. ======================================================================
.. worst_paths.rst : worst paths of the final layout
.. ======================================================================

===============================
Worst Paths of the Final Layout
===============================

The tables below come from ``make paths`` (``flow/worst_paths.tcl``) on the
final layout of release 1.1, the ``final.def`` of whole sign-off 8 (sha256
``dd2c5c2d8d717838``), to which the release run's layout is byte-identical
(``runs/release_1_1.rst``). Sign-off's report of that run names the same
DEF among its inputs, so every session read sign-off's extraction of its
corner and not the router's SPEF. Each session loads one corner and one
mode, and reads the sequential views with the clock gates' open-gate
condition removed, as sign-off does. The worst slacks equal sign-off's,
+98.9 ps setup in ``func`` at SS, +1,060.0 ps setup in ``shift`` and
+7.3 ps hold at FF in both modes.

Logic counts the cells other than buffers and inverters, Buffer the
buffers, inverters and hold cells, and Wire the net delays. Start is the
launch cell's clock-to-output delay, or a port's input delay, driver and
wire to its first cell. A port path is launched at the reference clock
arrival (331.8 ps at SS, 164.6 ps at FF), and Skew is the capture minus
the launch clock arrival. Span is the straight distance from the launch
pin to the capture pin, and Hops the Manhattan length of the path's nets.
Delays are in ps and lengths in um. The SRAM pin tables of the same run
equal those of section 6 of ``runs/power_recovery.rst`` and are not
repeated here.

1 Mode ``func``, setup at SS
============================

The 5 worst setup paths of mode ``func`` at SS are listed below.

===  ========  ===================================================  =========================================  =====  =====  ======  ====  ======  =======  =====  ====  ====  =====
No.  Class     ``Startpoint``                                       ``Endpoint``                               Start  Logic  Buffer  Wire  Launch  Capture  Skew   Span  Hops  Slack
===  ========  ===================================================  =========================================  =====  =====  ======  ====  ======  =======  =====  ====  ====  =====
1    register  ``u_update.u_flow_window.near_match$_SDFF_PP0_/QN``  ``u_update.update_record[98]$_DFF_P_/D``   44.8   798.8  89.0    5.7   339.9   281.5    -58.4  12.8  39.1  98.9
2    register  ``u_update.u_flow_window.near_match$_SDFF_PP0_/QN``  ``u_update.update_record[100]$_DFF_P_/D``  44.8   807.3  72.8    5.9   339.9   281.3    -58.6  14.9  40.1  106.2
3    register  ``u_update.u_flow_window.near_match$_SDFF_PP0_/QN``  ``u_update.update_record[85]$_DFF_P_/D``   44.8   799.7  72.8    6.8   339.9   281.0    -58.9  11.9  40.5  109.4
4    register  ``u_update.u_flow_window.near_match$_SDFF_PP0_/QN``  ``u_update.update_record[94]$_DFF_P_/D``   44.8   799.6  72.8    7.7   339.9   281.7    -58.2  12.3  42.5  109.6
5    register  ``u_update.u_flow_window.near_match$_SDFF_PP0_/QN``  ``u_update.update_record[52]$_DFF_P_/D``   44.8   806.9  103.8   8.4   339.9   288.8    -51.1  11.3  50.0  109.8
===  ========  ===================================================  =========================================  =====  =====  ======  ====  ======  =======  =====  ====  ====  =====

2 Mode ``func``, hold at FF
===========================

The 5 worst hold paths of mode ``func`` at FF are listed below.

===  =======  =======================================================  =========================================================  =====  =====  ======  ====  ======  =======  ====  ====  ====  =====
No.  Class    ``Startpoint``                                           ``Endpoint``                                               Start  Logic  Buffer  Wire  Launch  Capture  Skew  Span  Hops  Slack
===  =======  =======================================================  =========================================================  =====  =====  ======  ====  ======  =======  ====  ====  ====  =====
1    port-in  ``event3_data[28]``                                      ``u_ingress3.head_operation[48]$_DFF_P_/D``                0.9    0.0    18.7    2.8   164.6   173.9    9.3   26.2  28.1  7.3
2    port-in  ``event3_data[1]``                                       ``u_ingress3.head_operation[21]$_DFF_P_/D``                1.2    0.0    18.2    3.2   164.6   173.9    9.3   26.7  29.6  7.4
3    scan     ``u_decide.u_exchange_window.near_match$_SDFF_PP0_/QN``  ``u_decide.u_exchange_window.merged_data[56]$_DFF_P_/SI``  20.9   0.0    0.0     0.1   141.6   165.8    24.2  1.4   2.0   8.4
4    port-in  ``event3_data[48]``                                      ``u_ingress3.head_operation[52]$_DFF_P_/D``                1.1    0.0    15.9    17.7  164.6   186.0    21.4  57.1  75.3  8.6
5    port-in  ``event3_data[4]``                                       ``u_ingress3.head_operation[24]$_DFF_P_/D``                1.0    0.0    18.2    4.5   164.6   173.9    9.3   31.4  33.3  8.8
===  =======  =======================================================  =========================================================  =====  =====  ======  ====  ======  =======  ====  ====  ====  =====

3 Mode ``shift``, setup at SS
=============================

The 5 worst setup paths of mode ``shift`` at SS are listed below.

===  ========  ===============================================  ======================================  =====  =====  ======  ====  =======  =======  =======  =====  =====  ======
No.  Class     ``Startpoint``                                   ``Endpoint``                            Start  Logic  Buffer  Wire  Launch   Capture  Skew     Span   Hops   Slack
===  ========  ===============================================  ======================================  =====  =====  ======  ====  =======  =======  =======  =====  =====  ======
1    port-in   ``reg_rst_n``                                    ``u_reg_rst_sync.stage1_n$_DFF_P_/D``   2.7    0.0    42.6    6.7   ignored  ignored  ignored  46.1   65.1   1060.0
2    port-in   ``rst_n``                                        ``u_rst_sync.stage1_n$_DFF_P_/D``       3.0    0.0    38.4    1.7   ignored  ignored  ignored  24.7   25.0   1071.3
3    crossing  ``scan_lockup_7/Q``                              ``u_reg_rst_sync.stage1_n$_DFF_P_/SI``  68.0   0.0    0.0     0.0   318.9    141.3    -177.7   0.5    0.8    4703.4
4    scan      ``u_itl_bank3.g_entry[1].data_q[3]$_DFF_P_/QN``  ``scan_lockup_7/D``                     129.5  0.0    0.0     6.5   316.3    273.6    -42.7    47.3   47.3   4827.6
5    port-out  ``u_reg_port.reg_rdata[29]$_DFFE_PP_/QN``        ``reg_rdata[29]``                       87.2   0.0    478.9   40.0  161.1    161.7    0.7      199.8  224.7  6359.5
===  ========  ===============================================  ======================================  =====  =====  ======  ====  =======  =======  =======  =====  =====  ======

4 Mode ``shift``, hold at FF
============================

The 5 worst hold paths of mode ``shift`` at FF are listed below.

===  =======  =======================================================  =========================================================  =====  =====  ======  ====  ======  =======  ====  ====  ====  =====
No.  Class    ``Startpoint``                                           ``Endpoint``                                               Start  Logic  Buffer  Wire  Launch  Capture  Skew  Span  Hops  Slack
===  =======  =======================================================  =========================================================  =====  =====  ======  ====  ======  =======  ====  ====  ====  =====
1    port-in  ``event3_data[28]``                                      ``u_ingress3.head_operation[48]$_DFF_P_/D``                0.9    0.0    18.7    2.8   164.6   173.9    9.3   26.2  28.1  7.3
2    port-in  ``event3_data[1]``                                       ``u_ingress3.head_operation[21]$_DFF_P_/D``                1.2    0.0    18.2    3.2   164.6   173.9    9.3   26.7  29.6  7.4
3    scan     ``u_decide.u_exchange_window.near_match$_SDFF_PP0_/QN``  ``u_decide.u_exchange_window.merged_data[56]$_DFF_P_/SI``  20.9   0.0    0.0     0.1   141.6   165.8    24.2  1.4   2.0   8.4
4    port-in  ``event3_data[48]``                                      ``u_ingress3.head_operation[52]$_DFF_P_/D``                1.1    0.0    15.9    17.7  164.6   186.0    21.4  57.1  75.3  8.6
5    port-in  ``event3_data[4]``                                       ``u_ingress3.head_operation[24]$_DFF_P_/D``                1.0    0.0    18.2    4.5   164.6   173.9    9.3   31.4  33.3  8.8
===  =======  =======================================================  =========================================================  =====  =====  ======  ====  ======  =======  ====  ====  ====  =====

5 Against release 1.0
=====================

Release 1.0 (whole sign-off 4) closed at +65.4 ps setup and +9.2 ps hold.
Its worst setup paths were the ``outlier_ready`` port into the outlier
queue's store count and the ripple carries of the register file's
counters, the engine time and the decide stage's request adder, and its
worst hold paths were scan hops. A second run on the release 1.1 layout,
``make paths PATHS_COUNT=100``, listed the 100 worst endpoints of each
table. The slacks of some of release 1.0's worst endpoints in both
releases are listed below, the 1.1 figures from that run. The tables give
one path per endpoint, so the comparison goes by endpoint, and an
endpoint outside the 100 worst is given as a bound.

=============================================  =====  ===========  ===========
Endpoint                                       Check  1.0 (ps)     1.1 (ps)
=============================================  =====  ===========  ===========
``u_outlier.store_count[2]$_SDFF_PP0_/D``      setup  65.4         136.8
``u_maint.time_q[41]$_SDFF_PP0_/D``            setup  73.0         126.3
``u_decide.p6_request[4]$_DFF_P_/D``           setup  73.9         134.7
``u_maint.time_q[33]$_SDFF_PP0_/SI``           hold   9.2          above 14.2
=============================================  =====  ===========  ===========

Each endpoint of release 1.0's five worst setup paths gained 53 ps or
more, and the port
path from ``outlier_ready`` now has 56 ps less logic and 24 ps less
buffering. Setup is now bound by the flow record's accumulate, which was
not among release 1.0's five worst. Hold is 1.9 ps lower and now bound by
event inputs that met the hold repair's margin without padding, while
release 1.0's worst scan hop keeps more than 14.2 ps.

6 Limits and next steps
=======================

Setup in ``func`` is bound by the flow record's saturating accumulate at
P9, whose result the next update takes back as its base in the following
cycle. It holds the five worst endpoints and 52 of the 100 worst, at +98.9
to +141.4 ps.

* Every such path starts at the flow window's ``near_match`` register,
  whose select reaches 30 loads through one BUFx3 (48 ps). It then runs
  through 799 to 807 ps of full-adder carries within 15 um into
  ``update_record``, in the first-response and completion sums. The
  capture registers, behind the update register's clock gate, are clocked
  51 to 59 ps before the launch register. Next would be a prefix adder
  chosen in synthesis, since the RTL is frozen, or a split driver on the
  select. A later clock on the update gate would also delay
  ``update_record`` as a launch point into the flow banks and the window,
  so those paths would have to be timed with it.
* The next group, from +118.8 ps, is the decide stage's request adder
  (``exchange_write_valid`` into ``p6_request``), with 750 to 812 ps of
  logic and its capture registers clocked 59 to 80 ps early. The port
  paths keep +131.0 ps and more, first ``outlier_ready`` into the enable
  of a store gate of the outlier queue.

Hold at FF is bound in both modes by the event inputs of ingress 3, which
take 4 of the 5 worst endpoints. Among the 100 worst, 67 are fed from
input ports and 33 are scan hops. The event inputs have a zero minimum
input delay, and each passes one input buffer (16 to 19 ps) into a
register clocked 9 to 21 ps after the reference. After the 8 ps hold
uncertainty they keep 7.3 to 8.8 ps. They met the repair's 5 ps margin, so
their input buffers were not made delay cells. The worst scan hop keeps
8.4 ps, 1.4 um long with the capture clock 24 ps after the launch clock.
If the margin at the top proves short, a delay cell on these inputs would
cost little, because the event inputs keep +136.3 ps of setup and more.

Setup in ``shift`` is bound by the reset inputs, whose paths are bounded
to one core period and keep 1,060 ps, and by lockup latch 7 at 4.7 ns. The
``reg_rst_n`` synchronizer now stands 46 um from its pin, against 171 um in
release 1.0. Shift carries no risk.
