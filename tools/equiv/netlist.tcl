# ============================================================================
# netlist.tcl : layout netlist copy for eqcheck
# ============================================================================

# Usage: tclsh netlist.tcl IN.v OUT.v PORT..
#
# The named outputs leave the port list and stay as wires, so that the scan
# chain ends drive nothing that is compared. Fill and tap cells have no pins
# and no Liberty view, so their instances are dropped. A dropped instance
# with a connection is an error, since it could carry logic.

lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# Port list and declarations
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body   [string range $text [expr {$header_end + 1}] end]
if {![regexp {^\s*module\s+(\S+)\s*\((.*)\)\s*;$} $header -> module names]} {
  error "netlist.tcl: no module header in $source"
}
set kept {}
foreach name [split $names ,] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend kept $name
  }
}
foreach port $ports {
  set pattern {^(\s*)output(\s+\[[^]]+\])?\s+}
  append pattern $port {;}
  set count [regsub -all -line $pattern $body "\\1wire\\2 $port;" body]
  if {$count != 1} {
    error "netlist.tcl: $count declarations of output $port in $source"
  }
}
set header "module $module ([join $kept ",\n    "]);"

# Physical cells
set physical {^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\((.*?)\);}
set dropped 0
set lines {}
foreach line [split $body \n] {
  if {[regexp $physical $line -> master pins]} {
    if {[string trim $pins] ne ""} {
      error "netlist.tcl: physical cell with connections: $line"
    }
    incr dropped
    continue
  }
  lappend lines $line
}

set channel [open $target w]
puts -nonewline $channel $header
puts -nonewline $channel [join $lines \n]
close $channel
puts "netlist.tcl: [llength $ports] ports made internal, $dropped physical cells dropped"
