set path $::env(CASE_LEF)
set file [open $path]
set text [read $file]
close $file

set text [regsub {  PIN fc0_tx_valid\n.*?  END fc0_tx_valid\n} $text {}]
set text [regsub {(LAYER M4 ;\n\s+)POLYGON [^;]*;} $text {\1RECT 0 0 270 135 ;}]

set file [open $path w]
puts -nonewline $file $text
close $file
