# Read Liberty files back in OpenSTA and list what each holds
#
# Environment: LIBS, a list of Liberty files.
# Output, one line a file:
#   LIBERTY file=F library=L cell=C ports=N bits=B arcs=A
# where bits counts the bits of bus ports and arcs the timing arc sets;
# then one line a port bit:
#   LIBPIN file=F pin=P direction=D
# and "LIBERTY DONE files=N" at the end. A file that does not read stops
# the session with an error.

foreach file $::env(LIBS) {
  # The library that the file adds is the one not there before
  set before [lmap library [get_libs -quiet *] {get_name $library}]
  read_liberty $file
  set added [lmap library [get_libs -quiet *] {
    expr {[get_name $library] in $before ? [continue] : [get_name $library]}
  }]
  if {[llength $added] != 1} {
    error "$file added [llength $added] libraries, not one"
  }
  set library_name [lindex $added 0]
  set cells [get_lib_cells $library_name/*]
  if {[llength $cells] != 1} {
    error "$file holds [llength $cells] cells, not one"
  }
  set cell [lindex $cells 0]
  set ports 0
  set bits {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    incr ports
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    } else {
      lappend bits $port
    }
  }
  $iterator finish
  set arcs [llength [$cell timing_arc_sets]]
  puts "LIBERTY file=$file library=$library_name cell=[get_name $cell] ports=$ports bits=[llength $bits] arcs=$arcs"
  foreach bit $bits {
    puts "LIBPIN file=$file pin=[get_name $bit] direction=[get_property $bit direction]"
  }
}
puts "LIBERTY DONE files=[llength $::env(LIBS)]"
