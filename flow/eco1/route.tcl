# ----------------------------------------------------------------------------
# route.tcl : route of the nets that an ECO step changed
# ----------------------------------------------------------------------------

# The wires of the changed nets are taken up before this is called, inside
# the global router's incremental session. Should a pin lack an access
# point, its net's wire is taken up as well and the route is run again.
proc route_changed_nets {tag reports} {
  set block [ord::get_db_block]
  global_route -end_incremental -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $reports/eco1_${tag}_congestion.rpt

  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $reports/eco1_${tag}_drc.rpt \
        -or_seed 42 \
        -droute_end_iter 64 \
        -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
      error "detailed route of the $tag step: $message"
    }
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$split - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "detailed route of the $tag step: no cell for $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    puts "eco1 $tag: $pin_name has no access point, route of [$net getName] taken up"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {![design_is_routed -verbose]} {
    error "the design has unrouted nets after the $tag step"
  }
}
