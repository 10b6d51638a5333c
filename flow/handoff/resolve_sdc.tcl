# Constraints of one mode as the timer resolved them

source $env(LOAD_SCRIPT)

# Write the mode's constraints
# Port delays now name the register nearest the mean clock arrival, so the
# file reads without the sign-off command's procedures that found it.
write_sdc -digits 4 $env(OUT_SDC)

# Drop the library names that the writer adds
# They name the libraries of this session's corners, so the file would not
# read at another corner. The source constraints name cells alone. Each
# corner's derate line then stands twice, with the same value.
set stream [open $env(OUT_SDC)]
set text [read $stream]
close $stream
regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
regsub -all {get_lib_cells \{[^/{} ]+/([^/{} ]+)\}} $text {get_lib_cells {\1}} text
set stream [open $env(OUT_SDC) w]
puts -nonewline $stream $text
close $stream
