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
# Port registers of clk_core: bound on their offset from the mean arrival, in ps, at the tree
# stage (sign-off allows 5% of the period), and the rounds spent on it
set port_skew_bound 20
set port_skew_rounds 6
set macro_clock_pins {clk wclk rclk}
set macro_clock_lead 40
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_feed BUFx12_ASAP7_75t_L
set hold_margin 12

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
