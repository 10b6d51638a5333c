# Link inputs given 440 ps of the functional period

/-clock core_clk .*-max 428 \[get_ports {rst /s/-max 428/-max 440/
