set handle [open $::env(CASE_SOURCE)]
set text [read $handle]
close $handle
set count [regsub {out_valid <= 1'b0;} $text {out_valid <= out_valid;} text]
if {$count != 1} { error "the reset of out_valid was not found once" }
set handle [open $::env(CASE_OUT) w]
puts -nonewline $handle $text
close $handle
