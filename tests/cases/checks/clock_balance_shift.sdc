# 50 ps on the wire behind column 3's register tap, in place of the few ps that routing gives it
set tap_net [get_nets clock_register_tap3_0_net]
set_assigned_delay -net -from [get_pins clock_register_tap3_0/Y] \
    -to [get_pins -of_objects $tap_net -filter "direction == input"] 50
