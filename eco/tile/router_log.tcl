# THE ROUTER'S LOG AS IT RUNS
# route_with_retries (flow/escallonia_gt/reroute.tcl) captures the router's
# log in a string until the router returns, so a long route shows nothing
# of its passes while it runs: the splice's first route ran 2 h 52 min
# without a line. This router writes its log to a file of its own as it
# runs (ROUTER_LOG, with the attempt's number, the next free one, so that
# the rounds apart in later sessions keep the earlier logs), then hands the
# whole log to the caller's capture, which reads its DRT-1231 lines from it
# as before. Without ROUTER_LOG the router is the plain one.
proc logged_router {args} {
  set attempt 1
  while {[file exists $::env(ROUTER_LOG).$attempt]} {
    incr attempt
  }
  set log $::env(ROUTER_LOG).$attempt
  set before [utl::redirectStringEnd]
  puts "router: log of attempt $attempt in $log"
  utl::redirectFileBegin $log
  set failed [catch {detailed_route {*}$args} message]
  utl::redirectFileEnd
  set f [open $log]
  set text [read $f]
  close $f
  utl::redirectStringBegin
  utl::report "$before$text"
  if {$failed} {
    error $message
  }
}
if {[info exists ::env(ROUTER_LOG)]} {
  set ::router logged_router
}
