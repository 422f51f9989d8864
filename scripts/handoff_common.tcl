proc require_files {args} {
  foreach file $args {
    if {![file isfile $file]} {
      error "missing input $file"
    }
  }
}

# The tree builder escapes the slashes in the names of nets and cells under a
# kept module, and sign-off writes its SPEF with plain slashes and | as the
# divider. The names are made plain here as sign-off does, or those nets stay
# unannotated.
proc plain_names {} {
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
}

proc read_signoff_spef {spef} {
  require_files $spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]} {
    error "cannot read report_parasitic_annotation"
  }
  return $missing
}

# The port delays of the SDC count from a register inside (the mean clock
# arrival), which a model cannot hold, so they are skipped while the SDC is
# read. Clocks, loads, drivers, derates and exceptions stay.
proc read_sdc_without_port_delays {sdc} {
  rename set_input_delay set_input_delay_kept
  rename set_output_delay set_output_delay_kept
  proc set_input_delay {args} {}
  proc set_output_delay {args} {}
  set failed [catch {read_sdc $sdc} message]
  rename set_input_delay {}
  rename set_output_delay {}
  rename set_input_delay_kept set_input_delay
  rename set_output_delay_kept set_output_delay
  if {$failed} {
    error "$sdc: $message"
  }
}
