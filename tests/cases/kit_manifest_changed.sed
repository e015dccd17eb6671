# Change the netlist's MD5, and list a view that no build writes
s/^[0-9a-f]\{32\}\( *[0-9]*  fujairah_its\.v\)$/0123456789abcdef0123456789abcdef\1/
$a 0123456789abcdef0123456789abcdef         100  fujairah_its_floorplan.def
