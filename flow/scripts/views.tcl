read_db $::env(INPUT_DB)
set design $::env(DESIGN)

# {pin timing_type related_pin rise|fall} -> value, for every scalar setup and hold arc of a written model
proc read_model_checks {file} {
  set handle [open $file]
  set checks {}
  set pin ""
  set type ""
  set related ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
      if {$type ni {setup_rising hold_rising}} {
        error "$file: $pin has a constraint of timing type '$type'"
      }
      if {$template ne "scalar" || [gets $handle line] < 0 || ![regexp {^\s*values\("([-0-9.]+)"\);} $line -> value]} {
        error "$file: $pin $type $edge is no scalar: $line"
      }
      dict set checks [list $pin $type $related $edge] $value
    }
  }
  close $handle
  if {[dict size $checks] == 0} {
    error "$file has no setup or hold arc"
  }
  return $checks
}

# The model again, each check arc moved by its shift (ps)
proc write_model_checks {from to shifts} {
  set in [open $from]
  set out [open $to w]
  set pin ""
  set type ""
  set related ""
  set done 0
  while {[gets $in line] >= 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*related_pin : "([^"]+)"} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> type
    puts $out $line
    if {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
      gets $in line
      regexp {^(\s*)values\("([-0-9.]+)"\);} $line -> indent value
      set value [expr {$value + [dict get $shifts [list $pin $type $related $edge]]}]
      puts $out [format {%svalues("%.5f");} $indent $value]
      incr done
    }
  }
  close $in
  close $out
  if {$done != [dict size $shifts]} {
    error "$to: $done check arcs written, [dict size $shifts] expected"
  }
}

# {pin {max|min {rise|fall ps}}}: the worst slack of the paths from each input port
proc input_slacks {inputs} {
  set slacks {}
  foreach port $inputs {
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set slacks [get_name $port] $side $edge [get_property $port slack_${side}_$edge]
      }
    }
  }
  return $slacks
}


if {[info exists ::env(OUTPUT_LEF)]} {
  # ABSTRACT
  # Every layer that the block uses is blocked whole over its outline, so the quad routes over the block
  # only on the layers above.
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
} else {
  # TIMING VIEW
  # A session reads one corner's libraries only. With several corners loaded, write_timing_model gave
  # the fast view the slow clock-to-output, which hid hold misses at the quad.
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  read_spef $::env(INPUT_SPEF)

  # The view leaves out the input driver, which write_timing_model would add to every arc.
  set ::env(TIMING_VIEW) 1
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set model_file [file rootname $::env(OUTPUT_LIB)].underated.lib
  write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $model_file

  # INSERTION DELAY
  # The mean clock arrival at the registers, against which the port budgets stand, for the quad's clock
  # structure and the integration notes
  set handle [open [file rootname $::env(OUTPUT_LIB)].clock w]
  puts $handle [format "core_clk %.2f" [mean_clock_arrival core_clk]]
  close $handle

  # DERATED CHECK ARCS
  # write_timing_model sets the constraints' derates aside while it times the block, so its setup and hold
  # arcs came out optimistic: east_rx_valid's setup arc 61.3 ps at the slow corner against 78.8 ps with the
  # derates, its hold arc at the fast corner 99.1 ps against 110.0 (quad route 5's flat timing). The quad
  # derates the view's delay arcs as its own cells, but not its check arcs. Each input is therefore timed
  # again from an input delay of 0 at the clock pin, with the derates and without, and each check arc
  # takes the difference. The arcs timed without derates must equal the model's, or the step stops.
  set model [read_model_checks $model_file]
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [get_name $port] ni $sources} {
      lappend inputs $port
    }
  }
  set clocks [lsort -unique [lmap key [dict keys $model] {lindex $key 2}]]
  if {[llength $clocks] != 1} {
    error "the model's check arcs name clocks {$clocks}, where one is expected"
  }
  set reference ""
  foreach clock [all_clocks] {
    if {$clocks in [lmap source [get_property $clock sources] {get_full_name $source}]} {
      set reference $clock
    }
  }
  if {$reference eq ""} {
    error "no clock is defined at $clocks"
  }
  set period [get_property $reference period]
  set_input_delay 0 -clock $reference $inputs
  set derated [input_slacks $inputs]
  unset_timing_derate
  set underated [input_slacks $inputs]
  set shifts {}
  set offsets {}
  set worst 0.0
  dict for {key value} $model {
    lassign $key pin type related edge
    set side [expr {$type eq "setup_rising" ? "max" : "min"}]
    if {![dict exists $derated $pin]} {
      error "$pin has a $type arc in the model but is no input port"
    }
    set plain [dict get $underated $pin $side $edge]
    set late [dict get $derated $pin $side $edge]
    if {abs($plain) > 1e6 || abs($late) > 1e6} {
      error "$pin: no $side path from the pin at the $edge edge, where the model has a $type arc"
    }
    # The model's arc is the period less the setup uncertainty less the setup slack, or the hold slack
    # and the hold uncertainty negated: one offset for each kind of arc
    set offset [expr {$value + $plain}]
    if {[dict exists $offsets $type]} {
      if {abs($offset - [dict get $offsets $type]) > 0.05} {
        error [format "%s %s %s: the model's %.3f ps and the slack %.3f ps without derates disagree by %.3f ps with the other arcs" \
          $pin $type $edge $value $plain [expr {$offset - [dict get $offsets $type]}]]
      }
    } else {
      dict set offsets $type $offset
    }
    set shift [expr {$plain - $late}]
    dict set shifts $key $shift
    set worst [expr {max($worst, abs($shift))}]
  }
  write_model_checks $model_file $::env(OUTPUT_LIB) $shifts
  file delete $model_file
  utl::info FLW 31 [format "%d check arcs derated, by at most %.1f ps (setup uncertainty %.3f ps, hold uncertainty %.3f ps)" \
    [dict size $shifts] $worst [expr {$period - [dict get $offsets setup_rising]}] \
    [expr {-[dict get $offsets hold_rising]}]]

}
