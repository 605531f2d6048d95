.. ======================================================================
.. design_review.rst : review findings and their fixes
.. ======================================================================

========================================
Exchange Analytics Engine: Design Review
========================================

1 Scope
=======

The plan was reviewed before any design work from the requirements and the
plan alone. Concrete cases were worked through it, and only faults that a
case could show were reported. The plan was then fixed.
A second review took four further cases after the interface was written, and
further cases were found while the specification was derived. Each row names
the test or run that checks the fix. Stage names are those of the
specification (P0 accept, P1 issue, P5 decide, P9 update). The changes of
releases 1.1 to 1.4, the 1 GHz grade of release 1.5 and the compact
derivative of release 1.6 were reviewed in the same way (sections 6 to 11).

2 Plan Review
=============

The findings of the plan review are listed below.

===  ======================================  ========  ======================================  =============================
ID   Failing case                            Severity  Fix                                     Test or run
===  ======================================  ========  ======================================  =============================
R1   A response learns its flow bank only    high      Issue keeps an exact per-bank schedule  ``+test=workload``,
     at P5, and issue reserved a credit in             of the reads and writes already issued  ``+test=one_bank``,
     all four flow banks. Unused credits               and stalls only on a real overflow. A   ``+test=core_reset``
     never returned, and the pipeline                  response books all four flow banks,     (ready-low time), workload at
     deadlocked within about six responses.            and P5 releases three. An operation     depths 2 and 6,
     Credits held to the drain gave 0.43 to            that writes nothing releases its        ``model/pipeline.m``
     0.73 events per cycle at depths 2 and             booking. Each bank clears from its own
     3, and the table clear took 384 to                counter in 256 cycles.
     1,400 cycles.
R2   A read from 010200 to 020300, OX_ID     high      Event bit 44 (F_CTL bit 23) marks       ``+test=exchanges``,
     0042, opens one word. The data and                responder frames, whose IDs are         ``model/exchange_messages.m``
     response carry the IDs swapped, hash              swapped. Each key is built as
     elsewhere and count as orphans. No                originator, responder, OX_ID.
     record is ever updated.
R3   Bumps alternate, and the column at x =  high      M9 and M8 run as VDD and VSS pairs at   sign-off ``grid`` and ``ir``
     25 um holds VDD at y = 25 and VSS at y            a fixed pitch, and each bump lands      on both nets, floorplan check
     = 75. One strap under it would short              only on the straps of its net under     of the feed points
     the nets or leave half the bumps open.            its pad.
R4   Four ports accept responses at one      medium    Arbitration and issue share P1, and     ``+test=latency``
     edge. Round robin with a sweep slot               hashes are computed on entry. The
     between adds up to four cycles to an              fixed path is 9 cycles, and the worst
     11-cycle path, and port 3 commits at              case is 9 + 3 + 1 = 13. The latency
     14 or 15. A run of lone events prints             run includes four ports at one edge.
     11.
R5   A command stamped 1,000,010 opens W,    medium    Age is the signed 32-bit difference     ``+test=sweep``
     then an event stamped 1,000,002                   from the engine time, and a negative
     issues. A newest-time register that               age is live. The timeout must be below
     follows it steps back, W's age reads              2^31 ns.
     4,294,967,288 ns, and W is closed.
R6   The core still serves read A when       medium    The register side owns the four         ``+test=reg_reset``,
     ``reg_rst_n`` pulses. Read B, raised              phases. Its holding registers have no   ``model/register_port.m``
     in the first cycle after the reset,               reset and load only when idle, and it
     takes A's late acknowledge and data.              starts a request only when the core's
                                                       active level is low.
R7   The core acknowledges BIST start and    medium    The register side captures on the       ``+test=core_reset``,
     the host holds ``reg_req``. A core                synchronized acknowledge, holds         ``model/register_port.m``
     reset clears the acknowledge, and                 ``reg_ack`` itself and drops its
     after the clear the core runs the                 request level at once. Only an
     request a second time.                            unacknowledged request is replayed.
R8   Ready from a synchronously reset flop   medium    The synchronized reset is ORed into     ``+test=core_reset``
     is still high in the first cycle of               each clock-gate enable, and each ready
     reset, and a write-buffer entry behind            and ``outlier_valid`` is ANDed with
     a closed clock gate keeps its valid               its inverse after the flop.
     bit and drains into the cleared table.
R9   A 16-bit count saturates in 0.66 s at   medium    The invertible exchange index frees     ``+test=saturation``,
     100,000 I/O per second, a 19-bit                  ten key bits, which widen the           ``+test=forwarding``
     first-response delay after 5 ms, and a            first-response delay to 29 bits. An
     read followed by a write of zeros                 atomic read-and-clear writes zero as
     loses the updates in between.                     the update result, and saturation
                                                       rules are fixed in the interface.
R10  The IR limit is stated at 1.25 times    medium    The signed-off limit is 2.4% at the     sign-off ``power`` and ``ir``
     the power-virus power. A run at 1.0               power-virus power, the same bound. The  on ``+test=workload``,
     times shows 80% of that drop, and a               workload run is the power virus, and    hand-off IR maps
     workload at 0.73 offered load is not              the hand-off maps are drawn at 1.25
     the power virus.                                  times with 2.5 mW per macro.
===  ======================================  ========  ======================================  =============================

3 Second Review
===============

The cases of the second review and the decisions taken on them are listed
below.

===  ======================================  ========  ======================================  =============================
ID   Failing case                            Severity  Fix                                     Test or run
===  ======================================  ========  ======================================  =============================
S1   Engine time moves only with event       medium    Engine time is loaded from each event   ``+test=sweep``
     timestamps. When the ports fall quiet             that issues and advances by
     it stops, and exchanges left open                 1,172/1,024 ns in each cycle between
     before the quiet period never time                events.
     out.
S2   A register-port reset clears the        medium    After its reset the register side       ``+test=reg_reset``,
     register side while the core still                starts no request for four cycles, and  ``model/register_port.m``
     serves access A. Request B, raised in             then only once the synchronized active
     the first cycle after the reset, is               level is low. That synchronizer is not
     taken for A and gets A's acknowledge.             reset.
S3   A port accepts two events back to back  medium    A port raises ready only when its skid  ``+test=latency``
     while the three other ports and the               buffer will be empty. No event waits
     sweep are due. The second waits for               behind an earlier event of its port.
     the first and for a second round, and
     commits 16 cycles after its
     acceptance.
S4   A command hashes onto an entry that is  medium    A command always replaces the entry at  ``+test=exchanges``,
     still open. The plan left the outcome             its index, and ``REPLACED`` counts      ``model/exchange_messages.m``
     open, and the old exchange could be               each replaced entry that was not free.
     closed with the new command's time, or
     the new one lost unseen.
===  ======================================  ========  ======================================  =============================

4 Further Findings
==================

The cases below were found while the specification was derived, and F4 by the
pipeline model.

===  ======================================  ========  ======================================  =============================
ID   Failing case                            Severity  Fix                                     Test or run
===  ======================================  ========  ======================================  =============================
F1   With 5,800 um2 of cells the 6:1 core    low       The threshold is restated as 6,010      outline step of the flow,
     at 53% is sqrt(22,654 / 0.53 / 6) =               um2, and 6,670 um2 with the 1 um halo   floorplan check
     84.4 um tall, below the 84.8 um that              of the layout. The outline step stops
     upright macros need, although the plan            with an error on a core too short for
     keeps them upright down to 5,600 um2.             upright macros. The outline of the
                                                       depth-6 netlist, from 8,931.5 um2 of
                                                       cells with scan, is 90.18 um tall.
F2   ``reg_rst_n`` low across a single       medium    Each reset pin must be held low for at  ``+test=reg_reset``,
     ``reg_clk`` edge reaches the register             least three cycles of its clock, as     ``+test=core_reset``
     side only after release. A                        interface section 7 now states. The
     read-and-clear raised in the first                testbench holds each reset at least
     cycle after release is launched, cut              that long.
     by the late reset and launched again.
     It is performed twice, and the first
     result is lost. A short ``rst_n``
     pulse likewise lets an event be
     accepted after release and then
     cleared.
F3   The banks' read data are ORed in the    medium    None in the RTL. Both routed layouts    sign-off ``routing``,
     centre. In the synthesized netlist                had no overflow (the crowded edges      ``runs/route_first.rst``
     each return bit is one four-input gate            over the innermost flow macros all
     fed by all four banks, so each bank               kept free tracks) and no router
     sends its own bus. Over the innermost             violation, so the return buses stay
     east macro about 1,040 wires then meet            ORed in the centre. A daisy chain
     about 1,150 free M6 tracks (90%),                 through the bank schedulers remains
     where the plan counts about 830 with              the fix if a later netlist overflows
     one bus per table and side.                       there.
F4   A response is booked in all four flow   medium    None in the design, because the         ``model/pipeline.m``,
     banks until P5. Behind a run of                   booking keeps the buffers from          ``+test=latency``
     responses to flow bank 0, a response              overflowing. The interface counts a
     for flow bank 1 stalls one cycle at               stall on a booked flow bank as a bank
     issue for bank 0, where it is only                conflict for the 13-cycle bound.
     booked. Behind three ports and a
     maintenance slot it would commit at 14
     with no conflict in its own banks.
===  ======================================  ========  ======================================  =============================

5 Closure Findings
==================

The cases below were found while the first passing layout was closed. Each
held on that layout or its testbench, and each names the figure that failed,
the fix and the run that checks it.

===  ======================================  ========  ======================================  =============================
ID   Failing case                            Severity  Fix                                     Test or run
===  ======================================  ========  ======================================  =============================
C1   The first passing layout held 5,032     medium    The chains are reordered after the      ``make clock-census``,
     hold buffers, 3,974 of them on scan               tree, leaf by leaf, each next leaf      ``runs/clock_closure.rst``
     hops. Chains stitched by location                 taken by the least hold risk of the
     before the tree hopped between leaf               hop. Hold is repaired from the global
     nets whose derated clocks part high in            route on, with the kit's delay cells
     the tree.                                         and 5 ps of margin.
C2   The SRAMs, hung on their taps, were     low       Each SRAM hangs on its tap behind one   ``make clock-census``,
     clocked about 90 ps before the                    buffer, among the registers that        ``runs/clock_closure.rst``
     registers, and the ``clk`` arrivals               launch into it. Its hold then takes
     at registers and SRAMs spread over                33 hold buffers.
     166.5 ps at SS.
C3   Case analysis holds the scan enable     low       The ECO's last repair sees the scan     sign-off ``electrical``,
     tree constant in both modes, so no                enable tree without the case analysis   whole sign-off 4
     repair of the flow timed it. In a                 and repairs its slew.
     closure trial an INVx1 driving ten
     inverters on it read 0.362 ns of slew
     against 0.32 ns at SS in sign-off.
C4   The workload stamped events with a      medium    Each exchange gets its own timestamp    ``+test=workload`` FIGURE
     rising count, so the upper timestamp              base, and the run prints and checks     lines, ``make sim-bad``
     bits hardly toggled, and the power                the valid duty, the accesses per bank
     virus was not shown.                              and the toggle rate per word.
C5   No bench run set a BIST fail bit.       medium    The bist run checks the fail bits       ``make sim-bist-stuck``,
     Mutants 92, 97 and 111 survived, and              against the stuck cells of the macro    ``make gate-bist``
     the netlist BIST bench faulted two of             model, and both benches fault each of
     the twelve macros.                                the twelve macros in turn.
C6   A sweep 18% slower than one visit per   low       The sweep run reads 64 entries one      ``+test=sweep``,
     idle cycle, a burst schedule above 500            pass after they age out. The burst      ``+test=one_bank``,
     per 1,000 cycles and a nonzero slot               phase holds the depth-6 floor of 828.   ``+test=exchanges``,
     field in untracked exchange words                 Untracked words are compared in full.   ``make sim-bad``
     all passed the bench.
C7   The committed SDC sources a script of   medium    The hand-off SDC of each mode and       ``make handoff``,
     the sign-off installation for its                 corner carries the arrival as numbers   ``make handoff-bad``
     port budgets, which the chip team                 and is checked port by port against
     does not have.                                    the sign-off SDC.
C8   With the kit's clock-gate views,        low       The worst-path script and the hand-off  ``make paths``,
     OpenSTA passes no clock through a                 timing read the gate views without      ``make handoff``
     gate whose SE is held at 1, so in                 that condition, as sign-off does, and
     shift mode every gated register is                the integration notes say so.
     untimed.
===  ======================================  ========  ======================================  =============================

6 Clock Gating Findings
=======================

The SRAM clock gating of release 1.1 was reviewed from the requirements and
the plan before it was built. The functional cases held: read-modify-write
with forwarding, back-to-back accesses, the table clear, the sweep, BIST
entry and exit, record reads, each reset alone, scan shift and X states at
power-up. The cases below failed on the plan and were fixed.

===  ======================================  ========  ======================================  =============================
ID   Failing case                            Severity  Fix                                     Test or run
===  ======================================  ========  ======================================  =============================
R11  With the gates, the table clear (256    medium    The grid of release 1.0 stays. The      ``make ir-windows``,
     cycles after each core reset and BIST)            power and drop of a clear window and    ``make ir-windows-bad``,
     and BIST enable all twelve macros in              of a BIST window are measured from      integration notes 9.2
     every cycle and draw more than the                zero-delay runs of the final netlist,
     power-virus workload, and twelve                  held to 2.4% at their own power and
     copies clear together after a chip                given beside the workload's power.
     reset.
R12  The expected power did not follow from  low       The figure is taken from sign-off's     sign-off ``power``,
     the stated duties: 2.96 macros' worth             power check on the gate-level           ``make gate-pulses``
     of clock edges give 7.0 mW and a total            workload, and the macro clock pulses
     of 43.4 mW, not 8 to 10 mW.                       of each bank are counted there.
R13  A gate enable stuck at 1 keeps every    low       A unit bench of ``sram_256x128``        ``make sim-sram-gate``,
     access correct, because idle read data            checks that the macro clock pulses in   ``make sim-bad``,
     is masked, so no bench run, BIST or               exactly the cycles with                 ``make eq-mutants-bad``,
     scan pattern shows that the saving is             ``chip_enable`` high, and the netlist   ``make gate-pulses``,
     lost.                                             workload run counts each bank's pulses  ``make gate-pulses-bad``
                                                       against its ``ce_in`` cycles. Copies
                                                       with the enable tied high fail both.
===  ======================================  ========  ======================================  =============================

7 ECO Findings
==============

The cases below were found in the plan of release 1.2, the first-response
outliers added by a functional ECO, and concern the ECO method and its
claims. Each was fixed before the ECO was built.

===  ======================================  ========  ======================================  =============================
ID   Failing case                            Severity  Fix                                     Test or run
===  ======================================  ========  ======================================  =============================
R14  The scan flop has only an inverted      medium    The claim of release 1.1 behaviour is   ``make eco-gate`` (scan shift
     output. The chains hold 2,032 and                 limited to functional mode. The         on the ECO netlist), chain
     2,033 flops, and 33 new flops stitched            integration notes give each chain's     table of integration notes
     into the nearest segments give at                 length and inversion after the ECO,     13.2
     least one chain an odd gain. A test               the test program is regenerated, and
     program of release 1.1 reads that                 the scan shift simulation runs on the
     chain one bit late and inverted, so               ECO netlist.
     the block does not behave as release
     1.1 in shift and capture.
R15  Gate names of two syntheses never       medium    The ECO logic is written at the D pins  sign-off ``equiv`` and
     match, so the patched netlist's                   of the changed registers as a list      ``rtl`` of the ECO
     difference holds the whole 29-bit                 (``eco/first_response.eco``, generated  configuration, ``frozen``
     read-multiplexer cones and a second               by ``eco/first_response.py``) and       figures against
     comparator, about 350 to 500 cells,               proved against the synthesis of the     ``eco/first_response.eco``
     and leaves the cones of release 1.1               patched copy. The goal on added cells
     driving nothing. Sweeping them removes            counts against that list.
     start cells, and keeping them leaves
     dead cells.
R16  Registers keep their RTL names by       medium    The flag is carried in registers of     ``make eco-eq``, sign-off
     packed bit, and the outlier flag is               its own (``p7_first_late`` to           ``equiv`` register by
     bit 0 of the stage struct. A flag                 ``p9_first_late``,                      register, sign-off ``frozen``
     added after it renames 297 registers              ``update_first_late``), and no
     of ``p7_stage`` to ``p9_stage``, and              register of release 1.1 is renamed or
     every reader of ``p9_stage``, the                 repacked. Any other register with a
     update loop among them, would be                  changed next-state function fails
     rebuilt on a locked placement.                    equivalence.
R17  The threshold flops, placed near the    medium    Each new flop takes the gate that the   ECO testbench, write of 0x005
     P6 comparator, would hang on the P7               patched RTL gives it                    on an idle block and then a
     gate of their neighbours (enable                  (``u_config_gate`` for the threshold,   response (``first_response``)
     ``p6_valid | rst``). A write of 0x005             the P7, P8, P9 and update gates for     on the ECO netlist (``make
     on an idle block then never loads,                the flags), hangs on that gate's        eco-bench-gate``), ``make
     0x005 reads 0x1FFF_FFFF and no                    nearest copy, and is placed beside      eco-eq``
     first-response record leaves.                     that leaf.
     Equivalence sees it only after
     routing.
R18  Synthesis keeps every register, so      low       33 flops are added, and the input of    sign-off ``frozen`` of the
     ``stage_record[48]``, the seven store             ``stage_record[48]`` is reconnected,    ECO configuration
     entries and ``outlier_data[48]`` stand            which feeds the other eight. The
     in release 1.1 with a constant input.             removed tie is listed under
     Creating 42 flops by name collides                ``except``, the clock tree is kept
     with nine of them, and the replaced               with the added flops excepted, and the
     tie shows as a removed cell that the              start is the final DEF of release 1.1.
     ``[frozen]`` table did not except.
     Sign-off reads the final DEF, not the
     router's database.
===  ======================================  ========  ======================================  =============================

8 Spare Cell Findings
=====================

The cases below were found in the plan of release 1.3, the spare cell islands
placed in release 1.2's layout for later metal-only fixes. Each was fixed
before the spare stage was built.

===  ======================================  ========  ======================================  =============================
ID   Failing case                            Severity  Fix                                     Test or run
===  ======================================  ========  ======================================  =============================
R19  The first spare plan tied the clock     high      Each island's two flops and clock gate  sign-off ``timing``,
     pins of its spare flops and clock                 hang on the nearest leaf net of the     ``clocks`` and ``frozen`` of
     gates low. Sign-off's setup check,                ``clk`` tree that drives register       the spare configuration,
     which must be clean, reports a                    clock pins only and keeps 15 ps of      ``make spare-census`` (clock
     register clock pin that no clock                  hold at FF in both modes, one island a  pins on ``clk`` leaves),
     reaches in every mode and corner,                 leaf. The frozen clock tree excepts     ``make spare-clock-census``
     constant or not, so the spare layout              ``spare_*``, and clock spread, port
     would fail the timing group.                      skew, FF hold and clock power are
                                                       measured again on the spare layout.
R20  A fix on the worst path                 medium    The centre gets four rows of six        ``make spare-census``
     (``near_match`` to ``update_record``,             islands at 34.8 um pitch and one        (largest distance to an
     +98.6 ps at SS) takes a NAND2 from an             island beside each of P6, P9, the       island), ``make spare-reach``
     island 35 um away. The detour and the             outlier queue and the register file.    (slack limit), integration
     gate cost about 110 ps at SS with the             The integration notes give, from the    notes 14.4
     derate, so setup fails, and the update            layout, the setup slack below which a
     loop cannot be pipelined.                         path cannot take a spare.
R21  A 29-bit compare fix needs 29 XNOR2,    medium    Two AOI22 and two XNOR2 an island, 28   integration notes 14.5
     and a 16-bit register needs 16 AOI22              islands in the centre, and the stock    (centre stock against the
     for its next state and 16 more for its            sized against one reference fix (16     reference fix)
     read mux. With one XNOR2 and one AOI22            register bits with write decode, read
     an island, such a fix draws on bank               mux and a 16-bit compare). No trial
     channel islands 100 to 160 um away.               metal-only fix is made, so the first
                                                       real fix is the first use of the
                                                       spares.
R22  A fix stitches a used spare flop into   medium    A used spare flop is stitched into the  integration notes 14.6,
     the chain that passes its island. Its             chain segment of its own leaf. Spare    ``make spare-gate`` (chains
     neighbours in that chain sit on other             flops stand in no chain until used,     equal to release 1.2), ``make
     leaves, and most links between leaves             and the chains of the spare netlist     spare-gate-bad`` (a stitched
     need about two hold buffers in shift              equal release 1.2's.                    spare flop changes one chain)
     at FF, while an island holds one
     ``HB1xp67``.
R23  The first spare plan's module added to  low       The figures are recomputed for the      ``make spare-census`` (count
     15 cells, not 16, its 44 islands gave             17-cell module and 54 islands (918      by island and kind), power of
     660 spares, not about 700, its 40 um              spares, 108 ties), and the added power  the spare configuration's
     pitch gave five centre columns, not               is measured and given in place of a     sign-off
     the count stated, and its leakage                 leakage target.
     target could not fail.
===  ======================================  ========  ======================================  =============================

9 Metal-Only Fix Findings
=========================

The cases below were found in the plan of release 1.4, the outlier
direction enables made from spare cells of release 1.3's layout by changing
wiring only. Each was fixed before the fix stage was built.

===  ======================================  ========  ======================================  =============================
ID   Failing case                            Severity  Fix                                     Test or run
===  ======================================  ========  ======================================  =============================
R24  The release 1.2 ECO testbench writes    high      The register holds enables that reset   ``make fix-sim`` (outlier
     ones to 0x006 as an unlisted address              to 1, so a stray write of ones drops    run with the first-response
     and expects 0. On the release 1.4                 nothing, and the release 1.4 bench      and enable cases), ``make
     design it reads 0x3, and with the                 patch moves 0x006 from the unlisted     fix-bench-gate`` (fixed
     first plan's drop bits (reset 0) that             list into the new read-back case.       netlist), sign-off ``bench``
     write also set both, so the                                                               of the fix configuration
     full-queue step after it delivered no
     record and OUTLIER_DROPS read short.
R25  New bench runs exceed sign-off's        medium    The enable cases run behind the         ``signoff run --only
     twelve. The ECO configuration                     existing outlier run, each after a      design,bench`` on the fix
     already lists twelve runs, so a                   core reset (``+test=outliers            configuration, ``make
     thirteenth for the enables fails the              +first_response +outlier_enable``),     fix-sim`` (own targets of the
     design check.                                     with make targets of their own.         three enable runs)
R26  The nets that the fix touches already   medium    Touched nets are edited in place: the   sign-off ``frozen`` (layers
     use M5 to M7. Deleting and rerouting              kept wiring stays, only the V1 to V3    M1, M5 to M9, V4 to V8) of
     a whole net that gains or loses a pin,            stack and M2 stub of a pin that         the fix configuration, ``make
     as the ECO and spare stages did,                  leaves are cut, and each branch is      fix-masks`` (GDS layer
     rewrites M5 to M7 and V4 to V6 of                 routed on M2 to M4 from the nearest     comparison), ``make
     clock leaves and long nets, or removes            point of its own net, with every        fix-clock-census``, FF hold of
     their upper wiring, and fails the                 other wire held as special wiring.      the fix configuration
     frozen layers check.                              Clock branches are timed at SS and FF.
R27  The first cell estimate left the        low       The fix list is derived from the        ``make fix-list-check``,
     register file's islands without                   netlist before any edit, with a         ``make fix-census`` (used
     margin: the netlist holds write data,             further centre island named for what    spares against the list and
     address and ``access_write`` only as              ``regfile`` and ``c35`` cannot hold,    the census of their islands)
     flop complements and, as the plan                 tied AOI22, OAI21 or XNOR2 cells as
     assumed, no net for                               stand-ins, and enables that reset to 1
     ``access_addr[11:3] == 0``.                       so that their next state comes from
                                                       existing complement nets.
===  ======================================  ========  ======================================  =============================

10 1 GHz Grade Findings
=======================

The cases below were found in the plan of release 1.5, a new layout of
release 1.4's function timed at 1 GHz on the 873 MHz grade's footprint.
Each was fixed in the grade's own files.

===  ======================================  ========  ======================================  =============================
ID   Failing case                            Severity  Fix                                     Test or run
===  ======================================  ========  ======================================  =============================
R28  The core period is also set outside     high      One grade setting in ``g1/grade.mk``    ``make g1-setting`` and
     the RTL and the constraints. Sign-off             (1.0 ns, 4.0 ns, 2.3 and 2.9 mW) gives  ``g1-setting-bad``, ``make
     drives the bench with ``+period_ns``              the simulator period, the netlist       g1-period-search`` and
     from the design file's first clock,               benches' expected period, the reset-    ``g1-period-search-bad``,
     1.145 ns in a copy of release 1.4's,              state bench copy's clocks and the       sign-off ``bench`` and
     and every make run passes 1.145 ns to             macro power of the drop runs. The       ``power`` of the grade, ``make
     the simulator. The BIST window's                  grade has its own design file, and      g1-ir-windows`` and ``make
     power step stops at 1.145 ns against              ``make g1-setting`` holds it, the SDC   g1-ir-maps`` with the period
     the 1.0 ns constraints, the window                and the limits to the setting. A        that each ran at in its log
     bench set to 1.0 ns rejects it, and               search of the grade's files and runs
     the drop runs add 2.0 and 2.5 mW a                finds the 873 MHz figures only on
     macro, 3.6 mW short on the BIST                   lines that name that grade.
     window.
R29  At 1.0 and 4.0 ns every ``reg_clk``     medium    The grade's bench runs ``reg_clk`` at   ``make g1-sim`` (phases
     edge lands 0.130 ns before a core                 4.004 ns by default, so its edges       reached by the reset and
     edge, so each reset-alone, cut-access             cross the core period in 250 of its     first-access cases, 16.5 of
     and first-access case meets one                   cycles, and prints the phases that      the specification), ``make
     alignment. The register-port model                each case reached. The model admits     model``
     admits 2 to 4 core ticks per                      5 core ticks.
     ``reg_clk`` tick, while drifting
     free-running sources give 5.
R30  A spare gate costs 43 to 80 ps from     medium    The grade's slack-limit table is        ``make g1-spare-reach``,
     10 um. Every ``clk`` path loses 145 ps            measured on its own layout, and its     integration notes 16.4
     at 1 GHz, so release 1.4's decode net             integration notes list the endpoint
     would keep about 15 ps, and the                   groups whose slack is below a spare
     ``near_match`` and                                gate's cost at 10 um, where a fix
     ``exchange_write_valid`` cones 34 ps              needs new cells.
     or less. The 873 MHz slack limits do
     not hold.
R31  The timing plan gave 880 ps for logic   low       The first placed timing is read         ``make g1-budget`` (first
     after the launch and a time step                  against 847 ps by endpoint group, and   placed timing against 847 ps,
     14.6% fast. With the worst path's                 the figures are corrected. No adder     16.4 of the specification)
     14.4 ps setup and early capture clock             change was needed, since the layout
     its required time at 1.0 ns is                    met 1.0 ns.
     1,232.1 ps, which leaves 847 ps, and
     the step is 14.45% fast.
===  ======================================  ========  ======================================  =============================

11 Compact Derivative Findings
==============================

The cases below were found in the plan of release 1.6, the 873 MHz
grade's function and macro row on a core whose centre is 100 um shorter.
Each was fixed in the derivative's own files.

===  ======================================  ========  ======================================  =============================
ID   Failing case                            Severity  Fix                                     Test or run
===  ======================================  ========  ======================================  =============================
R32  The 873 MHz layout holds 10,289 um2 of  high      The outline was frozen only after a     ``make compact-attempt-0`` to
     cells, 10,404 um2 with spares, plus               trial at 100 um, read region by region  ``compact-attempt-3`` and
     its taps, about 54.7% of the                      after repair. The 873 MHz placement     ``make compact-census``
     derivative's 19,370 um2 of rows, not              settings left channels up to 68% and    (density by region after
     51%. The placer pulled the exchange               +10.8 ps at global route. Opened        repair),
     and flow schedulers into the centre,              slivers and a placement density of      ``runs/compact.rst``,
     and the 8 to 9 um channels held logic             0.56 left the channels over 60%. The    sign-off ``goals`` (die area)
     mostly in their north halves. With                channels placed at 54% gave a centre
     three quarters of those schedulers in             of 59.8%, a densest channel of 60.1%,
     a 108.9 um centre it is about 68%                 +74.1 ps and no overflow, and the 100
     full, and pushed into their channels              um outline was kept.
     they fill each to about 77%. Fences
     cost 245 to 970 ps. The plan froze the
     outline before the census meant to
     size it.
R33  The mesh is one piece, so every load    medium    The clear and BIST windows are          ``make
     draws on 9 bumps of a net instead of              estimated on the routed trial and       compact-trial-windows``
     11. The BIST window's 69.3 mW gives               measured on the final layout at the     (trial), ``make
     11.0 mA a bump against 9.0 mA, and its            derivative's own feed points. The       compact-ir-windows`` and
     worst VDD point, 9 um from the                    macro M5 straps are a grid placed from  ``make compact-ir-maps``
     shortened centre, scales to about                 each macro, so each macro meets its     (final layout), sign-off
     2.29% of 2.4%. A grid anchored at the             straps as on the 873 MHz layout. The    ``ir`` and ``grid``
     core origin meets the east macros 2.8             M8 and M9 pair pitch goes to 5 um only
     um off, since 100 um is not a whole               if the BIST window comes within about
     number of 5.4 um M5 pitches.                      0.2% of its limit.
R34  With the RTL unchanged the              medium    The hand-off renames the derivative's   ``make handoff`` (name check
     derivative's cell is still                        LEF macro, Liberty cell and library,    of every view, abstract size
     ``exchange_analytics``, and one                   netlist module, DEF design and GDS top  against the die),
     manifest holds an abstract of that                cell to ``exchange_analytics_compact``  ``compact-handoff-bad`` in
     name at 441.67 um beside two at 541.67            and checks the name of each view, and   ``make handoff-bad`` (views
     um, with the same ports, edges and pin            the manifest checks each abstract's     under the old name, swapped
     order. A wrong abstract connects                  size against its level's die. The RTL   abstracts, one name with two
     cleanly and fails only at chip                    copy keeps its top module, because      footprints), pending row
     placement. The frozen check on ports              sign-off's frozen check links the       ``compact-cell-name``
     and pin order passes either.                      start layout under that name and
                                                       failed with the top renamed.
R35  Three centre spare columns at a sixth   low       The derivative has its own centre grid  ``make compact-spare-census``
     of a 108.9 um centre leave a 19.65 um             of four rows and four columns at a      (46 islands, largest distance
     strip beyond each outer column, and a             quarter of its centre (27.2 um), set    of a logic cell against 27.05
     cell at the end of the centre is 29 to            by ``spare_centre_columns``. The 873    um), release 1.3 rebuilt byte
     30 um from an island, beyond the 27.05            MHz grade keeps six columns.            for byte in ``make signoff``
     um of the 873 MHz layout. A fixed                                                         (``compact-base-check``)
     pitch in the shared spare stage would
     move the 873 MHz columns and break its
     rebuild.
===  ======================================  ========  ======================================  =============================
