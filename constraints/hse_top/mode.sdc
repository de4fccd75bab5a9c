# TAP MODE REGISTER
# Hold the TAP mode register (00 func, 01 scan, 10 bist) at one code. trst_n clears each bit into a
# QN-only flop, so the flop stores the bit true and its output pin carries the inverse.
proc set_tap_mode {code} {
  foreach flop [get_cells u_tap/mode*] {
    regexp {mode\[(\d)\]} [get_full_name $flop] -> bit
    set value [string index $code [expr {1 - $bit}]]
    # Mode bit as the test program sets it through the TAP.
    set_case_analysis [expr {1 - $value}] [get_pins -of_objects $flop -filter "direction == output"]
  }
}
