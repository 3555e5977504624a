# CORNER PARASITICS
# The platform's extraction rules are nominal. Sign-off takes their capacitance times 1.12 at
# slow and 0.88 at fast, and a copy of a SPEF scaled alike stands for each corner here.
proc scale_spef { source target factor } {
  set input [open $source]
  set output [open $target w]
  set section ""
  while { [gets $input line] >= 0 } {
    set fields [split $line]
    switch -glob -- $line {
      {\*D_NET *} {
        lset fields 2 [expr { [lindex $fields 2] * $factor }]
        set line [join $fields]
      }
      {\*CAP} -
      {\*RES} -
      {\*CONN} -
      {\*END} {
        set section [lindex $fields 0]
      }
      default {
        if { $section eq "*CAP" && [llength $fields] >= 3 } {
          lset fields end [expr { [lindex $fields end] * $factor }]
          set line [join $fields]
        }
      }
    }
    puts $output $line
  }
  close $input
  close $output
}
