# ======================================================================
# handoff_timing.tcl : final netlist and parasitics of one corner
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

# ---------------------------------------------------------------- views
# The kit's clock gates pass the clock from CLK to GCLK only under a when
# condition, and with SE held high in shift the timer then passes no
# clock through them at all.  Their sequential views are read from a copy
# without that condition, as sign-off reads them.
set corner $::env(HANDOFF_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
set copy_dir $::env(HANDOFF_LIBERTY_DIR)
file mkdir $copy_dir
foreach flavour $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set library [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*]] 0]
    if {$group eq "SEQ"} {
      set source [open $library]
      set text [read $source]
      close $source
      set gate_conditions [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
      if {$gate_conditions == 0} {
        error "handoff_timing: no clock gate condition found in $library"
      }
      set library $copy_dir/[file tail $library]
      set copy [open $library.[pid] w]
      puts -nonewline $copy $text
      close $copy
      file rename -force $library.[pid] $library
    }
    read_liberty $library
  }
}
read_liberty $lib_dir/$macro_master.lib

# ---------------------------------------------------------------- design
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_PARASITICS)
set ::clock_tree_built 1

# ---------------------------------------------------------------- ports
# Worst setup and hold slack through each port, as the timer holds it
proc write_port_slacks {file_name} {
  set output [open $file_name w]
  puts $output "port\tsetup_ps\thold_ps"
  set ports [lmap port [get_ports *] { list [get_full_name $port] $port }]
  foreach entry [lsort -index 0 $ports] {
    lassign $entry name port
    puts $output [join [list $name [get_property $port slack_max] [get_property $port slack_min]] "\t"]
  }
  close $output
}
