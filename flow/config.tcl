# Kloof-TL1 flow settings

set design kloof_tl1
set rev [expr {[info exists ::env(REV)] ? $::env(REV) : "base"}]
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set threads 8

# Libraries: LVT first, so flops and clock buffers are LVT
set vts {L R SL}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vts { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform $vt }]
set macros {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64}
set macro_lefs [lmap macro $macros { format %s/lef/%s.lef $platform $macro }]

proc corner_libs {corner} {
  global platform vts macros
  set libs {}
  foreach vt $vts {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $tag $corner]
    }
  }
  foreach macro $macros { lappend libs $platform/lib/NLDM/$macro.lib }
  return $libs
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

set sdc $::env(ROOT)/constraints/flow.sdc

# Cells the flow never adds
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DHL* DLL*}

# Floorplan: outline
set utilization 0.45
set narrow_utilization 0.48
set core_margin 2.16
# Rows (0.27 um) and M4 tracks (0.048 um) both repeat every 2.16 um, and sites (0.054 um)
# and M5 tracks every 0.432 um; macros and the outline stay on these steps.
set step_y 2.16
set step_x 0.432

# Floorplan: macro plan, in um from the north-west corner of the die
set top_margin 10.8
set address_width 34.56
set tag_channel 21.60
set tag_gap 19.44
set fifo_gap 4.32
set bank_channel 12.96
set crossbar_channel 34.56
set east_margin 12.96
set least_miss_width 12.0
set halo 0.54

# Floorplan: pins
set pin_top 6.48
set pin_reach 0.80
set south_pin_start 6.48

# Floorplan: hold-buffer room in front of macro pins
set pin_channel_density 50
set channel_inset 1.08
set pin_strip 2.16

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_width 0.018
set macro_strap_width 0.12
set macro_strap_pitch 2.88
set mesh_width 1.6
set mesh_pitch 10.8
set mesh_offset 5.4
set riser_width 0.544
set riser_pitch 10.8
set riser_offset 2.7

# Placement
set place_density 0.50
set scan_cells {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set core_chains 16
set reg_chains 1

# Clock trees
set clock_wire_layer M5
set root_buffer BUFx16f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set max_skew 30

# Drop-in reference: the registers' mean clock arrival of the 1.0 layouts, in ps, as this flow's
# tree stage estimates it on placement wires, before the SRAM clocks hang (tree) and after (hung).
# Measured on the tree-stage databases that make old-releases rebuilds from 2c2e25e. On the
# same layouts' extracted wires the flow read 363.4/216.3 (base) and 358.8/211.8 ps (narrow) at
# SS/FF for clk_core, 1.9 to 3.4 ps under sign-off's figures.
set clock_targets {
  base {clk_core {tree {ss 401.8 ff 244.6} hung {ss 405.4 ff 246.6}}
        clk_reg  {tree {ss 85.8 ff 46.3} hung {ss 85.8 ff 46.3}}}
  narrow {clk_core {tree {ss 402.0 ff 242.5} hung {ss 403.9 ff 243.6}}
          clk_reg  {tree {ss 90.6 ff 48.9} hung {ss 90.6 ff 48.9}}}
}
# Aim of the tree stage against those figures, in ps: on the trial layouts of runs/033 the new
# trees' extracted means came this much later against 1.0's than their estimates foretold
set clock_calibration {
  base {clk_core {ss -4.0 ff -2.7} clk_reg {ss -2.3 ff -1.6}}
  narrow {clk_core {ss -6.8 ff -4.5} clk_reg {ss 4.0 ff 2.0}}
}
# Tree settings tried in turn (options, cells added to the buffer list); the builder's result
# moves by up to 60 ps of mean arrival between neighbouring settings (runs/033)
set tree_choices {
  {{} {}}
  {{-sink_clustering_size 40} {}}
  {{-sink_clustering_size 48} {}}
  {{-sink_clustering_size 52} {}}
  {{-max_slew 50} {}}
  {{} {BUFx16f_ASAP7_75t_L}}
  {{-sink_clustering_size 40} {BUFx16f_ASAP7_75t_L}}
  {{-sink_clustering_size 48} {BUFx16f_ASAP7_75t_L}}
  {{-sink_clustering_size 36} {}}
  {{-sink_clustering_size 44} {}}
  {{-sink_clustering_size 56} {}}
  {{-sink_clustering_size 60} {}}
  {{-sink_clustering_size 36} {BUFx16f_ASAP7_75t_L}}
  {{-sink_clustering_size 44} {BUFx16f_ASAP7_75t_L}}
  {{-sink_clustering_size 52} {BUFx16f_ASAP7_75t_L}}
  {{-sink_clustering_size 56} {BUFx16f_ASAP7_75t_L}}
}
# Root buffers tried at the tree stage, and the range in ps at SS and the SS over FF ratio of the
# shifts that they gave on the trials, as the choice of tree assumes them
set root_trims {BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_L
                BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_R
                BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_R}
set trim_range {-4.0 15.0}
set trim_ratio 3.0

# The 1.0 layouts' means on extracted wires, in ps, which the route stage aims at by the
# flavours of each clock's root buffer and the buffers that it drives
set clock_extracted {
  base {clk_core {ss 363.4 ff 216.3} clk_reg {ss 75.0 ff 41.4}}
  narrow {clk_core {ss 358.8 ff 211.8} clk_reg {ss 77.7 ff 43.0}}
}
# Port registers of clk_core: bound on their offset from the mean arrival, in ps, at the tree
# stage (sign-off allows 5% of the period), and the rounds spent on it
set port_skew_bound 20
set port_skew_rounds 6
set macro_clock_pins {clk wclk rclk}
set macro_clock_lead 40
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_feed BUFx12_ASAP7_75t_L

# Repair margins, in ps: setup above the sign-off floor, which the last repair on extracted
# wires also keeps when it gives slack back for area, hold at the tree stage and on the global
# routes for the extracted wires to come, and the last hold repair 1 ps over the hold target
# The hold margin covers the worst 1% of the drift from global-route estimates to extraction at
# endpoints near it, 1.9 ps for scan inputs and 3.6 to 4.5 ps for data, SRAM and port paths
# (runs/033); one margin serves, because the repair takes one for all endpoints.
set setup_margin 30
set hold_setup_margin 30
set hold_margin 4
set routed_hold_margin 7
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.3
set route_threads 12

# Fill
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Read the kit and the design of one stage
proc read_kit {} {
  global tech_lef cell_lefs macro_lefs slow_libs threads
  set_thread_count $threads
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  foreach lib $slow_libs { read_liberty $lib }
}

# Read the kit at both corners, for the stages from the clock tree on
proc read_kit_corners {} {
  global tech_lef cell_lefs macro_lefs slow_libs fast_libs threads
  set_thread_count $threads
  define_corners ss ff
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  foreach lib $slow_libs { read_liberty -corner ss $lib }
  foreach lib $fast_libs { read_liberty -corner ff $lib }
}

# Read a stage behind the tree, and time it on estimated wires before the constraints are
# read, so that the port budgets take the register nearest the mean arrival of these wires
proc read_stage_corners {stage} {
  global build design sdc platform dont_use clock_wire_layer
  read_kit_corners
  read_db $build/$stage/$design.odb
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $sdc
}

proc read_stage {stage {constraints 1}} {
  global build design sdc platform dont_use
  read_kit
  read_db $build/$stage/$design.odb
  if {$constraints} { read_sdc $sdc }
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

# Run the tool layer's settings for a step, where it has any
proc run_hook {step} {
  if {![info exists ::env(FLOW_HOOKS)]} return
  set hook [file join $::env(FLOW_HOOKS) $step.tcl]
  if {[file exists $hook]} { uplevel #0 [list source $hook] }
}

# Synchronizer first stages, which no chain may end on
set sync_first_stage {*.meta$*}

# Net of a port, made if the port has none
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Follow a clock pin back to its clock port, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set iterm $input }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
}

# End no chain on a synchronizer's first stage, which would let the scan-out path reach it
proc settle_end {chain} {
  global sync_first_stage
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $sync_first_stage [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} { error "a scan chain holds only synchronizer stages" }
  if {$index != $last} {
    set keep [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $keep
  }
  return $chain
}
