# yosys-slang passes the generate variables of a black box on as parameters, which netlist readers refuse
foreach partition $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$partition]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $name t:$partition
  }
}
