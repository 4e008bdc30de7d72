#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

work=build/checks/faults
checks=signoff/checks
rm -rf "$work"
mkdir -p "$work"
python3 tests/checks/make_test_designs.py "$work" || exit 1
export TILE_LEF=$work/tsc_tile.lef TILE_DEF=$work/tile.def
settings=tests/checks/test_settings.tcl
tile=$work/tile.def
top=$work/top.def

passed=0
failed=0

# run NAME pass|fail MESSAGE COMMAND...
# A failure must exit non-zero, end on a FAIL verdict and print MESSAGE.
run() {
  local name=$1 expect=$2 message=$3
  shift 3
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^CHECK [a-z_]+ (PASS|FAIL) ' "$log" | tail -n 1)
  local good=0
  if [ "$expect" = pass ]; then
    [ $status -eq 0 ] && [[ $verdict == *" PASS "* ]] && good=1
  else
    [ $status -ne 0 ] && [[ $verdict == *" FAIL "* ]] && grep -qF -- "$message" "$log" && good=1
  fi
  if [ $good = 1 ]; then
    passed=$((passed + 1))
    printf 'ok     %-26s %s\n' "$name" "$verdict"
  else
    failed=$((failed + 1))
    printf 'WRONG  %-26s expected %s "%s", exit %d: %s\n' "$name" "$expect" "$message" $status "$verdict"
  fi
}

# bad NAME BASE < EDITS: a faulty copy of BASE in $work/NAME.def
bad() {
  python3 tests/checks/edit_def.py "$2" "$work/$1.def" || exit 1
}

floorplan="$checks/check_floorplan.tcl"

# GOOD DESIGNS
run tile_good pass "" $floorplan tsc_tile $tile place $settings
run tile_routed_good pass "" $floorplan tsc_tile $work/tile_routed.def place $settings
run top_good pass "" $floorplan tsc_top $top place

# MISSING AND BROKEN INPUTS
run missing_def fail "missing input" $floorplan tsc_tile $work/nothing.def place $settings
run missing_tile_lef fail "missing input" env TILE_LEF=$work/nothing.lef $floorplan tsc_top $top place
head -c 20000 $tile > $work/truncated.def
run truncated_def fail "stopped without a verdict" $floorplan tsc_tile $work/truncated.def place $settings
bad no_pins $tile <<< "drop-section PINS"
run no_pins_section fail "clk is not placed" $floorplan tsc_tile $work/no_pins.def place $settings
run unknown_stage fail "no bounds for stage floorplanning" $floorplan tsc_tile $tile floorplanning $settings
run wrong_level fail "does not hold tsc_top" $floorplan tsc_top $tile place

# UTILIZATION
run utilization_low fail "is not within 55 to 62% at route" $floorplan tsc_tile $tile route
bad unplaced $tile <<< "unplace 'hb1_a[2]\$_DFF_P_'"
run unplaced_cell fail "1 instances not placed" $floorplan tsc_tile $work/unplaced.def place $settings

# PINS
bad tile_pin_north $tile <<< "pin win_data[0] 1000 97181"
run tile_pin_north fail "win_data[0] is not on the south edge" $floorplan tsc_tile $work/tile_pin_north.def place $settings
bad tile_pin_m4 $tile <<< "pin-layer win_data[1] M4"
run tile_pin_m4 fail "win_data[1] is on M4" $floorplan tsc_tile $work/tile_pin_m4.def place $settings
bad top_pin_south $top <<< "pin ddc_data[0] 150000 35"
run top_pin_wrong_side fail "ddc_data[0] is not on the north edge" $floorplan tsc_top $work/top_pin_south.def place
bad top_pin_unlisted $top <<< "rename adc_valid debug_valid"
run top_pin_no_rule fail "debug_valid has no side rule" $floorplan tsc_top $work/top_pin_unlisted.def place

# ROUTING LAYERS
bad tile_pin_m6 $tile <<< "pin-layer win_data[2] M6"
run tile_pin_m6 fail "pin win_data[2] on M6" $floorplan tsc_tile $work/tile_pin_m6.def place $settings
sed 's/ROUTED M3/ROUTED M6/' $work/tile_routed.def > $work/tile_wire_m6.def
run tile_wire_m6 fail "net clk on M6" $floorplan tsc_tile $work/tile_wire_m6.def place $settings
sed 's/ROUTED M3 \(.*\))/ROUTED M3 \1) VIA34/' $work/tile_routed.def > $work/tile_via34.def
run tile_via_m4_good pass "" $floorplan tsc_tile $work/tile_via34.def place $settings
sed 's/ROUTED M3 \(.*\))/ROUTED M5 \1) VIA56/' $work/tile_routed.def > $work/tile_via56.def
run tile_via_m6 fail "net clk on M6" $floorplan tsc_tile $work/tile_via56.def place $settings
bad top_pin_m8 $top <<< "pin-layer scan_out[0] M8"
run top_pin_m8 fail "pin scan_out[0] on M8" $floorplan tsc_top $work/top_pin_m8.def place

# MACROS
bad tile_flipped $top <<< "orient g_lane[0].u_tile MX"
run tile_flipped fail "g_lane[0].u_tile in the north row is MX" $floorplan tsc_top $work/tile_flipped.def place
bad capture_r0 $top <<< "orient u_capture.g_capture_ram[1].u_sram.u_ram R0"
run capture_sram_r0 fail "u_capture.g_capture_ram[1].u_sram.u_ram is R0, expected MY" $floorplan tsc_top $work/capture_r0.def place
bad bank1_inward $top <<< "place u_loop.u_snapshot.g_bank1[2].u_snapshot_ram.u_ram 390000 79200"
run bank1_off_edge fail "g_bank1[2].u_snapshot_ram.u_ram is not at the east edge" $floorplan tsc_top $work/bank1_inward.def place
bad bank0_r0 $top <<< "orient u_loop.u_snapshot.g_bank0[3].u_snapshot_ram.u_ram R0"
run bank0_r0 fail "g_bank0[3].u_snapshot_ram.u_ram is R0, expected MY" $floorplan tsc_top $work/bank0_r0.def place
bad die_aspect $top <<< "die 410400 205740"
run die_not_2_to_1 fail "not 2:1" $floorplan tsc_top $work/die_aspect.def place

# KEEP-OUTS
bad stray_cell $top <<< "add-cell stray_inv INVx1_ASAP7_75t_L 65000 50000"
run stray_cell_in_channel fail "cell stray_inv stands in channel" $floorplan tsc_top $work/stray_cell.def place
bad no_blockage $top <<< "drop-blockage 4"
run channel_unblocked fail "is not covered by a placement blockage" $floorplan tsc_top $work/no_blockage.def place
bad wide_channel $top <<EOF
place g_lane[14].u_tile 331704 105570
place g_lane[15].u_tile 331704 2430
EOF
run channel_too_wide fail "is 10.728 um wide" $floorplan tsc_top $work/wide_channel.def place

# SCAN
bad plain_flop $tile <<'EOF'
master hb1_a[0]$_DFF_P_ DFFHQNx1_ASAP7_75t_L
term hb1_a[0]$_DFF_P_ SI -
term hb1_a[0]$_DFF_P_ SE -
EOF
run plain_flop fail 'hb1_a[0]$_DFF_P_ is a DFFHQNx1_ASAP7_75t_L' $floorplan tsc_tile $work/plain_flop.def place $settings
{
  for lane in 0 1 2 3; do
    for register in win_q hb1_a hb2_a sub1_d sub2_d mul1_p mul2_p mul3_p sum1_s sum2_s sum3_s sum4_s out_q; do echo "term '$register[$lane]\$_DFF_P_' SI -"; done
    echo "term 'coef_shadow[$lane]\$_DFFE_PP_' SI -"
    echo "term 'coef_active[$lane]\$_DFFE_PP_' SI -"
    echo "term 'coef_active[$lane]\$_DFFE_PP_' QN coef_active_${lane}_qn"
    echo "add-cell scan_tie_$lane TIELOx1_ASAP7_75t_L $((20000 + lane * 1000)) 1080"
    echo "term scan_tie_$lane L scan_out[$lane]"
  done
} | bad tile_unstitched $tile
run tile_not_stitched fail "chains not stitched" $floorplan tsc_tile $work/tile_unstitched.def place $settings
run tile_prestitch_good pass "" $floorplan tsc_tile $work/tile_unstitched.def prestitch $settings
bad unbalanced $tile <<'EOF'
term coef_active[2]$_DFFE_PP_ QN moved_chain_net
term coef_active[3]$_DFFE_PP_ SI moved_chain_net
term coef_active[3]$_DFFE_PP_ QN scan_out[2]
term coef_shadow[3]$_DFFE_PP_ QN scan_out[3]
EOF
run chains_unbalanced fail "chains on clk differ by 14.3%" $floorplan tsc_tile $work/unbalanced.def place $settings
bad tile_sync_end $tile <<< "rename coef_active[1]\$_DFFE_PP_ u_tx.u_sync.sync_stage1\$_DFF_P_"
run chain_ends_on_sync fail "chain 1 ends on synchronizer stage u_tx.u_sync.sync_stage1" $floorplan tsc_tile $work/tile_sync_end.def place $settings
bad top_reset_sync_end $top <<< "rename u_apb.prdata[0]\$_DFFE_PP_ u_prst_sync.sync1\$_DFF_P_"
run top_ends_on_reset_sync fail "chain 8 ends on synchronizer stage u_prst_sync.sync1" $floorplan tsc_top $work/top_reset_sync_end.def place
bad mixed_clocks $top <<< "term u_apb.scratch[0]\$_DFFE_PP_ CLK clk"
run chain_mixes_clocks fail "chain 8 mixes clocks" $floorplan tsc_top $work/mixed_clocks.def place
bad chain_open $top <<< "term dist_a[0]\$_DFF_P_ SI -"
run chain_open fail "chain 0 open" $floorplan tsc_top $work/chain_open.def place
{
  for chain in 0 1 2 3 4 5 6 7 8; do
    echo "add-cell scan_tie_$chain TIELOx1_ASAP7_75t_L $((40000 + chain * 1000)) 100170"
  done
  for register in 'in_reg_data[0]$_SDFF_PP0_' 'dist_a[0]$_DFF_P_' 'dist_b[0]$_DFF_P_' 'coef_bus_data[0]$_SDFF_PP0_' \
      'u_apb.scratch[0]$_DFFE_PP_' 'u_apb.scratch[1]$_DFFE_PP_' 'u_apb.prdata[0]$_DFFE_PP_'; do
    echo "term '$register' SI -"
  done
  for chain in 2 3 4 5 6 7; do
    echo "term 'pass_mid_data[$chain]\$_DFF_P_' SI -"
    echo "term 'pass_exit_data[$chain]\$_DFF_P_' SI -"
    echo "term 'pass_exit_data[$chain]\$_DFF_P_' QN pass_exit_${chain}_qn"
  done
  echo "term 'dist_a[0]\$_DFF_P_' QN dist_a_0_qn"
  echo "term 'coef_bus_data[0]\$_SDFF_PP0_' QN coef_bus_0_qn"
  echo "term 'u_apb.prdata[0]\$_DFFE_PP_' QN prdata_0_qn"
  for chain in 0 1 2 3 4 5 6 7 8; do echo "term scan_tie_$chain L scan_out[$chain]"; done
} | bad top_unstitched $top
run top_not_stitched fail "chains not stitched" $floorplan tsc_top $work/top_unstitched.def place
run top_prestitch_good pass "" $floorplan tsc_top $work/top_unstitched.def prestitch

# VT MIX
run vt_tile_good pass "" $checks/check_vt.tcl tsc_tile $tile
run vt_top_good pass "" $checks/check_vt.tcl tsc_top $top
sed '/^COMPONENTS/,/^END COMPONENTS/ s/INVx1_ASAP7_75t_L/INVx1_ASAP7_75t_SL/' $tile > $work/tile_slvt.def
run vt_too_much_slvt fail "SLVT of 124 cells in tsc_tile, at most 32% allowed" $checks/check_vt.tcl tsc_tile $work/tile_slvt.def
run vt_missing_def fail "missing input" $checks/check_vt.tcl tsc_tile $work/nothing.def

# FANOUT
run fanout_tile_good pass "" $checks/check_fanout.tcl tsc_tile $work/tile_routed.def
run fanout_top_placed_good pass "" $checks/check_fanout.tcl tsc_top $top placed
run fanout_not_routed fail "is not routed" $checks/check_fanout.tcl tsc_tile $tile
for load in $(seq 1 13); do echo "add-cell extra_load_$load INVx1_ASAP7_75t_L $((100000 + load * 200)) 100440"; echo "term extra_load_$load A dist_b_0"; done \
  | bad fanout_25 $top
run fanout_over_24 fail "1 of 4 registers" $checks/check_fanout.tcl tsc_top $work/fanout_25.def placed
bad no_coefficients $tile <<EOF
rename coef_active cf_active
rename coef_shadow cf_shadow
EOF
run fanout_no_register fail "no register of tsc_tile matches" $checks/check_fanout.tcl tsc_tile $work/no_coefficients.def placed

# STAGE SLACK
# slow_chain CELLS NET REGISTER PIN: a chain of inverters from NET into the register's pin.
slow_chain() {
  local net=$2 cell prefix=slow_${3%%[*}
  for cell in $(seq 1 $1); do
    echo "add-cell ${prefix}_$cell INVx1_ASAP7_75t_L $((10000 + (cell % 20) * 300)) $((40000 + slow_row * 270))"
    echo "term ${prefix}_$cell A $net"
    net=${prefix}_net_$cell
    echo "term ${prefix}_$cell Y $net"
    if [ $((cell % 20)) = 19 ]; then slow_row=$((slow_row + 1)); fi
  done
  echo "term '$3' $4 $net"
  slow_row=$((slow_row + 1))
}
sdc=tests/checks/test_tile.sdc
run slack_good pass "" $checks/check_stage_slack.tcl $tile $sdc
slow_row=0
slow_chain 40 sub2_d_0_d 'mul1_p[0]$_DFF_P_' D | bad slow_mul $tile
run slack_spread fail "worst slacks spread over" $checks/check_stage_slack.tcl $work/slow_mul.def $sdc
# Every stage but sum2 is slowed alike, so sum2 alone lies above the band while the worst of sum1 to sum4
# stays with the rest.
{
  slow_row=0
  previous='win_data[0]'
  for stage in win_q hb1_a hb2_a sub1_d sub2_d mul1_p mul2_p mul3_p sum1_s sum2_s sum3_s sum4_s out_q; do
    if [ $stage != sum2_s ]; then slow_chain 40 "$previous" "$stage[0]\$_DFF_P_" D; fi
    previous=${stage}_0_d
  done
} | bad slow_but_sum2 $tile
run slack_one_stage_above fail "to sum2" $checks/check_stage_slack.tcl $work/slow_but_sum2.def $sdc
slow_row=0
slow_chain 40 'coef_data[0]' 'coef_shadow[0]$_DFFE_PP_' D | bad slow_coefficient $tile
run slack_coefficient_outside pass "" $checks/check_stage_slack.tcl $work/slow_coefficient.def $sdc
bad no_sub_stage $tile <<< "rename sub1_d tmp1_d"
run slack_missing_stage fail "no timed endpoint in stage sub1" $checks/check_stage_slack.tcl $work/no_sub_stage.def $sdc
run slack_missing_sdc fail "missing input" $checks/check_stage_slack.tcl $tile $work/nothing.sdc
run slack_missing_spef fail "missing input" $checks/check_stage_slack.tcl $tile $sdc $work/nothing.spef
bad clock_buffer $tile <<EOF
add-cell clk_root BUFx4_ASAP7_75t_L 20000 1080
term clk_root A clk
term clk_root Y clk_spare
EOF
run slack_tree_good pass "" $checks/check_stage_slack.tcl $work/clock_buffer.def tests/checks/test_tile_tree.sdc

# PASS-THROUGH
pass=$work/pass.def
passing="$checks/check_pass_through.tcl"
run pass_good pass "" $passing $pass $settings
run pass_missing_def fail "missing input" $passing $work/nothing.def $settings
bad pass_two_registers $pass <<< "term 'pass_exit_data[0]\$_DFF_P_' D pass_entry_0_d"
run pass_two_registers fail "dac_out_data[0] passes 2 registers, expected 3" $passing $work/pass_two_registers.def $settings
bad pass_gate $pass <<< "master pass_mid_inv_1 NAND2x1_ASAP7_75t_L"
run pass_through_gate fail "dac_out_data[1]: passes pass_mid_inv_1 (NAND2x1_ASAP7_75t_L)" $passing $work/pass_gate.def $settings
bad pass_inverted $pass <<< "master pass_mid_inv_0 BUFx2_ASAP7_75t_L"
run pass_inverted fail "dac_out_data[0] is the complement of dac_in_data[0]" $passing $work/pass_inverted.def $settings
bad pass_swapped $pass <<EOF
term 'pass_entry_data[0]\$_DFF_P_' D dac_in_data[1]
term 'pass_entry_data[1]\$_DFF_P_' D dac_in_data[0]
EOF
run pass_bits_swapped fail "dac_out_data[0] comes from dac_in_data[1], not dac_in_data[0]" $passing $work/pass_swapped.def $settings
bad pass_no_reset $pass <<EOF
term mid_valid_gate B -
master mid_valid_gate INVx1_ASAP7_75t_L
EOF
run pass_valid_no_reset fail "reset gates 0/1/0/1 from the output, expected 0/1/1/1" $passing $work/pass_no_reset.def $settings
bad pass_gate_data $pass <<< "term exit_valid_gate B dac_in_valid"
run pass_valid_gate_data fail "dac_out_valid: passes exit_valid_gate (NOR2x1_ASAP7_75t_L)" $passing $work/pass_gate_data.def $settings
bad pass_no_port $pass <<< "rename dac_out_valid dac_valid_out"
run pass_missing_port fail "no port dac_out_valid" $passing $work/pass_no_port.def $settings
run pass_width fail "2 dac_out_data ports, expected 256" $passing $pass

# FLAT TIMING
# The check links from Liberty alone, which the layout tool does and OpenROAD does not.
layout_tool=$(printf 'layout-tool:\n\t@echo $(PNR_EXE)\n' | make -s --no-print-directory -f tools/tools.mk -f - layout-tool)
flat="env OPENROAD=$layout_tool $checks/check_flat_timing.tcl"
netlists="$work/flat_top.v $work/flat_top.spef $work/flat_tile.v"
sed 's/-period 740.7/-period 100/' $work/flat.sdc > $work/flat_fast.sdc
sed 's/-hold 8 /-hold 300 /' $work/flat.sdc > $work/flat_hold.sdc
sed 's/g_lane\[15\]/g_lane[16]/' $work/flat_top.v > $work/flat_top_lane16.v
run flat_setup_good pass "" $flat SS $netlists $work/flat_tile.spef $work/flat.sdc
run flat_hold_good pass "" $flat FF $netlists $work/flat_tile.spef $work/flat.sdc
run flat_setup_negative fail "SS setup WNS -193.9 ps" $flat SS $netlists $work/flat_tile.spef $work/flat_fast.sdc
run flat_hold_negative fail "FF hold WNS -263.5 ps" $flat FF $netlists $work/flat_tile.spef $work/flat_hold.sdc
run flat_unannotated fail "16 loaded drivers without parasitics" $flat SS $netlists $work/flat_tile_partial.spef $work/flat.sdc
run flat_tile_missing fail "g_lane[0].u_tile is linked as tsc_tile, not as the tile module" \
  $flat SS $work/flat_top.v $work/flat_top.spef $work/flat_tile_renamed.v $work/flat_tile.spef $work/flat.sdc
run flat_lane_missing fail "no instance g_lane[15].u_tile" \
  $flat SS $work/flat_top_lane16.v $work/flat_top.spef $work/flat_tile.v $work/flat_tile.spef $work/flat.sdc
run flat_missing_spef fail "missing input" $flat SS $netlists $work/nothing.spef $work/flat.sdc
run flat_typical_corner fail "usage" $flat TT $netlists $work/flat_tile.spef
run flat_openroad fail "link failed" env OPENROAD=openroad $checks/check_flat_timing.tcl SS $netlists $work/flat_tile.spef $work/flat.sdc

# The SPEF writer prints no verdict: a missing database must stop it with an error.
INPUT=$work/nothing.odb OUTPUT=$work/spef_missing.v OUTPUT_SPEF=$work/spef_missing.spef \
  $layout_tool -no_init -no_splash -threads 1 -exit $checks/write_spef.tcl > $work/spef_missing.log 2>&1
status=$?
if [ $status -ne 0 ] && grep -qF "missing input $work/nothing.odb" $work/spef_missing.log && [ ! -e $work/spef_missing.spef ]; then
  passed=$((passed + 1))
  printf 'ok     %-26s exit %d: %s\n' spef_missing_odb $status "$(grep -m1 'missing input' $work/spef_missing.log)"
else
  failed=$((failed + 1))
  printf 'WRONG  %-26s expected an error on the missing database, exit %d\n' spef_missing_odb $status
fi

# LATENCY
latency=$checks/check_latency.py
printf 'workload: start\nFIGURE latency_cycles 16\nFIGURE skew_update_cycles 256\n' > $work/latency_good.txt
run latency_good pass "" $latency $work/latency_good.txt
printf 'workload: start\nFIGURE skew_update_cycles 256\n' > $work/latency_missing.txt
run latency_line_missing fail "no line 'FIGURE latency_cycles N'" $latency $work/latency_missing.txt
printf 'FIGURE latency_cycles 17\n' > $work/latency_17.txt
run latency_not_specified fail "not the specified 16" $latency $work/latency_17.txt
printf 'FIGURE latency_cycles 24\n' > $work/latency_24.txt
run latency_over_bound fail "more than the bound of 20" $latency $work/latency_24.txt
printf 'FIGURE latency_cycles sixteen\n' > $work/latency_garbled.txt
run latency_unparsed fail "unparsed line 1" $latency $work/latency_garbled.txt
printf 'FIGURE latency_cycles 16\nFIGURE latency_cycles 15\n' > $work/latency_two.txt
run latency_differs fail "latency differs between runs" $latency $work/latency_two.txt
run latency_missing_log fail "missing input" $latency $work/nothing.log

# HAND-OFF TIMING
handoff=$checks/check_handoff_timing.py
cat > $work/handoff_report.json <<'END'
{"figures": {"setup_slack_func_SS_ns": 0.0564, "hold_slack_func_FF_ns": 0.0064,
             "setup_slack_shift_SS_ns": 9.3157, "hold_slack_shift_FF_ns": 0.0064}}
END
handoff_lines() {
    printf 'HANDOFF tsc_tile func SS setup %s ps\nHANDOFF tsc_tile func FF hold 6.400 ps\n' "$1"
    printf 'HANDOFF tsc_tile shift SS setup 9315.700 ps\nHANDOFF tsc_tile shift FF hold 6.400 ps\n'
}
handoff_lines 56.300 > $work/handoff_good.txt
run handoff_good pass "" $handoff $work/handoff_good.txt tsc_tile=$work/handoff_report.json
handoff_lines 54.100 > $work/handoff_far.txt
run handoff_setup_differs fail "tsc_tile func SS setup differs by -2.300 ps" $handoff $work/handoff_far.txt \
  tsc_tile=$work/handoff_report.json
head -n 3 $work/handoff_good.txt > $work/handoff_short.txt
run handoff_session_missing fail "no session for tsc_tile shift FF hold" $handoff $work/handoff_short.txt \
  tsc_tile=$work/handoff_report.json
handoff_lines n/a > $work/handoff_garbled.txt
run handoff_unparsed fail "unparsed line 1" $handoff $work/handoff_garbled.txt tsc_tile=$work/handoff_report.json
run handoff_no_report fail "cannot read the figures" $handoff $work/handoff_good.txt tsc_tile=$work/nothing.json

# HOLD CELLS
holds=flow/common/hold_count.py
hold=$work/hold.def
run hold_good pass "" $holds $hold --max hold_cells.total=10 --max hold_cells.scan_link=3 --max scan_links.crossing=1
cat > $work/hold_expected.txt <<'END'
HOLD hold_cells.scan_link 3
HOLD hold_cells.pass_entry 1
HOLD hold_cells.converter_input 1
HOLD hold_cells.output_port 1
HOLD hold_cells.sram_input 2
HOLD hold_cells.tile_input 1
HOLD hold_cells.other 1
HOLD hold_cells.total 10
HOLD scan_links.within 2
HOLD scan_links.within.hold_cells 2
HOLD scan_links.crossing 1
HOLD scan_links.crossing.hold_cells 1
HOLD scan_links.crossing.buffers 1
HOLD scan_links.from_tile 1
HOLD scan_links.from_port 1
HOLD scan_links.from_port.inverters 1
END
missing=$(grep -vxFf $work/hold_good.log $work/hold_expected.txt)
if [ -z "$missing" ]; then
  passed=$((passed + 1))
  printf 'ok     %-26s %d figures as built\n' hold_figures "$(wc -l < $work/hold_expected.txt)"
else
  failed=$((failed + 1))
  printf 'WRONG  %-26s not reported: %s\n' hold_figures "$(echo $missing)"
fi
run hold_missing_def fail "missing input $work/nothing.def" $holds $work/nothing.def
head -c $(($(wc -c < $hold) - 400)) $hold > $work/hold_truncated.def
run hold_truncated_def fail "ends inside its NETS section, truncated" $holds $work/hold_truncated.def
bad hold_no_nets $hold <<< "drop-section NETS"
run hold_no_nets fail "has no NETS section" $holds $work/hold_no_nets.def
sed 's/^\(    - hold0\) HB2xp67_ASAP7_75t_L/\1/' $hold > $work/hold_unparsed.def
run hold_unparsed fail "unparsed statement in COMPONENTS: - hold0 + PLACED" $holds $work/hold_unparsed.def
run hold_over_bound fail "hold_cells.scan_link 3 over the bound of 2" $holds $hold --max hold_cells.scan_link=2
run hold_unknown_figure fail "bound on an unknown figure: hold_cells.scan" $holds $hold --max hold_cells.scan=3
bad hold_rvt $hold <<< "master hold2 HB1xp67_ASAP7_75t_R"
run hold_unknown_master fail "no LEF macro for HB1xp67_ASAP7_75t_R" $holds $work/hold_rvt.def
bad hold_gate $hold <<< "master hold9 NAND2x1_ASAP7_75t_L"
run hold_cell_gate fail "hold9 matches the hold pattern but is a NAND2x1_ASAP7_75t_L" $holds $work/hold_gate.def
run hold_none fail 'matches the hold pattern delay\d+' $holds $hold --hold-pattern 'delay\d+'
for register in 'dist_a[0]$_DFF_P_' 'in_reg_data[0]$_SDFF_PP0_' 'pass_entry_data[0]$_DFF_P_' \
    'u_loop.u_lms.hold[0][0]$_DFF_P_' 'out_reg_data[0]$_DFF_P_'; do
  echo "master '$register' DFFHQNx1_ASAP7_75t_L"
  echo "term '$register' SI -"
  echo "term '$register' SE -"
done | bad hold_no_scan $hold
run hold_no_scan_flop fail "no scan flop in $work/hold_no_scan.def" $holds $work/hold_no_scan.def

# FLOW RESULTS
# flow_copy NAME: a copy of the placed test result in $work/NAME, to be damaged by the caller.
flow_copy() {
    rm -rf "$work/$1"
    cp -r tests/checks/flow "$work/$1"
}
flow="$checks/check_flow.py --pending $work/nothing.pending --accepted $work/nothing.accepted --messages tools/flow_messages.txt"
stages="floorplan place"
run flow_good pass "" $flow tsc_tile tests/checks/flow $stages
flow_copy flow_setup
sed -i 's/^worst slack max 21.4$/worst slack max -3.5/' $work/flow_setup/reports/place.rpt
run flow_negative_setup fail "worst -3.5 ps at SS" $flow tsc_tile $work/flow_setup $stages
printf 'flow/tsc_tile:setup  the clock tree is not built yet\n' > $work/flow.pending
run flow_setup_pending pass "" $checks/check_flow.py --pending $work/flow.pending tsc_tile $work/flow_setup $stages
flow_copy flow_hold
sed -i 's/^worst slack min 8.2$/worst slack min -1.0/' $work/flow_hold/reports/place.rpt
run flow_negative_hold fail "failing: hold" $flow tsc_tile $work/flow_hold $stages
flow_copy flow_sdc
sed -i "1i [WARNING STA-0363] pin 'u_core/nothing/D' not found." $work/flow_sdc/logs/place.log
run flow_sdc_no_match fail "failing: sdc" $flow tsc_tile $work/flow_sdc $stages
flow_copy flow_unconstrained
sed -i '/^== Unconstrained endpoints$/a Warning: There is 1 unconstrained endpoint.\n  u_out/sum_reg/D' $work/flow_unconstrained/reports/place.rpt
run flow_unconstrained fail "failing: unconstrained" $flow tsc_tile $work/flow_unconstrained $stages
printf 'tsc_tile:u_out/sum_reg/D  test row\n' > $work/flow.accepted
run flow_unconstrained_accepted pass "" $checks/check_flow.py --pending $work/nothing.pending --accepted $work/flow.accepted \
  tsc_tile $work/flow_unconstrained $stages
run flow_accepted_stale fail "names no unconstrained endpoint" $checks/check_flow.py --pending $work/nothing.pending \
  --accepted $work/flow.accepted tsc_tile tests/checks/flow $stages
printf 'tsc_tile:u_out/sum_reg/D\n' > $work/flow_reasonless.accepted
run flow_accepted_no_reason fail "unparsed line 1" $checks/check_flow.py --pending $work/nothing.pending \
  --accepted $work/flow_reasonless.accepted tsc_tile $work/flow_unconstrained $stages
flow_copy flow_unnamed
sed -i '/^== Unconstrained endpoints$/a Warning: There are 3 unconstrained endpoints.' $work/flow_unnamed/reports/place.rpt
run flow_unconstrained_unnamed fail "3 unconstrained endpoints counted, 0 named" $flow tsc_tile $work/flow_unnamed $stages
flow_copy flow_no_supply
sed -i '/^== Supply$/d' $work/flow_no_supply/reports/place.rpt
run flow_supply_unreported fail "supply         FAIL  not reported" $flow tsc_tile $work/flow_no_supply $stages
flow_copy flow_unparsed
sed -i 's/^worst slack min 8.2$/worst slack min n\/a/' $work/flow_unparsed/reports/place.rpt
run flow_unparsed_report fail "unparsed report" $flow tsc_tile $work/flow_unparsed $stages
flow_copy flow_unfinished
: > $work/flow_unfinished/logs/place.log
run flow_unfinished_log fail "unfinished log" $flow tsc_tile $work/flow_unfinished $stages
run flow_missing_report fail "missing input" $flow tsc_tile $work/flow_unfinished floorplan cts

echo "$passed as expected, $failed wrong"
[ $failed -eq 0 ]
