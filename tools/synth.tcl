# ======================================================================
# synth.tcl : gatesyn script, RTL to slow-corner netlist
# ======================================================================

# Arguments
lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
set_thread_count 4

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
# LVT comes first and sets the units (ps, fF), and SLVT is offered for
# late paths. RVT is read only for the port driver that the constraints
# name, and barred below. The macro's view is read last, since its units
# are ns and pF.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

foreach flavour {LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram_256x128.lib

read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef]

# ----------------------------------------------------------------------
# Barred cells
# ----------------------------------------------------------------------
# RVT serves only as the port driver, and the fractional drives are
# barred as the kit's platform bars them. Scan flops replace DFFHQN after
# the floorplan, so every flop must have an SDFH twin: DFFHQx4, the
# low-phase and the set/reset flops have none. Latches are left to the
# lockup stages that scan stitching adds.
set_dont_use [list \
    *_ASAP7_75t_R \
    *x1p*_ASAP7* *xp*_ASAP7* \
    SDF* DFFHQx4_* DFFLQ* DFFASRHQN* \
    DHL* DLL*]

# ----------------------------------------------------------------------
# Design rules and registers
# ----------------------------------------------------------------------
# Every RTL register keeps its name and polarity, so that sign-off and the
# equivalence check pair the netlist with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------
# Read and constrain
# ----------------------------------------------------------------------
# The design is flattened. Flat names keep the instance path, which the
# floorplan queries (u_xch_bank0.*), and a bank scheduler kept as a module
# let placement repair chain shared cells through three banks.
read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------
# Synthesize
# ----------------------------------------------------------------------
# Leave out the rewrites that are hardest to prove. Without -provable the
# netlist differed from the RTL in states that no reset reaches, and the
# equivalence proof from any power-up state failed.
file delete -force $out_dir/stages
synthesize -effort high -provable -stages $out_dir/stages

# ----------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------
write_netlist $out_dir/$top.synth.v

report_results                 > $out_dir/results.rpt
report_cell_usage -flat        > $out_dir/cells.rpt
report_design_area             > $out_dir/area.rpt
report_checks -path_count 20   > $out_dir/timing.rpt
report_wns                     > $out_dir/slack.rpt
report_tns                    >> $out_dir/slack.rpt
report_check_types -violators  > $out_dir/electrical.rpt

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------
# Standard cells exclude the macros; the SLVT share is of standard cells.
set usage [open $out_dir/cells.rpt]
set cells 0
set area  0.0
set macros 0
array set vt_cells {L 0 SL 0 R 0}
foreach line [split [read $usage] "\n"] {
    if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_\S+|fakeram\S*)$} $line -> count cell_area cell]} continue
    if {[string match fakeram* $cell]} {
        incr macros $count
        continue
    }
    incr cells $count
    set area [expr {$area + $cell_area}]
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $cell -> vt]} {
        incr vt_cells($vt) $count
    }
}
close $usage

set summary [open $out_dir/summary.rpt w]
puts $summary [format "%-22s %10d" instances      [expr {$cells + $macros}]]
puts $summary [format "%-22s %10d" standard_cells $cells]
puts $summary [format "%-22s %10d" macros         $macros]
puts $summary [format "%-22s %10.1f" cell_area_um2  $area]
foreach vt {L SL R} {
    puts $summary [format "%-22s %10d" cells_$vt $vt_cells($vt)]
}
puts $summary [format "%-22s %10.1f" slvt_share_pct [expr {100.0 * $vt_cells(SL) / max(1, $cells)}]]
puts $summary [format "%-22s %10.1f" setup_wns_ps   [worst_slack -max]]
close $summary
