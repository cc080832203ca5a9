# antenna diodes after routing
# the fill placed before routing leaves no room for a diode, so it is taken out while diodes are added and their nets routed again
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    remove_fillers
    repair_antennas
    detailed_route {*}$::all_args
    incr rounds
}
if {$rounds} {
    filler_placement $::env(FILL_CELLS)
    global_connect
}
puts "antennas: $rounds rounds of repair after routing"
