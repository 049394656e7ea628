# Late receive clock root

# Put eight delay cells between the receive clock mux and its tree, so that
# rx_clk arrives far beyond its insertion limit
set root [[[[ord::get_db_block] findInst u_core.u_rx_clock_mux.u_cell] findITerm X] getNet]
for {set stage 0} {$stage < 8} {incr stage} {
  insert_buffer -net [sta::find_net [$root getName]] -buffer_cell sg13g2_dlygate4sd3_1 \
    -buffer_name late_receive_root_$stage -net_name late_receive_root_$stage
}
puts "Delay cells planted after [$root getName]: 8"
