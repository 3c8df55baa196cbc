# every mode and corner against its figures before the mode passes: a slack
# that is negative after them must not be worse than before
set tolerance 5.0
set file [lindex $argv 0]
set handle [open $file]
set figures [dict create]
while {[gets $handle line] >= 0} {
  if {![regexp {^(before|after) (\S+) (\S+) setup (\S+) \S+ hold (\S+) \S+$} $line match label mode corner setup hold]} {
    if {[regexp {^(before|after) } $line]} {
      error "unparsed line in $file: $line"
    }
    continue
  }
  dict set figures $mode $corner $label [list $setup $hold]
}
close $handle

set worse 0
set checked 0
foreach mode {func shift capture} {
  foreach corner {ss ff} {
    foreach label {before after} {
      if {![dict exists $figures $mode $corner $label]} {
        error "no $label figures for $mode at $corner in $file"
      }
    }
    lassign [dict get $figures $mode $corner before] setup_before hold_before
    lassign [dict get $figures $mode $corner after] setup_after hold_after
    foreach check {setup hold} before [list $setup_before $hold_before] after [list $setup_after $hold_after] {
      incr checked
      set verdict ok
      if {$after < 0 && $after < min($before, 0) - $tolerance} {
        set verdict WORSE
        incr worse
      }
      puts [format "%-8s %s %-5s %9.1f -> %9.1f ps  %s" $mode $corner $check $before $after $verdict]
    }
  }
}
if {$worse > 0} {
  puts "mode check: $worse of $checked figures got worse"
  exit 1
}
puts "mode check: no mode got worse ($checked figures)"
