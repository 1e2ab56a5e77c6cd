# Unclocked register pins

# Stops the run at an unclocked register pin, except where a spare flop's
# clock is tied: spare flops are left off the clock tree until a metal change
# puts one to use. Returns how many spare clocks were found.
proc check_unclocked {code} {
  with_output_to_variable report { check_setup -verbose -no_clock }
  set spare_clocks 0
  foreach line [split $report "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning: There are * unclocked register/latch pins." $pin]} {
      continue
    }
    if {![regexp {^spare_g[0-9]+_sdff_[0-9]+/CLK$} $pin]} {
      utl::error FLW $code "unclocked register pin or unread line: $pin"
    }
    set net [[[ord::get_db_block] findITerm $pin] getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      utl::error FLW $code "spare flop clock $pin is not tied low"
    }
    incr spare_clocks
  }
  return $spare_clocks
}
