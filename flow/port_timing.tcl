# -----------------------------------------------------------------------------
# port_timing.tcl : port delays as timed at each corner
# -----------------------------------------------------------------------------

# {port corner edge side clock} -> values in ps: the arrival at each input
# port and the required time at each output port, from every clocked path
# at the port. A budget with a reference pin reads here with that pin's
# clock arrival added, so two constraint files compare at every corner.
proc port_timing {} {
  sta::worst_slack_cmd max
  sta::find_requireds
  set figures {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set name   [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ (\S+) \S+ (\S+) [v^] clk_src} [$path tag] -> corner clock]} continue
          # An output that no path constrains reads a required time of 1e30 s
          set time [expr {$direction eq "input" ? [$path arrival] : [$path required]}]
          if {abs($time) > 1e-3} continue
          dict lappend figures [list $name $corner $edge $side $clock] [sta::time_sta_ui $time]
        }
        $paths finish
      }
    }
  }
  return [dict map {key values} $figures {lsort -real -unique $values}]
}
