# deliberate test bug: the clock pin of partition 3 delayed by a chain of hold buffers in the top netlist
set netlist build/armyworm_me/final.v
set stages 2
set cell HB4xp67_ASAP7_75t_R

set file [open $netlist]
set text [read $file]
close $file

# Clock connection of partition 3
if {![regexp -indices {search_partition\s+\\?g_partition\\?\[3\\?\][^;]*?\.clk\s*\(([^()]*)\)} $text -> net_range]} {
  error "no clock pin of partition 3 in $netlist"
}
set clock_net [string trim [string range $text {*}$net_range]]

# Buffer chain ahead of the pin
set chain "\n"
set input $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set output fault_late_clock_$stage
  append chain "  wire $output;\n"
  append chain "  $cell fault_late_clock_buffer_$stage (.A($input ), .Y($output));\n"
  set input $output
}
set text [string replace $text {*}$net_range $input]
set end [string last endmodule $text]
set text [string replace $text $end $end+8 "${chain}endmodule"]

set file [open $netlist w]
puts -nonewline $file $text
close $file
puts "partition 3 clocked from $clock_net through $stages $cell"
