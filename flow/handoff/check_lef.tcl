# Hand-off abstract read-back

read_lef $env(TECH_LEF)
read_lef $env(VIEW)

# Find the macro
set master [[ord::get_db] findMaster $env(CELL)]
if {$master eq "NULL"} {
  puts "view: ERROR no macro $env(CELL)"
  exit 2
}
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "macro [$master getType] [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]"

# List the pins
foreach term [$master getMTerms] {
  puts "pin [$term getName] [string tolower [$term getIoType]] [string tolower [$term getSigType]]"
}
puts "view: done"
