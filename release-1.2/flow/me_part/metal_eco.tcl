# last CTU of a band
# The flag of command word bit 9 is taken with the command, copied at CTU start and at
# result start as the first-in-band flag is, and put into header bit 18. The spare flops
# run on the ungated clock, so each holds its value through a multiplexer on the enable
# of the clock gate that the first-in-band flag's register sits behind. A spare flop
# stores its value inverted at QN.
set pending_first [eco_register u_ctu_control.pending_first]
set active_first [eco_register u_ctu_control.active_first]
set header_first [eco_register u_result_output.header_first]
set header_bit [eco_register u_result_output.beat_data\[18\]]
set state_0 [eco_register u_result_output.state\[0\]]
set state_1 [eco_register u_result_output.state\[1\]]

# head_data[9], which the loader's write data register takes every cycle
lassign [eco_through_buffers [eco_pin_net [eco_register u_window_loader.write_data\[9\]] D]] flag_in

# one flag register: next = enable ? value : held, from the value's complement
proc flag_register {name near enable value_low} {
  global eco_report_paths
  set held_low [eco_net eco_${name}_held_low]
  set next [eco_net eco_${name}_next]
  set enable_low [eco_net eco_${name}_enable_low]
  set flop [eco_cell DFFHQNx2 $near [list QN $held_low D $next]]
  eco_cell INVx2 $near [list A $enable Y $enable_low]
  eco_cell AOI22x1 $near [list A1 $enable A2 $value_low B1 $enable_low B2 $held_low Y $next]
  lappend eco_report_paths -to [$flop getName]/D -from [$flop getName]/CLK
  return $held_low
}

set eco_report_paths {}
set flag_in_low [eco_net eco_last_command_low]
eco_cell INVx2 $pending_first [list A $flag_in Y $flag_in_low]
set pending_low [flag_register pending_last $pending_first [eco_gate_enable $pending_first] $flag_in_low]
set active_low [flag_register active_last $active_first [eco_gate_enable $active_first] $pending_low]
set header_low [flag_register header_last $header_first [eco_gate_enable $header_first] $active_low]

# Header bit 18 is 0 in the header beat until now, so the flag is added to the bit's
# next value in the header state (state 1: state[0] set, state[1] clear).
set header_state_flag [eco_net eco_header_state_flag]
set header_bit_low [eco_net eco_header_bit_low]
set header_bit_next [eco_net eco_header_bit_next]
set header_bit_before [eco_pin_net $header_bit D]
eco_cell NOR2x1 $header_bit [list A [eco_pin_net $state_0 QN] B $header_low Y $header_state_flag]
eco_cell AOI21x1 $header_bit [list A1 $header_state_flag A2 [eco_pin_net $state_1 QN] B $header_bit_before \
  Y $header_bit_low]
eco_cell INVx2 $header_bit [list A $header_bit_low Y $header_bit_next]
eco_connect $header_bit D $header_bit_next

lappend eco_report_paths -through eco_header_bit_next
