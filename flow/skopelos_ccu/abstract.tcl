# ======================================================================
# abstract.tcl             Partition LEF and timing view for the top
# ======================================================================

set platform_dir $::env(PLATFORM_DIR)
set level        $::env(LEVEL)
set corner       $::env(CORNER)
set views_dir    $::env(VIEWS_DIR)

# One corner a session, since a session with several gives every view
# the slow clock-to-output.
array set tag {slow SS typical TT fast FF}
source $platform_dir/liberty_suppressions.tcl
foreach name [list AO_LVT_$tag($corner)_nldm_211120.lib.gz INVBUF_LVT_$tag($corner)_nldm_220122.lib.gz \
                   OA_LVT_$tag($corner)_nldm_211120.lib.gz SIMPLE_LVT_$tag($corner)_nldm_211120.lib.gz \
                   SEQ_LVT_$tag($corner)_nldm_220123.lib] {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$name
}

# The SRAMs have a typical view only, so a view's arcs that pass through
# or end on one are estimates. The bank's req_valid and req_addr reach
# the tag SRAM's ce_in and addr_in through one gate.
foreach sram {fakeram_256x128 fakeram_32x46 fakeram7_64x256} {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}

# The view's arcs carry the partition's own clock tree
set ::clock_tree_built 1
read_db $::env(IN_ODB)
read_sdc [file join [file dirname [info script]] abstract.sdc]

# Clock-pin slew at each corner, the worst that run T21's tree gives the
# partition's pins. At an ideal edge the bank's clock-to-output arcs read
# 10.6 ps early at SS, and the top's setup 10.1 ps better than flat
# timing.
array set clock_slew {
  ccu_bank,slow   33.0   ccu_bank,typical   23.0   ccu_bank,fast   17.0
  ccu_drain,slow  46.0   ccu_drain,typical  31.0   ccu_drain,fast  24.0
}
if {[info exists clock_slew($level,$corner)]} {
  set_input_transition $clock_slew($level,$corner) [get_ports clk_core]
}

# Routed views read the extracted parasitics. Early views, written from a
# global-route database so that the top can start, use its estimate.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -global_routing
}

# SRAM checks
# write_timing_model leaves out the constraints' check derates, so every
# setup and hold check of an SRAM is assigned its value with the 10%
# derate of the level's constraints.
set sram_checks 0
set srams [get_cells -quiet -hierarchical -filter {ref_name =~ fakeram*}]
foreach sram $srams {
  set clock [get_pins [get_full_name $sram]/clk]
  foreach edge [get_timing_edges -from $clock] {
    set role [$edge role]
    if {$role ne "setup" && $role ne "hold"} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      set value [tcl::mathfunc::max {*}[$edge arc_delay_strings $arc 0 6]]
      set data [expr {[$arc to_edge] eq "^" ? "-rise" : "-fall"}]
      set_assigned_check -$role $data -from $clock -to [$edge to_pin] [expr {1.10 * $value}]
      incr sram_checks
    }
  }
}
if {[llength $srams] && $sram_checks == 0} {
  error "no setup or hold check found on [llength $srams] SRAMs"
}
puts "SRAM checks derated: $sram_checks on [llength $srams] SRAMs"

set view $views_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view

# write_timing_model gives the pins no slew limit, so the top's repair
# and sign-off never checked a net at a partition pin. In run T10 such
# nets reached 1.75 ns at SS. Every pin gets the kit's 320 ps limit.
set stream [open $view]
set text [read $stream]
close $stream
set count [regsub -all {\n(\s*)direction : (input|output);} $text \
  "\n\\1direction : \\2;\n\\1max_transition : 320;" text]
if {$count == 0} {
  error "no pin direction found in $view"
}
set stream [open $view w]
puts -nonewline $stream $text
close $stream

# The outline, the pins and a blockage of every layer that the
# partition uses. The blockage leaves the die margins open, and the top
# closes them itself.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
