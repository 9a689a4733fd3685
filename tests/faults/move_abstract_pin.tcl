# deliberate test bug: moves the pin eq_sof of the abstract LEF named on the
# command line by 0.192 um along its edge, in place
set file [lindex $argv 0]
set in [open $file]
set text [read $in]
close $in

set pin [string first "PIN eq_sof\n" $text]
if {$pin < 0 || ![regexp -indices -start $pin {\mRECT\s} $text found]} {
    puts stderr "$file has no rectangle of pin eq_sof"
    exit 1
}
set rect [lindex $found 0]
set end [string first ";" $text $rect]
lassign [string range $text $rect+4 $end-1] x1 y1 x2 y2
set moved [format "RECT  %s %.3f %s %.3f " $x1 [expr {$y1 + 0.192}] $x2 [expr {$y2 + 0.192}]]

set out [open $file w]
puts -nonewline $out [string replace $text $rect $end-1 $moved]
close $out
puts "moved pin eq_sof in $file to $moved"
