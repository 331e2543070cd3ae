read_db $::env(INPUT_DB)
set design $::env(DESIGN)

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

  # Data inputs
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

  # IN-CONTEXT SLEW
  # write_timing_model writes each check arc as one value, timed at the input slew that the constraints
  # give, and the quad cannot correct it for the slew of its own driver. Each interface's inputs therefore
  # take the slew that 95% of them see in the quad, at most the specification's 250 ps (plan, Partition
  # timing views). Both setup and hold arcs are timed at it.
  set slews [dict get {
    slow {links 40 stream 30 memory 250 config 190 reset 120 scan 140}
    typical {links 30 stream 20 memory 250 config 165 reset 75 scan 100}
    fast {links 20 stream 15 memory 250 config 140 reset 50 scan 80}
  } $::env(VIEW_CORNER)]
  set interfaces {
    links {north_* south_* east_* west_*}
    stream {s_axis_* m_axis_*}
    memory {mem_* tile*_req_*}
    config {cfg_*}
    reset {core_rst_n}
    scan {scan_*}
  }
  foreach port $inputs {
    set name [get_name $port]
    set slew ""
    dict for {interface patterns} $interfaces {
      foreach pattern $patterns {
        if {$slew eq "" && [string match $pattern $name]} {
          set slew [dict get $slews $interface]
        }
      }
    }
    if {$slew eq ""} {
      utl::error FLW 115 "input $name belongs to no interface of the view's slew table"
    }
    set_input_transition $slew $port
  }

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
  source [file join [file dirname [info script]] model_checks.tcl]
  set model [read_model_checks $model_file]
  set reference [model_check_clock $model]
  set period [get_property $reference period]
  set_input_delay 0 -clock $reference $inputs
  set derated [input_slacks $inputs]
  unset_timing_derate
  set underated [input_slacks $inputs]

  # The model's arc is the period less the setup uncertainty less the setup slack, or the hold slack and the
  # hold uncertainty negated: one offset for each kind of arc
  set groups [dict map {key value} $model {list [lindex $key 1] 0.0}]
  lassign [model_check_shifts $model $derated $underated $groups] shifts offsets worst
  write_model_checks $model_file $::env(OUTPUT_LIB) $shifts
  file delete $model_file
  utl::info FLW 31 [format "%d check arcs derated, by at most %.1f ps (setup uncertainty %.3f ps, hold uncertainty %.3f ps)" \
    [dict size $shifts] $worst [expr {$period - [dict get $offsets setup_rising]}] \
    [expr {-[dict get $offsets hold_rising]}]]

}
