# ASAP7 FILES
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_rc $kit_dir/setRC.tcl
set kit_rcx_rules $kit_dir/rcx_patterns.rules
set kit_tracks $kit_dir/openRoad/make_tracks.tcl
set kit_site asap7sc7p5t

# LVT comes first: its library sets the units, and its cells are the default for new buffers.
set kit_vts {LVT SLVT}
set kit_cell_lefs {}
foreach vt $kit_vts {
  lappend kit_cell_lefs $kit_dir/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}

proc kit_libs {corner} {
  set libs {}
  foreach vt $::kit_vts {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}_${corner}_nldm_220123.lib] {
      lappend libs $::kit_dir/lib/NLDM/asap7sc7p5t_$file
    }
  }
  return $libs
}

# CELLS
set kit_tap TAPCELL_ASAP7_75t_L
set kit_port_buffer BUFx2_ASAP7_75t_L
set kit_clock_buffer BUFx12f_ASAP7_75t_L
# Plain fillers of each threshold, which rows of that threshold take. Decap cells placed after routing can
# break spacing to the wires.
set kit_fillers {}
foreach vt $kit_vts {
  lappend kit_fillers FILLER_ASAP7_75t_[string map {VT {}} $vt] FILLERxp5_ASAP7_75t_[string map {VT {}} $vt]
}

# The smallest cells crowd the router, as in the stock platform. DFFHQx4 and the flops with a set or clear
# have no scan twin.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Synthesis leaves the scan flops to the scan swap and latches to the RTL. It infers no clock gates, and
# keeps those that the RTL instantiates.
set kit_synth_dont_use [concat $kit_dont_use {SDF* DHL* DLL* DFFLQN*}]
