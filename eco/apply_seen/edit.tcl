# Sticky APPLY flag on spares

# Nets of the released layout
set busy_register {u_config.apply_busy$_DFFE_PP0P_}
set read_register {u_config.cfg_rdata\[1\]$_DFFE_PP0P_}
set busy [pin_net $busy_register Q]
set read_value [pin_net $read_register D]
set read_flag [pin_net {u_config.read$_DFF_PP0_} Q]
# The APPLY register's address decode, which the read multiplexer takes for bit 0
set apply_address [pin_net _40759_ A1]

# Spares: the flag and its set term beside the busy register, the address and read flag term beside the decode's
# gate, whose weak driver can't take a long wire, and the AND-OR term beside the read register
set flag [spare sdfrbpq_1 $busy_register]
set set_term [spare nor2_1 $busy_register]
set set_invert [spare inv_2 $busy_register]
set read_gate [spare nand2_1 _40759_]
set read_gate_invert [spare inv_2 _40759_]
set read_term [spare a21oi_1 $read_register]
set read_invert [spare inv_2 $read_register]

# Flag: set while an APPLY is busy, cleared by the reset
connect $flag Q [new_net eco_apply_seen]
connect $set_term A eco_apply_seen
connect $set_term B $busy
connect $set_term Y [new_net eco_apply_seen_n]
connect $set_invert A eco_apply_seen_n
connect $set_invert Y [new_net eco_apply_seen_next]
connect $flag D eco_apply_seen_next

# Clock and reset: the nearest leaf and reset branch of the busy register's trees that can take one more load
connect $flag CLK [net_with_room CLK $flag [pin_net $busy_register CLK] 8]
connect $flag RESET_B [net_with_room RESET_B $flag [pin_net $busy_register RESET_B] 8]

# Read: bit 1 of the APPLY register returns the flag. The read register's input is the read value on an answered
# read and its own output otherwise, so the new term is qualified by the read flag as well as the address.
connect $read_gate A $apply_address
connect $read_gate B $read_flag
connect $read_gate Y [new_net eco_apply_read_n]
connect $read_gate_invert A eco_apply_read_n
connect $read_gate_invert Y [new_net eco_apply_read]
connect $read_term A1 eco_apply_read
connect $read_term A2 eco_apply_seen
connect $read_term B1 $read_value
connect $read_term Y [new_net eco_read_value_1_n]
connect $read_invert A eco_read_value_1_n
connect $read_invert Y [new_net eco_read_value_1]
connect $read_register D eco_read_value_1
