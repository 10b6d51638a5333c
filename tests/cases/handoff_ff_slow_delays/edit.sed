# Slow view labelled fast

# Name and conditions of the fast corner
s/acl_port_ss/acl_port_ff/
s/^\( *nom_temperature :\) 100\.0;/\1 0.0;/
s/^\( *nom_voltage :\) 0\.63;/\1 0.77;/
s/voltage_map("VDD", 0\.63);/voltage_map("VDD", 0.77);/
