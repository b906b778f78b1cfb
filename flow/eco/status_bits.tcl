# STATUS bits 8 and 9 (eco/rtl.patch) on release 2.0's top, mapped by hand
# onto the spare gates: nand2 (or a21oi or o21ai with the third input left on
# its tie), nor2, and2, o21ai and one spare scan flop. The flow's README says
# how each cone was read from the release's netlist.

# signals of the release that the change reads
set address_4 [start_net {u_link.u_rx.address[4]$_DFF_PP0_} Q sg13g2_sdfrbpq_1]
set address_3 [start_net {u_link.u_rx.address[3]$_DFF_PP0_} Q sg13g2_sdfrbpq_1]
set address_2 [start_net {u_link.u_rx.address[2]$_DFF_PP0_} Q sg13g2_sdfrbpq_1]
# !(address[1] && address[0]), from the decode of GO_TIMEOUT's write
set not_address_1_0 [start_net u_link._289_ Y sg13g2_nand2_1]
# address[15:5] == 0
set address_high_zero [start_net u_link._282_ Y sg13g2_nor4_1]
# !write_valid, that is !(accept && !first && in_packet)
set not_write [start_net remap4878 X sg13g2_or2_2]
set data_8 [port_net {ctl_in_data[8]} sg13g2_buf_1]
set data_9 [port_net {ctl_in_data[9]} sg13g2_buf_1]
set overwrite_bit [start_net u_link.status_overwrite\$_DFFE_PP0P_ Q sg13g2_sdfrbpq_1]
# Group forming: go, and the two halves of |(enable & ~group), which the
# release's o21ai u_lockstep._271_ joins into all_ready || expired.
set group_go [start_net u_lockstep._277_ Y sg13g2_inv_1]
set missing_low [start_net u_lockstep._261_ Y sg13g2_o21ai_1]
set missing_high [start_net u_lockstep._263_ Y sg13g2_o21ai_1]
# Read mux of bit 9. The RESULT term is res9 && select 6 && the read's
# qualifiers (_0016_, and _0022_ with ctl_out_ready, which comes late); STATUS
# bit 9 takes select 7 (_0107_) with the same qualifiers. The term joins the
# response term (pin C of the bit's nand4), which has time to spare; the
# RESULT term has under 1 ns.
set select_status [start_net u_link.u_tx._0546_ Y sg13g2_nor2_1]
set read_qualifier [start_net u_link.u_tx._0455_ X sg13g2_and3_2]
set read_ready [start_net remap4883 Y sg13g2_nand2_1]
set read_9_term [start_net u_link.u_tx._0612_ Y sg13g2_o21ai_1]

# bit 9: group_partial || (status_partial && !clear); group_partial comes
# from the lockstep, 700 um west, through a buffer
set lockstep {u_lockstep._261_ u_lockstep._263_ u_lockstep._277_}
set not_partial [gate not_partial o21ai [list $missing_low $missing_high $group_go] $lockstep]
set not_partial_east [gate not_partial_east buf [list $not_partial] $lockstep]
# The address part of the STATUS write decode settles early, so it stands
# beside the address registers, and one buffer takes it east to the spares
# by the control ports, where write_valid comes last.
set address_regs {{u_link.u_rx.address[2]$_DFF_PP0_} {u_link.u_rx.address[3]$_DFF_PP0_} u_link._289_}
set address_low_3_4 [gate address_low_3_4 nor2 [list $address_3 $address_4] $address_regs]
set not_address_low [gate not_address_low nand2 [list $address_low_3_4 $address_2] $address_regs]
set address_low_7 [gate address_low_7 nor2 [list $not_address_low $not_address_1_0] $address_regs]
set not_address_7 [gate not_address_7 nand2 [list $address_low_7 $address_high_zero] $address_regs]
set not_address_7_east [gate not_address_7_east buf [list $not_address_7] $address_regs]

set control_ports {remap4878 input2210 input2211}
set status_write [gate status_write nor2 [list $not_write $not_address_7_east] $control_ports]
set not_clear_8 [gate not_clear_8 nand2 [list $status_write $data_8] $control_ports]
set not_clear_9 [gate not_clear_9 nand2 [list $status_write $data_9] $control_ports]

# bit 8: the release's o21ai u_link._379_ gives result_overwrite || !B1,
# with B1 = !status_overwrite until now. The gate drives 340 um back west.
set not_kept_8 [gate not_kept_8 nand2_2 [list $overwrite_bit $not_clear_8] $control_ports]
move_pin u_link._379_ B1 sg13g2_o21ai_1 $not_kept_8

# The flop comes first, its D on its tie until the gate that feeds it exists.
set partial_bit [flop_near partial_bit u_link.status_partial "" u_link $control_ports]
set not_kept_9 [gate not_kept_9 nand2 [list $partial_bit $not_clear_9] $control_ports]
set partial_next [gate partial_next nand2 [list $not_partial_east $not_kept_9] $control_ports]
spare_pin partial_bit D $partial_next

# read: bit 9 of register 0x007 joins the read mux of bit 9
set read_near {u_link.u_tx._0612_ u_link.u_tx._0614_}
set not_select_9 [gate not_select_9 nand2 [list $partial_bit $select_status] $read_near]
set not_ready_9 [gate not_ready_9 nand2 [list $read_qualifier $read_ready] $read_near]
set not_read_9 [gate not_read_9 o21ai [list $not_select_9 $not_ready_9 $read_9_term] $read_near]
set read_9 [gate read_9 inv [list $not_read_9] $read_near]
move_pin u_link.u_tx._0614_ C sg13g2_nand4_1 $read_9
