# One pin renamed

s/pin("res_valid")/pin("res_valid_renamed")/
