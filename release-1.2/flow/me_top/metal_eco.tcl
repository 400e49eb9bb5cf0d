# metal revision 1
# Bit 0's loads move from its low tie to the high tie beside it.
set low_tie [eco_inst "u_axil_regs.g_revision\\\[0\\\].u_bit.u_low"]
set high_tie [eco_inst "u_axil_regs.g_revision\\\[0\\\].u_bit.u_high"]
set low_net [eco_pin_net $low_tie L]
set high_net [[$high_tie findITerm H] getNet]
if {$high_net eq "NULL"} {
  set high_net [eco_net eco_revision_high]
  eco_connect $high_tie H $high_net
}
set moved 0
foreach iterm [$low_net getITerms] {
  if {[$iterm getInst] ne $low_tie} {
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $high_net
    incr moved
  }
}
if {$moved == 0} {
  error "metal revision bit 0 has no load on its low tie"
}
puts "revision bit 0: $moved loads moved to the high tie"

# command bit 15 into word bit 9
# Word bit 8 takes message bit 14 on a command by an and-or cell whose and side holds
# the bit and the command's two load terms. Bit 9 takes message bit 15 on the same terms
# and keeps its zero otherwise: next = before | (terms & message[15]).
set bit_8 [eco_register u_rc_decoder.word_data\[8\]]
set bit_9 [eco_register u_rc_decoder.word_data\[9\]]
set message_14 [eco_register u_rc_decoder.u_message_buffer.out_data\[14\]]
set message_15 [eco_register u_rc_decoder.u_message_buffer.out_data\[15\]]

lassign [eco_through_buffers [eco_pin_net $bit_8 D]] bit_8_next
set and_or [[eco_driver $bit_8_next] getInst]
if {![string match AO32* [[$and_or getMaster] getName]]} {
  error "word bit 8 is formed by [[$and_or getMaster] getName], not an and-or cell"
}
set terms {}
set message_pin ""
foreach pin {A1 A2 A3} {
  set net [eco_pin_net $and_or $pin]
  lassign [eco_through_buffers $net 1] source inversions
  set source_inst [[eco_driver $source] getInst]
  if {$source_inst eq $message_14 && $inversions % 2 == 1} {
    set message_pin $pin
  } else {
    lappend terms $net
  }
}
if {$message_pin eq "" || [llength $terms] != 2} {
  error "word bit 8's and side does not hold message bit 14 and two terms"
}

set terms_low [eco_net eco_command_bit_terms_low]
set command_bit [eco_net eco_command_bit]
set bit_9_low [eco_net eco_command_word_bit_low]
set bit_9_next [eco_net eco_command_word_bit_next]
set bit_9_before [eco_pin_net $bit_9 D]
eco_cell NAND2x1 $bit_9 [list A [lindex $terms 0] B [lindex $terms 1] Y $terms_low]
eco_cell NOR2x1 $bit_9 [list A $terms_low B [eco_pin_net $message_15 QN] Y $command_bit]
eco_cell NOR2x1 $bit_9 [list A $bit_9_before B $command_bit Y $bit_9_low]
eco_cell INVx2 $bit_9 [list A $bit_9_low Y $bit_9_next]
eco_connect $bit_9 D $bit_9_next

set eco_report_paths [list -through eco_command_word_bit_next]

# The thinnest register ends at FF take spare buffers. Flat timing of the hierarchy read
# a result slice's out_data[80] about 9.5 ps worse than the top's own timing (+9.2 ps),
# where the slice's flops hang on two column taps 70 ps apart at FF (run guard-1).
set eco_hold_margin 15
set eco_hold_setup_room 100
