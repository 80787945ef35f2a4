proc report_port_slack {label} {
  set groups [list \
    "uq_ out" {} [get_ports {uq_valid* uq_uop* uq_addr* uq_br_*}] \
    "uq_ in" [get_ports uq_credit] {} \
    "pw_ in" [get_ports {pw_valid pw_addr* pw_start* pw_end* pw_taken pw_target* pw_flush}] {} \
    "pw_ out" {} [get_ports pw_ready] \
    "redir_ out" {} [get_ports redir_*]]
  foreach {group from to} $groups {
    set line [format "port slack %-8s %-10s" $label $group]
    foreach delay {max min} {
      set ends [expr {[llength $from] ? [list -from $from] : [list -to $to]}]
      set paths [find_timing_paths {*}$ends -path_delay $delay -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1]
      set worst ""
      set failing 0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          incr failing
        }
      }
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      if {$worst eq ""} {
        append line [format "  %s none" $check]
      } else {
        append line [format "  %s %8.1f ps, %4d of %4d failing" $check $worst $failing [llength $paths]]
      }
    }
    puts $line
  }
}
