# Late macro clock for the clock report

# Put five buffers ahead of one translation-cache macro's clock pin, so that
# it is clocked some 200 ps after the rest and the report must fail
set block [ord::get_db_block]
set macro [$block findInst u_trans_cache.u_way2.u_macro]
set location [$macro getLocation]
for {set count 0} {$count < 5} {incr count} {
  set net [[$macro findITerm clk] getNet]
  insert_buffer -net [$net getName] -load_pins [list u_trans_cache.u_way2.u_macro/clk] \
    -buffer_cell BUFx2_ASAP7_75t_R -buffer_name late_clock_$count -net_name late_clock_$count \
    -location [list [expr {[lindex $location 0] / 1000.0 - 2}] [expr {[lindex $location 1] / 1000.0}]]
}
