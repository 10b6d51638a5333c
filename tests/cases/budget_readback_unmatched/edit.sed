# Result ready misspelt in the functional mode

/-clock core_clk /s/{res_ready}/{res_rdy}/
