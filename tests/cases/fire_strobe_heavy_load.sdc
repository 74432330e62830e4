# head strobes under a 60 pF board load
set_load 60.0 [get_ports {head_fire[*]}]
