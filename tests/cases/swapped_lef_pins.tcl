set path $::env(CASE_LEF)
set file [open $path]
set text [read $file]
close $file

set pattern {(  PIN %s\n(?:(?!\n  END ).)*?RECT\s+)([^;]+);}
regexp [format $pattern fc0_tx_ready] $text ready ready_head ready_rect
regexp [format $pattern fc0_tx_credit] $text credit credit_head credit_rect
set text [string map [list $ready "$ready_head$credit_rect;" $credit "$credit_head$ready_rect;"] $text]

set file [open $path w]
puts -nonewline $file $text
close $file
