# Hand-off LEF without the prim_valid pin
# fault: lef_pin prim_valid

set path $view_dir/rrm.lef
set handle [open $path]
set text [read $handle]
close $handle
if {![regsub {\n  PIN prim_valid\n.*?\n  END prim_valid\n} $text "\n" text]} {
    error "no prim_valid pin in $path to remove"
}
set handle [open $path w]
puts -nonewline $handle $text
close $handle
