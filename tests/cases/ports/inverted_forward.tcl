# Inverted forwarded clock

# Put an inverter ahead of the tx_clk_out pad, so that the pin's rising edge
# comes from the falling edge of tx_clk
set block [ord::get_db_block]
set pad [$block findInst u_pad_tx_clk_out]
set pad_input [$pad findITerm c2p]
set net [$pad_input getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_8] inverted_forward]
$inverter setLocation {*}[$pad getLocation]
$inverter setPlacementStatus PLACED
set inverted [odb::dbNet_create $block inverted_forward]
$pad_input disconnect
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$pad_input connect $inverted
puts "Inverter planted ahead of u_pad_tx_clk_out"
