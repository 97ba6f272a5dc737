# Derates on macros with a typical view alone
# Source before read_sdc. Every set_timing_derate on library cells is
# noted, and check_typical_derates then lists each named macro that lacks
# one of its four derates (delay and check, early and late) of at least
# the given fraction.
set ::macro_derates {}
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
  set kinds {}
  set sides {}
  set factor {}
  set objects {}
  foreach word $args {
    switch -- $word {
      -early - -late { lappend sides [string range $word 1 end] }
      -cell_delay - -cell_check - -net_delay { lappend kinds [string range $word 1 end] }
      -rise - -fall - -clock - -data {}
      default {
        if {[string is double -strict $word]} {
          set factor $word
        } else {
          lappend objects {*}$word
        }
      }
    }
  }
  if {$sides eq {}} {
    set sides {early late}
  }
  foreach object $objects {
    if {[catch {sta::get_name $object} name]} continue
    foreach kind $kinds {
      foreach side $sides {
        lappend ::macro_derates [list $name $kind $side $factor]
      }
    }
  }
  return [sdc_set_timing_derate {*}$args]
}

proc check_typical_derates {masters margin} {
  set misses {}
  foreach master $masters {
    foreach kind {cell_delay cell_check} {
      foreach side {early late} {
        set found 0
        foreach entry $::macro_derates {
          lassign $entry name entry_kind entry_side factor
          if {$name ne $master || $entry_kind ne $kind || $entry_side ne $side} continue
          if {$kind eq "cell_delay" && $side eq "early"} {
            set found [expr {$factor <= 1.0 - $margin + 1e-9}]
          } else {
            set found [expr {$factor >= 1.0 + $margin - 1e-9}]
          }
        }
        if {!$found} {
          lappend misses "$master -$side -$kind"
        }
      }
    }
  }
  return $misses
}
