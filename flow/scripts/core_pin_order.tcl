lassign $argv def_file order_file

proc fail {message} {
  puts stderr "pixel pin order: $message"
  exit 1
}

# DEF PINS
set text [read [open $def_file]]
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_llx die_lly die_urx die_ury]} {
  fail "no DIEAREA in $def_file"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  fail "no PINS section in $def_file"
}
set pins {}
foreach entry [split [string map {" ;\n" "\x01"} $section] "\x01"] {
  if {![regexp {^\s*- (\S+) } $entry -> name]} continue
  if {![regexp {\+ LAYER (\S+) } $entry -> layer]} continue
  if {![regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $entry -> x y]} continue
  dict set pins [string map {"\\" ""} $name] [list $layer $x $y]
}

# ORDER FILE
set pairs {}
set order [open $order_file]
while {[gets $order line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 2} {
    fail "line '$line' of $order_file is not a pair of port names"
  }
  lappend pairs $line
}
close $order

# PAIRS
# Each pair sits on the same layer at the same height, the input on the west edge and the output on the east,
# and the pairs rise from south to north in the file's order.
set listed {}
set previous -1
foreach pair $pairs {
  lassign $pair input output
  foreach port $pair {
    if {![dict exists $pins $port]} {
      fail "$port has no placed pin"
    }
    if {$port in $listed} {
      fail "$port is listed twice"
    }
    lappend listed $port
  }
  lassign [dict get $pins $input] in_layer in_x in_y
  lassign [dict get $pins $output] out_layer out_x out_y
  if {$in_x > $die_llx + 1000 || $out_x < $die_urx - 1000} {
    fail "$input is not on the west edge or $output is not on the east edge"
  }
  if {$in_y != $out_y || $in_layer ne $out_layer} {
    fail "$input ($in_layer, $in_y) and $output ($out_layer, $out_y) differ"
  }
  if {$in_y <= $previous} {
    fail "$input lies at or below the pair before it"
  }
  set previous $in_y
}
foreach port [dict keys $pins] {
  if {[string match pix_* $port] && $port ni $listed} {
    fail "$port is missing from $order_file"
  }
}
puts "pixel pin order: [llength $pairs] pairs match $order_file"
