# Scan shift hold of csw_chip
set flow_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl

read_db $build/5_cts_func.odb
set block [ord::get_db_block]

proc pin_of {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set ::clock_tree_built 1
set_signal_layers
set_clock_layers
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}

# Time the shift mode alone
# The functional constraints hold scan_en at 0, so the scan data pins are
# untimed there. The shift mode runs every register on core_clk through the
# clock muxes, and its hold is repaired here with a margin for routing.
read_constraints constraints/csw_chip_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "5_cts_shift: worst hold slack before repair %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/5_cts_shift_hold_before.rpt

# Keep the resizer off the receive pad nets
# It stops with RSZ-3009 when it buffers a pad's output. The scan inputs on
# those nets get their delay cells below.
set pad_nets {}
foreach port [get_ports {rx_data[*]}] {
  set pad [$block findInst u_pad_[regsub {\[(\d+)\]} [get_full_name $port] {_\1}]]
  lappend pad_nets [[$pad findITerm p2c] getNet]
}
foreach net $pad_nets {
  set_dont_touch [sta::find_net [$net getName]]
}

# Repair shift hold
repair_timing -hold -hold_margin 0.05

# Delay the scan inputs
# Each chain's first scan data pin hangs on a receive pad net. Delay cells go
# in front of that pin alone, so the functional receive path keeps its delay.
foreach net $pad_nets {
  unset_dont_touch [sta::find_net [$net getName]]
}
set scan_inputs 0
foreach net $pad_nets {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCD"} {
      continue
    }
    set pin [pin_of $iterm]
    set stages 0
    while {$stages < 16} {
      estimate_parasitics -placement
      set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
      if {$path eq "" || [get_property $path slack] >= 0.05} {
        break
      }
      lassign [$iterm getAvgXY] found x y
      insert_buffer -net [sta::find_net [[$iterm getNet] getName]] -load_pins [list $pin] \
        -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name scan_input_delay_${scan_inputs}_$stages \
        -net_name scan_input_${scan_inputs}_$stages \
        -location [list [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
      incr stages
    }
    puts "Scan input [get_full_name $pin]: $stages delay cells"
    incr scan_inputs
  }
}
puts "Scan inputs delayed: $scan_inputs"

# Legalize and connect the new cells
detailed_placement
if {[catch {check_placement -verbose} message]} {
  error "illegal placement after shift hold repair: $message"
}
global_connect

estimate_parasitics -placement
puts [format "5_cts_shift: worst hold slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/5_cts_shift_hold.rpt

write_db $build/5_cts.odb
