# ============================================================================
# strip_ports.tcl : netlist copy with outputs turned into wires
# ============================================================================

# tclsh tools/eqcheck/strip_ports.tcl NETLIST COPY TOP PORT..
lassign $argv source copy top
set ports [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

# ---- top module -----------------------------------------------------------
set start [string first "module $top" $text]
if {$start < 0} {
    set start [string first "module $top(" $text]
}
if {$start < 0} {
    error "strip_ports: no module $top in $source"
}
set end [string first "endmodule" $text $start]
set module [string range $text $start [expr {$end - 1}]]

# ---- ports ----------------------------------------------------------------
# Each port leaves the header and is declared as a wire of the same range,
# so that the cells on it stay connected.
set header_end [string first ";" $module]
set header [string range $module 0 $header_end]
set body   [string range $module [expr {$header_end + 1}] end]
foreach port $ports {
    set before $header
    regsub -all "(\[(,\])\\s*$port\\s*(?=\[,)\])" $header {\1} header
    regsub -all {\(\s*,} $header "(" header
    regsub -all {,\s*,} $header "," header
    regsub -all {,\s*\)} $header ")" header
    if {$header eq $before} {
        error "strip_ports: $port is not a port of $top"
    }
    if {![regsub "(\\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $body {\1wire\2} body]} {
        error "strip_ports: no output declaration of $port"
    }
}

set text [string replace $text $start [expr {$end - 1}] "$header$body"]
set channel [open $copy w]
puts -nonewline $channel $text
close $channel
